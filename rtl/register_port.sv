// Register-port handshake in the cfg_clk domain.
module register_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,
  output logic        req_level,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,
  input  logic [31:0] ack_rdata,
  input  logic        irq_level
);

  logic reset_n;        // asserts asynchronously
  logic reset_n_synced; // asserts and releases on cfg_clk edges
  logic ack_synced;
  logic irq_synced;
  logic accept;
  logic complete;

  // RESET AND CROSSINGS
  reset_synchronizer u_reset_synchronizer (
    .clk           (cfg_clk),
    .async_reset_n (cfg_rst_n),
    .reset_n       (reset_n)
  );

  // Assertion also passes two plain flops, so that cfg_ack and cfg_irq change only on cfg_clk
  // edges, where the host samples them.
  synchronizer u_reset_assert_synchronizer (
    .clk      (cfg_clk),
    .data_in  (reset_n),
    .data_out (reset_n_synced)
  );

  synchronizer u_ack_synchronizer (
    .clk      (cfg_clk),
    .data_in  (ack_level),
    .data_out (ack_synced)
  );

  // The instance keeps its name from release 1.0, whose layout is changed in place.
  synchronizer u_done_synchronizer (
    .clk      (cfg_clk),
    .data_in  (irq_level),
    .data_out (irq_synced)
  );

  // HANDSHAKE
  // A new request also waits for the acknowledge of the previous one to fall,
  // which matters after a port reset in mid-handshake.
  assign accept = reset_n_synced & cfg_req & ~req_level & ~ack_synced;
  assign complete = req_level & ack_synced;

  always_ff @(posedge cfg_clk) begin
    if (!reset_n_synced) begin
      req_level <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      cfg_irq <= 1'b0;
    end else begin
      req_level <= accept | (req_level & ~ack_synced);
      cfg_ack <= complete;
      cfg_rdata <= (complete & ~req_write) ? ack_rdata : '0;
      cfg_irq <= irq_synced;
    end
  end

  // HELD REQUEST
  // These flops have no reset, so a port reset never changes them while the
  // compute side may still be reading them.
  always_ff @(posedge cfg_clk) begin
    if (accept) begin
      req_write <= cfg_write;
      req_addr <= cfg_addr;
      req_wdata <= cfg_wdata;
    end
  end

endmodule
