// Behavioural models of the kit's scan flops and lockup latch for two-state gate-level simulation.

// SCAN FLOPS
// The kit's scan flop has only an inverted output, so every flop of a chain inverts.
module SDFHx1_ASAP7_75t_R (
  QN,
  D,
  SE,
  SI,
  CLK
);
  output reg QN;
  input      D;
  input      SE;
  input      SI;
  input      CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

module SDFHx2_ASAP7_75t_R (
  QN,
  D,
  SE,
  SI,
  CLK
);
  output reg QN;
  input      D;
  input      SE;
  input      SI;
  input      CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

module SDFHx3_ASAP7_75t_R (
  QN,
  D,
  SE,
  SI,
  CLK
);
  output reg QN;
  input      D;
  input      SE;
  input      SI;
  input      CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

module SDFHx4_ASAP7_75t_R (
  QN,
  D,
  SE,
  SI,
  CLK
);
  output reg QN;
  input      D;
  input      SE;
  input      SI;
  input      CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

// LOCKUP LATCH
// Open while the clock is low
module DLLx1_ASAP7_75t_R (
  Q,
  D,
  CLK
);
  output reg Q;
  input      D;
  input      CLK;

  /* verilator lint_off LATCH */
  always @(CLK or D) begin
    if (!CLK) begin
      Q = D;
    end
  end
  /* verilator lint_on LATCH */

endmodule
