// Reset synchronizer that asserts asynchronously and releases on the second clock edge.
module reset_synchronizer (
  input  logic clk,
  input  logic async_reset_n,  // raw reset pin, active low
  output logic reset_n         // synchronized reset, active low
);

  logic stage1_n;  // inverted first stage, high in reset

  // FIRST STAGE
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .QN     (stage1_n),
    .D      (1'b1),
    .RESETN (async_reset_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  // SECOND STAGE
  // The reset sets this flop rather than clearing it, so its inverted output is
  // the active-low reset and it takes the first stage's inverted output with no
  // inverter between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .QN     (reset_n),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (async_reset_n),
    .CLK    (clk)
  );

endmodule
