// Row alignment

module fb_gather_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  read_data [4],
  input  logic         swap_even,
  input  logic         swap_odd,
  input  logic         row_odd,
  input  logic         flip,
  input  logic [6:0]   rotate,
  output logic [127:0] row_prefix,
  output logic [127:0] row_suffix
);

  logic [127:0] pair_even;
  logic [127:0] pair_odd;
  logic         prefix_odd;
  logic [127:0] unaligned_prefix;
  logic [127:0] unaligned_suffix;
  logic [255:0] doubled_prefix;
  logic [255:0] doubled_suffix;

  // Put word w of each pair in the low half
  assign pair_even = swap_even ? {read_data[0], read_data[1]} : {read_data[1], read_data[0]};
  assign pair_odd = swap_odd ? {read_data[2], read_data[3]} : {read_data[3], read_data[2]};

  // Row Y is in the odd pair when Y is odd; the prefix row is Y+1 when flipped
  assign prefix_odd = row_odd ^ flip;
  assign unaligned_prefix = prefix_odd ? pair_odd : pair_even;
  assign unaligned_suffix = prefix_odd ? pair_even : pair_odd;

  // Rotate so that bit 0 is the lowest offset that can hit
  assign doubled_prefix = {unaligned_prefix, unaligned_prefix} >> rotate;
  assign doubled_suffix = {unaligned_suffix, unaligned_suffix} >> rotate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_prefix <= '0;
      row_suffix <= '0;
    end else begin
      row_prefix <= doubled_prefix[127:0];
      row_suffix <= doubled_suffix[127:0];
    end
  end

endmodule
