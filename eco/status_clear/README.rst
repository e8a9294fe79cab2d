Status clear ECO
================

Host software reads BLOCK_STATUS once per strip and wants each read to give
the counts since the previous read. With this change a snapshot asked for by
BLOCK_STATUS clears the miss, step error and packet error counters in the
``clk`` cycle in which it is loaded. An event that the counters take in that
cycle counts in the next interval, so the reads add up to the events unless a
counter saturates within one interval. A BIST_STATUS snapshot clears nothing.
Reset values, saturation and the rest of the design stay as released.

``make eco-status-clear-src`` copies the sources to
``build/eco/status_clear/src`` and applies ``rtl.patch``, ``interface.patch``
and, when they exist, ``tb.patch`` and ``model.patch``.

Design
------

The test port notes the kind of every status request in a register that is
written together with the request's toggle at Update-IR (1 for BLOCK_STATUS,
0 for BIST_STATUS). It is cleared when a snapshot is captured or the TAP
passes Test-Logic-Reset while the acknowledge equals the request, and it is
reset by ``trst_n``. It crosses to ``clk`` through its own two-flop
synchronizer.

The request and the kind change at one ``tck`` edge, but each resolves in its
own synchronizer, so the ``clk`` side can see either of them change one edge
before the other. The ``clk`` side therefore keeps the synchronized request,
kind and echo of the cycle before, and loads only in a cycle in which the
request and the kind both equal their values of the cycle before
(``crossing_settled``). Both then belong to one request, whichever
synchronizer resolved first. A new request is served from the delayed copies
one cycle after its toggle is seen, or one cycle later when its kind resolved
last. ``fb_test`` drives

``counter_clear = snapshot_clears_seen && (snapshot_load || (release_load && snapshot_request_seen == snapshot_ack))``

to ``fb_ingest``, ``fb_sequencer`` and ``fb_frame_out``. ``release_load`` is
the load that follows every release of ``rst_n``. It comes in the first
settled cycle from the fourth on, because the start level's synchronizer
shows its reset value of 1 until the third cycle and the delayed copies hold
a sample taken after the release only from the fourth. The register
``release_loaded`` marks it done and is the snapshot loaded level that the
``tck`` side waits for. That load answers a request whose toggle equals the
cleared acknowledge, and no later load serves that request, so it clears when
the kind is set. In a clearing cycle ``packet_errors`` and ``step_errors``
load 0 or 1 (that cycle's malformed header or dropped strobe) and
``miss_count`` loads ``miss_total``, while the holding registers take the
values before the edge, as before. A cleared counter cannot saturate in its
first cycle.

The clear at capture is there because ``rst_n`` reopens a request whose level
is 1. Without it, the repeated load after the release would clear the
counters again, and the events between the release and that load would be in
no read. The clear happens only while the acknowledge equals the request,
which is at least one ``tck`` edge before the ``clk`` side can see the
acknowledge change, and the delayed echo adds one ``clk`` cycle to that.

Registers and gates
-------------------

============================================== ====== ==================================
register (flat name)                           clock  reset
============================================== ====== ==================================
``u_test.u_tap.snapshot_clears_counters``      tck    ``trst_n``, to 0
``u_test.u_kind_sync.stage1``                  clk    ``rst_n``, to 0
``u_test.u_kind_sync.stage2``                  clk    ``rst_n``, to 0
``u_test.snapshot_request_delayed``            clk    ``rst_n``, to 0
``u_test.snapshot_clears_delayed``             clk    ``rst_n``, to 0
``u_test.snapshot_echo_delayed``               clk    ``rst_n``, to 1
``u_test.release_loaded``                      clk    ``rst_n``, to 0
============================================== ====== ==================================

The six ``clk`` registers are plain flops with an asynchronous reset and join
a scan chain. The ``tck`` register stays off the chains like the rest of the
TAP. ``release_loaded`` takes over the snapshot loaded level from bit 2 of
``release_age``, which now only counts the cycles after the release. No
register is renamed, and the partitions do not change.

Handshake timing
----------------

A request reaches the ``clk`` side within 4 ``clk`` cycles and is answered in
the next one, or in the one after when its kind resolves last, 48 ns in all.
Two status loads are at least 8 ``tck`` cycles apart (BLOCK_STATUS needs 3
shift cycles), and the delayed echo adds one ``clk`` cycle to the return, so a
handshake always ends before the next request. Every path from ``tck`` to
``clk`` is bounded by ``set_max_delay`` of one ``clk`` period, which puts the
request and the kind, launched at the same ``tck`` edge, at most one ``clk``
edge apart at their synchronizers. Two equal cycles of both therefore show a
pair from one ``tck`` edge, and a change in progress delays a load by one
cycle at most. Nothing depends on the ratio of the two clocks.

Cases
-----

============================================ ===========================================
case                                         what the design does
============================================ ===========================================
BLOCK_STATUS read, then BLOCK_STATUS again   each load clears, and each snapshot holds the
                                             events since the previous load
BIST_STATUS read between two BLOCK_STATUS    the BIST_STATUS toggle writes 0 and its load
reads                                        clears nothing. The second BLOCK_STATUS
                                             snapshot holds the events since the first
status load while a request is open          cannot happen with ``rst_n`` high, because
                                             two loads are 8 ``tck`` cycles apart. After
                                             a short ``rst_n`` the kind is written with
                                             every toggle, so the load that follows has
                                             the kind of the last toggle
event in the load cycle                      the holding register takes the count before
                                             the edge, and the counter restarts at that
                                             cycle's events (1 or ``miss_total``)
``rst_n`` alone, before the load             a request at 1 is loaded after the release
                                             with its own kind, and a BLOCK_STATUS scan
                                             gives the events since the release. A
                                             request at 0 is answered by the load that
                                             follows the release, which clears the
                                             counters if the kind is set
``rst_n`` alone, after the load and before   bit 0 reads 0 from the assertion. A request
the capture                                  at 1 is reopened and loaded again with its
                                             kind still set, so the scan gives the
                                             events since the release. A request at 0 is
                                             answered by the load after the release, as
                                             above, which clears for BLOCK_STATUS
``rst_n`` alone, after the capture           the kind is 0, so a reopened request loads
                                             without clearing, and the next read gives
                                             the events since the release
Update-IR in the first cycles after the      the load that follows the release waits
release of ``rst_n``                         until the new request and its kind are
                                             both seen, or both not yet, and clears
                                             only for a BLOCK_STATUS toggle that equals
                                             the cleared acknowledge. A toggle away
                                             from it is loaded and cleared as usual
BLOCK_STATUS toggle to 0 after the load that the request equals the cleared
follows the release, while a request that    acknowledge, so it is answered by that
``rst_n`` reopened at 1 is not yet loaded    earlier load, which did not clear. The
                                             events between the release and that load
                                             are counted again in the next read (see
                                             `Open`_)
``trst_n`` alone, in the first ``clk`` cycle the kind is reset before its synchronizer
after Update-IR                              takes it. The load, if the request is seen
                                             at all, clears nothing, and the counts go to
                                             the next read
``trst_n`` alone, from the second ``clk``    the load clears as requested, and that
cycle after Update-IR                        read's counts are lost with the read. The
                                             load that answers the request's reset
                                             clears nothing
``trst_n`` alone, after the acknowledge      the kind was already 0 or is reset, and no
                                             further load clears
saturated counter                            reads 255 (2^24 - 1 for misses) until the
                                             next BLOCK_STATUS load, which clears it.
                                             BIST_STATUS loads leave it saturated
power-up with no ``tck`` edge                ``trst_n`` holds the request and the kind at
                                             0, so nothing loads and nothing clears
scan capture                                 ``trst_n`` is low, so the kind is 0 at the
                                             synchronizer's input. ``counter_clear`` is
                                             built from scan flops only and is never X
============================================ ===========================================

Crossings
---------

The synchronizer entry of ``signoff/aurochs_fb-status_clear.toml`` names the
kind and the ``clk`` side's snapshot loaded level (``release_loaded``, in
place of the release's ``release_age``), and its reason gives the settled
cycle as what keeps a request and its kind together. The holding register
entry is unchanged.

Review findings
---------------

========================= ==================================================== ===================================================
finding                   cause                                                fix
========================= ==================================================== ===================================================
C1, kind lost after a     the kind was written only while the acknowledge      the kind is written with every status toggle and
short ``rst_n``           equalled the request, and ``rst_n`` reopens the      crosses with it. The ``rst_n`` sweep of 0 to 200 ns
                          request                                              before Update-IR counts exactly in every trial
C2, stale snapshot        ``rst_n`` returns the acknowledge to 0, so a         mended in both builds: ``rst_n`` clears a ``tck``
counted twice             request at 0 equals it and the previous snapshot     synchronizer at once, and no snapshot is valid until
                          reads as valid (release handshake)                   the ``clk`` side has loaded once after the release
C3, X into the counters   the kind had no reset and no scan flop, so it was X  the kind is reset by ``trst_n``, and the ``clk``
in scan capture           in capture                                           side reads it only through scan flops
minimum spacing of two    the note gave 9 ``tck`` cycles                       8 (BLOCK_STATUS has 3 shift cycles)
status loads
stability under           the argument relied on the 125 / 25 MHz ratio        the kind is synchronized and the load waits one
``trst_n``                without saying so                                    ``clk`` cycle for it, which holds at any ratio
M4, request and kind of   the load after a release read both at one edge,      every load waits for a cycle in which both equal
one edge after ``rst_n``  and a new kind seen one edge before its toggle       their values of the cycle before
                          cleared for the previous request
========================= ==================================================== ===================================================

Verification
------------

=========================================== =================================================
check                                       result
=========================================== =================================================
``make eco-status-clear-src``               applies the rtl, interface, tb and model patches
Verilator lint, ``-Wall``                   the same 34 warnings as the release, none new
``make eco-status-clear-capture``           BENCH PASS: in four-state simulation the clear
(four states, scan capture)                 and the three counters stay known through three
                                            capture edges
the model's self-tests, patched             18 pass
synthesis of the patched top                7 registers more than the release, those of the
                                            table above, and none removed
=========================================== =================================================

The new checks were each seen failing: the reads of the patched testbench,
then in a run of their own, against the release RTL (its snapshots clear
nothing), the ``rst_n`` sweep
against the first draft of the change (11 trials counted twice), the capture
check against the draft (8 unknowns), and the stale window checks with the
window narrowed. Directed simulations written while the change was designed,
and not kept, showed the same for C1 (40 of 121 trials on the draft, none on
the fix) and swept ``trst_n`` from 0 to 16 ``clk`` cycles after Update-IR.

Frame output capacity
---------------------

``interface.patch`` also states how many beats the frame output holds while
``frame_ready`` is low, which the backpressure run needs and which the
released interface left to the RTL. A segment holds a credit from its issue
until its beat leaves the bus, 11 + 64/LANES cycles with ``frame_ready`` high,
and a segment issues every 64/LANES cycles. The RTL therefore sizes the FIFO
at (11 + 64/LANES) / (64/LANES) beats, rounded down, and gives the output
register one credit more:

===== ======== ==== =====================================
LANES 64/LANES FIFO beats held with ``frame_ready`` low
===== ======== ==== =====================================
64    1        12   13
32    2        6    7
16    4        3    4
===== ======== ==== =====================================

The testbench takes the last column from a table of its own and checks it at
the ports (see the testbench README, section Backpressure cases). The
``backpressure`` run passed at 32 lanes, and also in copies of the patched
sources with ``LANES`` set to 16 and to 64 in ``fb_pkg``, where the output
held 4 and 13 beats. With the testbench's figure for 32 lanes changed to 8
the run failed at the second hold (``words of rows 29 and 30 taken with 8
beats of the frame left is 0, expected 10``), and with 6 at the first (``10
words taken with 7 beats of the frame left, so its last segment issued``).

Function sign-off
-----------------

The ECO has its own sign-off configuration,
``signoff/aurochs_fb-status_clear.toml``. Sign-off reads every path in a
design description from the project root, so ``eco/status_clear/design.json``
names the patched copy in ``build/eco/status_clear/src``, and every run gets
``+cases=build/eco/status_clear/src/tests/cases/`` because the case
``status_reads`` exists only in the copy. You build the copy before each run::

    make eco-status-clear-src
    signoff run signoff/aurochs_fb-status_clear.toml \
        --only lock,design,bench,mutants,coverage -j 3 \
        --out build/signoff/eco_status_clear_function

The testbench keeps the release's twelve runs and works only through the
ports. The case ``status_reads``, the reads back to back and after
saturation, the errors aimed at the load and the loads in mid-frame run in
``errors``, and the ``rst_n`` sweep before Update-IR runs in ``resets``. The
configuration keeps the unchanged modules out of the mutant draw, so the
mutants come from ``aurochs_fb``, ``fb_tap``, ``fb_test``, ``fb_ingest``,
``fb_sequencer`` and ``fb_frame_out``. This run left the layout's checks out
(``--only``); the whole sign-off of the ECO's layout is in `Sign-off of the
layout`_.

========== ====================================================================
check      result
========== ====================================================================
lock       not run, the locked limits are not beside the work tree
design     PASS, 14 of 14 items
bench      PASS, 16 of 16 items, the twelve runs in 68 s of simulation on a
           machine that other work kept busy (see Bench time)
coverage   PASS, 3 of 3 items
mutants    PASS, 29 of 30 over all modules and 19 of 20 in control logic, two
           replaced as equivalent
========== ====================================================================

The verdict was ``SIGNOFF PARTIAL aurochs_fb-status_clear (not signed off)``.
The table gives the run after the testbench's waits were shortened, with
``--only design,bench,mutants,coverage -j 2``, which took 22 minutes. The
first run, on commit ``d71b584``, passed the same items with the same mutant
figures, and its bench check took 73 s. The same run in a clean clone of that
commit gave the same verdict with ``-j 4`` in 12 minutes.
The first draw left five survivors. Three of them are now caught by new parts
of the ``backpressure`` run (see the testbench README, section Backpressure
cases), and the other two are argued in the configuration.

======= ======================================================= ================================
mutant  change                                                  outcome
======= ======================================================= ================================
10      ``position_x_next[7]`` stuck at 0 where a frame ends    caught by a frame started from
        with nothing waiting (``fb_sequencer``)                 idle on a strip with fractional
                                                                steps
22      ``drained`` without its ``!current_valid &&             caught by a STRIP offered while
        !waiting_valid`` term (``fb_sequencer``)                the last frame is stalled
98      ``gap_commits`` never counts a commit                   caught by a frame held behind a
        (``fb_sequencer``)                                      full output while rows wait
16      ``bist_men`` without its ``!test_mode`` term            argued, the banks gate it again
        (``fb_test``)
94      ``grid_valid`` without its reset (``fb_ingest``)        argued, as the release's 107
======= ======================================================= ================================

The survivors were judged against the RTL of ``eco/status_clear/rtl.patch``
only. Gate-level simulation, the logic checks and the layout's checks ran on
the layout (`Sign-off of the layout`_).

Bench time
----------

The twelve runs took 73 s in the ECO's first sign-off bench check, on a busy
machine. A run's time follows the ``clk`` cycles that it simulates, because
every edge evaluates the whole block whatever the testbench is doing. Under
callgrind the ``resets``, ``errors`` and ``backpressure`` runs of all three
benches below took 115,000 to 126,000 instructions a cycle. The ECO added 317,210 cycles (23%) to three
runs, and the other nine simulate exactly as many cycles as in the release,
so the 16.6 s of ``limits`` and 9.7 s of ``origins`` in the first check came
from the load of the machine.

================ ========= ==================================================
run              cycles    added by
================ ========= ==================================================
``resets``       +213,335  the snapshot sweep, 210 trials instead of 60
                           (+89,000), and the ``rst_n`` sweep before
                           Update-IR, 120 trials (+124,300)
``errors``       +64,550   the case ``status_reads`` (21,300), the errors
                           aimed at the load (24,200), the loads in mid-frame
                           (14,800), the reads back to back and after
                           saturation (4,300)
``backpressure`` +39,325   the STRIP offered during a stall (11,700), the
                           strobes around the end of issue (20,000), the
                           frame held by a full output (7,700)
================ ========= ==================================================

Three waits were longer than the interface or the check needs, and were
shortened. No trial or check was dropped.

=============================================== ============= ============ ======
wait                                            before        after        cycles
                                                                           saved
=============================================== ============= ============ ======
Update-IR to Capture-DR of every status scan    13 ``tck``    8 ``tck``    20,500
after each reset of the snapshot sweep          45 ``clk``    16 ``clk``   6,100
for a stray beat after a case with              3,000 ``clk`` 100 ``clk``  46,400
``frame_ready`` high
=============================================== ============= ============ ======

The 8 ``tck`` cycles are the host's wait of *Aurochs-FB interface*, section
Test port, and a snapshot was valid at most 3 ``tck`` edges after Update-IR
in the directed runs (section Handshake timing). The block serves a request that
``rst_n`` reopened within 7 ``clk`` edges of the release. A stray beat would
follow the case's last beat within a few tens of cycles, and the monitor
checks beats up to the next ``rst_n``. While the formatter stalls at random
(the ``limit_ring`` case of ``backpressure``) the case still waits 3,000
cycles. The frame held by a full output now holds the formatter twice, which
adds 300 cycles (see Frame output capacity).

========================== ========= ========= ========= ======= ======= =======
run                        release   ECO       ECO       release ECO     ECO
                           cycles    before    after     s       before  after
========================== ========= ========= ========= ======= ======= =======
``workload``                  55,565    55,565    52,615    2.24    1.88    1.66
``bist``                      39,240    39,240    38,895    1.20    1.16    1.39
``bist_fault``, 2 memories    11,015    11,015    10,880    0.40    0.43    0.34
``bist_fault``, all 20        11,015    11,015    10,880    0.51    0.51    0.38
``random``                   164,545   164,545   161,620    5.53    5.19    5.63
``origins``                  181,940   181,940   179,015    5.87    6.07    6.45
``backpressure``             111,520   150,845   151,020    3.42    5.15    5.09
``limits``                   433,580   433,580   407,205   13.20   13.28   12.14
``errors``                    79,860   144,410   130,435    2.51    4.22    3.70
``resets``                   226,250   439,585   416,630    6.37   12.05   11.55
``bist_traffic``              40,120    40,120    40,060    1.10    1.06    1.19
``scan``                      22,098    22,098    22,023    0.71    0.89    0.64
total                      1,376,748 1,693,958 1,621,278    43.0    51.9    50.2
========================== ========= ========= ========= ======= ======= =======

The three benches were built by ``signoff run CONFIG --only bench -j 2
--out build/signoff/NAME``, the release's from ``signoff/aurochs_fb.toml`` and
the ECO's from ``signoff/aurochs_fb-status_clear.toml`` after ``make
eco-status-clear-src``, at commit ``2fe1316`` and with the patches that this
note describes.
Each run was then repeated from the command line that sign-off wrote beside
its log, one run at a time, in six passes that took the three benches in turn
for every run. The table gives the median wall time. The machine has 15
cores, and other work kept its load average at 2.5 to 4 in the first three
passes and at 9 to 14 in the last three, so the six times of one run spread
by up to three quarters. The cycles are the sign-off probe's count of 8 ns
``clk`` periods (``SIGNOFF clock clk``), the same in every pass, and leave out
the 20 ns shift cycles of ``scan``. They are the figures to compare, and so
are the instruction counts under callgrind:

================ ========== ========== ==========
run              release    ECO before ECO after
================ ========== ========== ==========
``resets``       26.23e9    50.76e9    48.15e9
``errors``       9.79e9     17.57e9    15.95e9
``backpressure`` 13.72e9    18.92e9    18.93e9
================ ========== ========== ==========

Removing the time step 1 ns after every rising edge of ``clk`` that the
formatter's driver and the testbench's wait loops add, with event waits in
place of the loops, was tried and not kept: it made ``origins`` 17% slower
(4.8 s to 5.6 s, two runs of each, both built alike) and gave ``resets`` no
measurable gain.

The rest of the added time stands, because each part of it is a case. The two
reset sweeps are bound by the test port, which runs at the interface's 25 MHz,
5 ``clk`` cycles a ``tck`` cycle. Every trial needs its own status load (an IR
scan of 10 ``tck`` cycles), the 8 ``tck`` cycles before Capture-DR and a
41-bit DR scan (45 ``tck`` cycles) for the read that judges it, about 320
``clk`` cycles, and the trials that scan their own snapshot or load three
times need two or three of these. Cutting further would take offsets out of
the sweeps, let one read judge several trials or run ``tck`` faster than the
interface allows. The errors aimed at the load are bound by the test port in
the same way. The loads in mid-frame and the new parts of ``backpressure``
need four and ten frames of 3,072 cycles each at 32 lanes, and the case
``status_reads`` is the model's.

The new checks were rerun against the release RTL with the shortened waits and
failed as before: ``errors`` from the second read of the case ``status_reads``
on (68 errors) and ``resets`` from its snapshot sweep on (262 errors). With
the ECO's RTL changed so that a load drops the error of its own cycle, each
aimed sweep failed in exactly the trial issued 2 ``clk`` edges after the
toggle (2 errors). With the window for a repeated snapshot narrowed to 40 ns
before Update-IR and none allowed in the snapshot sweep, ``resets`` failed at
42 to 77 ns (6 errors) and at 1 to 8 ``clk`` cycles (8 errors). The first
draft of the change, against which the ``rst_n`` sweep failed, is not kept,
so that failure was not repeated. The capture check was not part of that
rerun.

Layout
------

``make eco-status-clear`` builds the ECO on the release's routed top in less
than two minutes, after the release's levels (``make abstract-fb_gather
route-aurochs_fb``). Each step is a script in this folder and leaves a
database or file of its own in ``build/eco/status_clear``:

====== ============== =============================================================
step   script         what it does
====== ============== =============================================================
1      synthesis      synthesizes the patched top with the release's synthesis
                      script and settings (``synth/``)
2      ``cones.py``   finds the changed register inputs against the release's
                      routed netlist, and their new logic (``cones/``)
3      ``patch.tcl``  adds the new registers and gates to a copy of the routed
                      database, moves the changed inputs onto them and removes
                      the release logic that drives nothing then
4      ``place.tcl``  places the new cells with every other cell locked
5      ``hook.tcl``   hangs the new registers on their clock, reset and scan
                      enable trees and stitches the six ``clk`` registers into
                      the chains
6      ``route.tcl``  buffers and sizes the new logic, routes the changed nets,
                      refills, and writes the database, DEF, netlist and SDC
====== ============== =============================================================

The flow then streams the GDS with the release's partitions, as for the
release. ``make equivalence-eco-status-clear`` proves the routed netlist
equal to the patched RTL, and ``make eco-status-clear-picture`` draws the
strip's west half with the ECO's cells highlighted.

``cones.py`` compares nets by their values on 448 random patterns, in blocks
whose inputs are 1 with chances from 0.001 to 0.999, so that wide compares
and saturation terms see both values. Equal values only propose a match.
A release net, a port or a register pin is taken for a patched net only when
the two are proved equal over every value of their leaves, by truth table up
to 28 leaves and by the open synthesis tool's SAT command beyond. A function
of a single port or register pin, such as its inverse, is built anew from the
pin, because the release's copy can sit at the end of a buffer chain that
serves far loads. 144 register inputs changed: ``miss_count`` (24),
``packet_errors`` (8), ``step_errors`` (8), the holding registers (81),
``snapshot_ack``, the input of the snapshot loaded synchronizer and the 21
inputs of the seven new registers. On release 1.4's top the patch adds 381
gates and the seven registers, takes 21 release nets, and removes 315 release
cells.

The six new ``clk`` registers join the chains in front of the nearest flop
of any chain that stays within 10% of the shortest: two join chain 2 and
four join chain 3, 5 to 14 um from their neighbours, so the eight chains
span 461 to 466 flops. The ``tck`` register stays off the chains like the
rest of the test port. Each new register's clock hangs on the nearest leaf of
its tree. The reset and scan enable branches nearest to the six ``clk``
registers already drove the library's fanout limit of 8, so a new buffer of
the branch's own cell takes the nearest release flop off the branch and
drives it and the new register (12 buffers).

Before routing, the new logic is buffered and sized with the release's cells
and untouched nets held by dont_touch (73 buffers), and every release cell
stays locked through each legalization. The incremental global route accepts
the strip's overflow instead of rerouting the release's nets around it. The
detailed router takes every routed release net as one that gives way last,
and the release's length bound on the formatter nets (the top's global route
routes them first) is dropped on the 326 that the change leaves alone, so
that the router moves as few release wires as it can. The route ends with no
violation and no antenna fault. On extracted wires it already keeps the
repair's margins (setup +0.308 ns, hold +0.060 ns), so the repair after
routing adds no cell. The run records *Status clear ECO*, *Release 1.3*,
*Release 1.4* and *Status clear ECO, settled crossing* give the attempts that
failed on the way.

Sign-off of the layout
----------------------

``make eco-status-clear-signoff`` runs the whole sign-off of
``signoff/aurochs_fb-status_clear.toml`` on the ECO's layout and then the
project's own checks on the ECO's top (``make eco-status-clear-checks``);
``make signoff`` runs it after the release's levels. The layout of commit
``add0079`` was signed off with ``make eco-status-clear-signoff
SIGNOFF_FLAGS=--record`` (``-j 8``) in a clone whose release levels came from
the clean-checkout ``make signoff`` of release 1.4 (commit ``78c352b``, the
partition's sign-off beside them). The ECO's DEF and netlist came out byte
for byte as the work tree's. It gave ``SIGNOFF PASS aurochs_fb-status_clear:
31 passed; not applicable: rebuilt, faults, record`` in 29 minutes:

=============== ================================================================
check           result
=============== ================================================================
equiv, rtl      PASS, the routed netlist against the patched synthesis and the
                patched RTL
bench, gatesim  PASS, 16 and 24 items
coverage        PASS, lines 100%, branches 99.5%
mutants         PASS, 29 of 30 (96.7%), 19 of 20 in control logic (95%); the
                two survivors are the argued ones (``bist_men`` without
                ``!test_mode`` and ``grid_valid`` without its reset)
crossings       PASS, 11 items, with the kind of a request and
                ``release_loaded`` in the synchronizer entry
slack, corners  PASS, every mode at every corner: setup +0.053 ns (slow, the
                release's path from ``frame_ready``), hold +0.045 ns (fast)
frozen          PASS, 7 of 7: ports, pins, pin order, outline, placement and
                clock tree as released, but for the listed cells
goals           PASS: 473 cells added (goal 776), 315 removed (618), 1,217 nets
                rerouted (1,270)
drc, lvs        PASS, no violation; LVS with the partitions and SRAMs as boxes
antenna, ir     PASS; static IR drop 0.15%
power           179.4 mW on the workload (the release: 178.9 mW)
=============== ================================================================

The goals are twice the counts of ``cones.py`` on release 1.4's top: 388 new
cells (381 gates and 7 registers), 309 gates of the release's synthesis left
without a load, and 635 nets on the new cells' pins and the changed inputs.

The project's own checks on the ECO's top, in the same run:

=================================== ===========================================
check                               result
=================================== ===========================================
targets (floorplan, scan, SRAM      22 passed; chains 461 to 466 flops; SRAM
paths)                              paths 0.812 ns at warp bank 0
flat timing, both levels            setup +0.052 ns (slow), hold +0.045 ns
                                    (fast); the partition model within 50 ps
clock report                        SRAM clock lead 0.782 to 0.812 ns at the
                                    top, within 0.8 +- 0.05 ns
scan shift, 40 chains               SCAN SHIFT PASS, lengths as the ECO's chain
                                    report
BIST on the routed netlists         BIST PASS, 10,253 cycles
four-state reset check              XCHECK PASS on the patched RTL and on the
                                    routed netlists
crossing skew                       53 trials with the request late and 53 with
(``make eco-status-clear-skew``)    the kind late, none failed
four-state capture check            BENCH PASS, rerun alone with the ECO's
                                    other checks after its chain load gained
                                    the kind's delayed copy (commit
                                    ``e4276a6``); in the run above it failed
hand-off check                      PASS, the views of
                                    ``build/eco/status_clear/handoff`` give
                                    sign-off's slack in every mode and corner
=================================== ===========================================

Open
----

Nothing stands in ``signoff/pending``. One defect is known and not mended
(*Aurochs-FB design review*, M5). After a reset that reopens a request at 1
whose snapshot was already captured, a BLOCK_STATUS toggle to 0 made after
the load that follows the release, and before the reopened request is
served, equals the cleared acknowledge. It is answered by that earlier load,
which did not clear, so the events between the release and that load are
counted again in the next read. A directed simulation, not kept, found it
with the Update-IR edge 30 to 48 ns after the release, whichever
synchronizer was late. The bench has no trial of it.

The bench's runs take longer than the command's aim of 40 s (see `Bench
time`_).
