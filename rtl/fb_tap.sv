// Test access port

module fb_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        start_level,
  output logic        snapshot_request,
  input  logic        snapshot_ack,
  output logic        snapshot_ack_seen,
  input  logic        snapshot_live,
  input  logic [40:0] bist_status_hold,
  input  logic [39:0] block_status_hold
);

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_CTRL = 4'b0100;
  localparam logic [3:0] BIST_STATUS = 4'b0101;
  localparam logic [3:0] BLOCK_STATUS = 4'b0110;
  localparam logic [31:0] IDCODE_VALUE = 32'h1AF8B001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] instruction;
  logic [3:0] instruction_shift;
  logic [3:0] instruction_shift_next;
  logic [41:0] data_shift;
  logic [41:0] data_shift_next;
  logic [41:0] data_capture;
  logic [41:0] data_shifted;
  logic snapshot_valid;
  logic status_selected;

  // Decode the next state
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Capture and shift the instruction
  always_comb begin
    instruction_shift_next = instruction_shift;
    if (state == CAPTURE_IR) begin
      instruction_shift_next = 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift_next = {tap_tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= 4'b0001;
    end else begin
      instruction_shift <= instruction_shift_next;
    end
  end

  // Update the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Toggle the snapshot request
  assign status_selected = (instruction_shift == BIST_STATUS) || (instruction_shift == BLOCK_STATUS);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      snapshot_request <= 1'b0;
    end else if (state == UPDATE_IR && status_selected) begin
      snapshot_request <= !snapshot_request;
    end
  end

  // Synchronize the acknowledge
  fb_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(snapshot_ack),
    .q(snapshot_ack_seen)
  );

  // Take the holding registers only while the acknowledge matches the request, because only then does the clk side leave them alone.
  // A clk reset clears the acknowledge but not the request, so the match means nothing until the clk side has loaded once after
  // its release.
  assign snapshot_valid = snapshot_live && (snapshot_ack_seen == snapshot_request);

  // Select the capture value
  always_comb begin
    case (instruction)
      IDCODE: begin
        data_capture = {10'b0, IDCODE_VALUE};
      end
      BIST_CTRL: begin
        data_capture = {41'b0, start_level};
      end
      BIST_STATUS: begin
        if (snapshot_valid) begin
          data_capture = {bist_status_hold, 1'b1};
        end else begin
          data_capture = '0;
        end
      end
      BLOCK_STATUS: begin
        if (snapshot_valid) begin
          data_capture = {1'b0, block_status_hold, 1'b1};
        end else begin
          data_capture = '0;
        end
      end
      default: begin
        data_capture = '0;
      end
    endcase
  end

  // Shift towards bit 0, entering at the top of the selected register
  always_comb begin
    case (instruction)
      IDCODE:       data_shifted = {10'b0, tap_tdi, data_shift[31:1]};
      BIST_STATUS:  data_shifted = {tap_tdi, data_shift[41:1]};
      BLOCK_STATUS: data_shifted = {1'b0, tap_tdi, data_shift[40:1]};
      default:      data_shifted = {41'b0, tap_tdi};
    endcase
  end

  // Capture or shift the data register
  always_comb begin
    data_shift_next = data_shift;
    if (state == CAPTURE_DR) begin
      data_shift_next = data_capture;
    end else if (state == SHIFT_DR) begin
      data_shift_next = data_shifted;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else begin
      data_shift <= data_shift_next;
    end
  end

  // Write the start level
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_level <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      start_level <= 1'b0;
    end else if (state == UPDATE_DR && instruction == BIST_CTRL) begin
      start_level <= data_shift[0];
    end
  end

  // Launch tdo on the rising edge so the host has half a period to sample it
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state_next == SHIFT_DR) begin
      tap_tdo <= data_shift_next[0];
    end else if (state_next == SHIFT_IR) begin
      tap_tdo <= instruction_shift_next[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
