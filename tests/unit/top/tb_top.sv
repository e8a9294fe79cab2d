// Top-level unit bench

`timescale 1ns/1ps

module tb_top;
  import fb_pkg::*;

  logic clk = 0;
  always #4 clk = ~clk;

  logic rst_n = 0;
  logic [63:0] in_data = 0;
  logic in_valid = 0;
  wire in_ready;
  wire [255:0] frame_data;
  wire frame_valid;
  logic frame_ready = 1;
  logic stage_step = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  wire tap_tdo;
  wire [39:0] scan_out;

  aurochs_fb dut (
    .clk(clk), .rst_n(rst_n), .in_data(in_data), .in_valid(in_valid), .in_ready(in_ready),
    .frame_data(frame_data), .frame_valid(frame_valid), .frame_ready(frame_ready),
    .stage_step(stage_step), .tck(1'b0), .trst_n(1'b0), .tap_tms(1'b0), .tap_tdi(1'b0),
    .tap_tdo(tap_tdo), .test_mode(test_mode), .scan_en(scan_en), .scan_in(40'b0), .scan_out(scan_out)
  );

  int cyc = 0;
  always @(posedge clk) cyc <= cyc + 1;

  int errors = 0;
  int checks = 0;
  task automatic fail(string msg);
    errors++;
    $display("FAIL at cycle %0d: %s", cyc, msg);
  endtask

  // ---------------- reference of the segment formulas ----------------
  longint shadow [16];
  longint work [16];
  shortint nodes [2][256][4];
  int next_half = 0;
  int ring_rows = 0;

  function automatic longint sx(longint v, int bits);
    longint m = (longint'(1) << bits) - 1;
    longint t = v & m;
    if ((t >> (bits - 1)) & 1) t = t - (longint'(1) << bits);
    return t;
  endfunction

  typedef struct { longint bx; longint by; longint dx; longint dy; } seg_t;

  function automatic seg_t reference(longint n, int r, int q, int half);
    seg_t s;
    longint c = 64 * q;
    longint nx = (sx(work[0], 24) <<< 10) + n * sx(work[2], 21) + r * sx(work[4], 21) + c * sx(work[6], 21);
    longint ny = (sx(work[1], 24) <<< 10) + n * sx(work[3], 21) + r * sx(work[5], 21) + c * sx(work[7], 21);
    longint ux = sx(nx >>> 10, 24);
    longint uy = sx(ny >>> 10, 24);
    int shift = int'(work[8] & 15);
    longint g = uy >>> (8 + shift);
    longint f = (uy >>> shift) & 255;
    longint e [4];
    longint ox, oy;
    if (g < 0) begin g = 0; f = 0; end
    if (g > 254) begin g = 254; f = 255; end
    for (int k = 0; k < 4; k++) begin
      longint lo = nodes[half][g][k];
      longint up = nodes[half][g + 1][k];
      e[k] = sx(lo + (((up - lo) * f) >>> 8), 16);
    end
    ox = sx(e[0] + (((e[2] - e[0]) * q) >>> 4), 16);
    oy = sx(e[1] + (((e[3] - e[1]) * q) >>> 4), 16);
    s.bx = sx(ux + ox, 24) & 24'hffffff;
    s.by = sx(uy + oy, 24) & 24'hffffff;
    s.dx = sx(sx(work[6], 21) + (e[2] - e[0]), 21) & 21'h1fffff;
    s.dy = sx(sx(work[7], 21) + (e[3] - e[1]), 21) & 21'h1fffff;
    return s;
  endfunction

  function automatic longint reference_ylow(longint n, int half);
    longint low = 64'sh7fffffffffffffff;
    for (int r = 0; r < FRAME_ROWS; r++) begin
      for (int q = 0; q < 4; q++) begin
        seg_t s = reference(n, r, q, half);
        longint reach = (sx(s.by, 24) <<< 10) + ((sx(s.dy, 21) < 0) ? 831 * sx(s.dy, 21) : 0);
        if ((reach >>> 18) < low) low = reach >>> 18;
      end
    end
    return low;
  endfunction

  // ---------------- stimulus ----------------
  task automatic send(logic [63:0] w);
    @(negedge clk);
    in_data = w;
    in_valid = 1;
    while (!in_ready) @(negedge clk);
    @(posedge clk);
    #1 in_valid = 0;
  endtask

  task automatic config_write(int address, longint value);
    send({8'h01, 8'(address), 16'h0, 32'(value)});
    if (address < 16) shadow[address] = value;
  endtask

  task automatic grid_write(int first, int count, bit random_nodes, int scale);
    send({8'h02, 32'h0, 8'(first), 7'h0, 9'(count)});
    for (int k = 0; k < count; k++) begin
      shortint v [4];
      for (int j = 0; j < 4; j++) begin
        v[j] = random_nodes ? shortint'($urandom) : shortint'((first + k) * scale + j * 37);
        nodes[next_half][first + k][j] = v[j];
      end
      send({v[3], v[2], v[1], v[0]});
    end
  endtask

  int strip_f = 0;
  longint step_n = 0;
  int current_half = 0;
  bit strip_on = 0;

  task automatic strip_start(int frames);
    send({8'h04, 32'h0, 24'(frames)});
    for (int k = 0; k < 16; k++) work[k] = shadow[k];
    current_half = next_half;
    next_half = 1 - next_half;
    step_n = 0;
    strip_f = frames;
    strip_on = 1;
    ring_rows = 0;
  endtask

  task automatic row_send();
    send({8'h03, 56'h0});
    for (int k = 0; k < int'(work[9]); k++) send({32'(ring_rows), 32'(k)});
    ring_rows++;
  endtask

  // expected frames
  int accepted_frames = 0;
  longint ylow_expect [$];
  longint expect_n [$];
  int expect_half [$];
  int strobe_cycle [$];

  task automatic strobe(output bit accepted);
    logic [7:0] errors_before;
    int at;
    @(negedge clk);
    errors_before = dut.step_errors;
    stage_step = 1;
    @(posedge clk);
    at = cyc + 1;
    @(negedge clk);
    stage_step = 0;
    @(negedge clk);
    @(negedge clk);
    accepted = dut.step_errors == errors_before;
    if (accepted) begin
      accepted_frames++;
      ylow_expect.push_back(reference_ylow(step_n, current_half));
      expect_n.push_back(step_n);
      expect_half.push_back(current_half);
      strobe_cycle.push_back(at);
    end
    if (strip_on) step_n++;
  endtask

  // ---------------- segment and beat monitors ----------------
  int segment_index = 0;
  int frames_seen = 0;
  int beats_seen = 0;
  int first_beat_cycle [$];
  longint frame_n_now;
  int frame_half_now;

  always @(negedge clk) begin
    if (rst_n && dut.seg_valid) begin
      automatic seg_t s;
      automatic int r = segment_index / 4;
      automatic int q = segment_index % 4;
      if (segment_index == 0) begin
        if (expect_n.size() == 0) begin
          fail("segment with no frame expected");
        end else begin
          frame_n_now = expect_n.pop_front();
          frame_half_now = expect_half.pop_front();
        end
      end
      s = reference(frame_n_now, r, q, frame_half_now);
      checks++;
      if (dut.seg_x != s.bx[23:0] || dut.seg_y != s.by[23:0] || dut.seg_dx != s.dx[20:0] || dut.seg_dy != s.dy[20:0]) begin
        if (errors < 20)
          fail($sformatf("n=%0d r=%0d q=%0d got x=%h y=%h dx=%h dy=%h expected x=%h y=%h dx=%h dy=%h",
               frame_n_now, r, q, dut.seg_x, dut.seg_y, dut.seg_dx, dut.seg_dy,
               s.bx[23:0], s.by[23:0], s.dx[20:0], s.dy[20:0]));
        else errors++;
      end
      segment_index++;
      if (segment_index == SEGMENTS) segment_index = 0;
    end
    if (rst_n && frame_valid && frame_ready) begin
      if (beats_seen % SEGMENTS == 0) first_beat_cycle.push_back(cyc);
      beats_seen++;
      if (beats_seen % SEGMENTS == 0) frames_seen++;
    end
  end

  // Deepest FIFO fill
  int fifo_peak = 0;
  always @(negedge clk) if (int'(dut.u_frame_out.fill) > fifo_peak) fifo_peak = int'(dut.u_frame_out.fill);

  // Partition input rules: segment spacing, commit spacing, staging places
  int last_segment_cycle = -1000;
  int last_commit_cycle = -1000;
  int staged_places = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.seg_valid) begin
        if (cyc - last_segment_cycle < SUBCYCLES) fail("segments closer than 64/LANES cycles");
        if (cyc - last_commit_cycle < 4) fail("segment within 4 cycles of a commit");
        last_segment_cycle = cyc;
      end
      if (dut.row_commit) begin
        if (cyc - last_segment_cycle <= 4 + SUBCYCLES) fail("commit within 4 + 64/LANES cycles of a segment");
        if (cyc - last_commit_cycle < 4) fail("commits closer than 4 cycles");
        if (staged_places == 0) fail("commit with no staged row");
        last_commit_cycle = cyc;
      end
      if (dut.row_valid && dut.row_kind == ROW_START && staged_places - (dut.row_commit ? 1 : 0) >= 2)
        fail("row start with both staging places full");
      if (dut.row_valid && dut.row_kind == ROW_STRIP)
        staged_places = 0;
      else
        staged_places = staged_places + ((dut.row_valid && dut.row_kind == ROW_START) ? 1 : 0) - (dut.row_commit ? 1 : 0);
    end else begin
      staged_places = 0;
    end
  end

  // base register of a segment: exactly 5 cycles after the strobe edge when idle
  int seg_first_cycle [$];
  always @(negedge clk) begin
    if (dut.u_warp.seg_valid && dut.u_warp.segment_first) seg_first_cycle.push_back(cyc);
  end

  // Ylow of every frame against the reference
  always @(negedge clk) begin
    if (dut.u_warp.frame_ylow_valid) begin
      if (ylow_expect.size() != 0) begin
        automatic longint e = ylow_expect.pop_front();
        checks++;
        if (sx(dut.u_warp.frame_ylow, 18) != e) fail($sformatf("Ylow %0d expected %0d", sx(dut.u_warp.frame_ylow, 18), e));
      end
    end
  end

  // every commit obeys the ring rule
  always @(negedge clk) begin
    if (dut.u_sequencer.commit_fire) begin
      checks++;
      if (longint'(dut.u_sequencer.oldest_row) > sx(dut.u_sequencer.row_limit, 20))
        fail("row committed past Ylow + 407");
    end
  end

  task automatic wait_frames(int count, int limit);
    int start = cyc;
    while (frames_seen < count && cyc - start < limit) @(negedge clk);
    if (frames_seen < count) fail($sformatf("only %0d of %0d frames after %0d cycles", frames_seen, count, limit));
  endtask

  task automatic drain(int limit);
    int start = cyc;
    while ((expect_n.size() != 0 || segment_index != 0 || ylow_expect.size() != 0) && cyc - start < limit * SUBCYCLES) @(negedge clk);
    checks++;
    if (expect_n.size() != 0 || segment_index != 0) fail("frames not drained");
    repeat (20) @(negedge clk);
  endtask

  task automatic reset_block();
    rst_n = 0;
    repeat (5) @(negedge clk);
    rst_n = 1;
  endtask

  // ---------------- tests ----------------
  bit ok;
  int released;
  int seed;
  int start_frames;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int k = 0; k < 16; k++) begin shadow[k] = 0; work[k] = 0; end
    shadow[9] = 1; work[9] = 1;

    $display("test: reset and in_ready");
    rst_n = 0;
    repeat (4) @(negedge clk);
    in_valid = 1;
    in_data = 64'hff00_0000_0000_0000;
    @(posedge clk);
    rst_n = 1;
    released = cyc;
    while (!in_ready) @(negedge clk);
    checks++;
    if (cyc - released < 3) fail($sformatf("in_ready %0d cycles after release", cyc - released));
    $display("  in_ready rose %0d cycles after the reset release edge", cyc - released);
    @(posedge clk);
    #1 in_valid = 0;
    repeat (3) @(negedge clk);
    checks++;
    if (dut.packet_errors != 1) fail("word in the first ready cycle not taken");

    $display("test: packet errors");
    send({8'h07, 56'h0});
    send({8'h02, 32'h0, 8'd10, 7'h0, 9'd0});
    send({8'h02, 32'h0, 8'd250, 7'h0, 9'd7});
    repeat (3) @(negedge clk);
    checks++;
    if (dut.packet_errors != 4) fail($sformatf("packet errors %0d, expected 4", dut.packet_errors));

    $display("test: strobes with no strip");
    strobe(ok);
    checks++;
    if (ok || dut.step_errors != 1) fail("strobe with no strip not counted");

    $display("test: configuration, grid and strip");
    config_write(0, 24'h001234);
    config_write(1, 24'h000080);
    config_write(2, 21'h000400);
    config_write(3, 21'h040000);
    config_write(4, 21'h000100);
    config_write(5, 21'h000300);
    config_write(6, 21'h040010);
    config_write(7, 21'h000020);
    config_write(8, 2);
    config_write(9, 2);
    grid_write(0, 256, 0, 3);
    strip_start(21);
    for (int k = 0; k < 20; k++) row_send();
    repeat (50) @(negedge clk);

    $display("test: latency from an idle strobe");
    strobe(ok);
    if (!ok) fail("idle strobe refused");
    drain(4000);
    checks++;
    if (seg_first_cycle.size() == 0 || seg_first_cycle[0] - strobe_cycle[0] != 5)
      fail($sformatf("base register %0d cycles after the strobe edge", seg_first_cycle[0] - strobe_cycle[0]));
    checks++;
    if (first_beat_cycle[0] - strobe_cycle[0] != 5 + 6 + SUBCYCLES)
      fail($sformatf("first beat %0d cycles after the strobe edge", first_beat_cycle[0] - strobe_cycle[0]));
    $display("  base register at +%0d, first beat at +%0d", seg_first_cycle[0] - strobe_cycle[0],
             first_beat_cycle[0] - strobe_cycle[0]);

    $display("test: random grid and steps against the reference");
    config_write(0, $urandom);
    config_write(1, $urandom);
    config_write(2, $urandom);
    config_write(3, $urandom);
    config_write(4, $urandom);
    config_write(5, $urandom);
    config_write(6, $urandom);
    config_write(7, $urandom);
    config_write(8, $urandom % 9);
    grid_write(0, 128, 1, 0);
    grid_write(128, 128, 1, 0);
    repeat (20) begin
      bit dummy;
      strobe(dummy);
    end
    drain(8000);
    $display("  step errors so far %0d", dut.step_errors);
    strip_start(3);
    for (int k = 0; k < 3; k++) begin
      strobe(ok);
      if (!ok) fail("strobe refused");
      drain(4000);
    end
    strobe(ok);
    checks++;
    if (ok) fail("strobe past F accepted");

    $display("test: throughput with two rows a frame and frame_ready high");
    config_write(0, 24'h000100);
    config_write(1, 24'h000000);
    config_write(2, 21'h000000);
    config_write(3, 21'h080000);
    config_write(4, 21'h000000);
    config_write(5, 21'h000100);
    config_write(6, 21'h040000);
    config_write(7, 21'h000040);
    config_write(8, 4);
    config_write(9, 1);
    grid_write(0, 256, 0, 0);
    strip_start(12);
    for (int k = 0; k < 408; k++) row_send();
    repeat (40) @(negedge clk);
    start_frames = frames_seen;
    first_beat_cycle.delete();
    grid_to_send = 1;
    rows_to_send = 22;
    for (int k = 0; k < 12; k++) begin
      strobe(ok);
      if (!ok) fail("throughput strobe refused");
      while (expect_n.size() >= 1) @(negedge clk);
    end
    while (rows_to_send != 0 || grid_to_send) @(negedge clk);
    $display("  grid words written in free cycles while frames were issued");
    wait_frames(start_frames + 12, 40000);
    for (int k = 1; k < first_beat_cycle.size(); k++) begin
      automatic int period = first_beat_cycle[k] - first_beat_cycle[k - 1];
      checks++;
      if (k >= 2 && period * LANES / 64 > 1551) fail($sformatf("frame period %0d", period));
      $display("  frame %0d period %0d cycles", k, period);
    end

    $display("test: back-pressure on the frame bus");
    strip_start(4);
    start_frames = frames_seen;
    stall_cycles = 12000;
    for (int k = 0; k < 4; k++) begin
      strobe(ok);
      repeat ($urandom % 700) @(negedge clk);
    end
    while (stall_cycles != 0) @(negedge clk);
    begin
      automatic int start = cyc;
      while ((expect_n.size() != 0 || segment_index != 0) && cyc - start < 30000) @(negedge clk);
    end
    repeat (30) @(negedge clk);
    checks++;
    if (expect_n.size() != 0) fail("frames lost under back-pressure");
    begin
      automatic int start = cyc;
      while (beats_seen != accepted_frames * SEGMENTS && cyc - start < 20000) @(negedge clk);
    end
    checks++;
    if (beats_seen != accepted_frames * SEGMENTS)
      fail($sformatf("%0d beats for %0d frames", beats_seen, accepted_frames));
    checks++;
    if (fifo_peak > dut.u_frame_out.DEPTH) fail("FIFO overflow");
    $display("  %0d beats, FIFO peak %0d of %0d", beats_seen, fifo_peak, dut.u_frame_out.DEPTH);

    $display("test: STRIP waits for the running strip");
    strip_start_hold_check();

    $display("test: warp memory BIST");
    bist_check();

    $display("test: reset in mid-frame");
    strip_start(5);
    strobe(ok);
    repeat (300) @(negedge clk);
    reset_block();
    checks++;
    if (frame_valid || in_ready) fail("frame_valid or in_ready high right after reset");
    repeat (2) @(negedge clk);
    checks++;
    if (frame_valid) fail("frame_valid after reset");
    expect_n.delete();
    expect_half.delete();
    segment_index = 0;

    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  // STRIP sent errors_before the strip's steps are in: in_ready must stay low
  // Background senders, so that the main sequence needs no fork
  bit strip_sent = 1;
  logic [63:0] strip_word = '0;
  int rows_to_send = 0;
  bit grid_to_send = 0;
  int stall_cycles = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (!strip_sent) begin
        send(strip_word);
        strip_sent = 1;
      end
      if (grid_to_send) begin
        grid_write(0, 256, 1, 0);
        grid_to_send = 0;
      end
      while (rows_to_send != 0) begin
        row_send();
        rows_to_send--;
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (stall_cycles != 0) begin
        frame_ready = ($urandom % 4) != 0;
        if (($urandom % 500) == 0) begin
          frame_ready = 0;
          repeat (40) @(negedge clk);
        end
        stall_cycles = (stall_cycles > 40) ? stall_cycles - 1 : 0;
        if (stall_cycles == 0) frame_ready = 1;
      end
    end
  end

  task automatic strip_start_hold_check();
    bit ok;
    int low_cycles = 0;
    strip_start(2);
    strobe(ok);
    strip_sent = 0;
    strip_word = {8'h04, 32'h0, 24'd1};
    repeat (200) begin
      @(negedge clk);
      if (!in_ready) low_cycles++;
    end
    checks++;
    if (low_cycles < 200) fail($sformatf("STRIP not held: in_ready low only %0d cycles", low_cycles));
    strobe(ok);
    wait (strip_sent);
    $display("  STRIP taken %0d cycles after the last step of the strip", cyc - strobe_cycle[$]);
    checks++;
    if (cyc - strobe_cycle[$] < 1536) fail("STRIP taken before the last frame left the gather");
    for (int k = 0; k < 16; k++) work[k] = shadow[k];
    current_half = next_half;
    next_half = 1 - next_half;
    step_n = 0;
    strip_f = 1;
    drain(8000);
  endtask

  // March-like pass over the warp banks through the BIST bus
  logic bist_request = 0;
  logic bist_running = 0;
  logic bist_finished = 0;
  logic bist_en = 0;
  logic bist_men = 0;
  logic bist_wen = 0;
  logic bist_ren = 0;
  logic [8:0] bist_addr = 0;
  logic [1:0] bist_pattern = 0;
  logic bist_clear = 0;

  // Drive the BIST bus in place of the test unit's controller
  task automatic bist_take_bus();
    force dut.bist_request = bist_request;
    force dut.bist_running = bist_running;
    force dut.bist_finished = bist_finished;
    force dut.bist_en = bist_en;
    force dut.bist_men = bist_men;
    force dut.bist_wen = bist_wen;
    force dut.bist_ren = bist_ren;
    force dut.bist_addr = bist_addr;
    force dut.bist_pattern = bist_pattern;
    force dut.bist_clear = bist_clear;
  endtask

  task automatic bist_release_bus();
    release dut.bist_request;
    release dut.bist_running;
    release dut.bist_finished;
    release dut.bist_en;
    release dut.bist_men;
    release dut.bist_wen;
    release dut.bist_ren;
    release dut.bist_addr;
    release dut.bist_pattern;
    release dut.bist_clear;
  endtask

  task automatic bist_op(bit write, bit read, int address, int pattern);
    @(negedge clk);
    bist_men = 1;
    bist_wen = write;
    bist_ren = read;
    bist_addr = 9'(address);
    bist_pattern = 2'(pattern);
  endtask

  task automatic bist_check();
    bist_take_bus();
    bist_request = 1;
    while (!dut.traffic_idle) @(negedge clk);
    bist_running = 1;
    @(negedge clk);
    bist_en = 1;
    repeat (3) @(negedge clk);
    for (int a = 0; a < 512; a++) bist_op(1, 0, a, 2);
    for (int a = 0; a < 512; a++) bist_op(0, 1, a, 2);
    @(negedge clk);
    bist_men = 0;
    repeat (5) @(negedge clk);
    checks++;
    if (dut.u_warp.bist_fail != 0) fail($sformatf("fail flags %b on good memories", dut.u_warp.bist_fail));
    // flip one word of bank 2 and read again
    dut.u_warp.u_warp_bank2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[17] = 32'h0;
    for (int a = 0; a < 512; a++) bist_op(0, 1, a, 2);
    @(negedge clk);
    bist_men = 0;
    repeat (5) @(negedge clk);
    checks++;
    if (dut.u_warp.bist_fail != 4'b0100) fail($sformatf("fail flags %b, expected 0100", dut.u_warp.bist_fail));
    checks++;
    if (dut.u_warp.pair_men != 0) fail("functional enable during BIST");
    bist_en = 0;
    repeat (3) @(negedge clk);
    bist_running = 0;
    bist_request = 0;
    bist_finished = 1;
    @(negedge clk);
    bist_finished = 0;
    checks++;
    if (dut.u_sequencer.strip_active) fail("strip active after BIST");
    bist_clear = 1;
    @(negedge clk);
    bist_clear = 0;
    @(negedge clk);
    bist_release_bus();
    grid_write(0, 256, 0, 5);
  endtask

  initial begin
    #800ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", checks - errors, errors + 1);
    $finish;
  end
endmodule
