Top on the frozen outline
=========================

The frozen outline gives the top a die of 3,248.64 x 2,158.38 um, and the
strip below the partitions falls from about 360 um to 257 um of rows. The
warp banks no longer fit as facing pairs with a band between them, and the
top's cells, which grew from 0.331 to 0.477 mm\ :sup:`2` between synthesis and
the routed netlist of the earlier outline, had to fit about 0.58
mm\ :sup:`2` of free rows. Each run below was made with ``make place-aurochs_fb
route-aurochs_fb`` in a scratch build folder, on the partition routed on its
frozen outline. The congestion figures come from the global router's log and
from ``flow/fb_gather/congestion_map.py`` on its ``congestion.rpt``.

Where the cells went
--------------------

``scripts/cell_kinds.py`` counts a netlist's cells by kind. On the routed
netlist of the earlier outline (commit 992e0ad) against its synthesis:

=========================== =============== =============== ===============
kind                        synthesis       routed, before  placed, after
=========================== =============== =============== ===============
registers                   3,744, 183,452  3,744, 237,117  3,744
reset and scan enable trees 0               1,066, 25,144   674
timing repeaters            0               4,555, 35,994   see below
antenna diodes              0               1,759, 9,575    added before
                                                            global route
ties                        2               676, 4,906      648
logic and the rest          15,635          16,563, 155,264
all but fill                19,381, 330,616 28,363, 477,080
=========================== =============== =============== ===============

Figures are cells and um\ :sup:`2`. The scan flops are 54,000 um\ :sup:`2` of
the growth, because synthesis maps plain flops and the flow swaps in the scan
flops, and that stays. Three causes were fixed:

* The reset and scan enable trees were cut in halves and quarters down to
  leaves of at most 8 loads, which left about 4 loads a buffer (853 buffers
  for 3,692 scan enable loads, 213 for 1,007 reset loads), each an
  ``sg13g2_buf_8``. ``flow/common/fanout_tree.tcl`` now cuts the loads into
  groups of exactly the fanout limit of 8 at every level, and the trees use
  ``sg13g2_buf_4`` (529 and 145 buffers).
* The repairs estimated every wire at the platform's mean signal resistance,
  2.07 ohm/um, while the top's long wires run on Metal5 (0.68 ohm/um) and
  TopMetal1 (0.013 ohm/um). They put 4,555 repeaters on them.
  ``flow/aurochs_fb/wire_rc.tcl`` estimates signal wires at Metal5's
  resistance. At placement the repair then inserted 48 buffers and removed
  1,193.
* The macro placer marked the rows below the west and east warp banks as
  notches and kept cells out of them with soft blockages, which put the
  strip at 83.5% placed utilization. The blockages are removed after the
  grid is built (69.5%).

These three fixes were made in the frozen-outline runs below. On the
pre-freeze outline, the first two left 1,139 violations over ``u_gather0`` in
the detailed router (global route 1,804 tracks over the derated capacity),
where the layout without them routes clean, so the layouts of this revision
do not carry them.

Runs
----

========================================== ============== ============ ===========
run                                        global route,  detailed     result
                                           tracks over    route
                                           derated
                                           capacity
========================================== ============== ============ ===========
1  banks in pairs at the ends, north row   13,499         not run      fails
   mirrored as before, 18.9 um row channel
2  north row in the south row's            12,443         not run      fails
   orientation
3  and a buffer below each north input     12,272         not run      fails
4  row channel 26.46 um                    5,144          2,012 left   fails
5  via stacks on every fourth bank pin     3,474          1,000 to     fails
                                                          1,900 left
6  via stacks at the bank ends only        3,439          500 to       fails
                                                          1,200 left
7  partition straps at 158.24 um           2,231          1,784 left   fails
8  no wide-wire rule on ``scan_out``       2,748          1,334 left   fails
8b run 8 on the pre-freeze die             124            1,395 left   fails
9  north row mirrored, 26.46 um channel    9,820          not run      fails
10 partition pins clear of strap pairs     2,966          1,683 left   fails
10b run 10 on the pre-freeze die           279            25 to 784    stopped
                                                          left
========================================== ============== ============ ===========

Run 1. The broadcast bits of the segment and row buses were each one net to
all four partitions. With the north partitions' pins at the die's ends and
the south ones in the middle, their shortest trees climbed the channel
between the columns and ran along the channel between the rows, which
overflowed there by about 4,800 tracks::

    [INFO GRT-9038] Overflow: 13499 tracks on 6454 gcell edges, 681 edges short of tracks.

Runs 2 and 3. Each north partition now takes the orientation of the one
below it, so a broadcast bit's pins in a column stand at one x, and each
north input gets a buffer in the strip directly below its pin. The overflow
stayed in the row channel, where the north partitions' antenna diodes stand
and every wire into them drops from TopMetal1 to its Metal4 pin, and an 18.9 um
channel falls across two gcell rows, each with about 10 um of it.

Run 4. With 26.46 um between the rows the channel cleared, and no gcell edge
was short of physical tracks. The detailed router stopped with about 2,000
shorts and spacing violations on TopMetal1 over the south partitions. The
north partitions' wires there pass over the warp banks, where a via stack on
each of a bank's 72 Metal4 supply pins under each TopMetal2 strap put a
TopMetal1 pad every 5.6 um.

Runs 5 and 6. With stacks on every fourth supply pin, and then at the banks'
ends and on the VDD! pins only, the violations fell but stayed on TopMetal1
over the south partitions. The router named the cause::

    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (569 to 763 in 16 passes).
      Cure: fewer wires over blocks (most over u_gather0): move or turn them so that
      buses go round, widen the channels, or thin out the supply straps that cross them.

About 478 of the top's wires cross the south partitions on TopMetal1, as on
the earlier outline, but the partition is 91 um narrower and its TopMetal1
straps, a VDD and VSS pair every 94.94 um, each take five tracks.

Run 7. The partition's TopMetal1 strap pairs were spaced at a third of the
distance between its pin bands (158.24 um) instead of a fifth, which left ten
pairs and about 450 free tracks over each partition. The global route ended
2,231 tracks over the derated capacity, none short of physical tracks. The
detailed router stalled::

    [WARNING DRT-9910] 1784 violations are left after 5 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (1954 to 2096 in 16 passes).

In its second pass 1,204 of 1,942 violations were on Metal5 in the strip, over
and beside the west warp banks, where Metal5 is the only horizontal layer.

Run 8. The partitions' ``scan_out`` nets had carried a rule of twice the width
and spacing along the whole strip (14 mm of wire on 51 nets, most of it
tapered near pins), so the rule was dropped and the long wires left to the
repairs. The strip cleared, and the failure moved to TopMetal1 over the south
partitions. 1,307 of the 1,334 violations left were shorts and spacing
violations on TopMetal1 over ``u_gather0`` between x = 200 and 1,000 um::

    violation type: Short
        srcs: net:_00145_ net:_00156_
        bbox = (279.6200, 706.0400) - (291.1000, 706.8400) on Layer TopMetal1
    [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks (most over u_gather0)

The shorts are jogs on TopMetal1, across its direction, beside the partition's
strap pairs (the pair at x = 260 to 270 um in this example). Over a
partition TopMetal1 is the only layer, so a wire whose pin in the north
partition lies under a strap pair has no straight track up, because the
south partition below it stands in the same orientation and has its pair at
the same x.

Run 8b. The same scripts on the pre-freeze die (3,430.08 x 2,218.86 um, a
strip of about 309 um) reached 124 tracks over the derated capacity at global
route, but left 1,395 violations over ``u_gather0`` in the same way. The
failure follows the partitions' orientation and pins, not the strip's
height.

Run 9. With the north row mirrored as on the pre-freeze layout, and the 26.46
um channel, the broadcast bits ran along the channel between the rows again:
9,820 tracks over the derated capacity, 25 gcell edges short of physical
tracks. It was stopped before detailed routing.

Run 10. The partition's pins were spread again after its grid was built, over
the south edge less 4 um round each TopMetal1 strap pair, so that no pin of a
north partition lay under a pair (273 pins 5.14 um apart instead of 5.84). The
violations stayed on TopMetal1 over the south partitions (1,531 of 1,557),
now in two clusters at x = 1,230 to 1,340 um and 2,690 to 2,910 um, on the
buffered wires into the north partitions' segment and row pins. Run 10b, the
same on the pre-freeze die, came down to 25 violations in the router's first
call and rose again to between 390 and 784 in its later calls. It was
stopped.

Outcome
-------

Ten arrangements of the frozen outline failed in the detailed router, each
for the same cause in the end. The top's wires into the north partitions
cross the south partitions on TopMetal1 alone, which runs only north to
south, and whatever the strip, the pins or the straps, a few hundred of them
need jogs there that TopMetal1 cannot make. The layouts of this revision stay
on the pre-freeze outline (partition 1,700 x 920 um, die 3,430.08 x 2,218.86
um), which routes, and the frozen outline stays open in ``signoff/pending``.

Three changes that would address the cause were not tried: the north
partitions' buses carried in the channel between the columns on every layer,
a layer above the partitions for jogs (TopMetal2, which the plan keeps for the
grid), or segment and row pins on the partitions' north edge for the north
row, which would need a second partition view.


Run 11: strip between the rows
------------------------------

In this arrangement the top's strip lies between the two partition rows
instead of below them. The north row stands as the partition is drawn
(``u_gather1`` R0, ``u_gather2`` MY), with its pins on its south edge. The
south row is flipped about the x axis (``u_gather0`` MX, ``u_gather3`` R180),
so its pins face north into the strip as well. The rows sit on the core's
south and north edges, which leaves a strip of 275.94 um between them and a
20.16 um channel between the columns. Each broadcast bit then has its north
and south pins at one x on the two sides of the strip, and no partition wire
crosses a partition. The die, the partitions and the channel are those of the
earlier runs, and the partition is the routed frozen one of run 10.

Only the 327 formatter pins still leave the strip. They are placed on
TopMetal1 at the south edge, each on a track that misses the south
partitions' strap pairs, the core grid's TopMetal1 straps in the strip and
the channel. Each wire then runs straight south over the south row. The
frame halves lie under the logic columns at the die's ends, frame_data[0] to
[127] between x = 12 and 1,250 um and frame_data[128] to [255] mirrored at the
east end. The control, clock, reset, step and ingest pins lie between them in
the middle. The test and scan pins stay on the west edge, inside the strip.

The frame FIFO halves take the strip's ends, beside the slice pins and above
their frame pins. The four warp banks stand upright in one row across the
middle of the strip (x = 720.96 to 2,527.68 um, 30 um between the banks of a
pair and 80 um between the pairs, at the channel). This leaves bands of 79.38
um below and 77.78 um above the banks, because every partition edge carries
pins along its whole width. The warp engine, ingest, sequencer, BIST
controller and TAP fill those bands and the gaps.

Each run was ``make place-aurochs_fb route-aurochs_fb NUM_CORES=4`` in a
scratch build folder, with the partition's abstract and GDS from the run-10
partition build. Placement slack is the flow's report at the slow corner with
ideal clocks. Overflow is the last ``GRT-9038`` line of the global route, in
tracks over the derated capacity and gcell edges short of physical tracks.

===== ============================================ ========= ============= ============== ==================
run   change                                       placement global route  detailed route end
                                                   WNS (ns)  overflow      left
===== ============================================ ========= ============= ============== ==================
11a   strip between the rows                       -0.223    2,542, 0      300            stopped
11b   band below the south row closed on Metal1    -0.070    3,079, 352    5              extraction stopped
      to Metal5
11c   channel beside each row closed               +0.087    3,580, 240    1              power check stopped
11d   both closures made after the grid, on        +0.132    3,261, 430    5              extraction stopped
      Metal2 to Metal5 only
11e   a free track between formatter pins          +0.290    2,788, 4      0              routed, GDS
11f   band above the north row closed as well      -0.298    2,399, 1      1              ECO stopped
===== ============================================ ========= ============= ============== ==================

Run 11a. The detailed router cleared the strip within four passes and then
stalled at 274 to 475 violations, every one on TopMetal1 over the south row
(x = 200 to 600 and 2,400 to 3,000 um). The formatter wires came down on other
tracks than their pins and jogged along the 3.78 um band below the south
partitions, which was open on Metal2 to Metal5::

    violation type: Metal Spacing
        srcs: net:frame_data[60] net:frame_data[72]
        bbox = (473.6500, 1.7800) - (474.2700, 1.7900) on Layer Metal5

The pin of frame_data[60] is at x = 401.80 um. The run was stopped after ten
iterations.

Run 11b. With the band closed, every formatter wire kept its own track and
the router reached 5 violations. Four were Metal4 spacing at north partition
pins, and one was a short between in_data[31] and [32] next to the channel,
where in_data[32] had jogged on TopMetal1 into the channel and climbed it on
Metal5. The final report then stopped on the short (``RCX-0577``).

Run 11c. No partition pin faces the channel, so the channel beside each row
was closed to signal wires. One Metal4 spacing violation at a ``u_gather1``
pin was left after 25 rounds. The final report stopped on the power check
(``PSM-0069``), because the band closure, made on Metal1 before the grid,
had removed the Metal1 rail of the first row in the channel.

Run 11d. Both closures are now made once the grid is built, on Metal2 to
Metal5 only, and the rail is back. The router left three Metal4 spacing
violations at north partition pins and two TopMetal1 shorts over the south
row, between frame_data[224] and [225] and between [246] and [247]. In this
run and in runs 11b and 11c, every TopMetal1 fault over the south row lay
between two formatter pins on neighbouring tracks. The router had moved one
wire aside over the partition to reach its via in the strip.

Run 11e. Each group of pins now takes at least two free tracks a pin, so no
two formatter pins stand on neighbouring tracks. The frame halves spread over
1,250 um from each end. The detailed route closed, and the timing ECO, fill
and GDS ran through::

    [INFO DRT-0199]   Number of violations = 0.
    ECO after: setup 0.419 ns, hold 0.054 ns
    ECO SRAM clock lead: 4 pins within 0.800 +- 0.050 ns at the slow corner, extracted

============================== ==============================================
item                           run 11e
============================== ==============================================
placed utilization             63.3%, cells and macros over the die less the
                               partitions (420,725 um\ :sup:`2` of cells)
cells, routed, without fill    28,131
global route                   2,788 tracks on 1,928 gcell edges, 4 short
detailed route                 2,786 violations after the first pass, 0
                               after the ninth iteration
ECO's detailed route check     0 violations
setup, slow corner             +0.419 ns, extracted by the ECO
hold, fast corner              +0.054 ns, extracted by the ECO
SRAM clock lead                4 pins within 0.80 +- 0.05 ns
============================== ==============================================

The global route overflow lies in the bands above and below the banks
between x = 1.2 and 1.6 mm, nearly all of it horizontal. It was not brought to
zero, and the detailed router still closed. Four repeater nets of the strip
(``net3464``, ``net3465``, ``net4465``, ``net9629``) left it on TopMetal1 over
the north row and ran along the 3.78 um band above it on Metal5, up to 1.5 mm.
The layout is clean, but it has wire at the die's edge (``DRT-9970``).

Run 11f. The band above the north row was closed as well. The global route
came to 2,399 tracks over, and the detailed route to one Metal4 spacing
violation at a ``u_gather2`` pin. The ECO then stopped, because its clock
tree left the warp banks' clock lead at 0.638 to 0.692 ns against 0.80 +-
0.05 ns (``FLW-0965``). This placement also came out 0.59 ns worse than that of
run 11e. The closure is not kept, and the scripts of this branch give run 11e.

Open items
~~~~~~~~~~

* Metal4 spacing at partition pins came back in every run but 11e (one to four
  pins of 1,092). The wire enters the pin after a jog of 0.01 to 0.2 um just
  below the partition, towards a via of the antenna diode or cell placed under
  the pin. A diode placed beside the pin, rather than under it, was not tried.
* The router reported 1,996 violations that it does not count, among cells,
  supplies and blockages (``DRT-9916``), from run 11c on, when the channel
  closures came in. They were not listed with ``check_drc``. The sign-off DRC
  was not run, so whether any of them reaches the GDS is not known.
* Global route overflow stays at 2,400 to 3,600 tracks over the derated
  capacity in the strip's bands.
* No sign-off run, flat timing, equivalence check or routed simulation was
  made on these layouts. Setup and hold are the ECO's own extracted figures.
* The floorplan check passes on run 11e's placement. Its fault cases for a
  moved formatter pin, a test pin beside a row, an unflipped south partition
  and signals above TopMetal1 each failed the expected check when they were
  run by hand. ``make check-floorplan-faults`` itself, and the partition's
  fault cases, were not run.

Run 12: the strip on the main line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scripts of run 11e were merged with the main line's later flow changes
(the partition's output budgets in its timing models, the ECO stage's
reroutes and margins) in commit ``069b3c9``, with the partition on its frozen
outline of 1,609.44 x 937.44 um. Both levels were then laid out from a clean
checkout (``make signoff``, build of that commit), and again after the
extraction and ECO fixes of run 8 of the run record *Flat timing* (commits up
to ``1f3df3b``):

================================ ================ ================
figure                           commit 069b3c9   commit 1f3df3b
================================ ================ ================
partition ECO, setup / hold      +0.279 / +0.106  +0.354 / +0.085
partition sign-off slow setup    -0.022 (fail)    see *Sign-off runs*
top global route overflow        3,015 (8 short)  7,499 (560 short)
top detailed route, violations   1, then 0 (ECO)  8, then 0 (ECO)
top ECO, setup / hold            +0.397 / +0.061  +0.446 / +0.063
top sign-off slack run           setup and hold   +0.078 / +0.064
                                 passed
================================ ================ ================

Setup and hold of the ECO rows are its own readings on the layout tool's
extraction. With the partition of commit ``1f3df3b`` the top's first route
left a TopMetal1 short between ``in_data[27]`` and ``in_data[28]`` at the
south edge, on which the flow's final report stopped in extraction. The top's
ECO now starts from the filled route, and its reroute of the violations left
cleared the short and the seven Metal4 spacing violations at partition pins.
On the layouts of commit ``1f3df3b`` every project target passes (``make
targets``: 22 passed), among them the outline of both levels, the channel of
20.16 um and a top grid on TopMetal1 and TopMetal2 alone, the warp banks
being joined from TopMetal2 through via stacks. The placed utilization is
69.6% of the partition's outline and 66.9% of the top's share. The top's
global route overflow grew with the new partition models and lies over and
beside the warp banks, nearly all of it on Metal3 and Metal5; it stays in
``signoff/pending``.

.. image:: aurochs_fb_placed_middle.png
   :width: 480
   :alt: run 11e placed: strip between the partition rows, warp banks in one row across its middle

.. image:: aurochs_fb_routed_middle.png
   :width: 480
   :alt: run 11e routed: formatter wires straight south on TopMetal1 over the south row
