// Row staging and ring writes

module fb_strip_stage
  import fb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         part,
  input  logic               row_valid,
  input  logic [1:0]         row_kind,
  input  logic [63:0]        row_data,
  input  logic               row_commit,
  output logic [15:0]        origin,
  output logic               resident_any,
  output logic [16:0]        newest_row,
  output logic signed [17:0] slot_offset,
  output logic               write_even,
  output logic               write_odd,
  output logic               write_odd_pair,
  output logic [8:0]         write_address_even,
  output logic [8:0]         write_address_odd,
  output logic [63:0]        write_data_even,
  output logic [63:0]        write_data_odd
);

  localparam logic [16:0] LAST_ROW = '1;

  // Register the row bus at the input
  logic        row_valid_q;
  logic [1:0]  row_kind_q;
  logic [63:0] row_data_q;
  logic        commit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
      row_kind_q <= '0;
      row_data_q <= '0;
      commit_q <= 1'b0;
    end else begin
      row_valid_q <= row_valid;
      row_kind_q <= row_kind;
      row_data_q <= row_data;
      commit_q <= row_commit;
    end
  end

  // Decode the row kinds
  logic row_word;
  logic row_start;
  logic config_write;
  logic strip_start;

  assign row_word = row_valid_q && (row_kind_q == ROW_WORD);
  assign row_start = row_valid_q && (row_kind_q == ROW_START);
  assign config_write = row_valid_q && (row_kind_q == ROW_CONFIG);
  assign strip_start = row_valid_q && (row_kind_q == ROW_STRIP);

  // Shadow and working configuration
  logic [7:0]  config_address;
  logic [31:0] config_value;
  logic [15:0] origin_shadow;
  logic [6:0]  row_words_shadow;
  logic [6:0]  row_words;

  assign config_address = row_data_q[55:48];
  assign config_value = row_data_q[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      origin_shadow <= '0;
      row_words_shadow <= 7'd1;
      origin <= '0;
      row_words <= 7'd1;
    end else begin
      if (config_write && (config_address == 8'h09)) begin
        row_words_shadow <= config_value[6:0];
      end
      if (config_write && (config_address == {6'b000011, part})) begin
        origin_shadow <= config_value[15:0];
      end
      if (strip_start) begin
        origin <= origin_shadow;
        row_words <= row_words_shadow;
      end
    end
  end

  // Staging places, oldest first
  logic [63:0] stage_word [2][WINDOW_WORDS];
  logic [16:0] stage_row [2];
  logic [7:0]  stage_slot [2];
  logic [1:0]  stage_count;
  logic        stage_head;
  logic        fill_place;
  logic        filling;
  logic [6:0]  word_count;
  logic [16:0] next_row;
  logic [7:0]  next_slot;

  // Ring write sequence
  logic        writing;
  logic [1:0]  write_phase;
  logic        write_place;
  logic [7:0]  write_slot;
  logic        write_pair;
  logic [63:0] write_hold;
  logic        write_start;
  logic        stage_room;
  logic        new_place;

  assign write_start = commit_q && !writing && (stage_count != 2'd0) && !strip_start;
  assign stage_room = (stage_count != 2'd2);
  assign new_place = stage_head ^ stage_count[0];

  // Rotate an incoming word by the origin's pixel offset
  // Row word j fills the low 64-r bits of window word j-Q and the high r
  // bits of window word j-Q-1, both from the same rotated word.
  logic [127:0] doubled;
  logic [63:0]  rotated;
  logic [63:0]  upper_bits;
  logic signed [10:0] window_index;
  logic         word_used;

  assign doubled = {row_data_q, row_data_q} >> origin[5:0];
  assign rotated = doubled[63:0];
  assign upper_bits = ~({64{1'b1}} >> origin[5:0]);
  assign window_index = $signed({4'd0, word_count}) - $signed({1'b0, origin[15:6]});
  assign word_used = row_word && filling && (word_count < row_words);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_count <= '0;
      stage_head <= 1'b0;
      fill_place <= 1'b0;
      filling <= 1'b0;
      word_count <= '0;
      next_row <= '0;
      next_slot <= '0;
      for (int place = 0; place < 2; place++) begin
        stage_row[place] <= '0;
        stage_slot[place] <= '0;
        for (int word = 0; word < WINDOW_WORDS; word++) begin
          stage_word[place][word] <= '0;
        end
      end
    end else if (strip_start) begin
      stage_count <= '0;
      stage_head <= 1'b0;
      filling <= 1'b0;
      word_count <= '0;
      next_row <= '0;
      next_slot <= '0;
    end else begin
      // Release the oldest place once its row is being written
      if (write_start) begin
        stage_head <= !stage_head;
      end
      if (write_start && !(row_start && stage_room)) begin
        stage_count <= stage_count - 2'd1;
      end else if (!write_start && row_start && stage_room) begin
        stage_count <= stage_count + 2'd1;
      end

      // Open a place for a new row and number it
      if (row_start) begin
        filling <= stage_room;
        fill_place <= new_place;
        word_count <= '0;
        if (stage_room) begin
          stage_row[new_place] <= next_row;
          stage_slot[new_place] <= next_slot;
          for (int word = 0; word < WINDOW_WORDS; word++) begin
            stage_word[new_place][word] <= '0;
          end
        end
        if (next_row != LAST_ROW) begin
          next_row <= next_row + 17'd1;
          if (next_row[0]) begin
            next_slot <= (next_slot == 8'(RING_SLOTS - 1)) ? 8'd0 : next_slot + 8'd1;
          end
        end
      end

      // Merge a row word into the window words it covers
      if (row_word && filling && (word_count != 7'h7f)) begin
        word_count <= word_count + 7'd1;
      end
      if (word_used) begin
        for (int word = 0; word < WINDOW_WORDS; word++) begin
          logic [63:0] write_bits;
          write_bits = ((window_index == 11'(word)) ? ~upper_bits : 64'd0)
                       | ((window_index == 11'(word + 1)) ? upper_bits : 64'd0);
          stage_word[fill_place][word] <= (stage_word[fill_place][word] & ~write_bits)
                                          | (rotated & write_bits);
        end
      end
    end
  end

  // Step through the three write cycles
  // Word 4 is held from the second cycle, because a row start right after
  // the commit may clear its place before the third.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_phase <= '0;
      write_place <= 1'b0;
      write_slot <= '0;
      write_pair <= 1'b0;
      write_hold <= '0;
      resident_any <= 1'b0;
      newest_row <= '0;
      slot_offset <= '0;
    end else if (strip_start) begin
      writing <= 1'b0;
      write_phase <= '0;
      resident_any <= 1'b0;
      newest_row <= '0;
      slot_offset <= '0;
    end else begin
      if (write_start) begin
        writing <= 1'b1;
        write_phase <= 2'd1;
        write_place <= stage_head;
        write_slot <= stage_slot[stage_head];
        write_pair <= stage_row[stage_head][0];
        resident_any <= 1'b1;
        newest_row <= stage_row[stage_head];
        slot_offset <= $signed({10'd0, stage_slot[stage_head]}) - $signed({2'b00, stage_row[stage_head][16:1]});
      end else if (writing) begin
        write_phase <= write_phase + 2'd1;
        if (write_phase == 2'd1) begin
          write_hold <= stage_word[write_place][4];
        end
        if (write_phase == 2'd2) begin
          writing <= 1'b0;
        end
      end
    end
  end

  // Select the words and banks of the current write cycle
  logic [7:0]  slot_now;
  logic [1:0]  phase_now;
  logic        place_now;
  logic [9:0]  linear;
  logic [9:0]  linear_next;
  logic [63:0] word_low;
  logic [63:0] word_high;
  logic        both_banks;
  logic        active;

  assign active = write_start || writing;
  assign slot_now = write_start ? stage_slot[stage_head] : write_slot;
  assign phase_now = write_start ? 2'd0 : write_phase;
  assign place_now = write_start ? stage_head : write_place;
  assign write_odd_pair = write_start ? stage_row[stage_head][0] : write_pair;
  assign linear = 10'(slot_now) * 10'd5 + {7'd0, phase_now, 1'b0};
  assign linear_next = linear + 10'd1;

  always_comb begin
    case (phase_now)
      2'd0: begin
        word_low = stage_word[place_now][0];
        word_high = stage_word[place_now][1];
      end
      2'd1: begin
        word_low = stage_word[place_now][2];
        word_high = stage_word[place_now][3];
      end
      default: begin
        word_low = write_hold;
        word_high = '0;
      end
    endcase
  end

  assign both_banks = (phase_now != 2'd2);
  assign write_even = active && (both_banks || !linear[0]);
  assign write_odd = active && (both_banks || linear[0]);
  assign write_address_even = linear_next[9:1];
  assign write_address_odd = linear[9:1];
  assign write_data_even = linear[0] ? word_high : word_low;
  assign write_data_odd = linear[0] ? word_low : word_high;

endmodule
