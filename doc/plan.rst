Aurochs-FB plan
===============

Aurochs-FB builds the binary frames for a 1024 x 384 band of a tilted
micromirror array in a maskless direct imager. At every stage step it maps each
mirror through the tilt and through a warp grid, which the host fits to the
substrate, onto a pixel of the rasterized strip bitmap. The frame leaves for the
formatter as 1,536 beats of 256 bits. The block is built in IHP SG13G2 at
125 MHz as the top level ``aurochs_fb`` and four hardened instances of one
partition, ``fb_gather``. It holds 20 SRAMs, a memory BIST controller with its
test port, and full scan.

This plan is the specification of the design, with its floorplan and clocking.
Everything seen at the ports and at the test port registers is defined in
*Aurochs-FB interface*, which you should read alongside. Its tables are not
repeated here. The targets are those of *Aurochs-FB: Block Implementation
Specification*, section Targets.

Names
-----

============================= =============================================
item                          name
============================= =============================================
top level                     ``aurochs_fb``
partition                     ``fb_gather``, instances ``u_gather0`` to
                              ``u_gather3``
clocks                        ``clk``, ``tck``
resets                        ``rst_n`` (``clk`` domain), ``trst_n`` (test
                              port), both active low
modes                         ``func``, ``bist``, ``shift``, ``capture``
sizing parameter              ``LANES``, lanes per partition (16, 32 or 64)
============================= =============================================

The partition is instantiated with no parameter override. Everything that
differs between the four copies, such as the partition number ``part_id``,
arrives on pins.

Function
--------

Units
~~~~~

================ ========= ====================================================
unit             level     function
================ ========= ====================================================
ingest           top       parses the 64-bit stream into CONFIG, GRID, ROW and
                           STRIP packets and broadcasts row words and
                           configuration writes to the partitions on one row
                           bus
sequencer        top       on each accepted strobe, issues the frame's 1,536
                           segments, one every ``64/LANES`` cycles, while the
                           frame FIFO has room for them
warp engine      top       interpolates the warp grid, adds the tilt terms and
                           registers each segment's base and step
strip buffer     partition four 512x64 SRAMs holding a window of each
                           bitmap row as a ring
lane addressing  partition per sub-cycle, the row pair, the word pair, the
                           four bank addresses and each lane's bit offset
gather           partition registers the four read words at the macro pins,
                           aligns both rows and picks each lane's bit
frame output     top       a FIFO of beats with a bypass into the output
                           register
BIST controller  top       one March C- sequencer for all 20 SRAMs
test port        top       IEEE 1149.1 TAP on ``tck``
================ ========= ====================================================

Data flow
~~~~~~~~~

The formatter sends packets on the ingest stream. Configuration writes go to
shadow registers, which a STRIP packet copies to the working registers. Grid
words go to the half of the warp memories that belongs to the next strip.
Bitmap rows are broadcast to the four partitions, and each partition stages the
five words under its own window and writes them to its strip buffer when the
ring allows it.

A strobe on ``stage_step`` starts a frame. The sequencer issues the frame's
segments in order, the warp engine gives each one a base position and a step,
and each partition gathers its 64 mirrors of the segment from its strip buffer.
The four 64-bit slices form one beat, which leaves through the frame FIFO.

Frames and segments
~~~~~~~~~~~~~~~~~~~

A segment is what one beat carries, 256 mirrors of one mirror row. Partition
``p`` serves mirror columns ``256p`` to ``256p+255``, and in quarter ``q`` of a
row it contributes the 64 columns from ``256p+64q``. A frame is 384 rows of
four quarters, 1,536 segments, issued row by row. The bit order on the bus is
given in *Aurochs-FB interface*, section Frames and segments.

With ``LANES`` = L, a partition handles L mirrors a cycle and a segment takes
``64/L`` sub-cycles. L must divide 64. The frame then takes 1,536 cycles at 64
lanes and 6,144 at 16.

The warp
~~~~~~~~

The warp engine samples the warp once per segment, at its base, which is
mirror column ``64q`` of the row. Every lane of the segment then lies a whole
number of steps from that base. The grid has a west and an east column only,
so the warp is linear across the band and the base and step are exact along the
row of mirrors. Along the scan the grid is interpolated between node rows
``2^S`` rows apart (``S`` is ``GRID_SHIFT``), and here the sampling is an
approximation. A lane lies up to 831 columns from its base, and with the tilt
bound below (``|step_y|`` at most 1/64) that is less than 13 bitmap rows.
Compared with interpolating the grid at every mirror's own row, the error is
therefore at most::

    E = 13 * D / 2^S   pixels

where ``D`` is the largest change of any node offset between two adjacent node
rows. You must keep ``D`` below ``2^S / 13`` pixels to hold ``E`` below one
pixel:

============== ============== =========================================
``GRID_SHIFT`` node spacing   largest node change for ``E`` < 1 pixel
============== ============== =========================================
2              4 rows         0.31 pixel
3              8 rows         0.62 pixel
4              16 rows        1.23 pixels
5              32 rows        2.46 pixels
6              64 rows        4.92 pixels
============== ============== =========================================

A fitted substrate distortion changes by far less than this between nodes. The
reference model uses the same definition, which lets the testbench compare the
RTL with it bit for bit whatever the grid holds. The formulas are in
*Aurochs-FB interface*, section Segment base and step.

Number formats
~~~~~~~~~~~~~~

Positions carry 8 fractional bits and steps 18 (see *Aurochs-FB interface*,
section Number formats). A step stored with 18 fractional bits is off by less
than 2^-18 pixel per column. The farthest lane is 831 columns from its base
(``256*3 + 63``), so the error it accumulates stays below
831 x 2^-18 = 0.0032 pixel. That is less than one unit of the position's last
bit (2^-8 = 0.0039 pixel), because 831 is less than 2^10, the ten extra bits
of the step. Each lane forms ``(base << 10) + m * step`` at full width and drops
the fraction once, so no other rounding enters. With 8 fractional bits, as
first planned, the farthest mirror could be off by 831/512 = 1.6 pixels.

Steps and strips
~~~~~~~~~~~~~~~~

Every strobe advances the strip's step position, whether or not it starts a
frame, and each frame keeps the position of its own strobe. After a dropped
step the next frame therefore lies where the stage is. All per-strip
configuration is shadowed and switched at a STRIP packet, which carries the
new strip's frame count. Ingest holds the next STRIP, with ``in_ready`` low,
until the running strip has had its full count of strobes and their frames are
done, so the mapping never changes inside a frame. The outcomes are given in
*Aurochs-FB interface*, sections Steps and Strip changes.

Pipeline and latency
--------------------

The segment latency is counted in clock edges from the edge that registers the
segment's base in the warp engine (edge 0) to the edge that puts its beat in the
frame output register. The first sub-cycle always registers its addresses at
edge 2, and each later sub-cycle follows one cycle after the one before.

========================================================== ====== ====== ======
stage                                                      64     32     16
                                                           lanes  lanes  lanes
========================================================== ====== ====== ======
segment base and step registered in the warp engine        0      0      0
descriptor registered at the partition input               1      1      1
lane addresses and SRAM addresses of the last sub-cycle    2      3      5
SRAMs sample the last address                              3      4      6
read data registered at the macro pins                     4      5      7
both rows aligned to the segment's first pixel             5      6      8
lane bits merged, slice registered at the partition output 6      7      9
beat in the frame output register                          7      8      10
========================================================== ====== ====== ======

The target is 10 cycles, which leaves nothing to spare at 16 lanes. No stage may
be added to the SRAM paths, and the BIST reaches the memories through their own
BIST ports rather than through a mux on the functional path.

A completed beat that finds the frame FIFO empty goes straight into the output
register. Without this bypass the beat would be written to the FIFO first and
the latency at 16 lanes would be 11 cycles. A beat that finds the FIFO occupied
waits for ``frame_ready``, and that wait is not part of the latency. The
sequencer issues a segment only while the FIFO has room for every segment in
flight. The FIFO must therefore hold at least as many beats as the loop from the
issue decision to the output register is long, or issue would pause while
``frame_ready`` is high.

Front-end delay
~~~~~~~~~~~~~~~

When a strobe finds the block idle, the first segment's base is registered
exactly 5 cycles after the edge that samples the strobe, so the first beat is on
the bus 12 cycles after that edge at 64 lanes. The testbench measures the
segment latency as the time from strobe to first beat less 5 (see
*Aurochs-FB interface*, section Frame output). The planned split is:

====== =================================================================
edge   step
====== =================================================================
s      ``stage_step`` registered at the port (its input delay is 4.3 ns)
s+1    strobe judged and first segment issued, with its nominal
       position, grid cell and fraction registered, and the grid address
       when the cell changes
s+2    warp memories sample the address
s+3    corner nodes registered
s+4    west and east offsets interpolated along the scan
s+5    base and step registered (edge 0 of the segment)
====== =================================================================

The terms ``n*STEP``, ``r*ROW`` and ``c*COL`` of the nominal position are kept
as running sums to keep a wide multiplier out of the path from the strobe to
the grid address.

Throughput
----------

At 64 lanes the sequencer issues one segment per cycle, 1,536 cycles a frame.
Row writes take the gap after a frame's last segment. A partition accepts a row
commit only when no segment arrived in the ``4 + 64/L`` cycles before, and the
next commit or segment comes at least 4 cycles later (see *Aurochs-FB
interface*, section Partition ports). At 64 lanes the first commit therefore
comes 6 cycles after the last segment, and the next frame's first segment
another 4 cycles later, at most 9 cycles more than back-to-back issue. A second
row adds 4 more.

================================================ ==========================
case                                             cycles a frame, at most
================================================ ==========================
segments alone                                   1,536
one row written in the gap (normal operation)    1,545
two rows written in the gap (warp drift)         1,549
target, 1,536 plus 1%                            1,551
================================================ ==========================

At 1,545 cycles the block builds about 80,900 frames a second. At 16 lanes the
same gap gives 6,153 cycles, which is 1,538 when scaled to 64 lanes. Warp
memory reads and grid writes add no cycles. The figure is measured in the
sustained workload with strobes arriving faster than frames complete.

Strip buffer and ring
---------------------

Each partition keeps a window of 5 words (320 pixels) of every row, from its
window origin ``ORIGINp``. The origin is a pixel address, and the partition
funnel-shifts the incoming row words by its low six bits as it stages them, so
the window can start at any pixel. Even rows go to bank pair A (banks 0 and 1)
and odd rows to pair B (banks 2 and 3). Within a pair, word ``k`` of slot ``s``
has the linear address ``5s + k``, whose low bit selects the bank. Consecutive
words therefore lie in different banks, and the rows ``Y`` and ``Y+1`` of a
sub-cycle lie in different pairs, so one cycle reads both words of both rows
from the four banks. The mapping is given in *Aurochs-FB interface*, section
Row writes.

====================================== ===================================
item                                   size
====================================== ===================================
window of a row, per partition         5 words, 320 pixels
row slots per bank pair                204
rows in the ring                       2 x 204 = 408
words used per bank                    510 of 512 (highest address 509)
time to write one row                  5 words in 3 cycles
rows staged before writing             2
====================================== ===================================

Rows are numbered from 0 after each STRIP. Row ``y`` lives in slot
``(y >> 1) mod 204`` of pair ``y mod 2``, and the partition tracks the newest
row written, ``N``. A lane that reads a row outside ``N-407`` to ``N`` is a miss.

A staged row ``y`` is written only when ``y <= Ylow + 407``, where ``Ylow`` is
the lowest row that the last completed frame of the strip could read (0 before
the first frame). Because frames move towards higher rows, no later frame reads
below ``Ylow``, and the slot that row ``y`` takes from row ``y-408`` is free.
Writes take place whenever no frame is being issued, and in the gap after a
frame's last segment, up to two rows per gap. Rows 0 to 407 of a strip can
therefore be loaded before its first step. In normal operation one row is
written per step. The second row per gap lets the ring follow a warp that
drifts along the strip. A y scale error of 100 ppm needs one extra row every
10,000 steps, which one row per step could never make up. While a row may not
yet be written it stays staged, and ``in_ready`` falls once both staging places
are full.

Warp grid
---------

The grid of a strip has 2 columns (the band's west and east edges) and 256 node
rows. A node is a 16-bit x offset and a 16-bit y offset, one 32-bit word. The
four 256x32 SRAMs at the top hold the nodes by parity. Bank ``2*(g mod 2) + e``
holds the nodes of grid row ``g`` in column ``e`` (0 west, 1 east), so the four
corners of any cell lie in four different banks and are read in one cycle. Each
bank holds 128 nodes of the running strip and 128 of the next one, at address
``128*h + (g >> 1)`` for half ``h``. A GRID node word holds one grid row and
writes its west and east nodes to the two banks of that row's parity in one
cycle. A STRIP swaps the halves.

The four corner nodes of the current cell are kept in registers. The memories
are read only when a segment falls in a different cell from the segment before
it, and a grid word is written in a cycle in which its banks are not read. At
the largest tilt (``|step_y|`` = 1/64, one row per mirror row), a row whose four
quarters straddle a cell boundary changes cell twice, so the reads per frame
are about:

============== ================= ===============================
node spacing   reads per frame   free cycles per frame, 64 lanes
============== ================= ===============================
4 rows         480               1,050
8 rows         240               1,290
16 rows        120               1,410
============== ================= ===============================

At a spacing of 4 rows or more, a whole grid of 256 words loads within one
frame at full frame rate. At a spacing of 1 row every segment can change
cell, and grid words then wait for the gaps between frames, with ``in_ready``
low. The sustained workload includes a grid load.

Configuration bounds
--------------------

The configuration is valid when no lane of any frame misses (the miss rules are
in *Aurochs-FB interface*, section Lanes, window and ring). You keep it valid
with the following bounds.

Two rows. A sub-cycle reads rows ``Y`` and ``Y+1`` only. Its 64 lanes span
``63 * |step_y|`` rows, and with ``|step_y| <= 1/64`` that is less than one
row, so the lanes touch at most two rows whatever the alignment. A whole
segment then spans less than 831/64 = 13 rows. A lane outside its row pair
counts as a miss. The first plan allowed a tilt of 16 rows per segment, at which
64 lanes could touch a third row that the gather does not read.

Two words. A sub-cycle reads window words ``w`` and ``w+1``. The first lane may
sit on the last pixel of word ``w``, and the last lane must still fall in word
``w+1``, so ``63 * |step_x| + 1`` must not exceed 65. That gives ``|step_x|``
at most 64/63, and this plan uses the binary value 65/64 just below it. At 32
and 16 lanes the same rule allows 2.06 and 4.27, looser than the window, so the
bound matters only at 64 lanes.

Window. Every lane of every frame of the strip must fall within
``ORIGINp`` to ``ORIGINp + 319``. A partition's 256 columns cover 256 pixels
at unit scale, which leaves 64 spare pixels for the scale
(``255 * (|step_x| - 1)``),
the tilt's x shift over the frame's rows (``383 * |ROW_X|``), the warp's x range
and the x drift along the strip. You choose each ``ORIGINp`` per strip.

Resident rows. The rows that one frame reads and the advance to the next frame
must fit in the ring, so the highest row of the next frame must not exceed
``Ylow + 407``. At one bitmap row per mirror row, a frame covers 384 rows, the
tilt adds 13 and a step adds 1, so 398 of the 408 rows are used and 10 of the
24 spare rows remain for the y scale and the warp.

================================ ======================== ====================
bound                            value                    reason
================================ ======================== ====================
``|step_y|``                     at most 1/64             lanes on two rows
``|step_x|`` at 64 lanes         at most 65/64            lanes in two words
every lane's pixel               ``ORIGINp`` to           window of 320 pixels
                                 ``ORIGINp + 319``
next frame's highest row         at most ``Ylow + 407``   ring of 408 rows
``STEP_Y``                       0 or more                rows are released at
                                                          the low end only
node change between node rows    below ``2^S / 13`` pixel warp error below
                                                          one pixel
================================ ======================== ====================

Clocks
------

``clk`` runs at 125 MHz (8 ns), and at 50 MHz (20 ns) in scan shift. It enters
at the middle of the south edge. The top builds its tree to its own registers,
the four warp SRAMs and the four partition clock pins, and balances its
registers against the insertion delay that the partition timing views give.
At both levels the SRAM clock pins are tapped early, about 0.8 ns at the slow
corner, to meet hold at the SRAM inputs (see `SRAM timing`_). The SRAMs hang
on a trunk of their own from the clock port, with a leaf buffer at each
clock pin. In the partition the trunk's root stands beside the port. At the
top it stands below the middle of the warp bank row, which is 1.8 mm long
and lies mostly east of the port, so that the four leaves are reached alike. The setup
uncertainty is 0.24 ns and the hold uncertainty 50 ps.

``tck`` runs at 25 MHz (40 ns), asynchronous to ``clk``, and clocks the test
port only. ``tap_tdo`` is launched on the rising edge of ``tck``. Its output
budget is half the period, and a launch on the falling edge, as IEEE 1149.1
draws it, would leave no time at all.

In the release six signals cross between the clocks. The build of the
status clear ECO (``eco/status_clear``, ``make eco-status-clear``) adds a
seventh, the kind of a status request, and serves each request one ``clk``
cycle later, or two when the request and its kind resolve one edge apart,
because it loads only in a cycle in which both equal their values of the
cycle before:

======================== ========== ================================ ================================
signal                   direction  release                          status clear ECO
======================== ========== ================================ ================================
BIST start level         tck to clk two-flop synchronizer and edge   as released
                                    detector, both reset to 1 by
                                    ``rst_n``
snapshot request         tck to clk level toggled at Update-IR,      as released, then one more
                                    two-flop synchronizer            ``clk`` register before the load
request kind             tck to clk none                             level written with the request's
                                                                     toggle (1 for BLOCK_STATUS),
                                                                     reset by ``trst_n``, two-flop
                                                                     synchronizer reset to 0, then
                                                                     one more ``clk`` register
snapshot acknowledge     clk to tck level, two-flop synchronizer     as released
acknowledge echo         tck to clk the acknowledge as the ``tck``   as released, then one more
                                    side sees it, two-flop           ``clk`` register, reset to 1
                                    synchronizer reset to 1
BIST and block status    clk to tck holding registers, sampled       as released
                                    without a synchronizer
snapshot loaded          clk to tck level set in the third ``clk``   level of a register of its own,
                                    cycle after each release of      set by the load in the first
                                    ``rst_n``, two-flop synchronizer settled cycle from the fourth
                                    on ``tck`` that ``rst_n`` clears on, synchronizer as released
                                    at once
======================== ========== ================================ ================================

The ``clk`` side loads the holding registers only when a new request has
arrived and the echo shows that the ``tck`` side has seen the last
acknowledge. The ``tck`` side takes them only while the acknowledge it sees
equals its request. The status therefore never changes while it is sampled.
``rst_n`` clears the acknowledge but not the request, so after a reset that
equality says nothing. The ``clk`` side therefore loads the holding registers
once in the third cycle after every release, when the start level's
synchronizer has left its reset value of 1, and the ``tck`` side takes them
only once the synchronized snapshot loaded level shows that load. ``rst_n``
clears that synchronizer at its assertion, so no capture during or after a
reset takes a snapshot from before it, at any reset length. The release of
that synchronizer's reset needs no synchronizing, because its input is still 0
then. The echo resets to 1, the opposite of the cleared acknowledge, so after
``rst_n`` a request is served only once the ``tck`` side has seen the cleared
acknowledge. Every crossing is bounded by ``set_max_delay`` of
one ``clk`` period, 8 ns, which keeps the status settled long before the
synchronized acknowledge that qualifies it.

A request reaches the ``clk`` side within 3 ``clk`` cycles (4 in the ECO's
build, where the load waits for the synchronized kind), less than one ``tck``
cycle, is answered in the next cycle, and the acknowledge returns within 3
``tck`` cycles. The 8 ``tck`` cycles that the host waits after the ``tck`` edge
that leaves Update-IR (see
*Aurochs-FB interface*, section Test port) therefore leave margin.

Resets
------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer at the top. The partitions take the synchronized reset on their
``rst_n`` pin.

=========== ================================ ================================
reset       clears                           leaves alone
=========== ================================ ================================
``rst_n``   the whole ``clk`` domain, with   the TAP, the BIST start level
            ingest, sequencer, warp engine,  and the SRAM contents
            partitions, frame FIFO, BIST
            controller and counters, and
            the ``tck`` side's snapshot
            loaded synchronizer
``trst_n``  the TAP (to Test-Logic-Reset,    the ``clk`` domain, including a
            with IDCODE) and the BIST start  running BIST
            level
=========== ================================ ================================

``rst_n`` alone holds ``in_ready`` and ``frame_valid`` low from its assertion
until 2 cycles after its release. It aborts a BIST run, which does not restart
on its own. The start level crosses as a level whose synchronizer and edge
detector reset to 1, so only a change from 0 to 1 seen after the reset starts a
run, and the status reports the stale request. After the reset no strip is
active and the ring is empty, so the old SRAM contents are never read.

The formatter restarts with ``rst_n``. Its first ingest word after the reset
is a packet header, and its next beat is beat 0 of a frame. The ingest stream
has no packet marker and the frame bus no frame marker, so if only one side were
reset neither stream could be realigned.

``trst_n`` alone returns the TAP to Test-Logic-Reset and clears the start
level. A BIST run in progress goes on to the end.

Minimum lengths:

* ``rst_n`` must stay low for at least 4 ``clk`` cycles. Its assertion clears
  the two-flop synchronizer and, through it, every ``clk`` register that has a
  reset at once. The registers without a reset (the clock-gate latches and the
  data registers behind cleared valid flags) settle on the cleared controls on
  the following clock edges. The 4 cycles give them at least three edges in
  reset, with margin for the reset tree across the die, so the whole domain is
  in a known state before the synchronizer's two release edges begin, whatever
  state it started from.
* ``trst_n`` must stay low for at least 2 ``tck`` cycles. Its assertion clears
  the TAP, the start level and the ``tck`` side of the snapshot crossing at
  once. The 2 cycles (80 ns) are longer than the 4 ``clk`` cycles (32 ns) that
  the ``clk`` side needs to pass the cleared start level and request through its
  two-flop synchronizers and the registers behind them. The ``clk`` side has
  therefore seen them before the TAP can leave Test-Logic-Reset, and a start
  written after the reset always shows as a new rise.

The resets may come together or in any order.

Modes
-----

The four modes are timed by case analysis on static signals.

============= ======= ============= =========== ============= =========
mode          ``clk`` ``test_mode`` ``scan_en`` BIST enable   ``rst_n``
============= ======= ============= =========== ============= =========
``func``      8 ns    0             0           0
``bist``      8 ns    0             0           1
``shift``     20 ns   1             1                         1
``capture``   8 ns    1             0                         1
============= ======= ============= =========== ============= =========

The BIST enable is the controller's output that drives the partitions'
``bist_en`` pins. ``tck`` is 40 ns in every mode. In ``shift`` and
``capture`` the SRAMs are disabled and no scan flop captures their outputs (see
`Scan`_).

Scan
----

The design has full scan on ``clk`` with ``sg13g2_sdfrbp`` flops, eight chains
in each partition and eight at the top, 40 in all. The partition's chains are
stitched inside the hardened block, and all four instances carry the same
chains.

============== ======= ======================
level          chains  scan ports
============== ======= ======================
top            8       ``scan_in[7:0]``
``u_gather0``  8       ``scan_in[15:8]``
``u_gather1``  8       ``scan_in[23:16]``
``u_gather2``  8       ``scan_in[31:24]``
``u_gather3``  8       ``scan_in[39:32]``
============== ======= ======================

The chains of one level are within 10% of each other in length, and the spread
across all 40 is reported. Shift runs at 50 MHz and capture at speed.

* Clock gates are ``sg13g2_slgcp_1`` behind their wrapper, with ``scan_en`` on
  the test enable, so every gated register shifts.
* The read-data registers sit behind a clock gate that is closed while
  ``test_mode`` is high and ``scan_en`` low. In capture they keep their
  shifted-in values, so no scan flop captures an SRAM output, and no gate is put
  on the SRAM data path.
* The SRAMs are disabled (``A_MEN`` and ``A_BIST_MEN`` low) while
  ``test_mode`` is high.
* The reset synchronizer is bypassed in test mode, and ``rst_n`` is held high in
  shift and capture.
* The test port's own ``tck`` registers are not on the chains, because they
  start and read every test.
* ``scan_en`` reaches every flop and gets a buffer tree of its own.

Memory BIST
-----------

The controller runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
r0) on all 20 macros at once, at 125 MHz, first with a solid background and then
with a checkerboard. Each partition generates the background from a two-bit
pattern code to keep the BIST bus narrow. The controller drives every macro's
BIST port (``A_BIST_*``, with ``A_BIST_CLK`` on ``clk``) through one register
stage at each partition input. Each partition compares its four read-data
registers with the expected word one cycle after the read and keeps a sticky
fail flag per bank.

The 512-word and 256-word macros share one 9-bit address counter. While its
high bit is 1, the 256-word macros are idle (``A_BIST_MEN`` low) and their
compare is masked, so each element visits their words once and in order. If
they ignored the high bit, address 256 would re-read word 0 and fail a good
macro.

======================================= ==================
item                                    cycles
======================================= ==================
operations per address                  10
addresses                               512
backgrounds                             2
operations, 10 x 512 x 2                10,240
with element changes and enable idles   about 10,300
limit                                   50,000
======================================= ==================

A start is taken only when the sequencer is idle and the frame FIFO is empty.
During the run ``in_ready`` is low and strobes are counted as step errors and
dropped (see *Aurochs-FB interface*, section Memory BIST). The macro needs its
functional enables idle around a change of ``A_BIST_EN``. Each partition holds
``A_MEN`` and ``A_WEN`` low for two cycles before and after its own
``A_BIST_EN`` changes, by gating the registers that drive them rather than the
pins, and the controller idles its own port for two cycles around each change.
The run is started and read through the test port, and it must pass in
simulation on the routed netlist of the whole block.

Floorplan
---------

The die is a rectangle of about 3:2 whose size is fixed at RTL freeze from 63%
utilization in each partition and 62% in the top's share, where utilization is
the area of cells and macros over the outline, as the estimates above count it.

::

    north
    +------------------+--+------------------+
    | u_gather1   R0   |  | u_gather2   MY   |
    | logic  | SRAMs   |  | SRAMs  | logic   |
    | pins (south)     |  |     pins (south) |
    +------------------+--+------------------+
    | FIFO  warp 0  warp 1    warp 2  warp 3 FIFO |  strip, 275.94 um
    | TAP, BIST, ingest, sequencer, warp engine  |
    +------------------+--+------------------+
    | pins (north)     |  |     pins (north) |
    | logic  | SRAMs   |  | SRAMs  | logic   |
    | u_gather0   MX   |  | u_gather3  R180  |   channel 20.16 um
    +------------------+--+------------------+
    south: formatter pins on TopMetal1

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that declares it in the README. From then on
an RTL change needs a reason from a report, a review or a failing test, named
in its commit. The outline below is derived from the frozen synthesis of the
committed package (32 lanes) by ``scripts/outline.py``, which reads the cell
and macro areas of the two synthesis reports and solves for a 3:2 die with two
columns and two rows of partitions, 20 um channels and the top's share as a
strip along the south edge:

============================================ ======================
item                                         value
============================================ ======================
partition cells and macros, synthesized      0.951 mm\ :sup:`2`
top cells and macros, synthesized            0.528 mm\ :sup:`2`
partition at 63%                             1.509 mm\ :sup:`2`
top's share at 62%                           0.852 mm\ :sup:`2`
partition outline                            1.609 x 0.938 mm
channels                                     20 um
south strip                                  0.263 mm
die                                          3.238 x 2.159 mm
die area                                     6.99 mm\ :sup:`2`
============================================ ======================

The outline is the utilization target. The floorplan and target checks
(``make targets``) hold each level's laid-out die area to the die-area bounds
of its limits, the die to 1.45 to 1.55:1 and the channels to 30 um, and they
report the placed utilization (cells and macros over the outline, at the top
over the die less the four partition outlines) as a figure.

Both levels are laid out on this outline, on whole sites and rows: the
partition at 1,609.44 x 937.44 um and the die at 3,248.64 x 2,158.38 um
(1.505:1). The top's share keeps the derived height, 275.94 um of rows, but
lies between the two partition rows rather than along the south edge (see
`Top strip`_). Ten arrangements with the strip along the south edge failed in
the detailed router, because the wires into the north partitions had to cross
the south ones on TopMetal1 alone (run record *Top on the frozen outline*).

Partitions
~~~~~~~~~~

The partitions sit in two columns of two. Each one is 1.609 x 0.937 mm. Its
four 512x64 macros are turned a quarter turn. Each is then 191 um wide and
784 um tall with its pins on a vertical edge. They stand side by side in two facing
pairs. In the partition's own frame the west macro of a pair is placed R90 (pins
east) and the east one MXR90 (pins west). Between the macros of a pair runs a
pin band 80 um wide that holds the read-data, address and BIST compare
registers. Pair A (banks 0 and 1) lies next to the logic column and pair B
beyond it.

============================================ =================
item                                         size
============================================ =================
four turned macros, 4 x 191.34 um            765 um
two pin bands and the gap between the pairs  172 um
logic column, with its keep-out              661 um
partition width                              1,609 um
rows below the macro stack                   140 um
macro area                                   0.60 mm\ :sup:`2`
============================================ =================

The logic column holds lane addressing and the gather. Buses between the bands
and the logic column run east and west on Metal5 over the macros. Metal5 is the
only signal layer there, and east-west is its direction, with about 1,860 tracks
over each macro's 784 um. Unturned macros stacked four high would leave bands of
about 57 um carrying over 230 horizontal wires each, which does not route, and a
taller stack would break the 3:2 outline. Pin access on the turned macros is
checked at the first global route.

At 63% utilization a partition of 1.4 mm\ :sup:`2` holds 0.89 mm\ :sup:`2` of
cells and macros, which leaves about 0.29 mm\ :sup:`2` for standard cells. At
RTL freeze the outline is recomputed from the measured cell area in the same
way.

=============== ============ ============= ============= ===========
instance        place        orientation   logic column  pin edge
=============== ============ ============= ============= ===========
``u_gather0``   south-west   MX            west          north
``u_gather1``   north-west   R0            west          south
``u_gather2``   north-east   MY            east          south
``u_gather3``   south-east   R180          east          north
=============== ============ ============= ============= ===========

Every partition's pin edge faces the strip. The logic columns, and with them
the frame slice pins, lie at the die's west and east ends, over the
formatter's frame pins of their half. A bit that the top broadcasts to a
column meets its two partitions at one x on the two sides of the strip.

Top strip
~~~~~~~~~

The top's share is a strip of 3,239 x 275.94 um between the partition rows,
with a 20.16 um channel between the columns of each row. It is planned from
the data flow:

- The ingest takes the formatter's ingest pins in the middle of the south
  edge and the sequencer and warp engine drive the segment and row buses,
  which every partition takes. Both rows face the strip with their pins, so
  these buses run across the strip's middle and drop straight into the pin
  edges above and below, and no wire of the top crosses a partition to reach
  another one.
- The four warp banks (416.88 x 118.78 um each) stand upright in one row
  across the middle of the strip, x 721 to 2,528 um, 30 um apart and 80 um at
  the channel, where the partitions' BIST pins meet. Every partition edge
  carries pins along its whole width, so the banks leave bands of 79 um below
  and 78 um above them for the pins, and the warp engine sits between the
  bands next to its banks. Facing pairs at the strip's ends, as on the earlier
  die, would need 2 x 118.78 um and a 40 um band, 278 um, which the strip does
  not have.
- The four slices reach the frame FIFO, whose two halves hold the strip's
  west and east ends under and over the logic columns. The FIFO drives the
  formatter's frame pins on the south edge on TopMetal1, straight south
  across the south partition of its column on tracks clear of its straps.
- The test port, the BIST controller and the scan ends sit at the strip's west
  end, by the test and scan pins on the west edge within the strip.

The band below the south row and the channel beside each row are closed to
Metal2 to Metal5 once the grid is built, so that the formatter wires keep
their TopMetal1 tracks and no logic is placed where no pin needs it. The
placed and routed layouts are in the run record *Top on the frozen outline*
and in ``runs/``.

Pins
~~~~

Every formatter pin is on the south edge, in the formatter's order from west to
east: ``frame_data[0]`` to ``frame_data[127]``, ``frame_valid``,
``frame_ready``, ``clk``, ``rst_n``, ``stage_step``, ``in_data[0]`` to
``in_data[63]``, ``in_valid``, ``in_ready``, then ``frame_data[128]`` to
``frame_data[255]``. These are 327 pins at a pitch of about 10 um. The pins stand on TopMetal1 tracks that miss
every strap over the south row, with at least one free track between two
pins, and each frame half spreads over 1,250 um under its FIFO half. The test
port and the scan ports, 87 pins, are on the west edge within the strip.

A partition has 273 signal pins, all on its south edge. The slice pins lie in
bit order under the logic column, and the others spread along the rest of the
edge under the macros, using the rows below the macro stack. In the mirrored
instances the slice runs east to west, and the top strip restores the
formatter's order.

Layers
~~~~~~

================ =================== ==========================================
level            signal layers       power grid
================ =================== ==========================================
``fb_gather``    Metal1 to Metal5    Metal1 rails, Metal5 straps, TopMetal1
                                     straps that are the supply pins
``aurochs_fb``   Metal1 to TopMetal1 TopMetal1 and TopMetal2
================ =================== ==========================================

Crossing on TopMetal1
~~~~~~~~~~~~~~~~~~~~~

The formatter's wires run from the strip south to their pins on TopMetal1
over the south partitions, whose abstract blocks TopMetal1 only under their
straps. TopMetal1 runs north to south and cannot jog there, so each pin stands
on a track that is clear of the partition's strap pairs, of the core grid's
straps and of the channel, by a wire's spacing and half its width:

================================================== ===============
item                                               figure
================================================== ===============
TopMetal1 pitch (1.64 um width, 1.64 um spacing)   3.28 um
free tracks under the west frame half (12-1,250)   261 for 128 pins
free tracks in the middle (1,262-1,987)            154 for 71 pins
free tracks under the east frame half              260 for 128 pins
================================================== ===============

The track counts are those that the pin script printed for the layouts of
the run record *Top on the frozen outline*. Every pin has a free track on
each side, since pins on neighbouring tracks left the detailed router with
shorts where it moved one wire aside to reach a via in the strip. The
partition's buses are kept narrow for the same reason: configuration and row
words share one ingest bus, and the BIST background is generated inside the
partition. Top wires into a partition get antenna diodes.

Global routing capacity
~~~~~~~~~~~~~~~~~~~~~~~

The global router is given only part of each layer's tracks, so that the
detailed router keeps room for what the global router does not count. The
overflow against this derated capacity is the gate for starting detailed
routing: a level that ends the global route with none is expected to route in
detail with no violation, and one far over it is not worth the detailed
router's time. It predicts the detailed route and is not a target of the
specification. What counts is the detailed route itself, which must end with
no violation and no unrouted net, and sign-off's routing, antenna, DRC and LVS
checks.

=========== ============ ==================================================
layer       capacity     reason
=========== ============ ==================================================
Metal2      35%          every cell pin on Metal1 is reached through Metal2,
                         so its vias and access stubs fill most of the
                         tracks in the rows
Metal3      50%          the first horizontal layer above the pins, which
                         takes the jogs out of the pin access
Metal4      85%          only via stacks to the straps and the macro pins
Metal5      85%          as Metal4
TopMetal1   100%         the tracks are set at 3.28 um, the wire width plus
                         its spacing, so every track can be used
=========== ============ ==================================================

The figures for Metal2 to Metal5 are the sign-off tool's closing notes for this
kit at size (section *ihp-sg13g2, at size*), which found that these
adjustments took under half the detailed routing time of one flat derating.
They were not tuned on this design.

On the signed-off layouts both levels end the global route over the derated
capacity, and both route in detail with no violation after the ECO stage in
every clean rebuild. The partition is over by 8 tracks on 8 gcell edges, at
the foot of a pin band and in the logic column, and every one of those edges
has free physical tracks. The top is over by 9,262 tracks on 4,818 edges in
the router's final report, nearly all horizontal on Metal3 and Metal5 in the
bands beside the warp bank row, where about 570 signals cross the strip's
middle against about 460 derated tracks. Its edges too all have free physical
tracks. The router stops its rounds once every edge has free tracks, so this
figure is higher than on layouts where one edge stayed short to the end. The
route check in CI therefore holds the physical condition: it fails when the
global route's final report leaves any gcell edge short of its physical
tracks, and prints the overflow against the derated capacity as a figure.
The top routes its 327 formatter nets first, under a length bound of
1,200 um, so that each keeps its pin's TopMetal1 track across the south
partitions. Left among the rest, one of them was led off its track over a
partition and back through a gcell edge with no free track. Of three attempts to lower the top's overflow (run record *Global
route overflow*), raising the bank row against the north partitions gave the
most headroom (4,777 tracks), at the cost of placement slack and more hold
cells. That is the direction to take if a later change needs more room in the
strip.

Power
-----

The partition grid has Metal1 rails on the cell rows, Metal5 straps and
TopMetal1 straps. Once the macros are turned, their Metal4 supply pins run east
to west, and the Metal5 straps lie along them and are joined to them by vias
over their length. The TopMetal1 straps run north to south, are the partition's
supply pins, and stand in pairs at three pitches between the pin bands, which
leaves the tracks between them to the formatter wires (see `Crossing on
TopMetal1`_). The top has its grid on TopMetal1 and TopMetal2, joined to each
partition's TopMetal1 straps from TopMetal2. The warp banks stand upright, so
their Metal4 supply pins run north to south like TopMetal1; TopMetal2 straps
cross them and reach the pins through via stacks with landing pads on Metal5
and TopMetal1 only, so the top's grid keeps to TopMetal1 and TopMetal2.

Static IR drop is limited to 3% per rail. The drops of the two levels add, so
the limit is split between them:

================ ==============
level            static IR drop
================ ==============
``fb_gather``    2%
``aurochs_fb``   1%
block            3%
================ ==============

SRAM timing
-----------

Every path into or out of an SRAM must keep at least 0.3 ns of setup slack in
``func``. The worst is the read path from a 512x64 macro to its read-data
register at the slow corner:

================================================= ==========
item                                              ns
================================================= ==========
clock period                                      8.00
setup uncertainty                                 -0.24
access, ``A_CLK`` to ``A_DOUT``, with 5% derate   -6.80
setup of the scan flop                            -0.35
slack with a balanced clock                       0.61
early SRAM clock                                  +0.80
slack before the wire from pin to register        1.41
required in ``func``                              0.30
================================================= ==========

The read-data register therefore sits in the pin band, within a few microns of
its pin. The 256x32 macros at the top have an access of about 5.1 ns and about
2 ns of slack with a balanced clock.

Every SRAM also needs hold at its inputs that a balanced clock cannot give. The
512x64 macro needs up to 1.05 ns of hold at ``A_DIN`` and ``A_BIST_DIN`` at the
slow corner and 0.41 ns at the fast one. Each SRAM clock pin, in the partitions
and at the top, is therefore clocked about 0.8 ns early at the slow corner,
rather than repaired with hundreds of delay cells. Together with the clock to
output delay of the launching register, that covers most of the hold, and the
few paths left short get delay cells. The paths into the macro give up the same
0.8 ns of setup, which is why the address, enable and BIST registers also sit
in the pin band.

Hold cells on the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lead is made of tree depth, so it shrinks with the corner: on the
signed-off layouts of commit ``0e0d192`` it is 0.799 to 0.811 ns at the slow
corner and 0.288 to 0.298 ns at the fast one in the partition, and 0.784 to
0.813 ns and about 0.32 ns at the top. Hold is decided at the fast corner. The
hold repair's delay cells on those layouts, counted by the endpoints that each
one drives and timed with sign-off's inputs (``func``; ``bist`` gives the same
pin figures):

=============== ========= ===================== =========== ==================
level, pins     hold      worst hold slack now, delay they  worst hold slack
                cells     slow / fast (ns)      add, fast   without them,
                                                (ns)        slow / fast (ns)
=============== ========= ===================== =========== ==================
partition       247       0.382 / 0.076         0.25 to     -0.050 / -0.070
``A_DIN``                                       0.26
partition       1         0.672 / 0.173         0.12        0.672 / 0.173
``A_ADDR``
partition BIST  16        0.268 / 0.071         0.33 to     -0.704 / -0.317
port                                            0.48
partition,      0
other paths
top functional  0         0.283 / 0.079         --          0.283 / 0.079
SRAM pins
top BIST port   19        0.252 / 0.053         0.24 to     -0.445 / -0.208
                                                0.35
top, other      1,453
paths
=============== ========= ===================== =========== ==================

The partition's 264 hold cells all sit on SRAM inputs: 248 on the functional
port, mostly one on each of 233 ``A_DIN`` bits, which miss hold by up to 70 ps
without them at the fast corner, and 16 on the BIST port. The top's functional
SRAM pins need none, and 19 of its 1,472 hold cells are on the BIST port. The
other 1,453 are on register paths, mostly into the frame output registers,
and have nothing to do with the lead.

A larger designed lead would remove the partition's 248. With the flow's hold
margin of 0.1 ns it must grow by 0.40 to 0.47 ns at the slow corner, to 1.21
to 1.27 ns (1.09 to 1.13 ns at the ECO's 0.05 ns margin). The paths into the
macro pay the added lead and get back the delay of their removed cells: the
worst functional input path would keep about 5.0 ns of setup slack at the
slow corner (``A_MEN``, 5.474 ns now), ``A_DIN`` 6.08 ns and ``A_ADDR``
5.57 ns, against the 0.3 ns target. The read paths gain the added lead (1.344
to about 1.81 ns), and their hold at the fast corner falls from 1.870 to
about 1.70 ns. The BIST port cells would stay, because ``A_BIST_CLK`` is
clocked from the register tree and gets no lead. Moving it onto the early
trunk would need about 1.15 ns more lead there and would leave the
partition's BIST input paths about 0.02 ns of setup. These figures shift the
present arrivals by the added lead and take the hold cells' own delay out of
their paths. They are estimates, not a timed layout, and the layouts keep the
0.8 ns lead.

Sizes
-----

The plan was built on the estimates below. The measured column gives the first
synthesis at full size (run record *First synthesis and the choice of LANES*),
the outline derived at RTL freeze (`RTL freeze`_) and the chain lengths of the
routed layouts.

========================================== ======================= ==========================
item                                       estimate                measured
========================================== ======================= ==========================
cells per partition at first synthesis     24,000                  23,458
cells at the top at first synthesis        20,000                  19,385
four partitions and the top                116,000                 113,217
``LANES``                                  16 to 64                32
outline at RTL freeze                      3.23 x 2.14 mm          3.238 x 2.159 mm derived
partition outline                          1.60 x 0.88 mm          1.609 x 0.938 mm derived,
                                                                   1.70 x 0.92 mm laid out
utilization                                63% per partition,      applied with the frozen
                                           62% at the top          outline, not yet laid out
scan chain lengths                         within 10% per level    8 x 367 per partition,
                                                                   8 x 460 to 461 at the top
========================================== ======================= ==========================

``LANES`` was set from the cell counts of the first synthesis, to the value
that comes nearest the planned 116,000 cells. The three accepted values gave:

======= ============ ============ ====================
LANES   fb_gather    aurochs_fb   4 x fb_gather + top
======= ============ ============ ====================
16      21,264       18,180       103,236
32      23,458       19,385       113,217
64      29,247       22,145       139,133
======= ============ ============ ====================

At 32 lanes a segment takes two sub-cycles, a frame takes 3,072 cycles plus
the row writes (the bench measures 3,081, or 1,540.5 at the 64-lane scale of
the throughput target), and the segment latency is 8 cycles. The counts
include buffers and exclude the memories. The sign-off ceiling is twice each
level's estimate, 48,000 cells for the partition and 40,000 for the top.
