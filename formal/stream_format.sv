// Position in a weight packet after each word, as the interface's stream format defines it.
package stream_format;

  typedef struct packed {
    logic [7:0] row;
    logic [2:0] lane;
    logic [2:0] words_left;  // value words still to come in the lane group
    logic [2:0] row_rows;    // largest ceil(nz / 4) of the row so far
    logic [8:0] value_rows;  // value rows taken by the complete rows
    logic       complete;    // last word of the last mask row seen
    logic       overflow;    // a complete row went past 256 value rows
  } position_t;

  function automatic logic [2:0] quarter_rows(input logic [4:0] nonzeros);
    return 3'((nonzeros + 5'd3) >> 2);
  endfunction

  // Words after the last one of the packet, or after an overflow, leave the position as it is
  function automatic position_t parse_word(input position_t current, input logic [15:0] word,
                                           input logic ternary, input logic [7:0] last_row);
    position_t  next;
    logic [4:0] nonzeros;
    next = current;
    if (!current.complete && !current.overflow) begin
      if (current.words_left == 3'd0) begin
        nonzeros = 5'($countones(word));
        next.words_left = ternary ? 3'((nonzeros + 5'd7) >> 3) : quarter_rows(nonzeros);
        if (quarter_rows(nonzeros) > current.row_rows) begin
          next.row_rows = quarter_rows(nonzeros);
        end
      end else begin
        next.words_left = current.words_left - 3'd1;
      end
      if (next.words_left == 3'd0) begin
        next.lane = current.lane + 3'd1;
        if (current.lane == 3'd7) begin
          next.value_rows = current.value_rows + ((next.row_rows == 3'd0) ? 9'd1 : 9'(next.row_rows));
          next.overflow = next.value_rows > 9'd256;
          next.complete = current.row == last_row;
          next.row = current.row + 8'd1;
          next.row_rows = 3'd0;
        end
      end
    end
    return next;
  endfunction

endpackage
