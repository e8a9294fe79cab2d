// Test port and BIST bench

module tb_test_port;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_CTRL = 4'b0100;
  localparam logic [3:0] BIST_STATUS = 4'b0101;
  localparam logic [3:0] BLOCK_STATUS = 4'b0110;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam int RUN_LIMIT = 50000;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic test_mode = 1'b0;
  logic traffic_idle = 1'b1;
  logic rst_n_sync;
  logic bist_request;
  logic bist_running;
  logic bist_finished;
  logic bist_en;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [8:0] bist_addr;
  logic [1:0] bist_pattern;
  logic bist_clear;
  logic [19:0] bist_fail;
  logic [1:0] gather_fail;
  logic [1:0] warp_fail;
  logic [23:0] miss_count;
  logic [7:0] step_errors;
  logic [7:0] packet_errors;
  logic [31:0] traffic_count;
  logic corrupt = 1'b0;

  int passed = 0;
  int failed = 0;
  int errors = 0;
  string test_name = "setup";

  // Run clk at 8 ns and tck near 40 ns, so the phase between them drifts
  always #4 clk = !clk;

  initial begin
    #3.3;
    forever #20.013 tck = !tck;
  end

  fb_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_n_sync)
  );

  fb_test u_test (
    .clk(clk),
    .rst_n(rst_n_sync),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .bist_request(bist_request),
    .traffic_idle(traffic_idle),
    .bist_running(bist_running),
    .bist_finished(bist_finished),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .miss_count(miss_count),
    .step_errors(step_errors),
    .packet_errors(packet_errors),
    .test_mode(test_mode)
  );

  bench_gather u_gather0 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .corrupt(corrupt),
    .bist_fail(gather_fail)
  );

  bench_warp u_warp (
    .clk(clk),
    .rst_n(rst_n_sync),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .corrupt(1'b0),
    .bist_fail(warp_fail)
  );

  assign bist_fail = {2'b00, warp_fail, 14'b0, gather_fail};

  // Drive counters whose fields are tied to one count, so a torn snapshot shows
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      traffic_count <= '0;
    end else begin
      traffic_count <= traffic_count + 32'd1;
    end
  end

  assign miss_count = traffic_count[23:0];
  assign step_errors = traffic_count[7:0] ^ 8'hA5;
  assign packet_errors = traffic_count[15:8];

  // Report a failed check
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("  error in %s at %0t: %s", test_name, $realtime, message);
    end
  endtask

  // Check the idle cycles around each enable change
  logic [3:0] men_history;
  logic en_previous;
  int idle_after;
  int write_count;
  int read_count;
  int clear_count;

  always @(posedge clk) begin
    if (rst_n_sync !== 1'b1) begin
      men_history <= '0;
      en_previous <= 1'b0;
      idle_after <= 0;
    end else begin
      if (bist_en != en_previous) begin
        check(men_history[1:0] == 2'b00 && !bist_men, "access within two cycles before an enable change");
        idle_after <= 1;
      end else if (idle_after > 0) begin
        check(!bist_men, "access within two cycles after an enable change");
        idle_after <= 0;
      end
      check(!$isunknown({bist_request, bist_running, bist_finished, bist_en, bist_men, bist_wen, bist_ren, bist_addr, bist_pattern, bist_clear}), "unknown BIST output after reset");
      check(!bist_men || bist_en, "access with the enable low");
      check(!(bist_wen && bist_ren), "write and read together");
      men_history <= {men_history[2:0], bist_men};
      en_previous <= bist_en;
      if (bist_men && bist_wen) begin
        write_count++;
      end
      if (bist_men && bist_ren) begin
        read_count++;
      end
      if (bist_clear) begin
        clear_count++;
      end
    end
  end

  // Check that the holding registers stay still while the tck side takes them as valid
  logic hold_watch = 1'b0;

  always @(u_test.bist_status_hold or u_test.block_status_hold) begin
    if (hold_watch && trst_n && (u_test.u_tap.instruction == BIST_STATUS || u_test.u_tap.instruction == BLOCK_STATUS)) begin
      check(!u_test.u_tap.snapshot_valid, "holding registers changed while the snapshot was valid");
    end
  end

  // Move the TAP one tck cycle, sampling tdo before the edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tdo_value = tap_tdo;
    check(trst_n !== 1'b1 || !$isunknown(tdo_value), "unknown tdo");
    tap_tms = tms_value;
    tap_tdi = tdi_value;
    @(posedge tck);
  endtask

  task automatic tap_quiet_step(input logic tms_value);
    logic tdo_value;
    tap_step(tms_value, 1'b0, tdo_value);
    check(tdo_value === 1'b0, "tdo not 0 outside the shift states");
  endtask

  task automatic tap_idle(input int count);
    for (int index = 0; index < count; index++) begin
      tap_quiet_step(1'b0);
    end
  endtask

  // Reset the TAP with TMS high, ending in Run-Test/Idle
  task automatic tap_tms_reset();
    logic tdo_value;
    for (int index = 0; index < 5; index++) begin
      tap_step(1'b1, 1'b0, tdo_value);
    end
    tap_quiet_step(1'b0);
  endtask

  // Shift the instruction register from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    tap_quiet_step(1'b1);
    tap_quiet_step(1'b1);
    tap_quiet_step(1'b0);
    tap_quiet_step(1'b0);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], captured[index]);
    end
    tap_quiet_step(1'b1);
    tap_quiet_step(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    check(captured == 4'b0001, $sformatf("Capture-IR gave %b", captured));
  endtask

  // Shift a data register from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    data_out = '0;
    tap_quiet_step(1'b1);
    tap_quiet_step(1'b0);
    tap_quiet_step(1'b0);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], data_out[index]);
    end
    tap_quiet_step(1'b1);
    tap_quiet_step(1'b0);
  endtask

  task automatic write_start(input logic level);
    logic [63:0] unused;
    load_ir(BIST_CTRL);
    shift_dr({63'b0, level}, 1, unused);
  endtask

  // Read a status register after 8 tck cycles, scanning again while it is invalid
  task automatic read_status(input logic [3:0] code, output logic [63:0] value, output int attempts);
    int length;
    length = (code == BIST_STATUS) ? 42 : 41;
    load_ir(code);
    tap_idle(8);
    attempts = 0;
    do begin
      shift_dr('0, length, value);
      attempts++;
    end while (!value[0] && attempts < 4);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Pulse trst_n for three tck cycles
  task automatic pulse_trst();
    @(negedge tck);
    #7.1;
    trst_n = 1'b0;
    repeat (3) @(posedge tck);
    #11.3;
    trst_n = 1'b1;
    tap_tms = 1'b0;
    repeat (2) @(posedge tck);
  endtask

  // Pulse rst_n for the minimum of four clk cycles, away from the clk edge
  task automatic pulse_rst(input real offset);
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(offset);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
  endtask

  // BIST_STATUS fields
  function automatic logic status_valid(input logic [63:0] value);
    return value[0];
  endfunction

  function automatic logic status_running(input logic [63:0] value);
    return value[1];
  endfunction

  function automatic logic status_done(input logic [63:0] value);
    return value[2];
  endfunction

  function automatic logic status_pass(input logic [63:0] value);
    return value[3];
  endfunction

  function automatic logic status_stale(input logic [63:0] value);
    return value[4];
  endfunction

  function automatic logic [19:0] status_fail(input logic [63:0] value);
    return value[24:5];
  endfunction

  function automatic logic [15:0] status_cycles(input logic [63:0] value);
    return value[40:25];
  endfunction

  function automatic logic status_level(input logic [63:0] value);
    return value[41];
  endfunction

  // Start a run and wait for its end
  task automatic run_bist(input logic [19:0] expected_fail, input int hold_cycles, output int cycles);
    int waited;
    write_count = 0;
    read_count = 0;
    clear_count = 0;
    traffic_idle = 1'b0;
    write_start(1'b0);
    write_start(1'b1);
    waited = 0;
    while (!bist_request && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    check(bist_request, "no request after the start level rose");
    wait_clk(hold_cycles);
    check(!bist_running && !bist_en, "run started while traffic was busy");
    traffic_idle = 1'b1;
    cycles = 0;
    waited = 0;
    do begin
      @(posedge clk);
      if (bist_running) begin
        cycles++;
      end
      waited++;
    end while (!bist_finished && waited < RUN_LIMIT);
    check(bist_finished, "run did not finish within 50,000 cycles");
    @(posedge clk);
    check(!bist_request && !bist_running, "request or running still high after the end");
    check(write_count == 5120 && read_count == 5120, $sformatf("%0d writes and %0d reads, expected 5120 each", write_count, read_count));
    check(clear_count == 1, $sformatf("%0d clear pulses", clear_count));
    check(bist_fail == expected_fail, $sformatf("fail flags %h, expected %h", bist_fail, expected_fail));
    $display("  run of %0d cycles, fail flags %h", cycles, bist_fail);
  endtask

  task automatic check_result(input logic [19:0] expected_fail, input int cycles, input logic level);
    logic [63:0] value;
    int attempts;
    read_status(BIST_STATUS, value, attempts);
    check(status_valid(value) && attempts == 1, $sformatf("snapshot not valid on the first scan (%0d scans)", attempts));
    check(!status_running(value) && status_done(value), "status not done");
    check(status_pass(value) == (expected_fail == '0), "pass bit wrong");
    check(!status_stale(value), "stale request reported");
    check(status_fail(value) == expected_fail, $sformatf("status fail %h", status_fail(value)));
    check(int'(status_cycles(value)) == cycles, $sformatf("status cycles %0d, bench counted %0d", status_cycles(value), cycles));
    check(status_level(value) == level, "start level wrong");
  endtask

  task automatic finish_test();
    if (errors == 0) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
    errors = 0;
  endtask

  // Tests
  task automatic test_idcode();
    logic [63:0] value;
    test_name = "idcode";
    shift_dr('0, 32, value);
    check(value[31:0] == 32'h1AF8B001, $sformatf("IDCODE after trst_n reads %h", value[31:0]));
    load_ir(BYPASS);
    load_ir(4'b1010);
    tap_tms_reset();
    shift_dr('0, 32, value);
    check(value[31:0] == 32'h1AF8B001, $sformatf("IDCODE after the TMS reset reads %h", value[31:0]));
    finish_test();
  endtask

  // Read IDCODE and load BYPASS with a pause in the middle of each shift
  task automatic test_pause();
    logic [31:0] value;
    logic [3:0] captured;
    test_name = "pause";
    tap_quiet_step(1'b1);
    tap_quiet_step(1'b0);
    tap_quiet_step(1'b0);
    for (int index = 0; index < 32; index++) begin
      tap_step(index == 12 || index == 31, 1'b0, value[index]);
      if (index == 12) begin
        tap_quiet_step(1'b0);
        tap_quiet_step(1'b0);
        tap_quiet_step(1'b1);
        tap_quiet_step(1'b0);
      end
    end
    tap_quiet_step(1'b1);
    tap_quiet_step(1'b0);
    check(value == 32'h1AF8B001, $sformatf("IDCODE read across Pause-DR gave %h", value));
    tap_quiet_step(1'b1);
    tap_quiet_step(1'b1);
    tap_quiet_step(1'b0);
    tap_quiet_step(1'b0);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 1 || index == 3, BYPASS[index], captured[index]);
      if (index == 1) begin
        tap_quiet_step(1'b0);
        tap_quiet_step(1'b1);
        tap_quiet_step(1'b0);
      end
    end
    tap_quiet_step(1'b1);
    tap_quiet_step(1'b0);
    check(captured == 4'b0001, $sformatf("Capture-IR across Pause-IR gave %b", captured));
    tap_idle(1);
    check(u_test.u_tap.instruction == BYPASS, "BYPASS not loaded across Pause-IR");
    finish_test();
  endtask

  task automatic test_bypass();
    logic [63:0] value;
    test_name = "bypass";
    load_ir(BYPASS);
    shift_dr(64'h00000000_0000_0B5D, 17, value);
    check(value[16:0] == {16'h0B5D, 1'b0}, $sformatf("BYPASS shifted %h", value[16:0]));
    load_ir(4'b0011);
    shift_dr(64'h00000000_0000_0003, 3, value);
    check(value[2:0] == 3'b110, $sformatf("unused code shifted %b", value[2:0]));
    finish_test();
  endtask

  task automatic test_bist_ctrl();
    logic [63:0] value;
    int waited;
    test_name = "bist_ctrl";
    traffic_idle = 1'b0;
    load_ir(BIST_CTRL);
    shift_dr(64'd1, 1, value);
    tap_idle(1);
    check(value[0] == 1'b0, "start level not 0 after trst_n");
    check(u_test.u_tap.start_level == 1'b1, "start level not written at Update-DR");
    waited = 0;
    while (!bist_request && waited < 20) begin
      @(posedge clk);
      waited++;
    end
    check(bist_request, "no request after the start level rose");
    shift_dr(64'd0, 1, value);
    tap_idle(1);
    check(value[0] == 1'b1, "BIST_CTRL does not capture its own value");
    check(u_test.u_tap.start_level == 1'b0, "start level not cleared");
    wait_clk(100);
    check(bist_request && !bist_running && !bist_en, "the request did not wait for idle traffic");
    finish_test();
  endtask

  task automatic test_good_run();
    int cycles;
    test_name = "bist_good";
    run_bist('0, 300, cycles);
    check(cycles > 10000 && cycles < 10600, $sformatf("run took %0d cycles", cycles));
    check_result('0, cycles, 1'b1);
    finish_test();
  endtask

  task automatic test_fault_run(input logic [19:0] expected_fail);
    int cycles;
    test_name = "bist_fault";
    run_bist(expected_fail, 40, cycles);
    check_result(expected_fail, cycles, 1'b1);
    finish_test();
  endtask

  // Flip one bit of the very last read of the run as it enters the read-data register, so only the tail wait can catch it. Sampling at the falling edge keeps the count clear of the registers' updates.
  task automatic test_last_read();
    int cycles;
    int reads;
    test_name = "bist_last_read";
    fork
      begin
        reads = 0;
        while (reads < 5120) begin
          @(negedge clk);
          if (bist_men && bist_ren) begin
            reads++;
          end
        end
        repeat (2) @(negedge clk);
        corrupt = 1'b1;
        @(negedge clk);
        corrupt = 1'b0;
      end
      begin
        run_bist(20'h00001, 20, cycles);
      end
    join
    check_result(20'h00001, cycles, 1'b1);
    finish_test();
  endtask

  task automatic test_snapshot();
    logic [63:0] value;
    logic [23:0] count;
    logic [23:0] count_previous;
    int attempts;
    test_name = "snapshot";
    count_previous = '0;
    for (int round = 0; round < 40; round++) begin
      read_status(BLOCK_STATUS, value, attempts);
      count = value[24:1];
      check(value[0] && attempts == 1, $sformatf("round %0d not valid on the first scan", round));
      check(value[32:25] == (count[7:0] ^ 8'hA5) && value[40:33] == count[15:8], $sformatf("round %0d torn snapshot %h", round, value));
      check(round == 0 || count > count_previous, $sformatf("round %0d count did not advance", round));
      count_previous = count;
      tap_idle(round % 7);
    end
    finish_test();
  endtask

  // Capture right after Update-IR, then scan again
  task automatic test_snapshot_early();
    logic [63:0] value;
    logic [3:0] captured;
    test_name = "snapshot_early";
    for (int round = 0; round < 10; round++) begin
      tap_quiet_step(1'b1);
      tap_quiet_step(1'b1);
      tap_quiet_step(1'b0);
      tap_quiet_step(1'b0);
      for (int index = 0; index < 4; index++) begin
        tap_step(index == 3, BLOCK_STATUS[index], captured[index]);
      end
      tap_quiet_step(1'b1);
      shift_dr('0, 41, value);
      check(value == '0, $sformatf("round %0d early capture %h", round, value));
      shift_dr('0, 41, value);
      check(value[0] == 1'b1, $sformatf("round %0d second scan not valid", round));
      tap_idle(round % 3);
    end
    finish_test();
  endtask

  task automatic test_trst_during_run();
    logic [63:0] value;
    int cycles;
    int waited;
    test_name = "trst_during_run";
    write_count = 0;
    read_count = 0;
    clear_count = 0;
    write_start(1'b0);
    write_start(1'b1);
    wait_clk(2000);
    check(bist_running && bist_en, "run not in progress");
    pulse_trst();
    check(bist_running, "trst_n stopped the run");
    tap_idle(1);
    shift_dr('0, 32, value);
    check(value[31:0] == 32'h1AF8B001, "IDCODE not selected after trst_n");
    load_ir(BIST_CTRL);
    shift_dr('0, 1, value);
    check(value[0] == 1'b0, "trst_n did not clear the start level");
    waited = 0;
    while (!bist_finished && waited < RUN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    check(bist_finished, "run did not finish after trst_n");
    wait_clk(2);
    check(write_count == 5120 && read_count == 5120, $sformatf("%0d writes and %0d reads", write_count, read_count));
    cycles = int'(u_test.u_bist_ctrl.status_cycles);
    check_result('0, cycles, 1'b0);
    finish_test();
  endtask

  task automatic test_rst_after_done();
    logic [63:0] value;
    int attempts;
    int cycles;
    test_name = "rst_after_done";
    run_bist('0, 20, cycles);
    pulse_rst(1.7);
    wait_clk(12000);
    check(!bist_request && !bist_running && !bist_en, "a run started after rst_n with the level left at 1");
    read_status(BIST_STATUS, value, attempts);
    check(status_valid(value), "snapshot not valid");
    check(status_stale(value) && !status_done(value) && !status_running(value) && status_level(value), $sformatf("status after rst_n %h", value));
    finish_test();
  endtask

  task automatic test_rst_during_run();
    logic [63:0] value;
    int attempts;
    int cycles;
    test_name = "rst_during_run";
    write_start(1'b0);
    write_start(1'b1);
    wait_clk(3000);
    check(bist_running && bist_en, "run not in progress");
    pulse_rst(2.9);
    check(!bist_running && !bist_en && !bist_men, "rst_n did not abort the run");
    wait_clk(15000);
    check(!bist_request && !bist_running, "the aborted run restarted");
    read_status(BIST_STATUS, value, attempts);
    check(status_valid(value) && status_stale(value) && !status_done(value) && !status_running(value), $sformatf("status after abort %h", value));
    run_bist('0, 20, cycles);
    check_result('0, cycles, 1'b1);
    finish_test();
  endtask

  // Reset one side or both while a status register is selected, before and after the snapshot arrives, then read it
  task automatic test_reset_handshake();
    logic [63:0] value;
    logic [3:0] captured;
    int attempts;
    real delay;
    test_name = "reset_handshake";
    for (int round = 0; round < 60; round++) begin
      delay = round * 7.9;
      if (round % 2 == 1) begin
        load_ir(BIST_STATUS);
      end
      tap_quiet_step(1'b1);
      tap_quiet_step(1'b1);
      tap_quiet_step(1'b0);
      tap_quiet_step(1'b0);
      for (int index = 0; index < 4; index++) begin
        tap_step(index == 3, BLOCK_STATUS[index], captured[index]);
      end
      tap_quiet_step(1'b1);
      fork
        begin
          #(delay);
          case (round % 4)
            0, 1: begin
              pulse_rst(0.3 + round * 0.13);
            end
            2: begin
              pulse_trst();
            end
            default: begin
              rst_n = 1'b0;
              trst_n = 1'b0;
              #(90.0 + round);
              if (round % 8 == 3) begin
                rst_n = 1'b1;
                #(17.0 + round);
                trst_n = 1'b1;
              end else begin
                trst_n = 1'b1;
                #(23.0 + round);
                rst_n = 1'b1;
              end
            end
          endcase
        end
        begin
          tap_idle(14);
        end
      join
      tap_tms = 1'b0;
      wait_clk(10);
      tap_idle(2);
      read_status(BLOCK_STATUS, value, attempts);
      check(value[0] && attempts <= 2, $sformatf("round %0d no valid snapshot after %0d scans", round, attempts));
      check(value[32:25] == (value[8:1] ^ 8'hA5) && value[40:33] == value[16:9], $sformatf("round %0d torn snapshot %h", round, value));
    end
    finish_test();
  endtask

  task automatic test_reset_sync();
    test_name = "reset_sync";
    @(posedge clk);
    #1.1;
    rst_n = 1'b0;
    #0.5;
    check(!rst_n_sync, "reset not asserted at once");
    wait_clk(4);
    #1.3;
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    check(!rst_n_sync, "reset released after one edge");
    @(posedge clk);
    #0.1;
    check(rst_n_sync, "reset not released after two edges");
    test_mode = 1'b1;
    #1.0;
    rst_n = 1'b0;
    #0.5;
    check(!rst_n_sync, "test mode does not pass rst_n");
    rst_n = 1'b1;
    #0.5;
    check(rst_n_sync, "test mode does not pass the release");
    test_mode = 1'b0;
    wait_clk(3);
    finish_test();
  endtask

  // Sequence
  initial begin
    string group;
    logic [19:0] expected_fail;
    if (!$value$plusargs("group=%s", group)) begin
      group = "main";
    end
    if (!$value$plusargs("expect_fail=%h", expected_fail)) begin
      expected_fail = '0;
    end
    $timeformat(-9, 1, " ns", 0);
    $display("test port bench, group %s", group);
    // Assert both resets with a clean falling edge, then release them
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #24;
    rst_n = 1'b1;
    trst_n = 1'b1;
    wait_clk(4);
    tap_idle(1);
    hold_watch = 1'b1;
    case (group)
      "main": begin
        test_idcode();
        test_pause();
        test_bypass();
        test_bist_ctrl();
        test_good_run();
        test_last_read();
        test_snapshot();
        test_snapshot_early();
        test_trst_during_run();
        test_rst_after_done();
        test_reset_sync();
      end
      "fault": begin
        test_fault_run(expected_fail);
      end
      "resets": begin
        test_rst_during_run();
        test_reset_handshake();
      end
      default: begin
        $display("unknown group %s", group);
        failed++;
      end
    endcase
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("test port bench failed");
    end
    $finish;
  end

endmodule
