// Frame output FIFO

module fb_frame_out #(
  parameter int DEPTH = 12
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [3:0]    slice_valid,
  input  logic [255:0]  slice_data,
  input  logic [27:0]   slice_miss,

  output logic [255:0]  frame_data,
  output logic          frame_valid,
  input  logic          frame_ready,
  output logic          beat_sent,
  output logic          slice_arrived,

  output logic [23:0]   miss_count
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   fill;
  logic                 fifo_empty;
  logic                 output_free;
  logic                 push;
  logic                 pop;
  logic                 bypass;

  // The four partitions deliver their slices in the same cycle
  assign slice_arrived = slice_valid[0];
  assign beat_sent = frame_valid && frame_ready;

  assign fifo_empty = fill == '0;
  assign output_free = !frame_valid || frame_ready;
  assign bypass = slice_arrived && fifo_empty && output_free;
  assign push = slice_arrived && !bypass;
  assign pop = output_free && !fifo_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + {{POINTER_W{1'b0}}, push} - {{POINTER_W{1'b0}}, pop};
    end
  end

  // Store each entry through its own clock gate
  // The read array is padded with zeros to a power of two, so that a read
  // past the last entry is defined and the netlist can be proved equal.
  logic [255:0] entry [2**POINTER_W];

  for (genvar index = DEPTH; index < 2**POINTER_W; index++) begin : g_pad
    assign entry[index] = '0;
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    fb_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_W'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [255:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= slice_data;
    end

    assign entry[index] = stored;
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else if (output_free) begin
      frame_valid <= pop || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      frame_data <= entry[read_pointer];
    end else if (bypass) begin
      frame_data <= slice_data;
    end
  end

  // Count missed lanes
  logic [8:0] miss_sum;
  logic [8:0] miss_total;

  always_comb begin
    miss_sum = '0;
    for (int part = 0; part < 4; part++) begin
      if (slice_valid[part]) begin
        miss_sum = miss_sum + {2'b0, slice_miss[7*part +: 7]};
      end
    end
  end

  logic [24:0] miss_next;

  assign miss_next = {1'b0, miss_count} + {16'b0, miss_total};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_total <= '0;
      miss_count <= '0;
    end else begin
      miss_total <= miss_sum;
      miss_count <= miss_next[24] ? 24'hffffff : miss_next[23:0];
    end
  end

endmodule
