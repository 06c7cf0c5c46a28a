// Weight macro abstraction for the formal runs, with no storage and free read data.
module sram_256x128 (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The decoder never reads the weight macros, so their contents cannot change when
  // stream_error is set. The read data is left free instead of being stored.
  (* anyseq *) logic [127:0] free_data;

  assign read_data = free_data;

endmodule
