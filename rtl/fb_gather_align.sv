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

  logic         prefix_odd;
  logic [127:0] prefix_pair;
  logic [127:0] suffix_pair;
  logic [6:0]   prefix_rotate;
  logic [6:0]   suffix_rotate;
  logic [255:0] doubled_prefix;
  logic [255:0] doubled_suffix;

  // Take the prefix and suffix rows from the pairs
  assign prefix_odd = row_odd ^ flip;
  assign prefix_pair = prefix_odd ? {read_data[3], read_data[2]} : {read_data[1], read_data[0]};
  assign suffix_pair = prefix_odd ? {read_data[1], read_data[0]} : {read_data[3], read_data[2]};

  // Rotate so that bit 0 is the lowest offset that can hit
  // Word w sits in the odd bank of its pair when its linear address is odd,
  // which the rotation corrects by a further 64 bits.
  assign prefix_rotate = rotate + {(prefix_odd ? swap_odd : swap_even), 6'd0};
  assign suffix_rotate = rotate + {(prefix_odd ? swap_even : swap_odd), 6'd0};
  assign doubled_prefix = {prefix_pair, prefix_pair} >> prefix_rotate;
  assign doubled_suffix = {suffix_pair, suffix_pair} >> suffix_rotate;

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
