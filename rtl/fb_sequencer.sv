// Frame sequencer

module fb_sequencer
  import fb_pkg::*;
#(
  parameter int CREDITS = 13
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                stage_step,

  input  logic [POS_W-1:0]    next_x0,
  input  logic [POS_W-1:0]    next_y0,
  input  logic [STEP_W-1:0]   cfg_step_x,
  input  logic [STEP_W-1:0]   cfg_step_y,
  input  logic [STEP_W-1:0]   cfg_row_x,
  input  logic [STEP_W-1:0]   cfg_row_y,
  input  logic [STEP_W-1:0]   cfg_col_x,
  input  logic [STEP_W-1:0]   cfg_col_y,

  input  logic                strip_take,
  input  logic [23:0]         strip_frames,
  output logic                strip_allowed,

  input  logic                row_done,
  output logic                row_room,
  output logic                row_commit,

  output logic                issue,
  output logic [33:0]         nominal_x,
  output logic [33:0]         nominal_y,
  output logic [1:0]          quarter,
  output logic                first_segment,
  output logic                last_segment,

  input  logic                frame_ylow_valid,
  input  logic [17:0]         frame_ylow,

  input  logic                slice_arrived,
  input  logic                beat_sent,

  input  logic                bist_stop,
  input  logic                bist_running,
  input  logic                bist_finished,

  output logic                idle,
  output logic [7:0]          step_errors
);

  localparam int NOMINAL_W = 34;
  localparam int ISSUE_GAP = SUBCYCLES - 1;
  localparam int COMMIT_AFTER_SEGMENT = 8 + SUBCYCLES;

  // Sample the strobe
  logic strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= stage_step;
    end
  end

  // Strip state
  logic        strip_active;
  logic [23:0] step_position;
  logic [23:0] strip_length;
  logic        strip_done;

  assign strip_done = step_position >= strip_length;

  // Frame slots and nominal position
  logic                 current_valid;
  logic                 current_started;
  logic                 waiting_valid;
  logic [NOMINAL_W-1:0] waiting_x;
  logic [NOMINAL_W-1:0] waiting_y;
  logic [NOMINAL_W-1:0] position_x;
  logic [NOMINAL_W-1:0] position_y;
  logic [NOMINAL_W-1:0] position_x_next;
  logic [NOMINAL_W-1:0] position_y_next;
  logic [NOMINAL_W-1:0] row_start_x;
  logic [NOMINAL_W-1:0] row_start_y;
  logic [8:0]           row;

  // Judge the strobe
  logic [1:0] frames_held;
  logic       strobe_error;
  logic       strobe_frame;
  logic       strobe_advance;

  assign frames_held = {1'b0, current_valid} + {1'b0, waiting_valid};
  assign strobe_error = strobe && (!strip_active || strip_done || bist_stop || frames_held == 2'd2);
  assign strobe_frame = strobe && !strobe_error;
  assign strobe_advance = strobe && strip_active && !strip_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_errors <= '0;
    end else if (strobe_error && step_errors != 8'hff) begin
      step_errors <= step_errors + 8'd1;
    end
  end

  // Advance the step position and the frame origin
  always_comb begin
    position_x_next = position_x;
    position_y_next = position_y;
    if (strip_take) begin
      position_x_next = {next_x0, 10'd0};
      position_y_next = {next_y0, 10'd0};
    end else if (strobe_advance) begin
      position_x_next = position_x + {{(NOMINAL_W - STEP_W){cfg_step_x[STEP_W-1]}}, cfg_step_x};
      position_y_next = position_y + {{(NOMINAL_W - STEP_W){cfg_step_y[STEP_W-1]}}, cfg_step_y};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_active <= 1'b0;
      step_position <= '0;
      strip_length <= '0;
      position_x <= '0;
      position_y <= '0;
    end else begin
      position_x <= position_x_next;
      position_y <= position_y_next;
      if (strip_take) begin
        strip_active <= 1'b1;
        step_position <= '0;
        strip_length <= strip_frames;
      end else begin
        if (bist_finished) begin
          strip_active <= 1'b0;
        end
        if (strobe_advance && step_position != 24'hffffff) begin
          step_position <= step_position + 24'd1;
        end
      end
    end
  end

  // Staged rows and their commits
  logic        ylow_pending;
  logic [1:0]  staged;
  logic [23:0] oldest_row;
  logic [4:0]  since_issue;
  logic [2:0]  since_commit;
  logic [1:0]  gap_commits;
  logic        oldest_fits;
  logic        second_fits;
  logic        commit_room;
  logic        commit_due;
  logic        commit_fire;
  logic        another_due;
  logic [19:0] row_limit;

  // A row fits while it lies at most 407 rows past Ylow of the last frame
  assign oldest_fits = !row_limit[19] && ({1'b0, oldest_row} <= {{5{row_limit[19]}}, row_limit});
  assign second_fits = !row_limit[19] && ({1'b0, oldest_row} + 25'd1 <= {{5{row_limit[19]}}, row_limit});

  assign commit_room = !current_valid || gap_commits != 2'd2;
  assign commit_due = staged != 2'd0 && !ylow_pending && oldest_fits && commit_room
                      && !current_started && strip_active && !bist_running;
  assign commit_fire = commit_due && since_issue >= 5'(COMMIT_AFTER_SEGMENT) && since_commit >= 3'd3;
  assign another_due = staged == 2'd2 && second_fits && (!current_valid || gap_commits == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_commit <= 1'b0;
    end else begin
      row_commit <= commit_fire;
    end
  end

  // Rows staged before a BIST run stay counted, as in the partitions, until
  // the next STRIP empties both. They are never written, since no strip is
  // active after the run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= '0;
      oldest_row <= '0;
    end else if (strip_take) begin
      staged <= '0;
      oldest_row <= '0;
    end else begin
      staged <= staged + {1'b0, row_done} - {1'b0, commit_fire};
      if (commit_fire) begin
        oldest_row <= oldest_row + 24'd1;
      end
    end
  end

  // A staging place stays busy while the partition writes it
  assign row_room = {1'b0, staged} + {2'b0, row_done} + {2'b0, since_commit < 3'd3} < 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_commit <= 3'd7;
    end else if (commit_fire) begin
      since_commit <= '0;
    end else if (since_commit != 3'd7) begin
      since_commit <= since_commit + 3'd1;
    end
  end

  // Keep Ylow + 407 of the last completed frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_limit <= 20'd407;
    end else if (strip_take) begin
      row_limit <= 20'd407;
    end else if (frame_ylow_valid) begin
      row_limit <= {{2{frame_ylow[17]}}, frame_ylow} + 20'd407;
    end
  end

  // Issue a segment while credits last
  logic [4:0] credits_used;
  logic [4:0] in_flight;
  logic       start_from_idle;
  logic       frame_ready_to_issue;
  logic       start_clear;
  logic       frame_done;
  logic       row_last;

  assign start_from_idle = strobe_frame && !current_valid;
  assign start_clear = !(staged != 2'd0 && ylow_pending) && (!commit_due || (commit_fire && !another_due));
  assign frame_ready_to_issue = current_started || start_clear;
  assign issue = (current_valid || start_from_idle) && frame_ready_to_issue
                 && credits_used < 5'(CREDITS) && since_issue >= 5'(ISSUE_GAP);
  assign row_last = row == 9'(FRAME_ROWS - 1);
  assign frame_done = issue && row_last && quarter == 2'd3;

  assign first_segment = row == 9'd0 && quarter == 2'd0;
  assign last_segment = row_last && quarter == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_issue <= 5'd31;
    end else if (issue) begin
      since_issue <= '0;
    end else if (since_issue != 5'd31) begin
      since_issue <= since_issue + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_used <= '0;
      in_flight <= '0;
    end else begin
      credits_used <= credits_used + {4'b0, issue} - {4'b0, beat_sent};
      in_flight <= in_flight + {4'b0, issue} - {4'b0, slice_arrived};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ylow_pending <= 1'b0;
    end else if (frame_done) begin
      ylow_pending <= 1'b1;
    end else if (frame_ylow_valid || strip_take) begin
      ylow_pending <= 1'b0;
    end
  end

  // Move frames through the slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_started <= 1'b0;
      waiting_valid <= 1'b0;
      gap_commits <= '0;
    end else begin
      if (frame_done) begin
        current_valid <= waiting_valid || strobe_frame;
        current_started <= 1'b0;
        waiting_valid <= waiting_valid && strobe_frame;
        gap_commits <= '0;
      end else begin
        if (issue) begin
          current_started <= 1'b1;
        end
        if (start_from_idle) begin
          current_valid <= 1'b1;
          gap_commits <= commit_fire ? 2'd1 : 2'd0;
        end else if (commit_fire && gap_commits != 2'd3) begin
          gap_commits <= gap_commits + 2'd1;
        end
        if (strobe_frame && current_valid) begin
          waiting_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_x <= '0;
      waiting_y <= '0;
    end else if (strobe_frame && (current_valid && !frame_done || frame_done && waiting_valid)) begin
      waiting_x <= position_x;
      waiting_y <= position_y;
    end
  end

  // Step to the next segment
  logic [NOMINAL_W-1:0] column_step_x;
  logic [NOMINAL_W-1:0] column_step_y;
  logic [NOMINAL_W-1:0] row_step_x;
  logic [NOMINAL_W-1:0] row_step_y;

  assign column_step_x = {{(NOMINAL_W - STEP_W - 6){cfg_col_x[STEP_W-1]}}, cfg_col_x, 6'd0};
  assign column_step_y = {{(NOMINAL_W - STEP_W - 6){cfg_col_y[STEP_W-1]}}, cfg_col_y, 6'd0};
  assign row_step_x = {{(NOMINAL_W - STEP_W){cfg_row_x[STEP_W-1]}}, cfg_row_x};
  assign row_step_y = {{(NOMINAL_W - STEP_W){cfg_row_y[STEP_W-1]}}, cfg_row_y};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nominal_x <= '0;
      nominal_y <= '0;
      row_start_x <= '0;
      row_start_y <= '0;
      row <= '0;
      quarter <= '0;
    end else if (frame_done) begin
      row <= '0;
      quarter <= '0;
      if (waiting_valid) begin
        nominal_x <= waiting_x;
        nominal_y <= waiting_y;
        row_start_x <= waiting_x;
        row_start_y <= waiting_y;
      end else if (strobe_frame) begin
        nominal_x <= position_x;
        nominal_y <= position_y;
        row_start_x <= position_x;
        row_start_y <= position_y;
      end else begin
        nominal_x <= position_x_next;
        nominal_y <= position_y_next;
        row_start_x <= position_x_next;
        row_start_y <= position_y_next;
      end
    end else if (issue) begin
      if (quarter == 2'd3) begin
        row <= row + 9'd1;
        quarter <= '0;
        nominal_x <= row_start_x + row_step_x;
        nominal_y <= row_start_y + row_step_y;
        row_start_x <= row_start_x + row_step_x;
        row_start_y <= row_start_y + row_step_y;
      end else begin
        quarter <= quarter + 2'd1;
        nominal_x <= nominal_x + column_step_x;
        nominal_y <= nominal_y + column_step_y;
      end
    end else if (!current_valid && !start_from_idle) begin
      nominal_x <= position_x_next;
      nominal_y <= position_y_next;
      row_start_x <= position_x_next;
      row_start_y <= position_y_next;
    end
  end

  // Strip changes wait for the strip to drain
  logic drained;

  assign drained = !current_valid && !waiting_valid && in_flight == 5'd0 && since_commit >= 3'd4
                   && !commit_due;
  assign strip_allowed = !strip_active || (drained && (strip_done || bist_stop));

  assign idle = !current_valid && !waiting_valid && credits_used == 5'd0 && since_commit >= 3'd4;

endmodule
