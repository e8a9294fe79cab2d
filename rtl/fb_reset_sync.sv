// Reset synchronizer

module fb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic release_n;

  // Assert at once, release after two clk edges
  fb_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_release_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(release_n)
  );

  // Pass rst_n straight through in scan test
  assign rst_n_sync = test_mode ? rst_n : release_n;

endmodule
