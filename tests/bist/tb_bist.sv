// Memory BIST through the test port

`timescale 1ns/1ps

module tb_bist;

  localparam real CLK_PERIOD = 8.0;
  localparam real TCK_PERIOD = 40.0;
  localparam int RESET_CYCLES = 8;
  localparam int TRST_CYCLES = 3;
  localparam logic [31:0] IDCODE_VALUE = 32'h1AF8B001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam int STATUS_BITS = 42;
  localparam int SNAPSHOT_WAIT = 10;
  localparam int MEMORIES = 20;

  // Ten March C- operations on 512 addresses, once per background
  localparam int MIN_CYCLES = 10240;
  localparam int MAX_CYCLES = 50000;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic [39:0] scan_in = '0;

  wire in_ready;
  wire [255:0] frame_data;
  wire frame_valid;
  wire tap_tdo;
  wire [39:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // Hold the functional inputs idle, with the formatter always ready
  aurochs_fb dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(64'd0),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .frame_data(frame_data),
    .frame_valid(frame_valid),
    .frame_ready(1'b1),
    .stage_step(1'b0),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int cycle = 0;
  int failures = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    failures++;
    $display("FAIL: %s", message);
  endtask

  function automatic string memory_name(input int index);
    if (index < 16) begin
      return $sformatf("u_gather%0d.u_bank%0d", index / 4, index % 4);
    end
    return $sformatf("u_warp_bank%0d", index - 16);
  endfunction

  function automatic string status_text(input logic [63:0] status);
    return $sformatf("valid %b running %b done %b pass %b stale %b fail %05h cycles %0d level %b",
                     status[0], status[1], status[2], status[3], status[4], status[24:5], status[40:25],
                     status[41]);
  endfunction

  // Sample tap_tdo, then set tms and tdi for the next rising edge of tck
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

  // Scan IR or DR from Run-Test/Idle back to Run-Test/Idle
  // capture_cycle is the clk cycle just after Capture, update_cycle the one
  // just after Update.
  task automatic tap_scan(input bit ir, input int width, input logic [63:0] data_in,
                          output logic [63:0] data_out, output int capture_cycle, output int update_cycle);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (ir) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    capture_cycle = cycle;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      tap_step(bit_index == width - 1, data_in[bit_index], tdo);
      data_out[bit_index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    update_cycle = cycle;
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [63:0] captured;
    int unused_capture, unused_update;
    tap_scan(1'b1, 4, {60'd0, code}, captured, unused_capture, unused_update);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("Capture-IR gave %b, expected 0001", captured[3:0]));
    end
  endtask

  // Request a BIST_STATUS snapshot and scan it until it is complete
  task automatic read_status(output logic [63:0] status, output int capture_cycle);
    int unused_update;
    load_instruction(IR_BIST_STATUS);
    tap_idle(SNAPSHOT_WAIT);
    for (int attempt = 0; attempt < 4; attempt++) begin
      tap_scan(1'b0, STATUS_BITS, 64'd0, status, capture_cycle, unused_update);
      if (status[0] === 1'b1) break;
      tap_idle(4);
    end
    if (status[0] !== 1'b1) begin
      fail($sformatf("BIST_STATUS snapshot never completed: %s", status_text(status)));
    end
    if ($isunknown(status[STATUS_BITS-1:0])) begin
      fail($sformatf("BIST_STATUS holds unknown bits: %s", status_text(status)));
    end
  endtask

  logic [63:0] data;
  logic [63:0] status;
  int capture_cycle;
  int request_cycle;
  int done_cycle;
  int polls;
  int unused_cycle;

  initial begin
    $timeformat(-9, 0, " ns", 0);

    // Release both resets
    repeat (TRST_CYCLES) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("Resets released at %0t", $realtime);
    @(negedge tck);
    tap_idle(4);

    // Check that the test port answers
    load_instruction(IR_IDCODE);
    tap_scan(1'b0, 32, 64'd0, data, capture_cycle, unused_cycle);
    if (data[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads %h, expected %h", data[31:0], IDCODE_VALUE));
    end else begin
      $display("IDCODE reads %h", data[31:0]);
    end

    // Check that no run has taken place since reset
    read_status(status, capture_cycle);
    $display("BIST_STATUS after reset: %s", status_text(status));
    if (status[2:1] !== 2'b00 || status[24:5] !== '0) begin
      fail("BIST_STATUS is not idle after reset");
    end

    // Raise the start level
    load_instruction(IR_BIST_CTRL);
    tap_scan(1'b0, 1, 64'd1, data, capture_cycle, request_cycle);
    $display("Start level written at clk cycle %0d", request_cycle);

    // Poll until the run is done
    polls = 0;
    done_cycle = -1;
    while (done_cycle < 0 && cycle - request_cycle < 2 * MAX_CYCLES) begin
      read_status(status, capture_cycle);
      polls++;
      if (polls % 8 == 1) begin
        $display("Poll %0d at clk cycle %0d: %s", polls, cycle, status_text(status));
      end
      if (status[2] === 1'b1 && status[1] === 1'b0) begin
        done_cycle = capture_cycle;
      end
    end
    $display("BIST_STATUS at the end: %s", status_text(status));

    // Judge the run
    if (done_cycle < 0) begin
      fail($sformatf("no finished run within %0d clk cycles of the start", 2 * MAX_CYCLES));
    end else begin
      $display("BIST cycles: %0d by the BIST_STATUS counter, %0d clk cycles from the start level to the done snapshot",
               status[40:25], done_cycle - request_cycle);
      for (int memory = 0; memory < MEMORIES; memory++) begin
        if (status[5 + memory] !== 1'b0) begin
          fail($sformatf("BIST reports memory %s failing", memory_name(memory)));
        end
      end
      if (status[3] !== 1'b1) begin
        fail("BIST_STATUS does not report a pass");
      end
      if (status[40:25] < MIN_CYCLES || status[40:25] >= MAX_CYCLES) begin
        fail($sformatf("the run took %0d cycles, outside %0d to %0d", status[40:25], MIN_CYCLES, MAX_CYCLES - 1));
      end

      // The counter wraps at 65,536, so the elapsed clk cycles bound it as well
      if (done_cycle - request_cycle >= MAX_CYCLES || done_cycle - request_cycle < status[40:25]) begin
        fail($sformatf("%0d clk cycles from the start to the done snapshot do not fit the counter's %0d below %0d",
                       done_cycle - request_cycle, status[40:25], MAX_CYCLES));
      end
    end

    if (failures != 0) begin
      $error("%0d BIST failures", failures);
      $display("BIST FAIL");
    end else begin
      $display("BIST PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(4 * MAX_CYCLES * CLK_PERIOD);
    $error("BIST bench still running at %0t", $realtime);
    $display("BIST FAIL");
    $finish;
  end

endmodule
