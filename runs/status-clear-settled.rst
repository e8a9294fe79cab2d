Status clear ECO, settled crossing
==================================

The status clear ECO's load after a release of ``rst_n`` read the
synchronized request and kind of one ``clk`` edge (design review M4). The two
bits cross from ``tck`` in separate synchronizers and can resolve one edge
apart, so a new BLOCK_STATUS request whose kind was seen before its toggle
made that load clear the counters for the previous request, and a strobe of
the first cycles after the reset was in no read. This record covers the mend,
the ECO built again on release 1.4's routed top, and its sign-off. The
release RTL, the partitions and the release's layouts do not change.

Cause and mend
--------------

The normal load already waited one register for the kind, but the load after
the release had no older sample to wait for. A first idea kept the request of
the load's edge and took the kind of the edge before, with the load moved to
the fourth cycle. It keeps a new kind from clearing for an old request, but it
pairs an old kind with a new request: a BIST_STATUS request that replaces a
reopened BLOCK_STATUS request at the release then cleared the counters, even
in plain simulation. The mend makes every load of the ECO wait for a cycle in
which the synchronized request and kind both equal their values of the cycle
before. A request and its kind change at one ``tck`` edge and reach their
synchronizers at most one ``clk`` edge apart, so such a cycle shows both old
or both new. The load after the release comes in the first settled cycle
from the fourth on, and a register of its own (``release_loaded``) marks it
and drives the snapshot loaded level. The ECO gains two registers, the
kind's delayed copy and ``release_loaded``.

Directed simulations
--------------------

Directed simulations, written for this diagnosis and not kept, swept the
rising ``tck`` edge that leaves Update-IR from 8 ns before to 100 ns after
the release of a 32 ns ``rst_n`` in 2 ns steps (55 trials), with one strobe
at the first edge after the reset that counts, at 32 lanes. A copy of the RTL
with one ``clk`` register on the request's path into its synchronizer put the
request one edge late, and one on the kind's path the kind. Each trial added
up the step errors of the read that the sweep's request answers (BLOCK_STATUS
only) and of the next BLOCK_STATUS read. Failing trials:

================================= ======= ======= ======= ======= ======= ======= ======= ======= =======
case                              ECO of release 1.4      kind of the edge        settled (the mend)
                                                          before
--------------------------------- ----------------------- ----------------------- -----------------------
\                                 plain   request kind    plain   request kind    plain   request kind
                                          late    late            late    late            late    late
================================= ======= ======= ======= ======= ======= ======= ======= ======= =======
new BLOCK_STATUS, toggle to 1     0       4       0       0       0       0       0       0       0
BIST_STATUS over a reopened       0       0       4       4       0       8       0       0       0
BLOCK_STATUS, up to 48 ns
BLOCK_STATUS toggle to 0 over a   14      18      18      14      18      18      10      10      10
reopened, captured request
================================= ======= ======= ======= ======= ======= ======= ======= ======= =======

The first row is the defect: the new kind cleared for the old request
between 14 and 20 ns, and the reads gave 0 and 0. The second row's trials
stop at 48 ns, because from 50 ns on the reopened BLOCK_STATUS request is
loaded, and cleared, before the BIST_STATUS toggle arrives, and its unread
snapshot takes the strobe with it as the interface defines. The third row is
design review M5, a different cause: a toggle to 0 made after the load that
follows the release equals the cleared acknowledge and is answered by that
earlier load, which did not clear, so the strobe is counted twice (or, with
the request late in the two older versions, lost). The mend moves its window
from 22 to 48 ns to 30 to 48 ns and leaves it open; the ECO note lists it.

The resets, errors, ``release_load`` and ``status_resets`` runs of the ECO
bench passed on the mended RTL before the new bench test was written.

Bench test
----------

The ECO's testbench gained 53 trials at the end of the ``resets`` run
(``+test=release_skew`` alone), written by engineers who did not write the
RTL: two reads leave no request open, ``rst_n`` is low for 32 ns, a
BLOCK_STATUS load leaves Update-IR at each ns from 4 ns before to 48 ns after
the release, and one strobe at the third edge must count in exactly one of
the next two reads. Compile-time defines force one synchronizer's first stage
a ``clk`` cycle late, and the bench checks in every trial toggled after the
block left reset that the two synchronized bits then rose one edge apart.
``make eco-status-clear-skew`` runs both skews (CI and the ECO's checks run
it); the sign-off bench runs the trials without skew.

============ ======================= =======================
skew         ECO of release 1.4      the mend
============ ======================= =======================
none         0 of 53                 0 of 53
request late 8 of 53 (14 to 21 ns)   0 of 53
kind late    0 of 53                 0 of 53
============ ======================= =======================

The simulator gave these counts at 32 and 64 lanes, and Verilator the same
at 32 lanes.

Layout
------

``make eco-status-clear`` rebuilt the ECO on release 1.4's routed top in
2 minutes 21 seconds. The patched synthesis has 7 registers more than the
release. ``cones.py`` found 144 changed register inputs, 381 new gates, 309
release gates left without a load and 635 nets of the changed cones, so the
goals became 776 cells added, 618 removed and 1,270 nets rerouted. The two
new ``clk`` registers join chain 2 and chain 3 (chains 461 to 466 flops), 12
split buffers carry the new registers' resets and scan enables, and the
repair before routing added 73 buffers. The route ended with no violation
and no antenna fault, and on the flow's extraction at setup +0.308 ns and
hold +0.060 ns, inside the repair's margins, so no cell was added after it.

================================== ============ ============
figure                             ECO of 1.4   this ECO
================================== ============ ============
new registers                      5            7
cells added, goal                  479, 758     473, 776
cells removed, goal                311, 618     315, 618
nets rerouted, goal                1,238, 1,290 1,217, 1,270
================================== ============ ============

A partial run of the ECO's configuration in the work tree, without the
partition's sign-off beside it, failed lvs on "nothing shows that this macro
is clean" for ``fb_gather`` and took its drc into the partition, which did
not finish in 90 minutes; it was stopped. Every other check it ran passed.
The sign-off below ran where the partition's sign-off of release 1.4 stands.

Sign-off
--------

``make eco-status-clear-signoff SIGNOFF_FLAGS=--record`` on commit
``add0079``, in the clone of release 1.4's clean-checkout sign-off, rebuilt
the ECO (DEF and netlist byte for byte as the work tree's) and gave::

    PASS  frozen       7 of 7 items passed, 129 s
    PASS  slack        90 of 90 items passed, 468 s
    PASS  mutants      8 of 8 items passed, 1101 s
    PASS  drc          3 of 3 items passed, 1752 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS aurochs_fb-status_clear: 31 passed; not applicable: rebuilt, faults, record

==================== ================ ================
figure               ECO of 1.4       this ECO
==================== ================ ================
setup (slow)         +0.052 ns        +0.053 ns
hold (fast)          +0.038 ns        +0.045 ns
SRAM paths, top      0.784 ns         0.812 ns
SRAM clock lead, top 0.758 to 0.788   0.782 to 0.812
chains               461 to 465       461 to 466
power                179.4 mW         179.4 mW
==================== ================ ================

The project's scripts passed but one. The four-state capture check stopped
on "the loaded chains do not make a snapshot load (kind 1)": its chain load
set the kind's synchronizer but not the kind's new delayed copy, so the
settled condition held back the load it needs.
The check's chain load now sets that copy to the kind as well (commit
``e4276a6``, by engineers who did not write the RTL). Without it the check
fails with 1 error, and with it ``make eco-status-clear-checks`` on commit
``634171f`` passed every check on the same layout. The change is in the
capture check's own file, which the sign-off bench does not run, so the
sign-off above stands for the ECO's final patches.

Not run: Verilator at 64 lanes with either skew (the simulator ran them),
and a whole ``make signoff`` from a clean checkout, because the release's
levels are release 1.4's and did not change. CI rehearsals in fresh clones
with an empty home folder passed on ``9a051c8`` (1,315 s), ``add0079``
(1,177 s) and ``9e4e0a7`` (1,243 s, with the crossing skew step); the commit
after ``9e4e0a7`` changes the design review only.
