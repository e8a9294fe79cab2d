Release 1.3
===========

Release 1.3 carries two mends of the top's RTL into both builds: a status
read that ``rst_n`` meets no longer returns the snapshot from before the
reset, and rows that no strip can write no longer hold ingest and the STRIP
behind them. The partitions do not change. The top is laid out again from
the mended RTL, and the status clear ECO is built again on that routed top.
This record gives the layouts, the attempts that failed and the sign-off.

The mends
---------

``fb_test`` now loads the holding registers once in the third ``clk`` cycle
after every release of ``rst_n``, and a synchronizer on ``tck`` that ``rst_n``
clears at once (``u_test.u_live_sync``) tells ``fb_tap`` whether that load has
happened. No snapshot is valid before it. A first version loaded in the first
cycle after the release, while the start level's synchronizer still showed
its reset value of 1, so a BIST_STATUS read whose request the reset met gave
``start_level`` = 1 and ``stale_request`` = 1 with the host's level at 0. The
bench found it, and the load moved to the third cycle.

``fb_ingest`` takes a ROW header that finds both staging places full while
the sequencer would take a STRIP, and drops the row: no row bus words and no
``row_done``.

Bench runs on the RTL before and after (Verilator and the team's simulator,
32 lanes; the bench's README gives the trials):

=============================================== ========================= ==========
test                                            before the mends          after
=============================================== ========================= ==========
status reads across ``rst_n`` (release)         316 errors                pass
status reads across ``rst_n`` (ECO)             348 errors                pass
start level 0 across ``rst_n`` (first version)  24 errors                 pass
rows ahead of a STRIP (32 and 64 lanes)         2 errors, ``in_ready``    pass
                                                low for 40,000 cycles
=============================================== ========================= ==========

The top's layouts
-----------------

Every layout is ``make route-aurochs_fb`` with ``NUM_CORES`` = 8 on the
release 1.2 partition, which the clean checkout rebuilt byte for byte.

====== ======================================== =========== =========== ============ ===============
layout RTL and flow                             setup slow  hold fast   SRAM paths   SRAM clock lead
====== ======================================== =========== =========== ============ ===============
A      load in the first cycle                  +0.248      +0.083      not run      3 of 4 in the
                                                                                     ECO's measure
B      load in the third cycle (``d2f4d0f``)    +0.022      +0.031      0.236        0.742 to 0.765
C      B with the timing ECO's margin at 0.35   not run     not run     0.298        0.726 to 0.750
D      B with the corner registers at the pins  not routed  not routed  not run      not run
====== ======================================== =========== =========== ============ ===============

Setup and hold are sign-off's slack check, SRAM paths the project's target
script (0.3 ns), and the lead the clock report (0.8 +- 0.05 ns), all in ns.

The two more RTL flops of layout B gave a different placement. Its worst
setup path runs from ``frame_ready`` to the frame output's data registers,
and the placer put all 128 warp corner registers at the strip's east end
beside the warp logic, 1.15 mm from bank 1. The read path of that bank then
ran through two ``inv_1`` on the long wire::

    u_warp.u_warp_bank1.u_macro/A_DOUT[5]   5.296   7.071 v
    rebuffer9591/Y (sg13g2_inv_1)           0.863   7.934 ^
    rebuffer9592/Y (sg13g2_inv_1)           1.310   9.244 v
    u_warp.corner[1][5]$_DFF_P_/D                   9.290   slack 0.236

The top's timing ECO repairs to a setup margin of 0.25 ns and knows no path
groups, so it left them. Layout C raised that margin to 0.35 ns: the read
path reached 0.298 ns, and the SRAM clock lead fell further. Layout D placed
each corner register below its A_DOUT pin, as the partition does with its
read-data registers; the placement that followed crowded the channel between
the south partitions, and the global route stopped with 40 nets across an
edge of 5 tracks. Layout B, with the two misses listed in
``signoff/pending``, is the release.

The status clear ECO on layout B
--------------------------------

Building the ECO on a new top found three faults of its own scripts, each
mended in them:

* The equivalence check found the ECO's netlist NOT-EQUIVALENT at
  ``packet_errors[4]``: ``cones.py`` had taken a net whose random word equals
  a register pin's (the pin OR a term that is almost never true) as that pin
  without a proof. Matches against ports and register pins are now proved
  like matches against release nets.
* Sign-off's slack check read -0.83 ns on a new path from ``in_data[6]``: the
  ECO took the inverse of that input from the release's inverter at the end
  of three ``buf_1`` stages that serve far loads, 2 ns after the port's
  buffer. A function of one pin is now built anew from the pin.
* The frozen placement check failed on four reset and scan enable tree
  buffers that the repair's legalization had moved: they carry dont_touch
  from the tree and were not locked. Every release cell is now locked.

A repair margin of 0.5 ns, tried on the way, added buffers that pushed the
rerouted nets to 1,353 against the goal of 1,286, and was taken back to the
top's 0.25 ns. The ECO then rerouted 1,264 nets.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``d2f4d0f``, with the limits beside it, took 104 minutes on 8 cores:

::

    SIGNOFF PASS fb_gather: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS aurochs_fb: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS aurochs_fb-status_clear: 31 passed; not applicable: rebuilt, faults, record
    aurochs_fb  FAIL  sram-slack   1 of 4 SRAMs short, worst 0.236 ns at u_warp.u_warp_bank1.u_macro/A_DOUT[5], limit 0.30 ns
    SRAM clock lead aurochs_fb: 4 pins, 0.742 to 0.765 ns (outside 0.8 +- 0.05 ns)

Every other project script passed on both builds: the other 21 targets, flat
timing (release +0.019 ns setup and +0.031 ns hold, ECO +0.023 and +0.032),
the scan shift through all 40 chains, the routed BIST run (10,253 cycles),
the four-state reset checks and the hand-off checks. The same run built both
levels' DEFs byte for byte as the work tree had.

The bench's check of the start level at 0 came after that checkout. The
function checks of all three configurations were run again on the final
bench (``signoff run ... --only lock,design,bench,coverage,mutants,gatesim``
in the same build, see *Sign-off runs*, section *Release 1.3*).

Not run: a third attempt at the warp read path, such as a path-specific
repair of the routed top; an attempt at the lead beyond the ECO stage's own
loop; the stricter antenna deck.

CI (``.ci/run`` in a fresh clone with an empty home folder) passed on commit
``30518dc`` in 1,171 s. Its rehearsal on ``07dc12c`` had failed one step,
the route check's fault probe, because the planted short edges were read as
listed under the top's pending row; the probes now run under a level name of
their own.
