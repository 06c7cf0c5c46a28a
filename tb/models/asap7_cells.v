// Behavioural simulation models of the two kit cells that the RTL instantiates.

// CLOCK GATE
module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  // Latch open while the clock is low
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule

// FLOP WITH ASYNCHRONOUS RESET AND SET
module DFFASRHQNx1_ASAP7_75t_R (
  QN,
  D,
  RESETN,
  SETN,
  CLK
);
  output reg QN;
  input      D;
  input      RESETN;
  input      SETN;
  input      CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= ~D;
    end
  end

endmodule
