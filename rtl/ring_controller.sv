// Keeps the dilated input history in four 256x64 banks and arbitrates window reads against row writes.
module ring_controller (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear_start,       // zero fill on CTRL.CLEAR
  output logic         clearing,

  // Window read
  input  logic         generating,        // the sequencer is emitting positions of a step
  input  logic         read_request,      // issued this cycle, only while read_grant
  input  logic [7:0]   read_row,
  output logic         read_grant,
  output logic         read_e1,           // banks sampled a read at the last edge
  output logic [255:0] bank_data,         // bank b at 64b+63:64b

  // Result rows
  input  logic         result_push,
  input  logic [7:0]   result_row,
  input  logic [1:0]   result_bank,
  input  logic [63:0]  result_data,
  output logic         result_written,    // a queued row went to the banks
  output logic         queue_empty,

  // Feature rows
  input  logic         feature_valid,
  input  logic [7:0]   feature_row,
  input  logic [1:0]   feature_bank,
  input  logic [63:0]  feature_data,
  output logic         feature_ready
);

  logic [7:0]  clear_row;
  logic [1:0]  occupancy;
  logic [7:0]  queue_row [2];
  logic [1:0]  queue_bank [2];
  logic [63:0] queue_data [2];
  logic        queue_full;
  logic        hazard;
  logic        queue_write;
  logic        feature_write;
  logic        pop;
  logic [3:0]  bank_enable;          // E0 bank controls
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [63:0] bank_write_data;
  logic        read_e0;

  // ARBITRATION
  // A full queue takes the cycle from the next window read, so that a result
  // row arriving every cycle never finds the queue full.
  assign queue_full = occupancy == 2'd2;
  assign queue_empty = occupancy == 2'd0;
  assign hazard = (occupancy != 2'd0 && queue_row[0] == read_row) || (occupancy == 2'd2 && queue_row[1] == read_row);
  // Once the step's positions are all emitted, a waiting feature beat takes the cycle from
  // a window read, so that the next step's slot fills while the reads of this one drain.
  // The beats go to the spare slot, which the step in flight never reads.
  assign read_grant = !clearing && !queue_full && !hazard && !(feature_valid && queue_empty && !generating);
  assign queue_write = !clearing && !queue_empty && (queue_full || !read_request);
  assign feature_ready = !clearing && queue_empty && !read_request;
  assign feature_write = feature_valid && feature_ready;
  assign pop = queue_write;

  // ZERO FILL
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_row <= 8'd0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_row <= 8'd0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // WRITE QUEUE
  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= 2'd0;
    end else begin
      occupancy <= occupancy + 2'(result_push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_row[0] <= queue_row[1];
      queue_bank[0] <= queue_bank[1];
      queue_data[0] <= queue_data[1];
    end
    if (result_push) begin
      if (occupancy == 2'd0 || (occupancy == 2'd1 && pop)) begin
        queue_row[0] <= result_row;
        queue_bank[0] <= result_bank;
        queue_data[0] <= result_data;
      end else begin
        queue_row[1] <= result_row;
        queue_bank[1] <= result_bank;
        queue_data[1] <= result_data;
      end
    end
  end

  // BANK CONTROLS (E0)
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= 4'd0;
      bank_write <= 1'b0;
      read_e0 <= 1'b0;
      read_e1 <= 1'b0;
      result_written <= 1'b0;
    end else begin
      read_e0 <= read_request && !clearing;
      read_e1 <= read_e0;
      result_written <= queue_write;
      if (clearing) begin
        bank_enable <= 4'b1111;
        bank_write <= 1'b1;
      end else if (read_request) begin
        bank_enable <= 4'b1111;
        bank_write <= 1'b0;
      end else if (queue_write) begin
        bank_enable <= 4'b0001 << queue_bank[0];
        bank_write <= 1'b1;
      end else if (feature_write) begin
        bank_enable <= 4'b0001 << feature_bank;
        bank_write <= 1'b1;
      end else begin
        bank_enable <= 4'd0;
        bank_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      bank_address <= clear_row;
      bank_write_data <= 64'd0;
    end else if (read_request) begin
      bank_address <= read_row;
    end else if (queue_write) begin
      bank_address <= queue_row[0];
      bank_write_data <= queue_data[0];
    end else if (feature_write) begin
      bank_address <= feature_row;
      bank_write_data <= feature_data;
    end
  end

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_256x64 u_bank (
      .clk          (clk),
      .chip_enable  (bank_enable[b]),
      .write_enable (bank_write),
      .address      (bank_address),
      .write_data   (bank_write_data),
      .read_data    (bank_data[64*b +: 64])
    );
  end

  // ASSERTIONS
  // No granted window read matches a queued row
  assert property (@(posedge clk) disable iff (reset) read_request |-> read_grant);
  assert property (@(posedge clk) disable iff (reset) read_request && occupancy != 2'd0 |-> queue_row[0] != read_row);
  assert property (@(posedge clk) disable iff (reset) read_request && occupancy == 2'd2 |-> queue_row[1] != read_row);
  assert property (@(posedge clk) disable iff (reset) occupancy != 2'd2 || !result_push || pop);

endmodule
