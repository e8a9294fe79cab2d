// Aurochs-FB top level

module aurochs_fb
  import fb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [63:0]   in_data,
  input  logic          in_valid,
  output logic          in_ready,
  output logic [255:0]  frame_data,
  output logic          frame_valid,
  input  logic          frame_ready,
  input  logic          stage_step,
  input  logic          tck,
  input  logic          trst_n,
  input  logic          tap_tms,
  input  logic          tap_tdi,
  output logic          tap_tdo,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out
);

  // A segment holds a credit from its issue until its beat leaves the bus,
  // 11 + 64/LANES cycles with frame_ready high. One issue every 64/LANES
  // cycles then needs 12 beats of FIFO at 64 lanes (6 at 32, 3 at 16) beside
  // the output register, and issue stops when the credits run out, so no beat
  // is lost while frame_ready is low.
  localparam int FIFO_DEPTH = (11 + SUBCYCLES) / SUBCYCLES;
  localparam int CREDITS = FIFO_DEPTH + 1;

  // Reset synchronizer
  logic rst_n_sync;

  fb_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_n_sync)
  );

  // Test unit signals
  logic        bist_request;
  logic        bist_running;
  logic        bist_finished;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [1:0]  bist_pattern;
  logic        bist_clear;
  logic [19:0] bist_fail;
  logic [3:0]  warp_fail;
  logic [3:0]  gather_fail [4];
  logic [23:0] miss_count;
  logic [7:0]  step_errors;
  logic [7:0]  packet_errors;
  logic        traffic_idle;
  logic        bist_stop;

  assign bist_stop = bist_request || bist_running;

  // Ingest
  logic              row_valid;
  logic [1:0]        row_kind;
  logic [63:0]       row_data;
  logic [POS_W-1:0]  next_x0;
  logic [POS_W-1:0]  next_y0;
  logic [STEP_W-1:0] cfg_step_x;
  logic [STEP_W-1:0] cfg_step_y;
  logic [STEP_W-1:0] cfg_row_x;
  logic [STEP_W-1:0] cfg_row_y;
  logic [STEP_W-1:0] cfg_col_x;
  logic [STEP_W-1:0] cfg_col_y;
  logic [3:0]        cfg_grid_shift;
  logic              strip_allowed;
  logic              strip_take;
  logic [23:0]       strip_frames;
  logic              row_room;
  logic              row_done;
  logic              grid_valid;
  logic [7:0]        grid_row;
  logic [63:0]       grid_word;
  logic              grid_done;
  logic              at_boundary;

  fb_ingest u_ingest (
    .clk(clk),
    .rst_n(rst_n_sync),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .row_valid(row_valid),
    .row_kind(row_kind),
    .row_data(row_data),
    .next_x0(next_x0),
    .next_y0(next_y0),
    .cfg_step_x(cfg_step_x),
    .cfg_step_y(cfg_step_y),
    .cfg_row_x(cfg_row_x),
    .cfg_row_y(cfg_row_y),
    .cfg_col_x(cfg_col_x),
    .cfg_col_y(cfg_col_y),
    .cfg_grid_shift(cfg_grid_shift),
    .strip_allowed(strip_allowed),
    .strip_take(strip_take),
    .strip_frames(strip_frames),
    .row_room(row_room),
    .row_done(row_done),
    .grid_valid(grid_valid),
    .grid_row(grid_row),
    .grid_word(grid_word),
    .grid_done(grid_done),
    .bist_stop(bist_stop),
    .at_boundary(at_boundary),
    .packet_errors(packet_errors)
  );

  // Sequencer
  logic        row_commit;
  logic        issue;
  logic [33:0] nominal_x;
  logic [33:0] nominal_y;
  logic [1:0]  quarter;
  logic        first_segment;
  logic        last_segment;
  logic        frame_ylow_valid;
  logic [17:0] frame_ylow;
  logic        slice_arrived;
  logic        beat_sent;
  logic        sequencer_idle;

  fb_sequencer #(
    .CREDITS(CREDITS)
  ) u_sequencer (
    .clk(clk),
    .rst_n(rst_n_sync),
    .stage_step(stage_step),
    .next_x0(next_x0),
    .next_y0(next_y0),
    .cfg_step_x(cfg_step_x),
    .cfg_step_y(cfg_step_y),
    .cfg_row_x(cfg_row_x),
    .cfg_row_y(cfg_row_y),
    .cfg_col_x(cfg_col_x),
    .cfg_col_y(cfg_col_y),
    .strip_take(strip_take),
    .strip_frames(strip_frames),
    .strip_allowed(strip_allowed),
    .row_done(row_done),
    .row_room(row_room),
    .row_commit(row_commit),
    .issue(issue),
    .nominal_x(nominal_x),
    .nominal_y(nominal_y),
    .quarter(quarter),
    .first_segment(first_segment),
    .last_segment(last_segment),
    .frame_ylow_valid(frame_ylow_valid),
    .frame_ylow(frame_ylow),
    .slice_arrived(slice_arrived),
    .beat_sent(beat_sent),
    .bist_stop(bist_stop),
    .bist_running(bist_running),
    .bist_finished(bist_finished),
    .idle(sequencer_idle),
    .step_errors(step_errors)
  );

  // Warp engine
  logic              seg_valid;
  logic [POS_W-1:0]  seg_x;
  logic [POS_W-1:0]  seg_y;
  logic [STEP_W-1:0] seg_dx;
  logic [STEP_W-1:0] seg_dy;

  fb_warp u_warp (
    .clk(clk),
    .rst_n(rst_n_sync),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .issue(issue),
    .nominal_x(nominal_x),
    .nominal_y(nominal_y),
    .quarter(quarter),
    .first_segment(first_segment),
    .last_segment(last_segment),
    .cfg_col_x(cfg_col_x),
    .cfg_col_y(cfg_col_y),
    .cfg_grid_shift(cfg_grid_shift),
    .strip_take(strip_take),
    .grid_valid(grid_valid),
    .grid_row(grid_row),
    .grid_word(grid_word),
    .grid_done(grid_done),
    .seg_valid(seg_valid),
    .seg_x(seg_x),
    .seg_y(seg_y),
    .seg_dx(seg_dx),
    .seg_dy(seg_dy),
    .frame_ylow_valid(frame_ylow_valid),
    .frame_ylow(frame_ylow),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(warp_fail)
  );

  // Partitions
  logic [3:0]   slice_valid;
  logic [255:0] slice_data;
  logic [27:0]  slice_miss;

  fb_gather u_gather0 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .part_id(2'd0),
    .seg_valid(seg_valid),
    .seg_x(seg_x),
    .seg_y(seg_y),
    .seg_dx(seg_dx),
    .seg_dy(seg_dy),
    .row_valid(row_valid),
    .row_kind(row_kind),
    .row_data(row_data),
    .row_commit(row_commit),
    .slice_valid(slice_valid[0]),
    .slice_data(slice_data[63:0]),
    .slice_miss(slice_miss[6:0]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(gather_fail[0]),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  fb_gather u_gather1 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .part_id(2'd1),
    .seg_valid(seg_valid),
    .seg_x(seg_x),
    .seg_y(seg_y),
    .seg_dx(seg_dx),
    .seg_dy(seg_dy),
    .row_valid(row_valid),
    .row_kind(row_kind),
    .row_data(row_data),
    .row_commit(row_commit),
    .slice_valid(slice_valid[1]),
    .slice_data(slice_data[127:64]),
    .slice_miss(slice_miss[13:7]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(gather_fail[1]),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  fb_gather u_gather2 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .part_id(2'd2),
    .seg_valid(seg_valid),
    .seg_x(seg_x),
    .seg_y(seg_y),
    .seg_dx(seg_dx),
    .seg_dy(seg_dy),
    .row_valid(row_valid),
    .row_kind(row_kind),
    .row_data(row_data),
    .row_commit(row_commit),
    .slice_valid(slice_valid[2]),
    .slice_data(slice_data[191:128]),
    .slice_miss(slice_miss[20:14]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(gather_fail[2]),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  fb_gather u_gather3 (
    .clk(clk),
    .rst_n(rst_n_sync),
    .part_id(2'd3),
    .seg_valid(seg_valid),
    .seg_x(seg_x),
    .seg_y(seg_y),
    .seg_dx(seg_dx),
    .seg_dy(seg_dy),
    .row_valid(row_valid),
    .row_kind(row_kind),
    .row_data(row_data),
    .row_commit(row_commit),
    .slice_valid(slice_valid[3]),
    .slice_data(slice_data[255:192]),
    .slice_miss(slice_miss[27:21]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(gather_fail[3]),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Top chains are stitched in the layout flow
  assign scan_out[7:0] = '0;

  // Frame output
  fb_frame_out #(
    .DEPTH(FIFO_DEPTH)
  ) u_frame_out (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .slice_valid(slice_valid),
    .slice_data(slice_data),
    .slice_miss(slice_miss),
    .frame_data(frame_data),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .beat_sent(beat_sent),
    .slice_arrived(slice_arrived),
    .miss_count(miss_count)
  );

  // Test port and BIST controller
  assign traffic_idle = sequencer_idle && at_boundary;
  assign bist_fail = {warp_fail, gather_fail[3], gather_fail[2], gather_fail[1], gather_fail[0]};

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

endmodule
