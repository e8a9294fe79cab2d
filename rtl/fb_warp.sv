// Warp engine

module fb_warp
  import fb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                scan_en,

  input  logic                issue,
  input  logic [33:0]         nominal_x,
  input  logic [33:0]         nominal_y,
  input  logic [1:0]          quarter,
  input  logic                first_segment,
  input  logic                last_segment,

  input  logic [STEP_W-1:0]   cfg_col_x,
  input  logic [STEP_W-1:0]   cfg_col_y,
  input  logic [3:0]          cfg_grid_shift,
  input  logic                strip_take,

  input  logic                grid_valid,
  input  logic [7:0]          grid_row,
  input  logic [63:0]         grid_word,
  output logic                grid_done,

  output logic                seg_valid,
  output logic [POS_W-1:0]    seg_x,
  output logic [POS_W-1:0]    seg_y,
  output logic [STEP_W-1:0]   seg_dx,
  output logic [STEP_W-1:0]   seg_dy,

  output logic                frame_ylow_valid,
  output logic [17:0]         frame_ylow,

  input  logic                bist_en,
  input  logic                bist_men,
  input  logic                bist_wen,
  input  logic                bist_ren,
  input  logic [8:0]          bist_addr,
  input  logic [1:0]          bist_pattern,
  input  logic                bist_clear,
  output logic [3:0]          bist_fail
);

  // Register the BIST bus once
  logic       bist_en_q;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [8:0] bist_addr_q;
  logic [1:0] bist_pattern_q;
  logic       bist_clear_q;
  logic [1:0] bist_en_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= '0;
      bist_pattern_q <= '0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_pattern_q <= bist_pattern;
      bist_clear_q <= bist_clear;
    end
  end

  // Hold the BIST enable through a reset
  // An asynchronous clear would drop A_BIST_EN in the cycle of an aborted
  // access, which the macro forbids. The enable keeps its value while rst_n is
  // low and takes the controller's cleared enable after the release, when the
  // memories have been idle for the whole reset.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      bist_en_q <= bist_en;
      bist_en_history <= {bist_en_history[0], bist_en_q};
    end
  end

  // Keep functional accesses two cycles clear of a BIST enable change
  logic functional_block;

  assign functional_block = bist_en || bist_en_q || (|bist_en_history);

  // Grid half of the running strip
  logic half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
    end else if (strip_take) begin
      half <= !half;
    end
  end

  // Find the grid cell of the segment
  logic signed [23:0] nominal_v;
  logic signed [23:0] shifted_v;
  logic signed [15:0] cell_raw;
  logic [7:0]         grid_cell;
  logic [7:0]         fraction;

  assign nominal_v = nominal_y[33:10];
  assign shifted_v = nominal_v >>> cfg_grid_shift;
  assign cell_raw = shifted_v[23:8];

  always_comb begin
    if (cell_raw < 0) begin
      grid_cell = 8'd0;
      fraction = 8'd0;
    end else if (cell_raw > 16'sd254) begin
      grid_cell = 8'd254;
      fraction = 8'd255;
    end else begin
      grid_cell = cell_raw[7:0];
      fraction = shifted_v[7:0];
    end
  end

  // Read only when the cell changes
  logic       cache_valid;
  logic [7:0] cache_cell;
  logic       read_now;
  logic       write_now;

  assign read_now = issue && !functional_block && (!cache_valid || cache_cell != grid_cell);
  assign write_now = grid_valid && !read_now && !functional_block;
  assign grid_done = write_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_valid <= 1'b0;
      cache_cell <= '0;
    end else if (strip_take || bist_en_q) begin
      cache_valid <= 1'b0;
    end else if (read_now) begin
      cache_valid <= 1'b1;
      cache_cell <= grid_cell;
    end
  end

  // Memory port registers, one set per bank pair
  logic [1:0] pair_men;
  logic [1:0] pair_wen;
  logic [1:0] pair_ren;
  logic [7:0] pair_addr [2];
  logic [31:0] din_west;
  logic [31:0] din_east;
  logic [7:0] grid_cell_next;

  assign grid_cell_next = grid_cell + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_men <= '0;
      pair_wen <= '0;
      pair_ren <= '0;
    end else if (read_now) begin
      pair_men <= 2'b11;
      pair_wen <= 2'b00;
      pair_ren <= 2'b11;
    end else if (write_now) begin
      pair_men <= grid_row[0] ? 2'b10 : 2'b01;
      pair_wen <= grid_row[0] ? 2'b10 : 2'b01;
      pair_ren <= 2'b00;
    end else begin
      pair_men <= '0;
      pair_wen <= '0;
      pair_ren <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      pair_addr[0] <= {half, grid_cell_next[7:1]};
      pair_addr[1] <= {half, grid_cell[7:1]};
    end else if (write_now) begin
      pair_addr[0] <= {!half, grid_row[7:1]};
      pair_addr[1] <= {!half, grid_row[7:1]};
      din_west <= grid_word[31:0];
      din_east <= grid_word[63:32];
    end
  end

  // BIST background word
  logic [31:0] bist_word;

  always_comb begin
    case (bist_pattern_q)
      PATTERN_ZERO: bist_word = 32'h0000_0000;
      PATTERN_ONE: bist_word = 32'hffff_ffff;
      PATTERN_CHECKER: bist_word = bist_addr_q[0] ? 32'haaaa_aaaa : 32'h5555_5555;
      default: bist_word = bist_addr_q[0] ? 32'h5555_5555 : 32'haaaa_aaaa;
    endcase
  end

  // Warp grid banks
  logic        bist_men_pin;
  logic [31:0] bank_dout [4];

  assign bist_men_pin = bist_men_q && !bist_addr_q[8] && !test_mode;

  fb_sram_256x32 u_warp_bank0 (
    .clk(clk),
    .men(pair_men[0] && !test_mode),
    .wen(pair_wen[0]),
    .ren(pair_ren[0]),
    .addr(pair_addr[0]),
    .din(din_west),
    .dout(bank_dout[0]),
    .bist_en(bist_en_q),
    .bist_men(bist_men_pin),
    .bist_wen(bist_wen_q),
    .bist_ren(bist_ren_q),
    .bist_addr(bist_addr_q[7:0]),
    .bist_din(bist_word)
  );

  fb_sram_256x32 u_warp_bank1 (
    .clk(clk),
    .men(pair_men[0] && !test_mode),
    .wen(pair_wen[0]),
    .ren(pair_ren[0]),
    .addr(pair_addr[0]),
    .din(din_east),
    .dout(bank_dout[1]),
    .bist_en(bist_en_q),
    .bist_men(bist_men_pin),
    .bist_wen(bist_wen_q),
    .bist_ren(bist_ren_q),
    .bist_addr(bist_addr_q[7:0]),
    .bist_din(bist_word)
  );

  fb_sram_256x32 u_warp_bank2 (
    .clk(clk),
    .men(pair_men[1] && !test_mode),
    .wen(pair_wen[1]),
    .ren(pair_ren[1]),
    .addr(pair_addr[1]),
    .din(din_west),
    .dout(bank_dout[2]),
    .bist_en(bist_en_q),
    .bist_men(bist_men_pin),
    .bist_wen(bist_wen_q),
    .bist_ren(bist_ren_q),
    .bist_addr(bist_addr_q[7:0]),
    .bist_din(bist_word)
  );

  fb_sram_256x32 u_warp_bank3 (
    .clk(clk),
    .men(pair_men[1] && !test_mode),
    .wen(pair_wen[1]),
    .ren(pair_ren[1]),
    .addr(pair_addr[1]),
    .din(din_east),
    .dout(bank_dout[3]),
    .bist_en(bist_en_q),
    .bist_men(bist_men_pin),
    .bist_wen(bist_wen_q),
    .bist_ren(bist_ren_q),
    .bist_addr(bist_addr_q[7:0]),
    .bist_din(bist_word)
  );

  // Segment pipeline: address, memory, corners, edges, base
  logic        address_valid;
  logic        address_read;
  logic        address_first;
  logic        address_last;
  logic [7:0]  address_fraction;
  logic [1:0]  address_quarter;
  logic [POS_W-1:0] address_x;
  logic [POS_W-1:0] address_y;
  logic        address_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_read <= 1'b0;
      address_first <= 1'b0;
      address_last <= 1'b0;
    end else begin
      address_valid <= issue;
      address_read <= read_now;
      address_first <= issue && first_segment;
      address_last <= issue && last_segment;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      address_fraction <= fraction;
      address_quarter <= quarter;
      address_x <= nominal_x[33:10];
      address_y <= nominal_y[33:10];
      address_parity <= grid_cell[0];
    end
  end

  logic        memory_valid;
  logic        memory_read;
  logic        memory_first;
  logic        memory_last;
  logic [7:0]  memory_fraction;
  logic [1:0]  memory_quarter;
  logic [POS_W-1:0] memory_x;
  logic [POS_W-1:0] memory_y;
  logic        memory_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_valid <= 1'b0;
      memory_read <= 1'b0;
      memory_first <= 1'b0;
      memory_last <= 1'b0;
    end else begin
      memory_valid <= address_valid;
      memory_read <= address_read;
      memory_first <= address_first;
      memory_last <= address_last;
    end
  end

  always_ff @(posedge clk) begin
    if (address_valid) begin
      memory_fraction <= address_fraction;
      memory_quarter <= address_quarter;
      memory_x <= address_x;
      memory_y <= address_y;
    end
    if (address_read) begin
      memory_parity <= address_parity;
    end
  end

  // BIST reads and their expected word
  logic        bist_read_issue;
  logic        bist_read_memory;
  logic        bist_read_data;
  logic [31:0] bist_expect_memory;
  logic [31:0] bist_expect_data;

  assign bist_read_issue = bist_en_q && bist_men_pin && bist_ren_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_memory <= 1'b0;
      bist_read_data <= 1'b0;
    end else begin
      bist_read_memory <= bist_read_issue;
      bist_read_data <= bist_read_memory;
    end
  end

  always_ff @(posedge clk) begin
    bist_expect_memory <= bist_word;
    bist_expect_data <= bist_expect_memory;
  end

  // Read-data registers hold the corners of the current cell
  logic        capture_enable;
  logic        capture_clk;
  logic [31:0] corner [4];
  logic        corner_parity;

  assign capture_enable = (memory_read || bist_read_memory) && !test_mode;

  fb_clock_gate u_corner_gate (
    .clk(clk),
    .enable(capture_enable),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    corner[0] <= bank_dout[0];
    corner[1] <= bank_dout[1];
    corner[2] <= bank_dout[2];
    corner[3] <= bank_dout[3];
    corner_parity <= memory_parity;
  end

  // Compare BIST reads one cycle after capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (bist_clear_q) begin
      bist_fail <= '0;
    end else if (bist_read_data) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (corner[bank] != bist_expect_data) begin
          bist_fail[bank] <= 1'b1;
        end
      end
    end
  end

  logic        corner_valid;
  logic        corner_first;
  logic        corner_last;
  logic [7:0]  corner_fraction;
  logic [8:0]  corner_fraction_rest;
  logic [1:0]  corner_quarter;
  logic [POS_W-1:0] corner_x;
  logic [POS_W-1:0] corner_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corner_valid <= 1'b0;
      corner_first <= 1'b0;
      corner_last <= 1'b0;
    end else begin
      corner_valid <= memory_valid;
      corner_first <= memory_first;
      corner_last <= memory_last;
    end
  end

  always_ff @(posedge clk) begin
    if (memory_valid) begin
      corner_fraction <= memory_fraction;
      corner_fraction_rest <= 9'd256 - {1'b0, memory_fraction};
      corner_quarter <= memory_quarter;
      corner_x <= memory_x;
      corner_y <= memory_y;
    end
  end

  // Interpolate along the scan as (upper * f + lower * (256 - f)) >> 8. This
  // equals lower + ((upper - lower) * f >> 8) and keeps a subtraction off the
  // path from the read-data registers.
  logic signed [15:0] lower [4];
  logic signed [15:0] upper [4];
  logic signed [26:0] blend [4];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      lower[axis] = corner_parity ? corner[2][16*axis +: 16] : corner[0][16*axis +: 16];
      upper[axis] = corner_parity ? corner[0][16*axis +: 16] : corner[2][16*axis +: 16];
      lower[axis + 2] = corner_parity ? corner[3][16*axis +: 16] : corner[1][16*axis +: 16];
      upper[axis + 2] = corner_parity ? corner[1][16*axis +: 16] : corner[3][16*axis +: 16];
    end
    for (int node = 0; node < 4; node++) begin
      blend[node] = upper[node] * $signed({1'b0, corner_fraction})
                    + lower[node] * $signed({1'b0, corner_fraction_rest});
    end
  end

  logic        edge_valid;
  logic        edge_first;
  logic        edge_last;
  logic [1:0]  edge_quarter;
  logic [4:0]  edge_quarter_rest;
  logic [POS_W-1:0] edge_x;
  logic [POS_W-1:0] edge_y;
  logic signed [15:0] west_x;
  logic signed [15:0] west_y;
  logic signed [15:0] east_x;
  logic signed [15:0] east_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      edge_first <= 1'b0;
      edge_last <= 1'b0;
    end else begin
      edge_valid <= corner_valid;
      edge_first <= corner_first;
      edge_last <= corner_last;
    end
  end

  always_ff @(posedge clk) begin
    if (corner_valid) begin
      edge_quarter <= corner_quarter;
      edge_quarter_rest <= 5'd16 - {3'b0, corner_quarter};
      edge_x <= corner_x;
      edge_y <= corner_y;
      west_x <= blend[0][23:8];
      west_y <= blend[1][23:8];
      east_x <= blend[2][23:8];
      east_y <= blend[3][23:8];
    end
  end

  // Add the offset at the quarter, (west * (16 - q) + east * q) >> 4, to the
  // nominal position in one sum. The offset lies between west and east, so
  // its 16-bit wrap never acts and can be left out.
  logic signed [27:0] offset_x16;
  logic signed [27:0] offset_y16;
  logic [STEP_W-1:0]  step_x;
  logic [STEP_W-1:0]  step_y;

  assign offset_x16 = $signed({edge_x, 4'd0}) + west_x * $signed({1'b0, edge_quarter_rest})
                      + east_x * $signed({1'b0, edge_quarter});
  assign offset_y16 = $signed({edge_y, 4'd0}) + west_y * $signed({1'b0, edge_quarter_rest})
                      + east_y * $signed({1'b0, edge_quarter});
  assign step_x = cfg_col_x + {{(STEP_W - 16){east_x[15]}}, east_x} - {{(STEP_W - 16){west_x[15]}}, west_x};
  assign step_y = cfg_col_y + {{(STEP_W - 16){east_y[15]}}, east_y} - {{(STEP_W - 16){west_y[15]}}, west_y};

  logic segment_first;
  logic segment_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
      segment_first <= 1'b0;
      segment_last <= 1'b0;
    end else begin
      seg_valid <= edge_valid;
      segment_first <= edge_first;
      segment_last <= edge_last;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_valid) begin
      seg_x <= offset_x16[27:4];
      seg_y <= offset_y16[27:4];
      seg_dx <= step_x;
      seg_dy <= step_y;
    end
  end

  // Lowest row a segment can read: ((base_y << 10) + min(0, 831 * step_y)) >> 18
  logic signed [35:0] reach_sum;
  logic signed [35:0] reach_tilt;
  logic signed [17:0] reach_row;
  logic               reach_valid;
  logic               reach_first;
  logic               reach_last;

  assign reach_tilt = seg_dy[STEP_W-1] ? $signed(seg_dy) * 36'sd831 : 36'sd0;
  assign reach_sum = $signed({{2{seg_y[POS_W-1]}}, seg_y, 10'd0}) + reach_tilt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reach_valid <= 1'b0;
      reach_first <= 1'b0;
      reach_last <= 1'b0;
      reach_row <= '0;
    end else begin
      reach_valid <= seg_valid;
      reach_first <= segment_first;
      reach_last <= segment_last;
      if (seg_valid) begin
        reach_row <= reach_sum[35:18];
      end
    end
  end

  // Keep the running minimum over the frame
  logic signed [17:0] frame_minimum;
  logic signed [17:0] minimum_next;

  assign minimum_next = (reach_first || reach_row < frame_minimum) ? reach_row : frame_minimum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_minimum <= '0;
      frame_ylow <= '0;
      frame_ylow_valid <= 1'b0;
    end else begin
      frame_ylow_valid <= reach_valid && reach_last;
      if (reach_valid) begin
        frame_minimum <= minimum_next;
        if (reach_last) begin
          frame_ylow <= minimum_next;
        end
      end
    end
  end

endmodule
