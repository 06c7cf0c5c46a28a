// Behavioural models of the kit's scan flops, plain flops, clock gates and lockup latches for two-state gate-level simulation.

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

// PLAIN FLOPS
// Only the spare flops stay plain flops after scan insertion.
module DFFHQNx1_ASAP7_75t_R (
  QN,
  D,
  CLK
);
  output reg QN;
  input      D;
  input      CLK;

  always @(posedge CLK) begin
    QN <= ~D;
  end

endmodule

// LOCKUP LATCHES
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

module DLLx2_ASAP7_75t_R (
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

module DLLx3_ASAP7_75t_R (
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

// CLOCK GATES
// The enable is latched while the clock is low. The size x1 is modelled with the RTL's cells.
module ICGx2_ASAP7_75t_R (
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

  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx2p67DC_ASAP7_75t_R (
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

  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx3_ASAP7_75t_R (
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

  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx4_ASAP7_75t_R (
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

  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx4DC_ASAP7_75t_R (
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

  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx5_ASAP7_75t_R (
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

  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx5p33DC_ASAP7_75t_R (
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

  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx6p67DC_ASAP7_75t_R (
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

  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx8DC_ASAP7_75t_R (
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

  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
