`timescale 1ns/1ps

module coastline_npu_tb;

  // SIZES AND LIMITS
  localparam int SETUP_WORDS = 512;
  localparam int WEIGHT_WORDS = 16384;
  localparam int FEATURE_WORDS = 32768;
  localparam int RESULT_WORDS = 32768;
  localparam int PACKETS = 256;
  localparam int LANES = 8;
  localparam int CFG_TIMEOUT = 600;        // cfg_clk cycles for one access
  localparam int FRAME_TIMEOUT = 400000;   // clk cycles for one frame
  localparam int MAX_ERRORS = 20;
  localparam int NEVER = 32'h7fff_ffff;
  localparam logic [63:0] SHORT_FILE = 64'ha5c3_0f96_5ae1_7d2b;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_FRAME_STEPS = 12'h003;
  localparam logic [11:0] ADDR_LAYER_COUNT = 12'h004;
  localparam logic [11:0] ADDR_STEP_COUNT = 12'h005;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h006;
  localparam logic [11:0] ADDR_TABLE = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h434e_5031;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_CLEAR = 32'h2;
  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_ERROR = 32'h2;
  localparam logic [31:0] IRQ_ENABLE_RESET = IRQ_DONE;

  // STATUS BITS
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int TABLE_ERROR = 2;
  localparam int STREAM_ERROR = 3;
  localparam int CLEARING = 4;
  localparam int HALF0_FULL = 5;
  localparam int HALF1_FULL = 6;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [127:0] wt_tdata = '0;
  logic         wt_tvalid = 1'b0;
  logic         wt_tlast = 1'b0;
  logic         wt_tready;
  logic [63:0]  feat_data = '0;
  logic         feat_valid = 1'b0;
  logic         feat_ready;
  logic [63:0]  res_data;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         cfg_irq;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  coastline_npu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .wt_tdata   (wt_tdata),
    .wt_tvalid  (wt_tvalid),
    .wt_tlast   (wt_tlast),
    .wt_tready  (wt_tready),
    .feat_data  (feat_data),
    .feat_valid (feat_valid),
    .feat_ready (feat_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cfg_irq    (cfg_irq),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  string test_name = "";
  string case_name = "";
  string override = "";                      // case named by +case
  int    error_count = 0;
  int    seed = 1;
  int    watchdog_cycles = 600000;
  longint cycle = 0;
  real   period_ns = 0.941;
  bit    junk_inputs = 1'b1;                 // drive noise on data lines while valid is low

  // CASE FILES
  logic [43:0]  setup_words [0:SETUP_WORDS-1];
  logic [128:0] case_weights [0:WEIGHT_WORDS-1];
  logic [63:0]  feature_beats [0:FEATURE_WORDS-1];
  logic [63:0]  result_beats [0:RESULT_WORDS-1];
  logic [31:0]  counts [0:7];
  int setup_count = 0;
  int case_weight_count = 0;
  int frame_steps = 1;
  int frame_count = 1;
  int packet_count = 0;
  int beats_per_step = 0;
  int features_per_frame = 0;
  int results_per_frame = 0;
  int packet_start [0:PACKETS-1];
  int packet_end [0:PACKETS-1];                // index after the packet's last beat
  int packet_half [0:PACKETS-1];
  int leading_end = 0;                         // beats that can load before START

  // REGISTER SHADOW
  logic [31:0] shadow_frame_steps = 32'd1;
  logic [31:0] shadow_layer_count = 32'd1;
  logic [31:0] shadow_irq_enable = IRQ_ENABLE_RESET;
  logic [31:0] shadow_table [0:31];

  // STREAM DRIVERS STATE
  logic [128:0] weight_beats [0:WEIGHT_WORDS-1];
  int weight_total = 0;
  int weight_limit = 0;
  int weight_sent = 0;
  int weight_gap = 0;
  int weight_restart_request = 0;
  int weight_restart_seen = 0;
  longint weight_last_cycle = 0;
  logic [31:0] weight_random = 32'h1234_5678;

  int feature_total = 0;
  int feature_limit = 0;
  int feature_sent = 0;
  int feature_gap = 0;
  int feature_restart_request = 0;
  int feature_restart_seen = 0;
  longint feature_last_cycle = 0;
  logic [31:0] feature_random = 32'h9abc_def1;

  int result_total = 0;
  int result_got = 0;
  int result_stop_at = NEVER;
  int result_gap = 0;                          // percent of cycles in a hold, in bursts
  bit result_hold = 1'b0;
  bit result_ready_level = 1'b1;
  int result_restart_request = 0;
  int result_restart_seen = 0;
  int result_mismatches = 0;
  longint result_last_cycle = 0;
  longint result_cycles [0:RESULT_WORDS-1];    // clk cycle at which each result beat was taken
  real result_last_time = 0.0;
  logic [31:0] result_random = 32'h2468_ace1;

  // CHECKER STATE
  int  compute_reset_edges = 0;
  int  compute_release_edges = NEVER;
  bit  compute_armed = 1'b0;
  int  cfg_reset_edges = 0;
  bit  cfg_armed = 1'b0;
  int  held_through_reset = 0;                // result rows held across the edges before a compute reset
  logic previous_cfg_ack = 1'b0;
  longint feature_blocked_from = 0;           // ring clear after CLEAR
  longint feature_blocked_until = 0;
  bit  entry0_write_open = 1'b0;              // ENTRY_CFG 0 write between raise and shadow update
  int  entry0_raise_features = 0;             // feature beats taken when ENTRY_CFG 0 was last raised
  int  clear_offered_cycles = 0;              // ring-clear cycles after a reset with entry 0 set and a beat offered
  bit  idle_window = 1'b0;
  logic result_held = 1'b0;
  logic [63:0] result_held_data = '0;
  real compute_effect_time = 0.0;             // clk edge at which the last compute reset took effect
  int  compute_effect_count = 0;
  int  cfg_ack_count = 0;                     // acknowledges outside a port reset
  int  irq_fall_seen = 0;
  int  irq_fall_edges = 0;                    // cfg_clk edges since that clk edge
  bit  irq_quiet = 1'b0;                      // cfg_irq must stay low
  string irq_quiet_reason = "";

  // FRAME TIMES
  real start_raise_time = 0.0;
  longint start_raise_cycle = 0;
  longint release_cycle = 0;

  // CLOCKS
  initial begin : compute_clock
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  localparam real CFG_HALF_NS = 5.0;

  // The register clock starts at a non-integer offset, so its edges sweep
  // across the clk phase during a run.
  initial begin : register_clock
    #3.217;
    forever begin
      #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // REPORTING
  task automatic fail(input string message);
    error_count = error_count + 1;
    $display("BENCH ERROR %s t=%0.3f ns clk cycle %0d: %s", test_name, $realtime, cycle, message);
    if (error_count >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $error("bench failed");
    end
    $finish;
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // WEIGHT DRIVER
  always @(posedge clk) begin : weight_driver
    int next;
    logic [31:0] state;
    next = weight_sent;
    if (weight_restart_seen != weight_restart_request) begin
      next = 0;
      weight_restart_seen <= weight_restart_request;
    end else if (wt_tvalid && wt_tready === 1'b1) begin
      next = next + 1;
      weight_last_cycle <= cycle;
    end
    weight_sent <= next;
    state = xorshift(weight_random);
    weight_random <= state;
    if (wt_tvalid && wt_tready !== 1'b1 && weight_restart_seen == weight_restart_request) begin
      wt_tvalid <= 1'b1;
    end else if (next < weight_limit && next < weight_total && (state % 100) >= weight_gap) begin
      wt_tvalid <= 1'b1;
      wt_tdata <= weight_beats[next][127:0];
      wt_tlast <= weight_beats[next][128];
    end else begin
      wt_tvalid <= 1'b0;
      wt_tdata <= junk_inputs ? {4{state ^ 32'h5a5a_0f0f}} : '0;
      wt_tlast <= junk_inputs ? state[7] : 1'b0;
    end
  end

  // FEATURE DRIVER
  always @(posedge clk) begin : feature_driver
    int next;
    logic [31:0] state;
    next = feature_sent;
    if (feature_restart_seen != feature_restart_request) begin
      next = 0;
      feature_restart_seen <= feature_restart_request;
    end else if (feat_valid && feat_ready === 1'b1) begin
      next = next + 1;
      feature_last_cycle <= cycle;
    end
    feature_sent <= next;
    state = xorshift(feature_random);
    feature_random <= state;
    if (feat_valid && feat_ready !== 1'b1 && feature_restart_seen == feature_restart_request) begin
      feat_valid <= 1'b1;
    end else if (next < feature_limit && next < feature_total && (state % 100) >= feature_gap) begin
      feat_valid <= 1'b1;
      feat_data <= feature_beats[next];
    end else begin
      feat_valid <= 1'b0;
      feat_data <= junk_inputs ? {state, ~state} : '0;
    end
  end

  // RESULT SINK
  always @(posedge clk) begin : result_sink
    int next;
    logic [31:0] state;
    next = result_got;
    if (result_restart_seen != result_restart_request) begin
      next = 0;
      result_restart_seen <= result_restart_request;
    end else if (compute_armed && res_valid === 1'b1 && res_ready) begin
      if (next >= result_total) begin
        fail($sformatf("result beat %0d of case %s is one too many (%0d expected), seen %h", next, case_name, result_total, res_data));
      end else if (res_data !== result_beats[next]) begin
        result_mismatches = result_mismatches + 1;
        fail($sformatf("case %s result beat %0d (frame %0d): expected %h, seen %h", case_name, next,
                       results_per_frame > 0 ? next / results_per_frame : 0, result_beats[next], res_data));
      end
      if (next < RESULT_WORDS) begin
        result_cycles[next] <= cycle;
      end
      next = next + 1;
      result_last_cycle <= cycle;
      result_last_time <= $realtime;
    end
    result_got <= next;
    state = xorshift(result_random);
    result_random <= state;
    if (next >= result_stop_at) begin
      res_ready <= 1'b0;
    end else if (result_gap > 0) begin
      // holds and releases last about ten cycles each, so rows pile up
      if ((state % 1000) < (result_hold ? 10 * (100 - result_gap) / 5 : 10 * result_gap / 5)) begin
        result_hold <= !result_hold;
        res_ready <= result_hold;
      end else begin
        res_ready <= !result_hold;
      end
    end else begin
      res_ready <= result_ready_level;
    end
  end

  // COMPUTE DOMAIN CHECKS
  always @(posedge clk) begin : compute_checks
    // A reset takes effect at the third edge after its pin falls, and an
    // output sampled here shows its value after the previous edge.
    if (!rst_n) begin
      compute_reset_edges <= compute_reset_edges + 1;
      compute_release_edges <= 0;
      if (compute_reset_edges >= 2) begin
        compute_armed <= 1'b1;
      end
      if (compute_reset_edges == 2) begin
        compute_effect_time <= $realtime;
        compute_effect_count <= compute_effect_count + 1;
      end
    end else begin
      compute_reset_edges <= 0;
      if (compute_release_edges < NEVER) begin
        compute_release_edges <= compute_release_edges + 1;
      end
    end

    if (compute_armed) begin
      assert (!$isunknown({wt_tready, feat_ready, res_valid, res_data, scan_out}))
        else fail($sformatf("unknown on an output: wt_tready %b feat_ready %b res_valid %b res_data %h scan_out %b",
                            wt_tready, feat_ready, res_valid, res_data, scan_out));
    end

    // readies low from the third edge of a reset
    if (!rst_n && compute_reset_edges >= 3) begin
      assert (wt_tready === 1'b0 && feat_ready === 1'b0 && res_valid === 1'b0)
        else fail($sformatf("rst_n low for %0d edges: wt_tready %b feat_ready %b res_valid %b",
                            compute_reset_edges, wt_tready, feat_ready, res_valid));
    end

    // ring clear after reset, which starts when the reset ends seven edges after rst_n rises
    if (rst_n && compute_release_edges < 7 + 256) begin
      assert (feat_ready === 1'b0)
        else fail($sformatf("feat_ready high %0d edges after rst_n rose, inside the reset and the 256-cycle ring clear",
                            compute_release_edges + 1));
    end

    if (rst_n && cycle >= feature_blocked_from && cycle < feature_blocked_until) begin
      assert (feat_ready === 1'b0) else fail("feat_ready high during the ring clear after CLEAR");
    end

    // no feature beat while ENTRY_CFG 0 has no ring groups
    if (compute_armed && !entry0_write_open && shadow_table[0][15:12] == 4'd0) begin
      assert (feat_ready === 1'b0)
        else fail($sformatf("feat_ready high with ENTRY_CFG 0 = %h, which has no ring groups", shadow_table[0]));
    end
    if (rst_n && compute_release_edges < 7 + 256 && feat_valid && shadow_table[0][15:12] != 4'd0) begin
      clear_offered_cycles <= clear_offered_cycles + 1;
    end

    // stopped engine between frames
    if (idle_window) begin
      assert (wt_tready === 1'b0 && feat_ready === 1'b0 && res_valid === 1'b0)
        else fail($sformatf("engine not stopped between frames: wt_tready %b feat_ready %b res_valid %b", wt_tready,
                            feat_ready, res_valid));
    end

    // result stream stability, also over the two edges before a reset takes effect
    if (result_held) begin
      assert (res_valid === 1'b1 && res_data === result_held_data)
        else fail($sformatf("result beat changed before res_ready: held %h, now res_valid %b res_data %h, rst_n low for %0d edges",
                            result_held_data, res_valid, res_data, rst_n ? 0 : compute_reset_edges));
      if (!rst_n) begin
        held_through_reset <= held_through_reset + 1;
      end
    end
    result_held <= compute_armed && (rst_n || compute_reset_edges < 2) && res_valid === 1'b1 && !res_ready;
    result_held_data <= res_data;

    // watchdog
    if (cycle >= longint'(watchdog_cycles)) begin
      fail($sformatf("watchdog: %0d clk cycles", cycle));
      finish_run();
    end
  end

  // REGISTER DOMAIN CHECKS
  always @(posedge cfg_clk) begin : register_checks
    if (!cfg_rst_n) begin
      cfg_reset_edges <= cfg_reset_edges + 1;
      if (cfg_reset_edges >= 2) begin
        cfg_armed <= 1'b1;
      end
    end else begin
      cfg_reset_edges <= 0;
    end

    if (cfg_armed) begin
      assert (!$isunknown({cfg_ack, cfg_irq, cfg_rdata}))
        else fail($sformatf("unknown on cfg_ack %b, cfg_irq %b or cfg_rdata %h", cfg_ack, cfg_irq, cfg_rdata));
    end

    if (!cfg_rst_n && cfg_reset_edges >= 3) begin
      assert (cfg_ack === 1'b0 && cfg_irq === 1'b0)
        else fail($sformatf("cfg_rst_n low for %0d edges: cfg_ack %b cfg_irq %b", cfg_reset_edges, cfg_ack, cfg_irq));
    end

    // cfg_irq low from the fourth cfg_clk edge after a compute reset takes
    // effect; the value sampled here is the one after the previous edge
    if (irq_fall_seen != compute_effect_count) begin
      irq_fall_seen <= compute_effect_count;
      irq_fall_edges <= ($realtime > compute_effect_time) ? 1 : 0;
    end else if (irq_fall_edges < 5) begin
      irq_fall_edges <= irq_fall_edges + 1;
      if (irq_fall_edges == 4 && cfg_armed) begin
        assert (cfg_irq === 1'b0)
          else fail($sformatf("cfg_irq %b after the fourth cfg_clk edge after a compute reset took effect at %0.3f ns",
                              cfg_irq, compute_effect_time));
      end
    end

    if (irq_quiet && cfg_rst_n) begin
      assert (cfg_irq === 1'b0) else fail($sformatf("cfg_irq high: %s", irq_quiet_reason));
    end

    // The port's outputs are undefined at power-on until its reset has acted.
    if (cfg_rst_n && cfg_armed) begin
      if (cfg_ack === 1'b1) begin
        cfg_ack_count <= cfg_ack_count + 1;
      end
      assert (!(previous_cfg_ack === 1'b1 && cfg_ack === 1'b1)) else fail("cfg_ack high for two cfg_clk cycles");
      assert (!(cfg_ack === 1'b1 && !cfg_req)) else fail("cfg_ack without a request");
    end
    previous_cfg_ack <= cfg_ack;
  end

  // REGISTER SHADOW
  function automatic logic [31:0] register_mask(input logic [11:0] address);
    if (address == ADDR_FRAME_STEPS) begin
      return 32'h0000_ffff;
    end
    if (address == ADDR_LAYER_COUNT) begin
      return 32'h0000_000f;
    end
    if (address == ADDR_IRQ_ENABLE) begin
      return 32'h0000_0003;
    end
    if (address >= ADDR_TABLE && address < ADDR_TABLE + 12'd32) begin
      case (address[1:0])
        2'd0: return 32'h077f_ffff;
        2'd1: return 32'h00ff_ffff;
        2'd2: return 32'h001f_ffff;
        default: return 32'h0;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic logic [31:0] expected_read(input logic [11:0] address);
    if (address == ADDR_ID) begin
      return ID_VALUE;
    end
    if (address == ADDR_FRAME_STEPS) begin
      return shadow_frame_steps;
    end
    if (address == ADDR_LAYER_COUNT) begin
      return shadow_layer_count;
    end
    if (address == ADDR_IRQ_ENABLE) begin
      return shadow_irq_enable;
    end
    if (address >= ADDR_TABLE && address < ADDR_TABLE + 12'd32) begin
      return shadow_table[5'(address - ADDR_TABLE)];
    end
    return 32'h0;
  endfunction

  task automatic shadow_reset();
    shadow_frame_steps = 32'd1;
    shadow_layer_count = 32'd1;
    shadow_irq_enable = IRQ_ENABLE_RESET;
    for (int i = 0; i < 32; i++) begin
      shadow_table[i] = 32'h0;
    end
  endtask

  // Mirror of a write that the engine accepts when it is not busy. A write
  // of IRQ_ENABLE is accepted while busy too.
  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data);
    if (address == ADDR_TABLE) begin
      entry0_write_open = 1'b0;
    end
    if (address == ADDR_IRQ_ENABLE) begin
      shadow_irq_enable = data & register_mask(address);
    end else if (address == ADDR_FRAME_STEPS) begin
      shadow_frame_steps = data & register_mask(address);
    end else if (address == ADDR_LAYER_COUNT) begin
      if (data[3:0] >= 4'd1 && data[3:0] <= 4'd8) begin
        shadow_layer_count = data & register_mask(address);
      end
    end else if (address >= ADDR_TABLE && address < ADDR_TABLE + 12'd32) begin
      if (!(address[1:0] == 2'd0 && data[2:0] >= 3'd5)) begin
        shadow_table[5'(address - ADDR_TABLE)] = data & register_mask(address);
      end
    end
  endtask

  // REGISTER PORT
  // The host drives on the falling cfg_clk edge and samples on the rising one.
  task automatic cfg_raise(input bit write, input logic [11:0] address, input logic [31:0] data);
    if (write && address == ADDR_TABLE) begin
      entry0_write_open = 1'b1;
      entry0_raise_features = feature_sent;
    end
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
  endtask

  task automatic cfg_drop();
    cfg_req = 1'b0;
    cfg_write = junk_inputs ? cycle[3] : 1'b0;
    cfg_addr = junk_inputs ? cycle[14:3] : '0;
    cfg_wdata = junk_inputs ? ~cycle[31:0] : '0;
  endtask

  task automatic cfg_wait_ack(output logic [31:0] data);
    int waited;
    waited = 0;
    data = 32'hdead_beef;
    while (1) begin
      @(posedge cfg_clk);
      if (cfg_ack === 1'b1) begin
        data = cfg_rdata;
        break;
      end
      waited = waited + 1;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("no cfg_ack within %0d cfg_clk cycles for %s of 0x%03h", CFG_TIMEOUT,
                       cfg_write ? "write" : "read", cfg_addr));
        finish_run();
      end
    end
  endtask

  task automatic cfg_finish(input bit write, input logic [11:0] address, output logic [31:0] data);
    cfg_wait_ack(data);
    if (write && data !== 32'h0) begin
      fail($sformatf("cfg_rdata %h in the ack cycle of a write to 0x%03h, expected 0", data, address));
    end
    @(negedge cfg_clk);
    cfg_drop();
  endtask

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data_in,
                            output logic [31:0] data_out);
    @(negedge cfg_clk);
    cfg_raise(write, address, data_in);
    cfg_finish(write, address, data_out);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'h0, data);
  endtask

  // Write that the engine must accept, mirrored in the shadow.
  task automatic reg_set(input logic [11:0] address, input logic [31:0] data);
    reg_write(address, data);
    shadow_write(address, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: read 0x%03h expected %h, seen %h", what, address, expected, data));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
    if (status[31:7] !== '0) begin
      fail($sformatf("STATUS unimplemented bits set: %h", status));
    end
  endtask

  task automatic check_registers(input string what);
    reg_expect(ADDR_ID, ID_VALUE, what);
    reg_expect(ADDR_CTRL, 32'h0, what);
    reg_expect(ADDR_FRAME_STEPS, shadow_frame_steps, what);
    reg_expect(ADDR_LAYER_COUNT, shadow_layer_count, what);
    reg_expect(ADDR_IRQ_ENABLE, shadow_irq_enable, what);
    for (int i = 0; i < 32; i++) begin
      reg_expect(ADDR_TABLE + 12'(i), shadow_table[i], what);
    end
  endtask

  // CLOCK HELPERS
  task automatic clk_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic cfg_cycles(input int n);
    repeat (n) @(posedge cfg_clk);
  endtask

  // CASE LOADING
  task automatic load_case(input string name);
    int tlast_count;
    string folder;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 8; i++) begin
      counts[i] = 32'hffff_ffff;
    end
    $readmemh({folder, "counts.memh"}, counts);
    for (int i = 0; i < 8; i++) begin
      if (counts[i] === 32'hffff_ffff || $isunknown(counts[i])) begin
        fail($sformatf("case %s: counts.memh missing or short (word %0d)", name, i));
        finish_run();
      end
    end
    if (counts[0] > SETUP_WORDS || counts[1] > WEIGHT_WORDS || counts[2] > FEATURE_WORDS ||
        counts[3] > RESULT_WORDS || counts[7] > PACKETS || counts[1] == 0 || counts[4] == 0 ||
        counts[6] == 0 || counts[7] == 0) begin
      fail($sformatf("case %s: counts out of the bench's range: %p", name, counts));
      finish_run();
    end
    // a short file leaves the fill pattern in place
    if (counts[0] > 0) begin
      setup_words[counts[0] - 1] = {SHORT_FILE, SHORT_FILE}[43:0];
    end
    case_weights[counts[1] - 1] = {1'b0, SHORT_FILE, SHORT_FILE};
    if (counts[2] > 0) begin
      feature_beats[counts[2] - 1] = SHORT_FILE;
    end
    if (counts[3] > 0) begin
      result_beats[counts[3] - 1] = SHORT_FILE;
    end
    if (counts[0] > 0) begin
      $readmemh({folder, "setup.memh"}, setup_words, 0, counts[0] - 1);
    end
    $readmemh({folder, "weights.memh"}, case_weights, 0, counts[1] - 1);
    if (counts[2] > 0) begin
      $readmemh({folder, "features.memh"}, feature_beats, 0, counts[2] - 1);
    end
    if (counts[3] > 0) begin
      $readmemh({folder, "results.memh"}, result_beats, 0, counts[3] - 1);
    end
    if ((counts[0] > 0 && setup_words[counts[0] - 1] === {SHORT_FILE, SHORT_FILE}[43:0]) ||
        case_weights[counts[1] - 1] === {1'b0, SHORT_FILE, SHORT_FILE} ||
        (counts[2] > 0 && feature_beats[counts[2] - 1] === SHORT_FILE) ||
        (counts[3] > 0 && result_beats[counts[3] - 1] === SHORT_FILE)) begin
      fail($sformatf("case %s: a case file is shorter than counts.memh says", name));
      finish_run();
    end

    setup_count = counts[0];
    case_weight_count = counts[1];
    frame_steps = counts[4];
    frame_count = counts[6];
    features_per_frame = counts[2] / frame_count;
    beats_per_step = features_per_frame / frame_steps;
    results_per_frame = counts[3] / frame_count;
    if (beats_per_step * frame_steps * frame_count != counts[2] || results_per_frame * frame_count != counts[3]) begin
      fail($sformatf("case %s: features %0d or results %0d do not split into %0d frames of %0d steps",
                     name, counts[2], counts[3], frame_count, frame_steps));
      finish_run();
    end

    // packets
    tlast_count = 0;
    packet_start[0] = 0;
    for (int i = 0; i < case_weight_count; i++) begin
      if (case_weights[i][128]) begin
        if (tlast_count < PACKETS) begin
          packet_end[tlast_count] = i + 1;
          packet_half[tlast_count] = int'(case_weights[packet_start[tlast_count]][0]);
          if (tlast_count + 1 < PACKETS) begin
            packet_start[tlast_count + 1] = i + 1;
          end
        end
        tlast_count = tlast_count + 1;
      end
    end
    packet_count = tlast_count;
    if (tlast_count != counts[7] || !case_weights[case_weight_count - 1][128]) begin
      fail($sformatf("case %s: %0d packets in weights.memh, counts.memh says %0d", name, tlast_count, counts[7]));
      finish_run();
    end
    leading_end = packet_end[0];
    if (packet_count > 1 && packet_half[1] != packet_half[0]) begin
      leading_end = packet_end[1];
    end
    $display("case %s: %0d setup writes, %0d weight beats in %0d packets, %0d frames of %0d steps, %0d feature beats per step, %0d results per frame",
             name, setup_count, case_weight_count, packet_count, frame_count, frame_steps, beats_per_step, results_per_frame);
  endtask

  // STREAM CONTROL
  // Driver state changes on the falling clk edge; the drivers act on the next rising one.
  task automatic streams_load(input int feature_allowed);
    @(negedge clk);
    for (int i = 0; i < case_weight_count; i++) begin
      weight_beats[i] = case_weights[i];
    end
    weight_total = case_weight_count;
    weight_limit = case_weight_count;
    feature_total = counts[2];
    feature_limit = feature_allowed;
    result_total = counts[3];
    result_stop_at = NEVER;
    weight_restart_request = weight_restart_request + 1;
    feature_restart_request = feature_restart_request + 1;
    result_restart_request = result_restart_request + 1;
    @(posedge clk);
  endtask

  task automatic wait_preload();
    int waited;
    waited = 0;
    while (feature_sent < beats_per_step || weight_sent < leading_end) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 100000) begin
        fail($sformatf("preload: %0d of %0d feature beats and %0d of %0d weight beats taken",
                       feature_sent, beats_per_step, weight_sent, leading_end));
        finish_run();
      end
    end
  endtask

  // SETUP
  function automatic bit entry0_word(input int index);
    return setup_words[index][43:32] == ADDR_TABLE || setup_words[index][43:32] == ADDR_TABLE + 12'd1;
  endfunction

  // Entry 0's ENTRY_CFG and ENTRY_RING decide where feature beats land, so
  // after a compute reset they are written first. ENTRY_RING goes ahead of
  // ENTRY_CFG: feat_ready stays low while ENTRY_CFG 0 has no ring groups, so
  // beats offered since the reset can land only once the region is set,
  // however long the register port takes against the ring clear.
  task automatic apply_setup_entry0();
    for (int i = 0; i < setup_count; i++) begin
      if (setup_words[i][43:32] == ADDR_TABLE + 12'd1) begin
        reg_set(setup_words[i][43:32], setup_words[i][31:0]);
      end
    end
    for (int i = 0; i < setup_count; i++) begin
      if (setup_words[i][43:32] == ADDR_TABLE) begin
        reg_set(setup_words[i][43:32], setup_words[i][31:0]);
      end
    end
  endtask

  task automatic apply_setup_rest();
    for (int i = 0; i < setup_count; i++) begin
      if (!entry0_word(i)) begin
        reg_set(setup_words[i][43:32], setup_words[i][31:0]);
      end
    end
  endtask

  task automatic apply_setup();
    for (int i = 0; i < setup_count; i++) begin
      reg_set(setup_words[i][43:32], setup_words[i][31:0]);
    end
  endtask

  // FRAMES
  task automatic start_frame();
    logic [31:0] data;
    @(negedge cfg_clk);
    cfg_raise(1'b1, ADDR_CTRL, CTRL_START);
    start_raise_time = $realtime;
    start_raise_cycle = cycle;
    cfg_wait_ack(data);
    if (data !== 32'h0) begin
      fail($sformatf("cfg_rdata %h in the ack of the START write", data));
    end
    @(negedge cfg_clk);
    cfg_drop();
  endtask

  task automatic wait_frame_irq(input int frame);
    int waited;
    int frame_end;
    frame_end = (frame + 1) * results_per_frame;
    waited = 0;
    while (cfg_irq !== 1'b1) begin
      @(posedge cfg_clk);
      waited = waited + 1;
      if (waited > FRAME_TIMEOUT / 10) begin
        fail($sformatf("frame %0d of case %s: no cfg_irq, %0d of %0d results, %0d of %0d features, %0d of %0d weight beats",
                       frame, case_name, result_got, frame_end, feature_sent, feature_total, weight_sent, weight_total));
        finish_run();
      end
    end
    if (result_got != frame_end) begin
      fail($sformatf("frame %0d of case %s: cfg_irq rose with %0d results taken, expected %0d", frame, case_name,
                     result_got, frame_end));
    end
  endtask

  // Checks STATUS and STEP_COUNT at the end of a frame, then clears done.
  task automatic complete_frame(input int frame, input logic [31:0] expected_errors);
    logic [31:0] status;
    read_status(status);
    if (status[BUSY] !== 1'b0 || status[DONE] !== 1'b1 || status[CLEARING] !== 1'b0 ||
        status[STREAM_ERROR:TABLE_ERROR] !== expected_errors[STREAM_ERROR:TABLE_ERROR]) begin
      fail($sformatf("frame %0d: STATUS %h after cfg_irq, expected done, not busy, errors %b", frame, status,
                     expected_errors[STREAM_ERROR:TABLE_ERROR]));
    end
    reg_expect(ADDR_STEP_COUNT, 32'(frame_steps), $sformatf("STEP_COUNT after frame %0d", frame));
    clear_done();
    read_status(status);
    if (status[DONE] !== 1'b0 || status[BUSY] !== 1'b0) begin
      fail($sformatf("frame %0d: STATUS %h after clearing done", frame, status));
    end
  endtask

  task automatic finish_frame(input int frame, input logic [31:0] expected_errors);
    wait_frame_irq(frame);
    complete_frame(frame, expected_errors);
  endtask

  // W1C of done; cfg_irq must be low by the second cfg_clk cycle after the ack.
  task automatic clear_done();
    logic [31:0] data;
    @(negedge cfg_clk);
    cfg_raise(1'b1, ADDR_STATUS, 32'h1 << DONE);
    cfg_wait_ack(data);
    @(negedge cfg_clk);
    cfg_drop();
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    if (cfg_irq !== 1'b0) begin
      fail("cfg_irq still high two cfg_clk cycles after the ack of the write that cleared STATUS.done");
    end
  endtask

  // The halves of the packets sent ahead of START must be reported full.
  task automatic wait_leading_halves();
    logic [31:0] status;
    logic [1:0] expected;
    longint start;
    expected = '0;
    expected[packet_half[0]] = 1'b1;
    if (leading_end != packet_end[0]) begin
      expected[packet_half[1]] = 1'b1;
    end
    start = cycle;
    status = '0;
    while ((status[HALF1_FULL:HALF0_FULL] & expected) != expected) begin
      read_status(status);
      if (cycle - start > 20000) begin
        fail($sformatf("STATUS %h after the leading packets, expected half bits %b", status, expected));
        break;
      end
    end
  endtask

  task automatic run_frames(input int first, input int last);
    for (int frame = first; frame <= last; frame++) begin
      if (frame == 0) begin
        wait_preload();
        wait_leading_halves();
      end
      start_frame();
      finish_frame(frame, 32'h0);
    end
  endtask

  task automatic check_case_end();
    logic [31:0] status;
    clk_cycles(200);
    if (result_got != result_total) begin
      fail($sformatf("case %s: %0d of %0d result beats", case_name, result_got, result_total));
    end
    if (feature_sent != feature_total) begin
      fail($sformatf("case %s: %0d of %0d feature beats taken", case_name, feature_sent, feature_total));
    end
    if (weight_sent != weight_total) begin
      fail($sformatf("case %s: %0d of %0d weight beats taken", case_name, weight_sent, weight_total));
    end
    read_status(status);
    if (status[4:0] !== 5'b0) begin
      fail($sformatf("case %s: STATUS %h at the end, expected idle with no errors", case_name, status));
    end
    $display("case %s: %0d result beats checked", case_name, result_got);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    apply_setup();
    streams_load(NEVER);
    run_frames(0, frame_count - 1);
    check_case_end();
  endtask

  // RESETS
  // Both pins fall before the first clock edges, so the reset synchronizers
  // see a falling edge even in four states. The design's own assertions are
  // off until the compute reset has taken effect at the third edge, because
  // their reset input is unknown before it in four states.
  // The first test of the reset_config and reset_compute runs gets its own
  // order of release, and reset_power_on its own order of assertion, because
  // only the first power-on of a run starts from the port's power-up state.
  task automatic power_on_reset(input string name);
    $assertoff(0, dut);
    #0.1;
    rst_n = 1'b0;
    if (name != "reset_power_on") begin
      cfg_rst_n = 1'b0;
    end
    shadow_reset();
    clk_cycles(3);
    $asserton(0, dut);
    case (name)
      "reset_config": power_on_compute_early();
      "reset_compute": power_on_port_late();
      "reset_power_on": power_on_port_after();
      default: begin
        cfg_cycles(3);
        clk_cycles(8);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
      end
    endcase
  endtask

  // rst_n rises before the port reset has taken effect, so the register file
  // may take the power-up state of the request flop as an access. The host
  // then asserts rst_n again once the port reset has taken effect.
  task automatic power_on_compute_early();
    @(negedge clk);
    rst_n = 1'b1;
    cfg_cycles(3);
    if (compute_release_edges < 8) begin
      fail($sformatf("bench: rst_n rose %0d clk edges before the port reset took effect, expected 8 or more",
                     compute_release_edges));
    end
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    clk_cycles(10);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_cycles(2);
    power_on_first_access("power-on with rst_n released early and asserted again");
  endtask

  // rst_n rises once the port reset has taken effect, and cfg_rst_n rises later.
  task automatic power_on_port_late();
    cfg_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_cycles(6);
    power_on_first_access("power-on with cfg_rst_n released after rst_n");
  endtask

  // cfg_rst_n falls four cfg_clk cycles after rst_n, and the port stays in its
  // power-up state until then. rst_n rises just after the third cfg_clk edge
  // after that, the earliest the power-on rule allows, and cfg_rst_n is
  // released by test_reset_power_on.
  task automatic power_on_port_after();
    if (cfg_armed) begin
      fail("bench: reset_power_on is not the first test of its run, so the port has left its power-up state");
    end
    cfg_cycles(4);
    #3.3;
    cfg_rst_n = 1'b0;
    cfg_cycles(3);
    #0.1;
    rst_n = 1'b1;
  endtask

  // A read raised with the cfg_rst_n release gets one cfg_ack, then every
  // register holds its reset value. The streams stay idle, since the errors
  // test that follows in its run expects them as after power-on.
  task automatic test_reset_power_on();
    logic [31:0] data;
    logic [31:0] status;
    int acks;
    string what;
    what = "power-on with cfg_rst_n asserted after rst_n";
    @(negedge cfg_clk);
    irq_quiet_reason = what;
    irq_quiet = 1'b1;
    acks = cfg_ack_count;
    cfg_rst_n = 1'b1;
    cfg_raise(1'b0, ADDR_IRQ_ENABLE, 32'h0);
    cfg_finish(1'b0, ADDR_IRQ_ENABLE, data);
    cfg_cycles(6);
    if (cfg_ack_count - acks != 1) begin
      fail($sformatf("%s: %0d cfg_ack for the read raised with the cfg_rst_n release, expected one", what,
                     cfg_ack_count - acks));
    end
    if (data !== IRQ_ENABLE_RESET) begin
      fail($sformatf("%s: read of IRQ_ENABLE raised with the cfg_rst_n release returned %h, expected %h", what, data,
                     IRQ_ENABLE_RESET));
    end
    check_registers(what);
    wait_clearing_done();
    read_status(status);
    if (status !== 32'h0 || cfg_irq !== 1'b0) begin
      fail($sformatf("%s: STATUS %h and cfg_irq %b, expected 0", what, status, cfg_irq));
    end
    quiet_irq(1'b0, "");
  endtask

  // A read raised with the cfg_rst_n release, then every register
  task automatic power_on_first_access(input string what);
    logic [31:0] data;
    logic [31:0] status;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_raise(1'b0, ADDR_IRQ_ENABLE, 32'h0);
    cfg_finish(1'b0, ADDR_IRQ_ENABLE, data);
    if (data !== IRQ_ENABLE_RESET) begin
      fail($sformatf("%s: read of IRQ_ENABLE raised with the cfg_rst_n release returned %h, expected %h", what, data,
                     IRQ_ENABLE_RESET));
    end
    check_registers(what);
    read_status(status);
    if (status !== 32'h0 || cfg_irq !== 1'b0) begin
      fail($sformatf("%s: STATUS %h and cfg_irq %b, expected 0", what, status, cfg_irq));
    end
  endtask

  // Compute reset in mid-run. Streams keep offering beats while it lasts.
  // Release comes just after a rising edge at which the drivers restart with
  // beat 0 of each stream, and the register access is raised at the same
  // time, so all three are presented in the first clk cycle after release.
  // A read must return first_data, a write of first_data must read back.
  task automatic compute_reset(input int low_cycles, input bit first_write, input logic [11:0] first_address,
                               input logic [31:0] first_data);
    logic [31:0] data;
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    clk_cycles(low_cycles);
    shadow_reset();
    @(negedge clk);
    weight_limit = weight_total;
    feature_limit = feature_total;
    result_stop_at = NEVER;
    weight_restart_request = weight_restart_request + 1;
    feature_restart_request = feature_restart_request + 1;
    result_restart_request = result_restart_request + 1;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    release_cycle = cycle;
    if (!(wt_tvalid && feat_valid && wt_tdata === weight_beats[0][127:0] && feat_data === feature_beats[0])) begin
      fail("bench: stream drivers did not present beat 0 at reset release");
    end
    cfg_raise(first_write, first_address, first_write ? first_data : 32'h0);
    cfg_finish(first_write, first_address, data);
    if (first_write) begin
      shadow_write(first_address, first_data);
      reg_expect(first_address, expected_read(first_address), "write raised with rst_n release");
    end else if (data !== first_data) begin
      fail($sformatf("read of 0x%03h raised with rst_n release: expected reset value %h, seen %h", first_address,
                     first_data, data));
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    real full_load_start;
    real full_load_end;
    real idle_start;
    real idle_end;
    real narrow_start;
    real narrow_end;
    longint load_cycles;
    real weights_per_lane_cycle;
    logic [31:0] status;
    int kept_half;
    junk_inputs = 1'b0;

    load_case("sustained");
    apply_setup();
    streams_load(NEVER);
    wait_preload();
    // The window opens in the clk cycle that raises the START request, about
    // 25 cycles before its ack, so the figure counts the whole handshake.
    start_frame();
    full_load_start = start_raise_time;
    finish_frame(0, 32'h0);
    full_load_end = result_last_time;
    load_cycles = result_last_cycle - start_raise_cycle + 1;
    weights_per_lane_cycle = real'(counts[5]) * real'(frame_steps) / (real'(LANES) * real'(load_cycles));
    $display("sustained frame: %0d clk cycles from the START request to the last result beat", load_cycles);
    if (frame_count > 1) begin
      run_frames(1, frame_count - 1);
    end
    check_case_end();
    read_status(status);
    kept_half = packet_half[0];
    if (status[HALF0_FULL + kept_half] !== 1'b1) begin
      fail($sformatf("STATUS %h after the sustained frame, expected half %0d still full (keep_weights)", status,
                     kept_half));
    end

    // idle window, engine stopped
    clk_cycles(100);
    idle_start = $realtime;
    idle_window = 1'b1;
    clk_cycles(2000);
    idle_window = 1'b0;
    idle_end = $realtime;

    // narrow layers after CLEAR
    clear_engine();
    load_case("narrow");
    move_to_half(kept_half, 1 - kept_half);
    apply_setup();
    streams_load(NEVER);
    wait_preload();
    start_frame();
    narrow_start = start_raise_time;
    finish_frame(0, 32'h0);
    narrow_end = result_last_time;
    if (frame_count > 1) begin
      run_frames(1, frame_count - 1);
    end
    check_case_end();

    $display("FIGURE weights_per_lane_cycle %0.3f", weights_per_lane_cycle);
    $display("FIGURE full_load_start_ns %0.3f", full_load_start);
    $display("FIGURE full_load_end_ns %0.3f", full_load_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    $display("FIGURE narrow_start_ns %0.3f", narrow_start);
    $display("FIGURE narrow_end_ns %0.3f", narrow_end);
    if (weights_per_lane_cycle < 3.8) begin
      fail($sformatf("weights_per_lane_cycle %0.3f below 3.8", weights_per_lane_cycle));
    end
  endtask

  // HELD LAYER RATE
  // Held layers with one to four value rows per position, measured as the
  // workload run measures the sustained case.
  localparam real RATE_GOAL = 3.8;

  task automatic held_layer_rate(input string name, output real rate, output longint window_cycles);
    load_case(name);
    apply_setup();
    streams_load(NEVER);

    // The stream counts still hold the case before until the drivers have taken the
    // restart, and the preload would then pass at once with the packet not yet in.
    while (weight_restart_seen != weight_restart_request || feature_restart_seen != feature_restart_request) begin
      @(posedge clk);
    end
    wait_preload();
    start_frame();
    finish_frame(0, 32'h0);
    window_cycles = result_last_cycle - start_raise_cycle + 1;
    rate = real'(counts[5]) * real'(frame_steps) / (real'(LANES) * real'(window_cycles));
    $display("case %s: %0d clk cycles from the START request to the last result beat", name, window_cycles);
    check_case_end();
  endtask

  task automatic test_one_row();
    real rate;
    longint window_cycles;
    held_layer_rate(override_case("one_row"), rate, window_cycles);
    $display("FIGURE weights_per_lane_cycle_one_row %0.3f", rate);
    if (rate < RATE_GOAL) begin
      fail($sformatf("weights_per_lane_cycle_one_row %0.3f below %0.1f", rate, RATE_GOAL));
    end
  endtask

  // Three and four value rows per position, a layer that mixes one to four,
  // then one ring group at one value row per position
  task automatic test_value_rows();
    string names [3] = '{"three_rows", "four_rows", "row_mix"};
    real rate;
    longint window_cycles;
    foreach (names[i]) begin
      if (i > 0) begin
        fresh_engine();
      end
      held_layer_rate(names[i], rate, window_cycles);
      $display("case %s: %0.3f weights per lane-cycle", names[i], rate);
      if (rate < RATE_GOAL) begin
        fail($sformatf("case %s: %0.3f weights per lane-cycle, below %0.1f", names[i], rate, RATE_GOAL));
      end
    end
    fresh_engine();
    one_group_rate();
  endtask

  // ONE RING GROUP
  // The allowance covers the START handshake and the frame's tail, measured
  // on one_row. Its steps of 96 value rows end 97 cycles apart, and its 48
  // steps took 4,681 cycles at 0.941 ns and 4,683 at 0.833 ns, which leaves
  // 25 and 27. The smaller is taken so that idle cycles are never understated.
  localparam int FRAME_ALLOWANCE = 25;
  localparam int ONE_GROUP_IDLE_LIMIT = 4;

  task automatic one_group_rate();
    real rate;
    real idle_per_step;
    longint window_cycles;
    int positions;
    int step_issues;
    held_layer_rate("one_group", rate, window_cycles);
    positions = int'(case_weights[packet_start[0]][15:8]) + 1;
    step_issues = packet_value_rows(0, 0, positions);
    if (step_issues != positions) begin
      fail($sformatf("bench: case one_group has %0d value rows for %0d positions, one each expected", step_issues,
                     positions));
    end
    idle_per_step = real'(window_cycles - longint'(step_issues) * frame_steps - FRAME_ALLOWANCE) / real'(frame_steps);
    $display("case one_group: %0.3f weights per lane-cycle, %0.2f idle issue cycles per step of %0d issues", rate,
             idle_per_step, step_issues);
    if (idle_per_step > ONE_GROUP_IDLE_LIMIT) begin
      fail($sformatf("case one_group: %0.2f idle issue cycles per step, above %0d", idle_per_step,
                     ONE_GROUP_IDLE_LIMIT));
    end
  endtask

  // A half held with keep_weights stays full until reset, so the next case's
  // packets and entries for that half are moved to the other one.
  task automatic move_to_half(input int from, input int to);
    for (int p = 0; p < packet_count; p++) begin
      if (packet_half[p] == from) begin
        case_weights[packet_start[p]][0] = 1'(to);
        packet_half[p] = to;
      end
    end
    for (int i = 0; i < setup_count; i++) begin
      if (setup_words[i][43:32] >= ADDR_TABLE && setup_words[i][43:32] < ADDR_TABLE + 12'd32 &&
          setup_words[i][33:32] == 2'd0 && setup_words[i][6] == 1'(from)) begin
        setup_words[i][6] = 1'(to);
      end
    end
    leading_end = packet_end[0];
    if (packet_count > 1 && packet_half[1] != packet_half[0]) begin
      leading_end = packet_end[1];
    end
  endtask

  // Each case starts from zero ring history and hidden state.
  // The clear is performed after the request is sampled at cfg_clk edge n+1
  // and before its ack, and the fill takes 256 cycles from then, so feat_ready
  // is low from the ack until at least 256 cycles after edge n+1.
  task automatic clear_request();
    logic [31:0] data;
    longint sampled_cycle;
    @(negedge cfg_clk);
    cfg_raise(1'b1, ADDR_CTRL, CTRL_CLEAR);
    @(posedge cfg_clk);
    sampled_cycle = cycle;
    cfg_finish(1'b1, ADDR_CTRL, data);
    feature_blocked_from = cycle;
    feature_blocked_until = sampled_cycle + 256;
  endtask

  task automatic clear_engine();
    logic [31:0] status;
    clear_request();
    read_status(status);
    if (status[CLEARING] !== 1'b1) begin
      fail($sformatf("STATUS %h just after CLEAR, expected clearing", status));
    end
    wait_clearing_done();
  endtask

  task automatic wait_clearing_done();
    logic [31:0] status;
    longint start;
    start = cycle;
    status = 32'h1 << CLEARING;
    while (status[CLEARING] !== 1'b0) begin
      read_status(status);
      if (cycle - start > 20000) begin
        fail($sformatf("STATUS.clearing still set %0d clk cycles after the clear", cycle - start));
        finish_run();
      end
    end
  endtask

  // RESET OF THE COMPUTE DOMAIN
  // The reload case streams weights while results leave, so it gives the
  // mid-traffic reset. The chain case has two frames, so it gives the reset
  // with the engine stopped between frames.
  task automatic test_reset_compute();
    int waited;
    load_case("reload");
    apply_setup();
    streams_load(NEVER);
    wait_preload();

    // Error interrupt pending at the reset. The frame is too short for these
    // writes once it runs, so they come before START.
    irq_write(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR, 1'b0, "IRQ_ENABLE 3 before the frame");
    irq_write(ADDR_LAYER_COUNT, 32'd0, 1'b1, "LAYER_COUNT 0 before the frame");
    start_frame();

    // mid-traffic: all three streams moved within the last 64 cycles
    waited = 0;
    while (!(cycle - weight_last_cycle < 64 && cycle - feature_last_cycle < 64 && cycle - result_last_cycle < 64 &&
             result_got > 0 && weight_sent < weight_total && feature_sent < feature_total)) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > FRAME_TIMEOUT || result_got >= results_per_frame) begin
        fail("reset_compute: never saw weights, features and results moving together");
        finish_run();
      end
    end
    hold_result_row();
    if (cycle - weight_last_cycle >= 64 || cycle - feature_last_cycle >= 64) begin
      fail("reset_compute: weights or features stopped while a result row was held for the reset");
    end
    $display("compute reset in mid-traffic at result %0d, feature %0d, weight beat %0d", result_got, feature_sent,
             weight_sent);
    if (cfg_irq !== 1'b1) begin
      fail("cfg_irq low before the mid-traffic compute reset, with table_error and IRQ_ENABLE.error set");
    end
    compute_reset(12, 1'b0, ADDR_IRQ_ENABLE, IRQ_ENABLE_RESET);
    if (held_through_reset < 2) begin
      fail($sformatf("bench: the held result row was checked at %0d of the two edges before the reset took effect",
                     held_through_reset));
    end
    replay_after_reset(1'b0);

    // stopped between the two frames of the chain case
    clear_engine();
    load_case("chain");
    apply_setup();
    streams_load(features_per_frame);
    run_frames(0, 0);
    clk_cycles(300);
    $display("compute reset with the engine stopped between frames");
    compute_reset(12, 1'b1, ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
    replay_after_reset(1'b1);

    // done left set, then a compute reset with a read raised inside it
    reset_with_done_pending();
    reset_with_enable_pending();
    check_spare_after_reset();
    check_readies_before_reset();
    if (clear_offered_cycles == 0) begin
      fail("bench: no ring clear after a reset ran with ENTRY_CFG 0 set and a feature beat offered");
    end
    $display("ring clear after a reset with ENTRY_CFG 0 set and a feature beat offered: %0d cycles", clear_offered_cycles);
  endtask

  // The sink stops taking rows until a row waits on the result stream.
  task automatic hold_result_row();
    int waited;
    @(negedge clk);
    result_stop_at = result_got;
    waited = 0;
    while (!(res_valid === 1'b1 && res_ready === 1'b0)) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > FRAME_TIMEOUT) begin
        fail("reset_compute: no result row waited with res_ready low");
        finish_run();
      end
    end
  endtask

  // READIES BEFORE A COMPUTE RESET
  // The reset takes effect at the third clk edge after rst_n falls, so at the
  // two edges before it the readies still follow the traffic. The same burst
  // of beats is offered from the same stopped state, once without a reset to
  // record the readies and then with rst_n falling after a different edge.
  localparam int BURST_EDGES = 16;
  localparam int RESET_EDGES = 4;
  logic [1:0] reference_readies [0:BURST_EDGES-1];
  logic [1:0] burst_readies [0:BURST_EDGES-1];

  task automatic streams_stop();
    @(negedge clk);
    weight_limit = 0;
    feature_limit = 0;
    result_stop_at = NEVER;
    weight_restart_request = weight_restart_request + 1;
    feature_restart_request = feature_restart_request + 1;
    result_restart_request = result_restart_request + 1;
    @(posedge clk);
  endtask

  // Edge k of the burst is the k+1th rising edge after the drivers restart,
  // and burst_readies[k] holds {wt_tready, feat_ready} after it.
  task automatic ready_burst(input int reset_edge);
    streams_stop();
    reset_between_cases();
    apply_setup_entry0();
    clk_cycles(100);
    @(negedge clk);
    weight_limit = weight_total;
    feature_limit = feature_total;
    weight_restart_request = weight_restart_request + 1;
    feature_restart_request = feature_restart_request + 1;
    for (int k = 0; k < BURST_EDGES; k++) begin
      @(posedge clk);
      if (k == reset_edge) begin
        #0.3;
        rst_n = 1'b0;
      end
      @(negedge clk);
      burst_readies[k] = {wt_tready, feat_ready};
    end
    if (reset_edge >= 0) begin
      shadow_reset();
      rst_n = 1'b1;
      wait_clearing_done();
    end
  endtask

  task automatic check_readies_before_reset();
    bit [1:0] seen_high;
    load_case("sustained");
    ready_burst(-1);
    for (int k = 0; k < BURST_EDGES; k++) begin
      reference_readies[k] = burst_readies[k];
    end
    seen_high = '0;
    for (int fall = 1; fall <= RESET_EDGES; fall++) begin
      ready_burst(fall);
      for (int edge_index = 1; edge_index <= 2; edge_index++) begin
        if (burst_readies[fall + edge_index] !== reference_readies[fall + edge_index]) begin
          fail($sformatf("edge %0d after rst_n fell: {wt_tready, feat_ready} %b, %b in the same burst without reset",
                         edge_index, burst_readies[fall + edge_index], reference_readies[fall + edge_index]));
        end
        seen_high = seen_high | reference_readies[fall + edge_index];
      end
      if (burst_readies[fall + 3] !== 2'b00) begin
        fail($sformatf("third edge after rst_n fell: {wt_tready, feat_ready} %b", burst_readies[fall + 3]));
      end
    end
    if (seen_high != 2'b11) begin
      fail($sformatf("bench: the bursts never had both readies high before a reset took effect (%b)", seen_high));
    end
    streams_stop();
  endtask

  // With ENTRY_CFG 0 written and ENTRY_RING 0 left at its reset value, the
  // feature port takes exactly one step of beats after a compute reset.
  task automatic check_spare_after_reset();
    for (int i = 0; i < setup_count; i++) begin
      if (setup_words[i][43:32] == ADDR_TABLE) begin
        reg_set(ADDR_TABLE, setup_words[i][31:0]);
      end
    end
    @(negedge clk);
    feature_limit = 3 * beats_per_step;
    feature_restart_request = feature_restart_request + 1;
    clk_cycles(1000);
    if (feature_sent != beats_per_step || feat_ready !== 1'b0) begin
      fail($sformatf("after a compute reset: %0d feature beats taken with feat_ready %b, expected one step of %0d",
                     feature_sent, feat_ready, beats_per_step));
    end
  endtask

  task automatic reset_with_done_pending();
    logic [31:0] data;
    logic [31:0] status;
    int waited;
    start_frame();
    waited = 0;
    while (cfg_irq !== 1'b1) begin
      @(posedge cfg_clk);
      waited = waited + 1;
      if (waited > FRAME_TIMEOUT / 10) begin
        fail($sformatf("last frame of case %s: no cfg_irq", case_name));
        finish_run();
      end
    end
    if (result_got != result_total) begin
      fail($sformatf("case %s: cfg_irq rose with %0d of %0d results", case_name, result_got, result_total));
    end
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    @(negedge cfg_clk);
    cfg_raise(1'b0, ADDR_FRAME_STEPS, 32'h0);
    repeat (8) begin
      @(posedge cfg_clk);
      if (cfg_ack === 1'b1) begin
        fail("cfg_ack for a read raised while rst_n is low");
      end
    end
    if (cfg_irq !== 1'b0) begin
      fail("cfg_irq still high eight cfg_clk cycles into a compute reset");
    end
    shadow_reset();
    @(negedge clk);
    rst_n = 1'b1;
    cfg_finish(1'b0, ADDR_FRAME_STEPS, data);
    if (data !== 32'd1) begin
      fail($sformatf("read raised during compute reset: FRAME_STEPS expected reset value 1, seen %h", data));
    end
    wait_clearing_done();
    read_status(status);
    if (status[4:0] !== 5'b0) begin
      fail($sformatf("STATUS %h after a compute reset with done pending", status));
    end
    reg_expect(ADDR_IRQ_ENABLE, IRQ_ENABLE_RESET, "IRQ_ENABLE after a compute reset with cfg_irq high");
  endtask

  // A write of IRQ_ENABLE = 0x2 meets a compute reset, with cfg_irq high
  // from table_error. The engine performs the write about 3 ns after cfg_clk
  // edge n+1, the first rising edge after the raise. A reset that falls more
  // than 4 ns before that edge, or before the raise, must leave 0x2, and one
  // that falls more than 4 ns after it must undo the write and leave 0x1.
  // Within 4 ns of the edge either value is right.
  localparam int PENDING_STEPS = 9;
  localparam real PERFORM_MARGIN_NS = 4.0;
  localparam int PERFORMED_AFTER = 0;
  localparam int EITHER = 1;
  localparam int UNDONE = 2;

  // rst_n fall after the raise, in ns
  function automatic real pending_offset(input int step);
    case (step)
      0: return -4.7;
      1: return 0.3;
      2: return 2.3;
      3: return 5.3;
      4: return 8.3;
      5: return 10.3;
      6: return 15.3;
      7: return 25.3;
      default: return 35.3;
    endcase
  endfunction

  task automatic reset_with_enable_pending();
    logic [31:0] data;
    logic [31:0] status;
    real raise_time;
    real fall_time;
    real from_edge;
    int acks_before;
    int window;
    int window_count [0:2];
    string what;
    window_count = '{0, 0, 0};
    for (int step = 0; step < PENDING_STEPS; step++) begin
      irq_write(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR, 1'b0, "IRQ_ENABLE before a pending write");
      irq_write(ADDR_LAYER_COUNT, 32'd0, 1'b1, "LAYER_COUNT 0 before a pending write");
      @(negedge cfg_clk);
      fork
        begin : reset_side
          #(2.0 * CFG_HALF_NS + pending_offset(step));
          fall_time = $realtime;
          rst_n = 1'b0;
          clk_cycles(12);
          shadow_reset();
          @(negedge clk);
          rst_n = 1'b1;
        end
        begin : host_side
          @(negedge cfg_clk);
          raise_time = $realtime;
          acks_before = cfg_ack_count;
          cfg_raise(1'b1, ADDR_IRQ_ENABLE, IRQ_ERROR);
          cfg_wait_ack(data);
          if (data !== 32'h0) begin
            fail($sformatf("cfg_rdata %h in the ack of the IRQ_ENABLE write that met rst_n", data));
          end
          @(negedge cfg_clk);
          cfg_drop();
        end
      join

      // edge n+1 and the outcome it allows
      from_edge = fall_time - (raise_time + CFG_HALF_NS);
      what = $sformatf("IRQ_ENABLE write, rst_n fell %0.1f ns from its raise and %0.1f ns from cfg_clk edge n+1",
                       fall_time - raise_time, from_edge);
      if (fall_time <= raise_time || from_edge < -PERFORM_MARGIN_NS) begin
        window = PERFORMED_AFTER;
      end else if (from_edge > PERFORM_MARGIN_NS) begin
        window = UNDONE;
      end else begin
        window = EITHER;
      end
      window_count[window] = window_count[window] + 1;

      // a second acknowledge would come within a few cycles of the reset
      repeat (8) @(negedge cfg_clk);
      if (cfg_ack_count - acks_before != 1) begin
        fail($sformatf("%s: %0d cfg_ack seen, expected exactly one", what, cfg_ack_count - acks_before));
      end

      wait_clearing_done();
      reg_read(ADDR_IRQ_ENABLE, data);
      if (window == PERFORMED_AFTER) begin
        shadow_write(ADDR_IRQ_ENABLE, IRQ_ERROR);
      end
      if (window == EITHER) begin
        if (data === IRQ_ERROR) begin
          $display("%s: IRQ_ENABLE reads %h, performed after the reset", what, data);
          shadow_write(ADDR_IRQ_ENABLE, data);
        end else if (data === IRQ_ENABLE_RESET) begin
          $display("%s: IRQ_ENABLE reads %h, undone by the reset", what, data);
        end else begin
          fail($sformatf("%s: IRQ_ENABLE reads %h, expected %h or %h", what, data, IRQ_ERROR, IRQ_ENABLE_RESET));
        end
      end else if (data !== shadow_irq_enable && window == UNDONE) begin
        fail($sformatf("%s: IRQ_ENABLE reads %h, expected %h (undone by the reset)", what, data, shadow_irq_enable));
      end else if (data !== shadow_irq_enable) begin
        fail($sformatf("%s: IRQ_ENABLE reads %h, expected %h (performed after the reset)", what, data,
                       shadow_irq_enable));
      end

      read_status(status);
      if (status[4:0] !== 5'b0) begin
        fail($sformatf("STATUS %h after a compute reset with an IRQ_ENABLE write pending", status));
      end
      if (cfg_irq !== 1'b0) begin
        fail("cfg_irq high after a compute reset with an IRQ_ENABLE write pending, no source set");
      end
    end

    if (window_count[PERFORMED_AFTER] < 2 || window_count[EITHER] == 0 || window_count[UNDONE] == 0) begin
      fail($sformatf("bench: the IRQ_ENABLE sweep had %0d, %0d and %0d resets before, around and after edge n+1",
                     window_count[PERFORMED_AFTER], window_count[EITHER], window_count[UNDONE]));
    end
    check_registers("after the IRQ_ENABLE writes that met a compute reset");
  endtask

  // After compute_reset: reset values, then the case from the start, all
  // frames or all but the last.
  task automatic replay_after_reset(input bit hold_last);
    logic [31:0] status;
    apply_setup_entry0();
    $display("entry 0 configured %0d clk cycles after reset release", cycle - release_cycle);
    if (entry0_raise_features != 0) begin
      fail("bench: a feature beat was taken before ENTRY_CFG 0 was written after the reset, so the replay is void");
    end
    reg_expect(ADDR_STEP_COUNT, 32'h0, "STEP_COUNT after compute reset");
    reg_expect(ADDR_TABLE + 12'd2, 32'h0, "ENTRY_QUANT 0 after compute reset");
    reg_expect(ADDR_FRAME_STEPS, shadow_frame_steps, "FRAME_STEPS after compute reset");
    reg_expect(ADDR_LAYER_COUNT, shadow_layer_count, "LAYER_COUNT after compute reset");
    reg_expect(ADDR_IRQ_ENABLE, shadow_irq_enable, "IRQ_ENABLE after compute reset");
    read_status(status);
    if (status[3:0] !== 4'b0) begin
      fail($sformatf("STATUS %h after compute reset, expected not busy, not done, no errors", status));
    end
    apply_setup_rest();
    if (hold_last) begin
      run_frames(0, frame_count - 2);
    end else begin
      run_frames(0, frame_count - 1);
      check_case_end();
    end
  endtask

  // RESET OF THE REGISTER DOMAIN
  // The access is abandoned when cfg_rst_n falls, and a new one is raised
  // together with the release. A read must return the shadow value, a write
  // must read back.
  task automatic cfg_reset_during_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                         input int phase, input bit next_write, input logic [11:0] next_address,
                                         input logic [31:0] next_data);
    logic [31:0] seen;
    @(negedge cfg_clk);
    cfg_raise(write, address, data);
    repeat (phase) begin
      @(posedge cfg_clk);
      if (cfg_ack === 1'b1) begin
        fail($sformatf("bench: access to 0x%03h acknowledged within %0d cycles, before cfg_rst_n", address, phase));
      end
    end
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_drop();
    cfg_cycles(6);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_raise(next_write, next_address, next_write ? next_data : 32'h0);
    cfg_finish(next_write, next_address, seen);
    if (next_write) begin
      shadow_write(next_address, next_data);
      reg_expect(next_address, expected_read(next_address), "write raised with cfg_rst_n release");
    end else if (seen !== expected_read(next_address)) begin
      fail($sformatf("read of 0x%03h raised with cfg_rst_n release: expected %h, seen %h", next_address,
                     expected_read(next_address), seen));
    end
  endtask

  task automatic test_reset_config();
    int half;
    int waited;
    load_case("chain");
    half = setup_count / 2;
    for (int i = 0; i < half; i++) begin
      reg_set(setup_words[i][43:32], setup_words[i][31:0]);
    end
    cfg_reset_during_access(1'b1, setup_words[half][43:32], setup_words[half][31:0], 1, 1'b0, setup_words[0][43:32],
                            32'h0);
    for (int i = half; i < setup_count; i++) begin
      reg_set(setup_words[i][43:32], setup_words[i][31:0]);
    end
    streams_load(NEVER);
    wait_preload();
    reg_set(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
    start_frame();
    waited = 0;
    while (result_got < (results_per_frame + 2) / 3 || result_got == 0) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > FRAME_TIMEOUT) begin
        fail("reset_config: results never started");
        finish_run();
      end
    end
    $display("register reset in mid-traffic at result %0d", result_got);
    cfg_reset_during_access(1'b0, ADDR_STATUS, 32'h0, 2, 1'b0, ADDR_IRQ_ENABLE, 32'h0);
    wait_frame_irq(0);

    // cfg_irq holds over the two edges before the reset takes effect, drops,
    // and follows done again after the reset
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    for (int edge_index = 1; edge_index <= 2; edge_index++) begin
      @(posedge cfg_clk);
      #0.1;
      if (cfg_irq !== 1'b1) begin
        fail($sformatf("cfg_irq low after edge %0d of a register reset with STATUS.done set", edge_index));
      end
    end
    cfg_cycles(3);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    waited = 0;
    while (cfg_irq !== 1'b1) begin
      @(posedge cfg_clk);
      waited = waited + 1;
      if (waited > 8) begin
        fail("cfg_irq not back high eight cfg_clk cycles after cfg_rst_n rose with STATUS.done set");
        break;
      end
    end
    complete_frame(0, 32'h0);

    // error level carried over a register reset, IRQ_ENABLE written with the release
    irq_write(ADDR_LAYER_COUNT, 32'd0, 1'b1, "LAYER_COUNT 0 with IRQ_ENABLE.error set");
    cfg_reset_during_access(1'b0, ADDR_IRQ_ENABLE, 32'h0, 3, 1'b1, ADDR_IRQ_ENABLE, IRQ_ERROR);
    wait_irq(8, "cfg_irq after a register reset with table_error and IRQ_ENABLE.error set");
    expect_errors(2'b01, "table_error after a register reset");
    irq_write(ADDR_STATUS, 32'h1 << TABLE_ERROR, 1'b0, "W1C of table_error after a register reset");
    irq_write(ADDR_IRQ_ENABLE, IRQ_DONE, 1'b0, "IRQ_ENABLE back to done");
    if (frame_count > 1) begin
      run_frames(1, frame_count - 1);
    end
    check_case_end();

    // register reset in mid-request
    irq_write(ADDR_LAYER_COUNT, 32'd0, 1'b0, "LAYER_COUNT 0 before the register reset sweep");
    request_meets_reset(1'b0);
    irq_write(ADDR_STATUS, 32'h1 << TABLE_ERROR, 1'b0, "W1C of table_error after the register reset sweep");
  endtask

  // A write of IRQ_ENABLE = 0x3 meets cfg_rst_n, alone or with rst_n falling
  // at the same time. Offsets are from cfg_clk edge n+1, the first rising
  // edge after the raise, which takes the request unless the port reset has
  // taken effect there (a fall 20 ns or more before it). The cfg_ack is due
  // at edge n+4 and is given only if the pins fall after edge n+2. No offset
  // lies within 1 ns of a cfg_clk edge.
  localparam int MEET_STEPS = 8;
  localparam int MEET_WINDOW = 16;           // cfg_clk cycles watched for cfg_ack

  // pin fall after edge n+1, in ns
  function automatic real meet_offset(input int step);
    case (step)
      0: return -25.3;
      1: return -15.3;
      2: return -5.7;
      3: return 2.3;
      4: return 8.3;
      5: return 12.3;
      6: return 22.3;
      default: return 35.3;
    endcase
  endfunction

  // With cfg_rst_n alone, table_error is set and IRQ_ENABLE is 0x1 on entry,
  // so a write that is performed raises cfg_irq. With both resets the
  // compute reset clears everything, and release_order picks the release:
  // together, port first or compute first. The outcome is 0 for a request
  // not taken, 1 for one taken without cfg_ack and 2 for one acknowledged.
  task automatic meet_reset_step(input bit both, input real offset_ns, input int release_order, output int outcome);
    logic [31:0] data;
    logic [31:0] expected;
    real raise_time;
    real fall_time;
    real from_edge;
    int acks;
    bit effect;
    bit taken;
    bit acked;
    string pins;
    string what;
    acks = 0;
    effect = 1'b0;
    pins = "cfg_rst_n";
    if (both) begin
      pins = "both resets";
    end
    @(negedge cfg_clk);
    fork
      begin : reset_side
        #(7.0 * CFG_HALF_NS + offset_ns);
        fall_time = $realtime;
        cfg_rst_n = 1'b0;
        if (both) begin
          rst_n = 1'b0;
        end
        cfg_cycles(3);
        effect = 1'b1;
      end
      begin : host_side
        repeat (3) @(negedge cfg_clk);
        raise_time = $realtime;
        cfg_raise(1'b1, ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
        do begin
          @(posedge cfg_clk);
        end while (cfg_ack !== 1'b1 && !effect);
        @(negedge cfg_clk);
        cfg_drop();
      end
      begin : ack_counter
        repeat (MEET_WINDOW) begin
          @(posedge cfg_clk);
          if (cfg_ack === 1'b1) begin
            acks = acks + 1;
          end
        end
      end
    join

    from_edge = fall_time - (raise_time + CFG_HALF_NS);
    taken = from_edge > -20.0;
    acked = from_edge > 10.0;
    outcome = acked ? 2 : (taken ? 1 : 0);
    what = $sformatf("IRQ_ENABLE write, %s fell %0.2f ns from cfg_clk edge n+1", pins, from_edge);
    if (acks != (acked ? 1 : 0)) begin
      fail($sformatf("%s: %0d cfg_ack seen, expected %0d", what, acks, acked ? 1 : 0));
    end

    // release, and a read in the first cycle after it
    cfg_cycles(2);
    if (both) begin
      shadow_reset();
      case (release_order)
        0: begin
          @(negedge cfg_clk);
          rst_n = 1'b1;
          cfg_rst_n = 1'b1;
        end
        1: begin
          @(negedge cfg_clk);
          cfg_rst_n = 1'b1;
          cfg_cycles(2);
          @(negedge clk);
          rst_n = 1'b1;
          @(negedge cfg_clk);
        end
        default: begin
          @(negedge clk);
          rst_n = 1'b1;
          cfg_cycles(2);
          @(negedge cfg_clk);
          cfg_rst_n = 1'b1;
        end
      endcase
    end else begin
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      if (taken) begin
        shadow_write(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
      end
    end
    cfg_raise(1'b0, ADDR_IRQ_ENABLE, 32'h0);
    cfg_finish(1'b0, ADDR_IRQ_ENABLE, data);
    expected = shadow_irq_enable;
    if (data !== expected) begin
      fail($sformatf("%s: IRQ_ENABLE reads %h after the reset, expected %h", what, data, expected));
    end
    if (cfg_irq !== 1'(!both && taken)) begin
      fail($sformatf("%s: cfg_irq %b at the first cfg_ack after the reset, expected %b", what, cfg_irq,
                     !both && taken));
    end
    if (!both && taken) begin
      irq_write(ADDR_IRQ_ENABLE, IRQ_DONE, 1'b0, "IRQ_ENABLE back to done in the register reset sweep");
    end
  endtask

  task automatic request_meets_reset(input bit both);
    int outcome;
    int outcome_count [0:2];                 // not taken, taken without cfg_ack, acknowledged
    string pins;
    outcome_count = '{0, 0, 0};
    pins = "cfg_rst_n";
    if (both) begin
      pins = "both resets";
    end
    for (int step = 0; step < MEET_STEPS; step++) begin
      meet_reset_step(both, meet_offset(step), step % 3, outcome);
      outcome_count[outcome] += 1;
    end

    $display("%s in mid-request: %0d requests not taken, %0d taken without cfg_ack, %0d acknowledged", pins,
             outcome_count[0], outcome_count[1], outcome_count[2]);
    if (outcome_count[0] == 0 || outcome_count[1] == 0 || outcome_count[2] == 0) begin
      fail($sformatf("bench: the reset sweep had %0d requests not taken, %0d taken without cfg_ack and %0d acknowledged",
                     outcome_count[0], outcome_count[1], outcome_count[2]));
    end
    if (both) begin
      wait_clearing_done();
    end
    check_registers({"after the IRQ_ENABLE writes that met ", pins});
  endtask

  // RESET OF BOTH DOMAINS
  // The reload case is reset in mid-traffic with both pins falling together
  // and cfg_rst_n released first, the chain case between its two frames with
  // rst_n released first. Each case is replayed after its reset. Then the
  // IRQ_ENABLE write meets both resets.
  task automatic test_reset_both();
    int waited;
    load_case("reload");
    apply_setup();
    streams_load(NEVER);
    wait_preload();
    start_frame();
    waited = 0;
    while (!(cycle - weight_last_cycle < 64 && cycle - feature_last_cycle < 64 && cycle - result_last_cycle < 64 &&
             result_got > 0 && weight_sent < weight_total && feature_sent < feature_total)) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > FRAME_TIMEOUT || result_got >= results_per_frame) begin
        fail("reset_both: never saw weights, features and results moving together");
        finish_run();
      end
    end
    $display("both resets in mid-traffic at result %0d, feature %0d, weight beat %0d", result_got, feature_sent,
             weight_sent);
    both_reset(1'b1, 1'b0, ADDR_FRAME_STEPS, 32'd1);
    replay_after_reset(1'b0);

    clear_engine();
    load_case("chain");
    apply_setup();
    streams_load(features_per_frame);
    run_frames(0, 0);
    clk_cycles(300);
    $display("both resets with the engine stopped between frames, rst_n released first");
    both_reset(1'b0, 1'b1, ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
    replay_after_reset(1'b0);

    request_meets_reset(1'b1);
  endtask

  // Both pins fall together and stay low until both resets have taken effect.
  // With port_first, cfg_rst_n rises first with the access raised at once,
  // and the access must wait for rst_n. Otherwise rst_n rises first, the
  // weight stream must move while cfg_rst_n is still low, and the access is
  // raised with the cfg_rst_n release. Streams restart with beat 0 at the
  // rst_n release, as in compute_reset.
  task automatic both_reset(input bit port_first, input bit first_write, input logic [11:0] first_address,
                            input logic [31:0] first_data);
    logic [31:0] data;
    int waited;
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_cycles(4);
    shadow_reset();
    if (port_first) begin
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      cfg_raise(first_write, first_address, first_write ? first_data : 32'h0);
      repeat (12) begin
        @(posedge cfg_clk);
        if (cfg_ack === 1'b1) begin
          fail("cfg_ack for an access raised with the cfg_rst_n release while rst_n is still low");
        end
      end
    end
    @(negedge clk);
    weight_limit = weight_total;
    feature_limit = feature_total;
    result_stop_at = NEVER;
    weight_restart_request = weight_restart_request + 1;
    feature_restart_request = feature_restart_request + 1;
    result_restart_request = result_restart_request + 1;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    release_cycle = cycle;
    if (!port_first) begin
      waited = 0;
      while (weight_sent == 0) begin
        @(posedge clk);
        waited = waited + 1;
        if (waited > 200) begin
          fail("no weight beat taken in 200 clk cycles after rst_n rose, with cfg_rst_n still low");
          break;
        end
      end
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      cfg_raise(first_write, first_address, first_write ? first_data : 32'h0);
    end
    cfg_finish(first_write, first_address, data);
    if (first_write) begin
      shadow_write(first_address, first_data);
      reg_expect(first_address, expected_read(first_address), "write raised with the later reset release");
    end else if (data !== first_data) begin
      fail($sformatf("read of 0x%03h raised with a reset release: expected reset value %h, seen %h", first_address,
                     first_data, data));
    end
  endtask

  // RESET EDGES NEAR cfg_clk EDGES
  // Each reset pin changes within 1 ns of a cfg_clk edge, never on it, while a
  // register request is in flight. Offsets count from the edge named in each
  // sweep, and edge n+1 samples the request raised half a cycle before it.
  localparam int EDGE_STEPS = 10;

  int edge_either [0:1];                     // rst_n falls around edge n+1 with the access performed before, after
  int edge_undone = 0;                       // rst_n falls more than 4 ns after edge n+1

  function automatic real edge_offset(input int step);
    case (step)
      0: return -1.0;
      1: return -0.75;
      2: return -0.5;
      3: return -0.25;
      4: return -0.05;
      5: return 0.05;
      6: return 0.25;
      7: return 0.5;
      8: return 0.75;
      default: return 1.0;
    endcase
  endfunction

  function automatic string access_name(input bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  // Waits for the cfg_ack of the raised access and gives the cycle after n
  // in which cfg_ack was high.
  task automatic edge_wait_ack(output logic [31:0] data, output int ack_cycle);
    ack_cycle = 0;
    do begin
      @(posedge cfg_clk);
      ack_cycle = ack_cycle + 1;
      if (ack_cycle > CFG_TIMEOUT) begin
        fail($sformatf("no cfg_ack within %0d cfg_clk cycles for the %s of 0x%03h", CFG_TIMEOUT,
                       access_name(cfg_write), cfg_addr));
        finish_run();
      end
    end while (cfg_ack !== 1'b1);
    data = cfg_rdata;
    ack_cycle = ack_cycle - 1;
    @(negedge cfg_clk);
    cfg_drop();
  endtask

  // rst_n falls from_edge ns after edge n+1 while an access to FRAME_STEPS is
  // in flight. FRAME_STEPS holds a value of the step's own and ack_rdata holds
  // 0, so a read returns that value if performed before the reset, 1 if
  // performed after it, and 0 if stale.
  task automatic compute_fall_step(input bit write, input real from_edge, input int step);
    logic [31:0] data;
    logic [31:0] stored;
    logic [31:0] value;
    int acks;
    int ack_cycle;
    int window;
    string what;
    stored = 32'h0000_0700 + 32'(step);
    value = 32'h0000_0a00 + 32'(step);
    reg_set(ADDR_FRAME_STEPS, stored);
    @(negedge cfg_clk);
    acks = cfg_ack_count;
    fork
      begin : reset_side
        #(CFG_HALF_NS + from_edge);
        rst_n = 1'b0;
        clk_cycles(12);
        shadow_reset();
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin : host_side
        cfg_raise(write, ADDR_FRAME_STEPS, write ? value : 32'h0);
        edge_wait_ack(data, ack_cycle);
      end
    join
    repeat (8) @(negedge cfg_clk);

    what = $sformatf("%s of FRAME_STEPS, rst_n fell %0.2f ns from cfg_clk edge n+1", access_name(write), from_edge);
    if (cfg_ack_count - acks != 1) begin
      fail($sformatf("%s: %0d cfg_ack seen, expected exactly one", what, cfg_ack_count - acks));
    end
    window = (from_edge > PERFORM_MARGIN_NS) ? UNDONE : EITHER;
    edge_undone += (window == UNDONE) ? 1 : 0;
    if (window == UNDONE && ack_cycle != 4) begin
      fail($sformatf("%s: cfg_ack in cfg_clk cycle n+%0d, expected n+4 as for a request performed before the reset",
                     what, ack_cycle));
    end
    if (write) begin
      if (data !== 32'h0) begin
        fail($sformatf("%s: cfg_rdata %h in the ack cycle, expected 0", what, data));
      end
      reg_read(ADDR_FRAME_STEPS, data);
      if (window == EITHER && data === value) begin
        edge_either[1] += 1;
        shadow_write(ADDR_FRAME_STEPS, value);
      end else if (data === 32'h1) begin
        edge_either[0] += (window == EITHER) ? 1 : 0;
      end else if (window == EITHER) begin
        fail($sformatf("%s: FRAME_STEPS reads %h, expected 1 or %h", what, data, value));
      end else begin
        fail($sformatf("%s: FRAME_STEPS reads %h, expected 1 (undone by the reset)", what, data));
      end
    end else begin
      if (data === stored) begin
        edge_either[0] += (window == EITHER) ? 1 : 0;
      end else if (window == EITHER && data === 32'h1) begin
        edge_either[1] += 1;
      end else if (window == EITHER) begin
        fail($sformatf("%s: the read returned %h, expected %h (read before the reset) or 1 (read after it)", what, data,
                       stored));
      end else begin
        fail($sformatf("%s: the read returned %h, expected %h (read before the reset)", what, data, stored));
      end
      reg_expect(ADDR_FRAME_STEPS, 32'h1, what);
    end
  endtask

  // rst_n rises from_edge ns after edge n+1, and the access was raised while
  // rst_n was low, so it is performed after the reset against the reset values.
  task automatic compute_rise_step(input bit write, input real from_edge, input int step);
    logic [31:0] data;
    logic [31:0] value;
    int acks;
    int ack_cycle;
    string what;
    value = 32'h0000_0b00 + 32'(step);
    reg_set(ADDR_FRAME_STEPS, 32'h0000_0700 + 32'(step));
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    cfg_cycles(1);
    shadow_reset();
    @(negedge cfg_clk);
    acks = cfg_ack_count;
    fork
      begin : reset_side
        #(CFG_HALF_NS + from_edge);
        rst_n = 1'b1;
      end
      begin : host_side
        cfg_raise(write, ADDR_FRAME_STEPS, write ? value : 32'h0);
        edge_wait_ack(data, ack_cycle);
      end
    join
    repeat (8) @(negedge cfg_clk);

    what = $sformatf("%s of FRAME_STEPS raised in reset, rst_n rose %0.2f ns from cfg_clk edge n+1",
                     access_name(write), from_edge);
    if (cfg_ack_count - acks != 1) begin
      fail($sformatf("%s: %0d cfg_ack seen, expected exactly one", what, cfg_ack_count - acks));
    end
    if (write) begin
      if (data !== 32'h0) begin
        fail($sformatf("%s: cfg_rdata %h in the ack cycle, expected 0", what, data));
      end
      shadow_write(ADDR_FRAME_STEPS, value);
      reg_expect(ADDR_FRAME_STEPS, value, what);
    end else if (data !== 32'h1) begin
      fail($sformatf("%s: the read returned %h, expected the reset value 1", what, data));
    end
  endtask

  // cfg_rst_n rises offset ns from a rising cfg_clk edge, and an access is
  // raised at the next falling edge. The interrupt level is high throughout,
  // so cfg_irq must be high by the cfg_ack. Before a read, ack_rdata is loaded
  // with the ID, which a stale read would return.
  task automatic port_rise_step(input bit write, input real offset, input int step);
    logic [31:0] data;
    logic [31:0] value;
    logic level;
    int acks;
    string what;
    value = 32'h0000_0c00 + 32'(step);
    if (!write) begin
      reg_expect(ADDR_ID, ID_VALUE, "ID before a port reset");
    end
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_cycles(4);
    @(negedge cfg_clk);
    #(CFG_HALF_NS + offset);
    cfg_rst_n = 1'b1;
    @(negedge cfg_clk);
    acks = cfg_ack_count;
    cfg_raise(write, ADDR_FRAME_STEPS, write ? value : 32'h0);
    cfg_wait_ack(data);
    level = cfg_irq;
    @(negedge cfg_clk);
    cfg_drop();
    repeat (8) @(negedge cfg_clk);

    what = $sformatf("%s of FRAME_STEPS after cfg_rst_n rose %0.2f ns from a cfg_clk edge", access_name(write),
                     offset);
    if (cfg_ack_count - acks != 1) begin
      fail($sformatf("%s: %0d cfg_ack seen, expected exactly one", what, cfg_ack_count - acks));
    end
    if (level !== 1'b1) begin
      fail($sformatf("%s: cfg_irq %b in the ack cycle, with the interrupt level high", what, level));
    end
    if (write) begin
      if (data !== 32'h0) begin
        fail($sformatf("%s: cfg_rdata %h in the ack cycle, expected 0", what, data));
      end
      shadow_write(ADDR_FRAME_STEPS, value);
      reg_expect(ADDR_FRAME_STEPS, value, what);
    end else if (data !== shadow_frame_steps) begin
      fail($sformatf("%s: the read returned %h, expected %h", what, data, shadow_frame_steps));
    end
  endtask

  // rst_n falls around edges n+1, n+2 and n+4, and rises around edge n+1.
  // cfg_rst_n falls around edge n-1, where the port stops taking the request,
  // and around edge n+2, where it stops giving the cfg_ack, then rises
  // around an edge with an access right after it.
  task automatic test_reset_edges();
    int outcome;
    int meet_count [0:2];
    meet_count = '{0, 0, 0};
    edge_either[0] = 0;
    edge_either[1] = 0;
    edge_undone = 0;

    // compute reset
    for (int step = 0; step < EDGE_STEPS; step++) begin
      compute_fall_step(step % 2 == 0, edge_offset(step), step);
      compute_fall_step(step % 2 == 1, 2.0 * CFG_HALF_NS + edge_offset(step), step);
      compute_fall_step(step % 2 == 0, 6.0 * CFG_HALF_NS + edge_offset(step), step);
    end
    $display("rst_n falling within 1 ns of edges n+1, n+2 and n+4: around edge n+1 %0d performed before the reset and %0d after, %0d undone",
             edge_either[0], edge_either[1], edge_undone);
    for (int step = 0; step < EDGE_STEPS; step++) begin
      compute_rise_step(step % 2 == 0, edge_offset(step), step);
    end
    wait_clearing_done();

    // port reset
    irq_write(ADDR_LAYER_COUNT, 32'd0, 1'b0, "LAYER_COUNT 0 before the port reset edges");
    for (int step = 0; step < EDGE_STEPS; step++) begin
      meet_reset_step(1'b0, edge_offset(step) - 4.0 * CFG_HALF_NS, 0, outcome);
      meet_count[outcome] += 1;
      meet_reset_step(1'b0, edge_offset(step) + 2.0 * CFG_HALF_NS, 0, outcome);
      meet_count[outcome] += 1;
    end
    $display("cfg_rst_n falling within 1 ns of edges n-1 and n+2: %0d requests not taken, %0d taken without cfg_ack, %0d acknowledged",
             meet_count[0], meet_count[1], meet_count[2]);
    if (meet_count[0] != EDGE_STEPS / 2 || meet_count[1] != EDGE_STEPS || meet_count[2] != EDGE_STEPS / 2) begin
      fail("bench: the port reset edges did not fall on both sides of edges n-1 and n+2");
    end
    irq_write(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR, 1'b1, "IRQ_ENABLE 3 before the port release edges");
    for (int step = 0; step < EDGE_STEPS; step++) begin
      port_rise_step(step % 2 == 0, edge_offset(step), step);
    end
    irq_write(ADDR_STATUS, 32'h1 << TABLE_ERROR, 1'b0, "W1C of table_error after the reset edges");
    check_registers("after the reset edges");
  endtask

  // STOPPED ENGINE
  task automatic test_stopped(input string name);
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] steps_value;
    logic [31:0] layers_value;
    logic [31:0] saved_steps;
    logic [31:0] saved_layers;
    int first_result;
    int waited;
    load_case(name);
    if (frame_count < 2 || results_per_frame < 1) begin
      fail($sformatf("stopped: case %s needs two frames with results", name));
      finish_run();
    end

    // ID and reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    check_registers("reset values");
    apply_setup();
    check_registers("after setup");

    // frame 0, then the engine stops with no features of frame 1 offered
    streams_load(features_per_frame);
    run_frames(0, 0);
    clk_cycles(300);

    // two writes back to back, a write then a read
    steps_value = shadow_frame_steps ^ 32'h0000_5a00;
    layers_value = (shadow_layer_count == 32'd8) ? 32'd7 : shadow_layer_count + 32'd1;
    saved_steps = shadow_frame_steps;
    saved_layers = shadow_layer_count;
    reg_set(ADDR_FRAME_STEPS, steps_value);
    reg_set(ADDR_LAYER_COUNT, layers_value);
    reg_expect(ADDR_LAYER_COUNT, layers_value, "LAYER_COUNT written while stopped");
    reg_expect(ADDR_FRAME_STEPS, steps_value, "FRAME_STEPS written while stopped");
    reg_set(ADDR_FRAME_STEPS, saved_steps);
    reg_set(ADDR_LAYER_COUNT, saved_layers);
    reg_expect(ADDR_FRAME_STEPS, saved_steps, "FRAME_STEPS restored while stopped");
    reg_expect(ADDR_LAYER_COUNT, saved_layers, "LAYER_COUNT restored while stopped");
    clk_cycles(300);

    // features of frame 1 arrive while stopped
    @(negedge clk);
    feature_limit = feature_total;
    waited = 0;
    while (feature_sent < features_per_frame + beats_per_step) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 20000) begin
        fail($sformatf("features offered while stopped: %0d of %0d taken", feature_sent - features_per_frame,
                       beats_per_step));
        finish_run();
      end
    end

    // frame 1 with its last results held across the frame end
    first_result = results_per_frame;
    @(negedge clk);
    result_stop_at = first_result + ((results_per_frame > 2) ? results_per_frame - 2 : 0);
    start_frame();
    waited = 0;
    while (result_got < result_stop_at) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > FRAME_TIMEOUT) begin
        fail("stopped: results before the hold never arrived");
        finish_run();
      end
    end
    clk_cycles(3000);
    if (cfg_irq !== 1'b0) begin
      fail("cfg_irq high while result rows are held by res_ready");
    end
    if (res_valid !== 1'b1) begin
      fail("res_valid low while the last result rows of the frame are held");
    end
    read_status(status);
    if (status[BUSY] !== 1'b1 || status[DONE] !== 1'b0) begin
      fail($sformatf("STATUS %h while result rows are held, expected busy and not done", status));
    end
    @(negedge clk);
    result_stop_at = NEVER;
    finish_frame(1, 32'h0);
    if (frame_count > 2) begin
      run_frames(2, frame_count - 1);
    end
    check_case_end();
    check_registers("at the end");
  endtask

  // ERRORS
  task automatic test_errors();
    logic [31:0] status;
    logic [31:0] data;
    int early_end;
    int late_end;
    int total;
    int entry;
    int last_beat;
    logic [31:0] saved_entry;
    logic [11:0] unmapped [0:6];
    load_case("chain");
    apply_setup();

    // unmapped addresses
    unmapped[0] = 12'h007;
    unmapped[1] = 12'h0ff;
    unmapped[2] = 12'h103;
    unmapped[3] = 12'h120;
    unmapped[4] = 12'h121;
    unmapped[5] = 12'h800;
    unmapped[6] = 12'hfff;
    for (int i = 0; i < 7; i++) begin
      reg_write(unmapped[i], 32'hffff_ffff);
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    end
    reg_expect(ADDR_CTRL, 32'h0, "CTRL reads 0");
    check_registers("after writes to unmapped addresses");
    read_status(status);
    if (status[3:0] !== 4'b0) begin
      fail($sformatf("STATUS %h after writes to unmapped addresses", status));
    end

    // START while clearing is ignored. A step of feature beats offered from
    // the ack of CLEAR is taken only after the clear and dropped by a second one.
    clear_request();
    @(negedge clk);
    feature_total = counts[2];
    feature_limit = beats_per_step;
    feature_restart_request = feature_restart_request + 1;
    reg_write(ADDR_CTRL, CTRL_START);
    read_status(status);
    if (status[CLEARING] !== 1'b1 || status[BUSY] !== 1'b0) begin
      fail($sformatf("STATUS %h after START written while clearing, expected clearing and not busy", status));
    end
    wait_clearing_done();
    if (feature_last_cycle < feature_blocked_until || feature_sent != beats_per_step) begin
      fail($sformatf("bench: %0d of %0d feature beats taken by the end of the clear, the last at cycle %0d, the clear ran to %0d",
                     feature_sent, beats_per_step, feature_last_cycle, feature_blocked_until));
    end
    clear_engine();
    read_status(status);
    if (status[4:0] !== 5'b0) begin
      fail($sformatf("STATUS %h after the clear, a START written while clearing must be ignored", status));
    end

    // reserved kind and LAYER_COUNT out of range
    entry = 7;
    saved_entry = shadow_table[4 * entry];
    reg_set(ADDR_TABLE + 12'(4 * entry), 32'h0000_1000);
    reg_write(ADDR_TABLE + 12'(4 * entry), 32'h0000_1005);
    expect_table_error("reserved kind");
    reg_expect(ADDR_TABLE + 12'(4 * entry), 32'h0000_1000, "ENTRY_CFG after a reserved kind");
    reg_write(ADDR_LAYER_COUNT, 32'd0);
    expect_table_error("LAYER_COUNT 0");
    reg_write(ADDR_LAYER_COUNT, 32'd9);
    expect_table_error("LAYER_COUNT 9");
    reg_expect(ADDR_LAYER_COUNT, shadow_layer_count, "LAYER_COUNT after dropped writes");
    reg_set(ADDR_TABLE + 12'(4 * entry), saved_entry);

    // weight packets with tlast early and late, then the good ones
    last_beat = packet_end[0] - 1;
    total = 0;
    @(negedge clk);
    for (int i = 0; i < last_beat; i++) begin
      weight_beats[total] = case_weights[i];
      weight_beats[total][128] = (i == last_beat - 1);
      total = total + 1;
    end
    early_end = total;
    for (int i = 0; i <= last_beat; i++) begin
      weight_beats[total] = case_weights[i];
      weight_beats[total][128] = 1'b0;
      total = total + 1;
    end
    weight_beats[total] = {1'b1, 128'h0};
    total = total + 1;
    late_end = total;
    for (int i = 0; i < case_weight_count; i++) begin
      weight_beats[total] = case_weights[i];
      total = total + 1;
    end
    weight_total = total;
    weight_limit = early_end;
    feature_total = counts[2];
    feature_limit = 0;
    result_total = counts[3];
    result_stop_at = NEVER;
    weight_restart_request = weight_restart_request + 1;
    feature_restart_request = feature_restart_request + 1;
    result_restart_request = result_restart_request + 1;
    leading_end = leading_end + late_end;

    wait_weights(early_end);
    expect_stream_error("tlast one beat early");
    @(negedge clk);
    weight_limit = late_end;
    wait_weights(late_end);
    expect_stream_error("tlast one beat late");
    @(negedge clk);
    weight_limit = weight_total;
    feature_limit = feature_total;

    // table writes while busy, START and CLEAR while busy
    result_stop_at = 1;
    wait_preload();
    start_frame();
    read_status(status);
    if (status[BUSY] !== 1'b1) begin
      fail($sformatf("STATUS %h after START with results held, expected busy", status));
    end
    reg_write(ADDR_TABLE + 12'd2, shadow_table[2] ^ 32'h0000_0101);
    expect_table_error("ENTRY_QUANT write while busy");
    reg_write(ADDR_FRAME_STEPS, shadow_frame_steps + 32'd1);
    expect_table_error("FRAME_STEPS write while busy");
    reg_write(ADDR_LAYER_COUNT, (shadow_layer_count == 32'd1) ? 32'd2 : 32'd1);
    expect_table_error("LAYER_COUNT write while busy");
    reg_expect(ADDR_TABLE + 12'd2, shadow_table[2], "ENTRY_QUANT after a write while busy");
    reg_expect(ADDR_FRAME_STEPS, shadow_frame_steps, "FRAME_STEPS after a write while busy");
    reg_expect(ADDR_LAYER_COUNT, shadow_layer_count, "LAYER_COUNT after a write while busy");
    reg_write(ADDR_CTRL, CTRL_START);
    reg_write(ADDR_CTRL, CTRL_CLEAR);
    read_status(status);
    if (status[CLEARING] !== 1'b0 || status[TABLE_ERROR] !== 1'b0 || status[BUSY] !== 1'b1) begin
      fail($sformatf("STATUS %h after START and CLEAR while busy, expected busy, no clearing, no error", status));
    end
    @(negedge clk);
    result_stop_at = NEVER;
    finish_frame(0, 32'h0);

    // no second frame from the START written while busy
    clk_cycles(1000);
    read_status(status);
    if (status[BUSY] !== 1'b0 || status[DONE] !== 1'b0) begin
      fail($sformatf("STATUS %h after the frame, a START written while busy must be ignored", status));
    end
    if (frame_count > 1) begin
      run_frames(1, frame_count - 1);
    end
    check_case_end();
  endtask

  // A rejected packet sets STATUS.stream_error by the 32nd clk edge after its
  // deciding beat, and a header with tlast at the second.
  localparam int STREAM_ERROR_CYCLES = 32;
  localparam int HEADER_ERROR_CYCLES = 2;

  // The loop ends one edge after the last transfer, and one edge beyond the
  // bound puts every cfg_clk edge from the return on past the level's latest edge.
  task automatic wait_weights(input int beats);
    int waited;
    waited = 0;
    while (weight_sent < beats) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 20000) begin
        fail($sformatf("weight stream stuck at beat %0d of %0d", weight_sent, beats));
        finish_run();
      end
    end
    clk_cycles(STREAM_ERROR_CYCLES + 1);
  endtask

  task automatic expect_table_error(input string what);
    logic [31:0] status;
    read_status(status);
    if (status[TABLE_ERROR] !== 1'b1) begin
      fail($sformatf("%s: STATUS %h, expected table_error", what, status));
    end
    if (shadow_irq_enable[1] == 1'b0 && cfg_irq !== 1'b0) begin
      fail($sformatf("%s: cfg_irq high with IRQ_ENABLE %h", what, shadow_irq_enable));
    end
    reg_write(ADDR_STATUS, 32'h1 << TABLE_ERROR);
    read_status(status);
    if (status[TABLE_ERROR] !== 1'b0) begin
      fail($sformatf("%s: STATUS %h, table_error not cleared by W1C", what, status));
    end
  endtask

  task automatic expect_stream_error(input string what);
    logic [31:0] status;
    read_status(status);
    if (status[STREAM_ERROR] !== 1'b1 || status[HALF0_FULL + packet_half[0]] !== 1'b0) begin
      fail($sformatf("%s: STATUS %h, expected stream_error and half %0d empty", what, status, packet_half[0]));
    end
    if (shadow_irq_enable[1] == 1'b0 && cfg_irq !== 1'b0) begin
      fail($sformatf("%s: cfg_irq high with IRQ_ENABLE %h", what, shadow_irq_enable));
    end
    reg_write(ADDR_STATUS, 32'h1 << STREAM_ERROR);
    read_status(status);
    if (status[STREAM_ERROR] !== 1'b0) begin
      fail($sformatf("%s: STATUS %h, stream_error not cleared by W1C", what, status));
    end
  endtask

  // INTERRUPT
  // A write that changes the interrupt level must show on cfg_irq by the
  // second cfg_clk cycle after its ack. On the way cfg_irq changes at most
  // once, and it then holds the new level for IRQ_HOLD_CYCLES more cycles.
  localparam int IRQ_HOLD_CYCLES = 4;

  task automatic irq_write(input logic [11:0] address, input logic [31:0] data, input logic level, input string what);
    logic [31:0] seen;
    logic previous;
    int changes;
    int waited;
    @(negedge cfg_clk);
    previous = cfg_irq;
    changes = 0;
    waited = 0;
    cfg_raise(1'b1, address, data);
    while (1) begin
      @(posedge cfg_clk);
      if (cfg_irq !== previous) begin
        changes = changes + 1;
        previous = cfg_irq;
      end
      if (cfg_ack === 1'b1) begin
        seen = cfg_rdata;
        break;
      end
      waited = waited + 1;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("%s: no cfg_ack within %0d cfg_clk cycles for the write of %h to 0x%03h", what, CFG_TIMEOUT,
                       data, address));
        finish_run();
      end
    end
    if (seen !== 32'h0) begin
      fail($sformatf("%s: cfg_rdata %h in the ack cycle of a write to 0x%03h, expected 0", what, seen, address));
    end
    @(negedge cfg_clk);
    cfg_drop();
    for (int after = 1; after <= 2 + IRQ_HOLD_CYCLES; after++) begin
      @(posedge cfg_clk);
      if (cfg_irq !== previous) begin
        changes = changes + 1;
        previous = cfg_irq;
      end
      if (after >= 2 && cfg_irq !== level) begin
        fail($sformatf("%s: cfg_irq %b in cfg_clk cycle %0d after the ack of the write of %h to 0x%03h, expected %b",
                       what, cfg_irq, after, data, address, level));
        break;
      end
    end
    if (changes > 1) begin
      fail($sformatf("%s: cfg_irq changed %0d times around the write of %h to 0x%03h, expected at most once", what,
                     changes, data, address));
    end
    if (address == ADDR_IRQ_ENABLE) begin
      shadow_write(address, data);
    end
  endtask

  task automatic wait_irq(input int limit, input string what);
    int waited;
    waited = 0;
    while (cfg_irq !== 1'b1) begin
      @(posedge cfg_clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("%s: cfg_irq still low after %0d cfg_clk cycles", what, limit));
        break;
      end
    end
  endtask

  // errors is {stream_error, table_error}
  task automatic expect_errors(input logic [1:0] errors, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[STREAM_ERROR:TABLE_ERROR] !== errors) begin
      fail($sformatf("%s: STATUS %h, expected stream_error %b and table_error %b", what, status, errors[1], errors[0]));
    end
  endtask

  // A frame end seen in STATUS alone, for runs where done does not drive cfg_irq
  task automatic wait_frame_status(input int frame);
    logic [31:0] status;
    longint start;
    start = cycle;
    status = '0;
    while (status[DONE] !== 1'b1) begin
      read_status(status);
      if (cycle - start > FRAME_TIMEOUT) begin
        fail($sformatf("frame %0d of case %s: STATUS.done never set, %0d of %0d results", frame, case_name, result_got,
                       (frame + 1) * results_per_frame));
        finish_run();
      end
    end
    if (status[BUSY] !== 1'b0 || result_got != (frame + 1) * results_per_frame) begin
      fail($sformatf("frame %0d: STATUS %h at done with %0d results taken, expected not busy and %0d results", frame,
                     status, result_got, (frame + 1) * results_per_frame));
    end
    reg_expect(ADDR_STEP_COUNT, 32'(frame_steps), $sformatf("STEP_COUNT after frame %0d", frame));
  endtask

  // Weight beats up to the given index, then until a rejection among them has
  // set STATUS and the interrupt level
  task automatic release_weights(input int beats);
    @(negedge clk);
    weight_limit = beats;
    wait_weights(beats);
  endtask

  task automatic quiet_irq(input bit on, input string reason);
    @(negedge cfg_clk);
    irq_quiet_reason = reason;
    irq_quiet = on;
  endtask

  // Two rejected packets (packet 0 of the chain case with tlast one beat
  // early) ahead of the case's own packets give the stream errors. The chain
  // case has two frames, the first run with done masked, the second with a
  // table write dropped while busy.
  task automatic test_irq();
    int last_beat;
    int total;
    int bad_end [0:1];
    logic [31:0] status;

    // register
    reg_expect(ADDR_IRQ_ENABLE, IRQ_ENABLE_RESET, "IRQ_ENABLE reset value");
    irq_write(ADDR_IRQ_ENABLE, 32'hffff_ffff, 1'b0, "IRQ_ENABLE all ones");
    reg_expect(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR, "IRQ_ENABLE after writing all ones");
    irq_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE 0");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writing 0");
    irq_write(ADDR_IRQ_ENABLE, 32'hffff_fffe, 1'b0, "IRQ_ENABLE error only");
    reg_expect(ADDR_IRQ_ENABLE, IRQ_ERROR, "IRQ_ENABLE after writing ffff_fffe");
    irq_write(ADDR_IRQ_ENABLE, IRQ_DONE, 1'b0, "IRQ_ENABLE done only");
    reg_expect(ADDR_IRQ_ENABLE, IRQ_DONE, "IRQ_ENABLE after writing 1");
    expect_errors(2'b00, "writes of IRQ_ENABLE");

    load_case("chain");
    apply_setup();
    last_beat = packet_end[0] - 1;
    if (last_beat < 2) begin
      fail("irq: packet 0 of the chain case is too short to cut");
      finish_run();
    end
    total = 0;
    @(negedge clk);
    for (int copy = 0; copy < 2; copy++) begin
      for (int i = 0; i < last_beat; i++) begin
        weight_beats[total] = case_weights[i];
        weight_beats[total][128] = (i == last_beat - 1);
        total = total + 1;
      end
      bad_end[copy] = total;
    end
    for (int i = 0; i < case_weight_count; i++) begin
      weight_beats[total] = case_weights[i];
      total = total + 1;
    end
    weight_total = total;
    weight_limit = 0;
    feature_total = counts[2];
    feature_limit = 0;
    result_total = counts[3];
    result_stop_at = NEVER;
    weight_restart_request = weight_restart_request + 1;
    feature_restart_request = feature_restart_request + 1;
    result_restart_request = result_restart_request + 1;
    leading_end = leading_end + bad_end[1];

    // table_error, enabled after it is set
    irq_write(ADDR_LAYER_COUNT, 32'd0, 1'b0, "LAYER_COUNT 0 with IRQ_ENABLE 1");
    expect_errors(2'b01, "LAYER_COUNT 0");
    irq_write(ADDR_IRQ_ENABLE, IRQ_ERROR, 1'b1, "IRQ_ENABLE 2 with table_error set");
    irq_write(ADDR_STATUS, 32'h1 << TABLE_ERROR, 1'b0, "W1C of table_error with IRQ_ENABLE 2");
    expect_errors(2'b00, "W1C of table_error");
    irq_write(ADDR_LAYER_COUNT, 32'd9, 1'b1, "LAYER_COUNT 9 with IRQ_ENABLE 2");
    reg_expect(ADDR_LAYER_COUNT, shadow_layer_count, "LAYER_COUNT after dropped writes");
    irq_write(ADDR_STATUS, 32'h1 << TABLE_ERROR, 1'b0, "second W1C of table_error with IRQ_ENABLE 2");

    // stream_error with the error enabled
    release_weights(bad_end[0]);
    // sampled one edge late, so the fifth edge reads the fourth edge's value
    wait_irq(5, "rejected packet with IRQ_ENABLE 2");
    expect_errors(2'b10, "rejected packet");
    irq_write(ADDR_LAYER_COUNT, 32'd0, 1'b1, "LAYER_COUNT 0 with stream_error pending");
    irq_write(ADDR_STATUS, 32'h1 << STREAM_ERROR, 1'b1, "W1C of stream_error with table_error pending");
    expect_errors(2'b01, "W1C of stream_error");
    irq_write(ADDR_STATUS, 32'h1 << TABLE_ERROR, 1'b0, "W1C of table_error, no error left");

    // stream_error with the error masked, enabled later
    irq_write(ADDR_IRQ_ENABLE, IRQ_DONE, 1'b0, "IRQ_ENABLE 1 before a rejected packet");
    quiet_irq(1'b1, "stream_error and table_error with IRQ_ENABLE.error clear");
    release_weights(bad_end[1]);
    expect_errors(2'b10, "rejected packet with IRQ_ENABLE 1");
    irq_write(ADDR_LAYER_COUNT, 32'd0, 1'b0, "LAYER_COUNT 0 with IRQ_ENABLE 1");
    irq_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE 0 with both errors set");
    quiet_irq(1'b0, "");
    irq_write(ADDR_IRQ_ENABLE, IRQ_ERROR, 1'b1, "IRQ_ENABLE 2 with both errors set");
    irq_write(ADDR_STATUS, 32'h1 << TABLE_ERROR, 1'b1, "W1C of table_error with stream_error pending");
    irq_write(ADDR_STATUS, 32'h1 << STREAM_ERROR, 1'b0, "W1C of stream_error, no error left");
    expect_errors(2'b00, "both errors cleared");

    // frame 0 with done masked
    @(negedge clk);
    weight_limit = weight_total;
    feature_limit = feature_total;
    wait_preload();
    wait_leading_halves();
    quiet_irq(1'b1, "frame end with IRQ_ENABLE 2");
    start_frame();
    wait_frame_status(0);
    cfg_cycles(8);
    quiet_irq(1'b0, "");
    irq_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE 0 with done set");
    irq_write(ADDR_IRQ_ENABLE, IRQ_DONE, 1'b1, "IRQ_ENABLE 1 with done set");
    irq_write(ADDR_LAYER_COUNT, 32'd0, 1'b1, "LAYER_COUNT 0 with done pending");
    irq_write(ADDR_IRQ_ENABLE, IRQ_ERROR, 1'b1, "IRQ_ENABLE 2 with done and table_error set");
    irq_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE 0 with done and table_error set");
    irq_write(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR, 1'b1, "IRQ_ENABLE 3 with done and table_error set");
    irq_write(ADDR_STATUS, 32'h1 << DONE, 1'b1, "W1C of done with table_error pending");
    read_status(status);
    if (status[DONE] !== 1'b0 || status[TABLE_ERROR] !== 1'b1) begin
      fail($sformatf("STATUS %h after the W1C of done, expected done clear and table_error set", status));
    end
    irq_write(ADDR_STATUS, 32'h1 << TABLE_ERROR, 1'b0, "W1C of table_error after frame 0");

    // frame 1 held busy by its results, IRQ_ENABLE written and a table write dropped
    irq_write(ADDR_IRQ_ENABLE, IRQ_DONE, 1'b0, "IRQ_ENABLE 1 before frame 1");
    @(negedge clk);
    result_stop_at = results_per_frame + 1;
    start_frame();
    irq_write(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR, 1'b0, "IRQ_ENABLE 3 while busy");
    reg_expect(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR, "IRQ_ENABLE written while busy");
    read_status(status);
    if (status[BUSY] !== 1'b1 || status[STREAM_ERROR:DONE] !== 3'b000) begin
      fail($sformatf("STATUS %h after IRQ_ENABLE written while busy, expected busy, no done, no error", status));
    end
    irq_write(ADDR_TABLE + 12'd2, shadow_table[2] ^ 32'h0000_0101, 1'b1, "ENTRY_QUANT 0 written while busy");
    reg_expect(ADDR_TABLE + 12'd2, shadow_table[2], "ENTRY_QUANT 0 after a write while busy");
    irq_write(ADDR_IRQ_ENABLE, IRQ_DONE, 1'b0, "IRQ_ENABLE 1 while busy with table_error set");
    irq_write(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR, 1'b1, "IRQ_ENABLE 3 while busy with table_error set");
    irq_write(ADDR_STATUS, 32'h1 << TABLE_ERROR, 1'b0, "W1C of table_error while busy");
    read_status(status);
    if (status[BUSY] !== 1'b1) begin
      fail($sformatf("STATUS %h with the last result row held, expected busy", status));
    end
    @(negedge clk);
    result_stop_at = NEVER;
    finish_frame(1, 32'h0);
    check_case_end();
  endtask

  // REJECTION TIMING
  // The monitor keeps the clk edge at which the beat of the given index is
  // transferred. Edge times closer than EDGE_TOLERANCE_NS are the same edge.
  localparam real EDGE_TOLERANCE_NS = 0.0005;
  localparam real CFG_PERIOD_NS = 2.0 * CFG_HALF_NS;

  int  deciding_beat = -1;
  real deciding_time = 0.0;
  real deciding_release = 0.0;              // falling clk edge at which the beats were released
  bit  deciding_taken = 1'b0;

  always @(posedge clk) begin : deciding_monitor
    if (wt_tvalid && wt_tready === 1'b1 && weight_restart_seen == weight_restart_request &&
        weight_sent == deciding_beat) begin
      deciding_time <= $realtime;
      deciding_taken <= 1'b1;
    end
  end

  // A ternary packet whose rows have 16 nonzeros in one lane and zero masks in
  // the others, so each row takes four value rows
  task automatic push_heavy_packet(input int rows, input int heavy_lane, inout int total);
    logic [15:0] words [$];
    logic [127:0] data;
    for (int row = 0; row < rows; row++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == heavy_lane) begin
          words.push_back(16'hffff);
          words.push_back(16'h5555);
          words.push_back(16'h5555);
        end else begin
          words.push_back(16'h0000);
        end
      end
    end
    weight_beats[total] = {1'b0, 112'd0, 8'(rows - 1), 8'h02};  // ternary, half 0
    total = total + 1;
    for (int first = 0; first < words.size(); first += 8) begin
      data = '0;
      for (int k = 0; k < 8 && first + k < words.size(); k++) begin
        data[16*k +: 16] = words[first + k];
      end
      weight_beats[total] = {1'b0, data};
      total = total + 1;
    end
    weight_beats[total - 1][128] = 1'b1;
  endtask

  // The beats up to last are released with IRQ_ENABLE.error set. The level can
  // register at the second clk edge after the deciding beat at the earliest,
  // and at edge STREAM_ERROR_CYCLES + 1 at the latest, so cfg_irq is low after
  // two cfg_clk edges past the first and high after four past the second.
  task automatic check_rejection(input int deciding, input int last, input string what);
    real edge_time;
    real rise_time;
    int quiet_edges;
    int late_edges;
    int waited;
    @(negedge clk);
    deciding_beat = deciding;
    deciding_taken = 1'b0;
    weight_limit = last;
    deciding_release = $realtime;
    quiet_edges = 0;
    late_edges = 0;
    waited = 0;
    rise_time = -1.0;
    while (late_edges < 4) begin
      @(posedge cfg_clk);
      edge_time = $realtime;
      #0.1;
      if (cfg_irq === 1'b1 && rise_time < 0.0) begin
        rise_time = edge_time;
      end
      if (!deciding_taken) begin
        if (cfg_irq !== 1'b0) begin
          fail($sformatf("%s: cfg_irq %b before the deciding beat %0d was taken", what, cfg_irq, deciding));
        end
        waited = waited + 1;
        if (waited > CFG_TIMEOUT) begin
          fail($sformatf("%s: deciding beat %0d not taken, %0d beats sent", what, deciding, weight_sent));
          finish_run();
        end
      end else begin
        if (edge_time > deciding_time + 2.0 * period_ns + EDGE_TOLERANCE_NS) begin
          quiet_edges = quiet_edges + 1;
        end
        if (quiet_edges <= 2 && cfg_irq !== 1'b0) begin
          fail($sformatf("%s: cfg_irq high %0.3f ns after the deciding beat, before the level could follow it", what,
                         edge_time - deciding_time));
        end
        if (edge_time > deciding_time + real'(STREAM_ERROR_CYCLES + 1) * period_ns + EDGE_TOLERANCE_NS) begin
          late_edges = late_edges + 1;
        end
      end
    end
    if (cfg_irq !== 1'b1) begin
      fail($sformatf("%s: cfg_irq %b at the fourth cfg_clk edge after clk edge %0d after the deciding beat", what,
                     cfg_irq, STREAM_ERROR_CYCLES + 1));
    end else begin
      $display("%s: cfg_irq high %0.3f ns after the deciding beat", what, rise_time - deciding_time);
    end
    expect_errors(2'b10, what);
  endtask

  // SHORT LEVELS
  // A header with tlast sets stream_error at a clk edge placed by its release.
  // A write of IRQ_ENABLE = 0 that comes just after the set, or a W1C of
  // stream_error just before it, leaves a level shorter than 10 ns. The write
  // is performed within PERFORM_WINDOW_NS after cfg_clk edge n+1, and the level
  // follows one clk edge later.
  localparam int MASK_AFTER_SET = 0;
  localparam int SET_AFTER_CLEAR = 1;
  localparam real PERFORM_WINDOW_NS = 4.0;
  localparam int SHORT_EDGES = 14;
  localparam int NO_LEVEL = 0;
  localparam int SHORT_UNSEEN = 1;
  localparam int SHORT_PULSE = 2;
  localparam int OTHER_LEVEL = 3;

  int short_outcomes [0:1][0:3];

  function automatic string short_name(input int kind);
    return (kind == MASK_AFTER_SET) ? "mask after a set" : "set after a W1C";
  endfunction

  // offset places the level edge of the set after cfg_clk edge n+1, and lead
  // is the time from a release to that edge.
  task automatic short_level_step(input int kind, input real offset_ns, input real lead_ns, input int step);
    logic samples [0:SHORT_EDGES-1];
    real edge_times [0:SHORT_EDGES-1];
    real sampled_edge;
    real ack_edge;
    real level_edge;
    real shortest;
    real longest;
    logic level_after;
    logic previous;
    int ack_index;
    int changes;
    int run;
    int widest;
    int outcome;
    string what;

    level_after = (kind == SET_AFTER_CLEAR);
    @(negedge cfg_clk);
    sampled_edge = $realtime + 5.0 * CFG_HALF_NS;
    ack_index = -1;
    deciding_beat = weight_limit;
    deciding_taken = 1'b0;
    fork
      begin : release_side
        if (sampled_edge + offset_ns - lead_ns > $realtime) begin
          #(sampled_edge + offset_ns - lead_ns - $realtime);
        end
        @(negedge clk);
        weight_limit = weight_limit + 1;
      end
      begin : host_side
        for (int i = 0; i < SHORT_EDGES; i++) begin
          @(posedge cfg_clk);
          edge_times[i] = $realtime;
          #0.1;
          samples[i] = cfg_irq;
          if (cfg_ack === 1'b1) begin
            ack_index = i;
          end
          @(negedge cfg_clk);
          if (i == 1) begin
            if (kind == MASK_AFTER_SET) begin
              cfg_raise(1'b1, ADDR_IRQ_ENABLE, 32'h0);
            end else begin
              cfg_raise(1'b1, ADDR_STATUS, 32'h1 << STREAM_ERROR);
            end
          end
          if (ack_index >= 0 && i == ack_index + 1) begin
            cfg_drop();
          end
        end
      end
    join

    // length of the level from the bounds of both edges
    level_edge = deciding_time + real'(HEADER_ERROR_CYCLES + 1) * period_ns;
    if (kind == MASK_AFTER_SET) begin
      shortest = sampled_edge + period_ns - level_edge;
      longest = sampled_edge + PERFORM_WINDOW_NS + period_ns - level_edge;
    end else begin
      shortest = level_edge - (sampled_edge + PERFORM_WINDOW_NS + period_ns);
      longest = level_edge - (sampled_edge + period_ns);
    end
    what = $sformatf("%s step %0d, level of %0.1f to %0.1f ns", short_name(kind), step, shortest, longest);
    if (!deciding_taken || ack_index < 0) begin
      fail($sformatf("%s: beat taken %b, cfg_ack seen %b", what, deciding_taken, ack_index >= 0));
      return;
    end
    ack_edge = edge_times[ack_index];
    if (edge_times[SHORT_EDGES - 1] < ack_edge + real'(2 + IRQ_HOLD_CYCLES) * CFG_PERIOD_NS ||
        edge_times[SHORT_EDGES - 1] < level_edge + real'(4 + IRQ_HOLD_CYCLES) * CFG_PERIOD_NS) begin
      fail($sformatf("bench: %s ends too early", what));
    end

    // changes, the longest run away from the final level, and the final level
    // from two cycles after the ack and four edges after the set
    changes = 0;
    run = 0;
    widest = 0;
    previous = samples[0];
    if (samples[0] !== level_after) begin
      fail($sformatf("%s: cfg_irq %b before the step", what, samples[0]));
    end
    for (int i = 1; i < SHORT_EDGES; i++) begin
      if (samples[i] !== previous) begin
        changes = changes + 1;
        previous = samples[i];
      end
      run = (samples[i] !== level_after) ? run + 1 : 0;
      widest = (run > widest) ? run : widest;
      if (edge_times[i] >= ack_edge + 2.0 * CFG_PERIOD_NS - EDGE_TOLERANCE_NS &&
          edge_times[i] > level_edge + 3.0 * CFG_PERIOD_NS + EDGE_TOLERANCE_NS && samples[i] !== level_after) begin
        fail($sformatf("%s: cfg_irq %b %0.1f ns after the ack, expected %b", what, samples[i],
                       edge_times[i] - ack_edge, level_after));
        break;
      end
    end

    if (longest <= 0.0) begin
      outcome = NO_LEVEL;
      if (changes != 0) begin
        fail($sformatf("%s: cfg_irq changed %0d times, expected no change", what, changes));
      end
    end else if (longest < CFG_PERIOD_NS) begin
      outcome = (shortest <= 0.0) ? OTHER_LEVEL : (widest == 0) ? SHORT_UNSEEN : SHORT_PULSE;
      if (widest > 1 || changes > 2) begin
        fail($sformatf("%s: cfg_irq changed %0d times and left %b for %0d cfg_clk cycles, expected at most one",
                       what, changes, level_after, widest));
      end
    end else begin
      outcome = OTHER_LEVEL;
      if (changes > 2 || (shortest >= CFG_PERIOD_NS && widest == 0)) begin
        fail($sformatf("%s: cfg_irq changed %0d times, for %0d cfg_clk cycles at most", what, changes, widest));
      end
    end
    short_outcomes[kind][outcome] = short_outcomes[kind][outcome] + 1;
  endtask

  // The set is swept across the write in steps of one clk cycle. The mask
  // sweep runs from levels of about 17 ns down to none, and the W1C sweep
  // from lows that certainly follow the W1C up to about 16 ns.
  task automatic sweep_short_levels(input real lead_ns);
    int steps;
    for (int kind = 0; kind < 2; kind++) begin
      for (int outcome = 0; outcome < 4; outcome++) begin
        short_outcomes[kind][outcome] = 0;
      end
    end
    steps = int'($ceil(18.0 / period_ns));
    for (int step = 0; step < steps; step++) begin
      short_level_step(MASK_AFTER_SET, period_ns - 13.0 + real'(step) * period_ns, lead_ns, step);
      reg_write(ADDR_STATUS, 32'h1 << STREAM_ERROR);
      reg_write(ADDR_IRQ_ENABLE, IRQ_ERROR);
    end
    check_rejection(weight_limit, weight_limit + 1, "header with tlast before the W1C sweep");
    steps = int'($ceil(12.0 / period_ns));
    for (int step = 0; step < steps; step++) begin
      short_level_step(SET_AFTER_CLEAR, period_ns + PERFORM_WINDOW_NS + real'(step) * period_ns, lead_ns, step);
    end
    for (int kind = 0; kind < 2; kind++) begin
      $display("%s: %0d without a level, %0d short and unseen, %0d short with a one-cycle pulse, %0d longer or unsure",
               short_name(kind), short_outcomes[kind][NO_LEVEL], short_outcomes[kind][SHORT_UNSEEN],
               short_outcomes[kind][SHORT_PULSE], short_outcomes[kind][OTHER_LEVEL]);
      if (short_outcomes[kind][SHORT_UNSEEN] + short_outcomes[kind][SHORT_PULSE] == 0) begin
        fail($sformatf("bench: the %s sweep gave no level certainly shorter than 10 ns", short_name(kind)));
      end
    end
  endtask

  // Packet 0 of the chain case with tlast one beat early and one beat late,
  // a packet that stops one beat early while the decoder is furthest behind,
  // a packet past 256 value rows, and headers with tlast for the sweeps.
  task automatic test_irq_timing();
    int last_beat;
    int total;
    int early_end;
    int late_end;
    int slow_start;
    int slow_end;
    int overrun_start;
    int overrun_end;
    real lead;

    load_case("chain");
    last_beat = packet_end[0] - 1;
    total = 0;
    @(negedge clk);
    for (int i = 0; i < last_beat; i++) begin
      weight_beats[total] = case_weights[i];
      weight_beats[total][128] = (i == last_beat - 1);
      total = total + 1;
    end
    early_end = total;
    for (int i = 0; i <= last_beat; i++) begin
      weight_beats[total] = case_weights[i];
      weight_beats[total][128] = 1'b0;
      total = total + 1;
    end
    weight_beats[total] = {1'b1, 128'h0};
    total = total + 1;
    late_end = total;

    // Four rows of one heavy lane, cut after data beat 4: when that beat
    // arrives the buffer is full and three row writes are still ahead.
    slow_start = total;
    push_heavy_packet(4, 2, total);
    total = total - 1;
    weight_beats[total - 1][128] = 1'b1;
    slow_end = total;

    // 70 rows of four value rows each, row 64 ends in data beat 81
    overrun_start = total;
    push_heavy_packet(70, 0, total);
    overrun_end = total;

    while (total < WEIGHT_WORDS && total < overrun_end + 64) begin
      weight_beats[total] = {1'b1, 112'd0, 16'h1f00};
      total = total + 1;
    end
    weight_total = total;
    weight_limit = 0;
    feature_total = 0;
    feature_limit = 0;
    result_total = 0;
    result_stop_at = NEVER;
    weight_restart_request = weight_restart_request + 1;
    feature_restart_request = feature_restart_request + 1;
    result_restart_request = result_restart_request + 1;

    // bound from the deciding beat
    irq_write(ADDR_IRQ_ENABLE, IRQ_ERROR, 1'b0, "IRQ_ENABLE 2 before the rejections");
    check_rejection(early_end - 1, early_end, "tlast one beat early");
    irq_write(ADDR_STATUS, 32'h1 << STREAM_ERROR, 1'b0, "W1C after tlast one beat early");
    check_rejection(late_end - 2, late_end, "tlast one beat late");
    irq_write(ADDR_STATUS, 32'h1 << STREAM_ERROR, 1'b0, "W1C after tlast one beat late");
    check_rejection(slow_end - 1, slow_end, "tlast early behind three row writes");
    irq_write(ADDR_STATUS, 32'h1 << STREAM_ERROR, 1'b0, "W1C after tlast early behind row writes");
    check_rejection(overrun_start + 82, overrun_end, "value rows past 256");
    irq_write(ADDR_STATUS, 32'h1 << STREAM_ERROR, 1'b0, "W1C after value rows past 256");

    // a header with tlast gives the lead from a release to the level edge
    check_rejection(overrun_end, overrun_end + 1, "header with tlast");
    lead = deciding_time + real'(HEADER_ERROR_CYCLES + 1) * period_ns - deciding_release;
    irq_write(ADDR_STATUS, 32'h1 << STREAM_ERROR, 1'b0, "W1C after a header with tlast");

    sweep_short_levels(lead);
    if (weight_sent != weight_limit) begin
      fail($sformatf("irq_timing: %0d of %0d weight beats taken", weight_sent, weight_limit));
    end
  endtask

  // W1C AFTER A SET
  // A header with tlast sets stream_error with IRQ_ENABLE.error set, and a W1C
  // of stream_error raised just before it is performed within
  // PERFORM_WINDOW_NS after cfg_clk edge n+1. A set before edge n+1 must be
  // cleared and a set after that window must stay. Inside the window either
  // is right, and a cleared level ended by the window's end, so a cleared set
  // less than 6 ns before edge n+1 left a level shorter than 10 ns.
  localparam int SET_KEPT = 0;
  localparam int CLEAR_PASSES = 2;

  int clear_outcomes [0:3];
  int clear_in_window [0:1];                 // sets inside the window that were cleared, kept
  int clear_phases [0:3];                    // short levels by quarter of the clk period at edge n+1

  // Fraction of the clk period from the last rising clk edge to the given time
  function automatic real clk_phase(input real time_ns);
    real cycles;
    cycles = (time_ns - (period_ns - $floor(period_ns * 500.0) / 1000.0)) / period_ns;
    return cycles - $floor(cycles);
  endfunction

  // set_offset places the clk edge that sets stream_error after edge n+1, and
  // lead is the time from a release to the level edge one clk cycle later.
  task automatic clear_after_set_step(input real set_offset_ns, input real lead_ns, input int step);
    logic samples [0:SHORT_EDGES-1];
    real edge_times [0:SHORT_EDGES-1];
    real sampled_edge;
    real ack_edge;
    real set_edge;
    real level_edge;
    real from_edge;
    real shortest;
    real longest;
    logic [31:0] status;
    logic kept;
    logic previous;
    int ack_index;
    int changes;
    int run;
    int widest;
    int outcome;
    int quarter;
    string what;

    @(negedge cfg_clk);
    sampled_edge = $realtime + 5.0 * CFG_HALF_NS;
    ack_index = -1;
    deciding_beat = weight_limit;
    deciding_taken = 1'b0;
    fork
      begin : release_side
        if (sampled_edge + set_offset_ns + period_ns - lead_ns > $realtime) begin
          #(sampled_edge + set_offset_ns + period_ns - lead_ns - $realtime);
        end
        @(negedge clk);
        weight_limit = weight_limit + 1;
      end
      begin : host_side
        for (int i = 0; i < SHORT_EDGES; i++) begin
          @(posedge cfg_clk);
          edge_times[i] = $realtime;
          #0.1;
          samples[i] = cfg_irq;
          if (cfg_ack === 1'b1) begin
            ack_index = i;
          end
          @(negedge cfg_clk);
          if (i == 1) begin
            cfg_raise(1'b1, ADDR_STATUS, 32'h1 << STREAM_ERROR);
          end
          if (ack_index >= 0 && i == ack_index + 1) begin
            cfg_drop();
          end
        end
      end
    join

    set_edge = deciding_time + real'(HEADER_ERROR_CYCLES) * period_ns;
    level_edge = set_edge + period_ns;
    from_edge = set_edge - sampled_edge;
    what = $sformatf("W1C after a set, step %0d, set %0.2f ns from cfg_clk edge n+1", step, from_edge);
    if (!deciding_taken || ack_index < 0) begin
      fail($sformatf("%s: beat taken %b, cfg_ack seen %b", what, deciding_taken, ack_index >= 0));
      return;
    end
    ack_edge = edge_times[ack_index];
    if (edge_times[SHORT_EDGES - 1] < ack_edge + real'(2 + IRQ_HOLD_CYCLES) * CFG_PERIOD_NS ||
        edge_times[SHORT_EDGES - 1] < level_edge + real'(4 + IRQ_HOLD_CYCLES) * CFG_PERIOD_NS) begin
      fail($sformatf("bench: %s ends too early", what));
    end

    // which of the two the W1C left
    read_status(status);
    kept = status[STREAM_ERROR];
    if (status !== (32'(kept) << STREAM_ERROR)) begin
      fail($sformatf("%s: STATUS %h, expected stream_error alone or nothing", what, status));
    end
    if (from_edge <= 0.0 && kept) begin
      fail($sformatf("%s: stream_error still set, a W1C performed after edge n+1 must clear it", what));
    end
    if (from_edge > PERFORM_WINDOW_NS && !kept) begin
      fail($sformatf("%s: stream_error cleared by a W1C that was performed before the set", what));
    end

    // cfg_irq from the step's start, and its final level from two cycles
    // after the ack and four edges after the set
    changes = 0;
    run = 0;
    widest = 0;
    previous = samples[0];
    if (samples[0] !== 1'b0) begin
      fail($sformatf("%s: cfg_irq %b before the step", what, samples[0]));
    end
    for (int i = 1; i < SHORT_EDGES; i++) begin
      if (samples[i] !== previous) begin
        changes = changes + 1;
        previous = samples[i];
      end
      run = (samples[i] !== kept) ? run + 1 : 0;
      widest = (run > widest) ? run : widest;
      if (edge_times[i] >= ack_edge + 2.0 * CFG_PERIOD_NS - EDGE_TOLERANCE_NS &&
          edge_times[i] > level_edge + 3.0 * CFG_PERIOD_NS + EDGE_TOLERANCE_NS && samples[i] !== kept) begin
        fail($sformatf("%s: cfg_irq %b %0.1f ns after the ack, STATUS.stream_error reads %b", what, samples[i],
                       edge_times[i] - ack_edge, kept));
        break;
      end
    end

    // A cleared level lasted from the set to the W1C, which came after edge
    // n+1 and by the window's end.
    if (kept) begin
      outcome = SET_KEPT;
      if (changes != 1) begin
        fail($sformatf("%s: cfg_irq changed %0d times with stream_error kept, expected one rise", what, changes));
      end
    end else begin
      longest = PERFORM_WINDOW_NS - from_edge;
      shortest = (-from_edge > period_ns) ? -from_edge : period_ns;
      if (longest < CFG_PERIOD_NS) begin
        outcome = (widest == 0) ? SHORT_UNSEEN : SHORT_PULSE;
        quarter = int'($floor(clk_phase(sampled_edge) * 4.0));
        clear_phases[(quarter > 3) ? 3 : quarter] += 1;
      end else begin
        outcome = OTHER_LEVEL;
      end
      if (changes > 2 || real'(widest) > $floor(longest / CFG_PERIOD_NS) + 1.0) begin
        fail($sformatf("%s: cfg_irq changed %0d times and was high for %0d cfg_clk cycles after a level of at most %0.1f ns",
                       what, changes, widest, longest));
      end
      if (shortest >= CFG_PERIOD_NS && widest == 0) begin
        fail($sformatf("%s: cfg_irq stayed low after a level of at least %0.1f ns", what, shortest));
      end
    end
    if (from_edge > 0.0 && from_edge <= PERFORM_WINDOW_NS) begin
      clear_in_window[kept] += 1;
    end
    clear_outcomes[outcome] += 1;

    if (kept) begin
      irq_write(ADDR_STATUS, 32'h1 << STREAM_ERROR, 1'b0, "W1C of a set kept after the write");
    end
  endtask

  // The set is swept in clk steps from about 13 ns before edge n+1 to 6 ns
  // after it, twice. The clk phase at edge n+1 moves from step to step, by
  // little at 0.833 ns, where twelve clk cycles last 9.996 ns.
  task automatic test_irq_clear();
    int total;
    int steps;
    real lead;
    total = 0;
    @(negedge clk);
    while (total < 128) begin
      weight_beats[total] = {1'b1, 112'd0, 16'h1f00};
      total = total + 1;
    end
    weight_total = total;
    weight_limit = 0;
    feature_total = 0;
    feature_limit = 0;
    result_total = 0;
    result_stop_at = NEVER;
    weight_restart_request = weight_restart_request + 1;
    feature_restart_request = feature_restart_request + 1;
    result_restart_request = result_restart_request + 1;

    irq_write(ADDR_IRQ_ENABLE, IRQ_ERROR, 1'b0, "IRQ_ENABLE 2 before the W1C sweep");
    check_rejection(0, 1, "header with tlast before the W1C sweep");
    lead = deciding_time + real'(HEADER_ERROR_CYCLES + 1) * period_ns - deciding_release;
    irq_write(ADDR_STATUS, 32'h1 << STREAM_ERROR, 1'b0, "W1C after a header with tlast");

    for (int outcome = 0; outcome < 4; outcome++) begin
      clear_outcomes[outcome] = 0;
      clear_phases[outcome] = 0;
    end
    clear_in_window[0] = 0;
    clear_in_window[1] = 0;
    steps = int'($ceil(19.0 / period_ns));
    for (int pass = 0; pass < CLEAR_PASSES; pass++) begin
      for (int step = 0; step < steps; step++) begin
        clear_after_set_step(real'(step) * period_ns - 13.0, lead, pass * steps + step);
      end
    end

    $display("W1C after a set: %0d kept, %0d short and unseen, %0d short with a one-cycle pulse, %0d longer or unsure",
             clear_outcomes[SET_KEPT], clear_outcomes[SHORT_UNSEEN], clear_outcomes[SHORT_PULSE],
             clear_outcomes[OTHER_LEVEL]);
    $display("W1C after a set: inside the perform window %0d cleared and %0d kept; short levels by clk phase quarter at edge n+1: %0d %0d %0d %0d",
             clear_in_window[0], clear_in_window[1], clear_phases[0], clear_phases[1], clear_phases[2], clear_phases[3]);
    if (clear_outcomes[SHORT_UNSEEN] + clear_outcomes[SHORT_PULSE] == 0) begin
      fail("bench: the W1C-after-set sweep gave no level certainly shorter than 10 ns");
    end
    if (clear_outcomes[SET_KEPT] == 0) begin
      fail("bench: the W1C-after-set sweep kept no set, so no set came after the write");
    end
    if (weight_sent != weight_limit) begin
      fail($sformatf("irq_clear: %0d of %0d weight beats taken", weight_sent, weight_limit));
    end
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure(input string name);
    @(negedge clk);
    weight_random = xorshift(32'(seed) * 32'h9e37_79b9 + 32'h1);
    feature_random = xorshift(weight_random ^ 32'h85eb_ca6b);
    result_random = xorshift(feature_random ^ 32'hc2b2_ae35);
    weight_gap = 35;
    feature_gap = 35;
    result_gap = 50;
    run_case(name);
    fresh_engine();
    run_case("cin16");
    fresh_engine();
    run_case("reload");
  endtask

  // Halves held with keep_weights are emptied only by a compute reset, so
  // the next case starts after one of those; otherwise CLEAR is enough.
  task automatic fresh_engine();
    logic [31:0] status;
    read_status(status);
    if (status[HALF1_FULL:HALF0_FULL] == 2'b00) begin
      clear_engine();
    end else begin
      reset_between_cases();
    end
  endtask

  task automatic reset_between_cases();
    logic [31:0] status;
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    clk_cycles(10);
    shadow_reset();
    @(negedge clk);
    rst_n = 1'b1;
    wait_clearing_done();
    read_status(status);
    if (status !== 32'h0) begin
      fail($sformatf("STATUS %h after a compute reset between cases, expected 0", status));
    end
  endtask

  // SINGLE CASES
  // The long case runs more than 8192 steps in one frame, so every bit of
  // the step count takes part in ending the frame.
  task automatic test_dilated();
    run_case(override_case("dilated"));
    fresh_engine();
    run_case_early_beats("long");
  endtask

  // The first step of a following frame is offered while the frame ends. Its
  // beats must wait in the spare slot and start no step of this frame.
  task automatic run_case_early_beats(input string name);
    load_case(name);
    if (counts[2] + beats_per_step > FEATURE_WORDS) begin
      fail($sformatf("case %s: no room for one more step of feature beats", name));
      finish_run();
    end
    for (int i = 0; i < beats_per_step; i++) begin
      feature_beats[counts[2] + i] = feature_beats[i];
    end
    apply_setup();
    streams_load(NEVER);
    @(negedge clk);
    feature_total = counts[2] + beats_per_step;
    run_frames(0, frame_count - 1);
    check_case_end();
  endtask

  // The queue case writes a ring row in every cycle while window reads are
  // wanted in every cycle, so the write queue fills and must win the ring.
  task automatic test_cin16();
    run_case(override_case("cin16"));
    fresh_engine();
    run_case("queue");
  endtask

  // A compute reset with the engine stopped must zero the hidden state, so
  // the case run again from the start gives the same results.
  task automatic test_recurrent();
    run_case(override_case("recurrent"));
    clk_cycles(300);
    $display("compute reset with the engine stopped after the recurrent case");
    reset_between_cases();
    run_case(override_case("recurrent"));
  endtask

  // Group positions with zero masks in every lane, at eight lanes and at two.
  task automatic test_empty();
    run_case(override_case("empty"));
    fresh_engine();
    run_case("empty_narrow");
  endtask

  // Even lanes alone in their pair, at one position per pass in odd and at
  // four positions with masks of their own in lone_lanes.
  task automatic test_odd();
    run_case(override_case("odd"));
    fresh_engine();
    run_case("lone_lanes");
  endtask

  // WAITING STEPS
  // Every step's features are complete while the step before it computes, and
  // then no input moves until that step's results are out, so the step has to
  // start with nothing but the engine's own clock requests. The next frame's
  // first step waits in the ring while the engine is stopped, and START alone
  // must run it. Step ends and frame starts may come at most WAIT_SLACK cycles
  // later than in a run whose feature stream is offered all the time.
  localparam int WAIT_SLACK = 2;
  localparam int FRAMES_MAX = 8;
  longint frame_start_cycles [0:FRAMES_MAX-1];
  longint reference_step_cycles;
  longint reference_start_cycles;

  function automatic longint longest_step();
    int results_per_step;
    int last_index;
    longint longest;
    results_per_step = results_per_frame / frame_steps;
    longest = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      for (int step = 1; step < frame_steps; step++) begin
        last_index = frame * results_per_frame + (step + 1) * results_per_step - 1;
        if (result_cycles[last_index] - result_cycles[last_index - results_per_step] > longest) begin
          longest = result_cycles[last_index] - result_cycles[last_index - results_per_step];
        end
      end
    end
    return longest;
  endfunction

  function automatic longint longest_start();
    longint longest;
    longest = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      if (result_cycles[frame * results_per_frame] - frame_start_cycles[frame] > longest) begin
        longest = result_cycles[frame * results_per_frame] - frame_start_cycles[frame];
      end
    end
    return longest;
  endfunction

  task automatic wait_results(input int count);
    int waited;
    waited = 0;
    while (result_got < count) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > FRAME_TIMEOUT) begin
        fail($sformatf("case %s: %0d of %0d result beats, %0d of %0d feature beats taken", case_name, result_got,
                       count, feature_sent, feature_total));
        finish_run();
      end
    end
  endtask

  task automatic release_features(input int count);
    @(negedge clk);
    feature_limit = count;
  endtask

  task automatic test_waiting(input string name);
    int results_per_step;
    int first_beat;
    load_case(name);
    if (frame_count < 2 || frame_count > FRAMES_MAX || frame_steps < 3 || results_per_frame % frame_steps != 0 ||
        results_per_frame == 0) begin
      fail($sformatf("waiting: case %s needs 2 to %0d frames of 3 or more steps with results in every step", name,
                     FRAMES_MAX));
      finish_run();
    end
    results_per_step = results_per_frame / frame_steps;

    // reference with the feature stream always offered, one step beyond the case
    if (counts[2] + beats_per_step > FEATURE_WORDS) begin
      fail($sformatf("case %s: no room for one more step of feature beats", name));
      finish_run();
    end
    for (int i = 0; i < beats_per_step; i++) begin
      feature_beats[counts[2] + i] = feature_beats[i];
    end
    apply_setup();
    streams_load(NEVER);
    @(negedge clk);
    feature_total = counts[2] + beats_per_step;
    for (int frame = 0; frame < frame_count; frame++) begin
      if (frame == 0) begin
        wait_preload();
        wait_leading_halves();
      end
      start_frame();
      frame_start_cycles[frame] = start_raise_cycle;
      finish_frame(frame, 32'h0);
    end
    check_case_end();
    reference_step_cycles = longest_step();
    reference_start_cycles = longest_start();

    // features one step ahead, then quiet
    fresh_engine();
    load_case(name);
    apply_setup();
    streams_load(beats_per_step);
    for (int frame = 0; frame < frame_count; frame++) begin
      first_beat = frame * features_per_frame;
      if (frame == 0) begin
        wait_preload();
        wait_leading_halves();
      end else begin
        release_features(first_beat + beats_per_step);
        while (feature_sent < first_beat + beats_per_step) begin
          @(posedge clk);
        end
        clk_cycles(100);
        idle_window = 1'b1;
        clk_cycles(200);
        idle_window = 1'b0;
      end
      start_frame();
      frame_start_cycles[frame] = start_raise_cycle;
      release_features(first_beat + 2 * beats_per_step);
      for (int step = 1; step < frame_steps; step++) begin
        wait_results(frame * results_per_frame + step * results_per_step);
        if (step + 1 < frame_steps) begin
          release_features(first_beat + (step + 2) * beats_per_step);
        end
      end
      finish_frame(frame, 32'h0);
    end
    check_case_end();
    $display("waiting: longest step %0d cycles (%0d with the stream offered), first result %0d cycles after START (%0d)",
             longest_step(), reference_step_cycles, longest_start(), reference_start_cycles);
    if (longest_step() > reference_step_cycles + WAIT_SLACK) begin
      fail($sformatf("a step whose features waited complete ended %0d cycles after the step before it, %0d with the stream offered",
                     longest_step(), reference_step_cycles));
    end
    if (longest_start() > reference_start_cycles + WAIT_SLACK) begin
      fail($sformatf("the first result of a frame whose first step waited complete came %0d cycles after the START request, %0d with the stream offered",
                     longest_start(), reference_start_cycles));
    end
  endtask

  function automatic string override_case(input string name);
    return override != "" ? override : name;
  endfunction

  // HIDDEN READ TIMING
  // The first hidden read after a CAND_W entry must be issued by R11, so that
  // its operand loads within 15 edges of the last CAND_W accumulate (R0, which
  // is E6 of the last CAND_W issue). Both cases run a gated recurrent step
  // whose eight h8 rows leave at R11 plus the row path, followed by the single
  // row of a resident CONV entry. In hidden_late that entry starts with ring
  // issues right after the last CAND_W issue and reaches its hidden groups after
  // the hold, so its row gives the difference between the two row paths. In
  // hidden_wait the entry reads only hidden groups, so its first read waits
  // for the h8 load. Step 0 is not measured, because the entry's packet comes
  // after the four recurrent packets and lands after the h8 load.
  localparam int ACCUMULATE_EDGE = 6;       // E6, R0 of the last CAND_W issue
  localparam int RESULT_EDGE = 9;           // E9
  localparam int OPERAND_EDGE = 4;          // E4
  localparam int HIDDEN_LOAD_EDGE = 11;     // R11
  localparam int HIDDEN_OPERAND_LIMIT = 15; // edges after R0

  function automatic logic [15:0] packet_word(input int packet, input int index);
    return case_weights[packet_start[packet] + 1 + index / 8][16 * (index % 8) +: 16];
  endfunction

  // Value rows, and so issue cycles, of mask rows first to first + count - 1
  function automatic int packet_value_rows(input int packet, input int first, input int count);
    bit ternary;
    int index;
    int rows;
    int widest;
    int nonzeros;
    ternary = case_weights[packet_start[packet]][1];
    index = 0;
    rows = 0;
    for (int row = 0; row < first + count; row++) begin
      widest = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        nonzeros = $countones(packet_word(packet, index));
        index = index + 1 + (ternary ? (nonzeros + 7) / 8 : (nonzeros + 3) / 4);
        widest = (nonzeros > widest) ? nonzeros : widest;
      end
      if (row >= first) begin
        rows = rows + ((widest > 4) ? (widest + 3) / 4 : 1);
      end
    end
    return rows;
  endfunction

  // Runs the case and gives the largest distance in clk cycles from a step's
  // first h8 row to the CONV row, and the CONV entry's ring and hidden issues.
  task automatic hidden_row_gap(input string name, output int gap, output int ring_issues, output int hidden_issues);
    logic [31:0] config_word;
    int entry;
    int packet;
    int ring_positions;
    int rows_per_step;
    int distance;
    @(negedge clk);
    result_gap = 0;
    result_ready_level = 1'b1;
    weight_gap = 0;
    feature_gap = 0;
    run_case(name);

    entry = int'(shadow_layer_count) - 1;
    config_word = shadow_table[4 * entry];
    packet = 0;
    while (packet < packet_count - 1 && packet_half[packet] != int'(config_word[6])) begin
      packet = packet + 1;
    end
    ring_positions = (int'(config_word[11:9]) + 1) * int'(config_word[15:12]);
    rows_per_step = results_per_frame / frame_steps;
    if (config_word[2:0] != 3'd0 || !config_word[8] || config_word[22:16] > 7'd7 || rows_per_step != 9 ||
        frame_steps < 2 || int'(case_weights[packet_start[packet]][15:8]) + 1 != ring_positions + 4) begin
      fail($sformatf("bench: case %s needs a last entry of one CONV pass with hidden groups after a CAND_W entry with h8 rows",
                     name));
      finish_run();
    end
    ring_issues = packet_value_rows(packet, 0, ring_positions);
    hidden_issues = packet_value_rows(packet, ring_positions, 4);

    gap = 0;
    for (int step = 1; step < frame_steps; step++) begin
      distance = int'(result_cycles[(step + 1) * rows_per_step - 1] - result_cycles[step * rows_per_step]);
      gap = (distance > gap) ? distance : gap;
    end
    $display("%s: CONV row %0d cycles after the first h8 row, %0d ring and %0d hidden issues", name, gap, ring_issues,
             hidden_issues);
  endtask

  task automatic test_hidden_timing();
    int late_gap;
    int wait_gap;
    int ring_issues;
    int hidden_issues;
    int path_difference;
    int limit;
    hidden_row_gap("hidden_late", late_gap, ring_issues, hidden_issues);
    if (ring_issues + 1 <= ACCUMULATE_EDGE + HIDDEN_OPERAND_LIMIT - OPERAND_EDGE) begin
      fail($sformatf("bench: with %0d ring issues the first hidden read of hidden_late can wait for the h8 load", ring_issues));
    end
    path_difference = late_gap - (ring_issues + hidden_issues + RESULT_EDGE) + (ACCUMULATE_EDGE + HIDDEN_LOAD_EDGE);
    fresh_engine();

    hidden_row_gap("hidden_wait", wait_gap, ring_issues, hidden_issues);
    limit = (HIDDEN_OPERAND_LIMIT - OPERAND_EDGE - 1 + hidden_issues + RESULT_EDGE) - HIDDEN_LOAD_EDGE + path_difference;
    if (wait_gap > limit) begin
      fail($sformatf("hidden_wait: CONV row %0d cycles after the first h8 row, at most %0d with the first hidden read by R%0d",
                     wait_gap, limit, HIDDEN_OPERAND_LIMIT - OPERAND_EDGE));
    end
  endtask

  // RESET WHILE ISSUING
  // The chain case issues in most cycles of its frames, several times for some positions, so a
  // compute reset in the middle of frame 0 takes effect with issues in flight. The case then runs
  // again from the start, and every result row must match whatever the window registers and the
  // issue count held at the reset.
  task automatic test_reset_issue();
    load_case(override_case("chain"));
    apply_setup();
    streams_load(NEVER);
    wait_preload();
    start_frame();
    wait_results(results_per_frame / 2);
    if (cycle - result_last_cycle > 8 || feature_sent >= feature_total) begin
      fail($sformatf("bench: case %s was not computing at result %0d, feature %0d of %0d", case_name, result_got,
                     feature_sent, feature_total));
    end
    $display("compute reset while issuing at result %0d, feature %0d", result_got, feature_sent);
    compute_reset(12, 1'b0, ADDR_STEP_COUNT, 32'h0);
    replay_after_reset(1'b0);
  endtask

  // RESET WITH A RESULT ROW RESERVED
  // A pass's last issue reserves a slot of the result buffer about ten cycles
  // before its row leaves, and the chain case sends its rows in pairs about
  // eleven cycles apart. A reset that falls just after the first row of a pair
  // therefore takes effect with the second one reserved, and the replay must
  // end every frame.
  localparam int ROW_GAP = 20;

  task automatic test_reset_reserved();
    int seen;
    longint gap;
    load_case(override_case("chain"));
    apply_setup();
    streams_load(NEVER);
    wait_preload();
    start_frame();
    seen = result_got;
    gap = 0;
    while (1) begin
      @(negedge clk);
      if (result_got != seen) begin
        seen = result_got;
        if (seen >= 2) begin
          gap = result_cycles[seen - 1] - result_cycles[seen - 2];
        end
        if (seen >= 3 && seen < results_per_frame && gap > ROW_GAP) begin
          break;
        end
      end
      if (result_got >= results_per_frame) begin
        fail($sformatf("bench: case %s sent no row more than %0d cycles after the one before it", case_name, ROW_GAP));
        finish_run();
      end
    end
    $display("compute reset one cycle after result %0d, %0d cycles after the row before it", seen - 1, gap);
    compute_reset(12, 1'b0, ADDR_STEP_COUNT, 32'h0);
    replay_after_reset(1'b0);
  endtask

  // STATUS AT THE FRAME END
  // The frame's last result row is held, then let go at a swept offset from the cfg_clk edge that
  // samples a STATUS read, so that the read meets the frame end. Busy falls as done is set, so
  // every read shows one of the two.
  localparam int BUSY_DONE_TRIALS = 24;

  task automatic test_busy_done(input string name);
    logic [31:0] status;
    real sample_time;
    real offset_ns;
    int waited;
    int gaps;
    gaps = 0;
    for (int trial = 0; trial < BUSY_DONE_TRIALS; trial++) begin
      if (trial > 0) begin
        reset_between_cases();
      end
      load_case(name);
      apply_setup();
      streams_load(NEVER);
      wait_preload();
      wait_leading_halves();
      @(negedge clk);
      result_stop_at = results_per_frame - 1;
      start_frame();
      waited = 0;
      while (!(result_got == result_stop_at && res_valid === 1'b1)) begin
        @(posedge clk);
        waited = waited + 1;
        if (waited > FRAME_TIMEOUT) begin
          fail($sformatf("busy_done: the last result row of case %s never waited", name));
          finish_run();
        end
      end
      clk_cycles(100);

      // the read's request is sampled at the end of its cycle n
      offset_ns = -2.5 * period_ns + 0.3 * trial;
      @(negedge cfg_clk);
      cfg_raise(1'b0, ADDR_STATUS, 32'h0);
      sample_time = $realtime + CFG_HALF_NS;
      #(sample_time + offset_ns - $realtime);
      result_stop_at = NEVER;
      cfg_finish(1'b0, ADDR_STATUS, status);
      if (status[BUSY] !== 1'b1 && status[DONE] !== 1'b1) begin
        gaps = gaps + 1;
        fail($sformatf("busy_done: STATUS %h with the last row let go %0.2f ns from the read's sampling edge, expected busy or done",
                       status, offset_ns));
      end
      wait_frame_irq(0);
      complete_frame(0, 32'h0);
      check_case_end();
    end
    $display("busy_done: %0d of %0d STATUS reads at the frame end showed neither busy nor done", gaps, BUSY_DONE_TRIALS);
  endtask

  // MAIN
  // A run may name several tests, separated by commas. Each one starts from a
  // power-on reset of both domains.
  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "chain", "reload", "pointwise", "gated", "resident", "window16": run_case(override_case(name));
      "odd": test_odd();
      "empty": test_empty();
      "waiting": test_waiting(override_case("chain"));
      "dilated": test_dilated();
      "cin16": test_cin16();
      "recurrent": test_recurrent();
      "reset_compute": test_reset_compute();
      "reset_config": test_reset_config();
      "reset_both": test_reset_both();
      "reset_issue": test_reset_issue();
      "reset_reserved": test_reset_reserved();
      "reset_power_on": test_reset_power_on();
      "reset_edges": test_reset_edges();
      "stopped": test_stopped(override_case("chain"));
      "errors": test_errors();
      "irq": test_irq();
      "irq_timing": test_irq_timing();
      "irq_clear": test_irq_clear();
      "backpressure": test_backpressure(override_case("chain"));
      "hidden_timing": test_hidden_timing();
      "one_row": test_one_row();
      "value_rows": test_value_rows();
      "busy_done": test_busy_done(override_case("pointwise"));
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : control
    string tests [$];
    int    first;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    void'($value$plusargs("case=%s", override));
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    foreach (tests[i]) begin
      $display("test %s", tests[i]);
      power_on_reset(tests[i]);
      run_test(tests[i]);
    end
    finish_run();
  end

endmodule
