Flat timing
===========

``make flat-timing clock-report`` times the routed top with its four routed
partitions in one session a corner: both final netlists, each level's SPEF
(``make spef-<level>``, the partition's read once for each instance with
``read_spef -path``), and each mode's SDC of the top. Slow and fast get the
same extracted RC, because the platform's extraction rules hold one model;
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

Fix: after detailed placement the partition moves each port's buffer to its
pin, in two rows left open along the south edge, and holds it there. The wire
beyond the buffer is then part of the buffer's own arc in the model.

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
slow corner, again only ``scan_out`` ports fed from ``u_gather3``; hold passed
at +0.054 ns (fast) and shift at +5.079 ns. The SRAM clock lead at the top
became 1.44 ns. These are the figures in ``signoff/pending``.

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
partition); extraction then makes the registers' deeper tree slower than the
short trunk. At the fast corner the leads are 0.65 ns (top) and 0.45 ns
(partition). The miss of the target stands in ``signoff/pending``
(``sram_clock_lead``).
