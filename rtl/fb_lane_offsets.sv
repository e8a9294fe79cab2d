// Lane offsets and hits

module fb_lane_offsets #(
  parameter int LANES = fb_pkg::LANES
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               resident_any,
  input  logic [16:0]        newest_row,
  input  logic               issue_valid,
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
  output logic               align_flip,
  output logic [6:0]         align_rotate,
  output logic               lane_valid,
  output logic               lane_reverse,
  output logic [LANES-1:0]   lane_hit,
  output logic [LANES-1:0]   lane_prefix,
  output logic [4:0]         lane_local [LANES],
  output logic [6:0]         group_shift [LANES / 8],
  output logic [4:0]         group_edge [LANES / 8],
  output logic [7:0]         merge_split
);

  localparam int GROUPS = LANES / 8;
  localparam int LEVELS = $clog2(LANES);
  localparam int DIGIT_W = $clog2(GROUPS);

  // Stage 2 to 3

  // Check that rows Y and Y+1 are in the ring
  logic signed [19:0] row_distance;
  logic               resident_low;
  logic               resident_high;

  assign row_distance = $signed({3'b000, newest_row}) - 20'(issue_row);
  assign resident_low = resident_any && !issue_row[17]
                        && !row_distance[19] && (row_distance <= 20'sd407);
  assign resident_high = resident_any && (issue_row >= -18'sd1)
                         && (row_distance >= 20'sd1) && (row_distance <= 20'sd408);

  // Bound a lane's column offset by the window and the word pair
  // A lane hits when its offset from the lowest lane lies in
  // [bound_low, bound_high). Both are clamped to 0..256, past the largest
  // offset of 252.
  logic signed [19:0] word_start;
  logic signed [19:0] low_limit;
  logic signed [19:0] high_limit;
  logic [8:0]         bound_low;
  logic [8:0]         bound_high;
  logic [6:0]         rotate;

  function automatic logic [8:0] clamp_limit(input logic signed [19:0] limit);
    if (limit[19]) begin
      return 9'd0;
    end else if (limit > 20'sd256) begin
      return 9'd256;
    end else begin
      return limit[8:0];
    end
  endfunction

  assign word_start = issue_column - $signed({12'd0, issue_word, 6'd0});
  assign low_limit = -word_start;
  assign high_limit = 20'sd128 - word_start;
  assign bound_low = clamp_limit(low_limit);
  assign bound_high = clamp_limit(high_limit);

  // Rotate the rows so that bit 0 is offset bound_low
  assign rotate = word_start[19] ? 7'd0 : word_start[6:0];

  // Form the step multiples 0..7
  logic [22:0] multiple_x [8];
  logic [22:0] multiple_y [8];

  for (genvar factor = 0; factor < 8; factor++) begin : g_multiple
    assign multiple_x[factor] = 23'(issue_step_x) * 23'(factor);
    assign multiple_y[factor] = 23'(issue_step_y) * 23'(factor);
  end

  // Form the group bases f + 8a*step, each shared by eight lanes
  logic [25:0] group_sum [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_sum[group] = 26'(issue_fraction_x) + (26'(multiple_x[group]) << 3);
  end

  // Count the lanes in row Y and in rows Y and Y+1
  // Lane n lies in row Y while f + n*step < 1, and in row Y+1 while it is
  // below 2, so each count is a quotient by the step, capped at LANES. The
  // quotient is found in two radix-8 digits, one in each stage.
  typedef struct packed {
    logic [23:0] remainder;
    logic [DIGIT_W-1:0] digit;
    logic        full;
  } division_t;

  function automatic division_t divide_high(input logic [26:0] dividend, input logic [22:0] multiple [8]);
    division_t   result;
    logic [26:0] subtrahend;
    result.full = (dividend >= (27'(multiple[1]) << LEVELS));
    result.digit = '0;
    subtrahend = '0;
    for (int digit = 1; digit < GROUPS; digit++) begin
      if (dividend >= (27'(multiple[digit]) << 3)) begin
        result.digit = DIGIT_W'(digit);
        subtrahend = 27'(multiple[digit]) << 3;
      end
    end
    result.remainder = 24'(dividend - subtrahend);
    return result;
  endfunction

  function automatic logic [6:0] divide_low(input division_t partial, input logic [22:0] multiple [8]);
    logic [2:0] digit;
    digit = '0;
    for (int factor = 1; factor < 8; factor++) begin
      if (partial.remainder >= 24'(multiple[factor])) begin
        digit = 3'(factor);
      end
    end
    return partial.full ? 7'(LANES) : 7'({partial.digit, digit}) + 7'd1;
  endfunction

  logic [17:0] fraction_left;
  division_t   same_division;
  division_t   next_division;

  assign fraction_left = ~issue_fraction_y;
  assign same_division = divide_high(27'(fraction_left), multiple_y);
  assign next_division = divide_high(27'({1'b1, fraction_left}), multiple_y);

  logic               valid_3;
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
  logic [7:0]         group_base_3 [1:GROUPS-1];
  logic [17:0]        group_fraction_3 [GROUPS];
  logic [22:0]        odd_x_3 [4];
  logic [22:0]        odd_y_3 [4];
  division_t          same_division_3;
  division_t          next_division_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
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
      same_division_3 <= '0;
      next_division_3 <= '0;
      for (int group = 0; group < GROUPS; group++) begin
        group_fraction_3[group] <= '0;
      end
      for (int group = 1; group < GROUPS; group++) begin
        group_base_3[group] <= '0;
      end
      for (int factor = 0; factor < 4; factor++) begin
        odd_x_3[factor] <= '0;
        odd_y_3[factor] <= '0;
      end
    end else begin
      valid_3 <= issue_valid;
      resident_low_3 <= resident_low;
      resident_high_3 <= resident_high;
      bound_low_3 <= bound_low;
      bound_high_3 <= bound_high;
      rotate_3 <= rotate;
      swap_even_3 <= issue_swap_even;
      swap_odd_3 <= issue_swap_odd;
      row_odd_3 <= issue_row[0];
      reverse_x_3 <= issue_reverse_x;
      reverse_y_3 <= issue_reverse_y;
      same_division_3 <= same_division;
      next_division_3 <= next_division;
      for (int group = 0; group < GROUPS; group++) begin
        group_fraction_3[group] <= group_sum[group][17:0];
      end
      for (int group = 1; group < GROUPS; group++) begin
        group_base_3[group] <= group_sum[group][25:18];
      end
      for (int factor = 0; factor < 4; factor++) begin
        odd_x_3[factor] <= multiple_x[2 * factor + 1];
        odd_y_3[factor] <= multiple_y[2 * factor + 1];
      end
    end
  end

  // Stage 3 to 4

  // Rebuild the even multiples by shifting
  logic [22:0] multiple_x_3 [8];
  logic [22:0] multiple_y_3 [8];

  for (genvar factor = 0; factor < 8; factor++) begin : g_even
    if (factor == 0) begin : g_zero
      assign multiple_x_3[factor] = '0;
      assign multiple_y_3[factor] = '0;
    end else if (factor % 2 == 1) begin : g_odd
      assign multiple_x_3[factor] = odd_x_3[factor / 2];
      assign multiple_y_3[factor] = odd_y_3[factor / 2];
    end else begin : g_shift
      assign multiple_x_3[factor] = multiple_x_3[factor / 2] << 1;
      assign multiple_y_3[factor] = multiple_y_3[factor / 2] << 1;
    end
  end

  // Add each lane's column offset within its group
  // Eight lanes span at most 28 pixels, so the offset fits in five bits.
  logic [22:0] local_sum [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_local
    assign local_sum[lane] = 23'(group_fraction_3[lane / 8]) + multiple_x_3[lane % 8];
  end

  logic               valid_4;
  logic               resident_low_4;
  logic               resident_high_4;
  logic [8:0]         bound_low_4;
  logic [8:0]         bound_high_4;
  logic               reverse_x_4;
  logic               reverse_y_4;
  logic [7:0]         group_base_4 [1:GROUPS-1];
  logic [4:0]         local_4 [LANES];
  logic [6:0]         same_count_4;
  logic [6:0]         next_count_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      resident_low_4 <= 1'b0;
      resident_high_4 <= 1'b0;
      bound_low_4 <= '0;
      bound_high_4 <= '0;
      reverse_x_4 <= 1'b0;
      reverse_y_4 <= 1'b0;
      align_swap_even <= 1'b0;
      align_swap_odd <= 1'b0;
      align_row_odd <= 1'b0;
      align_flip <= 1'b0;
      align_rotate <= '0;
      same_count_4 <= '0;
      next_count_4 <= '0;
      for (int group = 1; group < GROUPS; group++) begin
        group_base_4[group] <= '0;
      end
    end else begin
      valid_4 <= valid_3;
      resident_low_4 <= resident_low_3;
      resident_high_4 <= resident_high_3;
      bound_low_4 <= bound_low_3;
      bound_high_4 <= bound_high_3;
      reverse_x_4 <= reverse_x_3;
      reverse_y_4 <= reverse_y_3;
      align_swap_even <= swap_even_3;
      align_swap_odd <= swap_odd_3;
      align_row_odd <= row_odd_3;
      align_flip <= reverse_x_3 ^ reverse_y_3;
      align_rotate <= rotate_3;
      same_count_4 <= divide_low(same_division_3, multiple_y_3);
      next_count_4 <= divide_low(next_division_3, multiple_y_3);
      group_base_4 <= group_base_3;
    end
  end

  // Keep the offsets within each group, zero for its first lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_local_q
    if (lane % 8 == 0) begin : g_first_lane
      assign local_4[lane] = '0;
      assign lane_local[lane] = '0;
    end else begin : g_other_lane
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          local_4[lane] <= '0;
          lane_local[lane] <= '0;
        end else begin
          local_4[lane] <= local_sum[lane][22:18];
          lane_local[lane] <= local_4[lane];
        end
      end
    end
  end

  // Stage 4 to 5

  // Start the first group at the lowest lane
  logic [7:0] group_base [GROUPS];

  assign group_base[0] = '0;
  for (genvar group = 1; group < GROUPS; group++) begin : g_base
    assign group_base[group] = group_base_4[group];
  end

  // Order the rows by column
  // Ordered by column, the lanes of one row come before those of the other.
  // The prefix row is Y when both steps have the same sign, else Y+1.
  logic             same_order;
  logic [LANES-1:0] same_row;
  logic [LANES-1:0] next_row;
  logic [LANES-1:0] prefix;

  assign same_order = (reverse_x_4 == reverse_y_4);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_order
    localparam int ROW_LANE = LANES - 1 - lane;

    assign same_row[lane] = same_order ? (7'(lane) < same_count_4) : (7'(ROW_LANE) < same_count_4);
    assign next_row[lane] = same_order ? (7'(lane) >= same_count_4) && (7'(lane) < next_count_4)
                                       : (7'(ROW_LANE) >= same_count_4) && (7'(ROW_LANE) < next_count_4);
    assign prefix[lane] = same_order ? same_row[lane] : next_row[lane];
  end

  // Test each lane against its group's bounds
  logic [5:0]       group_low [GROUPS];
  logic [5:0]       group_high [GROUPS];
  logic [LANES-1:0] hit;

  function automatic logic [5:0] clamp_group(input logic [8:0] bound, input logic [7:0] base);
    logic signed [9:0] difference;
    difference = $signed({1'b0, bound}) - $signed({2'b00, base});
    if (difference[9]) begin
      return 6'd0;
    end else if (difference > 10'sd32) begin
      return 6'd32;
    end else begin
      return difference[5:0];
    end
  endfunction

  for (genvar group = 0; group < GROUPS; group++) begin : g_bounds
    assign group_low[group] = clamp_group(bound_low_4, group_base[group]);
    assign group_high[group] = clamp_group(bound_high_4, group_base[group]);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hit
    assign hit[lane] = ({1'b0, local_4[lane]} >= group_low[lane / 8])
                       && ({1'b0, local_4[lane]} < group_high[lane / 8])
                       && ((same_row[lane] && resident_low_4) || (next_row[lane] && resident_high_4));
  end

  // Find the offset of the first suffix lane, where the rows meet
  // In column order the suffix row starts at lane n1 when both steps have
  // the same sign, else at lane LANES-n1, where n1 counts the lanes of row Y.
  logic [6:0]        split_lane;
  logic              split_any;
  logic [LANES-1:0]  suffix_first;
  logic [GROUPS-1:0] group_first;
  logic [4:0]        split_local;
  logic [7:0]        split_base;
  logic [8:0]        split;
  logic signed [9:0] split_place;

  assign split_lane = same_order ? same_count_4 : 7'(LANES) - same_count_4;
  assign split_any = same_order ? (same_count_4 < next_count_4) : 1'b1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_split
    assign suffix_first[lane] = split_any && (split_lane == 7'(lane));
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_first
    assign group_first[group] = |suffix_first[group * 8 +: 8];
  end

  always_comb begin
    split_local = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      split_local = split_local | (suffix_first[lane] ? local_4[lane] : 5'd0);
    end
    split_base = '0;
    for (int group = 0; group < GROUPS; group++) begin
      split_base = split_base | (group_first[group] ? group_base[group] : 8'd0);
    end
  end

  assign split = 9'(split_base) + 9'(split_local);
  assign split_place = $signed({1'b0, split}) - $signed({1'b0, bound_low_4});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_reverse <= 1'b0;
      lane_hit <= '0;
      lane_prefix <= '0;
      merge_split <= '0;
      for (int group = 0; group < GROUPS; group++) begin
        group_shift[group] <= '0;
        group_edge[group] <= '0;
      end
    end else begin
      lane_valid <= valid_4;
      lane_reverse <= reverse_x_4;
      lane_hit <= hit;
      lane_prefix <= prefix;

      // Place the row boundary in the aligned rows
      if (!split_any || split_place > 10'sd128) begin
        merge_split <= 8'd128;
      end else if (split_place[9]) begin
        merge_split <= 8'd0;
      end else begin
        merge_split <= split_place[7:0];
      end

      // Place each group in the aligned rows and mark its lane on the boundary
      for (int group = 0; group < GROUPS; group++) begin
        group_shift[group] <= 7'(group_base[group] - 8'(bound_low_4));
        if (split_any && split >= 9'(group_base[group])
            && split < 9'(group_base[group]) + 9'd31) begin
          group_edge[group] <= 5'(split - 9'(group_base[group]));
        end else begin
          group_edge[group] <= 5'd31;
        end
      end
    end
  end

endmodule
