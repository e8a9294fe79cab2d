Sign-off runs
=============

Each level was signed off whole with ``signoff run signoff/<level>.toml -j N
--record``, the partition first, since the top's run reads the partition's
report for its ``levels`` and black-box checks. ``runs/signoff.csv`` holds the
figures of the last run of each level, as ``--record`` writes them; later runs
are held within 2% of them.

Partition
---------

The first whole run, on the first routed layout, stopped its netlist checks on
a tie cell and its net that shared one name (run record *Partition clock tree
and route*). The second, after the tie nets were renamed and the SRAM clock
loop was changed, failed setup at two endpoints::

    fail setup/func/slow_1p08V_125C: -0.16737 ns (at least 0), part_q[1]$_DFF_PN0_/Q to addr_q[3][6]$_DFFE_PN0P_/D

The path ran through one ``sg13g2_inv_1`` that drove 0.16 pF with a 1.0 ns
slew to bank 3's address register. The timing ECO stage (``flow/common/eco.tcl``)
now repairs each routed level on extracted wires, and the port buffers stand
at their pins (run record *Flat timing*). The third run, on the layouts of
commit ``612b6a2``, passed in 21 minutes on 6 jobs::

    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS fb_gather: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

======================== ==========
figure                   value
======================== ==========
setup slack, slow        +0.141 ns
hold slack, fast         +0.107 ns
clock latency, slow      1.571 ns
clock skew               0.096 ns
placed cells             28,738
cell area                466,927 um2
utilization (sign-off)   69.1%
wire length              1.88 m
power                    39.1 mW
static IR drop           0.11%
router violations        0
DRC violations           0
lines, branches covered  100%, 98.8%
mutants caught           93%, control 80%
======================== ==========

The gate-level runs from random starts had first failed on the SRAM model's
check of the BIST enable: from a random start, the enable registers, which
have no reset, settle during reset while the memory enables still hold their
start values. The check now arms at the first edge with no access. The fault
runs had failed because the netlist reader names the flattened macro
instances ``u_u_bank0`` and so on; the model's fault entries now also match
such a name.

Top
---

The first whole run (57 minutes on 8 jobs, layouts of commit ``612b6a2``)
failed three checks::

    FAIL  crossings    3 of 6 items passed
        fail unlisted/func: 146 crossings with no [[crossing]] entry
    FAIL  lvs          10 of 11 items passed
        fail macro/fb_gather: 2 faults at the macro's edge: a wire touches its inner Metal4 at (1137.12, 353.22), ...
    FAIL  drc          3 of 4 items passed
        fail rule/M4.b: 1 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 um.' at (1040.16, 353.03) in aurochs_fb
    SIGNOFF FAIL aurochs_fb (not signed off): 27 passed; failed: crossings, drc, lvs

It passed slack (setup +0.095 ns, hold +0.046 ns), ir, routing, antenna,
gatesim, mutants and coverage. The crossings had no entries in the top's
configuration; the four synchronizers, the reset synchronizer, the qualified
status registers and ``trst_n`` are now listed, and the crossing check passes
on its own (``--only crossings``). The DRC and LVS faults lay 1.5 to 1.7 um
inside the south partitions' edge: the partition's abstract left a 2 um strip
of Metal4 open along the whole pin edge, and the top routed beside the pins
over the partition's own Metal4. The strip is now closed between the pins,
and the top was routed again (commit ``9257a79``).

The second whole run (65 minutes on 8 jobs, with a CI run beside it for part
of the time) passed::

    PASS  crossings    10 of 10 items passed
    PASS  slack        90 of 90 items passed
    PASS  lvs          11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 3899 s
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS aurochs_fb: 30 passed; not applicable: frozen, rebuilt, faults, record

======================== ===================
figure                   value
======================== ===================
setup slack, slow        +0.266 ns
hold slack, fast         +0.059 ns
clock latency, slow      2.150 ns
clock skew               0.143 ns
placed cells             28,363
cell area                477,080 um2
wire length              3.29 m
power                    177.8 mW
static IR drop           0.12%
router violations        0
DRC violations           0
lines, branches covered  100%, 99.4%
mutants caught           90%, control 90%
frame cycles, 64 lanes   1,540.5
======================== ===================

The sign-off command therefore passes at both levels. The design is not yet
signed off, because the project's own target scripts still list misses
(``signoff/pending``): flat timing's ``scan_out`` paths, utilization on the
outline before freeze, the warp banks' Metal5 straps, the SRAM clock lead
after extraction and the global router's overflow against its derated
capacity. The top's sign-off times the partitions by their timing models;
only flat timing sees the scan_out misses.

Layouts of commit 23674ed, from a clean checkout
------------------------------------------------

Both levels were built again on the pre-freeze outline (run record *Top on
the frozen outline* gives why) and signed off from a clean checkout with
``make signoff SIGNOFF_FLAGS=--record``, which rebuilds both levels, writes
the hand-off views, runs ``signoff run`` on the partition and then on the
top with ``--record``, and then the project's target, flat timing, clock,
routed simulation and hand-off checks. While it was building, the checkout
was brought forward to commit ``cc8fe04``, and during the partition's run to
``59cbecf``. The commits after ``23674ed`` touch only ``signoff/pending`` and
documents, so the layouts are those of ``23674ed``. A clean checkout has no copy of the specification's limits
beside it, so the ``lock`` check is not applicable there; it passed in the
whole run of the partition in the working tree (below).

The partition's run took 34 minutes on 8 jobs, beside a CI run::

    PASS  slack        72 of 72 items passed, 474 s
    PASS  lvs          10 of 10 items passed, 1011 s
    PASS  ir           2 of 2 items passed, 1061 s
    PASS  gatesim      24 of 24 items passed, 1633 s
    PASS  drc          3 of 3 items passed, 2024 s
    PASS  mutants      2 of 2 items passed, 2062 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2/max: 1.564e+06 (at most 1.517e+06) [open: ...]
    SIGNOFF OPEN fb_gather (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

A whole run of the same layouts in the working tree, before the pending row
named the goal's item as the command reports it (``die_area_um2/max``),
ended ``SIGNOFF FAIL fb_gather (not signed off): 28 passed; failed: goals``,
with ``lock`` passed. Nothing else differed.

======================== ===================
figure                   value
======================== ===================
setup slack, slow        +0.049 ns
hold slack, fast         +0.056 ns
clock latency, slow      1.412 ns
clock skew               0.107 ns
placed cells             28,878
cell area                468,601 um2
utilization              69.2%
wire length              1.80 m
power                    40.3 mW
static IR drop           0.12%
router violations        0
DRC violations           0
lines, branches covered  100%, 98.8%
mutants caught           90%, control 80%
======================== ===================

Setup slack fell from the ECO's +0.181 ns to +0.049 ns, because the sign-off
reads the slow corner with 12% more wire capacitance than the single set of
extraction rules that the flow uses.

The top's run followed, on 8 jobs::

    PASS  routing      6 of 6 items passed, 615 s
    OPEN  slack        87 of 90 items passed, 825 s
            fail setup/func/slow_1p08V_125C: -0.006805 ns (at least 0), scan_in[32] to u_gather3/scan_in[0]; 1 of 8510 endpoints miss, by 0.006805 ns in all [open: ...]
            fail setup/bist/slow_1p08V_125C: -0.006805 ns (at least 0), scan_in[32] to u_gather3/scan_in[0]; ...
            fail setup/capture/slow_1p08V_125C: -0.006864 ns (at least 0), scan_in[32] to u_gather3/scan_in[0]; ...
    PASS  crossings    10 of 10 items passed, 957 s
    PASS  lvs          11 of 11 items passed, 1400 s
    PASS  ir           2 of 2 items passed, 1460 s
    PASS  gatesim      24 of 24 items passed, 1579 s
    PASS  mutants      2 of 2 items passed, 2316 s

When this record was written, the top's ``drc`` check had run for over 100
minutes (the whole drc of the earlier top run took 65, with less beside it),
and ``levels``, ``goals`` and the verdict had not been reached. The goal on
die area will be open, as listed. The top's figures of this run were
therefore not recorded in ``runs/signoff.csv``, whose top rows are still
those of the earlier layouts, and the project's checks that ``make signoff``
runs after the two sign-off runs did not run in this checkout. The static IR
drop in the ir check's log was 0.14% on VDD and on VSS.

The setup miss is one path from ``scan_in[32]`` on the west edge to
``u_gather3/scan_in[0]`` 3 mm east, through two ``sg13g2_buf_2`` that drive
0.18 and 0.41 pF. The ECO stage saw it with more than its 0.15 ns margin on
nominal extraction (its worst setup slack was +0.336 ns), and the sign-off's
slow corner, with 12% more wire capacitance, puts it 7 ps short. It stands in ``signoff/pending``.
The same miss made the routed slack step of the first CI run of this commit
fail before the row was added.

Clean checkout of commit e82942f
--------------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit ``e82942f`` with an empty build folder, from 07:03 to 10:26 UTC. It
built both levels to GDS (the layouts are byte for byte those of the working
build), made the hand-off views and ran both sign-offs on 8 jobs, then the
project's checks.

The partition::

    PASS  slack        72 of 72 items passed, 671 s
    PASS  lvs          10 of 10 items passed, 1048 s
    PASS  ir           2 of 2 items passed, 1272 s
    PASS  gatesim      24 of 24 items passed, 1606 s
    PASS  drc          3 of 3 items passed, 2229 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2/max: 1.564e+06 (at most 1.517e+06) [open: ...]
    SIGNOFF OPEN fb_gather (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The top::

    PASS  slack        90 of 90 items passed, 437 s
    PASS  lvs          11 of 11 items passed, 1280 s
    PASS  ir           2 of 2 items passed, 1536 s
    PASS  mutants      2 of 2 items passed, 2179 s
    PASS  drc          3 of 3 items passed, 8304 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail fb_gather: .../signoff/fb_gather/report.json says OPEN [open: listed at the block's level]
    OPEN  goals        4 of 5 items passed, 0 s
            fail die_area_um2/max: 7.6109e+06 (at most 7.026e+06) [open: ...]
    SIGNOFF OPEN aurochs_fb (not signed off): 27 passed; open: levels, goals; not applicable: lock, frozen, rebuilt, faults, record

Every check but the die-area goals passed at both levels, the top's setup
included. The top's drc took 138 minutes, nearly all of it in one deck run on
a single thread. The figures went to ``runs/signoff.csv``:

======================== ============ ============
figure                   partition    top
======================== ============ ============
setup slack, slow        +0.049 ns    +0.200 ns
hold slack, fast         +0.056 ns    +0.080 ns
clock latency, slow      1.412 ns     2.231 ns
clock skew               0.107 ns     0.142 ns
placed cells             28,878       28,197
power (func, typical)    40.3 mW      182.5 mW
static IR drop           0.12%        0.14%
router violations        0            0
DRC violations           0            0
======================== ============ ============

The top's setup slack rose from -0.007 ns in the earlier run to +0.200 ns,
because the top's ECO now repairs to a 0.25 ns margin on nominal extraction.

Of the project's checks that followed, ``targets`` failed on the three listed
misses (the outline of both levels and the top's Metal5 straps), flat timing
and the clock report passed (run 6 of the run record *Flat timing*), and the
routed simulation flushed all 40 chains and ran the March C- BIST in 10,253
cycles. The hand-off check failed. Timed from the hand-off views, the top's
setup slack was up to 0.194 ns better than sign-off's (0.316 against 0.200
ns in func at the slow corner), while hold agreed within 3 ps::

    FAIL setup WNS 0.316 ns in func at slow differs from sign-off's 0.200 ns by more than 50 ps

The hand-off SPEF comes from the platform's nominal extraction rules, and
sign-off takes its slow corner at 1.12 times their capacitance and its fast
corner at 0.88 times. A probe with the hand-off SPEF scaled that way left the
top's setup 0.083 ns below sign-off's at the slow corner and 0.155 ns above
it at the fast one (run 7 of the run record *Flat timing*), so the cause is
not that scaling alone. The miss stands in ``signoff/pending``. ``make
signoff`` therefore ended with exit status 2.

The frozen outline
------------------

Clean checkout of commit 069b3c9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``069b3c9``, the first with both levels on the frozen outline, built
both levels in about 12 minutes and signed off the partition first::

    FAIL  slack        69 of 72 items passed, 538 s
            fail setup/func/slow_1p08V_125C: -0.021804 ns (at least 0), u_strip.stage_head$_DFFE_PN0P_/Q to addr_q[2][8]$_DFFE_PN0P_/D; 1 of 6467 endpoints miss, by 0.0218 ns in all
    FAIL  goals        2 of 3 items passed, 0 s
            fail pending/die_area_um2/max: nothing fails under the pending row fb_gather:goals:die_area_um2/max: remove the row
    SIGNOFF FAIL fb_gather (not signed off): 26 passed; failed: slack, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The die-area goal itself passed (1,508,753 um2); only the pending row from
the earlier outline was left. The setup miss is on a path that the
partition's ECO had kept +0.279 ns on by its own extraction; run 8 of the run
record *Flat timing* gives its cause and the fixes. The top's run that
followed passed every check that ended, among them slack (90 of 90), routing,
lvs, ir, power, gatesim and mutants, and seven of the eight DRC decks had
reported no marker when the run was stopped, with the eighth deck still
running, to sign off the fixed layouts instead.

Layouts of commit 1f3df3b
~~~~~~~~~~~~~~~~~~~~~~~~~

With the fixes of run 8 of the run record *Flat timing*, both levels were
laid out again in a worktree of commit ``1f3df3b``, whose build started from
the clean checkout's synthesis and partition route above, the later stages
being redone by their content stamps. ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` then ran there. While the partition's run went on,
the worktree moved to commit ``b77108a``, which changes only the pending
list and documents; the partition's run had read the list at its start::

    PASS  slack        72 of 72 items passed, 844 s
    PASS  drc          3 of 3 items passed, 1704 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail pending/die_area_um2/max: nothing fails under the pending row fb_gather:goals:die_area_um2/max: remove the row
    SIGNOFF FAIL fb_gather (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check of the partition passed but the goals, which failed only on the
row that commit ``b77108a`` removes. ``signoff run signoff/fb_gather.toml
--only placement,goals`` on the same layout and the new list then gave::

    PASS  placement    3 of 3 items passed, 19 s
    PASS  goals        2 of 2 items passed, 0 s

This is not a whole run, so the partition is not signed off by it. Figures
of the partition's whole run (``runs/signoff.csv``): setup +0.183 ns (slow),
hold +0.079 ns (fast), clock skew 0.161 ns, 28,064 placed cells, 40.8 mW in
func at the typical corner, static IR drop 0.17%, die 1,508,753 um2.

The top's whole run that followed, on the same layouts and the new pending
list, passed every check but ``levels``, which reads the partition's verdict
from the partition's run above::

    PASS  slack        90 of 90 items passed, 505 s
    PASS  lvs          11 of 11 items passed, 1239 s
    PASS  ir           2 of 2 items passed, 1258 s
    PASS  drc          3 of 3 items passed, 4766 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail fb_gather: build/signoff/fb_gather/report.json says FAIL
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL aurochs_fb (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults, record

The die-area goal passed (7,011,800 um2), and with it the outline. The DRC
took 79 minutes, and every deck reported no marker, so none of the 1,996
violations that the router does not count (run record *Top on the frozen
outline*) reached the GDS. The figures went to ``runs/signoff.csv``:

======================== ============ ============
figure                   partition    top
======================== ============ ============
setup slack, slow        +0.183 ns    +0.078 ns
hold slack, fast         +0.079 ns    +0.064 ns
clock latency, slow      --           2.298 ns
clock skew               0.161 ns     0.163 ns
placed cells             28,064       27,649
power (func, typical)    40.8 mW      184.2 mW
static IR drop           0.17%        0.16%
router violations        0            0
DRC violations           0            0
======================== ============ ============

The project's checks that ``make signoff`` ran next all passed: ``targets``
(22 passed, 0 failed), flat timing and the clock report (run 8 of the run
record *Flat timing*), the routed simulation (scan shift through all 40
chains, March C- in 10,253 cycles, the four-state reset check) and the
hand-off check, whose every figure lay within 1 ps of the top's sign-off::

    Sign-off run: aurochs_fb, verdict FAIL, 11 of its inputs are hand-off views
    func     slow   setup         0.078     0.078  -0.000         0.000     0.000
    func     fast   hold          0.064     0.064  -0.000         0.000     0.000
    PASS every hand-off figure lies within 50 ps of sign-off

``make signoff`` ended with exit status 2, for the two sign-off verdicts.

Once the top's run had ended, the partition was signed off again, whole, on
the same layouts and the new pending list (``signoff run
signoff/fb_gather.toml --record -j 8``)::

    PASS  slack        72 of 72 items passed, 684 s
    PASS  drc          3 of 3 items passed, 2004 s
    PASS  mutants      2 of 2 items passed, 2144 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS fb_gather: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures equal those of its first run. ``signoff run
signoff/aurochs_fb.toml --only levels`` then read the new verdict::

    PASS  levels       1 of 1 items passed, 7 s

That is not a whole run, so the top is not signed off by it. A whole run of
the top after the partition's PASS, which would take about 80 minutes, was
not made in this session. A CI run of ``.ci/run`` in a clean clone of commit
``1c834bb`` with an empty home passed in 2,333 s.

Clean checkout of commit f1ab89f
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``f1ab89f``, whose layout scripts are those of commit ``1f3df3b``,
rebuilt both levels from the RTL, wrote the hand-off folder (28 views, its
manifest naming the clean checkout), and signed off the partition and then the
top. It took 2 hours 29 minutes in all. The routed DEF of each level came out
byte for byte equal to that of the worktree build above, so the layouts of
commit ``1f3df3b`` are rebuilt exactly from committed files. The partition::

    PASS  slack        72 of 72 items passed, 669 s
    PASS  lvs          10 of 10 items passed, 765 s
    PASS  ir           2 of 2 items passed, 1533 s
    PASS  gatesim      24 of 24 items passed, 1689 s
    PASS  drc          3 of 3 items passed, 2063 s
    PASS  mutants      2 of 2 items passed, 2218 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS fb_gather: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The top, reading the partition's verdict of the same run::

    PASS  slack        90 of 90 items passed, 857 s
    PASS  lvs          11 of 11 items passed, 1270 s
    PASS  ir           2 of 2 items passed, 1422 s
    PASS  gatesim      24 of 24 items passed, 1434 s
    PASS  mutants      2 of 2 items passed, 2193 s
    PASS  drc          3 of 3 items passed, 4973 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS aurochs_fb: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` is not applicable in a clone, which holds no copy of the locked
limits to compare with; ``signoff lock`` in the working tree compares them.
``--record`` wrote the same figures as the runs above, so
``runs/signoff.csv`` did not change: setup +0.183 and +0.078 ns at the slow
corner, hold +0.079 and +0.064 ns at the fast corner, 40.8 and 184.2 mW,
partition and top.

The project's checks that ``make signoff`` ran next all passed, and the
target ended with status 0::

    targets: 22 passed, 0 failed
    func     slow        0.078      0.000        0     0.251     0.000        0
    func     fast        2.379      0.000        0     0.064     0.000        0
    Every boundary slack agrees within 50 ps and every load is within budget
    SCAN SHIFT PASS
    BIST PASS
    XCHECK PASS
    Sign-off run: aurochs_fb, verdict PASS, 11 of its inputs are hand-off views
    PASS every hand-off figure lies within 50 ps of sign-off

The clock report of the same run gave the SRAM leads of ``signoff/pending``:
0.792 to 0.813 ns in the four partitions and 0.879 to 0.940 ns at the top, at
the slow corner; skew over all 15,429 registers 0.448 ns (slow) and 0.163 ns
(fast).

Both levels are thus signed off by the sign-off command from a clean
checkout. Three of the project's own targets, which the command does not
measure, stay unmet and listed in ``signoff/pending``: the global route
overflow against the derated capacity, the partition's setup slack at
placement, and the top's SRAM clock lead.

The release bars
~~~~~~~~~~~~~~~~

In the same clone and build, once ``make signoff`` had ended, each level was
run again with the release bars, partition first, each into a folder of its
own so that the top's ``levels`` check kept reading the partition's run
above (``signoff run signoff/NAME.toml --release -j 8 --out
build/signoff/NAME_release``). The partition, in 32 minutes::

    PASS  slack        72 of 72 items passed, 537 s
    PASS  lvs          10 of 10 items passed, 913 s
    PASS  drc          3 of 3 items passed, 977 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fb_gather: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The top, in 33 minutes::

    PASS  slack        90 of 90 items passed, 812 s
    PASS  lvs          11 of 11 items passed, 1252 s
    PASS  drc          3 of 3 items passed, 1472 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS aurochs_fb: 30 passed; not applicable: lock, frozen, rebuilt, faults

With the release bars the ``record`` check compares each figure with
``runs/signoff.csv`` instead of writing it, and every one matched. Every
other check gave the verdict and figures of the runs above. Both release
runs passed with the project's own three rows still in ``signoff/pending``;
those targets stay open.
A CI run of ``.ci/run`` in a clean clone of commit ``d1ac369`` with an empty
home passed in 2,484 s while the top's release run went on.

The merged placement margin and SRAM lead
-----------------------------------------

The placement margin of the partition and the ECO stage that sets the SRAM
clock lead on sign-off's slow-corner parasitics (run records *Partition
placement* and *SRAM clock lead*) were merged as commits ``112ff52``,
``193bf19`` and ``0e0d192``; the layout scripts are those of commit
``0e0d192``. Its layouts were built on the branch of those changes, from the
same scripts, and signed off whole with ``--record``, partition first
(``signoff run signoff/NAME.toml --record -j 8 --out build/signoff/NAME``).
The partition, in 37 minutes::

    PASS  lvs          10 of 10 items passed, 760 s
    PASS  slack        72 of 72 items passed, 934 s
    PASS  ir           2 of 2 items passed, 1591 s
    PASS  gatesim      24 of 24 items passed, 1660 s
    PASS  drc          3 of 3 items passed, 1955 s
    PASS  mutants      2 of 2 items passed, 2142 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fb_gather: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top, reading that run's verdict, in 85 minutes::

    PASS  slack        90 of 90 items passed, 934 s
    PASS  lvs          11 of 11 items passed, 1265 s
    PASS  ir           2 of 2 items passed, 1284 s
    PASS  gatesim      24 of 24 items passed, 1654 s
    PASS  mutants      2 of 2 items passed, 2299 s
    PASS  drc          3 of 3 items passed, 5064 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS aurochs_fb: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures written to ``runs/signoff.csv``: setup +0.195 and +0.303 ns at
the slow corner, hold +0.071 and +0.052 ns at the fast corner, 39.4 and
178.7 mW, wire length 1.812 and 2.443 m, partition and top. Against the
layouts of commit ``1f3df3b`` the partition's power fell by 3.4% and its wire
length rose by 3.9%, past the record's 2%, which is why the record was
written anew; the top's setup slack rose from +0.078 ns. The partition's
whole run without ``--record`` on the same layouts had passed every check
but ``record`` for those two figures.

Clean checkout of commit b72047f
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_CORES=8`` in a fresh clone of commit ``b72047f``, whose
layout scripts are those of commit ``0e0d192``, rebuilt both levels from the
RTL, wrote the hand-off folder, signed off the partition and then the top,
and ran the project's checks. It took 2 hours 7 minutes. This time the
sign-off runs were made without ``--record``, so ``record`` compared every
figure with the ``runs/signoff.csv`` that the runs above wrote. The routed DEF
of each level came out byte for byte equal to that of the branch build above;
the GDS differ in their header's date only. The partition::

    PASS  slack        72 of 72 items passed, 774 s
    PASS  ir           2 of 2 items passed, 869 s
    PASS  lvs          10 of 10 items passed, 919 s
    PASS  gatesim      24 of 24 items passed, 1597 s
    PASS  drc          3 of 3 items passed, 1859 s
    PASS  mutants      2 of 2 items passed, 2005 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fb_gather: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The top, reading the partition's verdict of the same run::

    PASS  slack        90 of 90 items passed, 409 s
    PASS  lvs          11 of 11 items passed, 1068 s
    PASS  ir           2 of 2 items passed, 1336 s
    PASS  gatesim      24 of 24 items passed, 1424 s
    PASS  mutants      2 of 2 items passed, 1979 s
    PASS  drc          3 of 3 items passed, 3741 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS aurochs_fb: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in a clone, which holds no copy of the locked
limits; ``signoff lock`` in the working tree compares them. The project's
checks that followed all passed (``make signoff`` ended with status 0):

* ``make targets``: every item PASS; SRAM path slack 1.169 ns (partition)
  and 0.687 ns (top) against 0.30 ns; placed utilization 69.4% of the
  partition's outline and 67.7% of the top's share; outline, aspect 1.505:1,
  channels 20.16 um, pins, layers, grid, orientation, keep-out, slices;
  chains 8 x 367 and 8 x 460 to 461, longest over shortest 1.256.
* ``make flat-timing``: no failing endpoint in any mode; setup +0.133 ns
  (slow) and +2.372 ns (fast), hold +0.212 ns (slow) and +0.052 ns (fast);
  "Every boundary slack agrees within 50 ps and every load is within
  budget".
* ``make clock-report``: skew 0.315 ns over the 15,429 registers at the
  slow corner; the new lead check read 0.783 to 0.812 ns at the top and
  0.798 to 0.812 ns in the partitions, "every level within the designed
  lead".
* ``make sim-routed``: the March C- BIST through the test port on both
  routed netlists passed in 10,253 cycles by its counter; the reset check
  and the scan flush of all 40 chains passed.
* ``make handoff-check``: "every hand-off figure lies within 50 ps of
  sign-off", each within 1 ps.

The placed and routed pictures in ``runs/`` are drawn from these layouts.

In the same clone and build, once ``make signoff`` had ended, each level was
run again with the release bars, partition first, each into a folder of its
own (``signoff run signoff/NAME.toml --release -j 8 --out
build/signoff/NAME_release``). The partition, in 26 minutes::

    PASS  lvs          10 of 10 items passed, 645 s
    PASS  slack        72 of 72 items passed, 685 s
    PASS  drc          3 of 3 items passed, 872 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fb_gather: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The top, in 34 minutes::

    PASS  lvs          11 of 11 items passed, 1167 s
    PASS  drc          3 of 3 items passed, 1242 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS aurochs_fb: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both passed with the project's ``global_route_overflow`` row still in
``signoff/pending``, which the sign-off command does not judge; that target
stays open. A CI run of ``.ci/run`` in a clean clone
of commit ``5430bb2`` with an empty home passed in 2,144 s while the top's
DRC went on.

Release 1.2
-----------

``make signoff NUM_CORES=8`` ran in a fresh clone of commit ``ffee319``,
with the locked limits beside the clone where the sign-off command looks for
them, as a new user's checkout has them. The layout scripts are those of
commit ``0e0d192``; the commits after it change the flat timing's timer
settings, the route check and documents. It rebuilt both levels from the
RTL, wrote the hand-off folder, signed off the partition and then the top,
and ran the project's scripts, in 2 hours 35 minutes (8:39 to 11:14). The
routed DEF of each level came out byte for byte equal to that of the clean
checkout of ``b72047f`` above; the GDS differ in their header's date only.
Each sign-off run compared its figures with ``runs/signoff.csv`` and every
figure matched. The partition::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        72 of 72 items passed, 744 s
    PASS  lvs          10 of 10 items passed, 984 s
    PASS  ir           2 of 2 items passed, 1320 s
    PASS  gatesim      24 of 24 items passed, 1806 s
    PASS  drc          3 of 3 items passed, 2108 s
    PASS  mutants      2 of 2 items passed, 2281 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fb_gather: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top, reading the partition's verdict of the same run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        90 of 90 items passed, 830 s
    PASS  lvs          11 of 11 items passed, 1283 s
    PASS  ir           2 of 2 items passed, 1534 s
    PASS  gatesim      24 of 24 items passed, 1699 s
    PASS  mutants      2 of 2 items passed, 2364 s
    PASS  drc          3 of 3 items passed, 4944 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS aurochs_fb: 31 passed; not applicable: frozen, rebuilt, faults

The ``lock`` check is judged only where the locked limits stand beside the
checkout. In the clone of ``b72047f`` above they did not, so ``lock`` was
not applicable and the runs printed 29 and 30 checks passed; here it passed,
and the runs print 30 and 31. The project's scripts that followed all
passed (``make signoff`` ended with status 0):

* ``make targets``: every item PASS; SRAM path slack 1.169 ns (partition)
  and 0.687 ns (top) against 0.30 ns; placed utilization 69.4% of the
  partition's outline and 67.7% of the top's share; outline, aspect 1.505:1,
  channels 20.16 um, pins, layers, grid, orientation, keep-out, slices;
  chains 8 x 367 and 8 x 460 to 461, longest over shortest 1.256.
* ``make flat-timing``, now with the timer settings of run 6 of the run
  record *Flat timing*: no failing endpoint in any mode; setup +0.195 ns
  (slow) and +2.372 ns (fast), hold +0.212 ns (slow) and +0.052 ns (fast);
  the top with the partition's model reads +0.303 ns of setup at the slow
  corner; "Every boundary slack agrees within 50 ps and every load is within
  budget".
* ``make clock-report``: skew 0.315 ns over the 15,429 registers at the
  slow corner, insertion 2.237 to 2.553 ns; SRAM leads 0.783 to 0.812 ns at
  the top and 0.798 to 0.812 ns in the partitions, "every level within the
  designed lead".
* ``make sim-routed``: the scan flush of all 40 chains, the March C- BIST
  through the test port on both routed netlists (10,253 cycles by its
  counter, 10,505 ``clk`` cycles from the start level to the done snapshot)
  and the reset X check passed.
* ``make handoff-check``: "every hand-off figure lies within 50 ps of
  sign-off", each within 1 ps.

The global route stage's final report in this build left no gcell edge short
of physical tracks at either level (8 tracks over the derated capacity on 8
edges at the partition, 6,830 on 4,160 at the top), as the route check in CI
reads it.

In the same clone and build, once ``make signoff`` had ended, each level was
run again with the release bars, partition first, each into a folder of its
own (``signoff run signoff/NAME.toml --release -j 8 --out
build/signoff/NAME_release``). The partition, in 31 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        72 of 72 items passed, 797 s
    PASS  drc          3 of 3 items passed, 856 s
    PASS  lvs          10 of 10 items passed, 1068 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fb_gather: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top, in 34 minutes::

    PASS  slack        90 of 90 items passed, 526 s
    PASS  lvs          11 of 11 items passed, 1355 s
    PASS  drc          3 of 3 items passed, 1401 s
    PASS  mutants      2 of 2 items passed, 2009 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS aurochs_fb: 31 passed; not applicable: frozen, rebuilt, faults

``signoff/pending`` held no row, so nothing was open at either level. This is
release 1.2.

Release 1.3
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``d2f4d0f`` with the locked limits beside it, in 104 minutes on 8 cores. It
rebuilt both levels (each routed DEF byte for byte as the work tree's),
signed off the partition, the top and then the status clear ECO's top, and
ran the project's scripts after each top. ``--record`` wrote each run's
figures to ``runs/signoff.csv`` instead of comparing them, because the new
top's figures differ from release 1.2's. The partition::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          10 of 10 items passed, 338 s
    PASS  slack        72 of 72 items passed, 376 s
    PASS  gatesim      24 of 24 items passed, 882 s
    PASS  drc          3 of 3 items passed, 970 s
    PASS  mutants      2 of 2 items passed, 1060 s
    SIGNOFF PASS fb_gather: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top::

    PASS  slack        90 of 90 items passed, 309 s
    PASS  lvs          11 of 11 items passed, 615 s
    PASS  gatesim      24 of 24 items passed, 896 s
    PASS  mutants      2 of 2 items passed, 1423 s
    PASS  drc          3 of 3 items passed, 1983 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS aurochs_fb: 30 passed; not applicable: frozen, rebuilt, faults, record

The status clear ECO's top::

    PASS  crossings    11 of 11 items passed, 130 s
    PASS  frozen       7 of 7 items passed, 249 s
    PASS  equiv        6 of 6 items passed, 367 s
    PASS  slack        90 of 90 items passed, 433 s
    PASS  drc          3 of 3 items passed, 1781 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS aurochs_fb-status_clear: 31 passed; not applicable: rebuilt, faults, record

Setup and hold at the top are +0.022 ns (slow, ``frame_ready`` to the frame
output's data registers) and +0.031 ns (fast, a warp bank's data input), and
+0.026 and +0.032 ns on the ECO's top. The project's scripts then gave:

* ``make targets``: 21 passed, 1 failed. ``aurochs_fb FAIL sram-slack 1 of
  4 SRAMs short, worst 0.236 ns at u_warp.u_warp_bank1.u_macro/A_DOUT[5]``
  (0.226 ns on the ECO's top); the partition's SRAM paths keep 1.169 ns.
  Utilization 69.4% (partition) and 67.2% (top's share), chains 8 x 367 and
  8 x 461 to 462 (461 to 465 on the ECO's top).
* ``make flat-timing``: no failing endpoint; setup +0.019 ns and hold +0.031
  ns (ECO: +0.023 and +0.032); "Every boundary slack agrees within 50 ps and
  every load is within budget".
* ``make clock-report``: skew 0.258 ns over 15,434 registers, insertion
  2.291 to 2.549 ns; ``SRAM clock lead aurochs_fb: 4 pins, 0.742 to 0.765 ns
  (outside 0.8 +- 0.05 ns)`` (ECO 0.734 to 0.757 ns), the partitions 0.798
  to 0.812 ns. The check failed, as ``signoff/pending`` had no row then.
* ``make sim-routed`` and the ECO's own checks: scan shift through all 40
  chains, the routed BIST (10,253 cycles) and the four-state reset checks
  passed on both tops, and both hand-off checks gave "every hand-off figure
  lies within 50 ps of sign-off".

The route check that CI runs reads the top's global route as 3,801 tracks
over the derated capacity on 2,733 edges, with 1 edge holding more wires than
free tracks; the detailed router left no violation. The three misses are
listed in ``signoff/pending`` (run record *Release 1.3*).

The bench's check of the start level at 0 across ``rst_n`` was merged after
``d2f4d0f``. In the same build, with the sources of commit ``521c5a4`` (the
RTL and layouts unchanged), the function checks were run again for each
configuration (``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants,gatesim -j 4``), each into a folder of its
own and side by side::

    SIGNOFF PARTIAL fb_gather (not signed off): 6 passed
    SIGNOFF PARTIAL aurochs_fb (not signed off): 6 passed
    SIGNOFF PARTIAL aurochs_fb-status_clear (not signed off): 6 passed

Coverage and mutants read as in the whole runs (top: lines 100%, branches
99.45%, mutants 90% and 90% in control logic; ECO: 99.46%, 96.7% and 95%),
and the bench's RTL simulation took 32 s of its 40 s aim.

Release 1.4
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``78c352b`` with the locked limits beside it, in 96 minutes on 8 cores. It
rebuilt both levels (the partition's DEF byte for byte as releases 1.2 and
1.3 had it, the top's and the ECO's as the work tree's), signed off the
partition, the top and then the status clear ECO's top, and ran the
project's scripts after each top. ``--record`` wrote each run's figures to
``runs/signoff.csv``, because the new top's figures differ from release
1.3's. The partition::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          10 of 10 items passed, 428 s
    PASS  slack        72 of 72 items passed, 489 s
    PASS  drc          3 of 3 items passed, 950 s
    PASS  gatesim      24 of 24 items passed, 995 s
    PASS  mutants      2 of 2 items passed, 1206 s
    SIGNOFF PASS fb_gather: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top::

    PASS  slack        90 of 90 items passed, 198 s
    PASS  lvs          11 of 11 items passed, 550 s
    PASS  gatesim      24 of 24 items passed, 941 s
    PASS  mutants      2 of 2 items passed, 1299 s
    PASS  drc          3 of 3 items passed, 1734 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS aurochs_fb: 30 passed; not applicable: frozen, rebuilt, faults, record

The status clear ECO's top::

    PASS  equiv        6 of 6 items passed, 117 s
    PASS  frozen       7 of 7 items passed, 175 s
    PASS  crossings    11 of 11 items passed, 179 s
    PASS  slack        90 of 90 items passed, 345 s
    PASS  drc          3 of 3 items passed, 1644 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS aurochs_fb-status_clear: 31 passed; not applicable: rebuilt, faults, record

Setup and hold at the top are +0.057 ns (slow, ``frame_ready`` to the frame
output's data registers) and +0.045 ns (fast, a warp bank's BIST read
enable), and +0.052 and +0.038 ns on the ECO's top. The project's scripts
then gave:

* ``make targets``: 22 passed, none failed, on both tops. The top's SRAM
  paths keep 0.834 ns (0.784 ns on the ECO's top), the partition's 1.169 ns.
  Utilization 69.4% (partition) and 67.4% (top's share), chains 8 x 367 and
  8 x 461 to 462 (461 to 465 on the ECO's top).
* ``make flat-timing``: no failing endpoint; setup +0.056 ns and hold +0.045
  ns (ECO: +0.051 and +0.038); "Every boundary slack agrees within 50 ps and
  every load is within budget".
* ``make clock-report``: skew 0.258 ns over 15,434 registers, insertion
  2.335 to 2.593 ns; ``SRAM clock lead aurochs_fb: 4 pins, 0.788 to 0.818 ns
  (within 0.8 +- 0.05 ns)`` (ECO 0.758 to 0.788 ns), the partitions 0.798
  to 0.812 ns.
* ``make sim-routed`` and the ECO's own checks: scan shift through all 40
  chains, the routed BIST (10,253 cycles) and the four-state reset checks
  passed on both tops, the ECO's four-state capture check passed, and both
  hand-off checks gave "every hand-off figure lies within 50 ps of sign-off".

The route check that CI runs reads the top's global route as 9,262 tracks
over the derated capacity on 4,818 edges, with no edge short of its tracks,
and the detailed router left no violation. ``signoff/pending`` holds no row.

CI (``.ci/run`` in a fresh clone of ``78c352b`` with an empty home folder,
run beside this sign-off) passed in 1,239 s, and again on ``ee8f07c``, whose
commits after ``78c352b`` change documents and run records only, in 1,197 s.

Status clear ECO, settled crossing
----------------------------------

Only the ECO changed: its RTL patch waits for the request and its kind to
settle, and its layout is built again on release 1.4's routed top. ``make
eco-status-clear-signoff SIGNOFF_FLAGS=--record`` ran on commit ``add0079``
in the clone of release 1.4's clean-checkout run, whose partition and top
are that run's and whose partition sign-off stands beside them (the
locked limits beside it too). The ECO's DEF and netlist came out as the work
tree's. The ECO's top, in 29 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  crossings    11 of 11 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  frozen       7 of 7 items passed, 129 s
    PASS  bench        16 of 16 items passed, 402 s
    PASS  slack        90 of 90 items passed, 468 s
    PASS  lvs          11 of 11 items passed, 558 s
    PASS  gatesim      24 of 24 items passed, 1046 s
    PASS  mutants      8 of 8 items passed, 1101 s
    PASS  drc          3 of 3 items passed, 1752 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS aurochs_fb-status_clear: 31 passed; not applicable: rebuilt, faults, record

``--record`` wrote the ECO's new figures to ``runs/signoff.csv``. The
project's scripts on the ECO's top then gave 22 targets passed (SRAM paths
0.812 ns, chains 461 to 466 flops), flat timing with no failing endpoint
(+0.052 and +0.045 ns), the SRAM clock lead at 0.782 to 0.812 ns, the scan
shift, the routed BIST (10,253 cycles), the four-state reset checks, both
crossing skews (53 trials each, none failed) and the hand-off check.
The four-state capture check failed in that run, because its chain load
left out the kind's new delayed copy. With that flop loaded (commit
``e4276a6``, a change of the ECO's testbench patch only, which the sign-off
bench does not run), ``make eco-status-clear-checks`` on commit ``634171f``
passed every check, the capture check included, on the same ECO layout.
