// Piecewise-linear sigmoid or tanh over sixteen segments, in two registered stages.
module pwl_function #(
  parameter bit TANH = 1'b0           // 0 sigmoid, 1 tanh
) (
  input  logic        clk,
  input  logic        load_first,     // sample the argument's segment
  input  logic        load_second,    // sample the interpolated value
  input  logic [7:0]  argument,       // INT8, stands for argument/16
  output logic [15:0] value           // Q1.14
);

  // Table points are floor(16384 * f(x) + 0.5) at x = -8, -7, ..., 8
  localparam logic signed [15:0] SIGMOID_POINT [17] = '{
    16'sd5, 16'sd15, 16'sd41, 16'sd110, 16'sd295, 16'sd777, 16'sd1953, 16'sd4406, 16'sd8192,
    16'sd11978, 16'sd14431, 16'sd15607, 16'sd16089, 16'sd16274, 16'sd16343, 16'sd16369, 16'sd16379
  };
  localparam logic signed [15:0] TANH_POINT [17] = '{
    -16'sd16384, -16'sd16384, -16'sd16384, -16'sd16383, -16'sd16373, -16'sd16303, -16'sd15795, -16'sd12478, 16'sd0,
    16'sd12478, 16'sd15795, 16'sd16303, 16'sd16373, 16'sd16383, 16'sd16384, 16'sd16384, 16'sd16384
  };

  function automatic logic signed [15:0] point(logic [4:0] index);
    return TANH ? TANH_POINT[index] : SIGMOID_POINT[index];
  endfunction

  // SEGMENT LOOKUP

  logic [3:0]         segment;
  logic signed [15:0] base;
  logic [13:0]        span;                 // end minus base, never negative
  logic signed [15:0] base_first;
  logic [13:0]        span_first;
  logic [3:0]         offset_first;

  assign segment = {~argument[7], argument[6:4]};

  always_comb begin
    base = point(5'd0);
    span = 14'(point(5'd1) - point(5'd0));
    for (int s = 1; s < 16; s++) begin
      if (segment == 4'(s)) begin
        base = point(5'(s));
        span = 14'(point(5'(s + 1)) - point(5'(s)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      base_first <= base;
      span_first <= span;
      offset_first <= argument[3:0];
    end
  end

  // INTERPOLATE

  always_ff @(posedge clk) begin
    if (load_second) begin
      value <= base_first + 16'((18'(span_first) * 18'(offset_first) + 18'd8) >> 4);
    end
  end

endmodule
