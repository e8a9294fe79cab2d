Top placement timing
====================

The top level places its own logic in the south strip, below the four
partitions, and connects it to their pins on the partitions' south edges. The
north partitions' pins face the 20 um channel between the rows, and the scan
pins of all 40 chains sit on the west edge of the south strip. This record
covers ``make place-aurochs_fb`` at the slow corner with the committed package
(32 lanes), the committed flow constraints and the partition abstract of
``make abstract-fb_gather`` from the same tree. Every figure below comes from
``build/aurochs_fb/place_timing_slow.rpt`` and the stage logs, which you get
again with ``make synth abstract-fb_gather place-aurochs_fb``.

Failing paths before
--------------------

The placed top missed setup by 0.66 ns (TNS -5.92 ns). Three groups of
endpoints failed.

The partitions' scan outputs lost most of their time on the wire. The east
partitions' ``scan_out`` pins lie 2.85 to 3.07 mm from their ports, and six
``sg13g2_inv_4`` inverters zigzagged between the row channel and the column
channel::

     1    0.038    0.247    1.908    1.908 ^ u_gather2/scan_out[0] (fb_gather)
     1    0.171    0.350    0.695    3.926 ^ rebuffer9209/Y (sg13g2_inv_4)
     1    0.027    0.113    0.492    4.419 ^ output3866/X (sg13g2_buf_2)
                                    -0.661   slack (VIOLATED)

The reset to the partitions ran through 37 buffers and inverters. The
synchronizer's output ``rst_n_sync`` drives 1,007 top registers and the four
partitions' ``rst_n`` pins. The floorplan's timing repair buffered it as
chains before placement, the later repairs extended them, and the reset mux
was pulled 800 um west of the ``rst_n`` pin::

     1    0.008    0.056    0.201    1.603 ^ _16104_/X (sg13g2_mux2_2)
     1    0.173    0.100    0.127    5.867 ^ rebuffer3436/Y (sg13g2_inv_16)
                   0.100    0.004    5.872 ^ u_gather2/rst_n (fb_gather)
                                    -0.416   slack (VIOLATED)

The warp engine's ``reach_row`` registers missed by up to 0.64 ns. Their
source ``u_warp.seg_dy[6]`` also feeds the four partitions, and one
``sg13g2_buf_2`` drove 0.24 pF. The buffers took 1.7 ns and left a slew of
0.56 ns at the first gate, which took another 1.1 ns. This was a missing
repair, not an RTL problem, because the flow repairs setup only after the
clock tree.

Fix
---

The flow scripts in ``flow/aurochs_fb/`` now do the following.

* The pre-placement timing repair is replaced by removing synthesis buffers
  (``REMOVE_ABC_BUFFERS``), as in the partition flow.
* After the first global placement the reset and ``scan_en`` nets are held
  from the repairs, and the partitions' scan outputs get a routing rule of
  twice the width and spacing (``global_place.tcl``).
* After detailed placement the reset and ``scan_en`` trees are rebuilt by
  location over the top's registers, 8 loads to a leaf. The partition pins stay
  on the root net, where the repair buffers them. Branches longer than 400 um
  are left to the repair as well (``detail_place.tcl``, ``fanout_nets.tcl``).
* Then the design and setup are repaired on the legal placement, and the new
  buffers are legalized.

The procedures of ``flow/common/fanout_tree.tcl`` build the trees. The top
needs a wrapper of its own because its reset is an internal net, and because
a tree leaf that holds a partition pin would be legalized far from it.

The double-width rule is what closes the last 0.2 ns. The east partitions
reach ``scan_out[1]`` 2.69 ns after the clock, which leaves 1.07 ns for
3.07 mm of wire. With repeaters on wires of the least width the wire stages
took 376 ps/mm, and with the wide rule 301 ps/mm.

Figures after
-------------

============================== ========= ========= ============== ==========
Run                            WNS (ns)  TNS (ns)  Worst endpoint Hold WNS
============================== ========= ========= ============== ==========
Before                         -0.661    -5.922    scan_out[24]   -0.423
Trees and repair at placement  -0.084    -0.162    scan_out[25]   -0.355
Wide scan outputs as well      +0.144    0.000     scan_out[25]   -0.407
============================== ========= ========= ============== ==========

The five worst setup endpoints after the fix::

  scan_out[25] (output)                   3.76    3.62    0.14 (MET)
  scan_out[33] (output)                   3.76    3.58    0.18 (MET)
  scan_out[17] (output)                   3.76    3.48    0.28 (MET)
  scan_out[31] (output)                   3.76    3.43    0.33 (MET)
  scan_out[24] (output)                   3.76    3.38    0.38 (MET)

The reset reaches ``u_gather2/rst_n`` with 1.87 ns to spare. The worst
path that ends on a register comes from ``u_gather2/slice_miss`` into
``u_frame_out.miss_total`` with 0.55 ns. The stage log prints::

  Wide wires on 32 partition scan outputs
  Buffer tree of rst_n_sync: 1007 cell loads, 213 buffers, 12 branches left to repair, 4 partition pins on the root net
  Buffer tree of scan_en: 3692 cell loads, 853 buffers, 18 branches left to repair, 4 partition pins on the root net

``make check-floorplan-aurochs_fb`` passes all seven checks, and ``make
equivalence-aurochs_fb`` finds the placed netlist equivalent to the RTL,
although the setup repair rebuilt some 270 cones of logic. The early sign-off on
the placed DEF (``signoff run signoff/aurochs_fb.toml --early
build/aurochs_fb/placed.def``) passes its lock, exceptions, constrained and sdc
checks. The top's placement takes about 80 s on 8 threads, against 62 s before.
From a fresh checkout, ``make synth abstract-fb_gather place-aurochs_fb`` took
2 min 41 s and gave the same figures.

What was not checked
--------------------

* Only the slow corner at placement was timed, with ideal clocks and the
  flow constraints. The sign-off modes are timed on the final layout.
* The routed layout was not built, so neither the router's use of the wide
  rule nor the congestion in the channels is known. The scan outputs keep the
  least slack and should be read first after routing.
* Hold misses by 0.41 ns at the warp banks' inputs at placement. The clock
  tree clocks the SRAMs early to meet it, and hold is repaired after the
  clock tree.
* The resizer's noise estimate still flags one repaired reset branch in the
  middle of the south strip. No limit covers it at placement.
* The scan output budget is 50% of the period inside the partition and 50%
  outside the top, which leaves no room for the 3 mm between them. The top
  meets it only because the partitions' chains end within 2.7 ns of their
  pins. A later partition placement that ends a chain further away will show
  up here first.
