Global route overflow
=====================

The plan (section *Global routing capacity*) first asked both levels to
reach no overflow against the router's derated capacity before detailed
routing. This record gives where the overflow of the frozen-outline layouts
lies, why, and the attempts made at the top to remove it. None reached zero.
The derated capacity is the gate for starting detailed routing and not a
target of the specification, and both levels route in detail with no
violation, so the overflow is now reported as a routability figure. The route
check in CI holds the physical condition instead: no gcell edge of the final
report may be short of its physical tracks (none is, at either level).

Every figure below is from the flow's global route stage (``5_1_grt``,
after the clock tree), at 8 threads, on the partition views of the layouts
that ``make signoff`` signs off (run record *Sign-off runs*). "Last pass" is
the last ``GRT-9038`` line: tracks over the derated capacity, gcell edges
over it, and edges short of physical tracks. "Final" is the router's closing
``GRT-9010`` line, after its layer assignment. Placement slack is ``make
place-aurochs_fb`` at the slow corner with ideal clocks. The attempts ran on
a scratch build with the top's placement redone; the baseline run there gave
the same last pass, to the track, as the layouts that are signed off.

Where it stands
---------------

=========== ====================================== ==============================
level       last pass                              final
=========== ====================================== ==============================
partition   7 tracks on 7 edges, none short        8 tracks on 8 edges, all with
                                                   free tracks (after the stage's
                                                   repair and its incremental
                                                   reroutes)
top         7,091 tracks on 4,464 edges, 401 short 6,830 tracks on 4,160 edges,
                                                   all with free tracks
=========== ====================================== ==============================

Both levels route in detail with no violation after the ECO stage, so the
derated capacity is exceeded where the detailed router still finds tracks.

Partition
~~~~~~~~~

The partition's edges over capacity are all vertical and one track over
each: six at the foot of the pin band between banks 2 and 3 (x 1,325 to
1,375 um, y 137 to 158 um), where the band meets the rows under the macro
stack and the edges straddling the macros' lower edge keep 4 to 8 of their
17 tracks, and one or two in the logic column at (410 to 425, 778 to 785)
um. As a probe of router effort, the global route alone on the partition's
clock-tree database with 100 congestion passes in place of 30 stopped after
nine extra passes at 3 tracks on 3 edges, so more passes do not reach zero
either. No change to the partition's layout was tried against these edges on
the frozen outline; the attempts before freeze are in the run record
*Partition global route*.

Top
~~~

The congestion report of the baseline run (last pass) puts 6,130 tracks of
the overflow on horizontal edges and 700 on vertical ones. The final report
gives Metal3 4,730 and Metal5 1,400: the strip's two horizontal signal
layers, since TopMetal1 runs north to south and TopMetal2 carries the grid.
By place (200 um columns, the strip's rows):

* all of the horizontal overflow lies in the two bands of rows beside the
  bank row, 79 um below and 78 um above it, between x = 600 and 2,400 um,
  and most at x = 1,200 to 1,800 um; the bank row itself and the strip's
  ends (the frame FIFO halves, the test port) have none;
* the vertical overflow lies over the bank row, in and beside its gaps.

Reading the global routes of that run:

* 675 nets cross the die's middle (x = 1,500 um) within the strip, 572
  signals once buffer chains are traced back to their driver. By that
  driver: the warp engine 196 nets, its banks 78, the ingest 120, the
  sequencer 21, the BIST controller 25, the ``in_data`` and scan ports 56,
  and unnamed top-level logic the rest. Of the partition's inputs, about 180
  bits (segment and row buses, BIST controls, scan enable, test mode) go to
  all four instances and cross the middle in any placement.
* The bands give about 21 tracks a gcell row (Metal3 at 50%, Metal5 at 85%
  of 17 tracks), 22 rows in all, about 460 tracks at that cut. Metal5 over
  the banks adds about 14 a row but is reached only on TopMetal1, at 3.28 um
  pitch the one vertical layer over a bank, and was used at about 40% in the
  three columns read (x = 1,000, 1,500 and 2,000 um).
* 632 nets have pins both below and above the bank row, 439 of them with
  every pin inside its x span; they cross the row on TopMetal1 over the
  banks (41 to 46 wires in each 200 um, against about 55 tracks there) or
  through the three gaps on Metal2 and Metal4.

Attempts
--------

Each attempt changed one thing, for a cause read above, and was judged at
global route.

============================== =========== ============== ========= ============ ===========
run                            placement   last pass      edges     final        Metal3 /
                               WNS (ns)    (tracks)       short                  Metal5
============================== =========== ============== ========= ============ ===========
baseline                       +0.102      7,091          401       6,830        4,730 / 1,400
1: gaps of 60 and 140 um       +0.202      7,017          745       6,152        4,648 / 1,338
2: placement aims at 0.85      -0.122      7,349          563       6,490        4,833 / 1,371
3: bank row by the north row   -0.257      4,777          390       4,314        3,062 / 1,030
3 with the gaps of 1           +0.022      5,279          535       4,577        3,441 / 1,162
3 lowered, by the south row    +0.060      stopped        --        --           --
============================== =========== ============== ========= ============ ===========

Attempt 1: wider gaps in the bank row. If the wires between the bands ran
along them to the three gaps, wider gaps (``TOP_WARP_GAP=60``,
``TOP_WARP_MIDDLE_GAP=140``, from 30 and 80 um) would shorten those runs.
The vertical overflow fell from 700 to 375 tracks, but the horizontal one
stayed (5,986 tracks): the crossings are not what fills the bands.

Attempt 2: the placer's routability target. Metal3, the layer of pin access,
carries two thirds of the overflow, and the placer's own estimate put its
worst 1% of gcells at 1.05 to 1.07 of its target, while cells still come
after placement (1,526 hold buffers and 760 clock buffers in the baseline). With
``-routability_target_rc_metric 0.85`` it swelled cells only from a density
of 0.706 to 0.728, since the strip is full (67% placed utilization of the
top's share), and the overflow rose to 7,349 tracks with a negative
placement slack.

Attempt 3: one wide band. The bank row splits the strip's horizontal
capacity into two bands of 79 and 78 um, and every net between them or to
the other row of partitions crosses it. Raising the row by 60.48 um
(``TOP_WARP_RAISE``) against the north row leaves one band of 139.86 um
below it and 17.30 um above it, room for the antenna diodes beside the north
partitions' pins. The overflow fell by a third, to 4,777 tracks, still in
the band's middle (x = 1,200 to 1,800 um), with a little in the thin band at
the channel. Placement slack fell to -0.257 ns. Routed on to the ECO stage
(``make route-aurochs_fb`` on its branch, 8 threads), it left 6 violations
after detailed routing and one Metal4 spacing violation at ``u_gather3``'s
edge after the ECO's reroute, with setup +0.466 ns and hold +0.100 ns on the
ECO's own extraction and 2,064 hold cells (1,369 before the ECO; the signed-off
top has 1,472). It was not signed off. With the gaps of attempt 1 as well the overflow was 5,279 tracks. The row
lowered by as much against the south row, which leaves the wide band above
it, away from the ingest pins in the middle of the south edge, overflowed so
far (9,980 tracks in the stage's first incremental reroute) that the router
stopped with ``GRT-0232``.

.. image:: aurochs_fb_placed_raised.png
   :width: 480
   :alt: attempt 3 placed: the warp bank row raised against the north partition row, one wide band of cells below it

What limits it
--------------

The middle of the strip carries about 570 signals east to west, and the
bands beside the bank row hold about 460 tracks at the derated capacity,
with Metal5 over the banks reachable only through the TopMetal1 tracks that
the north-south crossings also need. No placement of the strip's logic
removes the crossings of the broadcast buses, and the strip's height is
fixed by the outline frozen at RTL freeze. Attempt 3 is the best figure and
the direction to follow for more headroom: it was routed on a branch of its
own to one violation and has not been signed off.
