Status clear ECO
================

The status clear ECO (``eco/status_clear``) makes a BLOCK_STATUS read clear
the miss, step error and packet error counters. Its function was signed off
on the patched RTL first. This record is the layout ECO that builds the change
into release 1.2's routed top (layouts of commit ``0e0d192``), from ``make
eco-status-clear``, and its sign-off. The partitions are release 1.2's, and so
are the top's ports, pins, outline, placement and clock tree, apart from the
cells that the change adds and removes.

How it is built
---------------

The patched top is synthesized with the release's synthesis script and
settings. ``cones.py`` then compares it with the release's routed netlist
by simulating every net on 448 random patterns, in blocks whose inputs are 1
with chances from 0.001 to 0.999 so that wide compares and saturation terms
take both values. An input of a register, clock gate, macro or partition
whose value differs, or that is new, is changed: 137 of them, the 24 bits of
``miss_count``, 8 of ``packet_errors``, 8 of ``step_errors``, the 81 holding
register bits, ``snapshot_ack`` and the 15 inputs of the five new registers.
Their new logic is taken from the patched synthesis back to register
outputs, ports and release nets that carry the same function. A release net
is taken only when it is proved equal over every value of its leaves, by
truth table up to 28 leaves and by the open synthesis tool's SAT command
above that. The patch adds 367 gates and the five registers, takes 32 nets
from the release, and removes the 333 release cells left without a load.

The new cells start at the centre of what they connect to and are legalized
with every other cell locked. Each new register's clock hangs on the nearest
leaf of its tree, and its reset and scan enable on the nearest branch of
their buffer trees. For the four ``clk`` registers those branches were all at
the library's fanout limit of 8, so a new buffer of the branch's own cell
takes the nearest release flop off the branch and drives it and the new
register: 8 such buffers. The ``tck`` register's reset branch had room. The four new
``clk`` registers join scan chain 3 in front of the nearest flop of any chain,
which was on chain 3 each time (7 to 10 um away), so chain 3 grows from 461
to 465 flops and the eight chains stay within 1.1% of each other. The ``tck``
register stays off the chains, like the rest of the test port.

Before routing, the new logic is buffered and sized on placement estimates
with every release cell and every net whose pins did not change held by
dont_touch, which added 97 buffers. The changed nets are then routed
incrementally, with the release's other wires kept, and the fillers go back.

.. image:: aurochs_fb_status_clear.png
   :width: 600
   :alt: the strip's west half, with the ECO's cells highlighted at the test port and along the band south of the warp SRAMs

The picture (``make eco-status-clear-picture``) shows the strip's west half
with the ECO's cells highlighted. Most sit at the test port and the status
counters at the strip's west end, which the integration notes (section
*Routing room in the strip*) give as free of overflow. The rest lie along
the band south of the warp SRAMs, where the packet error count's new logic
runs from the ingest port's buffers near x = 1,900 um to the counter near
x = 440 um.

What failed on the way
----------------------

=============================================== ===================================================== =============================================
attempt                                         what was seen                                         what followed
=============================================== ===================================================== =============================================
cones by structure, hashed to registers         3,041 changed inputs: synthesis of the patched RTL    cones compared by simulated value
                                                built unchanged logic differently (the reset
                                                bypass mux with its arms swapped)
values on 256 uniform random patterns           saturation compares (``packet_errors != 8'hff``)      blocks with biased inputs
                                                read as constants
release nets taken from the release's           synthesis net names that the layout's repairs had     nets matched against the routed netlist
synthesis                                       restructured (``remap`` cells)
release nets equal on the random words          equivalence NOT-EQUIVALENT at ``tap_tdo`` through     each taken net proved equal; 4 of them
                                                ``packet_errors``: 4 taken nets differed in input     differed and are rebuilt
                                                cases the words missed
new logic at smallest size, placed by centre    setup -2.206 ns at ``packet_errors[5]``: a            buffering and sizing before the route
                                                ``nor2_1`` driving 0.156 pF with a 1.98 ns slew
new loads on the ingest ports' own nets         80 router violations, ``in_data`` port nets           new logic takes an input from the port
                                                rerouted across the partitions                        buffer's output; no violation
new registers on the nearest tree branch        fanout 9 on 8 reset and scan enable buffers           split buffers (see above)
each cell at the centre of its fan-in only      more new wire in the strip: global route 64 tracks    centre of all connections kept
                                                over, 108 buffers, setup +0.308 ns
global route reroutes its neighbours            1,279 nets rerouted against the goal of 1,228         the incremental route accepts the
                                                                                                      overflow (``-allow_congestion``, no
                                                                                                      congestion passes): 1,228
timing extraction in the layout tool without    the release's own top read hold -0.625 ns at the      the ECO's route step extracts for timing
its timing option                               warp SRAMs' ``A_DIN``, against +0.052 ns at sign-off
=============================================== ===================================================== =============================================

Before and after
----------------

Release 1.2 is the top's whole sign-off run in the release 1.2 build (run
record *Sign-off runs*, section *Release 1.2*). The ECO is the whole run of
``signoff/aurochs_fb-status_clear.toml`` on the ECO's layout, which is the
same DEF, byte for byte, as a clean checkout of commit ``7a473ef`` builds.
Slack is in ns; the typical corner is left out.

=================================================== ============== ==============
figure                                              release 1.2    ECO
=================================================== ============== ==============
cells added, removed, resized, moved                --             477, 333, 0, 0
nets rerouted                                       --             1,228
setup, func and bist, slow                          +0.303         +0.142
setup, capture, slow                                +0.346         +0.142
setup, shift, slow                                  +6.346         +6.344
setup, every mode, fast                             +2.455         +2.455
hold, func and bist, slow                           +0.214         +0.206
hold, every mode, fast                              +0.052         +0.052
placed cells                                        28,304         28,448
cell area, um2                                      463,381        465,022
top's placed utilization (targets)                  67.7%          67.9%
wire length, um                                     2,443,093      2,459,762
power, mW (first run, second 179.12)                178.68         178.73
static IR drop                                      0.161%         0.162%
registers at synthesis                              3,744          3,749
crossings                                           146            148
router violations                                   0              0
=================================================== ============== ==============

The worst setup path of the ECO is its own: from ``in_data[23]`` through the
new packet error logic to ``u_ingest.packet_errors[3]``, 0.142 ns at the slow
corner in func, bist and capture, the same in flat timing across both levels.
The release's worst, +0.303 ns in the partition views, is unchanged beneath
it. The setup repair before routing works on placement estimates with a
margin of 0.25 ns and leaves some of these paths under that margin there;
the routed, extracted figure is what sign-off reads.

The top's global route cannot be compared one to one. The release's figure,
6,830 tracks over the derated capacity on 4,160 gcell edges, none short of
physical tracks, is the flow's full global route. The ECO's incremental
session starts from the routes of the routed layout, which the router reads
as 2 tracks over, and ends at 54 tracks over on 49 edges, all with free
tracks. The detailed route then had no violation.

Frozen check
------------

The frozen check compares the ECO's DEF with the release's routed top and
keeps ports, pins, pin order, outline, placement and clock tree. It passed
7 of 7 items. Placement allows the 333 removed release cells and the clock
tree the five new registers, each named under ``except`` in the
configuration. No release cell moved or changed size. The size goals are
twice the counts of the patched synthesis's changed cones, as ``cones.py``
reports them: 372 new cells, 314 release gates of the release's synthesis
left without a load, and 614 nets on the new cells' pins and the changed
inputs.

============== ======= =====
figure         value   goal
============== ======= =====
cells added    477     744
cells removed  333     628
nets rerouted  1,228   1,228
============== ======= =====

The rerouted nets meet their goal exactly. They count the 333 nets of the
removed cells and the 477 of the new ones, besides the release nets whose
wires changed, 243 of them because their pins changed and 175 that the
router moved beside the new wires. Before the incremental global route was
told to keep the strip's overflow, it rerouted release nets around the
congestion and the count was 1,279.

Sign-off runs
-------------

The whole sign-off of the ECO's configuration was run twice on this layout,
first with the testbench patch before its runs were shortened (the
testbench's note, section Bench time) and then with it; both passed every
check but the record, which the second run, made with ``--record``, wrote.
Power rose from 178.7 mW to 179.1 mW between the two runs with the same
layout, because the shortened workload run gives other activity. The table
above is from the first run; the second gave the same figures but power, and
the record row of ``runs/signoff.csv``::

  SIGNOFF PASS aurochs_fb-status_clear: 31 passed; not applicable: rebuilt, faults, record

The release bars (``--release``) on the same build then passed, with the
figures matching that record row::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS aurochs_fb-status_clear: 32 passed; not applicable: rebuilt, faults

What was and was not run
------------------------

A clean checkout of commit ``7a473ef`` ran ``make route-fb_gather
abstract-fb_gather route-aurochs_fb eco-status-clear
equivalence-eco-status-clear`` in 18 minutes: both release levels came out
byte for byte as the layouts of ``0e0d192``, the ECO's DEF and netlist as the
ones signed off here, and the equivalence check passed. CI rehearsals
(``.ci/run`` in a clean clone with an empty HOME) of commits ``6fd484e``,
``6eddb1f`` and ``4b96f76`` passed in 1,915 s, 2,103 s and 1,882 s with the
ECO's build, route check and equivalence.

As a probe outside sign-off, the kit's antenna deck made stricter as
``signoff help closing`` describes (a driver joined only by a higher metal
counts as no diode) ran on the top's GDS of the release and of the ECO, 31
minutes each, and reported no violation in either. It was not seen to fail on
a bad input.

Release 1.3's clean-checkout ``make signoff`` of both builds, and the
``--release`` run of the ECO's configuration on that build, were not run. The density rules
were not checked, as at release 1.2.

On release 1.3's top
--------------------

Release 1.3 mends two faults of the top's RTL in both builds and lays the top
out again, so the ECO was built again on that routed top with the same
scripts. Three faults of the scripts showed there and were mended in them
(run record *Release 1.3*): a net matched to a register pin by its random
word alone (the equivalence check found it NOT-EQUIVALENT), the inverse of
an input taken from the release's inverter at the end of a slow buffer chain
(-0.83 ns in sign-off's slack check), and tree buffers that the repair's
legalization moved because they were not locked (the frozen check failed on
four). A repair margin of 0.5 ns rerouted 1,353 nets against the goal of
1,286 and was taken back to 0.25 ns.

========================== ==================== ====================
figure                     on release 1.2       on release 1.3
========================== ==================== ====================
new gates and registers    367 and 5            384 and 5
release nets taken         32                   31
cells added, goal          477 of 744           484 of 778
cells removed, goal        333 of 628           311 of 618
nets rerouted, goal        1,228 of 1,228       1,264 of 1,286
setup slow, worst          +0.142 (its own)     +0.026 (the release's)
hold fast                  +0.052               +0.032
chains                     460 to 465           461 to 465
power                      179.1 mW             179.3 mW
========================== ==================== ====================

The ECO's sign-off on release 1.3's top is in *Sign-off runs*, section
*Release 1.3*: SIGNOFF PASS with 31 checks, the frozen check 7 of 7 and the
goals passing. Its project checks miss on the release's two items, the warp
read path (0.226 ns) and the SRAM clock lead (0.734 to 0.757 ns).
