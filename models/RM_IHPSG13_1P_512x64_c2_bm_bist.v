// 512x64 SRAM macro model

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // The delay select trims internal timing only
  sram_single_port_model #(
    .ADDRESS_WIDTH(9),
    .DATA_WIDTH(64)
  ) u_core (
    .functional_clock(A_CLK),
    .functional_men(A_MEN),
    .functional_wen(A_WEN),
    .functional_ren(A_REN),
    .functional_addr(A_ADDR),
    .functional_din(A_DIN),
    .functional_bm(A_BM),
    .bist_clock(A_BIST_CLK),
    .bist_en(A_BIST_EN),
    .bist_men(A_BIST_MEN),
    .bist_wen(A_BIST_WEN),
    .bist_ren(A_BIST_REN),
    .bist_addr(A_BIST_ADDR),
    .bist_din(A_BIST_DIN),
    .bist_bm(A_BIST_BM),
    .dout(A_DOUT)
  );

endmodule
