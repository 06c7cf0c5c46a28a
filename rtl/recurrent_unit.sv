// Gated recurrent update of the 64-entry hidden state and its INT8 operand copy.
module recurrent_unit
  import coastline_npu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         clear,
  input  logic         result_valid,
  input  logic [2:0]   result_kind,
  input  logic [2:0]   result_pass,
  input  logic         result_last_pass,
  input  logic [63:0]  results,         // byte l = lane l
  output logic [511:0] hidden,          // h8, byte o = entry o
  output logic         hidden_loaded,
  output logic         busy
);

  // Entry o = 8 * pass + lane
  logic signed [7:0]  reset_gate_term [8][8];     // r, then (sig(r) * u + 8192) >>> 14
  logic signed [7:0]  update_input [8][8];        // z
  logic signed [15:0] state [8][8];               // h16 + 64
  logic signed [7:0]  state_copy [64];            // h8

  // GATE INPUTS

  logic signed [7:0] result_byte [8];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      result_byte[l] = results[8*l +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_kind == KIND_GATE_Z) begin
      update_input[result_pass] <= result_byte;
    end
  end

  // CANDIDATE (R4)

  // A CAND_U pass carries u and a CAND_W pass carries c through the same register.
  logic              hidden_valid_r4;             // CAND_U pass
  logic              input_valid_r4;              // CAND_W pass
  logic              last_r4;
  logic [2:0]        pass_r4;
  logic signed [7:0] operand_r4 [8];
  logic signed [8:0] candidate_sum [8];
  logic signed [7:0] candidate [8];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      candidate_sum[l] = 9'(result_byte[l]) + 9'(reset_gate_term[result_pass][l]);
      if (candidate_sum[l] > 9'sd127) begin
        candidate[l] = 8'sd127;
      end else if (candidate_sum[l] < -9'sd128) begin
        candidate[l] = -8'sd128;
      end else begin
        candidate[l] = 8'(candidate_sum[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hidden_valid_r4 <= 1'b0;
      input_valid_r4 <= 1'b0;
    end else begin
      hidden_valid_r4 <= result_valid && result_kind == KIND_CAND_U;
      input_valid_r4 <= result_valid && result_kind == KIND_CAND_W;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_kind == KIND_CAND_U) begin
      operand_r4 <= result_byte;
      pass_r4 <= result_pass;
    end else if (result_valid && result_kind == KIND_CAND_W) begin
      operand_r4 <= candidate;
      pass_r4 <= result_pass;
      last_r4 <= result_last_pass;
    end
  end

  // SIGMOID AND TANH (R5, R6)

  // The sigmoid serves both kinds: r for a CAND_U pass, z for a CAND_W pass.
  logic              hidden_valid_r5;
  logic              input_valid_r5;
  logic              last_r5;
  logic [2:0]        pass_r5;
  logic signed [7:0] hidden_part_r5 [8];
  logic              hidden_valid_r6;
  logic              input_valid_r6;
  logic              last_r6;
  logic [2:0]        pass_r6;
  logic signed [7:0] hidden_part_r6 [8];
  logic [15:0]       gate [8];                    // sig(r) or sig(z), Q1.14
  logic [15:0]       new_gate [8];                // tanh(c), Q1.14

  for (genvar l = 0; l < 8; l++) begin : g_function
    logic [7:0] gate_argument;

    assign gate_argument = hidden_valid_r4 ? reset_gate_term[pass_r4][l] : update_input[pass_r4][l];

    pwl_function #(.TANH(1'b0)) u_sigmoid (
      .clk         (clk),
      .load_first  (hidden_valid_r4 || input_valid_r4),
      .load_second (hidden_valid_r5 || input_valid_r5),
      .argument    (gate_argument),
      .value       (gate[l])
    );

    pwl_function #(.TANH(1'b1)) u_tanh (
      .clk         (clk),
      .load_first  (input_valid_r4),
      .load_second (input_valid_r5),
      .argument    (operand_r4[l]),
      .value       (new_gate[l])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hidden_valid_r5 <= 1'b0;
      input_valid_r5 <= 1'b0;
      hidden_valid_r6 <= 1'b0;
      input_valid_r6 <= 1'b0;
    end else begin
      hidden_valid_r5 <= hidden_valid_r4;
      input_valid_r5 <= input_valid_r4;
      hidden_valid_r6 <= hidden_valid_r5;
      input_valid_r6 <= input_valid_r5;
    end
  end

  always_ff @(posedge clk) begin
    if (hidden_valid_r4 || input_valid_r4) begin
      pass_r5 <= pass_r4;
      last_r5 <= last_r4;
    end
    if (hidden_valid_r4) begin
      hidden_part_r5 <= operand_r4;
    end
    if (hidden_valid_r5 || input_valid_r5) begin
      pass_r6 <= pass_r5;
      last_r6 <= last_r5;
    end
    if (hidden_valid_r5) begin
      hidden_part_r6 <= hidden_part_r5;
    end
  end

  // GATED HIDDEN TERM (R7)

  // The gated hidden term replaces r when the CAND_U pass arrives, so the candidate stage needs only an add.
  // This relies on the host's order GATE_R, GATE_Z, CAND_U, CAND_W within a step.
  logic signed [23:0] gated_product [8];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      gated_product[l] = $signed(24'(gate[l])) * 24'(hidden_part_r6[l]) + 24'sd8192;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_kind == KIND_GATE_R) begin
      reset_gate_term[result_pass] <= result_byte;
    end
    if (hidden_valid_r6) begin
      for (int l = 0; l < 8; l++) begin
        reset_gate_term[pass_r6][l] <= 8'(gated_product[l] >>> 14);
      end
    end
  end

  // COMBINE (R7, R8)

  // h16' = ((16384 - z) * n + z * h16 + 8192) >>> 14 is formed with one product as
  // (z * (h16 - n) + 16384 * n + 8192) >>> 14. The state holds h16 + 64, the rounding term of h8,
  // so the difference takes away 64 and the sum adds 64 * 16384, which leaves the product as the
  // only term that depends on z. sig(z) stays below 2^14.
  logic               valid_r7;
  logic               last_r7;
  logic [2:0]         pass_r7;
  logic signed [16:0] difference_r7 [8];
  logic signed [15:0] new_gate_r7 [8];
  logic [13:0]        update_r7 [8];
  logic signed [31:0] next_state_sum [8];
  logic               valid_r8;
  logic               last_r8;
  logic [2:0]         pass_r8;
  logic signed [15:0] next_state_r8 [8];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_r7 <= 1'b0;
      valid_r8 <= 1'b0;
    end else begin
      valid_r7 <= input_valid_r6;
      valid_r8 <= valid_r7;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid_r6) begin
      pass_r7 <= pass_r6;
      last_r7 <= last_r6;
      for (int l = 0; l < 8; l++) begin
        difference_r7[l] <= 17'(state[pass_r6][l]) - 17'($signed(new_gate[l])) - 17'sd64;
        new_gate_r7[l] <= new_gate[l];
        update_r7[l] <= gate[l][13:0];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      next_state_sum[l] = 32'(difference_r7[l]) * 32'($signed({1'b0, update_r7[l]})) +
                          $signed({{2{new_gate_r7[l][15]}}, new_gate_r7[l], 14'h2000}) + 32'sd1048576;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_r7) begin
      pass_r8 <= pass_r7;
      last_r8 <= last_r7;
      for (int l = 0; l < 8; l++) begin
        next_state_r8[l] <= 16'(next_state_sum[l] >>> 14);
      end
    end
  end

  // STATE WRITE (R9)

  // The state is written one edge early and the copy flag waits at R10, so that h8 still
  // changes at R11. Nothing else reads the pass's entries in between.
  logic load_copy_r9;
  logic load_copy_r10;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      for (int p = 0; p < 8; p++) begin
        for (int l = 0; l < 8; l++) begin
          state[p][l] <= 16'sd64;
        end
      end
    end else if (valid_r8) begin
      state[pass_r8] <= next_state_r8;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_copy_r9 <= 1'b0;
      load_copy_r10 <= 1'b0;
    end else begin
      load_copy_r9 <= valid_r8 && last_r8;
      load_copy_r10 <= load_copy_r9;
    end
  end

  // OPERAND COPY (R11)

  // h16 stays within [-16384, 16384], so only +128 needs saturating.
  logic signed [8:0] rounded_state [64];

  always_comb begin
    for (int o = 0; o < 64; o++) begin
      rounded_state[o] = 9'(state[o/8][o%8] >>> 7);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      for (int o = 0; o < 64; o++) begin
        state_copy[o] <= 8'sd0;
      end
    end else if (load_copy_r10) begin
      for (int o = 0; o < 64; o++) begin
        state_copy[o] <= (rounded_state[o] > 9'sd127) ? 8'sd127 : 8'(rounded_state[o]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hidden_loaded <= 1'b0;
    end else begin
      hidden_loaded <= load_copy_r10;
    end
  end

  always_comb begin
    for (int o = 0; o < 64; o++) begin
      hidden[8*o +: 8] = state_copy[o];
    end
  end

  // The clock runs until hidden_loaded has fallen again.
  assign busy = hidden_valid_r4 || input_valid_r4 || hidden_valid_r5 || input_valid_r5 || hidden_valid_r6 ||
                input_valid_r6 || valid_r7 || valid_r8 || load_copy_r9 || load_copy_r10 || hidden_loaded;

endmodule
