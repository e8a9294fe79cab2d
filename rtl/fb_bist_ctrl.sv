// Memory BIST controller

module fb_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_level,
  input  logic        traffic_idle,
  input  logic [19:0] bist_fail,
  output logic        bist_request,
  output logic        bist_running,
  output logic        bist_finished,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic [1:0]  bist_pattern,
  output logic        bist_clear,
  output logic        status_done,
  output logic        status_pass,
  output logic        status_stale,
  output logic [19:0] status_fail,
  output logic [15:0] status_cycles
);

  import fb_pkg::*;

  // Size the lead and the tail. The port idles for two cycles on each side of every enable change. A read sets its fail flag at most six cycles after it leaves here (partition input register, macro, read-data register, compare and flag), so the tail waits eight cycles before taking the flags.
  localparam int LEAD_LAST = 3;
  localparam int TAIL_LAST = 8;
  localparam int ENABLE_EDGE = 2;
  localparam logic [8:0] ADDRESS_LAST = 9'd511;

  typedef enum logic [1:0] {
    IDLE,
    LEAD,
    MARCH,
    TAIL
  } phase_t;

  phase_t phase;
  logic [3:0] step_count;
  logic [2:0] element;
  logic background;
  logic second_operation;
  logic [8:0] address;
  logic level_previous;
  logic level_rise;
  logic risen_since_reset;
  logic element_down;
  logic element_pair;
  logic element_last_address;
  logic [2:0] element_following;
  logic following_down;
  logic operation_write;
  logic operation_value;
  logic run_accept;
  logic run_end;

  // Detect a rise of the start level. The previous value resets to 1, so a level left high across rst_n starts nothing.
  assign level_rise = start_level && !level_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_previous <= 1'b1;
      risen_since_reset <= 1'b0;
    end else begin
      level_previous <= start_level;
      if (level_rise) begin
        risen_since_reset <= 1'b1;
      end
    end
  end

  assign status_stale = start_level && !risen_since_reset;

  // Hold the request from the rise to the end of the run
  assign run_accept = bist_request && (phase == IDLE) && traffic_idle;
  assign run_end = (phase == TAIL) && (step_count == TAIL_LAST[3:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
    end else if (level_rise && !bist_request) begin
      bist_request <= 1'b1;
    end else if (run_end) begin
      bist_request <= 1'b0;
    end
  end

  // Decode the march element
  always_comb begin
    element_down = (element == 3'd3) || (element == 3'd4);
    element_pair = (element >= 3'd1) && (element <= 3'd4);
    element_last_address = element_down ? (address == 9'd0) : (address == ADDRESS_LAST);
    element_following = (element == 3'd5) ? 3'd0 : element + 3'd1;
    following_down = (element_following == 3'd3) || (element_following == 3'd4);
  end

  // Decode the operation and its data
  always_comb begin
    operation_write = (element == 3'd0) || (element_pair && second_operation);
    case (element)
      3'd1: operation_value = second_operation;
      3'd2: operation_value = !second_operation;
      3'd3: operation_value = second_operation;
      3'd4: operation_value = !second_operation;
      default: operation_value = 1'b0;
    endcase
  end

  // Step through lead, march and tail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      step_count <= '0;
      element <= '0;
      background <= 1'b0;
      second_operation <= 1'b0;
      address <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (run_accept) begin
            phase <= LEAD;
            step_count <= '0;
            element <= '0;
            background <= 1'b0;
            second_operation <= 1'b0;
            address <= '0;
          end
        end
        LEAD: begin
          if (step_count == LEAD_LAST[3:0]) begin
            phase <= MARCH;
            step_count <= '0;
          end else begin
            step_count <= step_count + 4'd1;
          end
        end
        MARCH: begin
          if (element_pair && !second_operation) begin
            second_operation <= 1'b1;
          end else begin
            second_operation <= 1'b0;
            if (!element_last_address) begin
              address <= element_down ? address - 9'd1 : address + 9'd1;
            end else begin
              element <= element_following;
              address <= following_down ? ADDRESS_LAST : 9'd0;
              if (element == 3'd5) begin
                background <= 1'b1;
                if (background) begin
                  phase <= TAIL;
                end
              end
            end
          end
        end
        TAIL: begin
          if (run_end) begin
            phase <= IDLE;
            step_count <= '0;
          end else begin
            step_count <= step_count + 4'd1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Register the memory port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_pattern <= PATTERN_ZERO;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= (phase == MARCH) || (phase == LEAD && step_count >= ENABLE_EDGE[3:0]) || (phase == TAIL && step_count < ENABLE_EDGE[3:0]);
      bist_men <= (phase == MARCH);
      bist_wen <= (phase == MARCH) && operation_write;
      bist_ren <= (phase == MARCH) && !operation_write;
      bist_addr <= address;
      bist_pattern <= {background, operation_value};
      bist_clear <= (phase == LEAD) && (step_count == 4'd0);
    end
  end

  // Flag the run
  assign bist_running = (phase != IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_finished <= 1'b0;
    end else begin
      bist_finished <= run_end;
    end
  end

  // Record the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_done <= 1'b0;
      status_fail <= '0;
      status_cycles <= '0;
    end else if (level_rise && !bist_request) begin
      status_done <= 1'b0;
      status_fail <= '0;
      status_cycles <= '0;
    end else begin
      if (phase != IDLE) begin
        status_cycles <= status_cycles + 16'd1;
      end
      if (run_end) begin
        status_done <= 1'b1;
        status_fail <= bist_fail;
      end
    end
  end

  assign status_pass = status_done && (status_fail == '0);

endmodule
