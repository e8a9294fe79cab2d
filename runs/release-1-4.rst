Release 1.4
===========

Release 1.4 mends one fault of the status clear ECO and lays out the top
again, so that it meets the three figures that release 1.3's top missed: warp
bank 1's read path (0.236 ns against the specification's 0.3 ns), the SRAM
clock lead (0.742 to 0.765 ns against 0.8 +- 0.05 ns) and one gcell edge of
the global route short of its tracks. The release RTL and the partitions do
not change. The ECO is built again on the new top.

The ECO mend
------------

Since release 1.3, ``fb_test`` loads the holding registers once in the third
``clk`` cycle after every release of ``rst_n``. With the request's toggle at
0, equal to the cleared acknowledge, that load is the one that answers the
request, but the ECO's ``counter_clear`` came only with ``snapshot_load``, so
it cleared nothing. A BLOCK_STATUS read that ``rst_n`` met then gave the same
step error in two reads. The load after the release now also clears when the
synchronized kind is set and the synchronized request equals the
acknowledge. The new bench trials (32, in the ``resets`` run and under
``+test=release_load``) were written by engineers who did not write the RTL:

==================================== ======================= =================
RTL                                  failing trials (32 and  ``resets`` run
                                     64 lanes, both
                                     simulators)
==================================== ======================= =================
ECO before the mend                  2 of 32 (strobe at the  fails on those 2
                                     third edge, toggle to
                                     0, both reset places)
ECO after the mend                   0 of 32                 BENCH PASS
a copy whose release load always     2 of 32 (toggle to 1,   --
clears                               the event lost)
==================================== ======================= =================

The mended load reads the synchronized request and kind of one edge. A new
request whose kind is seen one edge before its toggle, at the first edge
after a release, would make it clear for the old request. No simulation can
place the two edges apart; the ECO note and design review M4 state the
window.

The top's layouts
-----------------

Every layout is ``make route-aurochs_fb`` with ``NUM_CORES`` = 8 on the
release 1.2 partition. Setup and hold are sign-off's slack check alone
(``--only slack,electrical``), SRAM paths the project's target script, the
lead the clock report, and "short" the edges of the global route's final
report with more wires than free tracks.

====== =========================================== ========= ========= ========= ============= =========
layout change                                      setup     hold      SRAM      SRAM clock    short
                                                   slow (ns) fast (ns) paths     lead (ns)     edges
====== =========================================== ========= ========= ========= ============= =========
A      SRAM trunk root at the bank row's middle;   +0.066    +0.035    0.715     0.796 to      1
       ECO reads derated by 1.075                                                0.821
B      A, formatter nets held to TopMetal1         not run   not run   not run   not run       0
C      A, formatter nets routed first (bound       +0.057    +0.045    0.834     0.788 to      0
       1,200 um), commit ``ff2d3ba``                                             0.818
D      C, the bound dropped after global routing   not run   not run   not run   0.726 to      0
                                                                                 0.756 (ECO
                                                                                 stage)
====== =========================================== ========= ========= ========= ============= =========

Root beside the port, as before, the four warp banks' leaves hung on one net
that ran up to 1 mm east of the root, and the east banks' clock came 0.145 ns
after the west ones on sign-off's slow parasitics. The leaf trims could only
delay the west banks, and the lead ended 0.057 ns short. With the root below
the middle of the bank row the leads spread 0.033 ns on global route
estimates, and the trunk's own delay cells set them.

The ECO stage now repairs the banks' reads with their clock to output derated
late by 1.075 instead of 1.05, about 0.125 ns more on a 5 ns read, and sets
the constraints' derates again before it times and writes the layout. On
layout C the worst read went from 0.691 ns (derated) to 1.017 ns
(constraints' derates) in the ECO's own timing, and the target script read
0.834 ns.

The short edge was not where the router's warning pointed. The congestion
report held one horizontal edge of capacity 0 over ``u_gather3`` used by
``frame_data[146]``: the router had taken the net off its pin's TopMetal1
track and back. The same global route of layout A's placement, run alone in
about 10 s a try, gave:

=============================================== ===================== ===========
global route of layout A                        over derated capacity short edges
=============================================== ===================== ===========
as in the flow (30 rounds)                      3,852 on 2,670 edges  1
50 rounds                                       4,157 on 2,949 edges  1
Metal5 cut by 0.3 over the banks                6,509 on 4,023 edges  1
Metal3 cut by 0.7 below the banks' pins         4,449 on 2,981 edges  1
``frame_data[146]``'s pin one track east        10,252 on 5,751 edges 0
``frame_data[146]`` with a length bound         10,300 on 5,736 edges 0
every formatter net held to TopMetal1           10,342 on 5,745 edges 0
every formatter net with a bound of 1,200 um    10,394 on 5,743 edges 0
=============================================== ===================== ===========

The router ends its rounds once no edge is short, so the overflow figure of
a route with no short edge is higher. Layout B, which held the formatter nets
to TopMetal1, left the detailed router 78 shorts on TopMetal1 where they turn
down to their cells in the strip, and was stopped. Layout C routes them first
under a length bound and ended the detailed route clean.

Layout D dropped the bound once the global route was done, because the
database keeps it and the status clear ECO's router then rerouted 65
formatter nets that the ECO does not touch. Without the bound the detailed
router took the clock port's net another way: the SRAM clock lead fell to
0.726 to 0.756 ns, and the ECO's own ``in_data[57]`` path missed by 0.364 ns
in the ECO's timing. Layout C stays the release, and the ECO drops the bound
on the formatter nets that it leaves alone instead.

The status clear ECO on layout C
--------------------------------

The first build on layout C rerouted 1,457 nets against the goal of 1,290
(twice the 645 nets of the mended cones). About 330 of them were release nets
that the detailed router had moved beside the changed ones, and 65 were the
formatter nets above. Trials on the same hooked database:

========================================================= ===============
ECO route                                                 nets rerouted
========================================================= ===============
as before                                                 1,460
incremental global route with 10 rounds                   1,460
the bound dropped on untouched formatter nets             1,381
and detailed route without timing                         1,372
and every routed release net given way last               1,235
========================================================= ===============

The route now passes every routed release net to the detailed router as
``first_nets``. Sign-off's slack check then read the ECO's own path from
``in_data[57]`` to ``packet_errors[7]`` at +0.014 ns, where the ECO's repair
had read +0.296 ns: the repair had no fill share, and so timed the wires
about 12% lighter than sign-off's slow corner. With the flow's
``ECO_FILL_SHARE`` it reads +0.305 ns and sign-off +0.052 ns, with 1,238 nets
rerouted, 479 cells added and 311 removed; the frozen check passes 7 of 7
with the new except list.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``78c352b``, with the limits beside it, took 96 minutes on 8 cores. The
partition's DEF came out byte for byte as release 1.3's, and the top's and
the ECO's as the work tree's layout C and ECO:

::

    SIGNOFF PASS fb_gather: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS aurochs_fb: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS aurochs_fb-status_clear: 31 passed; not applicable: rebuilt, faults, record
    aurochs_fb  PASS  sram-slack   4 SRAMs, worst 0.834 ns at u_warp.u_warp_bank1.u_macro/A_DOUT[10], limit 0.30 ns, parasitics from final_slow.spef
    SRAM clock lead aurochs_fb: 4 pins, 0.788 to 0.818 ns (within 0.8 +- 0.05 ns)

================================ =================== ===================
figure                           release 1.3         release 1.4
================================ =================== ===================
top setup, slow (sign-off)       +0.022 ns           +0.057 ns
top hold, fast (sign-off)        +0.031 ns           +0.045 ns
warp SRAM paths (targets)        0.236 ns            0.834 ns
top SRAM clock lead              0.742 to 0.765 ns   0.788 to 0.818 ns
global route edges short         1                   0
global route over derated        3,801 on 2,733      9,262 on 4,818
ECO setup, slow (sign-off)       +0.026 ns           +0.052 ns
ECO SRAM paths, lead             0.226 ns, 0.734 to  0.784 ns, 0.758 to
                                 0.757 ns            0.788 ns
ECO nets rerouted (goal)         1,264 (1,286)       1,238 (1,290)
================================ =================== ===================

Every project script passed on both tops: the 22 targets, flat timing
(setup +0.056 ns and hold +0.045 ns; ECO +0.051 and +0.038), the clock
report, the scan shift through all 40 chains, the routed BIST (10,253
cycles), the four-state checks and the hand-off checks. ``signoff/pending``
holds no row. CI in a fresh clone of the same commit with an empty home
folder passed in 1,239 s.

Not run: the stricter antenna deck that the sign-off command's notes
describe; a sign-off of layouts A, B and D beyond the slack check.
