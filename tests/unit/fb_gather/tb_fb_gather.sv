// Partition unit testbench

`timescale 1ns / 1ps

module tb_fb_gather;

  parameter int LANES = 64;

  localparam int SUBCYCLES = 64 / LANES;
  localparam int MAX_CYCLES = 200000;
  localparam int MAX_SLICES = 40000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  part_id = '0;
  logic        seg_valid = 1'b0;
  logic [23:0] seg_x = '0;
  logic [23:0] seg_y = '0;
  logic [20:0] seg_dx = '0;
  logic [20:0] seg_dy = '0;
  logic        row_valid = 1'b0;
  logic [1:0]  row_kind = '0;
  logic [63:0] row_data = '0;
  logic        row_commit = 1'b0;
  logic        slice_valid;
  logic [63:0] slice_data;
  logic [6:0]  slice_miss;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [1:0]  bist_pattern = '0;
  logic        bist_clear = 1'b0;
  logic [3:0]  bist_fail;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  fb_gather #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .part_id(part_id),
    .seg_valid(seg_valid),
    .seg_x(seg_x),
    .seg_y(seg_y),
    .seg_dx(seg_dx),
    .seg_dy(seg_dy),
    .row_valid(row_valid),
    .row_kind(row_kind),
    .row_data(row_data),
    .row_commit(row_commit),
    .slice_valid(slice_valid),
    .slice_data(slice_data),
    .slice_miss(slice_miss),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  always #4 clk = !clk;

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // Macro pins seen by every bank
  logic [3:0] pin_men;
  logic [3:0] pin_bist_men;
  logic       pin_bist_en;

  assign pin_men = {dut.u_bank3.u_macro.A_MEN, dut.u_bank2.u_macro.A_MEN,
                    dut.u_bank1.u_macro.A_MEN, dut.u_bank0.u_macro.A_MEN};
  assign pin_bist_men = {dut.u_bank3.u_macro.A_BIST_MEN, dut.u_bank2.u_macro.A_BIST_MEN,
                         dut.u_bank1.u_macro.A_BIST_MEN, dut.u_bank0.u_macro.A_BIST_MEN};
  assign pin_bist_en = dut.u_bank0.u_macro.A_BIST_EN;

  // Check that no functional access lies within two edges after A_BIST_EN changes
  logic bist_en_seen = 1'b0;
  int   since_change = 100;

  int   guard_checks = 0;

  always @(posedge clk) begin
    if (pin_bist_en != bist_en_seen) begin
      since_change = 0;
    end else if (since_change < 100) begin
      since_change++;
    end
    bist_en_seen = pin_bist_en;
    if (since_change < 2) begin
      guard_checks++;
      if (pin_men !== '0) begin
        fail($sformatf("functional enable %b at edge %0d after a BIST enable change", pin_men, since_change + 1));
      end
    end
  end

  // Drive the BIST bus
  task automatic bist_op(input logic write, input logic read, input logic [8:0] address,
                         input logic [1:0] pattern);
    @(negedge clk);
    bist_men = 1'b1;
    bist_wen = write;
    bist_ren = read;
    bist_addr = address;
    bist_pattern = pattern;
  endtask

  task automatic bist_idle(input int count);
    repeat (count) begin
      @(negedge clk);
      bist_men = 1'b0;
      bist_wen = 1'b0;
      bist_ren = 1'b0;
    end
  endtask

  task automatic segment_pulse();
    @(negedge clk);
    seg_valid = 1'b1;
    seg_x = 24'h000100;
    seg_y = 24'h000200;
    seg_dx = 21'h040000;
    seg_dy = 21'h0;
    @(negedge clk);
    seg_valid = 1'b0;
  endtask

  task automatic reset_dut();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  // Compare the stored words with the background codes
  function automatic logic [63:0] background(input logic [1:0] pattern, input int address);
    logic [63:0] checkerboard;
    checkerboard = (address % 2 == 0) ? {16{4'h5}} : {16{4'hA}};
    case (pattern)
      2'd0: return '0;
      2'd1: return '1;
      2'd2: return checkerboard;
      default: return ~checkerboard;
    endcase
  endfunction

  task automatic check_background(input logic [1:0] pattern);
    for (int address = 0; address < 512; address += 73) begin
      checks++;
      if (dut.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] !== background(pattern, address)
          || dut.u_bank3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] !== background(pattern, address)) begin
        fail($sformatf("background %0d at address %0d: %h", pattern, address,
                       dut.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]));
      end
    end
  endtask

  // Memory BIST: backgrounds, an injected fault, clearing, the enable guard
  task automatic run_bist();
    $display("bist: write and read every background");
    @(negedge clk);
    bist_en = 1'b1;
    bist_idle(3);
    for (int pattern = 0; pattern < 4; pattern++) begin
      for (int address = 0; address < 512; address++) begin
        bist_op(1'b1, 1'b0, 9'(address), 2'(pattern));
      end
      bist_idle(2);
      check_background(2'(pattern));
      for (int address = 0; address < 512; address++) begin
        bist_op(1'b0, 1'b1, 9'(address), 2'(pattern));
      end
      bist_idle(5);
      checks++;
      if (bist_fail !== 4'b0000) begin
        fail($sformatf("bist_fail %b on good memories, background %0d", bist_fail, pattern));
      end
    end

    $display("bist: fault in bank 2, address 37");
    dut.u_bank2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[37][13] =
      !dut.u_bank2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[37][13];
    for (int address = 30; address < 40; address++) begin
      bist_op(1'b0, 1'b1, 9'(address), 2'd3);
    end
    bist_idle(5);
    checks++;
    if (bist_fail !== 4'b0100) begin
      fail($sformatf("bist_fail %b after a fault in bank 2, expected 0100", bist_fail));
    end

    $display("bist: flags stay until cleared");
    bist_idle(10);
    checks++;
    if (bist_fail !== 4'b0100) begin
      fail($sformatf("bist_fail %b did not hold", bist_fail));
    end
    @(negedge clk);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    bist_idle(3);
    checks++;
    if (bist_fail !== 4'b0000) begin
      fail($sformatf("bist_fail %b after bist_clear", bist_fail));
    end

    $display("bist: segments around the end of the run");
    fork
      begin
        @(negedge clk);
        bist_en = 1'b0;
      end
      begin
        repeat (6) segment_pulse();
      end
    join
    bist_idle(12);
    checks++;
    if (guard_checks < 4) begin
      fail($sformatf("only %0d edges checked after BIST enable changes", guard_checks));
    end
  endtask

  // Reset in mid-traffic clears every output
  task automatic run_reset();
    $display("reset: asserted during segments and row words");
    fork
      begin
        repeat (3) segment_pulse();
      end
      begin
        @(negedge clk);
        row_valid = 1'b1;
        row_kind = 2'd1;
        @(negedge clk);
        row_kind = 2'd0;
        row_data = '1;
        repeat (2) @(negedge clk);
        rst_n = 1'b0;
        row_valid = 1'b0;
      end
    join
    repeat (3) @(negedge clk);
    checks++;
    if (slice_valid !== 1'b0 || slice_data !== '0 || slice_miss !== '0 || bist_fail !== '0) begin
      fail("outputs not cleared by reset");
    end
    rst_n = 1'b1;
    repeat (12) begin
      @(negedge clk);
      checks++;
      if (slice_valid) begin
        fail("slice after reset without a segment");
      end
    end
  endtask

  // Test mode keeps both enables low and the read-data registers still
  task automatic run_test_mode();
    logic [63:0] held;
    $display("test mode: macro enables and read-data registers");
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b0;
    held = dut.read_data[1];
    repeat (4) begin
      segment_pulse();
      checks++;
      if (pin_men !== '0 || pin_bist_men !== '0) begin
        fail("macro enabled in test mode");
      end
    end
    repeat (8) @(negedge clk);
    checks++;
    if (dut.read_data[1] !== held) begin
      fail("read-data register changed in scan capture");
    end
    test_mode = 1'b0;
  endtask

  // Replay the generated cycles and compare every slice
  logic [163:0] stimulus [MAX_CYCLES];
  logic [103:0] expected [MAX_SLICES];
  int           cycle_count;
  int           slice_count;
  int           slice_index;
  int           edge_number;

  task automatic run_vectors();
    logic [163:0] vector;
    logic [103:0] entry;
    string        stimulus_file;
    string        expected_file;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("cycles=%d", cycle_count) || !$value$plusargs("slices=%d", slice_count)) begin
      fail("plusargs stimulus, expected, cycles and slices are required");
      return;
    end
    $readmemh(stimulus_file, stimulus, 0, cycle_count - 1);
    $readmemh(expected_file, expected, 0, slice_count - 1);
    $display("vectors: %0d cycles, %0d slices", cycle_count, slice_count);

    slice_index = 0;
    for (edge_number = 0; edge_number < cycle_count + 20; edge_number++) begin
      @(negedge clk);
      vector = (edge_number < cycle_count) ? stimulus[edge_number] : '0;
      part_id = vector[160:159];
      seg_valid = vector[158];
      seg_x = vector[157:134];
      seg_y = vector[133:110];
      seg_dx = vector[109:89];
      seg_dy = vector[88:68];
      row_valid = vector[67];
      row_kind = vector[66:65];
      row_data = vector[64:1];
      row_commit = vector[0];
      @(posedge clk);
      #1;
      if (slice_valid === 1'bx || slice_valid === 1'bz) begin
        fail($sformatf("slice_valid unknown at edge %0d", edge_number));
      end
      if (slice_valid) begin
        checks++;
        if (slice_index >= slice_count) begin
          fail($sformatf("slice at edge %0d beyond the %0d expected", edge_number, slice_count));
        end else begin
          entry = expected[slice_index];
          if (entry[103:72] != 32'(edge_number)) begin
            fail($sformatf("slice %0d at edge %0d, expected at %0d", slice_index, edge_number, entry[103:72]));
          end
          if (slice_data !== entry[63:0] || slice_miss !== entry[70:64]) begin
            fail($sformatf("slice %0d: data %h miss %0d, expected %h miss %0d", slice_index,
                           slice_data, slice_miss, entry[63:0], entry[70:64]));
          end
        end
        slice_index++;
        if (slice_index % 2000 == 0) begin
          $display("vectors: %0d slices checked", slice_index);
        end
      end
    end
    checks++;
    if (slice_index != slice_count) begin
      fail($sformatf("%0d slices seen, %0d expected", slice_index, slice_count));
    end
  endtask

  initial begin
    $display("testbench: LANES = %0d", LANES);
    reset_dut();
    run_bist();
    run_test_mode();
    run_reset();
    reset_dut();
    run_vectors();
    $display("testbench: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
