// Compute reset, wake sampling and the unit clock gates.
module clock_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       feat_valid,
  input  logic       wt_tvalid,
  input  logic       cfg_pending,
  input  logic [7:0] lane_request,
  input  logic [3:0] pair_request,
  input  logic       sequencer_request,
  input  logic       ring_request,
  input  logic       decoder_request,
  input  logic       store_request,
  input  logic       recurrent_request,
  input  logic       regfile_request,
  input  logic       ports_request,
  output logic       reset,
  output logic       feat_wake,
  output logic       wt_wake,
  output logic [7:0] lane_clk,
  output logic [3:0] pair_clk,
  output logic       sequencer_clk,
  output logic       ring_clk,
  output logic       decoder_clk,
  output logic       store_clk,
  output logic       recurrent_clk,
  output logic       regfile_clk,
  output logic       ports_clk
);

  logic       reset_n;        // asserts asynchronously
  logic       reset_n_synced; // asserts and releases on clk edges
  logic [1:0] stretch_count;
  logic       force_open;

  // RESET
  reset_synchronizer u_reset_synchronizer (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset_n       (reset_n)
  );

  // Assertion also passes two plain flops, so that the port flops, the gate enables and every
  // synchronous clear see it change on a clk edge and never in the middle of a cycle.
  synchronizer u_reset_assert_synchronizer (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (reset_n_synced)
  );

  // The counter holds the reset for three more edges after the synchronizer
  // releases it, so every gated flop sees at least two edges in reset.
  always_ff @(posedge clk) begin
    if (!reset_n_synced) begin
      stretch_count <= 2'd0;
    end else if (stretch_count != 2'd3) begin
      stretch_count <= stretch_count + 2'd1;
    end
  end

  assign reset = ~reset_n_synced | (stretch_count != 2'd3);
  assign force_open = reset & ~scan_en;

  // WAKE SAMPLING
  always_ff @(posedge clk) begin
    if (reset) begin
      feat_wake <= 1'b0;
      wt_wake <= 1'b0;
    end else begin
      feat_wake <= feat_valid;
      wt_wake <= wt_tvalid;
    end
  end

  // UNIT CLOCK GATES
  for (genvar l = 0; l < 8; l++) begin : lane_gates
    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_request[l] | force_open),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[l])
    );
  end

  for (genvar p = 0; p < 4; p++) begin : pair_gates
    clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (pair_request[p] | force_open),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[p])
    );
  end

  clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (sequencer_request | force_open),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_request | feat_wake | force_open),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  clock_gate u_decoder_gate (
    .clk         (clk),
    .enable      (decoder_request | wt_wake | force_open),
    .test_enable (scan_en),
    .gated_clk   (decoder_clk)
  );

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_request | force_open),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  clock_gate u_recurrent_gate (
    .clk         (clk),
    .enable      (recurrent_request | force_open),
    .test_enable (scan_en),
    .gated_clk   (recurrent_clk)
  );

  clock_gate u_regfile_gate (
    .clk         (clk),
    .enable      (regfile_request | cfg_pending | force_open),
    .test_enable (scan_en),
    .gated_clk   (regfile_clk)
  );

  clock_gate u_ports_gate (
    .clk         (clk),
    .enable      (ports_request | feat_wake | force_open),
    .test_enable (scan_en),
    .gated_clk   (ports_clk)
  );

endmodule
