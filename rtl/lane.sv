// Output channel datapath with four INT8 by INT4 products, a 24-bit accumulator and the requantizer.
module lane (
  input  logic         clk,
  input  logic         reset,
  input  logic [127:0] pair_window,     // byte i at bits 8i+7:8i
  input  logic [15:0]  pick_index,      // pick n at 4n+3:4n
  input  logic [15:0]  pick_weight,     // pick n at 4n+3:4n, INT4
  input  logic         pick_valid,
  input  logic         pick_first,
  input  logic         pick_last,
  input  logic [15:0]  scale,
  input  logic [4:0]   shift,
  input  logic         relu,
  output logic         result_valid,
  output logic [7:0]   result,
  output logic [23:0]  accumulator
);

  // OPERAND SELECT (E4)

  logic [7:0]        window_byte [16];
  logic signed [7:0] operand_e4 [4];
  logic signed [3:0] weight_e4 [4];
  logic              valid_e4;
  logic              first_e4;
  logic              last_e4;
  logic [15:0]       scale_e4;
  logic [4:0]        shift_e4;
  logic              relu_e4;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      window_byte[i] = pair_window[8*i +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      for (int n = 0; n < 4; n++) begin
        operand_e4[n] <= window_byte[pick_index[4*n +: 4]];
        weight_e4[n] <= pick_weight[4*n +: 4];
      end
      first_e4 <= pick_first;
      last_e4 <= pick_last;
    end
  end

  // Requantizer settings travel with the pass's last issue
  always_ff @(posedge clk) begin
    if (pick_valid && pick_last) begin
      scale_e4 <= scale;
      shift_e4 <= shift;
      relu_e4 <= relu;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e4 <= 1'b0;
    end else begin
      valid_e4 <= pick_valid;
    end
  end

  // PRODUCT SUM (E5)

  logic signed [11:0] product [4];
  logic signed [13:0] product_sum;
  logic signed [13:0] sum_e5;
  logic               valid_e5;
  logic               first_e5;
  logic               last_e5;
  logic [15:0]        scale_e5;
  logic [4:0]         shift_e5;
  logic               relu_e5;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      product[n] = 12'(operand_e4[n]) * 12'(weight_e4[n]);
    end
    product_sum = 14'(product[0]) + 14'(product[1]) + 14'(product[2]) + 14'(product[3]);
  end

  always_ff @(posedge clk) begin
    if (valid_e4) begin
      sum_e5 <= product_sum;
      first_e5 <= first_e4;
      last_e5 <= last_e4;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_e4 && last_e4) begin
      scale_e5 <= scale_e4;
      shift_e5 <= shift_e4;
      relu_e5 <= relu_e4;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e5 <= 1'b0;
    end else begin
      valid_e5 <= valid_e4;
    end
  end

  // ACCUMULATE (E6)

  logic signed [23:0] accumulator_e6;
  logic signed [23:0] addend;
  logic signed [23:0] accumulated;
  logic signed [23:0] pass_sum_e6;
  logic               requantize_e6;
  logic [15:0]        scale_e6;
  logic [4:0]         shift_e6;
  logic               relu_e6;

  // The first issue of a pass replaces the sum, so the adder stays a single 24-bit add.
  assign addend = first_e5 ? 24'sd0 : accumulator_e6;
  assign accumulated = addend + 24'(sum_e5);

  always_ff @(posedge clk) begin
    if (valid_e5) begin
      accumulator_e6 <= accumulated;
    end
  end

  // The requantizer's operand is a copy of the sum that loads only with a pass's last issue,
  // so the two multipliers of E7 stay still while a pass accumulates, instead of following
  // the accumulator in every issue. It equals accumulator_e6 whenever requantize_e6 is set.
  always_ff @(posedge clk) begin
    if (valid_e5 && last_e5) begin
      pass_sum_e6 <= accumulated;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_e5 && last_e5) begin
      scale_e6 <= scale_e5;
      shift_e6 <= shift_e5;
      relu_e6 <= relu_e5;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      requantize_e6 <= 1'b0;
    end else begin
      requantize_e6 <= valid_e5 && last_e5;
    end
  end

  assign accumulator = accumulator_e6;

  // PARTIAL PRODUCTS AND ROUNDING (E7)

  // The rounding term joins the low product's adder tree, which leaves E8 a two-input add.
  // The low part needs 33 bits because 2^30 can carry a full-scale 32-bit product past the sign.
  logic signed [32:0] rounding;
  logic signed [32:0] partial_low_e7;
  logic signed [31:0] partial_high_e7;
  logic               valid_e7;
  logic [4:0]         shift_e7;
  logic               relu_e7;

  assign rounding = (shift_e6 == 5'd0) ? 33'sd0 : (33'sd1 <<< (shift_e6 - 5'd1));

  always_ff @(posedge clk) begin
    if (requantize_e6) begin
      partial_low_e7 <= 33'(pass_sum_e6) * 33'($signed({1'b0, scale_e6[7:0]})) + rounding;
      partial_high_e7 <= 32'(pass_sum_e6) * 32'($signed({1'b0, scale_e6[15:8]}));
      shift_e7 <= shift_e6;
      relu_e7 <= relu_e6;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e7 <= 1'b0;
    end else begin
      valid_e7 <= requantize_e6;
    end
  end

  // COMBINE (E8)

  // The sum needs 41 bits for the same reason as the low part.
  logic signed [40:0] rounded_e8;
  logic               valid_e8;
  logic [4:0]         shift_e8;
  logic               relu_e8;

  always_ff @(posedge clk) begin
    if (valid_e7) begin
      rounded_e8 <= 41'(partial_low_e7) + (41'(partial_high_e7) <<< 8);
      shift_e8 <= shift_e7;
      relu_e8 <= relu_e7;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e8 <= 1'b0;
    end else begin
      valid_e8 <= valid_e7;
    end
  end

  // SHIFT AND SATURATE (E9)

  logic signed [40:0] shifted;
  logic [7:0]         saturated;

  assign shifted = rounded_e8 >>> shift_e8;

  always_comb begin
    if (shifted > 41'sd127) begin
      saturated = 8'h7f;
    end else if (shifted < -41'sd128) begin
      saturated = 8'h80;
    end else begin
      saturated = 8'(shifted);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_e8) begin
      result <= (relu_e8 && saturated[7]) ? 8'h00 : saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_e8;
    end
  end

  // ASSERTIONS
  // Only a pass's last issue starts the requantizer, three edges after its mark reaches the lane (E3 to E6).
  assert property (@(posedge clk) disable iff (reset) requantize_e6 == $past(pick_valid && pick_last, 3));
  // The requantizer reads the pass's whole sum, the same value as the accumulator's.
  assert property (@(posedge clk) disable iff (reset) requantize_e6 |-> pass_sum_e6 == accumulator_e6);
  // The copy changes only at the edge that starts the requantizer, so it loads once a pass. A copy
  // that also loaded with earlier issues would still pass the check above and cost only power.
  pass_sum_once: assert property (@(posedge clk) disable iff (reset) $changed(pass_sum_e6) |-> requantize_e6);

endmodule
