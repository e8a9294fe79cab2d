// Lane select and slice output

module fb_gather_select
#(
  parameter int LANES = fb_pkg::LANES
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [127:0]     row_low,
  input  logic [127:0]     row_high,
  input  logic             lane_valid,
  input  logic             lane_last,
  input  logic [5:0]       lane_first,
  input  logic [LANES-1:0] lane_hit,
  input  logic [LANES-1:0] lane_upper,
  input  logic [6:0]       lane_index [LANES],
  input  logic [6:0]       lane_misses,
  output logic             slice_valid,
  output logic [63:0]      slice_data,
  output logic [6:0]       slice_miss
);

  localparam int SUBCYCLES = 64 / LANES;

  logic [LANES-1:0] lane_bit;
  logic [6:0]       miss_total;
  logic [6:0]       miss_sum_q;

  // Select one bit of 128 with a tree of 2:1 multiplexers
  function automatic logic pick(input logic [127:0] bits, input logic [6:0] index);
    logic [127:0] level;
    level = bits;
    for (int stage = 0; stage < 7; stage++) begin
      for (int node = 0; node < (64 >> stage); node++) begin
        level[node] = index[stage] ? level[2 * node + 1] : level[2 * node];
      end
    end
    return level[0];
  endfunction

  // Pick each lane's pixel from its row
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_bit
    logic from_low;
    logic from_high;

    assign from_low = pick(row_low, lane_index[lane]);
    assign from_high = pick(row_high, lane_index[lane]);
    assign lane_bit[lane] = lane_hit[lane] && (lane_upper[lane] ? from_high : from_low);
  end

  // Add the misses of earlier sub-cycles
  assign miss_total = (lane_first == 6'd0) ? lane_misses : miss_sum_q + lane_misses;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_sum_q <= '0;
    end else if (lane_valid) begin
      miss_sum_q <= miss_total;
    end
  end

  // Write the sub-cycle's lanes into the slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_data <= '0;
      slice_miss <= '0;
    end else begin
      slice_valid <= lane_valid && lane_last;
      if (lane_valid) begin
        for (int part = 0; part < SUBCYCLES; part++) begin
          if (lane_first == 6'(part * LANES)) begin
            slice_data[part * LANES +: LANES] <= lane_bit;
          end
        end
      end
      if (lane_valid && lane_last) begin
        slice_miss <= miss_total;
      end
    end
  end

endmodule
