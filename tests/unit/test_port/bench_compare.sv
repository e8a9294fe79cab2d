// Read-data compare for one bench memory

module bench_compare #(
  parameter int DATA_WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  read,
  input  logic [DATA_WIDTH-1:0] expected,
  input  logic [DATA_WIDTH-1:0] dout,
  output logic                  fail
);

  logic read_access;
  logic read_check;
  logic [DATA_WIDTH-1:0] expected_access;
  logic [DATA_WIDTH-1:0] expected_check;
  logic [DATA_WIDTH-1:0] read_data;

  // Follow the read through the macro and the read-data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_access <= 1'b0;
      read_check <= 1'b0;
      expected_access <= '0;
      expected_check <= '0;
      read_data <= '0;
    end else begin
      read_access <= read;
      expected_access <= expected;
      read_check <= read_access;
      expected_check <= expected_access;
      read_data <= dout;
    end
  end

  // Set the sticky flag on a mismatch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (read_check && read_data !== expected_check) begin
      fail <= 1'b1;
    end
  end

endmodule
