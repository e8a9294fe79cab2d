// Scan shift flush test

`timescale 1ns/1ps

module tb_scan_shift;

  localparam real SHIFT_PERIOD = 20.0;
  localparam int CHAINS = 40;
  localparam int TOP_CHAINS = 8;
  localparam int PARTITION_CHAINS = 8;
  localparam int SHIFT_CYCLES = 1400;
  localparam int MIN_COMPARED = 256;
  localparam int PRINTED_MISMATCHES = 8;

  logic clk = 1'b0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;
  wire in_ready;
  wire [255:0] frame_data;
  wire frame_valid;
  wire tap_tdo;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // Hold the block in scan shift with the test port in reset
  aurochs_fb dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_data(64'd0),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .frame_data(frame_data),
    .frame_valid(frame_valid),
    .frame_ready(1'b1),
    .stage_step(1'b0),
    .tck(1'b0),
    .trst_n(1'b0),
    .tap_tms(1'b1),
    .tap_tdi(1'b0),
    .tap_tdo(tap_tdo),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic pattern [CHAINS][SHIFT_CYCLES];
  logic observed [CHAINS][SHIFT_CYCLES];
  int length [CHAINS];
  int failures = 0;

  function automatic string chain_name(input int chain);
    if (chain < TOP_CHAINS) begin
      return $sformatf("aurochs_fb chain %0d", chain);
    end
    return $sformatf("u_gather%0d chain %0d", (chain - TOP_CHAINS) / PARTITION_CHAINS,
                     (chain - TOP_CHAINS) % PARTITION_CHAINS);
  endfunction

  // Build each chain's flush pattern
  // 0011 repeated, a marker with the chain number, then a pseudo-random
  // sequence seeded by the chain number, so that no two chains carry the
  // same bits and a swapped or merged chain cannot match.
  task automatic build_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr = 16'hACE1 ^ (16'(chain) * 16'h9E37);
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        if (cycle < 32) begin
          pattern[chain][cycle] = cycle % 4 >= 2;
        end else if (cycle < 40) begin
          pattern[chain][cycle] = cycle != 39;
        end else if (cycle < 48) begin
          pattern[chain][cycle] = chain[cycle - 40];
        end else begin
          pattern[chain][cycle] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // Count the bits that differ for a given chain length
  function automatic int mismatches(input int chain, input int delay);
    int count = 0;
    for (int cycle = delay; cycle < SHIFT_CYCLES; cycle++) begin
      if (observed[chain][cycle] !== pattern[chain][cycle - delay]) count++;
    end
    return count;
  endfunction

  // Find the one delay at which every output bit matches
  task automatic measure(input int chain);
    int best_delay = 1;
    int best_count = SHIFT_CYCLES;
    real best_share = 2.0;
    int shown = 0;
    length[chain] = 0;
    for (int delay = 1; delay <= SHIFT_CYCLES - MIN_COMPARED; delay++) begin
      int count = mismatches(chain, delay);
      if (count == 0) begin
        length[chain] = delay;
        $display("Chain %0d (%s): %0d flops, %0d bits checked", chain, chain_name(chain), delay,
                 SHIFT_CYCLES - delay);
        return;
      end
      if (real'(count) / (SHIFT_CYCLES - delay) < best_share) begin
        best_share = real'(count) / (SHIFT_CYCLES - delay);
        best_count = count;
        best_delay = delay;
      end
    end

    failures++;
    $display("FAIL: chain %0d (%s) matches at no length; closest is %0d flops with %0d of %0d bits wrong",
             chain, chain_name(chain), best_delay, best_count, SHIFT_CYCLES - best_delay);
    for (int cycle = best_delay; cycle < SHIFT_CYCLES && shown < PRINTED_MISMATCHES; cycle++) begin
      if (observed[chain][cycle] !== pattern[chain][cycle - best_delay]) begin
        $display("  shift cycle %0d: scan_out[%0d] is %b, expected %b", cycle, chain,
                 observed[chain][cycle], pattern[chain][cycle - best_delay]);
        shown++;
      end
    end
  endtask

  // Check that one level's chains are within 10% of each other
  task automatic check_balance(input string level, input int first, input int count);
    int shortest = SHIFT_CYCLES;
    int longest = 0;
    for (int chain = first; chain < first + count; chain++) begin
      if (length[chain] == 0) return;
      shortest = length[chain] < shortest ? length[chain] : shortest;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if ((longest - shortest) * 10 > shortest) begin
      failures++;
      $display("FAIL: %s chains run from %0d to %0d flops, more than 10%% apart", level, shortest, longest);
    end else begin
      $display("%s chains: %0d to %0d flops", level, shortest, longest);
    end
  endtask

  initial begin
    build_patterns();
    $display("Shifting %0d cycles at %0.1f ns into %0d chains", SHIFT_CYCLES, SHIFT_PERIOD, CHAINS);

    // Sample the outputs, then drive the next bit, on the falling edge
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 200 == 0) begin
        $display("Shift cycle %0d of %0d", cycle, SHIFT_CYCLES);
      end
    end

    // Measure every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain);
    end

    // Compare the chains of each level
    check_balance("aurochs_fb", 0, TOP_CHAINS);
    for (int instance_index = 0; instance_index < 4; instance_index++) begin
      check_balance($sformatf("u_gather%0d", instance_index), TOP_CHAINS + instance_index * PARTITION_CHAINS,
                    PARTITION_CHAINS);
    end

    if (failures != 0) begin
      $error("%0d scan shift failures", failures);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
