// Lane select and slice output

module fb_gather_select #(
  parameter int LANES = fb_pkg::LANES
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [127:0]     row_prefix,
  input  logic [127:0]     row_suffix,
  input  logic             lane_valid,
  input  logic             lane_reverse,
  input  logic [LANES-1:0] lane_hit,
  input  logic [LANES-1:0] lane_prefix,
  input  logic [4:0]       lane_local [LANES],
  input  logic [6:0]       group_shift [LANES / 8],
  input  logic [4:0]       group_edge [LANES / 8],
  input  logic [7:0]       merge_split,
  output logic             slice_valid,
  output logic [63:0]      slice_data,
  output logic [6:0]       slice_miss
);

  localparam int SUBCYCLES = 64 / LANES;
  localparam int GROUPS = LANES / 8;
  localparam int LEVELS = $clog2(LANES);

  // Merge the rows at the boundary offset
  logic [127:0] merged;
  logic         edge_bit;

  for (genvar place = 0; place < 128; place++) begin : g_merge
    assign merged[place] = (8'(place) < merge_split) ? row_prefix[place] : row_suffix[place];
  end

  assign edge_bit = row_prefix[merge_split[6:0]];

  // Cut a 29-pixel window for each group of eight lanes
  // Eight lanes lie at most 28 pixels above the group's first lane, so
  // window bits 29 to 31 are never read.
  logic [31:0]  window [GROUPS];
  logic [255:0] doubled [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_window
    assign doubled[group] = {merged, merged} >> group_shift[group];
    assign window[group] = {3'b000, doubled[group][28:0]};
  end

  // Pick each lane's pixel from its group window
  // A prefix lane on the boundary offset takes its pixel from the prefix
  // row, because the merged row holds the suffix row there.
  logic [LANES-1:0] column_bit;
  logic [LANES-1:0] lane_bit;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pick
    logic on_edge;

    assign on_edge = lane_prefix[lane] && (lane_local[lane] == group_edge[lane / 8]);
    assign column_bit[lane] = lane_hit[lane]
                              && (on_edge ? edge_bit : window[lane / 8][lane_local[lane]]);
  end

  // Return to lane order
  for (genvar lane = 0; lane < LANES; lane++) begin : g_order
    assign lane_bit[lane] = lane_reverse ? column_bit[LANES - 1 - lane] : column_bit[lane];
  end

  // Count the lanes that hit in a balanced tree
  logic [6:0] partial_count [LEVELS + 1][LANES];
  logic [6:0] lane_misses;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_count_leaf
    assign partial_count[0][lane] = 7'(lane_hit[lane]);
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_count_level
    for (genvar node = 0; node < (LANES >> level); node++) begin : g_count_node
      assign partial_count[level][node] = partial_count[level - 1][2 * node]
                                          + partial_count[level - 1][2 * node + 1];
    end
  end

  assign lane_misses = 7'(LANES) - partial_count[LEVELS][0];

  // Count sub-cycles and add their misses
  // Sub-cycles of a segment arrive back to back, so a count of valid
  // sub-cycles here stays in step with the one at the partition input.
  logic [6:0] miss_total;
  logic [5:0] part;
  logic       last;

  if (SUBCYCLES > 1) begin : g_sub
    localparam int SUB_W = $clog2(SUBCYCLES);

    logic [SUB_W-1:0] part_q;
    logic [6:0]       miss_sum_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        part_q <= '0;
        miss_sum_q <= '0;
      end else if (lane_valid) begin
        part_q <= part_q + 1'b1;
        miss_sum_q <= miss_total;
      end
    end

    assign part = 6'(part_q);
    assign miss_total = (part == 6'd0) ? lane_misses : miss_sum_q + lane_misses;
  end else begin : g_no_sub
    assign part = '0;
    assign miss_total = lane_misses;
  end

  assign last = (part == 6'(SUBCYCLES - 1));

  // Write the sub-cycle's lanes into the slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_data <= '0;
      slice_miss <= '0;
    end else begin
      slice_valid <= lane_valid && last;
      if (lane_valid) begin
        for (int index = 0; index < SUBCYCLES; index++) begin
          if (part == 6'(index)) begin
            slice_data[index * LANES +: LANES] <= lane_bit;
          end
        end
      end
      if (lane_valid && last) begin
        slice_miss <= miss_total;
      end
    end
  end

endmodule
