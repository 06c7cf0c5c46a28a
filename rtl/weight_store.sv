// Weight buffers as two ping-pong halves of a mask and a value macro each.
module weight_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         write_half,
  input  logic         mask_write,
  input  logic         value_write,
  input  logic [7:0]   mask_row,
  input  logic [7:0]   value_row,
  input  logic [127:0] mask_data,
  input  logic [127:0] value_data,
  input  logic         fill_done,
  output logic [1:0]   half_full,
  input  logic         mask_read_half,
  input  logic         value_read_half,
  input  logic         mask_read,
  input  logic [7:0]   mask_read_row,
  input  logic         value_read,
  input  logic [7:0]   value_read_row,
  output logic [127:0] mask_read_data,
  output logic [127:0] value_read_data,
  input  logic         release_half_valid,
  input  logic         release_half
);

  logic [1:0]       mask_enable;
  logic [1:0][7:0]  mask_address;
  logic [1:0]       value_enable;
  logic [1:0][7:0]  value_address;
  logic [127:0]     mask0_data;
  logic [127:0]     mask1_data;
  logic [127:0]     value0_data;
  logic [127:0]     value1_data;
  logic             mask_data_half;
  logic             value_data_half;

  // OWNERSHIP
  // A full half belongs to the sequencer, which only reads it, and an empty
  // half to the decoder, which only writes it.
  always_ff @(posedge clk) begin
    if (reset) begin
      half_full <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (fill_done && (write_half == h[0])) begin
          half_full[h] <= 1'b1;
        end else if (release_half_valid && (release_half == h[0])) begin
          half_full[h] <= 1'b0;
        end
      end
    end
  end

  // MACRO PORT SELECTION
  for (genvar h = 0; h < 2; h++) begin : port_select
    assign mask_enable[h] = half_full[h] ? (mask_read & (mask_read_half == h[0])) : (mask_write & (write_half == h[0]));
    assign mask_address[h] = half_full[h] ? mask_read_row : mask_row;
    assign value_enable[h] = half_full[h] ? (value_read & (value_read_half == h[0])) : (value_write & (write_half == h[0]));
    assign value_address[h] = half_full[h] ? value_read_row : value_row;
  end

  // MACROS
  sram_256x128 u_mask0 (
    .clk          (clk),
    .chip_enable  (mask_enable[0]),
    .write_enable (~half_full[0]),
    .address      (mask_address[0]),
    .write_data   (mask_data),
    .read_data    (mask0_data)
  );

  sram_256x128 u_mask1 (
    .clk          (clk),
    .chip_enable  (mask_enable[1]),
    .write_enable (~half_full[1]),
    .address      (mask_address[1]),
    .write_data   (mask_data),
    .read_data    (mask1_data)
  );

  sram_256x128 u_value0 (
    .clk          (clk),
    .chip_enable  (value_enable[0]),
    .write_enable (~half_full[0]),
    .address      (value_address[0]),
    .write_data   (value_data),
    .read_data    (value0_data)
  );

  sram_256x128 u_value1 (
    .clk          (clk),
    .chip_enable  (value_enable[1]),
    .write_enable (~half_full[1]),
    .address      (value_address[1]),
    .write_data   (value_data),
    .read_data    (value1_data)
  );

  // READ DATA
  // Each half is registered with its read, because the data arrives one cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      mask_data_half <= 1'b0;
      value_data_half <= 1'b0;
    end else begin
      if (mask_read) begin
        mask_data_half <= mask_read_half;
      end
      if (value_read) begin
        value_data_half <= value_read_half;
      end
    end
  end

  assign mask_read_data = mask_data_half ? mask1_data : mask0_data;
  assign value_read_data = value_data_half ? value1_data : value0_data;

  // USAGE CHECKS
  mask_read_of_full_half: assert property (@(posedge clk) disable iff (reset) !mask_read || half_full[mask_read_half]);
  value_read_of_full_half: assert property (@(posedge clk) disable iff (reset) !value_read || half_full[value_read_half]);
  mask_write_of_empty_half: assert property (@(posedge clk) disable iff (reset) !mask_write || !half_full[write_half]);
  value_write_of_empty_half: assert property (@(posedge clk) disable iff (reset) !value_write || !half_full[write_half]);
  fill_of_empty_half: assert property (@(posedge clk) disable iff (reset) !fill_done || !half_full[write_half]);
  release_of_full_half: assert property (@(posedge clk) disable iff (reset) !release_half_valid || half_full[release_half]);

endmodule
