// Aurochs-FB top-level testbench

`timescale 1ns/1ps

module fb_tb;

  localparam int FRAME_BEATS = 1536;
  localparam int MAX_BEATS = 98304;
  localparam int MAX_SCRIPT = 262144;
  localparam int MAX_FRAMES = 512;
  localparam int MAX_STROBES = 8192;
  localparam int MAX_STRIPS = 32;
  localparam logic [67:0] EMPTY_ITEM = 68'hE_0000_0000_0000_0000;

  localparam logic [31:0] IDCODE_VALUE = 32'h1AF8B001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BLOCK_STATUS = 4'b0110;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int BIST_STATUS_BITS = 42;
  localparam int BLOCK_STATUS_BITS = 41;

  // One operation per cycle: 10 March C- operations on 512 addresses, two backgrounds
  localparam int BIST_MIN_CYCLES = 10240;
  localparam int BIST_MAX_CYCLES = 50000;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] in_data = '0;
  logic in_valid = 1'b0;
  wire in_ready;
  wire [255:0] frame_data;
  wire frame_valid;
  logic frame_ready = 1'b1;
  logic stage_step = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  wire tap_tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;

  aurochs_fb dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .frame_data(frame_data),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .stage_step(stage_step),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "";
  int errors = 0;
  int error_reports = 0;
  real clk_period = 8.0;
  real period_at_speed = 8.0;
  real tck_period = 40.0;
  real tck_phase = 0.0;
  longint cycle = 0;
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;
  int lanes_model = 64;

  // Report a failure and keep running
  task automatic fail(input string message);
    errors++;
    if (error_reports < 40) begin
      $display("ERROR [%0d ns, cycle %0d] %s", $time, cycle, message);
      error_reports++;
      if (error_reports == 40)
        $display("ERROR further reports suppressed");
    end
  endtask

  task automatic note(input string message);
    $display("[%0d ns] %s: %s", $time, test_name, message);
  endtask

  task automatic check_value(input string what, input longint got, input longint want);
    if (got != want)
      fail($sformatf("%s is %0d, expected %0d", what, got, want));
    else
      note($sformatf("%s = %0d as expected", what, got));
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // Draw a random word (xorshift, seeded by +seed)
  function automatic logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  // Mix a bitmap word from strip seed, row and word index
  function automatic logic [63:0] bitmap_word(input int seed, input longint row, input longint word);
    logic [63:0] x;
    x = {seed[15:0], row[23:0], word[23:0]} ^ 64'h632B_E59B_D9B4_E019;
    x ^= x >> 33;
    x *= 64'hFF51_AFD7_ED55_8CCD;
    x ^= x >> 33;
    x *= 64'hC4CE_B9FE_1A85_EC53;
    x ^= x >> 33;
    return x;
  endfunction

  function automatic longint sign_extend(input longint value, input int width);
    longint mask;
    mask = (longint'(1) << width) - 1;
    value = value & mask;
    if (value >= (longint'(1) << (width - 1)))
      value = value - (longint'(1) << width);
    return value;
  endfunction

  // Clock counter and reset tracking
  int edges_since_release = 0;
  bit armed = 1'b0;
  bit ports_judged = 1'b1;

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      edges_since_release <= 0;
    else if (edges_since_release < 1000)
      edges_since_release <= edges_since_release + 1;
  end

  // Watchdog
  longint watchdog_ns = 2000000;

  initial begin
    #1;
    while ($time < watchdog_ns)
      #1000;
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Port monitors

  longint beats_seen = 0;
  longint words_seen = 0;
  longint strobes_seen = 0;
  longint strobe_edge [0:MAX_STROBES-1];
  longint last_strobe_edge = -1;
  longint beat_edge = -1;
  longint frame_first_edge [0:MAX_FRAMES-1];
  longint frame_last_edge [0:MAX_FRAMES-1];
  longint min_beat_spacing = 1000000;
  longint in_ready_high = 0;
  bit check_ready_window = 1'b0;
  bit beat_pending = 1'b0;
  bit held_pending = 1'b0;
  logic [255:0] held_data = '0;
  bit case_mode = 1'b0;
  longint expected_misses = 0;
  int beat_reports = 0;

  always @(negedge clk) begin
    if (!rst_n)
      armed = 1'b1;
    if (armed && ports_judged) begin

      // Outputs quiet in reset and for two edges after release
      if (!rst_n || (edges_since_release <= 2 && !test_mode)) begin
        if (in_ready !== 1'b0)
          fail($sformatf("in_ready is %b during reset or within 2 cycles of release", in_ready));
        if (frame_valid !== 1'b0)
          fail($sformatf("frame_valid is %b during reset or within 2 cycles of release", frame_valid));
      end else begin
        if ($isunknown(in_ready))
          fail("in_ready is unknown after reset");
        if ($isunknown(frame_valid))
          fail("frame_valid is unknown after reset");
      end

      // Beat held steady until taken
      if (held_pending && rst_n) begin
        if (frame_valid !== 1'b1)
          fail("frame_valid fell before the beat was taken");
        else if (frame_data !== held_data)
          fail("frame_data changed while frame_ready was low");
      end
      held_pending = rst_n && frame_valid === 1'b1 && frame_ready === 1'b0;
      held_data = frame_data;

      // Beats and their timing
      if (!rst_n) begin
        beat_pending = 1'b0;
      end else if (frame_valid === 1'b1) begin
        if (!beat_pending) begin
          if (beats_seen % FRAME_BEATS != 0 && beat_edge >= 0 && cycle - beat_edge < min_beat_spacing)
            min_beat_spacing = cycle - beat_edge;
          beat_edge = cycle;
          if (beats_seen % FRAME_BEATS == 0 && beats_seen / FRAME_BEATS < MAX_FRAMES)
            frame_first_edge[beats_seen / FRAME_BEATS] = cycle;
        end
        beat_pending = frame_ready !== 1'b1;
        if (frame_ready === 1'b1) begin
          if (beats_seen % FRAME_BEATS == FRAME_BEATS - 1 && beats_seen / FRAME_BEATS < MAX_FRAMES)
            frame_last_edge[beats_seen / FRAME_BEATS] = cycle;
          check_beat(beats_seen, frame_data);
          beats_seen++;
        end
      end else begin
        beat_pending = 1'b0;
      end

      // Ingest transfers
      if (rst_n && in_valid && in_ready === 1'b1)
        words_seen++;
      if (check_ready_window && in_ready === 1'b1)
        in_ready_high++;

      // Strobes
      if (rst_n && stage_step) begin
        if (strobes_seen < MAX_STROBES)
          strobe_edge[strobes_seen] = cycle + 1;
        strobes_seen++;
        last_strobe_edge = cycle + 1;
      end
    end else begin
      held_pending = 1'b0;
      beat_pending = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Expected frames: a reference-model case, or the bench's own strips

  logic [67:0] script_mem [0:MAX_SCRIPT-1];
  logic [255:0] frames_mem [0:MAX_BEATS-1];
  logic [63:0] expect_mem [0:7];
  longint case_frames = 0;
  longint case_beats = 0;
  longint case_misses = 0;
  longint case_step_errors = 0;
  longint case_packet_errors = 0;

  // Strips of the bench: register images, bitmap seed, rows sent
  logic [31:0] strip_reg [0:MAX_STRIPS-1][0:15];
  int strip_seed [0:MAX_STRIPS-1];
  int strip_frames [0:MAX_STRIPS-1];
  longint strip_newest [0:MAX_STRIPS-1];
  int exp_strip [0:MAX_FRAMES-1];
  longint exp_n [0:MAX_FRAMES-1];
  longint exp_newest [0:MAX_FRAMES-1];
  bit exp_zero [0:MAX_FRAMES-1];
  bit expect_zero_beats = 1'b0;
  int exp_count = 0;

  task automatic check_beat(input longint index, input logic [255:0] data);
    logic [255:0] want;
    int misses;
    longint frame;
    frame = index / FRAME_BEATS;
    if (case_mode) begin
      if (index >= case_beats) begin
        fail($sformatf("unexpected beat %0d beyond the case's %0d beats", index, case_beats));
        return;
      end
      want = frames_mem[index];
    end else begin
      if (frame >= exp_count) begin
        fail($sformatf("unexpected beat %0d: only %0d frames expected", index, exp_count));
        return;
      end
      want = directed_beat(int'(frame), int'(index % FRAME_BEATS), misses);
      expected_misses += misses;
      if (exp_zero[frame])
        want = '0;
    end
    if (data !== want) begin
      errors++;
      if (beat_reports < 12) begin
        $display("ERROR [%0d ns] beat %0d (frame %0d, row %0d, quarter %0d): got %h expected %h, differing bits %h",
                 $time, index, frame, (index % FRAME_BEATS) / 4, index % 4, data, want, data ^ want);
        beat_reports++;
      end
    end
  endtask

  // Beat of a bench strip, from the segment and lane rules with a zero warp grid
  function automatic logic [255:0] directed_beat(input int frame, input int beat, output int misses);
    logic [255:0] result;
    int s;
    longint n, r, q, nx, ny, base_x, base_y, dx, dy, newest, origin, words;
    longint first_px, last_px, first_py, last_py, row_y, rel_first, rel_last, w;
    longint m, px, py, rel, pixel;
    logic [63:0] word;
    s = exp_strip[frame];
    n = exp_n[frame];
    newest = exp_newest[frame];
    r = beat / 4;
    q = beat % 4;
    nx = (sign_extend(strip_reg[s][0], 24) <<< 10) + n * sign_extend(strip_reg[s][2], 21)
         + r * sign_extend(strip_reg[s][4], 21) + 64 * q * sign_extend(strip_reg[s][6], 21);
    ny = (sign_extend(strip_reg[s][1], 24) <<< 10) + n * sign_extend(strip_reg[s][3], 21)
         + r * sign_extend(strip_reg[s][5], 21) + 64 * q * sign_extend(strip_reg[s][7], 21);
    base_x = sign_extend(nx >>> 10, 24);
    base_y = sign_extend(ny >>> 10, 24);
    dx = sign_extend(strip_reg[s][6], 21);
    dy = sign_extend(strip_reg[s][7], 21);
    words = strip_reg[s][9] & 32'h7F;
    result = '0;
    misses = 0;
    for (int p = 0; p < 4; p++) begin
      origin = strip_reg[s][12 + p] & 32'hFFFF;
      for (int k = 0; k < 64 / lanes_model; k++) begin
        m = 256 * p + k * lanes_model;
        first_px = ((base_x <<< 10) + m * dx) >>> 18;
        first_py = ((base_y <<< 10) + m * dy) >>> 18;
        m = m + lanes_model - 1;
        last_px = ((base_x <<< 10) + m * dx) >>> 18;
        last_py = ((base_y <<< 10) + m * dy) >>> 18;
        row_y = first_py < last_py ? first_py : last_py;
        rel_first = first_px - origin;
        rel_last = last_px - origin;
        w = (rel_first < rel_last ? rel_first : rel_last) >>> 6;
        if (w < 0) w = 0;
        if (w > 3) w = 3;
        for (int i = k * lanes_model; i < (k + 1) * lanes_model; i++) begin
          m = 256 * p + i;
          px = ((base_x <<< 10) + m * dx) >>> 18;
          py = ((base_y <<< 10) + m * dy) >>> 18;
          rel = px - origin;
          if ((py == row_y || py == row_y + 1) && newest >= 0 && py >= 0 && py <= newest && py >= newest - 407
              && rel >= 0 && rel < 320 && ((rel >>> 6) == w || (rel >>> 6) == w + 1)) begin
            pixel = origin + rel;
            if (pixel < 64 * words) begin
              word = bitmap_word(strip_seed[s], py, pixel >> 6);
              result[64 * p + i] = word[pixel & 63];
            end
          end else begin
            misses++;
          end
        end
      end
    end
    return result;
  endfunction

  task automatic clear_expectations();
    exp_count = 0;
    beats_seen = 0;
    expected_misses = 0;
    beat_edge = -1;
  endtask

  task automatic expect_frame(input int s, input longint n);
    if (exp_count >= MAX_FRAMES) begin
      fail("too many expected frames");
      return;
    end
    exp_strip[exp_count] = s;
    exp_n[exp_count] = n;
    exp_newest[exp_count] = strip_newest[s];
    exp_zero[exp_count] = expect_zero_beats;
    exp_count++;
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus: every driver changes inputs 1 ns after a rising edge of clk

  bit ingest_abort = 1'b0;
  int words_stuck = 0;

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) next_cycle();
  endtask

  task automatic send_word(input logic [63:0] word);
    bit taken;
    longint waited;
    in_data = word;
    in_valid = 1'b1;
    taken = 1'b0;
    waited = 0;
    while (!taken && !ingest_abort) begin
      @(negedge clk);
      taken = rst_n && in_ready === 1'b1;
      next_cycle();
      waited++;
      if (waited == 200000) begin
        fail($sformatf("ingest word %h not taken within 200,000 cycles", word));
        words_stuck++;
        break;
      end
    end
    in_valid = 1'b0;
  endtask

  task automatic strobe(input int count);
    stage_step = 1'b1;
    repeat (count) next_cycle();
    stage_step = 1'b0;
  endtask

  function automatic logic [63:0] config_word(input logic [7:0] address, input logic [31:0] value);
    return {8'h01, address, 16'h0000, value};
  endfunction

  function automatic logic [63:0] grid_word(input logic [7:0] first_row, input logic [8:0] count);
    return {8'h02, 32'h0, first_row, 7'h00, count};
  endfunction

  function automatic logic [63:0] row_word();
    return {8'h03, 56'h0};
  endfunction

  function automatic logic [63:0] strip_word(input logic [23:0] frames);
    return {8'h04, 32'h0, frames};
  endfunction

  // Straight mapping: one bitmap pixel per mirror column, row_y_raw rows per mirror row
  task automatic define_strip(input int s, input int x0_px, input int y0_px, input int step_y_raw,
                              input int row_y_raw, input int origin_shift, input int row_words,
                              input int frames, input int seed);
    for (int a = 0; a < 16; a++)
      strip_reg[s][a] = '0;
    strip_reg[s][0] = 32'(x0_px * 256 + 128);
    strip_reg[s][1] = 32'(y0_px * 256 + 128);
    strip_reg[s][3] = 32'(step_y_raw) & 32'h1F_FFFF;
    strip_reg[s][5] = 32'(row_y_raw) & 32'h1F_FFFF;
    strip_reg[s][6] = 32'h4_0000;
    strip_reg[s][9] = 32'(row_words);
    for (int p = 0; p < 4; p++)
      strip_reg[s][12 + p] = 32'(256 * p + x0_px + origin_shift) & 32'hFFFF;
    strip_frames[s] = frames;
    strip_seed[s] = seed;
    strip_newest[s] = -1;
  endtask

  // Rows that frames 0 to frames-1 of a bench strip read
  function automatic longint strip_last_row(input int s);
    longint y, n;
    n = strip_frames[s] - 1;
    y = (sign_extend(strip_reg[s][1], 24) <<< 10) + n * sign_extend(strip_reg[s][3], 21)
        + 383 * sign_extend(strip_reg[s][5], 21);
    return y >>> 18;
  endfunction

  task automatic send_setup(input int s, input int first = 0);
    int addresses [14] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 13, 14, 15};
    for (int a = first; a < 14; a++)
      send_word(config_word(8'(addresses[a]), strip_reg[s][addresses[a]]));
    send_word(grid_word(8'd0, 9'd256));
    repeat (256) send_word(64'h0);
  endtask

  task automatic send_strip(input int s);
    send_word(strip_word(24'(strip_frames[s])));
    strip_newest[s] = -1;
  endtask

  task automatic send_rows(input int s, input longint first, input longint last);
    for (longint y = first; y <= last && !ingest_abort; y++) begin
      send_word(row_word());
      for (int k = 0; k < (strip_reg[s][9] & 32'h7F); k++)
        send_word(bitmap_word(strip_seed[s], y, k));
      if (!ingest_abort)
        strip_newest[s] = y;
    end
  endtask

  // Full set-up of a bench strip, rows included, then time for the row writes
  task automatic load_strip(input int s);
    send_setup(s);
    send_strip(s);
    send_rows(s, 0, strip_last_row(s));
    wait_cycles(64);
  endtask

  // Wait until the expected beats have arrived, then for stray ones
  task automatic wait_beats(input longint count, input longint limit_cycles);
    longint start;
    start = cycle;
    while (beats_seen < count && cycle - start < limit_cycles)
      next_cycle();
    if (beats_seen < count)
      fail($sformatf("only %0d of %0d beats arrived within %0d cycles", beats_seen, count, limit_cycles));
  endtask

  task automatic wait_frames_done(input longint settle);
    wait_beats(longint'(exp_count) * FRAME_BEATS, longint'(exp_count) * FRAME_BEATS * 8 + 20000);
    wait_cycles(settle);
    if (beats_seen != longint'(exp_count) * FRAME_BEATS)
      fail($sformatf("%0d beats seen, expected %0d", beats_seen, longint'(exp_count) * FRAME_BEATS));
  endtask

  // Reset of the clk domain, asserted at a random phase
  task automatic pulse_rst(input int length_cycles);
    #((clk_period / 16.0) * (rand32() % 8));
    rst_n = 1'b0;
    #(clk_period * length_cycles);
    rst_n = 1'b1;
    clear_expectations();
  endtask

  // Frame formatter: always ready, or ready at random with long stalls
  bit ready_random = 1'b0;
  int ready_low_percent = 30;
  int stall_left = 0;

  always @(posedge clk) begin
    #1;
    if (!ready_random) begin
      frame_ready = 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      frame_ready = 1'b0;
    end else if (rand32() % 1500 == 0) begin
      stall_left = 200 + int'(rand32() % 1000);
      frame_ready = 1'b0;
    end else begin
      frame_ready = (rand32() % 100) >= ready_low_percent;
    end
  end

  // ---------------------------------------------------------------------------
  // Test port host: tck is free-running, tms and tdi change at its falling edge

  typedef enum logic [3:0] {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;
  logic [3:0] tap_ir_shift = 4'b0001;
  logic [3:0] tap_instruction = IR_IDCODE;
  bit tap_reset_seen = 1'b0;
  bit tap_fresh = 1'b1;
  logic host_start_shift = 1'b0;
  logic host_start_level = 1'b0;
  int host_start_rises = 0;
  int host_start_rises_at_reset = 0;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms);
    case (state)
      TLR:       return tms ? TLR : RTI;
      RTI:       return tms ? SEL_DR : RTI;
      SEL_DR:    return tms ? SEL_IR : CAP_DR;
      CAP_DR:    return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:  return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:  return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:  return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:  return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SEL_DR : RTI;
      SEL_IR:    return tms ? TLR : CAP_IR;
      CAP_IR:    return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:  return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:  return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:  return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:  return tms ? UPDATE_IR : SHIFT_IR;
      default:   return tms ? SEL_DR : RTI;
    endcase
  endfunction

  // Follow the controller, the instruction it holds and the start level written through BIST_CTRL
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TLR;
      tap_fresh <= 1'b1;
      tap_instruction <= IR_IDCODE;
      host_start_level <= 1'b0;
    end else begin
      tap_state <= tap_next(tap_state, tap_tms);
      tap_fresh <= 1'b0;
      case (tap_state)
        TLR: begin
          tap_instruction <= IR_IDCODE;
          host_start_level <= 1'b0;
        end
        CAP_IR:    tap_ir_shift <= 4'b0001;
        SHIFT_IR:  tap_ir_shift <= {tap_tdi, tap_ir_shift[3:1]};
        UPDATE_IR: tap_instruction <= tap_ir_shift;
        CAP_DR:    if (tap_instruction == IR_BIST_CTRL) host_start_shift <= host_start_level;
        SHIFT_DR:  if (tap_instruction == IR_BIST_CTRL) host_start_shift <= tap_tdi;
        UPDATE_DR: if (tap_instruction == IR_BIST_CTRL) begin
          host_start_level <= host_start_shift;
          if (host_start_shift && !host_start_level && rst_n)
            host_start_rises <= host_start_rises + 1;
        end
        default:   ;
      endcase
    end
  end

  // Note the rises of the start level at rst_n
  // Every register here has a single driver. A flag cleared here and set in
  // the follower drew Verilator's MULTIDRIVEN warning and ran the bench up to
  // three times slower.
  always @(negedge rst_n)
    host_start_rises_at_reset = host_start_rises;

  // tap_tdo is 0 outside the shift states and never unknown once trst_n has acted
  always @(negedge tck) begin
    if (!trst_n)
      tap_reset_seen = 1'b1;
    if (tap_reset_seen) begin
      if ($isunknown(tap_tdo))
        fail("tap_tdo is unknown");
      else if (trst_n && !tap_fresh && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tap_tdo !== 1'b0)
        fail($sformatf("tap_tdo is 1 in TAP state %s", tap_state.name()));
    end
  end

  longint ready_count_at_update = 0;
  longint ready_count_at_capture = 0;

  // Sample tdo, then drive tms and tdi for the next rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    tdo = tap_tdo;
    tap_tms = tms;
    tap_tdi = tdi;
    @(negedge tck);
  endtask

  task automatic tap_idle(input int count);
    logic unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_to_idle();
    logic unused;
    @(negedge tck);
    if (tap_state == TLR)
      tap_step(1'b0, 1'b0, unused);
    if (tap_state != RTI)
      fail($sformatf("test port host lost step: TAP in %s", tap_state.name()));
  endtask

  task automatic tap_reset_by_tms();
    logic unused;
    @(negedge tck);
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // One IR or DR scan from Run-Test/Idle, optionally through Pause after pause_at bits
  task automatic tap_shift(input bit ir, input int width, input logic [63:0] data_in, input int pause_at,
                           output logic [63:0] data_out);
    logic bit_out;
    bit leave;
    tap_to_idle();
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    if (ir)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < width; i++) begin
      if (ir && i == width - 1)
        ready_count_at_update = in_ready_high;
      leave = i == width - 1 || i == pause_at - 1;
      tap_step(leave, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (leave && i != width - 1) begin
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
      end
    end
    if (!ir)
      ready_count_at_capture = in_ready_high;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // Capture, then straight to Exit1 and Update with no shift
  task automatic tap_skip_shift(input bit ir);
    logic unused;
    tap_to_idle();
    tap_step(1'b1, 1'b0, unused);
    if (ir)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, {60'h0, code}, 0, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("Capture-IR gave %b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_dr(input int width, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_shift(1'b0, width, data_in, 0, data_out);
  endtask

  task automatic check_idcode(input string when);
    logic [63:0] value;
    tap_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s is %h, expected %h", when, value[31:0], IDCODE_VALUE));
    else
      note($sformatf("IDCODE %s reads %h", when, value[31:0]));
  endtask

  // Snapshot read: load the instruction, wait 10 tck, rescan while bit 0 is 0
  task automatic read_status(input logic [3:0] code, output logic [63:0] value);
    int width;
    width = code == IR_BIST_STATUS ? BIST_STATUS_BITS : BLOCK_STATUS_BITS;
    tap_ir(code);
    tap_idle(10);
    tap_dr(width, 64'h0, value);
    for (int retry = 0; retry < 4 && value[0] !== 1'b1; retry++) begin
      tap_idle(4);
      tap_dr(width, 64'h0, value);
    end
    if (value[0] !== 1'b1)
      fail($sformatf("status register %b never became valid: %h", code, value));
    if ($isunknown(value & ((64'h1 << width) - 1)))
      fail($sformatf("status register %b holds unknown bits: %h", code, value));
  endtask

  task automatic read_block_status(output longint misses, output longint step_errors, output longint packet_errors);
    logic [63:0] value;
    read_status(IR_BLOCK_STATUS, value);
    misses = value[24:1];
    step_errors = value[32:25];
    packet_errors = value[40:33];
    note($sformatf("BLOCK_STATUS misses %0d, step errors %0d, packet errors %0d", misses, step_errors, packet_errors));
  endtask

  function automatic longint saturate(input longint value, input int width);
    longint top;
    top = (longint'(1) << width) - 1;
    return value > top ? top : value;
  endfunction

  task automatic check_block_status(input longint misses, input longint step_errors, input longint packet_errors);
    longint got_misses, got_steps, got_packets;
    read_block_status(got_misses, got_steps, got_packets);
    check_value("miss counter", got_misses, saturate(misses, 24));
    check_value("step error counter", got_steps, saturate(step_errors, 8));
    check_value("packet error counter", got_packets, saturate(packet_errors, 8));
  endtask

  task automatic bist_start_level(input logic level);
    logic [63:0] captured;
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, {63'h0, level}, captured);
  endtask

  function automatic string bist_text(input logic [63:0] status);
    return $sformatf("valid %b running %b done %b pass %b stale %b fail %05h cycles %0d level %b",
                     status[0], status[1], status[2], status[3], status[4], status[24:5], status[40:25], status[41]);
  endfunction

  // Poll until a run has finished; in_ready must stay low between two snapshots of one run
  task automatic wait_bist_done(input bit check_ready, output logic [63:0] status);
    bit was_running;
    longint since_capture;
    was_running = 1'b0;
    since_capture = 0;
    check_ready_window = check_ready;
    for (int poll = 0; poll < 400; poll++) begin
      read_status(IR_BIST_STATUS, status);
      if (check_ready && was_running && status[1] && ready_count_at_update != since_capture)
        fail("in_ready was high while BIST was running");
      was_running = status[1];
      since_capture = ready_count_at_capture;
      if (poll % 8 == 0)
        note($sformatf("BIST_STATUS %s", bist_text(status)));
      if (status[2] && !status[1])
        break;
    end
    check_ready_window = 1'b0;
    note($sformatf("BIST_STATUS %s", bist_text(status)));
    if (!(status[2] && !status[1]))
      fail("BIST run did not finish");
  endtask

  task automatic wait_bist_running(output logic [63:0] status);
    for (int poll = 0; poll < 100; poll++) begin
      read_status(IR_BIST_STATUS, status);
      if (status[1])
        break;
    end
    if (!status[1])
      fail($sformatf("BIST run did not start: %s", bist_text(status)));
  endtask

  // ---------------------------------------------------------------------------
  // Reference-model cases

  task automatic load_case(input string name, output bit ok);
    string dir;
    int fd;
    if (lanes_model != 64)
      name = $sformatf("%s_l%0d", name, lanes_model);
    dir = {"tests/cases/", name, "/"};
    ok = 1'b1;
    foreach (expect_mem[i])
      expect_mem[i] = '0;
    for (int i = 0; i < MAX_SCRIPT; i++)
      script_mem[i] = EMPTY_ITEM;
    fd = $fopen({dir, "script.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: %sscript.hex is missing", name, dir));
      ok = 1'b0;
      return;
    end
    $fclose(fd);
    fd = $fopen({dir, "expect.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: %sexpect.hex is missing", name, dir));
      ok = 1'b0;
      return;
    end
    $fclose(fd);
    $readmemh({dir, "script.hex"}, script_mem);
    $readmemh({dir, "expect.hex"}, expect_mem);
    case_frames = expect_mem[0];
    case_beats = expect_mem[1];
    case_misses = expect_mem[2];
    case_step_errors = expect_mem[3];
    case_packet_errors = expect_mem[4];
    if (case_beats != case_frames * FRAME_BEATS || case_beats > MAX_BEATS) begin
      fail($sformatf("case %s: %0d frames and %0d beats do not fit the bench", name, case_frames, case_beats));
      ok = 1'b0;
      return;
    end
    if (case_beats > 0) begin
      fd = $fopen({dir, "frames.hex"}, "r");
      if (fd == 0) begin
        fail($sformatf("case %s: %sframes.hex is missing", name, dir));
        ok = 1'b0;
        return;
      end
      $fclose(fd);
      $readmemh({dir, "frames.hex"}, frames_mem, 0, int'(case_beats) - 1);
    end
    note($sformatf("case %s: %0d frames, %0d misses, %0d step errors, %0d packet errors expected",
                   name, case_frames, case_misses, case_step_errors, case_packet_errors));
  endtask

  // Hold a step until the given number of beats has arrived
  task automatic wait_for_beats(input longint count);
    longint last_progress, last_beats;
    last_progress = cycle;
    last_beats = beats_seen;
    while (beats_seen < count) begin
      next_cycle();
      if (beats_seen != last_beats) begin
        last_beats = beats_seen;
        last_progress = cycle;
      end else if (cycle - last_progress > 100000) begin
        fail($sformatf("no beat for 100,000 cycles while waiting for beat %0d (%0d seen)", count, beats_seen));
        words_stuck++;
        return;
      end
    end
  endtask

  task automatic run_script(input string name);
    logic [3:0] op;
    logic [63:0] arg;
    int index;
    words_stuck = 0;
    for (index = 0; index < MAX_SCRIPT && words_stuck == 0; index++) begin
      op = script_mem[index][67:64];
      arg = script_mem[index][63:0];
      if (op == 4'hF)
        break;
      case (op)
        4'h0: send_word(arg);
        4'h1: begin
          wait_for_beats(arg[31:0]);
          strobe(1);
        end
        4'h2: begin
          wait_for_beats(arg[47:16]);
          if (arg[15:0] > 0)
            strobe(int'(arg[15:0]));
        end
        4'h3: wait_cycles(arg[31:0]);
        default: begin
          fail($sformatf("case %s: item %0d has unknown operation %h", name, index, op));
          return;
        end
      endcase
      if (index % 20000 == 0 && index > 0)
        note($sformatf("case %s: item %0d, %0d beats so far", name, index, beats_seen));
    end
    if (index >= MAX_SCRIPT)
      fail($sformatf("case %s: script has no end item", name));
  endtask

  // Run one case from reset and compare every beat and counter
  task automatic run_case(input string name);
    bit ok;
    load_case(name, ok);
    if (!ok)
      return;
    pulse_rst(8);
    case_mode = 1'b1;
    wait_cycles(4);
    note($sformatf("case %s: driving the script", name));
    run_script(name);
    wait_beats(case_beats, case_beats * 8 + 40000);
    wait_cycles(3000);
    if (beats_seen != case_beats)
      fail($sformatf("case %s: %0d beats seen, expected %0d", name, beats_seen, case_beats));
    if (errors == 0)
      note($sformatf("case %s: all %0d beats match", name, beats_seen));
    check_block_status(case_misses, case_step_errors, case_packet_errors);
    case_mode = 1'b0;
  endtask

  function automatic string word_list_item(input string list, input int index);
    int count, start;
    count = 0;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        if (count == index)
          return list.substr(start, i - 1);
        count++;
        start = i + 1;
      end
    end
    return "";
  endfunction

  // LANES from the beat spacing of one bench frame: a beat leaves every 64/LANES cycles
  task automatic probe_lanes();
    int strip;
    if ($test$plusargs("lanes="))
      return;
    strip = MAX_STRIPS - 1;
    define_strip(strip, 2, 1, 0, 1 << 14, 0, 16, 1, 61);
    pulse_rst(4);
    next_cycle();
    load_strip(strip);
    min_beat_spacing = 1000000;
    expect_frame(strip, 0);
    strobe(1);
    wait_frames_done(100);
    if (min_beat_spacing == 1 || min_beat_spacing == 2 || min_beat_spacing == 4)
      lanes_model = 64 / int'(min_beat_spacing);
    else
      fail($sformatf("beats leave every %0d cycles within a frame, which fits no lane count", min_beat_spacing));
    note($sformatf("beats every %0d cycles, so the cases for %0d lanes are used", min_beat_spacing, lanes_model));
  endtask

  task automatic run_cases(input string default_list);
    string list, name;
    probe_lanes();
    if (!$value$plusargs("case=%s", list))
      list = default_list;
    for (int i = 0; ; i++) begin
      name = word_list_item(list, i);
      if (name == "")
        break;
      run_case(name);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // Sustained frame period from the workload, lanes, and the idle segment latency
  task automatic report_throughput();
    longint intervals [0:MAX_FRAMES-1];
    longint count, sum, swap, median, frames, lanes, frame_cycles, spacing_lanes;
    bit sustained;
    frames = beats_seen / FRAME_BEATS;
    count = 0;
    for (longint f = 0; f + 1 < frames && f + 1 < MAX_FRAMES; f++) begin
      sustained = 1'b0;
      for (longint k = 0; k < strobes_seen && k < MAX_STROBES; k++)
        if (strobe_edge[k] >= frame_first_edge[f] && strobe_edge[k] <= frame_last_edge[f])
          sustained = 1'b1;
      if (sustained) begin
        intervals[count] = frame_first_edge[f + 1] - frame_first_edge[f];
        count++;
      end
    end
    if (count == 0) begin
      fail("workload has no frame that started while the previous one was sent");
      return;
    end
    for (longint i = 1; i < count; i++)
      for (longint j = i; j > 0 && intervals[j - 1] > intervals[j]; j--) begin
        swap = intervals[j];
        intervals[j] = intervals[j - 1];
        intervals[j - 1] = swap;
      end
    median = intervals[count / 2];
    sum = 0;
    frames = 0;
    for (longint i = 0; i < count; i++)
      if (intervals[i] * 2 <= median * 3) begin
        sum += intervals[i];
        frames++;
      end
    frame_cycles = (sum + frames - 1) / frames;
    note($sformatf("%0d sustained frame intervals, median %0d, mean %0d cycles", frames, median, frame_cycles));
    $display("FIGURE frame_cycles %0d", frame_cycles);

    // LANES from the frame period: the nominal period 98,304 / LANES nearest below it
    lanes = 0;
    if (frame_cycles >= 98304 / 16)
      lanes = 16;
    else if (frame_cycles >= 98304 / 32)
      lanes = 32;
    else if (frame_cycles >= 98304 / 64)
      lanes = 64;
    if (lanes == 0) begin
      fail($sformatf("frame period %0d is below the 1,536 cycles possible at 64 lanes", frame_cycles));
      return;
    end
    $display("FIGURE lanes %0d", lanes);
    spacing_lanes = min_beat_spacing > 0 ? 64 / min_beat_spacing : 0;
    if (spacing_lanes != lanes)
      fail($sformatf("beats leave every %0d cycles within a frame, which is not %0d lanes",
                     min_beat_spacing, lanes));
    if (lanes != lanes_model)
      fail($sformatf("the frame period gives %0d lanes, the beat spacing or +lanes %0d", lanes, lanes_model));
  endtask

  task automatic measure_latency();
    longint strobe_at, expected, latency;
    clear_expectations();
    define_strip(0, 0, 0, 1 << 18, 1 << 14, 0, 16, 1, 71);
    pulse_rst(4);
    wait_cycles(2);
    load_strip(0);
    expect_frame(0, 0);
    strobe(1);
    strobe_at = last_strobe_edge;
    wait_frames_done(200);
    latency = frame_first_edge[0] - strobe_at - 5;
    expected = lanes_model == 64 ? 7 : lanes_model == 32 ? 8 : 10;
    note($sformatf("first beat %0d cycles after the strobe", frame_first_edge[0] - strobe_at));
    $display("FIGURE segment_latency %0d", latency);
    if (latency != expected)
      fail($sformatf("segment latency is %0d cycles, the specification gives %0d at %0d lanes",
                     latency, expected, lanes_model));
    check_block_status(expected_misses, 0, 0);
  endtask

  task automatic test_workload();
    string name;
    bit ok;
    if (!$value$plusargs("case=%s", name))
      name = "workload";
    probe_lanes();
    load_case(name, ok);
    if (!ok)
      return;
    pulse_rst(4);
    next_cycle();
    case_mode = 1'b1;
    strobes_seen = 0;
    min_beat_spacing = 1000000;
    $display("FIGURE workload_start_ns %0d", $time);
    note($sformatf("case %s: driving the script", name));
    run_script(name);
    wait_beats(case_beats, case_beats * 8 + 40000);
    $display("FIGURE workload_end_ns %0d", $time);
    wait_cycles(3000);
    if (beats_seen != case_beats)
      fail($sformatf("case %s: %0d beats seen, expected %0d", name, beats_seen, case_beats));
    check_block_status(case_misses, case_step_errors, case_packet_errors);
    report_throughput();
    case_mode = 1'b0;
    measure_latency();
  endtask

  // Test port registers, then one BIST run on good memories
  task automatic test_bist();
    logic [63:0] value, status, again;
    longint first_cycles;

    // Check BYPASS and every unused instruction code
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_BIST_CTRL || code == IR_BIST_STATUS || code == IR_BLOCK_STATUS)
        continue;
      tap_ir(4'(code));
      tap_dr(9, 64'h1A5 ^ code, value);
      if (value[8:0] !== {8'hA5 ^ 8'(code), 1'b0})
        fail($sformatf("code %b does not act as BYPASS: shifted %b", code[3:0], value[8:0]));
    end
    note("BYPASS checked on all twelve unused codes");

    // Check IDCODE after a reset by tms and through Pause-DR and Pause-IR
    tap_reset_by_tms();
    check_idcode("after five tms high");
    tap_shift(1'b0, 32, 64'h0, 13, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE through Pause-DR is %h", value[31:0]));
    tap_shift(1'b1, 4, {60'h0, IR_BYPASS}, 2, value);
    if (value[3:0] !== 4'b0001)
      fail($sformatf("Capture-IR through Pause-IR gave %b", value[3:0]));
    tap_dr(3, 64'h3, value);
    if (value[2:0] !== 3'b110)
      fail("an IR scan through Pause-IR did not load BYPASS");
    tap_ir(IR_IDCODE);
    check_idcode("after IR scan");

    // Update-IR with no shift loads the captured 0001
    tap_ir(IR_BYPASS);
    tap_skip_shift(1'b1);
    check_idcode("after an IR scan with no shift");

    // Check the start level register
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 64'h0, value);
    if (value[0] !== 1'b0)
      fail("BIST_CTRL does not capture 0 after trst_n");
    read_status(IR_BIST_STATUS, status);
    note($sformatf("BIST_STATUS before the run: %s", bist_text(status)));
    if (status[4:1] !== 4'b0000 || status[41] !== 1'b0)
      fail("BIST_STATUS is not idle after reset");

    // Run and read back; a DR scan with no shift writes back the captured level
    bist_start_level(1'b1);
    tap_skip_shift(1'b0);
    tap_dr(1, 64'h1, value);
    if (value[0] !== 1'b1)
      fail("BIST_CTRL does not capture its own value 1");
    wait_bist_running(status);

    // Scan BIST_STATUS again without Update-IR: the snapshot must not move
    tap_idle(40);
    tap_dr(BIST_STATUS_BITS, 64'h0, again);
    if (again[BIST_STATUS_BITS-1:0] !== status[BIST_STATUS_BITS-1:0])
      fail($sformatf("BIST_STATUS changed between two DR scans of one snapshot: %s, then %s",
                     bist_text(status), bist_text(again)));
    else
      note("a second DR scan returns the same BIST_STATUS snapshot");
    strobe(3);
    wait_bist_done(1'b1, status);
    if (status[3] !== 1'b1 || status[24:5] !== 20'h0)
      fail($sformatf("BIST failed on good memories: %s", bist_text(status)));
    if (status[41] !== 1'b1 || status[4] !== 1'b0)
      fail($sformatf("start level or stale flag wrong after a run: %s", bist_text(status)));
    if (status[40:25] < BIST_MIN_CYCLES || status[40:25] >= BIST_MAX_CYCLES)
      fail($sformatf("BIST took %0d cycles, outside %0d to %0d", status[40:25], BIST_MIN_CYCLES, BIST_MAX_CYCLES));
    $display("FIGURE bist_cycles %0d", status[40:25]);
    first_cycles = status[40:25];

    // Steps during and after the run find no strip
    strobe(1);
    wait_cycles(8);
    check_block_status(0, 4, 0);

    // Start level left at 1: no second run
    wait_cycles(200);
    read_status(IR_BIST_STATUS, status);
    if (status[1] !== 1'b0 || status[2] !== 1'b1)
      fail($sformatf("a second run started without a new rising start level: %s", bist_text(status)));
    bist_start_level(1'b0);

    // Request a second run in mid-row with the block idle; it must wait for the end of the packet
    note("second BIST run requested in mid-row");
    define_strip(0, 0, 0, 1 << 14, 1 << 14, 0, 16, 1, 81);
    send_setup(0);
    send_strip(0);
    send_word(row_word());
    for (int k = 0; k < 5; k++)
      send_word(bitmap_word(strip_seed[0], 0, k));
    bist_start_level(1'b1);
    wait_cycles(BIST_MIN_CYCLES + 2000);
    read_status(IR_BIST_STATUS, status);
    note($sformatf("BIST_STATUS with the row unfinished: %s", bist_text(status)));
    if (status[1] !== 1'b1)
      fail($sformatf("BIST run did not wait for the end of the ingest packet: %s", bist_text(status)));

    // Finish the row; the run then starts and takes as long as the first
    for (int k = 5; k < 16; k++)
      send_word(bitmap_word(strip_seed[0], 0, k));
    wait_bist_done(1'b1, status);
    if (status[3] !== 1'b1 || status[24:5] !== 20'h0)
      fail($sformatf("second BIST run failed on good memories: %s", bist_text(status)));
    check_value("cycles of the second BIST run", status[40:25], first_cycles);
    bist_start_level(1'b0);
  endtask

  // Fail bits of the memories named by +sram_fault
  task automatic fault_mask(input string list, output logic [19:0] mask, output bit ok);
    string entry, name;
    int colon, p, b;
    mask = '0;
    ok = 1'b1;
    for (int i = 0; ; i++) begin
      entry = word_list_item(list, i);
      if (entry == "")
        break;
      colon = -1;
      for (int c = 0; c < entry.len(); c++)
        if (colon < 0 && entry.getc(c) == ":")
          colon = c;
      name = colon > 0 ? entry.substr(0, colon - 1) : entry;
      if (name.len() == 17 && name.substr(0, 7) == "u_gather" && name.substr(9, 15) == ".u_bank") begin
        p = name.getc(8) - "0";
        b = name.getc(16) - "0";
        if (p < 0 || p > 3 || b < 0 || b > 3)
          ok = 1'b0;
        else
          mask[4 * p + b] = 1'b1;
      end else if (name.len() == 12 && name.substr(0, 10) == "u_warp_bank") begin
        b = name.getc(11) - "0";
        if (b < 0 || b > 3)
          ok = 1'b0;
        else
          mask[16 + b] = 1'b1;
      end else begin
        ok = 1'b0;
      end
      if (!ok)
        fail($sformatf("+sram_fault names no memory of the block: %s", name));
    end
  endtask

  task automatic test_bist_fault();
    string list;
    logic [19:0] mask;
    logic [63:0] status;
    bit ok;
    if (!$value$plusargs("sram_fault=%s", list)) begin
      fail("bist_fault needs +sram_fault=MEMORY:ADDRESS:BIT:VALUE,...");
      return;
    end
    fault_mask(list, mask, ok);
    if (!ok)
      return;
    note($sformatf("faults injected in %s, expected fail bits %05h", list, mask));
    bist_start_level(1'b1);
    wait_bist_done(1'b1, status);
    if (status[24:5] !== mask)
      fail($sformatf("fail bits %05h, expected exactly %05h", status[24:5], mask));
    else
      note($sformatf("fail bits %05h name exactly the faulty memories", status[24:5]));
    if (status[3] !== 1'b0)
      fail("BIST reports pass with faulty memories");
    if (status[40:25] < BIST_MIN_CYCLES || status[40:25] >= BIST_MAX_CYCLES)
      fail($sformatf("BIST took %0d cycles", status[40:25]));
  endtask

  // A case with the formatter stalling: every beat still arrives once and in order
  task automatic test_backpressure();
    ready_random = 1'b1;
    note($sformatf("frame_ready low %0d%% of cycles, with stalls of 200 to 1,200 cycles", ready_low_percent));
    run_cases("limit_ring");
    ready_random = 1'b0;
    strobe_sweep();
  endtask

  // Strobes in each cycle around the last segment of a frame
  // Each strobe comes at a different offset from the cycle in which the
  // previous frame's last segment base is registered, so that one of them
  // meets the end of the frame's issue. The strip starts two rows above the
  // bitmap, which clamps the first segments to grid row 0 and makes their
  // upper lanes miss.
  task automatic strobe_sweep();
    int s;
    longint spacing, latency, target;
    s = MAX_STRIPS - 5;
    latency = lanes_model == 64 ? 7 : lanes_model == 32 ? 8 : 10;
    define_strip(s, 0, -2, 1 << 14, 1 << 14, 0, 4, 24, 94);
    pulse_rst(4);
    next_cycle();
    note("strobes from 10 cycles before to 10 cycles after the end of a frame's issue");
    load_strip(s);
    spacing = 64 / lanes_model;
    expect_frame(s, 0);
    strobe(1);
    for (int trial = 0; trial < 21; trial++) begin
      wait_beats(longint'(trial) * FRAME_BEATS + 1, 20000);
      target = frame_first_edge[trial] - latency + spacing * (FRAME_BEATS - 1) + trial - 10;
      while (cycle < target)
        next_cycle();
      expect_frame(s, trial + 1);
      strobe(1);
    end
    wait_frames_done(100);
    check_block_status(expected_misses, 0, 0);
  endtask

  // The model's error cases, then the 8-bit counters at saturation
  task automatic test_errors();
    run_cases("error_headers,error_steps,error_strip");
    pulse_rst(4);
    next_cycle();
    check_snapshot_held();
    pulse_rst(4);
    next_cycle();
    note("300 malformed headers and 300 steps with no strip");
    repeat (300)
      send_word(64'hC300_0000_0000_0000);
    strobe(300);
    wait_cycles(8);
    check_block_status(0, 300, 300);
  endtask

  // A snapshot is taken at Update-IR only, so a second DR scan returns the same counters
  task automatic check_snapshot_held();
    logic [63:0] first, again;
    note("BLOCK_STATUS snapshot held across DR scans");
    repeat (5)
      send_word(64'hC300_0000_0000_0000);
    strobe(5);
    wait_cycles(8);
    read_status(IR_BLOCK_STATUS, first);
    repeat (3)
      send_word(64'hC300_0000_0000_0000);
    strobe(4);
    wait_cycles(8);
    tap_idle(10);
    tap_dr(BLOCK_STATUS_BITS, 64'h0, again);
    if (again[BLOCK_STATUS_BITS-1:0] !== first[BLOCK_STATUS_BITS-1:0])
      fail($sformatf("BLOCK_STATUS changed between two DR scans of one snapshot: %h, then %h",
                     first[BLOCK_STATUS_BITS-1:0], again[BLOCK_STATUS_BITS-1:0]));
    else
      note("a second DR scan returns the same BLOCK_STATUS snapshot");
    check_block_status(0, 9, 8);
  endtask

  // The model's limit cases, then the ring after a strip change and a frame with every lane missing
  task automatic test_limits();
    int far, near, empty;
    run_cases("limit_span,limit_beyond,limit_tilt,limit_steep,limit_stretch,limit_scale,limit_withheld,limit_ring,limit_deep");

    // A strip whose frame reads rows 300 to 324, one word a row
    far = MAX_STRIPS - 2;
    near = MAX_STRIPS - 3;
    empty = MAX_STRIPS - 4;
    define_strip(far, 0, 300, 0, 1 << 14, 0, 1, 1, 91);
    define_strip(near, 0, 0, 0, 1 << 18, 0, 4, 1, 92);
    define_strip(empty, 0, 0, 0, 1 << 18, 0, 16, 1, 93);
    pulse_rst(4);
    next_cycle();
    note("frame on rows 300 to 324, then a strip whose rows 408 and 409 must wait");
    load_strip(far);
    expect_frame(far, 0);
    strobe(1);
    wait_frames_done(100);

    // Ylow restarts at 0 with the new strip, so rows 408 and 409 stay staged and rows 0 and 1 stay resident
    send_setup(near);
    send_strip(near);
    send_rows(near, 0, 409);
    strip_newest[near] = 407;
    wait_cycles(64);
    expect_frame(near, 0);
    strobe(1);
    wait_frames_done(100);
    check_block_status(expected_misses, 0, 0);

    // No row sent: every lane misses
    note("frame with no row resident");
    pulse_rst(4);
    next_cycle();
    send_setup(empty);
    send_strip(empty);
    wait_cycles(64);
    expect_frame(empty, 0);
    strobe(1);
    wait_frames_done(100);
    check_value("expected misses with no row", expected_misses, FRAME_BEATS * 256);
    check_block_status(expected_misses, 0, 0);

    // Check the rows ahead of a STRIP here, because the sign-off command allows no thirteenth run
    test_strip_rows();
  endtask

  // ---------------------------------------------------------------------------
  // Rows that no strip will write, ahead of the next STRIP

  // A word offered for this many cycles ends the feed
  // A row that waits for the frames before it is taken within two frames,
  // which take 12,288 cycles at 16 lanes.
  localparam int FEED_LIMIT = 40000;

  bit feed_watched = 1'b0;
  bit feed_stalled = 1'b0;
  int feed_wait = 0;
  int feed_strip = 0;
  longint feed_words = 0;
  string feed_stage = "";

  // Watch the word on the bus
  always @(negedge clk) begin
    if (!feed_watched || !rst_n || !in_valid || in_ready === 1'b1) begin
      feed_wait = 0;
    end else if (!feed_stalled) begin
      feed_wait++;
      if (feed_wait >= FEED_LIMIT) begin
        fail($sformatf("%s: word %h waited %0d cycles for in_ready, %0d words into the feed, %s",
                       feed_stage, in_data, feed_wait, words_seen - feed_words,
                       strip_newest[feed_strip] < 0 ? "before any row of the strip"
                       : $sformatf("after row %0d of the strip", strip_newest[feed_strip])));
        feed_stalled = 1'b1;
        ingest_abort = 1'b1;
      end
    end
  end

  task automatic feed_begin(input string stage, input int s);
    feed_stage = stage;
    feed_strip = s;
    feed_words = words_seen;
    note(stage);
  endtask

  // Clear a stalled feed and reset the block
  task automatic feed_restart();
    feed_stalled = 1'b0;
    ingest_abort = 1'b0;
    pulse_rst(4);
    next_cycle();
  endtask

  // Last row that frame n of a bench strip reads, with a tilt of either sign
  function automatic longint frame_last_row(input int s, input longint n);
    longint y, tilt;
    tilt = sign_extend(strip_reg[s][7], 21);
    y = (sign_extend(strip_reg[s][1], 24) <<< 10) + n * sign_extend(strip_reg[s][3], 21)
        + 383 * sign_extend(strip_reg[s][5], 21) + (tilt > 0 ? 1023 * tilt : 0);
    return y >>> 18;
  endfunction

  task automatic test_strip_rows();
    probe_lanes();
    feed_watched = 1'b1;
    rows_past_strip();
    rows_before_strip();
    feed_watched = 1'b0;
    ingest_abort = 1'b0;
  endtask

  // Rows of a strip that only dropped frames would read, then the next STRIP
  // Strip A steps 2 rows a strobe with 0.98 rows a mirror row and a tilt of
  // 1/256. Its 24 strobes come in consecutive cycles, so frames 0 and 1 are
  // made and the other 22 strobes are step errors. Rows 408 and 409 fit
  // after frame 1 and rows 410 and 411 stay staged. The host sends every
  // row that the 24 frames would read, so the rows after 411 must be taken
  // and dropped once A has finished, and STRIP B behind them taken. B's
  // frames start at row 0, so rows of A still staged at the STRIP would
  // show in them: the partitions would write those before B's rows 0 and 1.
  task automatic rows_past_strip();
    int a, b;
    longint last_a;
    a = 2;
    b = 3;
    define_strip(a, 0, 0, 2 << 18, 256901, 0, 16, 24, 121);
    strip_reg[a][7] = 32'h400;
    define_strip(b, 5, 0, 1 << 18, 1 << 18, 0, 17, 2, 122);
    last_a = frame_last_row(a, 23);
    feed_restart();

    feed_begin("strip A of 24 frames and its rows 0 to 407", a);
    send_setup(a);
    send_strip(a);
    send_rows(a, 0, 407);
    if (feed_stalled)
      return;
    wait_cycles(64);
    expect_frame(a, 0);
    expect_frame(a, 1);
    strobe(24);

    // Send the rest of A, then B, with in_valid high throughout
    feed_begin($sformatf("rows 408 to %0d of strip A, then the set-up and STRIP of strip B", last_a), a);
    send_rows(a, 408, last_a);
    send_setup(b);
    send_strip(b);
    if (feed_stalled) begin
      wait_frames_done(100);
      return;
    end
    note($sformatf("STRIP B taken after %0d beats of strip A", beats_seen));

    feed_begin("rows of strip B", b);
    send_rows(b, 0, frame_last_row(b, 1));
    if (feed_stalled)
      return;
    wait_cycles(64);
    expect_frame(b, 0);
    expect_frame(b, 1);
    strobe(2);
    wait_frames_done(100);
    check_block_status(expected_misses, 22, 0);
  endtask

  // ROW packets between rst_n and the first STRIP
  // Until a STRIP the working ROW_WORDS is its reset value 1, so each of
  // these packets is a header and one word, whatever the CONFIG before it
  // wrote. Two are staged, the other three must be dropped, and none may
  // reach the strip that follows. Their words would be malformed headers
  // if they were parsed as such.
  task automatic rows_before_strip();
    int c;
    c = 4;
    define_strip(c, 2, 1, 1 << 18, 1 << 18, 0, 17, 2, 123);
    feed_restart();

    feed_begin("five ROW packets of one word after rst_n, then the set-up and STRIP of strip C", c);
    for (int y = 0; y < 5 && !feed_stalled; y++) begin
      send_word(row_word());
      send_word(bitmap_word(strip_seed[c] + 1, y, 0));
      if (y == 1)
        send_setup(c);
    end
    send_strip(c);
    if (feed_stalled)
      return;
    feed_begin("rows of strip C", c);
    send_rows(c, 0, frame_last_row(c, 1));
    if (feed_stalled)
      return;
    wait_cycles(64);
    expect_frame(c, 0);
    expect_frame(c, 1);
    strobe(2);
    wait_frames_done(100);
    check_block_status(expected_misses, 0, 0);
  endtask

  // Reset of the clk domain in mid-packet, mid-frame and at minimum length
  task automatic test_resets();
    logic [63:0] status;

    define_strip(0, 0, 0, 1 << 16, 1 << 14, 0, 16, 2, 41);
    define_strip(1, 7, 3, 1 << 16, 1 << 14, 1, 16, 2, 42);

    // Reset while a row is half sent, then start again with a header
    note("rst_n in mid-packet");
    fork
      begin
        send_setup(0);
        send_strip(0);
        send_rows(0, 0, strip_last_row(0));
      end
      begin
        wait (words_seen >= 14 + 257 + 1 + 17 * 10 + 7);
        ingest_abort = 1'b1;
        pulse_rst(4);
      end
    join
    ingest_abort = 1'b0;
    next_cycle();
    load_strip(1);
    expect_frame(1, 0);
    strobe(1);
    wait_frames_done(100);
    check_block_status(expected_misses, 0, 0);

    // Reset while beats stream: the next beat is beat 0 of a frame
    note("rst_n in mid-frame");
    expect_frame(1, 1);
    strobe(1);
    wait (beats_seen >= 700);
    pulse_rst(4);
    next_cycle();
    load_strip(0);
    expect_frame(0, 0);
    strobe(1);
    wait_frames_done(100);
    check_block_status(expected_misses, 0, 0);

    // Reset with the formatter stalled and the frame FIFO filling
    note("rst_n in mid-frame with the formatter stalling");
    pulse_rst(4);
    next_cycle();
    load_strip(1);
    ready_random = 1'b1;
    expect_frame(1, 0);
    strobe(1);
    wait (beats_seen >= 300);
    pulse_rst(4);
    ready_random = 1'b0;
    next_cycle();
    load_strip(1);
    expect_frame(1, 0);
    strobe(1);
    wait_frames_done(100);
    check_block_status(expected_misses, 0, 0);

    // Both resets in mid-frame
    note("rst_n and trst_n together in mid-frame");
    pulse_rst(4);
    next_cycle();
    load_strip(0);
    expect_frame(0, 0);
    strobe(1);
    wait (beats_seen >= 1000);
    fork
      pulse_trst(2);
      pulse_rst(4);
    join
    next_cycle();
    check_idcode("after both resets");
    load_strip(1);
    expect_frame(1, 0);
    strobe(1);
    wait_frames_done(100);
    check_block_status(expected_misses, 0, 0);

    trst_mid_frame();
    random_start_resets(6);
    snapshot_sweep();
    first_access();
    start_level_sweep();
    status_resets();

    // trst_n alone does not stop a BIST run
    note("trst_n during a BIST run");
    bist_start_level(1'b1);
    wait_bist_running(status);
    pulse_trst(2);
    check_idcode("after trst_n");
    wait_bist_done(1'b1, status);
    if (status[3] !== 1'b1 || status[40:25] < BIST_MIN_CYCLES)
      fail($sformatf("BIST run stopped by trst_n: %s", bist_text(status)));
    if (status[41] !== 1'b0 || status[4] !== 1'b0)
      fail($sformatf("trst_n did not clear the start level: %s", bist_text(status)));

    // Abort a run last, because a memory model check that fails there ends the simulation
    note("rst_n and trst_n together during a BIST run");
    bist_start_level(1'b1);
    wait_bist_running(status);
    fork
      pulse_trst(2);
      pulse_rst(4);
    join
    check_idcode("after both resets");
    wait_cycles(500);
    read_status(IR_BIST_STATUS, status);
    note($sformatf("BIST_STATUS %s", bist_text(status)));
    if (status[4:1] !== 4'b0000 || status[41] !== 1'b0)
      fail($sformatf("status after both resets is not idle: %s", bist_text(status)));
  endtask

  task automatic pulse_trst(input int length_tck);
    #((tck_period / 8.0) * (rand32() % 8));
    trst_n = 1'b0;
    #(tck_period * length_tck);
    trst_n = 1'b1;
  endtask

  // Resets in each cycle of a status snapshot transfer; the scan after must succeed
  task automatic snapshot_sweep();
    longint misses, steps, packets, want_steps, want_packets;
    int kind, offset;
    note("resets in each cycle of a snapshot transfer");
    pulse_rst(4);
    next_cycle();
    want_steps = 0;
    want_packets = 0;

    // Trials 0-39 rst_n at each clk cycle, 40-49 trst_n and 50-59 both at each tck cycle
    for (int trial = 0; trial < 60; trial++) begin
      kind = trial < 40 ? 0 : trial < 50 ? 1 : 2;
      offset = trial < 40 ? trial : trial < 50 ? trial - 40 : trial - 50;

      // Give the counters a value that only rst_n clears
      send_word(64'h7700_0000_0000_0000);
      strobe(1);
      want_packets++;
      want_steps++;

      tap_ir(trial % 2 ? IR_BIST_STATUS : IR_BLOCK_STATUS);
      fork
        tap_idle(9);
        begin
          if (kind == 0) begin
            #(clk_period * offset);
            pulse_rst(4);
          end else begin
            #(tck_period * offset);
            fork
              pulse_trst(2);
              if (kind == 2) pulse_rst(4);
            join
          end
        end
      join
      if (kind != 1) begin
        want_steps = 0;
        want_packets = 0;
      end
      next_cycle();
      read_block_status(misses, steps, packets);
      if (steps != want_steps || packets != want_packets)
        fail($sformatf("reset kind %0d at offset %0d: counters %0d and %0d, expected %0d and %0d",
                       kind, offset, steps, packets, want_steps, want_packets));
      if (trial % 10 == 9)
        note($sformatf("snapshot sweep: %0d of 60 resets done", trial + 1));
    end
  endtask

  // Hold rst_n low for exactly its minimum of 4 clk cycles from now
  task automatic hold_rst();
    rst_n = 1'b0;
    #(clk_period * 4);
    rst_n = 1'b1;
    clear_expectations();
  endtask

  // Hold trst_n low for exactly its minimum of 2 tck cycles from now
  task automatic hold_trst();
    trst_n = 1'b0;
    #(tck_period * 2);
    trst_n = 1'b1;
  endtask

  // Hold trst_n for 2 tck cycles from a falling edge with tms low
  // The first rising edge after the release then takes the TAP out of
  // Test-Logic-Reset, so the next scan starts in the first cycle.
  task automatic trst_at_fall();
    @(negedge tck);
    tap_tms = 1'b0;
    tap_tdi = 1'b0;
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
  endtask

  // Walk the TAP at random until stopped
  // tdi stays 0 while BIST_CTRL is selected, so the walk never starts a run.
  bit tap_walk_stop = 1'b0;

  task automatic tap_walk();
    logic unused;
    @(negedge tck);
    while (!tap_walk_stop)
      tap_step(rand32() % 4 == 0, tap_instruction != IR_BIST_CTRL && rand32() % 2 == 1, unused);
  endtask

  // Go to Run-Test/Idle through an Update state, never through Test-Logic-Reset
  task automatic tap_home();
    logic unused;
    @(negedge tck);
    for (int i = 0; i < 8 && tap_state != RTI; i++)
      tap_step(!(tap_state inside {TLR, SEL_DR, SEL_IR, UPDATE_DR, UPDATE_IR}), 1'b0, unused);
    if (tap_state != RTI)
      fail($sformatf("test port host did not reach Run-Test/Idle: TAP in %s", tap_state.name()));
  endtask

  // Scan the data register of the instruction last loaded, with no IR scan before it
  task automatic check_tap_instruction(input string when);
    logic [63:0] value;
    case (tap_instruction)
      IR_IDCODE: check_idcode(when);
      IR_BIST_CTRL: begin
        tap_dr(1, 64'h0, value);
        if (value[0] !== 1'b0)
          fail($sformatf("BIST_CTRL %s captures %b, expected 0", when, value[0]));
        else
          note($sformatf("BIST_CTRL still selected %s", when));
      end
      IR_BIST_STATUS, IR_BLOCK_STATUS: begin
        value = '0;
        for (int retry = 0; retry < 5 && value[0] !== 1'b1; retry++) begin
          tap_idle(8);
          tap_dr(tap_instruction == IR_BIST_STATUS ? BIST_STATUS_BITS : BLOCK_STATUS_BITS, 64'h0, value);
        end
        if (value[0] !== 1'b1)
          fail($sformatf("status instruction %b %s gives no valid snapshot: %h", tap_instruction, when, value));
        else
          note($sformatf("status instruction %b still selected %s", tap_instruction, when));
      end
      default: begin
        tap_dr(9, 64'h0B3, value);
        if (value[8:0] !== 9'h166)
          fail($sformatf("BYPASS code %b %s shifted %b", tap_instruction, when, value[8:0]));
        else
          note($sformatf("BYPASS code %b still selected %s", tap_instruction, when));
      end
    endcase
  endtask

  // An ingest word in the first cycle of in_ready after rst_n, a TAP access in the first tck cycle after trst_n
  task automatic first_access();
    int edges_bad, edges_strip, edges_config, s;
    longint words_before;
    logic [63:0] status;

    // A malformed header offered across the release is taken and counted
    note("rst_n at its minimum length with a malformed header offered across the release");
    words_before = words_seen;
    release_edges(64'hC300_0000_0000_0000, edges_bad);
    check_value("words taken after the release", words_seen - words_before, 1);
    wait_cycles(4);
    check_block_status(0, 0, 1);

    // A STRIP as the first word is taken at once and copies the reset values
    // The grid is loaded before the reset, which leaves the SRAM contents alone.
    note("rst_n with a STRIP header offered across the release");
    s = MAX_STRIPS - 6;
    for (int a = 0; a < 16; a++)
      strip_reg[s][a] = '0;
    strip_reg[s][9] = 32'd1;
    strip_frames[s] = 1;
    strip_seed[s] = 301;
    while (bitmap_word(strip_seed[s], 0, 0) % 2 == 0)
      strip_seed[s]++;
    pulse_rst(4);
    next_cycle();
    send_word(grid_word(8'd0, 9'd256));
    repeat (256) send_word(64'h0);
    wait_cycles(20);
    release_edges(strip_word(24'd1), edges_strip);
    check_value("edges to in_ready with a STRIP offered", edges_strip, edges_bad);
    strip_newest[s] = -1;
    send_rows(s, 0, 3);
    wait_cycles(64);
    expect_frame(s, 0);
    strobe(1);
    wait_frames_done(100);
    strobe(1);
    wait_cycles(8);
    check_block_status(expected_misses, 1, 0);

    // A configuration write as the first word takes effect at the next STRIP
    note("rst_n with a write of X0 offered across the release");
    s = MAX_STRIPS - 7;
    define_strip(s, 7, 2, 0, 1 << 14, 1, 16, 1, 302);
    release_edges(config_word(8'h00, strip_reg[s][0]), edges_config);
    check_value("edges to in_ready with a CONFIG offered", edges_config, edges_bad);
    send_setup(s, 1);
    send_strip(s);
    send_rows(s, 0, strip_last_row(s));
    wait_cycles(64);
    expect_frame(s, 0);
    strobe(1);
    wait_frames_done(100);
    check_block_status(expected_misses, 0, 0);

    // Scans that start at the first rising edge of tck after trst_n
    note("trst_n at its minimum length, then IDCODE scanned at once");
    tap_ir(IR_BYPASS);
    trst_at_fall();
    check_idcode("in the first scan after trst_n");
    trst_at_fall();
    tap_ir(IR_BIST_CTRL);
    check_tap_instruction("in the first IR scan after trst_n");

    // A start written at once after trst_n shows as a new rise
    note("start level left at 1 across an aborted run, then trst_n and a start at once");
    bist_start_level(1'b1);
    wait_bist_running(status);
    pulse_rst(4);
    read_status(IR_BIST_STATUS, status);
    note($sformatf("BIST_STATUS after the abort: %s", bist_text(status)));
    if (status[2:1] !== 2'b00 || status[4] !== 1'b1 || status[41] !== 1'b1)
      fail($sformatf("after rst_n in a run expected no run and stale_request: %s", bist_text(status)));
    trst_at_fall();
    bist_start_level(1'b1);
    wait_bist_done(1'b1, status);
    if (status[3] !== 1'b1 || status[4] !== 1'b0 || status[41] !== 1'b1)
      fail($sformatf("the start written after trst_n did not run to a pass: %s", bist_text(status)));
    bist_start_level(1'b0);
  endtask

  // trst_n alone in mid-frame leaves the clk domain alone
  task automatic trst_mid_frame();
    note("trst_n alone in mid-frame");
    pulse_rst(4);
    next_cycle();
    load_strip(1);
    expect_frame(1, 0);
    expect_frame(1, 1);
    strobe(1);
    wait (beats_seen >= 900);
    strobe(1);
    pulse_trst(2);
    check_idcode("after trst_n in mid-frame");
    wait_frames_done(100);
    check_block_status(expected_misses, 0, 0);
  endtask

  // Random traffic, then one reset at exactly its minimum length at a random moment
  // Kind 0 is rst_n, 1 trst_n and 2 both. The first three trials reset
  // while the strip loads, the others while frames leave. The TAP walks at
  // random throughout, so it is in a random state when trst_n comes, and
  // rst_n must leave it where the walk left it. The rows sent reach 16
  // past the frames' nominal rows, which covers a tilt of up to 1/64.
  bit traffic_abort = 1'b0;

  task automatic random_start_resets(input int trials);
    int kind, s, delay, gap;
    longint step_errors, packet_errors;
    logic [63:0] status;
    for (int trial = 0; trial < trials; trial++) begin
      kind = trial % 3;
      s = MAX_STRIPS - 8 - trial % 4;
      define_strip(s, 3 + int'(rand32() % 40), int'(rand32() % 24), int'(rand32() % (1 << 16)),
                   (1 << 14) + int'(rand32() % (1 << 14)), int'(rand32() % 3), 8 + int'(rand32() % 9), 2,
                   400 + trial);
      if (rand32() % 2 == 1)
        strip_reg[s][7] = rand32() % (1 << 12);
      delay = trial < 3 ? 100 + int'(rand32() % 2000) : 2000 + int'(rand32() % 7000);
      gap = int'(rand32() % 3000);
      step_errors = 0;
      packet_errors = 0;
      pulse_rst(4);
      next_cycle();
      note($sformatf("random start %0d: reset kind %0d after %0d cycles", trial, kind, delay));
      traffic_abort = 1'b0;
      tap_walk_stop = 1'b0;
      ready_random = rand32() % 2 == 1;
      fork
        begin
          if (!traffic_abort) begin
            send_word(64'hC300_0000_0000_0000);
            packet_errors++;
          end
          if (!traffic_abort) begin
            strobe(1);
            step_errors++;
          end
          if (!traffic_abort) send_setup(s);
          if (!traffic_abort) send_strip(s);
          if (!traffic_abort) send_rows(s, 0, strip_last_row(s) + 16);
          if (!traffic_abort) wait_cycles(64);
          if (!traffic_abort) begin
            expect_frame(s, 0);
            strobe(1);
          end
          for (int i = 0; i < gap && !traffic_abort; i++)
            next_cycle();
          if (!traffic_abort) begin
            expect_frame(s, 1);
            strobe(1);
          end
          for (int i = 0; i < 40000 && !traffic_abort && beats_seen < longint'(exp_count) * FRAME_BEATS; i++)
            next_cycle();
        end
        tap_walk();
        begin
          wait_cycles(delay);
          if (kind != 1) begin
            traffic_abort = 1'b1;
            ingest_abort = 1'b1;
          end
          if (kind != 0)
            tap_walk_stop = 1'b1;
          case (kind)
            0: pulse_rst(4);
            1: pulse_trst(2);
            default: fork
              pulse_trst(2);
              pulse_rst(4);
            join
          endcase
          tap_walk_stop = 1'b1;
        end
      join
      ingest_abort = 1'b0;
      ready_random = 1'b0;
      tap_home();
      check_tap_instruction(kind == 0 ? "after rst_n alone" : "after trst_n");
      if (kind == 1) begin
        wait_frames_done(100);
        check_block_status(expected_misses, step_errors, packet_errors);
      end else begin
        check_block_status(0, 0, 0);
        read_status(IR_BIST_STATUS, status);
        if (status[3:1] !== 3'b000 || status[41] !== 1'b0)
          fail($sformatf("BIST_STATUS after rst_n is not idle: %s", bist_text(status)));
        send_setup(s);
        send_strip(s);
        send_rows(s, 0, strip_last_row(s) + 16);
        wait_cycles(64);
        expect_frame(s, 0);
        strobe(1);
        wait_frames_done(100);
        check_block_status(expected_misses, 0, 0);
      end
    end
    traffic_abort = 1'b0;
  endtask

  // Resets in each clk cycle of the start level's crossing into clk
  // The level changes at the rising edge of tck that leaves Update-DR. The
  // clk side takes two edges to synchronize it, one to see the rise and one
  // to accept the run, so the offsets cover the crossing and the first
  // cycles of the run. trst_n lets a run that has been requested go on, and
  // a level cut by it within 2 clk cycles may or may not have been seen.
  task automatic start_level_sweep();
    logic [63:0] status;
    int offsets;
    for (int kind = 0; kind < 3; kind++) begin
      offsets = kind == 1 ? 7 : 10;
      for (int offset = 0; offset < offsets; offset++) begin
        hold_rst();
        wait_cycles(4);
        fork
          bist_start_level(1'b1);
          begin
            wait (tap_state == UPDATE_DR);
            @(posedge tck);
            #(clk_period * offset + 1.0);
            case (kind)
              0: hold_rst();
              1: hold_trst();
              default: fork
                hold_trst();
                hold_rst();
              join
            endcase
          end
        join
        if (kind == 1 && offset >= 2)
          wait_bist_done(1'b0, status);
        else
          read_status(IR_BIST_STATUS, status);
        if (kind == 1 && status[1])
          wait_bist_done(1'b0, status);
        if (status[1] !== 1'b0
            || (kind == 1 && offset >= 2 && status[2] !== 1'b1)
            || (kind == 0 && (status[2] !== 1'b0 || status[4] !== 1'b1 || status[41] !== 1'b1))
            || (kind == 1 && (status[2] !== status[3] || status[4] !== 1'b0 || status[41] !== 1'b0))
            || (kind == 2 && (status[2] !== 1'b0 || status[4] !== 1'b0 || status[41] !== 1'b0)))
          fail($sformatf("reset kind %0d %0d clk cycles after the start level rose: %s",
                         kind, offset, bist_text(status)));
        bist_start_level(1'b0);
      end
      note($sformatf("start level sweep of reset kind %0d done", kind));
    end
  endtask

  // BIST requested mid-frame and mid-row, and resets around a run
  task automatic test_bist_traffic();
    logic [63:0] status;
    longint step_errors, words_before, last_row;

    define_strip(0, 0, 0, 1 << 14, 1 << 14, 0, 16, 10, 51);
    define_strip(1, 9, 4, 1 << 16, 1 << 14, 0, 16, 1, 52);
    step_errors = 0;

    // Move the first partition's window past every pixel: its lanes all miss
    strip_reg[1][12] = strip_reg[1][12] | 32'h8000;

    // Two frames held and a row half sent when the request comes; the frames do not read that row
    send_setup(0);
    send_strip(0);
    last_row = strip_last_row(0) + 1;
    send_rows(0, 0, last_row - 1);
    wait_cycles(64);
    ready_random = 1'b1;
    expect_frame(0, 0);
    expect_frame(0, 1);
    strobe(2);
    send_word(row_word());
    for (int k = 0; k < 5; k++)
      send_word(bitmap_word(strip_seed[0], last_row, k));
    note("BIST requested in mid-frame and mid-row");
    bist_start_level(1'b1);
    if (beats_seen >= FRAME_BEATS)
      fail("frame 0 was over before the request, so the test lost its purpose");

    // The rest of the row is still taken, steps are dropped
    for (int k = 5; k < 16; k++)
      send_word(bitmap_word(strip_seed[0], last_row, k));
    strobe(2);
    step_errors += 2;

    // The next header must wait for the end of the run
    words_before = words_seen;
    in_data = row_word();
    in_valid = 1'b1;
    wait_cycles(300);
    in_valid = 1'b0;
    if (words_seen != words_before)
      fail("ingest took a packet after BIST was requested");
    wait_bist_done(1'b1, status);
    if (status[3] !== 1'b1 || status[24:5] !== 20'h0)
      fail($sformatf("BIST after traffic failed: %s", bist_text(status)));
    wait_frames_done(10);
    ready_random = 1'b0;

    // Traffic resumes with no strip active, and the unfinished strip does not hold the next STRIP
    note("traffic after the run");
    strobe(1);
    step_errors++;
    load_strip(1);
    expect_frame(1, 0);
    strobe(1);
    wait_frames_done(100);
    check_block_status(expected_misses, step_errors, 0);

    // rst_n right after done: no new run until the host writes 0 then 1
    note("rst_n right after a BIST run");
    pulse_rst(4);
    check_no_run("after rst_n following a finished run");
    bist_start_level(1'b0);
    read_status(IR_BIST_STATUS, status);
    if (status[4] !== 1'b0)
      fail($sformatf("stale_request stays set at start level 0: %s", bist_text(status)));
    bist_start_level(1'b1);
    wait_bist_running(status);

    // rst_n during a run, last because the abort may trip a memory model check
    note("rst_n during a BIST run");
    pulse_rst(4);
    check_no_run("after rst_n during a run");
    bist_start_level(1'b0);
    bist_start_level(1'b1);
    wait_bist_done(1'b1, status);
    if (status[3] !== 1'b1)
      fail($sformatf("BIST after the abort failed: %s", bist_text(status)));
  endtask

  task automatic check_no_run(input string when);
    logic [63:0] status;
    read_status(IR_BIST_STATUS, status);
    note($sformatf("BIST_STATUS %s: %s", when, bist_text(status)));
    if (status[1] !== 1'b0 || status[2] !== 1'b0 || status[4] !== 1'b1 || status[41] !== 1'b1)
      fail($sformatf("%s: expected no run and stale_request: %s", when, bist_text(status)));
    wait_cycles(1000);
    read_status(IR_BIST_STATUS, status);
    if (status[1] !== 1'b0 || status[2] !== 1'b0)
      fail($sformatf("%s: a run started on its own: %s", when, bist_text(status)));
  endtask

  // Edges from the release of rst_n to the first one after which in_ready is high
  // The word is offered throughout, because in_ready rises only for a word
  // on the bus, and it is taken in the first cycle of in_ready.
  task automatic release_edges(input logic [63:0] word, output int edges);
    in_data = word;
    in_valid = 1'b1;
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    clear_expectations();
    edges = 0;
    do begin
      @(negedge clk);
      edges++;
    end while (in_ready !== 1'b1 && edges < 20);
    next_cycle();
    in_valid = 1'b0;
  endtask

  // Shift at 20 ns with random chain inputs
  task automatic scan_shift(input int count);
    clk_period = 20.0;
    scan_en = 1'b1;
    repeat (count) begin
      scan_in = {rand32(), rand32()};
      next_cycle();
    end
    scan_en = 1'b0;
    scan_in = '0;
    clk_period = period_at_speed;
    next_cycle();
  endtask

  // Scan capture and shift around traffic
  // The functional logic runs as usual with test_mode high and scan_en low,
  // but the strip buffer banks are off and the read-data registers keep
  // their value. After rst_n that value is 0, so every beat of a frame built
  // in capture is 0 while its lanes miss as usual.
  task automatic test_scan();
    int edges_functional, edges_test;

    define_strip(0, 3, 2, 0, 1 << 14, 1, 16, 3, 61);

    // Load the strip and fill both grid halves with zeros
    note("strip loaded and one frame sent in functional mode");
    send_setup(0);
    send_strip(0);
    send_rows(0, 0, strip_last_row(0));
    send_setup(0);
    wait_cycles(64);
    expect_frame(0, 0);
    strobe(1);
    wait_frames_done(100);
    check_block_status(expected_misses, 0, 0);

    // Send the same rows with other contents in capture, after rst_n cleared the read-data registers
    note("rst_n, then the strip sent again with test_mode high and scan_en low");
    pulse_rst(4);

    // Let the partitions leave reset through the synchronizer before test_mode bypasses it
    wait_cycles(4);
    test_mode = 1'b1;
    wait_cycles(4);
    strip_seed[0] = 62;
    send_setup(0);
    send_strip(0);
    send_rows(0, 0, strip_last_row(0));
    wait_cycles(64);
    expect_zero_beats = 1'b1;
    expect_frame(0, 0);
    strobe(1);
    wait_frames_done(100);
    expect_zero_beats = 1'b0;
    if (errors == 0)
      note("every beat built in capture is 0");

    // Back in functional mode the banks still hold the first rows
    note("frame after test_mode falls, from the rows written before it rose");
    test_mode = 1'b0;
    wait_cycles(4);
    strip_seed[0] = 61;
    expect_frame(0, 1);
    strobe(1);
    wait_frames_done(100);
    check_block_status(expected_misses, 0, 0);

    // The synchronizer's two flops are bypassed in test mode
    release_edges(config_word(8'h0A, 32'h0), edges_functional);
    test_mode = 1'b1;
    wait_cycles(2);
    release_edges(config_word(8'h0A, 32'h0), edges_test);
    note($sformatf("in_ready rises %0d edges after the release of rst_n, %0d in test mode",
                   edges_functional, edges_test));
    if (edges_test != edges_functional - 2)
      fail($sformatf("in test mode in_ready rises %0d edges after release, expected %0d",
                     edges_test, edges_functional - 2));

    // Shift, capture and shift with random chain inputs; the ports are not judged while the chains hold them
    note("shift, two capture cycles and shift again");
    ports_judged = 1'b0;
    scan_shift(120);
    wait_cycles(2);
    scan_shift(120);
    release_edges(config_word(8'h0A, 32'h0), edges_test);
    ports_judged = 1'b1;

    // Capture traffic after the shift: positions may come from shifted-in warp corners, data is 0
    note("strip and frame in capture after the shift");
    define_strip(1, 5, 1, 0, 1 << 14, 0, 16, 1, 63);
    send_setup(1);
    send_strip(1);
    send_rows(1, 0, strip_last_row(1));
    wait_cycles(64);
    expect_zero_beats = 1'b1;
    expect_frame(1, 0);
    strobe(1);
    wait_frames_done(100);
    expect_zero_beats = 1'b0;

    // Leave test mode through rst_n and run a frame
    note("functional mode again after rst_n");
    test_mode = 1'b0;
    wait_cycles(2);
    pulse_rst(4);
    next_cycle();
    load_strip(1);
    expect_frame(1, 0);
    strobe(1);
    wait_frames_done(100);
    check_block_status(expected_misses, 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Status reads across rst_n

  bit status_strobes = 1'b0;
  longint status_steps = 0;
  longint status_headers = 0;
  bit status_request = 1'b0;
  realtime status_toggle_time = 0.0;
  bit status_capture_in_reset = 1'b0;
  longint status_steps_at_capture = 0;
  int status_retried = 0;
  int status_reset_captures = 0;

  // Strobe in every third cycle, from the fifth edge after a release
  // The sequencer counts every strobe from the third edge on, so the
  // testbench knows the step errors since the release exactly.
  always @(posedge clk) begin
    #1;
    if (status_strobes)
      stage_step = rst_n && edges_since_release >= 4 && cycle % 3 == 0;
  end

  always @(posedge clk)
    if (rst_n && stage_step)
      status_steps++;

  always @(negedge rst_n) begin
    status_steps = 0;
    status_headers = 0;
  end

  // Follow the snapshot request, which toggles at the edge that leaves Update-IR
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_request = 1'b0;
    end else if (tap_state == UPDATE_IR && (tap_ir_shift == IR_BIST_STATUS || tap_ir_shift == IR_BLOCK_STATUS)) begin
      status_request = !status_request;
      status_toggle_time = $realtime;
    end
  end

  always @(posedge tck)
    if (trst_n && tap_state == CAP_DR) begin
      status_capture_in_reset = !rst_n;
      status_steps_at_capture = status_steps;
    end

  task automatic status_strobes_stop();
    @(negedge clk);
    status_strobes = 1'b0;
    stage_step = 1'b0;
  endtask

  // Bring the request to a level with a BIST_STATUS load
  task automatic status_request_to(input bit level);
    if (status_request != level) begin
      tap_ir(IR_BIST_STATUS);
      tap_idle(2);
    end
  endtask

  function automatic string status_name(input logic [3:0] code);
    return code == IR_BLOCK_STATUS ? "BLOCK_STATUS" : "BIST_STATUS";
  endfunction

  // Capture 9 tck cycles after Update-IR, then scan again while bit 0 is 0
  task automatic status_capture(input logic [3:0] code, input string what, output logic [63:0] value);
    int width, retries;
    width = code == IR_BIST_STATUS ? BIST_STATUS_BITS : BLOCK_STATUS_BITS;
    tap_idle(5);
    retries = 0;
    forever begin
      tap_dr(width, 64'h0, value);
      if (status_capture_in_reset) begin
        status_reset_captures++;
        if (value[0] !== 1'b0)
          fail($sformatf("%s: a capture with rst_n low gives bit 0 = %b (%h)", what, value[0], value));
      end
      if (value[0] === 1'b1 || retries == 8)
        break;
      retries++;
      tap_idle(4);
    end
    if (retries > 0)
      status_retried++;
    if (value[0] !== 1'b1)
      fail($sformatf("%s: bit 0 still 0 after %0d scans", what, retries + 1));
    if ($isunknown(value & ((64'h1 << width) - 1)))
      fail($sformatf("%s: the snapshot holds unknown bits: %h", what, value));
  endtask

  // Compare the start level and the stale request with the level that the host wrote
  // rst_n does not change the host's level, and a level of 1 that has not
  // risen since the release is a stale request.
  task automatic status_check_start(input logic [63:0] value, input string what);
    logic stale;
    stale = host_start_level && host_start_rises == host_start_rises_at_reset;
    if (value[41] !== host_start_level || value[4] !== stale)
      fail($sformatf("%s: start_level %b and stale_request %b, expected %b and %b with the host's level at %b: %s",
                     what, value[41], value[4], host_start_level, stale, host_start_level, bist_text(value)));
  endtask

  // Fields that the block can have only after the release
  // No malformed header and no frame follows the release, and the step
  // errors cannot exceed the strobes since it. BIST_STATUS shows no run.
  task automatic status_check_fresh(input logic [3:0] code, input logic [63:0] value, input string what);
    if (code == IR_BLOCK_STATUS) begin
      if (value[24:1] != 0 || value[40:33] != 0 || value[32:25] > status_steps_at_capture)
        fail($sformatf("%s: snapshot from before the release: misses %0d, step errors %0d, packet errors %0d, with %0d strobes since the release",
                       what, value[24:1], value[32:25], value[40:33], status_steps_at_capture));
    end else begin
      if (value[40:5] !== 36'h0 || value[3:1] !== 3'b000)
        fail($sformatf("%s: snapshot from before the release: %s", what, bist_text(value)));
      status_check_start(value, what);
    end
  endtask

  // Planned reset, for the process that drives it
  realtime status_planned_toggle = 0.0;
  int status_fall_offset = 0;
  int status_fall_length = 0;
  bit status_reset_done = 1'b1;

  // A status load with rst_n falling offset ns from the edge that leaves Update-IR, held for length ns
  // That edge comes 8 tck cycles after the one that enters Select-IR.
  task automatic status_reset_load(input logic [3:0] code, input int offset, input int length, input string what,
                                   output logic [63:0] value);
    status_fall_offset = offset;
    status_fall_length = length;
    status_reset_done = 1'b0;
    fork
      begin
        wait (tap_state == SEL_IR);
        status_planned_toggle = $realtime + 8 * tck_period;
        #(status_planned_toggle + status_fall_offset - $realtime);
        rst_n = 1'b0;
        #(status_fall_length);
        rst_n = 1'b1;
        clear_expectations();
        status_reset_done = 1'b1;
      end
    join_none
    tap_ir(code);
    if (status_toggle_time < status_planned_toggle - 0.01 || status_toggle_time > status_planned_toggle + 0.01)
      fail($sformatf("%s: Update-IR left at %0.1f ns, planned for %0.1f ns", what, status_toggle_time, status_planned_toggle));
    status_capture(code, what, value);
    wait (status_reset_done);
    status_check_fresh(code, value, what);
  endtask

  // One trial of the sweep
  // A malformed header and a load before the trial give every snapshot from
  // before the reset a packet error, and for BIST_STATUS a run held by an
  // unfinished GRID packet. With exact set, the strobes stop first and a
  // BLOCK_STATUS read must give the errors since the last release. The host
  // leaves the start level at start_level once the run is held.
  task automatic status_reset_trial(input logic [3:0] code, input bit level, input int offset, input int length,
                                    input bit exact, input bit start_level = 1'b1);
    logic [63:0] value, captured;
    string what;
    what = $sformatf("%s load with the request at %0d, rst_n %0d ns from Update-IR for %0d ns",
                     status_name(code), level, offset, length);
    if (code == IR_BIST_STATUS && !start_level)
      what = {what, ", start level 0"};
    status_request_to(!level);
    if (exact) begin
      status_strobes_stop();
      wait_cycles(8);
    end
    send_word(64'hC300_0000_0000_0000);
    status_headers++;

    // Hold a run behind half a GRID packet
    if (code == IR_BIST_STATUS) begin
      send_word(grid_word(8'd0, 9'd256));
      send_word(64'h0);
      bist_start_level(1'b0);
      tap_dr(1, 64'h1, captured);
      if (!start_level)
        tap_dr(1, 64'h0, captured);
      if (host_start_level !== start_level)
        fail($sformatf("%s: the testbench follows a start level of %b", what, host_start_level));
    end

    if (exact) begin
      wait_cycles(8);
      check_block_status(0, status_steps, status_headers);
      status_strobes = 1'b1;
    end else begin
      tap_ir(IR_BIST_STATUS);
    end
    if (status_request != level)
      fail($sformatf("%s: the request is at %0d", what, status_request));
    status_reset_load(code, offset, length, what, value);
  endtask

  // Count the trials that failed, the captures in reset and the trials scanned again
  int status_trials_failed = 0;

  task automatic status_report(input string what, input int trials);
    note($sformatf("%s: %0d trials, %0d failed, %0d captures with rst_n low, %0d trials scanned again",
                   what, trials, status_trials_failed, status_reset_captures, status_retried));
    status_trials_failed = 0;
    status_reset_captures = 0;
    status_retried = 0;
  endtask

  // rst_n swept across a status Update-IR
  task automatic status_reset_sweep();
    int lengths [4] = '{32, 64, 128, 400};
    int errors_before;
    logic [3:0] code;
    for (int c = 0; c < 2; c++) begin
      code = c == 0 ? IR_BLOCK_STATUS : IR_BIST_STATUS;
      for (int level = 1; level >= 0; level--)
        for (int l = 0; l < 4; l++) begin
          for (int k = 0; k < 44; k++) begin
            errors_before = errors;
            status_reset_trial(code, level, -198 + 6 * k, lengths[l], k % 11 == 0);
            if (errors != errors_before)
              status_trials_failed++;
          end
          status_report($sformatf("%s, request at %0d, rst_n of %0d ns falling from 198 ns before to 60 ns after Update-IR",
                                  status_name(code), level, lengths[l]), 44);
        end
    end
  endtask

  // BIST_STATUS with the start level back at 0 and the run still held
  // Offsets of 46 ns move the fall through the phases of clk in steps of 2 ns.
  task automatic status_level_zero_sweep();
    int lengths [4] = '{32, 64, 128, 400};
    int errors_before;
    for (int level = 1; level >= 0; level--)
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 6; k++) begin
          errors_before = errors;
          status_reset_trial(IR_BIST_STATUS, level, -198 + 46 * k, lengths[l], k == 0, 1'b0);
          if (errors != errors_before)
            status_trials_failed++;
        end
        status_report($sformatf("BIST_STATUS, start level 0, request at %0d, rst_n of %0d ns falling from 198 ns before to 32 ns after Update-IR",
                                level, lengths[l]), 6);
      end
  endtask

  // The reported case: a read, then 60 to 160 clk cycles later a BLOCK_STATUS load inside rst_n
  // rst_n falls 120 ns before the edge that leaves Update-IR and rises 8 ns after it.
  task automatic status_reported_case(input bit level, input int trials);
    logic [63:0] first, value;
    string what;
    int gap, errors_before;
    for (int trial = 0; trial < trials; trial++) begin
      errors_before = errors;
      status_request_to(!level);
      tap_ir(IR_BLOCK_STATUS);
      status_capture(IR_BLOCK_STATUS, "read before the reset", first);
      gap = 60 + int'(rand32() % 101);
      wait_cycles(gap);
      what = $sformatf("BLOCK_STATUS load %0d clk cycles after a read, request at %0d, rst_n from 120 ns before Update-IR for 128 ns",
                       gap, level);
      status_reset_load(IR_BLOCK_STATUS, -120, 128, what, value);
      note($sformatf("%s: step errors %0d before, %0d after", what, first[32:25], value[32:25]));
      if (value[40:0] === first[40:0])
        fail($sformatf("%s: the scan repeats the read before the reset", what));
      if (errors != errors_before)
        status_trials_failed++;
    end
    status_report($sformatf("reported case, request at %0d", level), trials);
  endtask

  // Loads 1 to 8 tck cycles before rst_n, captures after it
  // The third pass repeats BIST_STATUS with the start level back at 0
  task automatic status_load_before_reset();
    int errors_before;
    logic [3:0] code;
    for (int c = 0; c < 3; c++) begin
      code = c == 0 ? IR_BLOCK_STATUS : IR_BIST_STATUS;
      for (int level = 1; level >= 0; level--) begin
        for (int delay = 1; delay <= 8; delay++) begin
          errors_before = errors;
          status_reset_trial(code, level, 40 * delay - 20, 32, delay == 1, c != 2);
          if (errors != errors_before)
            status_trials_failed++;
        end
        status_report($sformatf("%s%s, request at %0d, rst_n of 32 ns falling 20 to 300 ns after Update-IR",
                                status_name(code), c == 2 ? ", start level 0" : "", level), 8);
      end
    end
  endtask

  task automatic status_resets();
    note("status reads across rst_n, with a strobe in every third cycle and no strip");
    pulse_rst(4);
    next_cycle();
    status_strobes = 1'b1;
    wait_cycles(300);
    status_reported_case(1'b1, 4);
    status_reported_case(1'b0, 4);
    status_reset_sweep();
    status_level_zero_sweep();
    status_load_before_reset();

    // Leave the block idle with start level 0
    status_strobes_stop();
    pulse_rst(4);
    bist_start_level(1'b0);
    wait_cycles(8);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ {32'h0, seed};
    if ($value$plusargs("lanes=%d", lanes_model))
      ;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.0;
    period_at_speed = clk_period;
    tck_phase = 1.0 + (rand32() % 380) / 10.0;

    // Generate clk and tck
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(tck_phase);
        forever begin
          #(tck_period / 2.0);
          tck = ~tck;
        end
      end
    join_none

    case (test_name)
      "origins":      watchdog_ns = 10000000;
      "random":       watchdog_ns = 6000000;
      "limits":       watchdog_ns = 6000000;
      "resets":       watchdog_ns = 8000000;
      "status_resets": watchdog_ns = 6000000;
      default:        watchdog_ns = 4000000;
    endcase
    note($sformatf("clk %0.2f ns, tck %0.1f ns, watchdog %0d ns", clk_period, tck_period, watchdog_ns));

    // Both resets from the start; outputs are judged once rst_n has acted
    #(tck_period * 3);
    trst_n = 1'b1;
    #(clk_period * 4);
    rst_n = 1'b1;
    next_cycle();
    check_idcode("after trst_n");

    case (test_name)
      "workload":     test_workload();
      "bist":         test_bist();
      "bist_fault":   test_bist_fault();
      "random":       run_cases("random");
      "origins":      run_cases("origins");
      "backpressure": test_backpressure();
      "limits":       test_limits();
      "errors":       test_errors();
      "resets":       test_resets();
      "status_resets": status_resets();
      "bist_traffic": test_bist_traffic();
      "scan":         test_scan();
      "strip_rows":   test_strip_rows();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_run();
  end

endmodule
