// Strip buffer BIST port

module fb_gather_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_clear,
  input  logic [63:0] read_data [4],
  output logic        bank_bist_en,
  output logic        bank_bist_men,
  output logic        bank_bist_wen,
  output logic        bank_bist_ren,
  output logic [8:0]  bank_bist_addr,
  output logic [63:0] bank_bist_din,
  output logic        functional_hold,
  output logic        read_arriving,
  output logic [3:0]  bist_fail
);

  logic       bist_men_q;
  logic       even_bits_q;
  logic       odd_bits_q;
  logic       clear_q;
  logic       enable_delayed;
  logic       even_bits;
  logic       odd_bits;

  // Expand the pattern code to the values of even and odd bits
  always_comb begin
    if (bist_pattern[1]) begin
      even_bits = bist_pattern[0] ^ !bist_addr[0];
      odd_bits = bist_pattern[0] ^ bist_addr[0];
    end else begin
      even_bits = bist_pattern[0];
      odd_bits = bist_pattern[0];
    end
  end

  // Register the BIST bus once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men_q <= 1'b0;
      bank_bist_wen <= 1'b0;
      bank_bist_ren <= 1'b0;
      bank_bist_addr <= '0;
      even_bits_q <= 1'b0;
      odd_bits_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      bist_men_q <= bist_men;
      bank_bist_wen <= bist_wen;
      bank_bist_ren <= bist_ren;
      bank_bist_addr <= bist_addr;
      even_bits_q <= even_bits;
      odd_bits_q <= odd_bits;
      clear_q <= bist_clear;
    end
  end

  // Hold the BIST enable through a reset
  // An asynchronous clear would drop A_BIST_EN in the cycle of an aborted
  // access, which the macro forbids. The enable keeps its value while rst_n is
  // low and takes the controller's cleared enable after the release, when the
  // banks have been idle for the whole reset.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      bank_bist_en <= bist_en;
      enable_delayed <= bank_bist_en;
    end
  end

  assign bank_bist_men = bist_men_q && !test_mode;
  assign bank_bist_din = {32{odd_bits_q, even_bits_q}};

  // Keep the functional port idle around each change of the BIST enable
  // The hold covers the run and the two macro edges after each change. With
  // one register stage on the enable it cannot reach back before a rising
  // change, so the controller starts a run only with the gather idle.
  assign functional_hold = bist_en || bank_bist_en || enable_delayed;

  // Carry each read's expected bits to its data
  logic       read_issued;
  logic       read_sampled;
  logic       read_loaded;
  logic [1:0] expect_sampled;
  logic [1:0] expect_loaded;

  assign read_issued = bank_bist_en && bank_bist_men && bank_bist_ren;
  assign read_arriving = read_sampled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled <= 1'b0;
      read_loaded <= 1'b0;
      expect_sampled <= '0;
      expect_loaded <= '0;
    end else begin
      read_sampled <= read_issued;
      read_loaded <= read_sampled;
      expect_sampled <= {odd_bits_q, even_bits_q};
      expect_loaded <= expect_sampled;
    end
  end

  // Compare each bank and keep its fail flag
  logic [63:0] expected_word;

  assign expected_word = {32{expect_loaded}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bist_fail[bank] <= (bist_fail[bank] && !clear_q)
                           || (read_loaded && (read_data[bank] != expected_word));
      end
    end
  end

endmodule
