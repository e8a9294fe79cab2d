// Reset X check

`timescale 1ns/1ps

module tb_xcheck;

  localparam real CLK_PERIOD = 8.0;
  localparam real TCK_PERIOD = 40.0;
  localparam int RESET_CYCLES = 4;
  localparam int TRST_CYCLES = 2;
  localparam int SYNC_CYCLES = 2;
  localparam int IDLE_CYCLES = 100;
  localparam int TRAFFIC_CYCLES = 500;
  localparam int CASE_CYCLES = 20000;
  localparam int MAX_SCRIPT = 65536;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic [63:0] in_data = '0;
  logic in_valid = 1'b0;
  logic frame_ready = 1'b1;
  logic stage_step = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;

  wire in_ready;
  wire [255:0] frame_data;
  wire frame_valid;
  wire tap_tdo;
  wire [39:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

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

  // Check the control outputs in the middle of every clk cycle
  // Each output is armed on its own: in_ready and frame_valid once the
  // synchronized reset has let go, tap_tdo once trst_n is high.
  logic clk_armed = 1'b0;
  logic tck_armed = 1'b0;
  int clk_checks = 0;
  int tck_checks = 0;
  int failures = 0;
  int cycle = 0;
  int ready_cycles = 0;
  int valid_cycles = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic report_unknown(input string name, input logic value);
    failures++;
    if (failures <= 20) begin
      $display("FAIL: %s is %b at %0t (clk cycle %0d)", name, value, $realtime, cycle);
    end
  endtask

  always @(negedge clk) begin
    if (clk_armed) begin
      clk_checks++;
      if ($isunknown(in_ready)) report_unknown("in_ready", in_ready);
      if ($isunknown(frame_valid)) report_unknown("frame_valid", frame_valid);
      if (in_ready === 1'b1) ready_cycles++;
      if (frame_valid === 1'b1) valid_cycles++;
    end
    if (tck_armed) begin
      tck_checks++;
      if ($isunknown(tap_tdo)) report_unknown("tap_tdo", tap_tdo);
    end
  end

  // Drive the clk-domain inputs on the falling edge
  // An offered word is held until it is taken, as the ingest port requires.
  logic taken = 1'b0;

  always @(posedge clk) taken <= in_valid && in_ready;

  task automatic clk_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      if (in_valid !== 1'b1 || taken !== 1'b0) begin
        in_valid = 1'b0;
      end
      stage_step = 1'b0;
      frame_ready = 1'b1;
    end
  endtask

  task automatic clk_traffic(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      if (in_valid !== 1'b1 || taken !== 1'b0) begin
        in_data = {$urandom, $urandom};
        in_valid = $urandom_range(0, 3) != 0;
      end
      stage_step = $urandom_range(0, 15) == 0;
      frame_ready = $urandom_range(0, 3) != 0;
    end
  endtask

  // Drive a reference-model case script for at most CASE_CYCLES cycles
  // Items are 68 bits: 0 sends a word, 1 and 2 wait for a beat count and
  // pulse stage_step, 3 waits a number of cycles, F ends the script.
  logic [67:0] script [MAX_SCRIPT];
  longint beats = 0;
  int case_cycles = 0;

  always @(posedge clk) begin
    if (clk_armed && frame_valid === 1'b1 && frame_ready === 1'b1) beats <= beats + 1;
  end

  task automatic case_cycle();
    @(negedge clk);
    case_cycles++;
  endtask

  task automatic case_send(input logic [63:0] word);
    logic accepted;
    in_data = word;
    in_valid = 1'b1;
    do begin
      @(posedge clk);
      accepted = in_ready === 1'b1;
      case_cycle();
    end while (!accepted && case_cycles < CASE_CYCLES);
    in_valid = 1'b0;
  endtask

  task automatic case_wait_beats(input longint count);
    while (beats < count && case_cycles < CASE_CYCLES) case_cycle();
  endtask

  task automatic case_strobe(input int count);
    stage_step = 1'b1;
    repeat (count) case_cycle();
    stage_step = 1'b0;
  endtask

  task automatic clk_case(input string directory, output int items);
    logic [3:0] operation;
    logic [63:0] argument;
    for (int index = 0; index < MAX_SCRIPT; index++) script[index] = {4'hF, 64'd0};
    $readmemh({directory, "/script.hex"}, script);
    for (items = 0; items < MAX_SCRIPT && case_cycles < CASE_CYCLES; items++) begin
      operation = script[items][67:64];
      argument = script[items][63:0];
      if (operation == 4'hF) break;
      case (operation)
        4'h0: case_send(argument);
        4'h1: begin
          case_wait_beats(argument[31:0]);
          case_strobe(1);
        end
        4'h2: begin
          case_wait_beats(argument[47:16]);
          case_strobe(int'(argument[15:0]));
        end
        4'h3: repeat (argument[31:0]) case_cycle();
        default: begin
          $error("Item %0d of %s/script.hex has unknown operation %h", items, directory, operation);
          failures++;
          return;
        end
      endcase
    end
  endtask

  // Step the test port on the falling edge of tck
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    #1 tdo = tap_tdo;
  endtask

  task automatic tap_shift(input logic [3:0] instruction, input int length, output logic [63:0] data);
    logic tdo;
    data = '0;

    // Load the instruction from Run-Test/Idle
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, instruction[bit_index], tdo);
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);

    // Give a status snapshot its 8 tck cycles to arrive
    repeat (8) tap_step(1'b0, 1'b0, tdo);

    // Shift the data register out, ones in
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      data[bit_index] = tdo;
      tap_step(bit_index == length - 1, 1'b1, tdo);
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Reset the clk domain
  string case_folder;
  int case_items;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("rst_n released at %0t", $realtime);
    repeat (SYNC_CYCLES) @(posedge clk);
    clk_armed = 1'b1;
    $display("Checking in_ready and frame_valid from %0t", $realtime);

    clk_idle(IDLE_CYCLES);
    $display("Idle for %0d cycles, %0d failures", IDLE_CYCLES, failures);

    // Run the case given with +case=FOLDER
    if (!$value$plusargs("case=%s", case_folder)) begin
      $error("No +case=FOLDER given");
      failures++;
    end else begin
      $display("Driving %s/script.hex", case_folder);
      clk_case(case_folder, case_items);
      $display("Case for %0d cycles: %0d items, %0d beats, %0d failures", case_cycles, case_items, beats, failures);
      if (case_items == 0 || beats == 0) begin
        $error("The case drove no traffic");
        failures++;
      end
    end
    clk_idle(IDLE_CYCLES);

    clk_traffic(TRAFFIC_CYCLES);
    $display("Random input for %0d cycles, %0d failures", TRAFFIC_CYCLES, failures);
    clk_idle(IDLE_CYCLES);

    $display("Checked in_ready and frame_valid %0d times and tap_tdo %0d times", clk_checks, tck_checks);
    $display("in_ready was high in %0d cycles and frame_valid in %0d", ready_cycles, valid_cycles);
    if (!tck_armed || clk_checks < IDLE_CYCLES + TRAFFIC_CYCLES) begin
      $error("The check ran short");
      $display("XCHECK FAIL");
    end else if (failures != 0) begin
      $error("%0d unknown values on the control outputs", failures);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // Reset the test port, then read IDCODE and BIST_STATUS
  initial begin
    logic [63:0] data;
    logic tdo;
    repeat (TRST_CYCLES) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tck_armed = 1'b1;
    $display("trst_n released at %0t, checking tap_tdo", $realtime);

    tap_step(1'b0, 1'b0, tdo);
    tap_shift(4'b0001, 32, data);
    $display("IDCODE read as 0x%08h", data[31:0]);

    // Read the status snapshots over and over while traffic runs
    for (int reads = 1; ; reads++) begin
      tap_shift(4'b0101, 42, data);
      if (reads % 20 == 1) $display("BIST_STATUS read %0d as 0x%011h", reads, data[41:0]);
      tap_shift(4'b0110, 41, data);
      if (reads % 20 == 1) $display("BLOCK_STATUS read %0d as 0x%011h", reads, data[40:0]);
    end
  end

endmodule
