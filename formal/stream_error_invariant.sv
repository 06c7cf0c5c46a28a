// Lemmas that tie the decoder's state to the stream monitor, so that induction starts from reachable states.
module stream_error_invariant
  import stream_format::*;
(
  input  logic                  clk,
  input  logic                  reset_seen,
  input  logic [127:0]          wt_tdata,

  // Monitor
  input  logic [1:0]            packet_state,
  input  position_t             position,
  input  logic                  packet_half,
  input  logic                  packet_ternary,
  input  logic [7:0]            packet_rows_m1,
  input  logic                  writing,
  input  logic                  writing_half,
  input  logic [1:0]            open_count,

  // Decoder
  input  logic [1:0]            state,
  input  logic                  wt_tready,
  input  logic                  append,
  input  logic                  beat_valid,
  input  logic [127:0]          beat_data,
  input  logic                  beat_last,
  input  logic                  write_half,
  input  logic                  ternary,
  input  logic [7:0]            rows_m1,
  input  logic [7:0]            row,
  input  logic [2:0]            lane,
  input  logic [2:0]            stage_rows,
  input  logic [8:0]            value_base,
  input  logic                  position_ready,
  input  logic                  value_write,
  input  logic                  value_final,
  input  logic [1:0]            value_index,
  input  logic [2:0]            value_count,
  input  logic [15:0][15:0]     words,
  input  logic [15:0][4:0]      word_ones,
  input  logic [15:0][5:1]      word_length,
  input  logic [7:0][1:0][3:0]  byte_ones,
  input  logic                  counting,
  input  logic                  counting_slot,
  input  logic [3:0]            read_pointer,
  input  logic [4:0]            buffer_count,
  input  logic                  write_slot,
  input  logic [1:0]            slot_last,
  input  logic                  last_appended,
  input  logic                  fill_done,
  input  logic                  stream_error,
  input  logic [1:0]            half_full
);

  localparam logic [1:0] EXPECT_HEADER = 2'd0;
  localparam logic [1:0] IN_PACKET = 2'd1;
  localparam logic [1:0] DISCARD = 2'd2;

  localparam logic [1:0] STATE_HEADER = 2'd0;
  localparam logic [1:0] STATE_DATA = 2'd1;
  localparam logic [1:0] STATE_FINISH = 2'd2;
  localparam logic [1:0] STATE_DISCARD = 2'd3;

  // COMMITTED POSITION
  // The decoder parses whole lane groups, so its position is always at a group start.
  logic      in_data;
  logic      in_packet;
  logic [4:0] buffered;
  logic      register_in_packet;
  position_t committed;

  assign in_data = state == STATE_DATA;
  assign in_packet = in_data || (state == STATE_FINISH);
  assign buffered = buffer_count + (counting ? 5'd8 : 5'd0);
  assign register_in_packet = in_data && beat_valid && !last_appended;

  always_comb begin
    committed.row = row;
    committed.lane = lane;
    committed.words_left = 3'd0;
    committed.row_rows = (lane == 3'd0) ? 3'd0 : stage_rows;
    committed.value_rows = value_base + (position_ready ? ((stage_rows == 3'd0) ? 9'd1 : 9'(stage_rows)) : 9'd0);
    committed.complete = state == STATE_FINISH;
    committed.overflow = committed.value_rows > 9'd256;
  end

  // POSITIONS OF THE WORDS HELD
  // The position before each word is recorded as the monitor sees the beat, and
  // moves with the beat from the input register into its buffer slot.
  position_t [8:0]      incoming;
  position_t [7:0]      register_before;
  position_t            register_after;
  position_t [1:0][7:0] slot_before;
  position_t [1:0]      slot_after;
  logic                 appended_any;

  always_comb begin
    incoming[0] = position;
    for (int k = 0; k < 8; k++) begin
      incoming[k + 1] = parse_word(incoming[k], wt_tdata[16*k +: 16], packet_ternary, packet_rows_m1);
    end
  end

  always_ff @(posedge clk) begin
    if (wt_tready) begin
      register_before <= incoming[7:0];
      register_after <= incoming[8];
    end
    if (append) begin
      slot_before[write_slot] <= register_before;
      slot_after[write_slot] <= register_after;
    end
    appended_any <= in_data && (appended_any || append);
  end

  // WORDS NOT YET PARSED
  // The buffer from the read pointer, then the input register while it holds a
  // beat of the same packet. Each held word must advance the recorded position
  // as the format says.
  logic [15:0] buffer_chain;
  logic [15:0] buffer_pending;
  logic [7:0]  register_chain;
  logic [1:0]  slot_pending;
  position_t   end_of_buffer;
  position_t   first_before;
  position_t   parsed;
  logic [2:0]  completes_in;  // slot 0, slot 1, register
  logic        complete_last; // the beat with the packet's last word has tlast

  // Each buffer word is checked at its own place. A word is held when its distance
  // from the read pointer is below the number of words held.
  for (genvar k = 0; k < 16; k++) begin : buffer_words_held
    logic [3:0] distance;
    position_t  after;
    assign distance = 4'(k) - read_pointer;
    assign after = ((k % 8) == 7) ? slot_after[k / 8] : slot_before[k / 8][(k % 8) + 1];
    assign buffer_pending[k] = in_data && (5'(distance) < buffered);
    assign buffer_chain[k] = !buffer_pending[k] ||
      ((after == parse_word(slot_before[k / 8][k % 8], words[k], ternary, rows_m1)) &&
       ((k % 8) != 7 || (5'(distance) + 5'd1 >= buffered) || (after == slot_before[1 - k / 8][0])));

    always_comb begin
      if (reset_seen) begin
        held_word: assert (buffer_chain[k]);
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : register_words_held
    position_t after;
    assign after = (k == 7) ? register_after : register_before[k + 1];
    assign register_chain[k] = !register_in_packet || (after == parse_word(register_before[k], beat_data[16*k +: 16], ternary, rows_m1));
  end

  assign slot_pending[0] = |buffer_pending[7:0];
  assign slot_pending[1] = |buffer_pending[15:8];

  assign end_of_buffer = appended_any ? slot_after[!write_slot] : '0;
  assign first_before = (buffered != 5'd0) ? slot_before[read_pointer[3]][read_pointer[2:0]] :
                        (register_in_packet ? register_before[0] : end_of_buffer);
  assign parsed = register_in_packet ? register_after : end_of_buffer;

  // A slot's first held word is at the read pointer or at the slot start
  for (genvar s = 0; s < 2; s++) begin : slot_completion
    position_t first;
    assign first = (read_pointer[3] == s[0]) ? slot_before[s][read_pointer[2:0]] : slot_before[s][0];
    assign completes_in[s] = slot_pending[s] && !first.complete && slot_after[s].complete;
  end

  assign completes_in[2] = register_in_packet && !register_before[0].complete && register_after.complete;
  assign complete_last = (completes_in[0] && slot_last[0]) || (completes_in[1] && slot_last[1]) || (completes_in[2] && beat_last);

  // OUTCOME OF THE DECODER'S PACKET
  logic       tlast_seen;
  logic       decided;
  logic       accepted;
  logic       rejection_ahead;
  logic       next_in_register;
  logic       header_in_register;
  logic [1:0] errors_ahead;

  assign tlast_seen = last_appended || (register_in_packet && beat_last);
  assign decided = (state == STATE_FINISH) || parsed.overflow || parsed.complete || tlast_seen;
  assign accepted = (state == STATE_FINISH) ? !committed.overflow : (parsed.complete && !parsed.overflow && complete_last);
  assign rejection_ahead = in_packet && decided && !accepted;
  assign next_in_register = beat_valid && ((in_data && last_appended) || (state == STATE_FINISH));
  assign header_in_register = beat_valid && ((state == STATE_HEADER) || next_in_register);
  assign errors_ahead = 2'(stream_error) + 2'(rejection_ahead) + 2'(header_in_register && beat_last);

  // EXPECTED MONITOR STATE
  logic [1:0] expected_state;
  logic       expect_header_fields;
  logic       expect_packet_fields;

  always_comb begin
    expect_header_fields = 1'b0;
    expect_packet_fields = 1'b0;
    if (header_in_register) begin
      expected_state = beat_last ? EXPECT_HEADER : IN_PACKET;
      expect_header_fields = !beat_last;
    end else if (state == STATE_DISCARD) begin
      expected_state = (beat_valid && beat_last) ? EXPECT_HEADER : DISCARD;
    end else if (in_data && !tlast_seen) begin
      expected_state = decided ? DISCARD : IN_PACKET;
      expect_packet_fields = 1'b1;
    end else begin
      expected_state = EXPECT_HEADER;
    end
  end

  // WORD BUFFER
  logic [15:0] counts_agree;
  logic [7:0]  bytes_agree;

  for (genvar k = 0; k < 16; k++) begin : buffer_words
    logic [3:0] distance;
    logic [4:0] ones;
    logic [2:0] value_words;
    assign distance = 4'(k) - read_pointer;
    assign ones = 5'($countones(words[k]));
    assign value_words = ternary ? 3'((ones + 5'd7) >> 3) : quarter_rows(ones);
    assign counts_agree[k] = (5'(distance) >= buffer_count) || ((word_ones[k] == ones) && (word_length[k] == (5'd1 << value_words)));
  end

  for (genvar k = 0; k < 8; k++) begin : counting_words
    logic [15:0] word;
    assign word = words[{counting_slot, 3'(k)}];
    assign bytes_agree[k] = (byte_ones[k][0] == 4'($countones(word[7:0]))) && (byte_ones[k][1] == 4'($countones(word[15:8])));
  end

  // LEMMAS
  // Each lemma is proven on its own. It may assume that every lemma and every held
  // word held one edge earlier, which is sound because the first failure of any of
  // them would then be found by the proof of that one.
  logic lemma_ready_only_when_empty;
  logic lemma_buffer_size;
  logic lemma_buffer_end_at_write_slot;
  logic lemma_counting_slot_behind;
  logic lemma_word_counts;
  logic lemma_byte_counts;
  logic lemma_tlast_slot;
  logic lemma_half_empty_while_written;
  logic lemma_row_write_after_position;
  logic lemma_value_rows_in_half;
  logic lemma_stage_rows_range;
  logic lemma_value_write_range;
  logic lemma_fill_in_finish;
  logic lemma_nothing_held_before_append;
  logic lemma_committed_position;
  logic lemma_held_register;
  logic lemma_register_follows_buffer;
  logic lemma_monitor_state;
  logic lemma_header_fields;
  logic lemma_packet_fields;
  logic lemma_accepted_written;
  logic lemma_rejections_open;
  logic lemmas_ok;
  logic lemmas_held;

  assign lemma_ready_only_when_empty = !wt_tready || !beat_valid;
  assign lemma_buffer_size = !in_data || (buffer_count <= (counting ? 5'd8 : 5'd16));
  assign lemma_buffer_end_at_write_slot = !in_data || (4'(read_pointer + 4'(buffered)) == {write_slot, 3'd0});
  assign lemma_counting_slot_behind = !in_data || !counting || (counting_slot != write_slot);
  assign lemma_word_counts = !in_data || (&counts_agree);
  assign lemma_byte_counts = !in_data || !counting || (&bytes_agree);
  assign lemma_tlast_slot = !in_data || (!slot_last[write_slot] && (slot_last[!write_slot] == last_appended));
  assign lemma_half_empty_while_written = !in_packet || !half_full[write_half];
  assign lemma_row_write_after_position = !position_ready || (in_packet && lane == 3'd0 && !value_write);
  assign lemma_value_rows_in_half = !in_packet || (value_base <= 9'd256 && (!in_data || row <= rows_m1));
  assign lemma_stage_rows_range = !in_packet || (lane == 3'd0 && !position_ready) || stage_rows <= 3'd4;
  assign lemma_value_write_range = !value_write || (in_packet && lane == 3'd0 && value_count != 3'd0 && value_count <= 3'd4 &&
                                   3'(value_index) < value_count && (value_final == (3'(value_index) + 3'd1 == value_count)));
  assign lemma_fill_in_finish = !fill_done || (state == STATE_FINISH && !position_ready && !value_write);
  assign lemma_nothing_held_before_append = !in_data || appended_any || buffered == 5'd0;
  assign lemma_committed_position = !in_data || committed == first_before;
  assign lemma_held_register = &register_chain;
  assign lemma_register_follows_buffer = !register_in_packet || !appended_any || register_before[0] == slot_after[!write_slot];
  assign lemma_monitor_state = packet_state == expected_state;
  assign lemma_header_fields = !expect_header_fields || (position == '0 && packet_half == beat_data[0] &&
                               packet_ternary == beat_data[1] && packet_rows_m1 == beat_data[15:8]);
  assign lemma_packet_fields = !expect_packet_fields || (position == parsed && packet_half == write_half &&
                               packet_ternary == ternary && packet_rows_m1 == rows_m1);
  assign lemma_accepted_written = in_packet ? (writing == (decided && accepted) && (!writing || writing_half == write_half))
                                  : (!writing || (state == STATE_HEADER && half_full[writing_half]));
  assign lemma_rejections_open = open_count == errors_ahead;

  assign lemmas_ok = !reset_seen || ((&buffer_chain) && lemma_ready_only_when_empty && lemma_buffer_size && lemma_buffer_end_at_write_slot && lemma_counting_slot_behind && lemma_word_counts && lemma_byte_counts && lemma_tlast_slot && lemma_half_empty_while_written && lemma_row_write_after_position && lemma_value_rows_in_half && lemma_stage_rows_range && lemma_value_write_range && lemma_fill_in_finish && lemma_nothing_held_before_append && lemma_committed_position && lemma_held_register && lemma_register_follows_buffer && lemma_monitor_state && lemma_header_fields && lemma_packet_fields && lemma_accepted_written && lemma_rejections_open);

  always_ff @(posedge clk) begin
    lemmas_held <= lemmas_ok;
  end

  always_comb begin
    earlier_lemmas: assume (lemmas_held);
    if (reset_seen) begin
      ready_only_when_empty: assert (lemma_ready_only_when_empty);
      buffer_size: assert (lemma_buffer_size);
      buffer_end_at_write_slot: assert (lemma_buffer_end_at_write_slot);
      counting_slot_behind: assert (lemma_counting_slot_behind);
      word_counts: assert (lemma_word_counts);
      byte_counts: assert (lemma_byte_counts);
      tlast_slot: assert (lemma_tlast_slot);
      half_empty_while_written: assert (lemma_half_empty_while_written);
      row_write_after_position: assert (lemma_row_write_after_position);
      value_rows_in_half: assert (lemma_value_rows_in_half);
      stage_rows_range: assert (lemma_stage_rows_range);
      value_write_range: assert (lemma_value_write_range);
      fill_in_finish: assert (lemma_fill_in_finish);
      nothing_held_before_append: assert (lemma_nothing_held_before_append);
      committed_position: assert (lemma_committed_position);
      held_register: assert (lemma_held_register);
      register_follows_buffer: assert (lemma_register_follows_buffer);
      monitor_state: assert (lemma_monitor_state);
      header_fields: assert (lemma_header_fields);
      packet_fields: assert (lemma_packet_fields);
      accepted_written: assert (lemma_accepted_written);
      rejections_open: assert (lemma_rejections_open);
    end
  end

endmodule
