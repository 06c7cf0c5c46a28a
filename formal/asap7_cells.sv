// Formal models of the two kit cells that the RTL instantiates.

// CLOCK GATE
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// FLOP WITH ASYNCHRONOUS RESET AND SET
// Reset and set are joined into one asynchronous load, since the front end takes only
// one. Reset wins when both are low, as in the cell.
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic load_n;

  assign load_n = RESETN & SETN;

  always_ff @(posedge CLK or negedge load_n) begin
    if (!load_n) begin
      QN <= ~RESETN;
    end else begin
      QN <= ~D;
    end
  end

endmodule
