Aurochs-FB design review
========================

The plan was reviewed before any design work by reading it against the
block's requirements and working concrete cases through it: area and pins
against the floorplan, timing budgets across the boundaries and corners, the
clock and power plans, and the design's hazards. Findings R1 to R12 come
from that reading, and S1 to S6 from a second reading of the corrected plan.
Every finding is fixed in *Aurochs-FB plan* or *Aurochs-FB interface*, and the
last column names the test or run that must cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The 256x32 macros used only the low 8 bits of the common 9-bit BIST
       address. In "up r0 w1", address 256 read word 0 again after address 0
       had been written with 1, and the compare expected 0, so every good warp
       memory failed.
     - high
     - While the address counter's high bit is 1, the 256-word macros are idle
       (``A_BIST_MEN`` low) and their compare is masked.
     - bench run bist (RTL and the routed netlist of the whole block), bench
       run bist_fault (one fault in a 256x32 and one in a 512x64 macro, and
       exactly those two reported)
   * - R2
     - With 8 fractional bits a step is off by up to 1/512 pixel. A y step of
       0.0100 stored as 3/256 put mirror 831 1.4 rows away from its pixel.
     - high
     - Steps carry 18 fractional bits. Each lane forms base plus ``m`` steps at
       full width and rounds once.
     - case random, bench run random (largest step magnitudes, every lane of
       partition 3 compared bit for bit)
   * - R3
     - At 16 lanes the last quarter of a beat was merged at edge 9, written to
       the frame FIFO at 10 and on the bus at 11, one cycle over the latency
       target.
     - high at 16 lanes
     - A completed beat that finds the FIFO empty goes straight into the output
       register, which gives 7 cycles at 64 lanes and 10 at 16.
     - bench run workload (``segment_latency`` at the chosen ``LANES``, and
       the 16-lane workload outside sign-off, ``make bench-lanes16``)
   * - R4
     - With word-aligned window origins and a tilt of 1/64, a partition's
       pixels span 261 pixels. For 5 of the 64 alignments that needs a sixth
       word, and lane 63 read a pixel of another row without any flag. Six-word
       rows would shrink the ring to 340 rows.
     - high
     - The window origin is pixel-granular, and each partition funnel-shifts
       the row words as it stages them. Tilt, scale and warp are bounded to
       the 64 spare pixels.
     - case limits, bench run limits (all 64 values of the origin's low six
       bits at the largest tilt, one case at the span limit and one just beyond
       it that must count misses)
   * - R5
     - Four unturned 512x64 macros stacked in a partition leave bands of about
       57 um, each carrying over 230 horizontal wires on about 270 tracks.
       Metal5 over an unturned macro cannot reach the band, because Metal4 is
       blocked beneath it.
     - high
     - The macros are turned R90 in two facing pairs, with a 60 um pin band in
       each pair, and the buses run east and west on Metal5 over the macros.
     - partition detailed route with no violation after the ECO stage (route
       check in CI and sign-off's routing, DRC and LVS), the run record
       *Global route overflow* (the partition ends the global route 8 tracks
       over its derated capacity on 8 gcell edges, none short of physical
       tracks, every macro pin reached), floorplan check (orientation and
       band positions)
   * - R6
     - With one row written per step, a y scale error of 100 ppm uses up the
       ring's spare rows after about 70,000 steps, and frames then read stale
       slots without a flag.
     - medium
     - Rows map to slots by row number, the partition tracks the newest row,
       up to two rows are written per frame gap, and a read of a row that is
       not resident gives 0 and counts as a miss.
     - case limits, bench run limits (a y drift that needs a second row in some
       gaps, and a withheld row that must count misses)
   * - R7
     - A tilted segment spans several bitmap rows and can cross a grid row, so
       one interpolation at the base differs from one per mirror (4.6 pixels in
       a worked case).
     - medium
     - The warp is defined as sampled once per segment at its base, in
       *Aurochs-FB plan* and the model alike. The plan bounds the node change
       against the node spacing so that the physical error stays below one
       pixel.
     - case random, bench run random (a grid with a sharp change between node
       rows, compared bit for bit)
   * - R8
     - A BIST start during traffic changed ``A_BIST_EN`` under a live read,
       dropped the rows accepted during the run and sent March data out as
       frames.
     - medium
     - A start is taken only when the sequencer is idle and the frame FIFO is
       empty. During the run ``in_ready`` is low and strobes are counted and
       dropped. Each partition holds ``A_MEN`` and ``A_WEN`` low for two cycles
       around its own ``A_BIST_EN`` change.
     - bench run bist_traffic (start requested mid-frame and mid-row, with an
       assertion on every macro that no access lies within one cycle of an
       ``A_BIST_EN`` change)
   * - R9
     - After ``rst_n`` alone, the start level synchronized from ``tck`` still
       read 1 and started a second BIST run over incoming traffic.
     - medium
     - The start is edge-detected, with the synchronizer and the detector
       reset to 1, and the status reports the stale request.
     - bench run resets (``rst_n`` during a run and just after it ends, with no
       new run until the host writes 0 and then 1)
   * - R10
     - The SRAM margins were misstated. Scan-flop setup is 0.35 ns, so the
       read path keeps about 0.6 ns with a balanced clock. The 512x64 data pins
       need up to 1.05 ns of hold (slow) and 0.41 ns (fast), and the warp SRAMs
       had no early clock.
     - low
     - Every SRAM clock pin, the warp SRAMs included, is clocked early by
       design, about 0.8 ns at the slow corner.
     - SRAM margin script (0.3 ns setup in ``func``), sign-off timing (hold at
       both corners)
   * - R11
     - About 300 wires from each north partition had to cross a south
       partition on about 250 TopMetal1 tracks under a 0.8 mm pin edge.
     - low
     - Rows and configuration share one ingest bus, the BIST background is
       generated in the partition, and the pins spread along the whole south
       edge. The plan records 273 partition pins against 365 free tracks.
     - top detailed route with no violation after the ECO stage (route check
       in CI and sign-off's routing, DRC and LVS), the run record *Global
       route overflow*. The top ends the global route 6,830 tracks over its
       derated capacity on 4,160 gcell edges, nearly all in the strip's bands
       beside the warp bank row and none short of physical tracks. TopMetal1,
       which carries the north partitions' wires over the south row, has no
       overflow
   * - R12
     - ``tap_tdo`` launched on the falling edge of ``tck`` leaves no time
       under an output budget of half the period.
     - medium
     - ``tap_tdo`` is launched on the rising edge.
     - sign-off timing (``tap_tdo`` in every mode), bench run bist (reads
       through the test port)
   * - S1
     - At the first plan's tilt of 16 rows per segment, 64 lanes span more
       than one row and can touch a third row, which the gather does not read.
     - high
     - ``|step_y|`` is at most 1/64, so a segment spans at most 13 rows, and a
       lane outside its row pair counts as a miss.
     - case limits, bench run limits
   * - S2
     - New rows could overwrite rows that the next frame still needs, because
       two rows enter per gap while one is released. The first 400 rows had no
       defined time to load.
     - high
     - A staged row ``y`` is written only when ``y <= Ylow + 407``, where
       ``Ylow`` is the lowest row that the last frame could read. Writes are
       allowed whenever no frame is issued, so rows 0 to 407 load before the
       first step.
     - case limits (ring hold-back), bench run limits, bench run workload
   * - S3
     - A STRIP packet or a configuration write could change the mapping in the
       middle of a frame.
     - medium
     - All per-strip configuration is shadowed and switched at STRIP. The STRIP
       carries the strip's frame count and is held, with ``in_ready`` low,
       until the running strip's steps have all arrived and their frames are
       done.
     - case errors, bench run errors
   * - S4
     - At full frame rate the warp memories were read nearly every cycle and
       had almost no free cycles to load the next strip's grid.
     - medium
     - The four corner nodes are kept in registers and the memories are read
       only on a change of cell. Grid words are written in the free cycles, and
       the workload includes a grid load.
     - bench run workload (``frame_cycles``)
   * - S5
     - After a ``clk`` reset in mid-traffic, neither the ingest stream nor the
       frame bus could be realigned.
     - medium
     - The formatter restarts with ``rst_n``. Its first word after the reset is
       a packet header and its next beat is beat 0 of a frame.
     - bench run resets
   * - S6
     - Whether a rejected strobe advances the strip's step position was not
       defined.
     - low
     - Every strobe advances the step position, and each frame keeps the
       position of its own strobe.
     - case errors, bench run errors
   * - D1
     - A ``clk`` reset during a BIST run cleared each memory's ``A_BIST_EN``
       register asynchronously, in the cycle of the access it aborted. The
       macros forbid an access within one cycle of a change of that pin. Found
       by the memory models' check in bench runs resets and bist_traffic.
     - medium
     - The register that drives ``A_BIST_EN``, in each partition and in the
       warp engine, has no reset. It keeps its value while ``rst_n`` is low and
       takes the controller's cleared enable after the release, when the
       memories have been idle for the whole reset.
     - bench run resets, bench run bist_traffic

Row D1 was found in the design, not in the plan, and changes no interface.

The first reading also worked through the following and found them
consistent: the strip-buffer addressing (highest bank address 509, and rows
``Y`` and ``Y+1`` in different pairs across the ring's wrap), the warp grid
banking, the frame cycles with row writes, the BIST length, the outline
(3.23 x 2.14 mm), the south-edge pin pitch of about 10 um and the split of the
IR drop between the levels.

Status clear ECO
----------------

The change that makes a BLOCK_STATUS snapshot clear the miss, step error and
packet error counters (``eco/status_clear``) was read against the
specification by a reviewer who had no part in it, before it was revised.
The reviewer read the change note, the RTL patch and the interface patch as
first drafted, and worked cases through them with simulations of its own:
reads in mid-traffic, reads in the cycle of an event, back-to-back reads, a
BIST_STATUS read between two BLOCK_STATUS reads, saturation, power-up with no
``tck`` edge, scan capture, and ``rst_n`` alone and ``trst_n`` alone at each
point of the transfer. The draft was then revised for every finding below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The request's kind was written at Update-IR only while the
       acknowledge equalled the request. An ``rst_n`` that fell 84 to 160 ns
       before a status Update-IR reopened the previous request, so the new
       request toggled without its kind: a BLOCK_STATUS load then cleared
       nothing (52 step errors read for 50 events), or a BIST_STATUS load
       cleared.
     - medium
     - The kind is written at every status Update-IR with the toggle, reset by
       ``trst_n``, carried to ``clk`` through its own synchronizer, and the
       load waits one more ``clk`` cycle so that the synchronized kind has
       settled.
     - ECO bench run resets, ``rst_n`` sweep 0 to 203 ns before Update-IR in
       7 ns steps, both instructions and both toggle directions with errors
       arriving (120 trials); failed in 11 trials on the draft
   * - C2
     - A read whose Update-IR lies inside an ``rst_n``, or just before or
       after it, returns the previous snapshot marked valid (a behavior of
       the release's handshake, at any reset length). With the clear, a host
       that adds its reads up counts that interval twice.
     - medium
     - Both builds: ``rst_n`` clears a ``tck`` synchronizer at once, the
       ``clk`` side loads the holding registers once in the third cycle
       after every release, and the test port takes no snapshot until that
       load has reached it.
     - Bench run resets (and ``status_resets`` alone), both builds:
       ``rst_n`` falls swept around the Update-IR edge at four lengths, both
       instructions and both request levels; a repeated or stale snapshot
       fails. Failed in 316 trials (release) and 348 (ECO) on the handshake
       before the mend
   * - C3
     - The kind register had no reset and no scan flop, so in scan capture,
       with ``trst_n`` held low and ``tck`` at 0, it was X, and a load made
       by the scanned-in handshake flops put X into the counters.
     - low
     - The kind register is reset by ``trst_n``, and the ``clk`` side reads it
       only through its synchronizer's flops.
     - ECO capture bench (``make eco-status-clear-capture``, four states):
       the clear and the counters stay known through three capture edges;
       failed with 8 errors on the draft
   * - C4
     - The change note gave 9 ``tck`` cycles as the least spacing of two
       status loads (it is 8), and its case for ``trst_n`` rested on the
       125 and 25 MHz clocks without saying so.
     - low
     - The note is corrected, and the synchronized kind holds at any ratio
       of the clocks.
     - ECO change note

Status reads across rst_n and rows ahead of a STRIP
---------------------------------------------------

The two mends of release 1.3 (a snapshot valid only once the ``clk`` side has
loaded after ``rst_n``, and rows dropped while the next STRIP would be taken)
were read by the engineers who wrote their tests and had no part in the RTL.
They worked the cases below through simulations of their own. M3 was found in
the status clear ECO after release 1.3, M4 in the reading of its mend, and M5
in simulations of M4's mend.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The first version loaded the snapshot in the first ``clk`` cycle after
       the release, while the start level's synchronizer still showed its
       reset value of 1. A BIST_STATUS read whose request the reset met gave
       ``start_level`` = 1 and ``stale_request`` = 1 with the host's level at
       0 (4 of 4 trials).
     - low
     - The load waits for the third cycle after the release.
     - Bench run resets, BIST_STATUS trials with the start level at 0; 24
       errors on the first version
   * - M2
     - A design that still sends a dropped row on the row bus passes every
       test, because both staging places are full and the next STRIP
       empties them, so no port shows the difference.
     - low
     - None needed: the drop keeps the partitions' staging count equal to
       the sequencer's, which no port can observe.
     - None at the ports; a mutant there would survive
   * - M3
     - In the status clear ECO, the load in the third ``clk`` cycle after a
       release of ``rst_n`` answers a request whose toggle equals the cleared
       acknowledge, but it cleared no counters. A BLOCK_STATUS read that
       ``rst_n`` met with the toggle going to 0 gave ``step_errors`` = 1,
       and the next read gave the same event again.
     - medium
     - That load also clears when the synchronized kind is set and the
       synchronized request equals the acknowledge.
     - ECO bench run resets (``+test=release_load`` alone): a strobe at
       each of the first eight edges after the release, ``rst_n`` across
       Update-IR and between the load and the capture, toggle to 0 and to 1
       (32 trials, 32 and 64 lanes); 2 trials failed before the mend, and
       a copy whose load after the release always clears fails 2 others
   * - M4
     - The mended load reads the synchronized request and kind of the same
       edge. If a new BLOCK_STATUS request's kind reaches its synchronizer
       one ``clk`` edge before its toggle, just after a release, the load
       clears for the previous request, and the events of the first cycles
       after the release are in no read.
     - low
     - Every load of the ECO waits for a cycle in which the synchronized
       request and kind both equal their values of the cycle before, so
       both belong to one request whichever synchronizer resolves first.
       The load after the release comes in the first such cycle from the
       fourth on.
     - ECO bench run resets (``+test=release_skew`` alone, 53 trials), and
       the same trials with the request one ``clk`` edge late and with the
       kind one edge late (``make eco-status-clear-skew``); 8 of 53 failed
       with the request late before the mend
   * - M5
     - After a reset that reopens a request at 1 whose snapshot was already
       captured, a BLOCK_STATUS toggle to 0 made after the load that follows
       the release, and before the reopened request is served, equals the
       cleared acknowledge. It is answered by that earlier load, which did
       not clear, so the events between the release and that load are
       counted again in the next read. A directed simulation, not kept,
       counted the one strobe twice with the Update-IR edge 30 to 48 ns
       after the release (10 of 55 trials in 2 ns steps), the same with
       either synchronizer late; the ECO of release 1.4 fails the same way
       from 22 ns (run record *Status clear ECO, settled crossing*).
     - low
     - None yet: the load after the release answers only a request that
       equals the cleared acknowledge, and a request made after it cannot
       be told from one made before. The ECO note lists it as open.
     - None
