// Result stream port with a four-row buffer whose head is the output register.
module result_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic [2:0]  free_slots,
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        empty
);

  logic [2:0][63:0] buffer_data;
  logic [1:0] buffer_count;
  logic [1:0] buffer_read;
  logic [1:0] buffer_write;
  logic       pop;
  logic       head_free;
  logic       buffer_pop;
  logic       push_to_head;
  logic       buffer_push;
  logic       valid_next;
  logic [1:0] count_next;
  logic [63:0] buffer_head;

  // MOVES
  // Rows pass through the buffer only while the output register is occupied
  assign pop = res_valid & res_ready;
  assign head_free = ~res_valid | res_ready;
  assign buffer_pop = head_free & (buffer_count != 2'd0);
  assign push_to_head = head_free & (buffer_count == 2'd0) & push;
  assign buffer_push = push & ~push_to_head;

  // The ready arrives late in the cycle, so the next count, valid and free slots are formed for a
  // free and for a held output register, and the ready picks one of them in the last gate.
  logic       valid_if_free;
  logic [1:0] count_if_free;
  logic [1:0] count_if_held;
  logic [2:0] free_if_free;
  logic [2:0] free_if_held;

  always_comb begin
    if (buffer_count == 2'd0) begin
      count_if_free = 2'd0;
    end else begin
      count_if_free = buffer_count + {1'b0, push} - 2'd1;
    end
    valid_if_free = (buffer_count != 2'd0) | push;
    count_if_held = buffer_count + {1'b0, push};
    free_if_free = 3'd4 - {2'd0, valid_if_free} - {1'b0, count_if_free};
    free_if_held = 3'd3 - {1'b0, count_if_held};
  end

  assign valid_next = head_free ? valid_if_free : 1'b1;
  assign count_next = head_free ? count_if_free : count_if_held;

  // The buffer has three rows, so its read pointer never reaches 3
  always_comb begin
    case (buffer_read)
      2'd1: buffer_head = buffer_data[1];
      2'd2: buffer_head = buffer_data[2];
      default: buffer_head = buffer_data[0];
    endcase
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= valid_next;
      if (buffer_pop) begin
        res_data <= buffer_head;
      end else if (push_to_head) begin
        res_data <= push_data;
      end
    end
  end

  // BUFFER
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= 2'd0;
      buffer_read <= 2'd0;
      buffer_write <= 2'd0;
      free_slots <= 3'd4;
    end else begin
      buffer_count <= count_next;
      if (buffer_pop) begin
        buffer_read <= (buffer_read == 2'd2) ? 2'd0 : buffer_read + 2'd1;
      end
      if (buffer_push) begin
        buffer_write <= (buffer_write == 2'd2) ? 2'd0 : buffer_write + 2'd1;
      end
      free_slots <= head_free ? free_if_free : free_if_held;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_data[buffer_write] <= push_data;
    end
  end

  assign empty = ~res_valid;

  // USAGE CHECK
  push_within_space: assert property (@(posedge clk) disable iff (reset) !push || (free_slots != 3'd0) || pop);

endmodule
