Aurochs-FB interface
====================

Aurochs-FB turns a rasterized strip bitmap into binary frames for a band of
1024 x 384 micromirrors. What is seen at the ports of the block and of its
partition, and at the registers of the test port, is defined below, and the
testbench and the reference model are checked against it. *Aurochs-FB plan*
gives the reasons.

This document defines the release that ``make`` builds. The build of the status clear ECO
(*Aurochs-FB integration*, section Builds) differs in one behaviour: a
BLOCK_STATUS read clears the block's miss, step error and packet error
counters. Its interface is this document with the ECO's patch applied, which
``make eco-status-clear-src`` writes into its copy of the sources.

Number formats
--------------

All values are two's complement unless marked unsigned. Shifts right are
arithmetic, so they round towards minus infinity.

========== ====== ========== ==========================================
format     width  fraction   use
========== ====== ========== ==========================================
position   24     8          bitmap coordinates (x across, y along)
step       21     18         change of position per mirror column or row
node       16     8          warp grid offsets
========== ====== ========== ==========================================

A bitmap pixel (column ``X``, row ``Y``) covers positions ``[X, X+1)`` and
``[Y, Y+1)``. A position is turned into its pixel by dropping the fraction.
Row numbers count from 0 at the start of each strip.

Top-level ports
---------------

================ ===== ===== ==================================================
port             dir   width function
================ ===== ===== ==================================================
``clk``          in    1     125 MHz clock (20 ns in scan shift)
``rst_n``        in    1     reset of the ``clk`` domain, active low
``in_data``      in    64    ingest word
``in_valid``     in    1     ``in_data`` holds a word
``in_ready``     out   1     the block takes the word in this cycle
``frame_data``   out   256   frame beat
``frame_valid``  out   1     ``frame_data`` holds a beat
``frame_ready``  in    1     the formatter takes the beat in this cycle
``stage_step``   in    1     step strobe, high for one ``clk`` cycle per step
``tck``          in    1     test clock, 25 MHz, asynchronous to ``clk``
``trst_n``       in    1     test port reset, active low
``tap_tms``      in    1     test mode select
``tap_tdi``      in    1     test data in
``tap_tdo``      out   1     test data out
``test_mode``    in    1     scan test mode, static
``scan_en``      in    1     scan shift enable
``scan_in``      in    40    scan chain inputs
``scan_out``     out   40    scan chain outputs
================ ===== ===== ==================================================

Both streams use valid/ready handshakes, in which a word or beat moves at a
rising edge of ``clk`` where valid and ready are both high. The source keeps
valid and its data steady until the transfer. The source must not wait for
``in_ready`` before raising ``in_valid``. ``in_ready`` and
``frame_valid`` are driven from registers. Scan chains 7 to 0 are the top's,
and chains ``8p+15`` to ``8p+8`` belong to partition instance
``u_gather<p>``.

Frames and segments
-------------------

A frame is built for each accepted step. It is sent as 1,536 beats, one per
segment, mirror row ``r`` from 0 to 383 and within it quarter ``q`` from 0 to 3.
In the beat of row ``r`` and quarter ``q``, bit ``64p+i`` of ``frame_data`` is
the mirror in row ``r`` and column ``256p+64q+i``. Partition ``p`` builds bits
``64p`` to ``64p+63`` of every beat.

The bus has no start-of-frame signal. The formatter counts beats, and it
restarts its count whenever ``rst_n`` is asserted (see `Resets`_).

Ingest packets
--------------

Every packet starts with a header word whose bits 63 to 56 give its kind.

====== ============ =========================================================
kind   name         fields of the header, and the words that follow
====== ============ =========================================================
0x01   CONFIG       bits 55 to 48 register address, bits 31 to 0 value,
                    and no further words
0x02   GRID         bits 23 to 16 first grid row ``g0``, bits 8 to 0 word
                    count ``n`` (1 to 256, with ``g0 + n`` at most 256),
                    then ``n`` node words
0x03   ROW          no fields, then ``ROW_WORDS`` bitmap words
0x04   STRIP        bits 23 to 0 frame count ``F`` of the new strip,
                    and no further words
others              malformed
====== ============ =========================================================

Header bits outside these fields are ignored. A malformed header (an unknown kind, or a GRID header with a count of 0 or
past row 256) is dropped as one word and counts in the packet error counter.

Bitmap word ``k`` of a ROW packet holds pixels ``64k`` to ``64k+63`` of the row,
pixel ``64k+j`` in bit ``j``. Rows are numbered in the order they arrive, from 0
after each STRIP. A node word of a GRID packet holds, for grid row ``g``:

======== =================================
bits     value (node format)
======== =================================
15:0     west x offset
31:16    west y offset
47:32    east x offset
63:48    east y offset
======== =================================

Word ``k`` of the packet writes grid row ``g0+k`` of the next strip's grid. The
grid of the running strip is not changed.

Configuration registers
-----------------------

CONFIG packets write shadow copies. A STRIP packet copies every shadow
register to the working one at the moment the strip starts, so a write never
changes the strip in progress. Bits above a register's width are ignored.

======= =============== ======== =============================================
address name            format   meaning
======= =============== ======== =============================================
0x00    ``X0``          position x of mirror (0, 0) at step 0
0x01    ``Y0``          position y of mirror (0, 0) at step 0
0x02    ``STEP_X``      step     x change per stage step
0x03    ``STEP_Y``      step     y change per stage step
0x04    ``ROW_X``       step     x change per mirror row
0x05    ``ROW_Y``       step     y change per mirror row
0x06    ``COL_X``       step     x change per mirror column
0x07    ``COL_Y``       step     y change per mirror column (the tilt)
0x08    ``GRID_SHIFT``  4 bits   node spacing is ``2^GRID_SHIFT`` rows (0 to 8)
0x09    ``ROW_WORDS``   7 bits   words per bitmap row (1 to 64)
0x0C    ``ORIGIN0``     16 bits  window origin of partition 0, unsigned pixel
0x0D    ``ORIGIN1``     16 bits  window origin of partition 1
0x0E    ``ORIGIN2``     16 bits  window origin of partition 2
0x0F    ``ORIGIN3``     16 bits  window origin of partition 3
======= =============== ======== =============================================

Writes to other addresses are ignored. Every register resets to 0 except
``ROW_WORDS``, which resets to 1.

Segment base and step
---------------------

For step position ``n`` (see `Steps`_), the nominal position of mirror
``(r, c)`` is computed with 18 fractional bits::

    NX = (X0 << 10) + n*STEP_X + r*ROW_X + c*COL_X
    NY = (Y0 << 10) + n*STEP_Y + r*ROW_Y + c*COL_Y

The segment of row ``r`` and quarter ``q`` is sampled at ``c = 64q``. Its warp
offset comes from the working grid, at the nominal y in position format
``u = NY >> 10``::

    g = u >> (8 + GRID_SHIFT)                  grid row
    f = (u >> GRID_SHIFT) & 255                fraction within the cell
    if g < 0:   g = 0,   f = 0
    if g > 254: g = 254, f = 255

    Wx = Wx[g] + (((Wx[g+1] - Wx[g]) * f) >> 8)     and alike Wy, Ex, Ey
    OX = Wx + (((Ex - Wx) * q) >> 4)
    OY = Wy + (((Ey - Wy) * q) >> 4)

The segment's base (position format) and step (step format) are then::

    base_x = (NX >> 10) + OX           base_y = (NY >> 10) + OY
    step_x = COL_X + (Ex - Wx)         step_y = COL_Y + (Ey - Wy)

A node difference in units of 1/256 pixel across 1024 columns is the same
integer as a per-column step in units of 2^-18, so the step needs no scaling.
All sums wrap to their format's width. Node differences are taken at full
width; only Wx, OX, OY, base and step wrap.

Lanes, window and ring
----------------------

Lane ``i`` (0 to 63) of partition ``p`` serves mirror column ``256p + 64q + i``
of the segment, which lies ``m = 256p + i`` columns from the base. Its pixel
is::

    px = ((base_x << 10) + m*step_x) >> 18
    py = ((base_y << 10) + m*step_y) >> 18

With ``LANES`` = L, partition ``p`` handles the segment in ``64/L`` sub-cycles.
Sub-cycle ``k`` covers ``i`` from ``kL`` to ``kL+L-1``, and its first and
last lanes set the rows and words that are read:

* The sub-cycle reads rows ``Y`` and ``Y+1``, where
  ``Y = min(py(first), py(last))``.
* ``rel = px - ORIGINp`` is the pixel's place in the partition's window. The
  sub-cycle reads window words ``w`` and ``w+1`` of both rows, where
  ``w = min(max(min(rel(first), rel(last)) >> 6, 0), 3)``.

A lane is a hit when all of these hold, and a miss otherwise:

* ``py`` is ``Y`` or ``Y+1``;
* ``py`` is resident (``N - 407 <= py <= N`` and ``py >= 0``), where ``N`` is
  the newest row written in the strip (no row is resident before the first);
* ``0 <= rel < 320``;
* ``rel >> 6`` is ``w`` or ``w+1``.

A hit gives bitmap pixel ``ORIGINp + rel`` of row ``py``. A miss gives 0 and
adds 1 to the miss counter. Pixels at or beyond ``64*ROW_WORDS`` of a row are 0.

The configuration is valid when no lane of any frame misses. That needs
``|step_y| <= 1/64`` (so that 64 lanes span at most two rows),
``|step_x| <= 65/64`` at 64 lanes (two words hold the lanes of a sub-cycle),
every lane's pixel within its partition's 320-pixel window, and every frame's
rows within the 408 rows of the ring (see `Row writes`_).

Row writes
----------

Each partition keeps a window of 5 words (320 pixels) of each row, starting at
its ``ORIGINp``. Window word ``k`` holds row pixels ``ORIGINp+64k`` to
``ORIGINp+64k+63``. Row ``y`` is stored in bank pair ``y mod 2`` (pair 0 is
banks 0 and 1, pair 1 is banks 2 and 3) at slot ``s = (y >> 1) mod 204``.
Window word ``k`` has the linear address ``a = 5s + k`` and lies in bank
``2*(y mod 2) + (a mod 2)`` at address ``a >> 1``.

Rows arrive in ROW packets and are first staged, two at most. A staged row ``y``
is written to the banks only when ``y <= Ylow + 407``, where ``Ylow`` is the
lowest row that the last completed frame of the strip could read (0 before the
strip's first frame)::

    Ylow = min over the frame's segments of
        ((base_y << 10) + min(0, 831*step_y)) >> 18

Writes take place while no frame is being issued, or in the gap after a frame's
last segment, at most two rows per gap. A row that may not yet be written stays
staged, and ``in_ready`` stays low once both staging places are full, so the
formatter cannot overwrite rows that the next frame still needs. Rows
0 to 407 can be loaded before the first step of a strip. While the next STRIP
would be taken (no strip active, or the strip finished as `Strip changes`_
defines it), a ROW packet that finds both staging places full is taken and
dropped, because no frame can read its row.

Grid writes
-----------

The four corner nodes of the current cell are kept in registers, and the grid
memories are read only when a segment falls in another cell. A GRID node word
is written in a cycle in which the memories are not read. At the largest tilt
that leaves about 1,050 free cycles in a frame at a node spacing of 4 rows, and
about 1,400 at 16 rows, so a whole grid of 256 words loads within one frame. A
node word that waits holds ``in_ready`` low.

Steps
-----

``stage_step`` is sampled at each rising edge of ``clk``. Each cycle in which it
is high is one strobe. Every strobe while a strip is active advances the strip's
step position ``n`` by one, from 0 at the STRIP packet, whether or not it
starts a frame. The strobe's frame uses the value of ``n`` before the advance.

============================================ ==================================
condition at the strobe                      outcome
============================================ ==================================
no strip active, or ``n >= F``               no frame; step error counter +1
a BIST run is requested or running           no frame; step error counter +1
two frames are held (issuing and waiting)    no frame; step error counter +1
otherwise                                    frame queued with position ``n``
============================================ ==================================

Frames are sent in the order of their steps. A frame keeps the position of its
own strobe, so after a dropped step the next frame lies where the stage is.

Strip changes
-------------

A STRIP packet is held in ingest, with ``in_ready`` low, until the strip before
it is finished, that is, until all ``F`` of its steps have arrived and no frame
of it is held or in the gather. The first STRIP after reset or after a BIST run
is taken at once. Taking a STRIP copies the shadow registers, swaps the two
halves of the grid, empties the ring (no row is resident) and sets ``n`` to 0.
Rows and grid words that follow it belong to the new strip. A ROW packet taken
while no strip is active has the working ROW_WORDS words, and its row is never
written.

Frame output
------------

Beats leave in segment order. The frame output holds a FIFO of beats, and a beat
that finds it empty goes straight to the output register. The sequencer issues a
segment only while the FIFO has room for every segment in flight, so no beat is
ever lost while ``frame_ready`` is low. The latency from the segment's base
register in the warp engine to the beat on the bus is 7 cycles at 64 lanes, 8 at
32 and 10 at 16, counted when ``frame_ready`` is high.

When a strobe finds the block idle, with no row write due and the FIFO empty,
the first segment's base is registered exactly 5 cycles after the edge that
samples the strobe. The frame's first beat is then on the bus 12 cycles after
that edge at 64 lanes, so the testbench measures the segment latency as the
time from strobe to first beat less 5.

Where requests meet
-------------------

============================================== ===============================
case                                           outcome
============================================== ===============================
row write and gather read of the same bank     never in one cycle, because
                                               writes use the gaps between
                                               frames
grid write and warp read of one memory         never in one cycle, because the
                                               write waits for a cycle without
                                               a read
step while a frame is issued or waiting        see `Steps`_
STRIP while the previous strip is unfinished   held (see `Strip changes`_)
strobe and STRIP take                          a strobe sampled at or after the
                                               edge that transfers the STRIP
                                               header belongs to the new strip,
                                               one sampled before it to the
                                               strip before
BIST start during traffic                      see `Memory BIST`_
``frame_ready`` low                            issue stops when the FIFO is
                                               full, and nothing is dropped
lane outside window, words, rows or ring       0 and one miss
``rst_n`` during a transfer                    see `Resets`_
============================================== ===============================

Test port
---------

The test port is an IEEE 1149.1 TAP on ``tck`` with a 4-bit instruction
register. Capture-IR loads ``0001``. ``tap_tdo`` is launched on the rising edge
of ``tck``. In Shift-IR and Shift-DR it shows the bit at the output end of the
selected register, and the host samples it before the next rising edge, which
shifts. Outside the shift states ``tap_tdo`` is 0. Registers shift least
significant bit first.

=========== ============ ===== ==============================================
instruction name         width data register
=========== ============ ===== ==============================================
``0001``    IDCODE       32    ``0x1AF8B001``, selected after Test-Logic-Reset
``0100``    BIST_CTRL    1     bit 0: BIST start level. Test-Logic-Reset,
                               however it is entered, clears it.
``0101``    BIST_STATUS  42    see below, captured from a snapshot
``0110``    BLOCK_STATUS 41    see below, captured from a snapshot
``1111``    BYPASS       1     captures 0, and any other code selects it
=========== ============ ===== ==============================================

BIST_CTRL is written at Update-DR and captures its own value. Each time
BIST_STATUS or BLOCK_STATUS is loaded at Update-IR, the test port asks the
``clk`` domain for a snapshot of the status, at the rising edge of ``tck`` that
leaves Update-IR. Bit 0 of both registers says that the snapshot has arrived.
Wait at least 8 ``tck`` cycles after that edge before Capture-DR, or scan again
while bit 0 is 0.

``rst_n`` clears bit 0 at its assertion, and the ``clk`` domain loads a new
snapshot after the release. A request that ``rst_n`` meets, before, during or
after its Update-IR and at any reset length, is therefore answered with a
snapshot loaded after the release. A load before the reset with the capture
after it gives bit 0 = 0 until that snapshot has arrived.

BIST_STATUS:

====== =================== ====================================================
bits   field               meaning
====== =================== ====================================================
0      ``valid``           the snapshot is complete
1      ``running``         a run is in progress or waiting to start
2      ``done``            the last run has finished since reset
3      ``pass``            ``done`` and no fail bit set
4      ``stale_request``   the start level is 1 but has not risen since the
                           last ``rst_n`` (a run was aborted by reset, or the
                           level was left at 1)
24:5   ``fail``            one bit per memory, ``4p+b`` for bank ``b`` of
                           partition ``p``, 16 + ``b`` for warp bank ``b``
40:25  ``cycles``          ``clk`` cycles of the last run, from the start of
                           the march, after held frames have drained, to its
                           end
41     ``start_level``     the start level as seen in the ``clk`` domain
====== =================== ====================================================

BLOCK_STATUS:

====== ====================== =================================================
bits   field                  meaning
====== ====================== =================================================
0      ``valid``              the snapshot is complete
24:1   ``misses``             lanes that missed, saturating at 2^24 - 1
32:25  ``step_errors``        strobes that started no frame, saturating
40:33  ``packet_errors``      malformed headers, saturating
====== ====================== =================================================

The counters are cleared by ``rst_n`` only.

Memory BIST
-----------

A run starts when the start level, as seen in the ``clk`` domain, changes from 0
to 1. A rise while a run is requested or running starts nothing. From then on
every strobe is dropped and counted as a step error, and ingest stops at the
next packet boundary with ``in_ready`` low. Frames that are
held are completed and the FIFO drains (this needs ``frame_ready``), and
staged rows are discarded. The run then covers all 20 memories at once with
March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0), first with a
solid background and then with a checkerboard, one operation per cycle. The
256-word memories are idle while the address counter is 256 or more. A run takes
about 10,300 cycles. When it ends, ``done`` is set, the fail bits and ``cycles`` stand
until the next run or ``rst_n``, and traffic resumes with no strip active. The host must send the
configuration, the grid, a STRIP and the rows again.

Resets
------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. It must stay low for at least 4 ``clk`` cycles. It clears the
whole ``clk`` domain (ingest, sequencer, warp engine, partitions, frame FIFO,
BIST controller and the counters). ``in_ready`` and ``frame_valid`` are low from
its assertion until 2 cycles after its release, and a word offered in the first
cycle of ``in_ready`` is taken. A BIST run in progress is aborted and does not
restart (``stale_request`` reports it) until the host writes 0 and then 1 to the
start level. The formatter restarts with the block. Its next ingest word is a
packet header and its next beat is beat 0 of a frame.

``trst_n`` is asserted and released asynchronously. It must stay low for at
least 2 ``tck`` cycles. It returns the TAP to Test-Logic-Reset with IDCODE
selected and clears the start level. It does not stop a BIST run and does not
touch the ``clk`` domain.

Both resets may be asserted together or in any order.

Partition ports
---------------

``fb_gather`` takes the same ``clk`` and the top's synchronized reset. All of
its outputs come from registers.

================= ===== ===== ================================================
port              dir   width function
================= ===== ===== ================================================
``clk``           in    1     clock
``rst_n``         in    1     synchronized reset, active low
``part_id``       in    2     partition number ``p``, tied at the top
``seg_valid``     in    1     a segment descriptor is present
``seg_x``         in    24    ``base_x``
``seg_y``         in    24    ``base_y``
``seg_dx``        in    21    ``step_x``
``seg_dy``        in    21    ``step_y``
``row_valid``     in    1     a row bus word is present
``row_kind``      in    2     0 bitmap word, 1 row start, 2 CONFIG header,
                              3 STRIP header
``row_data``      in    64    the word
``row_commit``    in    1     write the oldest staged row
``slice_valid``   out   1     a 64-bit slice is complete
``slice_data``    out   64    the slice, bit ``i`` for lane ``i``
``slice_miss``    out   7     misses among the slice's lanes
``bist_en``       in    1     memories on their BIST port
``bist_men``      in    1     BIST memory enable
``bist_wen``      in    1     BIST write
``bist_ren``      in    1     BIST read
``bist_addr``     in    9     BIST address
``bist_pattern``  in    2     background: 0 zeros, 1 ones, 2 checkerboard,
                              3 inverse checkerboard
``bist_clear``    in    1     clears the fail flags
``bist_fail``     out   4     sticky fail flag per bank
``scan_in``       in    8     scan chain inputs
``scan_out``      out   8     scan chain outputs
``scan_en``       in    1     scan shift enable
``test_mode``     in    1     scan test mode
================= ===== ===== ================================================

Segments may come at most once every ``64/L`` cycles. The slice of a segment
that arrives at edge ``t`` leaves with ``slice_valid`` at edge
``t + 5 + 64/L - 1``. A row start word comes before the words of each row, and
a partition counts rows from 0 after each STRIP header. ``row_commit`` is
asserted for one cycle, only when no segment arrived in the 4 + ``64/L``
cycles before. The next ``row_commit`` or segment comes at least 4 cycles
later. The partition writes the row's five words in three cycles.

The checkerboard word is ``0x5555...5`` at even addresses and ``0xAAAA...A`` at
odd ones, and code 3 is its inverse. The BIST inputs are registered once in the
partition. Read data is compared with the expected word in the read-data
registers one cycle after the memory is read, and a difference sets the
bank's fail flag. The partition holds its memories' functional enables low for
two cycles before and after each change of ``bist_en``.
