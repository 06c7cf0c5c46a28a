// Weight stream decoder that unpacks compressed lane groups into mask and value rows.
module weight_decoder (
  input  logic         clk,
  input  logic         reset,
  input  logic [127:0] wt_tdata,
  input  logic         wt_tvalid,
  input  logic         wt_tlast,
  output logic         wt_tready,
  input  logic [1:0]   half_full,
  output logic         write_half,
  output logic         mask_write,
  output logic [7:0]   mask_row,
  output logic [127:0] mask_data,
  output logic         value_write,
  output logic [7:0]   value_row,
  output logic [127:0] value_data,
  output logic         fill_done,
  output logic         stream_error,
  output logic         decoder_request
);

  localparam logic [1:0] STATE_HEADER = 2'd0;
  localparam logic [1:0] STATE_DATA = 2'd1;
  localparam logic [1:0] STATE_FINISH = 2'd2;
  localparam logic [1:0] STATE_DISCARD = 2'd3;

  // Balanced adder tree, to keep the count shallow
  function automatic logic [3:0] count_ones(input logic [7:0] byte_value);
    logic [3:0][1:0] pairs;
    logic [1:0][2:0] quads;
    for (int i = 0; i < 4; i++) begin
      pairs[i] = {1'b0, byte_value[2*i]} + {1'b0, byte_value[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    count_ones = {1'b0, quads[0]} + {1'b0, quads[1]};
  endfunction

  function automatic logic [2:0] quarters(input logic [4:0] ones);
    quarters = ones[4:2] + {2'd0, ones[1:0] != 2'd0};
  endfunction

  // One-hot words of a lane group: the mask and its packed values
  function automatic logic [5:1] group_length(input logic [4:0] ones, input logic ternary_format);
    logic [2:0] value_words;
    value_words = ternary_format ? {1'b0, ones[4:3]} + {2'd0, ones[2:0] != 3'd0} : quarters(ones);
    group_length = 5'd1 << value_words;
  endfunction

  // Input register
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_valid;
  logic         beat_valid_next;
  logic         beat_take;

  // Packet state
  logic [1:0]   state;
  logic         ternary;
  logic [7:0]   rows_m1;
  logic [7:0]   row;
  logic [2:0]   lane;
  logic [8:0]   value_base;

  // Word buffer of two beat slots
  logic [15:0][15:0] words;
  logic [15:0][4:0]  word_ones;    // set bits, for a word read as a mask
  logic [15:0][5:1]  word_length;  // one-hot group length in words, for a word read as a mask
  logic [1:0]        slot_last;    // slot holds the beat with tlast
  logic [3:0]        read_pointer;
  logic [3:0]        read_pointer_next;
  logic              write_slot;
  logic [4:0]        buffer_count; // words whose counts are complete
  logic [4:0]        count_next;
  logic [5:1]        count_covers; // at least k words
  logic [5:0]        consumed;     // one-hot words taken this cycle
  logic              last_appended;
  logic              counting;     // the last appended slot gets its counts
  logic              counting_slot;
  logic [7:0][1:0][3:0] byte_ones; // set bits of each byte of that slot
  logic [7:0][4:0]   counted_ones;

  // Header and append
  logic              header_wait;
  logic              header_take;
  logic              header_start;
  logic              header_error;
  logic              discard_take;
  logic              append;

  // Parse
  logic [15:0]       head_mask;
  logic [4:0]        head_ones;
  logic [5:1]        head_length;
  logic [3:0][15:0]  head_values;
  logic              parse_stall;
  logic              words_ready;
  logic              fire;
  logic              short_packet;
  logic              position_end;
  logic              packet_end;
  logic [3:0]        end_word;     // last word of the group, whose slot must hold tlast
  logic              late_last;
  logic [15:0][3:0]  lane_values;
  logic [2:0]        lane_rows;

  // Staging and row writes
  logic [7:0][15:0]  stage_mask;
  logic [7:0][63:0]  stage_values;
  logic [2:0]        stage_rows;
  logic [7:0]        stage_row;
  logic              position_ready;
  logic [2:0]        rows_needed;
  logic [9:0]        rows_end;
  logic              overflow;
  logic [1:0]        value_index;
  logic [2:0]        value_count;
  logic              value_final;

  // Errors
  logic              error;
  logic              error_to_header;

  // INPUT REGISTER
  // The ready follows a sampled valid, so it is already low when the decoder
  // clock stops. A beat waits here while the decoder is busy.
  assign beat_valid_next = (beat_valid & ~beat_take) | (wt_tvalid & wt_tready);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      wt_tready <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      wt_tready <= wt_tvalid & ~beat_valid_next;
    end
  end

  // The register is empty whenever the ready is high, so it loads on the ready alone
  always_ff @(posedge clk) begin
    if (wt_tready) begin
      beat_data <= wt_tdata;
      beat_last <= wt_tlast;
    end
  end

  // HEADER
  // A header for a full half stays in the input register, which holds the ready low
  assign header_wait = (state == STATE_HEADER) & beat_valid & ~beat_last & half_full[beat_data[0]];
  assign header_take = (state == STATE_HEADER) & beat_valid & ~header_wait;
  assign header_start = header_take & ~beat_last;
  assign header_error = header_take & beat_last;
  assign discard_take = (state == STATE_DISCARD) & beat_valid;

  // APPEND
  // Nothing after the tlast beat enters the buffer, since the next header follows
  // it. Each word's set bits are counted over two cycles, by bytes as the beat
  // is appended and in total in the next cycle, which is when its words count.
  assign append = (state == STATE_DATA) & beat_valid & ~last_appended & ~counting & (buffer_count <= 5'd8);
  assign beat_take = header_take | append | discard_take;

  for (genvar k = 0; k < 8; k++) begin : slot_counts
    assign counted_ones[k] = {1'b0, byte_ones[k][0]} + {1'b0, byte_ones[k][1]};
  end

  // PARSE
  // One lane group per cycle, taken only when all its words are in the buffer
  assign head_mask = words[read_pointer];
  assign head_ones = word_ones[read_pointer];
  assign head_length = word_length[read_pointer];

  for (genvar k = 0; k < 4; k++) begin : head_words
    assign head_values[k] = words[read_pointer + 4'(k + 1)];
  end

  assign count_covers[1] = buffer_count != 5'd0;
  assign count_covers[2] = buffer_count[4:1] != 4'd0;
  assign count_covers[3] = (buffer_count[4:2] != 3'd0) | (buffer_count[1:0] == 2'd3);
  assign count_covers[4] = buffer_count[4:2] != 3'd0;
  assign count_covers[5] = (buffer_count[4:3] != 2'd0) | (buffer_count[2] & (buffer_count[1:0] != 2'd0));
  assign parse_stall = position_ready | (value_write & ~value_final);
  assign words_ready = |(head_length & count_covers);
  assign fire = (state == STATE_DATA) & ~parse_stall & words_ready;
  assign short_packet = (state == STATE_DATA) & last_appended & ~counting & ~words_ready;
  assign position_end = fire & (lane == 3'd7);
  assign packet_end = position_end & (row == rows_m1);
  assign late_last = packet_end & ~slot_last[end_word >= 4'd8];

  // Pointer and count candidates are formed ahead of the one-hot length select
  assign consumed = {head_length & {5{fire}}, ~fire};

  always_comb begin
    read_pointer_next = 4'd0;
    count_next = 5'd0;
    end_word = 4'd0;
    for (int k = 0; k < 6; k++) begin
      read_pointer_next = read_pointer_next | ({4{consumed[k]}} & (read_pointer + 4'(k)));
      count_next = count_next | ({5{consumed[k]}} & (buffer_count + (counting ? 5'd8 : 5'd0) - 5'(k)));
    end
    for (int k = 1; k < 6; k++) begin
      end_word = end_word | ({4{head_length[k]}} & (read_pointer + 4'(k - 1)));
    end
  end

  // Values of the head group, expanded to INT4 and zero past the last nonzero
  for (genvar n = 0; n < 16; n++) begin : unpack
    logic [1:0] code;
    logic [3:0] value;
    assign code = head_values[n / 8][2*(n%8) +: 2];
    assign value = ternary ? {{3{code[1] & code[0]}}, code[0]} : head_values[n / 4][4*(n%4) +: 4];
    assign lane_values[n] = (5'(n) < head_ones) ? value : 4'd0;
  end

  assign lane_rows = quarters(head_ones);

  // ROW WRITE SETUP
  // A position takes at least one value row, and at most 256 fit in a half
  assign rows_needed = (stage_rows == 3'd0) ? 3'd1 : stage_rows;
  assign rows_end = {1'b0, value_base} + {7'd0, rows_needed};
  assign overflow = position_ready & (rows_end > 10'd256);

  // ERRORS
  // After an error the decoder drops beats up to the one with tlast, unless that
  // beat has already been taken.
  assign error = header_error | short_packet | late_last | overflow;
  assign error_to_header = (state == STATE_HEADER) | (state == STATE_FINISH) | last_appended | (append & beat_last);

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_HEADER;
      stream_error <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      stream_error <= error;
      fill_done <= (state == STATE_FINISH) & ~position_ready & ~value_write & ~fill_done & ~error;
      case (state)
        STATE_HEADER: begin
          if (header_start) begin
            state <= STATE_DATA;
          end
        end
        STATE_DATA: begin
          if (error) begin
            state <= error_to_header ? STATE_HEADER : STATE_DISCARD;
          end else if (packet_end) begin
            state <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          if (error || fill_done) begin
            state <= STATE_HEADER;
          end
        end
        default: begin
          if (beat_valid && beat_last) begin
            state <= STATE_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (header_start) begin
      write_half <= beat_data[0];
      ternary <= beat_data[1];
      rows_m1 <= beat_data[15:8];
    end
  end

  // WORD BUFFER
  // The buffer empties in every cycle outside the data state, so an error or
  // the packet end flushes it one cycle later and off the parse loop.
  always_ff @(posedge clk) begin
    if (reset || (state != STATE_DATA)) begin
      read_pointer <= 4'd0;
      write_slot <= 1'b0;
      buffer_count <= 5'd0;
      slot_last <= 2'b00;
      last_appended <= 1'b0;
      counting <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      buffer_count <= count_next;
      counting <= append;
      if (append) begin
        write_slot <= ~write_slot;
        slot_last[write_slot] <= beat_last;
        last_appended <= beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (append) begin
      counting_slot <= write_slot;
      for (int k = 0; k < 8; k++) begin
        words[{write_slot, 3'(k)}] <= beat_data[16*k +: 16];
        byte_ones[k][0] <= count_ones(beat_data[16*k +: 8]);
        byte_ones[k][1] <= count_ones(beat_data[16*k + 8 +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (counting) begin
      for (int k = 0; k < 8; k++) begin
        word_ones[{counting_slot, 3'(k)}] <= counted_ones[k];
        word_length[{counting_slot, 3'(k)}] <= group_length(counted_ones[k], ternary);
      end
    end
  end

  // STAGING
  // The current lane's slot is loaded in every cycle that could parse, so the
  // enable does not wait for the word count. Only a parsed group moves the lane on.
  always_ff @(posedge clk) begin
    if ((state == STATE_DATA) && !parse_stall) begin
      stage_mask[lane] <= head_mask;
      stage_values[lane] <= lane_values;
    end
  end

  always_ff @(posedge clk) begin
    if (header_start) begin
      row <= 8'd0;
      lane <= 3'd0;
    end else if (fire) begin
      stage_rows <= ((lane == 3'd0) || (lane_rows > stage_rows)) ? lane_rows : stage_rows;
      lane <= lane + 3'd1;
      if (position_end) begin
        stage_row <= row;
        row <= row + 8'd1;
      end
    end
  end

  // ROW WRITES
  // The staging holds still until its last value row is written, and the next
  // position's first lane may be staged on that same edge.
  always_ff @(posedge clk) begin
    if (reset || error) begin
      position_ready <= 1'b0;
      mask_write <= 1'b0;
      value_write <= 1'b0;
    end else if (position_ready) begin
      position_ready <= 1'b0;
      mask_write <= 1'b1;
      value_write <= 1'b1;
    end else begin
      position_ready <= position_end;
      mask_write <= 1'b0;
      value_write <= value_write & ~value_final;
    end
  end

  always_ff @(posedge clk) begin
    if (header_start) begin
      value_base <= 9'd0;
    end else if (position_ready) begin
      mask_row <= stage_row;
      value_row <= value_base[7:0];
      value_index <= 2'd0;
      value_count <= rows_needed;
      value_final <= rows_needed == 3'd1;
      value_base <= rows_end[8:0];
    end else if (value_write && !value_final) begin
      value_row <= value_row + 8'd1;
      value_index <= value_index + 2'd1;
      value_final <= ({1'b0, value_index} + 3'd2) == value_count;
    end
  end

  // Lane l's slot of value row c holds its values 4c to 4c+3
  assign mask_data = stage_mask;

  for (genvar l = 0; l < 8; l++) begin : value_slots
    assign value_data[16*l +: 16] = stage_values[l][16*value_index +: 16];
  end

  // CLOCK REQUEST
  // A header waiting for its half asks for no clock. The release clears the
  // half's full bit in the weight store, and the request then rises.
  assign decoder_request = (beat_valid & ~header_wait) | wt_tready | (state != STATE_HEADER) | fill_done | stream_error;

endmodule
