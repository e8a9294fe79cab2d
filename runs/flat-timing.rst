Flat timing
===========

``make flat-timing clock-report`` times the routed top with its four routed
partitions in one session a corner. Each session reads both final netlists, each
level's SPEF (``make spef-<level>``, the partition's read once for each instance
with ``read_spef -path``), and each mode's SDC of the top. Slow and fast get the
same extracted RC, because the platform's extraction rules hold one model, and
only the libraries differ. The pin capacitance of the top's antenna diodes is
not timed, since the netlists leave out physical cells. Results are in
``build/flat_timing/``.

Run 1: partition inputs far from their buffers
----------------------------------------------

The first routed layouts (partition ``43b7fb5`` with its pin-tie fix, top of
the same hour) passed the top's own sign-off timing with the partition read as
a timing model (setup +0.077 ns, hold +0.070 ns), but flat timing missed setup
at the slow corner by 2.1 ns::

    func slow setup -2.127: u_test.u_bist_ctrl.bist_addr[3]$_DFF_PP0_/Q -> u_gather2/u_bist.bank_bist_addr[3]$_DFF_PN0_/D
     3    0.605    3.799    2.692    5.805 ^ fanout15378/X (sg13g2_buf_1)

The top's net to two partitions' ``bist_addr[3]`` pins has 0.20 pF of wire in
both the sign-off's and the project's SPEF. The other 0.4 pF lay inside the
partitions: 161 of the partition's 188 inputs reached their first cell more
than 100 um from the pin, the BIST inputs up to 1.4 mm. The partition's
timing model gives a pin only the capacitance of its buffer, so neither level
saw that wire.

The fix moves each of the partition's port buffers to its pin after detailed
placement, in two rows left open along the south edge, and holds it there. The
wire beyond the buffer is then part of the buffer's arc in the model.

Run 2: after the fix and the ECO stage
--------------------------------------

On the layouts of commit ``612b6a2`` (port buffers at their pins, ECO stage on
both levels):

======= ====== ========= ========= ======= ======== ========
mode    corner setup WNS setup TNS failing hold WNS failing
======= ====== ========= ========= ======= ======== ========
func    slow   -0.768    -5.492    17      +0.227   0
bist    slow   -0.768    -5.492    17      +0.227   0
shift   slow   +5.232    0.000     0       +0.227   0
capture slow   -0.769    -4.660    16      +0.216   0
func    fast   +1.903    0.000     0       +0.055   0
bist    fast   +1.903    0.000     0       +0.055   0
shift   fast   +7.261    0.000     0       +0.055   0
capture fast   +1.902    0.000     0       +0.057   0
======= ====== ========= ========= ======= ======== ========

Every failing endpoint is a ``scan_out`` port fed from ``u_gather3``, the
south-east partition, whose chains cross the die to the scan pins on the west
edge. In func, bist and capture these ports keep half the clk period as their
output budget. The partition's scan-out buffer is a ``sg13g2_buf_1`` sized for
the 20 fF load of its own constraints, and drives 0.11 pF of the top's wire.
The misses stand in ``signoff/pending`` (``flat_timing_setup``). In shift, at
20 ns, the same paths have 5.2 ns of slack.

Run 3: partition pin strip closed
---------------------------------

After the partition's Metal4 pin strip was closed between its pins (commit
``9257a79``) the top was placed and routed again. Flat timing then gave
-0.921 ns in func and bist (15 endpoints) and -0.826 ns in capture (13) at the
slow corner, again only ``scan_out`` ports fed from ``u_gather3``. Hold passed
at +0.054 ns (fast) and shift at +5.079 ns. The SRAM clock lead at the top
became 1.44 ns. These are the figures in ``signoff/pending``.

Run 4: boundary comparison, timing model and scan_out drivers
--------------------------------------------------------------

In run 3 the top's sign-off, which reads the partition as its Liberty model,
passed the same ``scan_out`` paths with +0.266 ns that flat timing missed by
0.921 ns. ``make flat-timing`` now times the top a second time with the
partition's model (``build/flat_timing/<corner>/model/``) and writes, in both
views, the worst setup and hold slack through every port pin of every
instance (``clk`` aside). ``boundary.txt`` sets the two against each other
for all four modes at both corners and the target fails where they differ by
more than 50 ps or a pin is timed in one view only. The model view also
writes the load that the top hangs on each partition output, which is held to
the ``load_ff`` of the partition's budgets. ``make flat-timing-faults``
shows the comparison passing on equal views and at the limit and failing past
it, on a dropped pin, on a pin left unconstrained and on a load over its
budget.

Cause
~~~~~

On the run 3 layouts the two views give the same load on the pin, but the
model's clock to output arc is 1.6 ns short. The top with the model, func at
the slow corner (fanout, cap, slew, delay, time)::

                                0.857    0.857   clock network delay (propagated)
         2    0.049    0.318    1.976    2.833 ^ u_gather3/scan_out[7] (fb_gather)

The same path in flat timing (``func_setup.rpt``)::

                                2.371    2.371   clock network delay (propagated)
         1    0.107    0.680    0.816    3.187 ^ u_gather3/g_rdata[3].rdata_q[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         4    0.181    0.578    0.738    3.925 ^ u_gather3/rebuffer1963/X (sg13g2_buf_2)
         2    0.050    0.324    0.535    4.460 ^ u_gather3/output740/X (sg13g2_buf_1)

The model table covers the load (0 to 0.3 pF), and the top's SPEF carries
its own wire on the pin, so neither extrapolation nor the 20 fF budget hid
the miss. The abstract step extracted the routed partition, but the
extraction does not reach the timer until it is written and read as a SPEF
(``abstract/slow.log`` notes it), so every arc of the model was timed without
wires. It had no internal clock tree delay and no wire on the chain's last
flop, which stood in the far band of its strip, 1.7 mm from its pin.

Fixes
~~~~~

* ``flow/common/abstract.tcl`` writes and reads the extracted parasitics
  before ``write_timing_model`` and stops on any driver without them.
* ``flow/common/scan_stitch.tcl`` takes the flops nearest each chain's
  ``scan_in`` and ``scan_out`` pins as its first and last, and runs the
  strip up one half and down the other, so that only a scan link crosses the
  block.
* The partition's budgets and SDCs give ``scan_out`` 0.225 pF and the slice
  outputs 0.255 pF, the largest loads that the top's extracted wires put on
  any instance's pin at either corner (0.224 pF on ``u_gather2/scan_out[1]``
  and 0.252 pF on ``u_gather1/slice_data[54]``), rounded up.
* ``flow/fb_gather/port_buffers.tcl`` sizes each output's buffer at its pin
  for that load, as the smallest drive within 20 ps of the fastest port
  arrival.
  74 outputs took ``sg13g2_buf_16``, 6 ``sg13g2_buf_8`` and the four
  ``bist_fail`` buffers ``sg13g2_buf_2``.

Comparison
~~~~~~~~~~

Misses of the comparison in each view pair (17,408 slack comparisons):

===================================== ====== ============ ============ ==========
layouts and model                     misses largest slow largest fast loads over
===================================== ====== ============ ============ ==========
run 3 layouts, model as written       13,767 +1.863       +0.712       32
run 3 layouts, model rebuilt          862    -0.182       -0.100       32
rerouted with the fixes               971    -0.299       -0.147       191
===================================== ====== ============ ============ ==========

The largest difference is the model's slack less the netlist's, in ns. Loads
over count output pins over their budget at both corners, the 32 of the run 3
layouts being the ``bist_fail`` pins.

With the rebuilt model every pin but ``scan_in`` and ``scan_out`` agrees
within 3 ps (8 ps on the rerouted pair) at both corners and in every mode.
The rerouted pair is the partition on the 1.70 x 0.92 mm outline of run 3
(``FB_WIDTH=1700 FB_HEIGHT=920``) and the top at commit ``c9693f9``, laid out
in ``build/bnd/old``, because the top's flow at that commit does not yet place
the 1.609 x 0.937 mm partition (its north row and halo leave the die, and a
taller die overflowed global routing at the west edge).

Flat timing of the rerouted pair (``build/bnd/old/flat_timing``):

======= ====== ========= ======= ======== =======
mode    corner setup WNS failing hold WNS failing
======= ====== ========= ======= ======== =======
func    slow   +0.206    0       +0.168   0
bist    slow   +0.206    0       +0.168   0
shift   slow   +5.901    0       +0.168   0
capture slow   +0.206    0       +0.167   0
func    fast   +2.496    0       +0.015   0
bist    fast   +2.496    0       +0.015   0
shift   fast   +7.122    0       +0.015   0
capture fast   +2.496    0       +0.015   0
======= ====== ========= ======= ======== =======

The worst ``scan_out`` setup slack rose from -0.921 to +0.904 ns at the slow
corner. ``scan_out[39]`` now leaves ``u_gather3`` at 3.450 ns through the
``sg13g2_buf_16`` at its pin, against 4.460 ns in run 3, and reaches the
die's pin at 4.342 ns with +1.768 ns. The setup worst path is now the
warp engine's own (``u_warp.seg_dy[18]`` to ``u_warp.reach_row[15]``). The
top's own chains start on the flop nearest their ``scan_in`` pin as well, and
the hold worst path, ``scan_in[0]`` to ``u_frame_out.frame_data[13]/SCD`` at
the fast corner, has +0.015 ns. Scan shift on the rerouted netlists passes,
with all 40 chains at the lengths of the reports.

What still differs
~~~~~~~~~~~~~~~~~~

Every remaining slack miss is on ``scan_in`` or ``scan_out``, whose paths start
or end at the top's scan ports. Their budgets count from the register nearest
the mean clock arrival, and the two views pick different registers. In flat
timing the partitions' registers take part and one inside a partition is picked,
while in the model view only the top's take part. The arrival at the partition
pin agrees (4.052 against 4.047 ns on ``u_gather3/scan_out[5]``), while the
reference and its reconvergence credit do not::

    flat    2.413 u_gather3/u_offsets.local_4[26][3]/CLK   -0.183 pessimism
    model   2.585 u_frame_out.g_entry[5].stored[177]/CLK   -0.061 pessimism

The difference is up to 0.30 ns (hold, slow) and changes sign with the
layout. On the run 3 layouts the model was pessimistic on ``scan_out`` setup
by 0.10 to 0.18 ns and optimistic on ``scan_in`` setup by 0.11 ns. The model
cannot carry the partitions' registers into the top's mean, so this stays a
miss of the comparison until the top's port budgets count from a reference
that both views share.

In capture, on the run 3 layouts, ``scan_out[7]`` was timed in the model only.
Its chain ended on a read-data register whose clock is off in test mode,
which the one model for every mode cannot know. The rerouted chains end on
clocked registers, so the miss is gone, but a chain end on a gated register
would bring it back.

The rerouted top hangs up to 0.420 pF on ``scan_out`` and 0.463 pF on the
slice outputs, against the 0.225 and 0.255 pF of the budgets. Given stronger
drivers, the top's repair left the first stretch of wire unbuffered. The
``bist_fail`` outputs take up to 0.262 pF against their 20 fF, in run 3 as
well. The top's nets from the partition pins to the die's ``scan_out`` pins
span 1.2 mm (``u_gather0``) to 3.8 mm (``u_gather2``) and take up to 1.89 ns
through ``sg13g2_buf_1``, ``_2`` and ``_4`` repeaters.

Not run
~~~~~~~

Neither sign-off command nor the equivalence checks were run on the rerouted
layouts. The partition was also taken through routing on the 1.609 x 0.937 mm
outline with these fixes (``build/bnd``, ECO +0.171 ns setup and +0.105 ns
hold), but without a top it was not timed flat. The loads must be measured
again on the replanned top, and the budgets set from them.

Run 6: one reference for both views, budgets in the model
----------------------------------------------------------

Run 5 left 801 misses in the boundary comparison, of two kinds: slack that
differed on ``scan_in`` and ``scan_out`` by up to 0.229 ns, and loads over the
partition's budgets on its outputs.

Cause of the slack differences. The top's port budgets count from the
register nearest the mean clock arrival, which the SDC finds when it is read.
With the partitions as timing models that is a top register, and in the flat
netlist it is a partition register, so every path that starts or ends at a
top scan port was timed against another clock edge in each view. On the run 5
layouts, func at the slow corner, the hold path through
``u_gather0/scan_out[7]`` to ``scan_out[15]``::

    model    2.173  clock network delay   u_frame_out.g_entry[4].stored[198]/CLK   -0.046 pessimism
    netlist  2.053  clock network delay   u_gather0/u_offsets.same_division_3[2]/CLK  -0.153 pessimism

The arrival at the partition pin agreed within 5 ps. The 0.12 ns of setup on
``scan_in[6]`` is the same shift of the reference.

Cause of the loads. The model gave each output the limit of its driver (up to
4.8 pF), so the top's repairs had no reason to buffer a long wire near a
partition pin, and hung up to 0.46 pF on pins whose drivers were sized for
0.225 and 0.255 pF.

Fixes:

* The model view writes each mode's constraints as it read them
  (``write_sdc``, with the reference pin resolved), and the netlist view
  reads those, so both time a port path from the same register.
* ``flow/fb_gather/model_budgets.py`` writes the load budgets of
  ``constraints/fb_gather/budgets.toml`` into each timing model as the
  output pins' ``max_capacitance`` (0.225 pF on ``scan_out``, 0.255 pF on
  the slice outputs, 0.020 pF on ``bist_fail``). The top's repairs then
  buffer the wire at the pin (run record *Top global route*, run 6).

The first fix alone, on the run 5 layouts, brought every slack within 7 ps
and left 194 misses, all of them loads. On the layouts of commit ``e82942f``
(both fixes, and the top's ECO at a 0.25 ns setup margin), ``make flat-timing
clock-report`` gives:

========= ========== ========== ========== ==========
mode      setup slow setup fast hold slow  hold fast
========= ========== ========== ========== ==========
func      +0.169     +2.282     +0.131     +0.056
bist      +0.169     +2.282     +0.131     +0.056
shift     +6.237     +7.244     +0.238     +0.076
capture   +0.169     +2.282     +0.237     +0.075
========= ========== ========== ========== ==========

::

    Every boundary slack agrees within 50 ps and every load is within budget

===================================== ======= ========== ========== ===========
layouts and views                     misses  largest    largest    largest
                                              slow       fast       load (pF)
===================================== ======= ========== ========== ===========
run 5                                 801     -0.229     -0.091     0.458
run 5, one reference                  194     -0.007     -0.005     0.458
``e82942f``, both fixes               0       -0.003     -0.003     0.204
===================================== ======= ========== ========== ===========

The largest load is now 0.204 pF on ``u_gather1/slice_data[44]`` (budget
0.255), 0.179 pF on ``scan_out`` (0.225) and 0.011 pF on ``bist_fail``
(0.020). The worst setup path is still the one inside ``u_gather0`` (a segment
register to a bank address register), and the worst hold path at the fast
corner runs from a data register to ``A_DIN`` of a partition SRAM.

Clock arrival on these layouts, slow corner, in ns:

=============================== ====== ======= ======= ======= =======
group                           pins   min     mean    max     skew
=============================== ====== ======= ======= ======= =======
top registers                   3,685  2.024   2.087   2.160   0.136
partition registers, per        2,936  1.800   1.846   1.911   0.111
instance (range of the four)           to      to      to
                                       2.003   2.049   2.114
all registers                   15,429 1.800   1.981   2.160   0.360
=============================== ====== ======= ======= ======= =======

The skew over all registers is 0.141 ns at the fast corner. The SRAM clock pins
lead their level's register mean by 0.787 to 0.788 ns in the partitions and
0.798 ns at the top at the slow corner (0.296 to 0.305 ns at the fast one).

Run 7: a probe at each corner's capacitance
-------------------------------------------

Sign-off reads the platform's extraction rules as nominal and takes its slow
corner at 1.12 times their capacitance and its fast corner at 0.88 times (a
note of its corners check). The project's SPEF of both corners is the nominal
extraction. The hand-off check found the difference, because the top timed
from the hand-off views kept up to 0.194 ns more setup slack than sign-off
(run record *Sign-off runs*). As a probe, each corner's extracted SPEF of the
layouts of commit ``e82942f`` was scaled by those factors (capacitance only)
and flat timing and the hand-off check were run again:

========= ========== ========== ========== ==========
mode      setup slow setup fast hold slow  hold fast
========= ========== ========== ========== ==========
func      -0.048     +2.385     +0.152     +0.049
bist      -0.048     +2.385     +0.152     +0.049
shift     +6.063     +7.261     +0.237     +0.075
capture   -0.048     +2.385     +0.236     +0.075
========= ========== ========== ========== ==========

Eight endpoints then miss setup at the slow corner in func, bist and
capture, all inside the partitions::

    u_gather0/addr_q[0][7]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.561    9.609   -0.048 (VIOLATED)
    u_gather2/addr_q[0][7]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.371    9.406   -0.035 (VIOLATED)
    u_gather2/u_select.slice_data[11]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.321    9.335   -0.014 (VIOLATED)

The worst path, from ``u_address.seg_dy_q[0]`` to the bank address register
``addr_q[0][7]``, keeps +0.049 ns in the partition's own sign-off. The
partition's ECO repairs to 0.15 ns on nominal extraction, which the slow
corner's capacitance nearly uses up. Flat timing clocks the partition
through the top's tree, and the further 0.097 ns that it loses there was not
traced.

The scaling did not reproduce sign-off's timing either. The top timed from
the hand-off views moved from 0.116 ns more setup slack than sign-off to
0.083 ns less at the slow corner, and to 0.155 ns more at the fast one, so
sign-off's corner parasitics are not the nominal extraction with its
capacitance scaled. The boundary comparison failed as well (1,796 misses),
because the partition's timing models are written from nominal extraction.
The scaling was therefore not kept, and the figures of run 6 stand as the
project's flat timing. The probe's setup miss and the hand-off check's
difference stand in ``signoff/pending``.

Run 8: sign-off's parasitics
----------------------------

The cause of the hand-off check's difference (run 7) was found in the
extraction itself. Sign-off writes one SPEF a level from its own database of
the DEF and LEFs, with the platform's rules file, and gives the slow and fast
corners the same file with a capacitance unit of 1.12 and 0.88 pF in its
header. The same extraction command, run in the open OpenROAD release on
sign-off's database of the partition (layouts of commit ``e82942f``), gave
every one of the 29,323 nets the capacitance of sign-off's file. The layout
tool's extraction, on the same DEF, LEFs and rules (partition of commit
``069b3c9``), gave more:

================================ ============ ============
partition, 28,525 nets           total C (pF) median ratio
================================ ============ ============
open release (sign-off's)        262.002      0.959
layout tool                      268.908      1
================================ ============ ============

The median ratio is that of each net of over 2 fF to the layout tool's
figure. The project's SPEF were the layout tool's nominal extraction, so its
slow corner read about 7% less capacitance than sign-off's, which is why the
top timed from the hand-off views kept up to 0.194 ns more setup slack; the
probe of run 7 scaled the layout tool's extraction and overshot by its 4%.

Fixes, each in its own commit:

- The routed levels' SPEF are extracted by the open release from the DEF and
  LEFs, as sign-off reads them, and written at 1.12 (slow), 0.88 (fast) and 1
  (typical) times the capacitance through the SPEF's capacitance unit
  (``flow/common/write_spef.tcl``, ``scripts/timing.mk``). These are the
  hand-off's SPEF and flat timing's parasitics.
- Each timing model of both levels is written on its corner's SPEF, in place
  of the layout tool's nominal extraction (``flow/common/abstract.tcl``).
- The ECO stage repairs with a fill share of 0.008, which puts 8% more
  capacitance on the wires of paths near the target, between the layout
  tool's nominal reading and sign-off's slow corner. With the setup margin of
  0.25 ns alone, the partition's ECO kept +0.279 ns by its own extraction and
  sign-off's slow corner missed by 0.022 ns on one path
  (``u_strip.stage_head`` to ``addr_q[2][8]``, a weak gate on 72 fF); with the
  fill share the ECO kept +0.354 ns and sign-off's slack run read +0.183 ns on
  the same partition placement.

Clock arrival across levels
---------------------------

At the slow corner in run 2 (``build/flat_timing/clock_slow.txt``):

=============================== ====== ======= ======= ======= =======
group                           pins   min     mean    max     skew
=============================== ====== ======= ======= ======= =======
top registers                   3,685  2.091   2.158   2.221   0.130
partition registers, per        2,936  2.157   2.211   2.358   0.095
instance (range of the four)           to      to
                                       2.264   2.318
all partition registers         11,744 2.157   2.268   2.358   0.201
all registers                   15,429 2.091   2.242   2.358   0.267
=============================== ====== ======= ======= ======= =======

The SRAM clock pins lead their own level's register mean by 1.59 ns at the top
(warp banks) and 1.10 ns in each partition, against the 0.8 ns aimed at. The
flow sets the lead on placement estimates (0.81 ns at the top and in the
partition), and extraction then makes the registers' deeper tree slower than
the short trunk. At the fast corner the leads are 0.65 ns (top) and 0.45 ns
(partition). The miss of the target stands in ``signoff/pending``
(``sram_clock_lead``).

Run 5: layouts of commit 23674ed
--------------------------------

Both levels were routed on the pre-freeze outline with the boundary fixes of
run 4 and the SRAM clock lead set on extracted wires, and timed with ``make
flat-timing clock-report``. Every mode meets setup and hold at both corners:

========= ========== ========== ========== ==========
mode      setup slow setup fast hold slow  hold fast
========= ========== ========== ========== ==========
func      +0.169     +2.396     +0.104     +0.028
bist      +0.169     +2.396     +0.104     +0.028
shift     +5.783     +7.069     +0.104     +0.028
capture   +0.169     +2.395     +0.104     +0.028
========= ========== ========== ========== ==========

The ``scan_out`` misses of runs 3 and 4 are gone, and the worst setup path
now runs inside ``u_gather0``. The target still fails, on its boundary
comparison (801 misses)::

    slow    func     setup  1088  1068   0.446    0.326  -0.120   u_gather0/scan_in[6]   56
    slow    func     hold   1088  1068   0.400    0.399  -0.229   u_gather0/scan_out[7]  64
    scan_out     32    0.0669  0.2086  0.4178   u_gather3/scan_out[5]     0.225   11
    slice_data   256   0.0478  0.1997  0.4582   u_gather2/slice_data[57]  0.255   61
    bist_fail    16    0.0517  0.1312  0.3953   u_gather3/bist_fail[0]    0.020   16

The loads that the top hangs on the partition outputs are now up to 0.46 pF,
about twice what run 4 measured on the earlier top. Since the partition's
output buffers were sized up for the budgets, the top's repairs no longer
buffer its long wires near the pins, and the whole wire hangs on the pin. The
model's tables end at about 0.3 pF, so the largest loads are extrapolated,
which is the likely cause of the slack differences on ``scan_in`` and
``scan_out``. This was not traced further. Closing it needs the budget carried
into the partition's model as the output pins' maximum capacitance, so that
the top buffers its wires, or budgets raised to the measured loads and the
model's tables widened, and then both levels laid out again.

Clock arrival on these layouts (``make clock-report``), in ns:

=============================== ====== ======= ======= ======= ======= =======
group                           pins   slow    slow    slow    slow    fast
                                       min     mean    max     skew    skew
=============================== ====== ======= ======= ======= ======= =======
top registers                   3,685  2.003   2.070   2.133   0.129   0.047
partition registers, per        2,936  1.767   1.813   1.878   0.111   0.038
instance (range of the four)           to      to      to
                                       1.991   2.037   2.102
all registers                   15,429 1.767   1.956   2.133   0.366   0.152
=============================== ====== ======= ======= ======= ======= =======

The SRAM clock pins lead their level's register mean by 0.787 to 0.788 ns in
the partitions and 0.805 ns at the top at the slow corner (0.296 and 0.333 ns
at the fast one), within the 0.8 +- 0.05 ns that the ECO stage sets (run
record *SRAM clock lead*).

Run 6: flat against the partition's sign-off
--------------------------------------------

On the signed-off layouts of commit ``0e0d192`` (clean checkout of
``b72047f``, run record *Sign-off runs*), flat timing's worst setup at the
slow corner was +0.133 ns, inside ``u_gather3``, while the partition's own
sign-off gave +0.195 ns. The flat worst path is the one that sign-off
reports at +0.209 ns on the partition alone
(``u_offsets.merge_split[1]`` to ``u_select.slice_data[7]``), so the same
path read 76 ps worse in flat timing.

The clock side is not the cause. Flat timing gives the path a launch
arrival of 2.373 ns, a capture arrival of 2.164 ns and 0.153 ns of clock
reconvergence pessimism removal, 0.056 ns of net skew. The partition alone
gives 1.464 ns, 1.342 ns and 0.067 ns, the same 0.056 ns. The top's part of
the clock path, its derates and the partition's clock pin arrival cancel
out. Nor are the parasitics: the nets of the path are the same in the
project's SPEF and in sign-off's, and the libraries are the same files.

The data path differs at one stage. Sign-off (on the partition)::

     1    5.1583    0.2073    0.1576    4.4850 ^ _22631_/Y (sg13g2_a221oi_1)

Flat timing (in ``u_gather3``)::

     1    0.005     0.223     0.228     5.465 ^ u_gather3/_22631_/Y (sg13g2_a221oi_1)

Every other stage agrees within 4 ps. The same partition netlist, SPEF and
SDC timed alone in the layout tool's timer gave the flat figure again
(+0.133 ns), so the difference is the timer's and not the hierarchy's. The
table value of the ``C1`` fall to ``Y`` rise arc is 0.150 ns in both timers.
The layout tool's timer adds a term for inputs of one gate that carry the
same signal switching together (0.067 ns here, see ``tools/README.rst``),
which sign-off's timer does not have. Flat timing was therefore more
pessimistic than sign-off on gates whose inputs share a signal, by up to
70 ps, and not optimistic anywhere.

Fix: the flat timing and clock report sessions now source the timer
settings in ``tools/`` (``TIMER_SETTINGS``), which time the inputs of a
gate one at a time, as sign-off does. The same partition alone then gave
+0.209 ns on the path, sign-off's figure within 1 ps. Flat timing of the
signed-off layouts with the fix (``make flat-timing`` on the same build):

========= ========== ========== ========== ==========
mode      setup slow setup fast hold slow  hold fast
========= ========== ========== ========== ==========
func      +0.195     +2.373     +0.212     +0.052
bist      +0.195     +2.373     +0.212     +0.052
shift     +6.348     +7.387     +0.212     +0.052
capture   +0.195     +2.372     +0.212     +0.052
========= ========== ========== ========== ==========

The flat slow-corner setup now equals the partition's sign-off (+0.195 ns),
and the top timed with the partition's model reads +0.303 ns, the top's
sign-off figure. The boundary comparison still agrees within 50 ps on every
pin (largest difference 0.040 ns, on ``u_gather0/seg_valid`` hold at the
slow corner), and every load is within its budget. Hold and the fast corner
did not change. Simultaneous switching is a physical effect that neither
sign-off nor flat timing now counts; its size on this design is the 76 ps
above on the worst path, within the 0.195 ns that the path keeps.
