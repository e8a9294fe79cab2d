// Bench partition with two strip buffer banks

module bench_gather (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_en,
  input  logic       bist_men,
  input  logic       bist_wen,
  input  logic       bist_ren,
  input  logic [8:0] bist_addr,
  input  logic [1:0] bist_pattern,
  input  logic       bist_clear,
  input  logic       corrupt,
  output logic [1:0] bist_fail
);

  logic en;
  logic men;
  logic wen;
  logic ren;
  logic [8:0] addr;
  logic [1:0] pattern;
  logic clear;
  logic [63:0] background;
  logic [63:0] dout0;
  logic [63:0] dout1;

  // Register the BIST bus once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en <= 1'b0;
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
      addr <= '0;
      pattern <= '0;
      clear <= 1'b0;
    end else begin
      en <= bist_en;
      men <= bist_men;
      wen <= bist_wen;
      ren <= bist_ren;
      addr <= bist_addr;
      pattern <= bist_pattern;
      clear <= bist_clear;
    end
  end

  // Build the background word
  always_comb begin
    case (pattern)
      2'd0: background = '0;
      2'd1: background = '1;
      2'd2: background = addr[0] ? {32{2'b10}} : {32{2'b01}};
      default: background = addr[0] ? {32{2'b01}} : {32{2'b10}};
    endcase
  end

  fb_sram_512x64 u_bank0 (
    .clk(clk),
    .men(1'b0),
    .wen(1'b0),
    .ren(1'b0),
    .addr('0),
    .din('0),
    .dout(dout0),
    .bist_en(en),
    .bist_men(men),
    .bist_wen(wen),
    .bist_ren(ren),
    .bist_addr(addr),
    .bist_din(background)
  );

  fb_sram_512x64 u_bank1 (
    .clk(clk),
    .men(1'b0),
    .wen(1'b0),
    .ren(1'b0),
    .addr('0),
    .din('0),
    .dout(dout1),
    .bist_en(en),
    .bist_men(men),
    .bist_wen(wen),
    .bist_ren(ren),
    .bist_addr(addr),
    .bist_din(background)
  );

  bench_compare #(
    .DATA_WIDTH(64)
  ) u_compare0 (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .read(men && ren),
    .expected(background),
    .dout(dout0 ^ {63'b0, corrupt}),
    .fail(bist_fail[0])
  );

  bench_compare #(
    .DATA_WIDTH(64)
  ) u_compare1 (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .read(men && ren),
    .expected(background),
    .dout(dout1),
    .fail(bist_fail[1])
  );

endmodule
