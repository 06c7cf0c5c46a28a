// Feature stream port that writes each step's beats into the spare ring slot.
module feature_input (
  input  logic        clk,
  input  logic        reset,
  input  logic [63:0] feat_data,
  input  logic        feat_valid,
  output logic        feat_ready,
  input  logic        accept,
  input  logic [7:0]  spare_row,
  input  logic [4:0]  beats_per_step,
  output logic        spare_full,
  input  logic        spare_taken,
  output logic        write_valid,
  input  logic        write_ready,
  output logic [7:0]  write_row,
  output logic [1:0]  write_bank,
  output logic [63:0] write_data,
  output logic        ports_busy
);

  logic [1:0][63:0] entry_data;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  occupancy;
  logic [1:0]  occupancy_next;
  logic [4:0]  accepted_beats;
  logic [4:0]  accepted_next;
  logic [4:0]  written_beats;
  logic        transfer;
  logic        write_done;

  assign transfer = feat_valid & feat_ready;
  assign write_done = write_valid & write_ready;

  // BEAT COUNTS
  // A step start empties the spare slot. In normal use every beat is written by
  // then. After a clear the beats still held belong to no slot and are dropped,
  // but a beat taken on that same edge becomes the first beat of the new slot.
  always_comb begin
    if (spare_taken) begin
      occupancy_next = {1'b0, transfer};
      accepted_next = {4'd0, transfer};
    end else begin
      occupancy_next = occupancy + {1'b0, transfer} - {1'b0, write_done};
      accepted_next = accepted_beats + {4'd0, transfer};
    end
  end

  // With the valid high, a beat is taken exactly when the ready is, so the counts for the next
  // ready are formed from the ready alone and the valid from the port enters only the last gate.
  logic [1:0] occupancy_if_valid;
  logic [4:0] accepted_if_valid;
  logic       room_if_valid;

  always_comb begin
    if (spare_taken) begin
      occupancy_if_valid = {1'b0, feat_ready};
      accepted_if_valid = {4'd0, feat_ready};
    end else begin
      occupancy_if_valid = occupancy + {1'b0, feat_ready} - {1'b0, write_done};
      accepted_if_valid = accepted_beats + {4'd0, feat_ready};
    end
    room_if_valid = accept & (occupancy_if_valid != 2'd2) & (accepted_if_valid < beats_per_step);
  end

  // The ready follows a sampled valid, so it is already low when the port clock stops
  always_ff @(posedge clk) begin
    if (reset) begin
      feat_ready <= 1'b0;
      occupancy <= 2'd0;
      accepted_beats <= 5'd0;
      written_beats <= 5'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      feat_ready <= feat_valid & room_if_valid;
      occupancy <= occupancy_next;
      accepted_beats <= accepted_next;
      write_pointer <= write_pointer ^ transfer;
      if (spare_taken) begin
        written_beats <= 5'd0;
        read_pointer <= write_pointer;
      end else begin
        written_beats <= written_beats + {4'd0, write_done};
        read_pointer <= read_pointer ^ write_done;
      end
    end
  end

  // BEAT BUFFER
  // The slot under the write pointer is free whenever the ready is high, so the
  // data is loaded on the ready alone and the valid stays off this path.
  always_ff @(posedge clk) begin
    if (feat_ready) begin
      entry_data[write_pointer] <= feat_data;
    end
  end

  // RING WRITE
  assign write_valid = occupancy != 2'd0;
  assign write_row = spare_row + {5'd0, written_beats[4:2]};
  assign write_bank = written_beats[1:0];
  assign write_data = entry_data[read_pointer];

  assign spare_full = written_beats >= beats_per_step;
  assign ports_busy = feat_ready | write_valid;

endmodule
