// Lane offsets and hits

module fb_lane_offsets
#(
  parameter int LANES = fb_pkg::LANES
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               resident_any,
  input  logic [16:0]        newest_row,
  input  logic               issue_valid,
  input  logic               issue_last,
  input  logic [5:0]         issue_first,
  input  logic signed [17:0] issue_row,
  input  logic signed [19:0] issue_column,
  input  logic [1:0]         issue_word,
  input  logic [17:0]        issue_fraction_x,
  input  logic [17:0]        issue_fraction_y,
  input  logic [20:0]        issue_step_x,
  input  logic [20:0]        issue_step_y,
  input  logic               issue_reverse_x,
  input  logic               issue_reverse_y,
  input  logic               issue_swap_even,
  input  logic               issue_swap_odd,
  output logic               align_swap_even,
  output logic               align_swap_odd,
  output logic               align_row_odd,
  output logic [6:0]         align_rotate,
  output logic               lane_valid,
  output logic               lane_last,
  output logic [5:0]         lane_first,
  output logic [LANES-1:0]   lane_hit,
  output logic [LANES-1:0]   lane_upper,
  output logic [6:0]         lane_index [LANES],
  output logic [6:0]         lane_misses
);

  localparam int GROUPS = (LANES + 7) / 8;

  // Stage 3 scalars
  logic               valid_3;
  logic               last_3;
  logic [5:0]         first_3;
  logic               resident_low_3;
  logic               resident_high_3;
  logic [8:0]         bound_low_3;
  logic [8:0]         bound_high_3;
  logic [6:0]         rotate_3;
  logic               swap_even_3;
  logic               swap_odd_3;
  logic               row_odd_3;
  logic               reverse_x_3;
  logic               reverse_y_3;
  logic [17:0]        fraction_x_3;
  logic [17:0]        fraction_y_3;
  logic [22:0]        multiple_x_3 [8];
  logic [22:0]        multiple_y_3 [8];

  // Stage 4 lanes and scalars
  logic               valid_4;
  logic               last_4;
  logic [5:0]         first_4;
  logic               resident_low_4;
  logic               resident_high_4;
  logic [8:0]         bound_low_4;
  logic [8:0]         bound_high_4;
  logic               reverse_x_4;
  logic               reverse_y_4;
  logic [7:0]         offset_x_4 [LANES];
  logic [LANES-1:0]   same_row_4;
  logic [LANES-1:0]   next_row_4;

  // Stage 2 to 3: ring residency of rows Y and Y+1
  logic signed [19:0] row_distance;
  logic               resident_low;
  logic               resident_high;

  assign row_distance = $signed({3'b000, newest_row}) - 20'(issue_row);
  assign resident_low = resident_any && !issue_row[17]
                        && !row_distance[19] && (row_distance <= 20'sd407);
  assign resident_high = resident_any && (issue_row >= -18'sd1)
                         && (row_distance >= 20'sd1) && (row_distance <= 20'sd408);

  // Stage 2 to 3: window bounds on a lane's column offset
  logic signed [19:0] word_start;
  logic signed [19:0] low_limit;
  logic signed [19:0] high_limit;
  logic [8:0]         bound_low;
  logic [8:0]         bound_high;

  assign word_start = issue_column - $signed({12'd0, issue_word, 6'd0});
  assign low_limit = -word_start;
  assign high_limit = 20'sd128 - word_start;

  // Clamp both limits to 0..256, beyond the largest offset of 252
  function automatic logic [8:0] clamp_limit(input logic signed [19:0] limit);
    if (limit[19]) begin
      return 9'd0;
    end else if (limit > 20'sd256) begin
      return 9'd256;
    end else begin
      return limit[8:0];
    end
  endfunction

  assign bound_low = clamp_limit(low_limit);
  assign bound_high = clamp_limit(high_limit);

  // Stage 2 to 3: step multiples 0..7
  function automatic logic [22:0] multiple(input logic [20:0] step, input int factor);
    return 23'(step) * 23'(factor);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      last_3 <= 1'b0;
      first_3 <= '0;
      resident_low_3 <= 1'b0;
      resident_high_3 <= 1'b0;
      bound_low_3 <= '0;
      bound_high_3 <= '0;
      rotate_3 <= '0;
      swap_even_3 <= 1'b0;
      swap_odd_3 <= 1'b0;
      row_odd_3 <= 1'b0;
      reverse_x_3 <= 1'b0;
      reverse_y_3 <= 1'b0;
      fraction_x_3 <= '0;
      fraction_y_3 <= '0;
      for (int factor = 0; factor < 8; factor++) begin
        multiple_x_3[factor] <= '0;
        multiple_y_3[factor] <= '0;
      end
    end else begin
      valid_3 <= issue_valid;
      if (issue_valid) begin
        last_3 <= issue_last;
        first_3 <= issue_first;
        resident_low_3 <= resident_low;
        resident_high_3 <= resident_high;
        bound_low_3 <= bound_low;
        bound_high_3 <= bound_high;
        rotate_3 <= word_start[6:0];
        swap_even_3 <= issue_swap_even;
        swap_odd_3 <= issue_swap_odd;
        row_odd_3 <= issue_row[0];
        reverse_x_3 <= issue_reverse_x;
        reverse_y_3 <= issue_reverse_y;
        fraction_x_3 <= issue_fraction_x;
        fraction_y_3 <= issue_fraction_y;
        for (int factor = 0; factor < 8; factor++) begin
          multiple_x_3[factor] <= multiple(issue_step_x, factor);
          multiple_y_3[factor] <= multiple(issue_step_y, factor);
        end
      end
    end
  end

  // Stage 3 to 4: group bases f + 8a*step, shared by eight lanes each
  logic [25:0] group_x [GROUPS];
  logic [25:0] group_y [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_x[group] = 26'(fraction_x_3) + (26'(multiple_x_3[group]) << 3);
    assign group_y[group] = 26'(fraction_y_3) + (26'(multiple_y_3[group]) << 3);
  end

  // Stage 3 to 4: lane n sits n steps above the lowest lane
  logic [25:0] lane_x [LANES];
  logic [25:0] lane_y [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_sum
    assign lane_x[lane] = group_x[lane / 8] + 26'(multiple_x_3[lane % 8]);
    assign lane_y[lane] = group_y[lane / 8] + 26'(multiple_y_3[lane % 8]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      last_4 <= 1'b0;
      first_4 <= '0;
      resident_low_4 <= 1'b0;
      resident_high_4 <= 1'b0;
      bound_low_4 <= '0;
      bound_high_4 <= '0;
      reverse_x_4 <= 1'b0;
      reverse_y_4 <= 1'b0;
      align_swap_even <= 1'b0;
      align_swap_odd <= 1'b0;
      align_row_odd <= 1'b0;
      align_rotate <= '0;
      same_row_4 <= '0;
      next_row_4 <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        offset_x_4[lane] <= '0;
      end
    end else begin
      valid_4 <= valid_3;
      if (valid_3) begin
        last_4 <= last_3;
        first_4 <= first_3;
        resident_low_4 <= resident_low_3;
        resident_high_4 <= resident_high_3;
        bound_low_4 <= bound_low_3;
        bound_high_4 <= bound_high_3;
        reverse_x_4 <= reverse_x_3;
        reverse_y_4 <= reverse_y_3;
        align_swap_even <= swap_even_3;
        align_swap_odd <= swap_odd_3;
        align_row_odd <= row_odd_3;
        align_rotate <= rotate_3;
        for (int lane = 0; lane < LANES; lane++) begin
          offset_x_4[lane] <= lane_x[lane][25:18];
          same_row_4[lane] <= (lane_y[lane][25:18] == 8'd0);
          next_row_4[lane] <= (lane_y[lane][25:18] == 8'd1);
        end
      end
    end
  end

  // Stage 4 to 5: undo the lane order of a negative step
  logic [7:0]       column_offset [LANES];
  logic [LANES-1:0] same_row;
  logic [LANES-1:0] next_row;
  logic [LANES-1:0] hit;
  logic [6:0]       hit_count;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_hit
    assign column_offset[lane] = reverse_x_4 ? offset_x_4[LANES - 1 - lane] : offset_x_4[lane];
    assign same_row[lane] = reverse_y_4 ? same_row_4[LANES - 1 - lane] : same_row_4[lane];
    assign next_row[lane] = reverse_y_4 ? next_row_4[LANES - 1 - lane] : next_row_4[lane];
    assign hit[lane] = ({1'b0, column_offset[lane]} >= bound_low_4)
                       && ({1'b0, column_offset[lane]} < bound_high_4)
                       && ((same_row[lane] && resident_low_4) || (next_row[lane] && resident_high_4));
  end

  // Count the lanes that hit in a balanced tree
  localparam int LEVELS = $clog2(LANES);

  logic [6:0] partial_count [LEVELS + 1][LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_count_leaf
    assign partial_count[0][lane] = 7'(hit[lane]);
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_count_level
    for (genvar node = 0; node < (LANES >> level); node++) begin : g_count_node
      assign partial_count[level][node] = partial_count[level - 1][2 * node]
                                          + partial_count[level - 1][2 * node + 1];
    end
  end

  assign hit_count = partial_count[LEVELS][0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_last <= 1'b0;
      lane_first <= '0;
      lane_hit <= '0;
      lane_upper <= '0;
      lane_misses <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_index[lane] <= '0;
      end
    end else begin
      lane_valid <= valid_4;
      if (valid_4) begin
        lane_last <= last_4;
        lane_first <= first_4;
        lane_hit <= hit;
        lane_upper <= next_row;
        lane_misses <= 7'(LANES) - hit_count;
        for (int lane = 0; lane < LANES; lane++) begin
          lane_index[lane] <= column_offset[lane][6:0];
        end
      end
    end
  end

endmodule
