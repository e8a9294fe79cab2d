// Frame builder partition

module fb_gather
#(
  parameter int LANES = fb_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  part_id,
  input  logic        seg_valid,
  input  logic [23:0] seg_x,
  input  logic [23:0] seg_y,
  input  logic [20:0] seg_dx,
  input  logic [20:0] seg_dy,
  input  logic        row_valid,
  input  logic [1:0]  row_kind,
  input  logic [63:0] row_data,
  input  logic        row_commit,
  output logic        slice_valid,
  output logic [63:0] slice_data,
  output logic [6:0]  slice_miss,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

  // Register the partition number
  logic [1:0] part_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_q <= '0;
    end else begin
      part_q <= part_id;
    end
  end

  // Row staging and ring writes
  logic               resident_any;
  logic [16:0]        newest_row;
  logic signed [17:0] slot_offset;
  logic [15:0]        origin;
  logic               write_even;
  logic               write_odd;
  logic               write_odd_pair;
  logic [8:0]         write_address_even;
  logic [8:0]         write_address_odd;
  logic [63:0]        write_data_even;
  logic [63:0]        write_data_odd;

  fb_strip_stage u_strip (
    .clk(clk),
    .rst_n(rst_n),
    .part(part_q),
    .row_valid(row_valid),
    .row_kind(row_kind),
    .row_data(row_data),
    .row_commit(row_commit),
    .origin(origin),
    .resident_any(resident_any),
    .newest_row(newest_row),
    .slot_offset(slot_offset),
    .write_even(write_even),
    .write_odd(write_odd),
    .write_odd_pair(write_odd_pair),
    .write_address_even(write_address_even),
    .write_address_odd(write_address_odd),
    .write_data_even(write_data_even),
    .write_data_odd(write_data_odd)
  );

  // Lane addresses and bank addresses
  logic               read_request;
  logic [8:0]         read_address [4];
  logic               issue_valid;
  logic signed [17:0] issue_row;
  logic signed [19:0] issue_column;
  logic [1:0]         issue_word;
  logic [17:0]        issue_fraction_x;
  logic [17:0]        issue_fraction_y;
  logic [20:0]        issue_step_x;
  logic [20:0]        issue_step_y;
  logic               issue_reverse_x;
  logic               issue_reverse_y;
  logic               issue_swap_even;
  logic               issue_swap_odd;

  fb_lane_address #(
    .LANES(LANES)
  ) u_address (
    .clk(clk),
    .rst_n(rst_n),
    .part(part_q),
    .seg_valid(seg_valid),
    .seg_x(seg_x),
    .seg_y(seg_y),
    .seg_dx(seg_dx),
    .seg_dy(seg_dy),
    .origin(origin),
    .slot_offset(slot_offset),
    .read_request(read_request),
    .read_address(read_address),
    .issue_valid(issue_valid),
    .issue_row(issue_row),
    .issue_column(issue_column),
    .issue_word(issue_word),
    .issue_fraction_x(issue_fraction_x),
    .issue_fraction_y(issue_fraction_y),
    .issue_step_x(issue_step_x),
    .issue_step_y(issue_step_y),
    .issue_reverse_x(issue_reverse_x),
    .issue_reverse_y(issue_reverse_y),
    .issue_swap_even(issue_swap_even),
    .issue_swap_odd(issue_swap_odd)
  );

  // BIST port, background and compare
  logic        bank_bist_en;
  logic        bank_bist_men;
  logic        bank_bist_wen;
  logic        bank_bist_ren;
  logic [8:0]  bank_bist_addr;
  logic [63:0] bank_bist_din;
  logic        functional_hold;
  logic        bist_read_arriving;
  logic [63:0] read_data [4];

  fb_gather_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .read_data(read_data),
    .bank_bist_en(bank_bist_en),
    .bank_bist_men(bank_bist_men),
    .bank_bist_wen(bank_bist_wen),
    .bank_bist_ren(bank_bist_ren),
    .bank_bist_addr(bank_bist_addr),
    .bank_bist_din(bank_bist_din),
    .functional_hold(functional_hold),
    .read_arriving(bist_read_arriving),
    .bist_fail(bist_fail)
  );

  // Bank port registers, held off around BIST enable changes
  logic       bank_write [4];
  logic [8:0] bank_write_address [4];
  logic [63:0] bank_write_data [4];
  logic       men_q [4];
  logic       wen_q [4];
  logic       ren_q [4];
  logic [8:0] addr_q [4];
  logic [63:0] din_q [4];
  logic [63:0] bank_dout [4];
  logic       read_sampled;

  assign bank_write[0] = write_even && !write_odd_pair;
  assign bank_write[1] = write_odd && !write_odd_pair;
  assign bank_write[2] = write_even && write_odd_pair;
  assign bank_write[3] = write_odd && write_odd_pair;
  assign bank_write_address[0] = write_address_even;
  assign bank_write_address[1] = write_address_odd;
  assign bank_write_address[2] = write_address_even;
  assign bank_write_address[3] = write_address_odd;
  assign bank_write_data[0] = write_data_even;
  assign bank_write_data[1] = write_data_odd;
  assign bank_write_data[2] = write_data_even;
  assign bank_write_data[3] = write_data_odd;

  for (genvar bank = 0; bank < 4; bank++) begin : g_port
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men_q[bank] <= 1'b0;
        wen_q[bank] <= 1'b0;
        ren_q[bank] <= 1'b0;
        addr_q[bank] <= '0;
        din_q[bank] <= '0;
      end else begin
        men_q[bank] <= !functional_hold && (read_request || bank_write[bank]);
        wen_q[bank] <= !functional_hold && bank_write[bank];
        ren_q[bank] <= !functional_hold && read_request && !bank_write[bank];
        if (bank_write[bank]) begin
          addr_q[bank] <= bank_write_address[bank];
          din_q[bank] <= bank_write_data[bank];
        end else if (read_request) begin
          addr_q[bank] <= read_address[bank];
        end
      end
    end
  end

  // Flag a read in the macros for the read-data clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled <= 1'b0;
    end else begin
      read_sampled <= ren_q[0] || ren_q[1] || ren_q[2] || ren_q[3];
    end
  end

  // Strip buffer banks, off in test mode
  fb_sram_512x64 u_bank0 (
    .clk(clk),
    .men(men_q[0] && !test_mode),
    .wen(wen_q[0]),
    .ren(ren_q[0]),
    .addr(addr_q[0]),
    .din(din_q[0]),
    .dout(bank_dout[0]),
    .bist_en(bank_bist_en),
    .bist_men(bank_bist_men),
    .bist_wen(bank_bist_wen),
    .bist_ren(bank_bist_ren),
    .bist_addr(bank_bist_addr),
    .bist_din(bank_bist_din)
  );

  fb_sram_512x64 u_bank1 (
    .clk(clk),
    .men(men_q[1] && !test_mode),
    .wen(wen_q[1]),
    .ren(ren_q[1]),
    .addr(addr_q[1]),
    .din(din_q[1]),
    .dout(bank_dout[1]),
    .bist_en(bank_bist_en),
    .bist_men(bank_bist_men),
    .bist_wen(bank_bist_wen),
    .bist_ren(bank_bist_ren),
    .bist_addr(bank_bist_addr),
    .bist_din(bank_bist_din)
  );

  fb_sram_512x64 u_bank2 (
    .clk(clk),
    .men(men_q[2] && !test_mode),
    .wen(wen_q[2]),
    .ren(ren_q[2]),
    .addr(addr_q[2]),
    .din(din_q[2]),
    .dout(bank_dout[2]),
    .bist_en(bank_bist_en),
    .bist_men(bank_bist_men),
    .bist_wen(bank_bist_wen),
    .bist_ren(bank_bist_ren),
    .bist_addr(bank_bist_addr),
    .bist_din(bank_bist_din)
  );

  fb_sram_512x64 u_bank3 (
    .clk(clk),
    .men(men_q[3] && !test_mode),
    .wen(wen_q[3]),
    .ren(ren_q[3]),
    .addr(addr_q[3]),
    .din(din_q[3]),
    .dout(bank_dout[3]),
    .bist_en(bank_bist_en),
    .bist_men(bank_bist_men),
    .bist_wen(bank_bist_wen),
    .bist_ren(bank_bist_ren),
    .bist_addr(bank_bist_addr),
    .bist_din(bank_bist_din)
  );

  // Read-data registers at the macro outputs
  // Their clock stops in scan capture, so they keep the shifted-in values
  // and no scan flop captures a macro output.
  logic       capture;
  logic       rdata_enable;
  logic       rdata_clk [4];

  assign capture = test_mode && !scan_en;
  assign rdata_enable = (read_sampled || bist_read_arriving) && !capture;

  for (genvar bank = 0; bank < 4; bank++) begin : g_rdata
    fb_clock_gate u_rdata_gate (
      .clk(clk),
      .enable(rdata_enable),
      .test_enable(scan_en),
      .gated_clk(rdata_clk[bank])
    );

    logic [63:0] rdata_q;

    always_ff @(posedge rdata_clk[bank] or negedge rst_n) begin
      if (!rst_n) begin
        rdata_q <= '0;
      end else begin
        rdata_q <= bank_dout[bank];
      end
    end

    assign read_data[bank] = rdata_q;
  end

  // Lane offsets and hits
  logic             align_swap_even;
  logic             align_swap_odd;
  logic             align_row_odd;
  logic             align_flip;
  logic [6:0]       align_rotate;
  logic             lane_valid;
  logic             lane_reverse;
  logic [LANES-1:0] lane_hit;
  logic [LANES-1:0] lane_prefix;
  logic [4:0]       lane_local [LANES];
  logic [6:0]       group_shift [LANES / 8];
  logic [4:0]       group_edge [LANES / 8];
  logic [7:0]       merge_split;

  fb_lane_offsets #(
    .LANES(LANES)
  ) u_offsets (
    .clk(clk),
    .rst_n(rst_n),
    .resident_any(resident_any),
    .newest_row(newest_row),
    .issue_valid(issue_valid),
    .issue_row(issue_row),
    .issue_column(issue_column),
    .issue_word(issue_word),
    .issue_fraction_x(issue_fraction_x),
    .issue_fraction_y(issue_fraction_y),
    .issue_step_x(issue_step_x),
    .issue_step_y(issue_step_y),
    .issue_reverse_x(issue_reverse_x),
    .issue_reverse_y(issue_reverse_y),
    .issue_swap_even(issue_swap_even),
    .issue_swap_odd(issue_swap_odd),
    .align_swap_even(align_swap_even),
    .align_swap_odd(align_swap_odd),
    .align_row_odd(align_row_odd),
    .align_flip(align_flip),
    .align_rotate(align_rotate),
    .lane_valid(lane_valid),
    .lane_reverse(lane_reverse),
    .lane_hit(lane_hit),
    .lane_prefix(lane_prefix),
    .lane_local(lane_local),
    .group_shift(group_shift),
    .group_edge(group_edge),
    .merge_split(merge_split)
  );

  // Align the rows of the word pair
  logic [127:0] row_prefix;
  logic [127:0] row_suffix;

  fb_gather_align u_align (
    .clk(clk),
    .rst_n(rst_n),
    .read_data(read_data),
    .swap_even(align_swap_even),
    .swap_odd(align_swap_odd),
    .row_odd(align_row_odd),
    .flip(align_flip),
    .rotate(align_rotate),
    .row_prefix(row_prefix),
    .row_suffix(row_suffix)
  );

  // Lane select and slice output
  fb_gather_select #(
    .LANES(LANES)
  ) u_select (
    .clk(clk),
    .rst_n(rst_n),
    .row_prefix(row_prefix),
    .row_suffix(row_suffix),
    .lane_valid(lane_valid),
    .lane_reverse(lane_reverse),
    .lane_hit(lane_hit),
    .lane_prefix(lane_prefix),
    .lane_local(lane_local),
    .group_shift(group_shift),
    .group_edge(group_edge),
    .merge_split(merge_split),
    .slice_valid(slice_valid),
    .slice_data(slice_data),
    .slice_miss(slice_miss)
  );

endmodule
