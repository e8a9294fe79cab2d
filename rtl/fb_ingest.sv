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
  logic        pending_valid;
  logic [63:0] pending_word;
  logic        pending_next;
  logic        grid_pending_next;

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

  // Select the header to act on
  logic        header_present;
  logic [63:0] header_word;
  logic [7:0]  header_kind;
  logic [7:0]  grid_first;
  logic [8:0]  grid_count;
  logic        grid_malformed;

  assign header_present = pending_valid || (accept && state == EXPECT_HEADER);
  assign header_word = pending_valid ? pending_word : in_data;
  assign header_kind = header_word[63:56];
  assign grid_first = header_word[23:16];
  assign grid_count = header_word[8:0];
  assign grid_malformed = (grid_count == 9'd0) || ({1'b0, grid_first} + {1'b0, grid_count} > 10'd256);

  // Decide what the header does now
  logic is_config;
  logic is_grid;
  logic is_row;
  logic is_strip;
  logic is_bad;
  logic header_waits;

  assign is_config = header_present && header_kind == KIND_CONFIG;
  assign is_grid = header_present && header_kind == KIND_GRID && !grid_malformed;
  assign is_row = header_present && header_kind == KIND_ROW;
  assign is_strip = header_present && header_kind == KIND_STRIP;
  assign is_bad = header_present && !is_config && !is_grid && !is_row && !is_strip;
  // A STRIP waits for the last grid word before it, which belongs to the old half
  logic strip_go;

  assign strip_go = strip_allowed && !grid_valid;
  assign header_waits = (is_row && !row_room) || (is_strip && !strip_go);

  assign strip_take = is_strip && strip_go;
  assign strip_frames = header_word[23:0];

  // Parser state
  logic row_header_go;
  logic row_word;
  logic row_last_word;
  logic grid_accept;
  logic grid_last_word;

  assign row_header_go = is_row && row_room;
  assign row_word = accept && state == ROW_BODY;
  assign row_last_word = row_word && words_left == 7'd1;
  assign grid_accept = accept && state == GRID_BODY;
  assign grid_last_word = grid_accept && grid_left == 9'd1;

  always_comb begin
    state_next = state;
    if (is_grid) begin
      state_next = GRID_BODY;
    end else if (row_header_go && cfg_row_words != 7'd0) begin
      state_next = ROW_BODY;
    end else if (row_last_word || grid_last_word) begin
      state_next = EXPECT_HEADER;
    end
  end

  assign pending_next = header_waits;
  assign grid_pending_next = grid_accept || (grid_valid && !grid_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= EXPECT_HEADER;
      words_left <= '0;
      grid_left <= '0;
      grid_next_row <= '0;
      pending_valid <= 1'b0;
    end else begin
      state <= state_next;
      pending_valid <= pending_next;
      if (row_header_go) begin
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

  always_ff @(posedge clk) begin
    if (header_waits) begin
      pending_word <= header_word;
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

  // Predict whether the next word can be taken
  logic ready_next;

  always_comb begin
    case (state_next)
      ROW_BODY: ready_next = 1'b1;
      GRID_BODY: ready_next = !grid_pending_next;
      default: ready_next = !pending_next && !bist_stop;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next && alive[1];
    end
  end

  assign at_boundary = state == EXPECT_HEADER && !pending_valid && !grid_valid;

  // Broadcast on the row bus
  logic       broadcast;
  logic [1:0] broadcast_kind;

  assign broadcast = is_config || row_header_go || strip_take || row_word;

  always_comb begin
    if (row_word) begin
      broadcast_kind = ROW_WORD;
    end else if (row_header_go) begin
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
      row_done <= row_last_word || (row_header_go && cfg_row_words == 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (broadcast) begin
      row_data <= row_word ? in_data : header_word;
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

  assign config_address = header_word[55:48];
  assign config_value = header_word[31:0];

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
