`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int STEPS = 3 * MAX_LENGTH;
  localparam real PERIOD_NS = 10.0;

  // DUT PORTS
  logic         tester_clock = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         wt_tready;
  logic         feat_ready;
  logic [63:0]  res_data;
  logic         res_valid;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         cfg_irq;

  // Both clocks are the tester clock, and every other input rests.
  coastline_npu dut (
    .clk        (tester_clock),
    .rst_n      (1'b1),
    .wt_tdata   (128'h0),
    .wt_tvalid  (1'b0),
    .wt_tlast   (1'b0),
    .wt_tready  (wt_tready),
    .feat_data  (64'h0),
    .feat_valid (1'b0),
    .feat_ready (feat_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .cfg_clk    (tester_clock),
    .cfg_rst_n  (1'b1),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (12'h0),
    .cfg_wdata  (32'h0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cfg_irq    (cfg_irq),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAIN LENGTHS AND INVERSIONS
  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;

  // PATTERN
  // Alternating bits fill the chain, a single one walks through it, then pseudo-random bits
  // follow. Chain c's one enters at step longest + 3c + 1.
  function automatic logic pattern(input int chain, input int step, input logic [31:0] random);
    if (step < longest) begin
      return 1'((step + chain) % 2);
    end else if (step < 2 * longest) begin
      return step == longest + 3 * chain + 1;
    end
    return random[chain];
  endfunction

  logic [CHAINS-1:0] sent [STEPS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin : shift
    logic [31:0] random;
    int steps;
    int failed;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", c), invert[c])) begin
        $display("SCAN FAIL: no +length%0d or +invert%0d", c, c);
        $finish;
      end
      if (length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d length %0d outside 1 to %0d", c, length[c], MAX_LENGTH);
        $finish;
      end
      longest = length[c] > longest ? length[c] : longest;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end
    steps = 3 * longest;
    random = 32'h1d87_2b41;

    // A bit driven before rising edge t reaches scan_out after edge t + length - 1, through
    // length flops, each of which inverts.
    for (int t = 0; t < steps; t++) begin
      random = random ^ (random << 13);
      random = random ^ (random >> 17);
      random = random ^ (random << 5);
      for (int c = 0; c < CHAINS; c++) begin
        sent[t][c] = pattern(c, t, random);
      end
      scan_in = sent[t];
      #(PERIOD_NS / 2) tester_clock = 1'b1;
      #(PERIOD_NS / 2) tester_clock = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c] - 1) begin
          if (scan_out[c] !== (sent[t - length[c] + 1][c] ^ 1'(invert[c]))) begin
            if (mismatches[c] == 0) begin
              first_mismatch[c] = t;
            end
            mismatches[c]++;
          end
        end
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("CHAIN %0d length %0d inverted %0d: %0d bits compared, %0d mismatches, first at step %0d", c,
               length[c], invert[c], steps - length[c] + 1, mismatches[c], first_mismatch[c]);
      if (mismatches[c] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains", failed);
    end
    $finish;
  end

endmodule
