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
synchronizer. The ``clk`` side serves a request one cycle later than
released, from a delayed copy of the synchronized request and of the
synchronized echo, so the synchronized kind has settled at the load whichever
edge each synchronizer resolves at. ``fb_test`` drives

``counter_clear = snapshot_load && snapshot_clears_seen``

to ``fb_ingest``, ``fb_sequencer`` and ``fb_frame_out``. In that cycle
``packet_errors`` and ``step_errors`` load 0 or 1 (that cycle's malformed
header or dropped strobe) and ``miss_count`` loads ``miss_total``, while the
holding registers take the values before the edge, as before. A cleared
counter cannot saturate in its first cycle.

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
``u_test.snapshot_echo_delayed``               clk    ``rst_n``, to 1
============================================== ====== ==================================

The four ``clk`` registers are plain flops with an asynchronous reset and join
a scan chain. The ``tck`` register stays off the chains like the rest of the
TAP. The logic added is about 50 gates, counted by hand and not from
synthesis: the kind register's next-state logic (about 5), the AND of
``counter_clear``, a clear term on each of the 16 bits of ``packet_errors``
and ``step_errors`` with their enables (about 18), and an AND on each of the
24 bits of the ``miss_count`` addend. No register is renamed, and the
partitions do not change.

Handshake timing
----------------

A request now reaches the ``clk`` side within 4 ``clk`` cycles and is answered
in the next one, 40 ns in all, which is still within one ``tck`` cycle. In the
directed runs the snapshot was valid at most 3 ``tck`` edges after Update-IR,
as in the release, against the host's wait of 8 ``tck`` cycles. Two status
loads are at least 8 ``tck`` cycles apart (BLOCK_STATUS needs 3 shift cycles),
and the delayed echo adds one ``clk`` cycle to the return, so a handshake
always ends before the next request. Every path from ``tck`` to ``clk`` is
bounded by ``set_max_delay`` of one ``clk`` period, which puts the request
and the kind, launched at the same ``tck`` edge, at most one ``clk`` edge
apart at their synchronizers. Nothing depends on the ratio of the two clocks.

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
                                             request at 0 is lost (see below)
``rst_n`` alone, after the load and before   a request at 1 is reopened and loaded again
the capture                                  with its kind still set, so the scan gives
                                             the events since the release. A request at
                                             0 is not reloaded, and the scan gives the
                                             snapshot from before the reset
``rst_n`` alone, after the capture           the kind is 0, so a reopened request loads
                                             without clearing, and the next read gives
                                             the events since the release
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

A request at 0 can be lost to ``rst_n``, as in the release. If ``rst_n``
falls from about 80 ns (2 ``tck`` cycles) before to about 24 ns after a
status Update-IR that sets the request to 0, the reset returns the
acknowledge to 0 before the load, no snapshot is loaded, and the scan gives
the previous snapshot with bit 0 set. With the clear a host that adds it up
counts that interval twice. ``interface.patch`` states the window (rounded to
28 ns after Update-IR) and tells the host to discard the first BLOCK_STATUS
read after ``rst_n`` when its Update-IR lay in it. The window ended at 14 ns
after Update-IR in the release and ends one ``clk`` cycle later here.

Crossings
---------

The kind is a new synchronized level, so the synchronizer entry gains it.
The replacement entry for ``signoff/aurochs_fb.toml``::

    [[crossing]]
    scheme = "synchroniser"
    from = ["u_test.snapshot_ack", "u_test.u_tap.snapshot_request", "u_test.u_tap.snapshot_clears_counters", "u_test.u_tap.start_level", "u_test.u_tap.u_ack_sync.stage2"]
    reason = "BIST start level, snapshot request and kind, snapshot acknowledge and its echo, each a level through a two-flop synchronizer; the kind is written with the request's toggle or while the acknowledge equals the request, and the load comes one clk cycle after the synchronized request or echo changes, so the synchronized kind has settled when it is used"

The draft's qualified entry for the kind is withdrawn, because the kind now
passes a synchronizer. The holding register entry is unchanged.

Review findings
---------------

========================= ==================================================== ===================================================
finding                   cause                                                fix
========================= ==================================================== ===================================================
C1, kind lost after a     the kind was written only while the acknowledge      the kind is written with every status toggle and
short ``rst_n``           equalled the request, and ``rst_n`` reopens the      crosses with it. The ``rst_n`` sweep of 0 to 200 ns
                          request                                              before Update-IR counts exactly in every trial
C2, stale snapshot        ``rst_n`` returns the acknowledge to 0 before a      documented in the interface with its window (80 ns
counted twice             request at 0 is loaded (release handshake)           before to 28 ns after Update-IR) and the rule to
                                                                               discard that read
C3, X into the counters   the kind had no reset and no scan flop, so it was X  the kind is reset by ``trst_n``, and the ``clk``
in scan capture           in capture                                           side reads it only through scan flops
minimum spacing of two    the note gave 9 ``tck`` cycles                       8 (BLOCK_STATUS has 3 shift cycles)
status loads
stability under           the argument relied on the 125 / 25 MHz ratio        the kind is synchronized and the load waits one
``trst_n``                without saying so                                    ``clk`` cycle for it, which holds at any ratio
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
synthesis of the patched top                5 registers more than the release, those of the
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
``fb_sequencer`` and ``fb_frame_out``. The layout of the ECO is not built, so
the configuration has no ``[files]`` and the layout checks are not run.

========== ====================================================================
check      result
========== ====================================================================
lock       not applicable, the locked limits were not beside the work tree
design     PASS, 14 of 14 items
bench      PASS, twelve runs in 73 s on a busy machine (``resets`` 16.8 s,
           ``limits`` 16.6 s, ``origins`` 9.7 s, ``backpressure`` 7.8 s,
           ``errors`` 7.1 s)
coverage   PASS, 3 of 3 items
mutants    PASS, 29 of 30 over all modules and 19 of 20 in control logic, two
           replaced as equivalent
========== ====================================================================

The verdict was ``SIGNOFF PARTIAL aurochs_fb-status_clear (not signed off)``.
The same run in a clean clone of commit ``d71b584``, after ``make
eco-status-clear-src``, gave the same verdict with ``-j 4``: design 14 of
14, bench 16 of 16, coverage 3 of 3 and mutants 8 of 8 items passed, in 12
minutes.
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
only. Gate-level simulation, the logic checks and the layout are left for the
layout ECO.

Open
----

The ECO on the routed top is not built yet. No script brings the patched
cones into the release's routed database, so the configuration has no
``[files]``, ``[frozen]`` table or size goals, and the gate-level runs, the
logic, timing and layout checks, the hand-off views, the run record and
release 1.3 are still to come. The plan's crossing table (section *Clocks*)
still describes the release.
