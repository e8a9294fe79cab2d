// Lane address stage

module fb_lane_address
#(
  parameter int LANES = fb_pkg::LANES
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         part,
  input  logic               seg_valid,
  input  logic [23:0]        seg_x,
  input  logic [23:0]        seg_y,
  input  logic [20:0]        seg_dx,
  input  logic [20:0]        seg_dy,
  input  logic [15:0]        origin,
  input  logic signed [17:0] slot_offset,
  output logic               read_request,
  output logic [8:0]         read_address [4],
  output logic               issue_valid,
  output logic signed [17:0] issue_row,
  output logic signed [19:0] issue_column,
  output logic [1:0]         issue_word,
  output logic [17:0]        issue_fraction_x,
  output logic [17:0]        issue_fraction_y,
  output logic [20:0]        issue_step_x,
  output logic [20:0]        issue_step_y,
  output logic               issue_reverse_x,
  output logic               issue_reverse_y,
  output logic               issue_swap_even,
  output logic               issue_swap_odd
);

  localparam int SUBCYCLES = 64 / LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int SUM_W = 40;

  logic               seg_valid_q;
  logic signed [23:0] seg_x_q;
  logic signed [23:0] seg_y_q;
  logic signed [20:0] seg_dx_q;
  logic signed [20:0] seg_dy_q;
  logic [5:0]         sub;
  logic               issue;
  logic [5:0]         first_lane;
  logic               reverse_x;
  logic               reverse_y;
  logic signed [SUM_W-1:0] offset_x;
  logic signed [SUM_W-1:0] offset_y;
  logic signed [SUM_W-1:0] position_x;
  logic signed [SUM_W-1:0] position_y;
  logic signed [SUM_W-1:0] slot_sum;
  logic signed [17:0] row;
  logic signed [19:0] column;
  logic signed [20:0] slot_raw;
  logic [7:0]         slot_low;
  logic [7:0]         slot_even;
  logic [1:0]         word;
  logic [9:0]         linear_even;
  logic [9:0]         linear_odd;
  logic [9:0]         linear_even_next;
  logic [9:0]         linear_odd_next;

  // Register the segment at the partition input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid_q <= 1'b0;
      seg_x_q <= '0;
      seg_y_q <= '0;
      seg_dx_q <= '0;
      seg_dy_q <= '0;
    end else begin
      seg_valid_q <= seg_valid;
      if (seg_valid) begin
        seg_x_q <= seg_x;
        seg_y_q <= seg_y;
        seg_dx_q <= seg_dx;
        seg_dy_q <= seg_dy;
      end
    end
  end

  // Count sub-cycles of the held segment
  if (SUBCYCLES > 1) begin : g_sub
    localparam int SUB_W = $clog2(SUBCYCLES);

    logic [SUB_W-1:0] sub_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sub_q <= '0;
      end else if (issue) begin
        sub_q <= sub_q + 1'b1;
      end
    end

    assign sub = 6'(sub_q);
  end else begin : g_no_sub
    assign sub = '0;
  end

  assign issue = seg_valid_q || (sub != '0);

  // Pick the first or last lane, whichever lies lower
  assign first_lane = sub << LANE_BITS;
  assign reverse_x = seg_dx_q[20];
  assign reverse_y = seg_dy_q[20];

  // Form m*step from the set bits of m
  function automatic logic signed [SUM_W-1:0] column_offset(
    input logic [1:0]         part_number,
    input logic [5:0]         first,
    input logic               reverse,
    input logic signed [20:0] step
  );
    logic signed [SUM_W-1:0] wide_step;
    logic signed [SUM_W-1:0] sum;
    wide_step = SUM_W'(step);
    sum = '0;
    if (part_number[1]) sum = sum + (wide_step <<< 9);
    if (part_number[0]) sum = sum + (wide_step <<< 8);
    for (int bit_index = LANE_BITS; bit_index < 6; bit_index++) begin
      if (first[bit_index]) sum = sum + (wide_step <<< bit_index);
    end
    if (reverse) sum = sum + (wide_step <<< LANE_BITS) - wide_step;
    return sum;
  endfunction

  assign offset_x = column_offset(part, first_lane, reverse_x, seg_dx_q);
  assign offset_y = column_offset(part, first_lane, reverse_y, seg_dy_q);

  // Place the lowest lane in the window and in the ring
  assign position_x = (SUM_W'(seg_x_q) <<< 10) + offset_x - (SUM_W'({1'b0, origin}) <<< 18);
  assign position_y = (SUM_W'(seg_y_q) <<< 10) + offset_y;
  assign slot_sum = (SUM_W'(seg_y_q) <<< 10) + offset_y + (SUM_W'(slot_offset) <<< 19);

  assign column = position_x[37:18];
  assign row = position_y[35:18];
  assign slot_raw = slot_sum[39:19];

  // Clamp the word pair to the window
  always_comb begin
    if (column[19]) begin
      word = 2'd0;
    end else if (column[18:8] != '0) begin
      word = 2'd3;
    end else begin
      word = column[7:6];
    end
  end

  // Bring the slot into 0..203
  // The offset from the newest row keeps slot_raw within one ring length
  // of the range for every resident row, so one correction is enough.
  assign slot_low = slot_raw[20] ? 8'(slot_raw + 21'sd204) : slot_raw[7:0];
  assign slot_even = !row[0] ? slot_low : (slot_low == 8'd203) ? 8'd0 : slot_low + 8'd1;

  // Linear word addresses of both pairs
  assign linear_even = 10'(slot_even) * 10'd5 + 10'(word);
  assign linear_odd = 10'(slot_low) * 10'd5 + 10'(word);
  assign linear_even_next = linear_even + 10'd1;
  assign linear_odd_next = linear_odd + 10'd1;

  assign read_request = issue;
  assign read_address[0] = linear_even_next[9:1];
  assign read_address[1] = linear_even[9:1];
  assign read_address[2] = linear_odd_next[9:1];
  assign read_address[3] = linear_odd[9:1];

  // Register the sub-cycle for the lane stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_row <= '0;
      issue_column <= '0;
      issue_word <= '0;
      issue_fraction_x <= '0;
      issue_fraction_y <= '0;
      issue_step_x <= '0;
      issue_step_y <= '0;
      issue_reverse_x <= 1'b0;
      issue_reverse_y <= 1'b0;
      issue_swap_even <= 1'b0;
      issue_swap_odd <= 1'b0;
    end else begin
      issue_valid <= issue;
      issue_row <= row;
      issue_column <= column;
      issue_word <= word;
      issue_fraction_x <= position_x[17:0];
      issue_fraction_y <= position_y[17:0];
      issue_step_x <= reverse_x ? 21'(-seg_dx_q) : 21'(seg_dx_q);
      issue_step_y <= reverse_y ? 21'(-seg_dy_q) : 21'(seg_dy_q);
      issue_reverse_x <= reverse_x;
      issue_reverse_y <= reverse_y;
      issue_swap_even <= linear_even[0];
      issue_swap_odd <= linear_odd[0];
    end
  end

endmodule
