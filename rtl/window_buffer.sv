// Holds the 32-byte activation window and one 16-byte copy of the used half beside every lane pair.
module window_buffer
  import coastline_npu_pkg::LANES;
(
  input  logic                      clk,
  input  logic [LANES/2-1:0]        pair_clk,           // lane pair p, for its copy
  input  logic [255:0]              bank_data,          // bank b at 64b+63:64b
  input  logic                      ring_load_e1,       // banks read at E1
  input  logic [511:0]              hidden,             // h8, entry o at 8o+7:8o
  input  logic                      hidden_load_e1,
  input  logic                      hidden_window_e1,   // h8 window j
  input  logic [LANES/2-1:0]        pair_load_e2,       // a lane of the pair is busy
  input  logic                      hidden_source_e2,
  input  logic                      half_e2,
  output logic [LANES/2*128-1:0]    pair_window_e3      // pair p at 128p+127:128p
);

  logic [255:0] ring_window_e2;
  logic [255:0] hidden_window_e2;
  logic [127:0] selected_half;

  // RING WINDOW (E2)
  // Loaded straight from the macro outputs, so that the read path stays a plain flop load.
  always_ff @(posedge clk) begin
    if (ring_load_e1) begin
      ring_window_e2 <= bank_data;
    end
  end

  // HIDDEN WINDOW (E2)
  always_ff @(posedge clk) begin
    if (hidden_load_e1) begin
      if (hidden_window_e1) begin
        hidden_window_e2 <= hidden[511:256];
      end else begin
        hidden_window_e2 <= hidden[255:0];
      end
    end
  end

  // HALF SELECT
  always_comb begin
    case ({hidden_source_e2, half_e2})
      2'b00: selected_half = ring_window_e2[127:0];
      2'b01: selected_half = ring_window_e2[255:128];
      2'b10: selected_half = hidden_window_e2[127:0];
      default: selected_half = hidden_window_e2[255:128];
    endcase
  end

  // PAIR COPIES (E3)
  for (genvar p = 0; p < LANES / 2; p++) begin : g_pair
    always_ff @(posedge pair_clk[p]) begin
      if (pair_load_e2[p]) begin
        pair_window_e3[128*p +: 128] <= selected_half;
      end
    end
  end

endmodule
