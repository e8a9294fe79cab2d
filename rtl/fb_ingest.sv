// Ingest packet parser

module fb_ingest
  import fb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [63:0]         in_data,
  input  logic                in_valid,
  output logic                in_ready,

  output logic                row_valid,
  output logic [1:0]          row_kind,
  output logic [63:0]         row_data,

  output logic [POS_W-1:0]    next_x0,
  output logic [POS_W-1:0]    next_y0,
  output logic [STEP_W-1:0]   cfg_step_x,
  output logic [STEP_W-1:0]   cfg_step_y,
  output logic [STEP_W-1:0]   cfg_row_x,
  output logic [STEP_W-1:0]   cfg_row_y,
  output logic [STEP_W-1:0]   cfg_col_x,
  output logic [STEP_W-1:0]   cfg_col_y,
  output logic [3:0]          cfg_grid_shift,

  input  logic                strip_allowed,
  output logic                strip_take,
  output logic [23:0]         strip_frames,

  input  logic                row_room,
  output logic                row_done,

  output logic                grid_valid,
  output logic [7:0]          grid_row,
  output logic [63:0]         grid_word,
  input  logic                grid_done,

  input  logic                bist_stop,
  output logic                at_boundary,
  output logic [7:0]          packet_errors
);

  // Packet kinds
  localparam logic [7:0] KIND_CONFIG = 8'h01;
  localparam logic [7:0] KIND_GRID = 8'h02;
  localparam logic [7:0] KIND_ROW = 8'h03;
  localparam logic [7:0] KIND_STRIP = 8'h04;

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    ROW_BODY,
    GRID_BODY
  } parse_state_t;

  parse_state_t state;
  parse_state_t state_next;

  logic        accept;
  logic [1:0]  alive;
  logic [6:0]  words_left;
  logic [8:0]  grid_left;
  logic [7:0]  grid_next_row;
  logic        grid_pending_next;
  logic        row_drop_armed;
  logic        row_dropped;

  // Working and shadow configuration
  logic [POS_W-1:0]  shadow_x0;
  logic [POS_W-1:0]  shadow_y0;
  logic [STEP_W-1:0] shadow_step_x;
  logic [STEP_W-1:0] shadow_step_y;
  logic [STEP_W-1:0] shadow_row_x;
  logic [STEP_W-1:0] shadow_row_y;
  logic [STEP_W-1:0] shadow_col_x;
  logic [STEP_W-1:0] shadow_col_y;
  logic [3:0]        shadow_grid_shift;
  logic [6:0]        shadow_row_words;
  logic [6:0]        cfg_row_words;

  assign accept = in_valid && in_ready;
  assign next_x0 = shadow_x0;
  assign next_y0 = shadow_y0;

  // Decode the header on the bus
  logic [7:0]  header_kind;
  logic [7:0]  grid_first;
  logic [8:0]  grid_count;
  logic        grid_malformed;

  assign header_kind = in_data[63:56];
  assign grid_first = in_data[23:16];
  assign grid_count = in_data[8:0];
  assign grid_malformed = (grid_count == 9'd0) || ({1'b0, grid_first} + {1'b0, grid_count} > 10'd256);

  // A header is taken only once it can act. The source holds its word
  // steady until the transfer, so the word is inspected while in_ready is
  // low, and a ROW or STRIP that must wait is never taken. A ROW that finds
  // both staging places full while a STRIP would be taken belongs to no strip
  // that can still write it, so it is taken and dropped rather than left to
  // block the STRIP behind it.
  logic header_offered;
  logic header_can_act;

  assign header_offered = state == EXPECT_HEADER && in_valid && !in_ready;

  always_comb begin
    case (header_kind)
      KIND_ROW: header_can_act = row_room || strip_allowed;
      KIND_STRIP: header_can_act = strip_allowed && !grid_valid;
      default: header_can_act = 1'b1;
    endcase
  end

  // Act on the header taken
  logic header_taken;
  logic is_config;
  logic is_grid;
  logic is_row;
  logic is_strip;
  logic is_bad;

  assign header_taken = accept && state == EXPECT_HEADER;
  assign is_config = header_taken && header_kind == KIND_CONFIG;
  assign is_grid = header_taken && header_kind == KIND_GRID && !grid_malformed;
  assign is_row = header_taken && header_kind == KIND_ROW;
  assign is_strip = header_taken && header_kind == KIND_STRIP;
  assign is_bad = header_taken && !is_config && !is_grid && !is_row && !is_strip;

  // Note at the decision whether a ROW goes to staging or is dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_drop_armed <= 1'b0;
    end else begin
      row_drop_armed <= !row_room;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_dropped <= 1'b0;
    end else if (is_row) begin
      row_dropped <= row_drop_armed;
    end
  end

  assign strip_take = is_strip;
  assign strip_frames = in_data[23:0];

  // Parser state
  logic row_word;
  logic row_last_word;
  logic grid_accept;
  logic grid_last_word;

  assign row_word = accept && state == ROW_BODY;
  assign row_last_word = row_word && words_left == 7'd1;
  assign grid_accept = accept && state == GRID_BODY;
  assign grid_last_word = grid_accept && grid_left == 9'd1;

  always_comb begin
    state_next = state;
    if (is_grid) begin
      state_next = GRID_BODY;
    end else if (is_row && cfg_row_words != 7'd0) begin
      state_next = ROW_BODY;
    end else if (row_last_word || grid_last_word) begin
      state_next = EXPECT_HEADER;
    end
  end

  assign grid_pending_next = grid_accept || (grid_valid && !grid_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= EXPECT_HEADER;
      words_left <= '0;
      grid_left <= '0;
      grid_next_row <= '0;
    end else begin
      state <= state_next;
      if (is_row) begin
        words_left <= cfg_row_words;
      end else if (row_word) begin
        words_left <= words_left - 7'd1;
      end
      if (is_grid) begin
        grid_left <= grid_count;
        grid_next_row <= grid_first;
      end else if (grid_accept) begin
        grid_left <= grid_left - 9'd1;
        grid_next_row <= grid_next_row + 8'd1;
      end
    end
  end

  // Hold in_ready low for two cycles after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 2'b00;
    end else begin
      alive <= {alive[0], 1'b1};
    end
  end

  // Decide whether the next word can be taken
  logic ready_next;

  always_comb begin
    case (state_next)
      ROW_BODY: ready_next = 1'b1;
      GRID_BODY: ready_next = !grid_pending_next;
      default: ready_next = header_offered && header_can_act && !bist_stop;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next && alive[1];
    end
  end

  assign at_boundary = state == EXPECT_HEADER && !in_ready && !grid_valid;

  // Broadcast on the row bus
  logic       broadcast;
  logic [1:0] broadcast_kind;

  assign broadcast = is_config || (is_row && !row_drop_armed) || is_strip || (row_word && !row_dropped);

  always_comb begin
    if (row_word) begin
      broadcast_kind = ROW_WORD;
    end else if (is_row) begin
      broadcast_kind = ROW_START;
    end else if (is_config) begin
      broadcast_kind = ROW_CONFIG;
    end else begin
      broadcast_kind = ROW_STRIP;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_kind <= ROW_WORD;
      row_done <= 1'b0;
    end else begin
      row_valid <= broadcast;
      row_kind <= broadcast_kind;
      row_done <= (row_last_word && !row_dropped) || (is_row && !row_drop_armed && cfg_row_words == 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (broadcast) begin
      row_data <= in_data;
    end
  end

  // Grid word waiting for a free memory cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_valid <= 1'b0;
    end else begin
      grid_valid <= grid_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (grid_accept) begin
      grid_word <= in_data;
      grid_row <= grid_next_row;
    end
  end

  // Configuration writes
  logic [7:0]  config_address;
  logic [31:0] config_value;

  assign config_address = in_data[55:48];
  assign config_value = in_data[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_x0 <= '0;
      shadow_y0 <= '0;
      shadow_step_x <= '0;
      shadow_step_y <= '0;
      shadow_row_x <= '0;
      shadow_row_y <= '0;
      shadow_col_x <= '0;
      shadow_col_y <= '0;
      shadow_grid_shift <= '0;
      shadow_row_words <= 7'd1;
    end else if (is_config) begin
      case (config_address)
        8'h00: shadow_x0 <= config_value[POS_W-1:0];
        8'h01: shadow_y0 <= config_value[POS_W-1:0];
        8'h02: shadow_step_x <= config_value[STEP_W-1:0];
        8'h03: shadow_step_y <= config_value[STEP_W-1:0];
        8'h04: shadow_row_x <= config_value[STEP_W-1:0];
        8'h05: shadow_row_y <= config_value[STEP_W-1:0];
        8'h06: shadow_col_x <= config_value[STEP_W-1:0];
        8'h07: shadow_col_y <= config_value[STEP_W-1:0];
        8'h08: shadow_grid_shift <= config_value[3:0];
        8'h09: shadow_row_words <= config_value[6:0];
        default: ;
      endcase
    end
  end

  // Copy the shadow registers when a strip starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_step_x <= '0;
      cfg_step_y <= '0;
      cfg_row_x <= '0;
      cfg_row_y <= '0;
      cfg_col_x <= '0;
      cfg_col_y <= '0;
      cfg_grid_shift <= '0;
      cfg_row_words <= 7'd1;
    end else if (strip_take) begin
      cfg_step_x <= shadow_step_x;
      cfg_step_y <= shadow_step_y;
      cfg_row_x <= shadow_row_x;
      cfg_row_y <= shadow_row_y;
      cfg_col_x <= shadow_col_x;
      cfg_col_y <= shadow_col_y;
      cfg_grid_shift <= shadow_grid_shift;
      cfg_row_words <= shadow_row_words;
    end
  end

  // Count malformed headers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_errors <= '0;
    end else if (is_bad && packet_errors != 8'hff) begin
      packet_errors <= packet_errors + 8'd1;
    end
  end

endmodule
