// Row alignment

module fb_gather_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  read_data [4],
  input  logic         swap_even,
  input  logic         swap_odd,
  input  logic         row_odd,
  input  logic [6:0]   rotate,
  output logic [127:0] row_low,
  output logic [127:0] row_high
);

  logic [127:0] pair_even;
  logic [127:0] pair_odd;
  logic [127:0] unaligned_low;
  logic [127:0] unaligned_high;
  logic [255:0] doubled_low;
  logic [255:0] doubled_high;

  // Put word w of each pair in the low half
  assign pair_even = swap_even ? {read_data[0], read_data[1]} : {read_data[1], read_data[0]};
  assign pair_odd = swap_odd ? {read_data[2], read_data[3]} : {read_data[3], read_data[2]};

  // Order the pairs as rows Y and Y+1
  assign unaligned_low = row_odd ? pair_odd : pair_even;
  assign unaligned_high = row_odd ? pair_even : pair_odd;

  // Rotate so that bit 0 is the lowest lane's pixel
  assign doubled_low = {unaligned_low, unaligned_low} >> rotate;
  assign doubled_high = {unaligned_high, unaligned_high} >> rotate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_low <= '0;
      row_high <= '0;
    end else begin
      row_low <= doubled_low[127:0];
      row_high <= doubled_high[127:0];
    end
  end

endmodule
