// Hands every lane the byte indices of up to four nonzero weights per issue from its group mask.
module mask_picker
  import coastline_npu_pkg::LANES;
(
  input  logic                 clk,
  input  logic [LANES/2-1:0]   pair_clk,          // lane pair p, for the state and picks of lanes 2p and 2p+1
  input  logic                 reset,
  input  logic                 issue_e1,          // an issue reaches E2 at the next edge
  input  logic                 new_position_e1,   // first issue of a group position
  input  logic [LANES-1:0]     active_e1,         // busy lanes of the issue at E1
  input  logic [LANES-1:0]     active_e2,
  input  logic [16*LANES-1:0]  mask_e1,           // the position's masks, lane l at 16l+15:16l
  output logic [16*LANES-1:0]  pick_index_e3      // lane l at 16l+15:16l, pick n at 4n+3:4n
);

  // The four encoders work side by side from prefix counts of the remaining
  // mask, as in the mask picker of "SYNTzulu-Conv: Enabling Spiking 2D
  // Convolutions for Sensor Data Analysis on Low-Power FPGAs", section 3.3.2.

  logic                issue_e2;
  logic [LANES-1:0][15:0] remaining_e2;
  logic [2:0]          below [LANES][16];     // set bits below bit i, saturated at 4
  logic [15:0]         cleared [LANES];
  logic [15:0]         pick_index [LANES];

  // ISSUE VALID
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_e2 <= 1'b0;
    end else begin
      issue_e2 <= issue_e1;
    end
  end

  // PREFIX COUNTS
  // Kogge-Stone prefix of saturating counts, four levels for 16 bits.
  always_comb begin
    logic [2:0] level [5][16];
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 16; i++) begin
        level[0][i] = {2'b00, remaining_e2[l][i]};
      end
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 16; i++) begin
          if (i >= (1 << s)) begin
            level[s+1][i] = saturate_sum(level[s][i], level[s][i - (1 << s)]);
          end else begin
            level[s+1][i] = level[s][i];
          end
        end
      end
      below[l][0] = 3'd0;
      for (int i = 1; i < 16; i++) begin
        below[l][i] = level[4][i-1];
      end
    end
  end

  // PICK AND CLEAR
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pick_index[l] = 16'd0;
      for (int i = 0; i < 16; i++) begin
        cleared[l][i] = remaining_e2[l][i] & below[l][i][2];
        for (int n = 0; n < 4; n++) begin
          if (remaining_e2[l][i] && below[l][i] == 3'(n)) begin
            pick_index[l][4*n +: 4] = pick_index[l][4*n +: 4] | 4'(i);
          end
        end
      end
    end
  end

  // MASK STATE (E2)
  // Idle lanes hold their state, since their picks are never used.
  for (genvar l = 0; l < LANES; l++) begin : g_lane_state
    always_ff @(posedge pair_clk[l/2]) begin
      if (issue_e1 && active_e1[l]) begin
        if (new_position_e1) begin
          remaining_e2[l] <= mask_e1[16*l +: 16];
        end else begin
          remaining_e2[l] <= cleared[l];
        end
      end
    end

    // PICK INDICES (E3)
    always_ff @(posedge pair_clk[l/2]) begin
      if (issue_e2 && active_e2[l]) begin
        pick_index_e3[16*l +: 16] <= pick_index[l];
      end
    end
  end

  function automatic logic [2:0] saturate_sum(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum > 4'd4) begin
      return 3'd4;
    end
    return sum[2:0];
  endfunction

endmodule
