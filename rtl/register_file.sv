// Configuration and status registers with the compute side of the register handshake.
module register_file (
  input  logic          clk,
  input  logic          regfile_clk,
  input  logic          reset,
  input  logic          req_level,
  input  logic          req_write,
  input  logic [11:0]   req_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   req_wdata,        // bits 31:27 are never stored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          ack_level,
  output logic [31:0]   ack_rdata,
  output logic          irq_level,
  output logic          cfg_pending,
  output logic          regfile_request,
  output logic [1023:0] layer_table,
  output logic [15:0]   frame_steps,
  output logic [3:0]    layer_count,
  output logic          start_pending,
  output logic          clear_pending,
  input  logic          start_taken,
  input  logic          clear_taken,
  output logic [7:0]    ring_word_written,
  output logic          entry0_config_written,
  input  logic          busy,
  input  logic          clearing,
  input  logic          frame_done,
  input  logic [15:0]   step_count,
  input  logic          stream_error,
  input  logic [1:0]    half_full
);

  import coastline_npu_pkg::*;

  logic        req_synced;
  logic        access;
  logic        write;
  logic        busy_status;
  logic        clearing_status;
  logic [31:0] read_data;

  logic        select_ctrl;
  logic        select_status;
  logic        select_frame_steps;
  logic        select_layer_count;
  logic        select_irq_enable;
  logic        select_table;
  logic [2:0]  entry;
  logic [1:0]  word;

  logic        layer_count_valid;
  logic        kind_valid;
  logic        table_write;
  logic        write_dropped;
  logic        write_frame_steps;
  logic        write_layer_count;
  logic        write_config;
  logic        write_ring;
  logic        write_quant;

  logic [15:0] frame_steps_value;
  logic [7:0][22:0] entry_config;  // bits 22:0 of ENTRY_CFG
  logic [7:0][2:0]  entry_dest;    // bits 26:24 of ENTRY_CFG
  logic [7:0][23:0] entry_ring;
  logic [7:0][20:0] entry_quant;
  logic        done;
  logic        table_error;
  logic        stream_error_status;
  logic [1:0]  irq_enable;       // bit 0 done, bit 1 both errors

  // REQUEST CROSSING
  synchronizer u_request_synchronizer (
    .clk      (clk),
    .data_in  (req_level),
    .data_out (req_synced)
  );

  // The acknowledge level is on the ungated clock and simply follows the
  // synchronized request, so the access happens in the one cycle where they differ.
  // A compute reset never raises it and keeps a request's acknowledge until the
  // request falls, so each request is acknowledged once.
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_level <= ack_level & req_synced;
    end else begin
      ack_level <= req_synced;
    end
  end

  assign cfg_pending = req_synced ^ ack_level;
  assign access = req_synced & ~ack_level & ~reset;
  assign write = access & req_write;

  // ADDRESS DECODE
  assign select_ctrl = req_addr == ADDR_CTRL;
  assign select_status = req_addr == ADDR_STATUS;
  assign select_frame_steps = req_addr == ADDR_FRAME_STEPS;
  assign select_layer_count = req_addr == ADDR_LAYER_COUNT;
  assign select_irq_enable = req_addr == ADDR_IRQ_ENABLE;
  assign select_table = req_addr[11:5] == ADDR_TABLE[11:5];
  assign entry = req_addr[4:2];
  assign word = req_addr[1:0];

  // WRITE CHECKS
  // A pending start counts as busy, so the table cannot change between START and the frame.
  // The frame end's pulse counts too: busy falls at the edge that sends it and done is set at
  // the next, so STATUS shows one of the two in every cycle.
  assign busy_status = busy | start_pending | frame_done;
  assign clearing_status = clearing | clear_pending;
  assign layer_count_valid = (req_wdata[3:0] != 4'd0) & (req_wdata[3:0] <= 4'd8);
  assign kind_valid = req_wdata[2:0] <= KIND_CAND_W;
  assign table_write = write & (select_frame_steps | select_layer_count | (select_table & (word != 2'd3)));
  assign write_dropped = table_write & (busy_status | (select_layer_count & ~layer_count_valid) | (select_table & (word == 2'd0) & ~kind_valid));
  assign write_frame_steps = table_write & ~write_dropped & select_frame_steps;
  assign write_layer_count = table_write & ~write_dropped & select_layer_count;
  assign write_config = table_write & ~write_dropped & select_table & (word == 2'd0);
  assign write_ring = table_write & ~write_dropped & select_table & (word == 2'd1);
  assign write_quant = table_write & ~write_dropped & select_table & (word == 2'd2);

  // CONFIGURATION REGISTERS
  always_ff @(posedge regfile_clk) begin
    if (reset) begin
      frame_steps_value <= 16'd1;
      layer_count <= 4'd1;
      entry_config <= '0;
      entry_dest <= '0;
      entry_ring <= '0;
      entry_quant <= '0;
    end else begin
      if (write_frame_steps) begin
        frame_steps_value <= req_wdata[15:0];
      end
      if (write_layer_count) begin
        layer_count <= req_wdata[3:0];
      end
      if (write_config) begin
        entry_config[entry] <= req_wdata[22:0];
        entry_dest[entry] <= req_wdata[26:24];
      end
      if (write_ring) begin
        entry_ring[entry] <= req_wdata[23:0];
      end
      if (write_quant) begin
        entry_quant[entry] <= req_wdata[20:0];
      end
    end
  end

  assign frame_steps = (frame_steps_value == 16'd0) ? 16'd1 : frame_steps_value;

  for (genvar e = 0; e < 8; e++) begin : table_entries
    assign layer_table[128*e +: 32] = {5'd0, entry_dest[e], 1'b0, entry_config[e]};
    assign layer_table[128*e + 32 +: 32] = {8'd0, entry_ring[e]};
    assign layer_table[128*e + 64 +: 32] = {11'd0, entry_quant[e]};
    assign layer_table[128*e + 96 +: 32] = 32'd0;
  end

  // CONTROL AND STATUS
  // START in the same write as CLEAR is ignored, so only the clear runs.
  always_ff @(posedge regfile_clk) begin
    if (reset) begin
      start_pending <= 1'b0;
      clear_pending <= 1'b0;
      done <= 1'b0;
      table_error <= 1'b0;
      stream_error_status <= 1'b0;
      ring_word_written <= '0;
      entry0_config_written <= 1'b0;
    end else begin
      if (write & select_ctrl & req_wdata[0] & ~req_wdata[1] & ~busy_status & ~clearing_status) begin
        start_pending <= 1'b1;
      end else if (start_taken) begin
        start_pending <= 1'b0;
      end
      if (write & select_ctrl & req_wdata[1] & ~busy_status & ~clearing_status) begin
        clear_pending <= 1'b1;
      end else if (clear_taken) begin
        clear_pending <= 1'b0;
      end
      if (frame_done) begin
        done <= 1'b1;
      end else if (write & select_status & req_wdata[1]) begin
        done <= 1'b0;
      end
      if (write_dropped) begin
        table_error <= 1'b1;
      end else if (write & select_status & req_wdata[2]) begin
        table_error <= 1'b0;
      end
      if (stream_error) begin
        stream_error_status <= 1'b1;
      end else if (write & select_status & req_wdata[3]) begin
        stream_error_status <= 1'b0;
      end
      ring_word_written <= write_ring ? (8'd1 << entry) : 8'd0;
      entry0_config_written <= write_config & (entry == 3'd0);
    end
  end

  // INTERRUPT
  // A write of IRQ_ENABLE is never dropped, also while busy.
  always_ff @(posedge regfile_clk) begin
    if (reset) begin
      irq_enable <= 2'b01;
    end else if (write & select_irq_enable) begin
      irq_enable <= req_wdata[1:0];
    end
  end

  // The level is registered on the ungated clock, so that only a flop drives the
  // synchronizer in the cfg_clk domain and the level cannot glitch.
  always_ff @(posedge clk) begin
    if (reset) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= (done & irq_enable[0]) | ((table_error | stream_error_status) & irq_enable[1]);
    end
  end

  // Event pulses from other units keep this clock running for the cycle that captures them
  assign regfile_request = start_pending | clear_pending | frame_done | stream_error | (|ring_word_written) | entry0_config_written;

  // READ DATA
  always_comb begin
    read_data = 32'd0;
    case (req_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_STATUS: read_data = {25'd0, half_full, clearing_status, stream_error_status, table_error, done, busy_status};
      ADDR_FRAME_STEPS: read_data = {16'd0, frame_steps_value};
      ADDR_LAYER_COUNT: read_data = {28'd0, layer_count};
      ADDR_STEP_COUNT: read_data = {16'd0, step_count};
      ADDR_IRQ_ENABLE: read_data = {30'd0, irq_enable};
      default: begin
        if (select_table) begin
          read_data = layer_table[128*entry + 32*word +: 32];
        end
      end
    endcase
  end

  // The read data stays in these flops while the acknowledge level is high. They
  // have no reset, so a compute reset never changes them under a port that is
  // already sampling them.
  always_ff @(posedge regfile_clk) begin
    if (access) begin
      ack_rdata <= req_write ? 32'd0 : read_data;
    end
  end

endmodule
