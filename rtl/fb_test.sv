// Test structures

module fb_test (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        bist_request,
  input  logic        traffic_idle,
  output logic        bist_running,
  output logic        bist_finished,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic [1:0]  bist_pattern,
  output logic        bist_clear,
  input  logic [19:0] bist_fail,
  input  logic [23:0] miss_count,
  input  logic [7:0]  step_errors,
  input  logic [7:0]  packet_errors,
  input  logic        test_mode
);

  logic start_level_tck;
  logic start_level;
  logic snapshot_request;
  logic snapshot_request_seen;
  logic snapshot_ack;
  logic snapshot_ack_seen;
  logic snapshot_echo;
  logic snapshot_load;
  logic [2:0] release_age;
  logic snapshot_loaded;
  logic snapshot_live;
  logic status_copy;
  logic [40:0] bist_status;
  logic [39:0] block_status;
  logic [40:0] bist_status_hold;
  logic [39:0] block_status_hold;
  logic controller_en;
  logic controller_men;
  logic controller_wen;
  logic controller_ren;
  logic status_done;
  logic status_pass;
  logic status_stale;
  logic [19:0] status_fail;
  logic [15:0] status_cycles;

  // Run the test access port on tck
  fb_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .start_level(start_level_tck),
    .snapshot_request(snapshot_request),
    .snapshot_ack(snapshot_ack),
    .snapshot_ack_seen(snapshot_ack_seen),
    .snapshot_live(snapshot_live),
    .bist_status_hold(bist_status_hold),
    .block_status_hold(block_status_hold)
  );

  // Bring the start level to clk. The synchronizer resets to 1 so that only a rise after rst_n starts a run.
  fb_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(start_level_tck),
    .q(start_level)
  );

  // Run March C- on clk
  fb_bist_ctrl u_bist_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .start_level(start_level),
    .traffic_idle(traffic_idle),
    .bist_fail(bist_fail),
    .bist_request(bist_request),
    .bist_running(bist_running),
    .bist_finished(bist_finished),
    .bist_en(controller_en),
    .bist_men(controller_men),
    .bist_wen(controller_wen),
    .bist_ren(controller_ren),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .status_done(status_done),
    .status_pass(status_pass),
    .status_stale(status_stale),
    .status_fail(status_fail),
    .status_cycles(status_cycles)
  );

  // Keep the memories off their BIST port in scan test
  assign bist_en = controller_en && !test_mode;
  assign bist_men = controller_men && !test_mode;
  assign bist_wen = controller_wen && !test_mode;
  assign bist_ren = controller_ren && !test_mode;

  // Synchronize the snapshot request
  fb_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(snapshot_request),
    .q(snapshot_request_seen)
  );

  // Return the acknowledge as the tck side sees it. It resets to 1, the opposite of the acknowledge, so after rst_n the holding registers stay unchanged until the tck side has seen the cleared acknowledge.
  fb_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_echo_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(snapshot_ack_seen),
    .q(snapshot_echo)
  );

  // Serve a new request once the tck side has seen the last acknowledge
  assign snapshot_load = (snapshot_request_seen != snapshot_ack) && (snapshot_echo == snapshot_ack);

  // Acknowledge a request with the load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_ack <= snapshot_request_seen;
    end
  end

  // Load once after every release of rst_n, in the third cycle, because the start level's synchronizer shows its reset value of 1
  // until then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_age <= '0;
    end else begin
      release_age <= {release_age[1:0], 1'b1};
    end
  end

  assign snapshot_loaded = release_age[2];
  assign status_copy = snapshot_load || (release_age[1] && !release_age[2]);

  // Tell the tck side that the holding registers were loaded since the last rst_n. rst_n clears this synchronizer at once, so no
  // capture during or after a reset takes a snapshot from before it.
  fb_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_live_sync (
    .clk(tck),
    .rst_n(rst_n),
    .d(snapshot_loaded),
    .q(snapshot_live)
  );

  // Gather the status
  assign bist_status = {start_level, status_cycles, status_fail, status_stale, status_pass, status_done, bist_request};
  assign block_status = {packet_errors, step_errors, miss_count};

  // Copy the status. The holding registers have no reset, because a reset would change them while the tck side may still take them as valid.
  always_ff @(posedge clk) begin
    if (status_copy) begin
      bist_status_hold <= bist_status;
      block_status_hold <= block_status;
    end
  end

endmodule
