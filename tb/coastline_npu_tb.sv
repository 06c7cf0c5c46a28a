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
  localparam logic [11:0] ADDR_TABLE = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h434e_5031;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_CLEAR = 32'h2;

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
  longint feature_blocked_until = 0;          // ring clear after CLEAR
  bit  idle_window = 1'b0;
  logic result_held = 1'b0;
  logic [63:0] result_held_data = '0;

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

  // The register clock starts at a non-integer offset, so its edges sweep
  // across the clk phase during a run.
  initial begin : register_clock
    #3.217;
    forever begin
      #5.0 cfg_clk = ~cfg_clk;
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

    // ring clear after reset
    if (rst_n && compute_release_edges < 256) begin
      assert (feat_ready === 1'b0)
        else fail($sformatf("feat_ready high %0d edges after rst_n rose, inside the 256-cycle ring clear", compute_release_edges + 1));
    end

    if (rst_n && cycle < feature_blocked_until) begin
      assert (feat_ready === 1'b0) else fail("feat_ready high during the ring clear after CLEAR");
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
    result_held <= (rst_n || compute_reset_edges < 2) && res_valid === 1'b1 && !res_ready;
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

    if (cfg_rst_n) begin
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
    if (address >= ADDR_TABLE && address < ADDR_TABLE + 12'd32) begin
      return shadow_table[5'(address - ADDR_TABLE)];
    end
    return 32'h0;
  endfunction

  task automatic shadow_reset();
    shadow_frame_steps = 32'd1;
    shadow_layer_count = 32'd1;
    for (int i = 0; i < 32; i++) begin
      shadow_table[i] = 32'h0;
    end
  endtask

  // Mirror of a write that the engine accepts when it is not busy.
  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data);
    if (address == ADDR_FRAME_STEPS) begin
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
  // after a compute reset they are written first, ahead of the ring clear.
  task automatic apply_setup_entry0();
    for (int i = 0; i < setup_count; i++) begin
      if (entry0_word(i)) begin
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
  task automatic power_on_reset();
    $assertoff(0, dut);
    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    shadow_reset();
    clk_cycles(3);
    $asserton(0, dut);
    cfg_cycles(3);
    clk_cycles(8);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Compute reset in mid-run. Streams keep offering beats while it lasts.
  // Release comes just after a rising edge at which the drivers restart with
  // beat 0 of each stream, and the register read is raised at the same time,
  // so all three are presented in the first clk cycle after release.
  task automatic compute_reset(input int low_cycles, input logic [11:0] first_read, input logic [31:0] first_expected);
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
    cfg_raise(1'b0, first_read, 32'h0);
    cfg_finish(1'b0, first_read, data);
    if (data !== first_expected) begin
      fail($sformatf("read of 0x%03h raised with rst_n release: expected reset value %h, seen %h", first_read,
                     first_expected, data));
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
  // The fill takes 256 cycles from the write, which comes before its ack,
  // so feat_ready must stay low for at least 200 cycles after the ack.
  task automatic clear_engine();
    logic [31:0] status;
    reg_write(ADDR_CTRL, CTRL_CLEAR);
    feature_blocked_until = cycle + 200;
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
    compute_reset(12, ADDR_FRAME_STEPS, 32'd1);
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
    compute_reset(12, ADDR_LAYER_COUNT, 32'd1);
    replay_after_reset(1'b1);

    // done left set, then a compute reset with a read raised inside it
    reset_with_done_pending();
    check_spare_after_reset();
    check_readies_before_reset();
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
  endtask

  // After compute_reset: reset values, then the case from the start, all
  // frames or all but the last.
  task automatic replay_after_reset(input bit hold_last);
    logic [31:0] status;
    apply_setup_entry0();
    $display("entry 0 configured %0d clk cycles after reset release", cycle - release_cycle);
    if (feature_sent != 0) begin
      fail("bench: a feature beat was taken before entry 0 was configured after the reset, so the replay is void");
    end
    reg_expect(ADDR_STEP_COUNT, 32'h0, "STEP_COUNT after compute reset");
    reg_expect(ADDR_TABLE + 12'd2, 32'h0, "ENTRY_QUANT 0 after compute reset");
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
  // together with the release.
  task automatic cfg_reset_during_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                         input int phase, input logic [11:0] next_read);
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
    cfg_raise(1'b0, next_read, 32'h0);
    cfg_finish(1'b0, next_read, seen);
    if (seen !== expected_read(next_read)) begin
      fail($sformatf("read of 0x%03h raised with cfg_rst_n release: expected %h, seen %h", next_read,
                     expected_read(next_read), seen));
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
    cfg_reset_during_access(1'b1, setup_words[half][43:32], setup_words[half][31:0], 1, setup_words[0][43:32]);
    for (int i = half; i < setup_count; i++) begin
      reg_set(setup_words[i][43:32], setup_words[i][31:0]);
    end
    streams_load(NEVER);
    wait_preload();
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
    cfg_reset_during_access(1'b0, ADDR_STATUS, 32'h0, 2, ADDR_FRAME_STEPS);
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
    if (frame_count > 1) begin
      run_frames(1, frame_count - 1);
    end
    check_case_end();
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
    unmapped[0] = 12'h006;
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

    // START while clearing is ignored
    reg_write(ADDR_CTRL, CTRL_CLEAR);
    reg_write(ADDR_CTRL, CTRL_START);
    read_status(status);
    if (status[CLEARING] !== 1'b1 || status[BUSY] !== 1'b0) begin
      fail($sformatf("STATUS %h after START written while clearing, expected clearing and not busy", status));
    end
    wait_clearing_done();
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
    clk_cycles(50);
  endtask

  task automatic expect_table_error(input string what);
    logic [31:0] status;
    read_status(status);
    if (status[TABLE_ERROR] !== 1'b1) begin
      fail($sformatf("%s: STATUS %h, expected table_error", what, status));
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
    reg_write(ADDR_STATUS, 32'h1 << STREAM_ERROR);
    read_status(status);
    if (status[STREAM_ERROR] !== 1'b0) begin
      fail($sformatf("%s: STATUS %h, stream_error not cleared by W1C", what, status));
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

  // MAIN
  // A run may name several tests, separated by commas. Each one starts from a
  // power-on reset of both domains.
  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "chain", "reload", "pointwise", "gated", "odd", "resident": run_case(override_case(name));
      "empty": test_empty();
      "waiting": test_waiting(override_case("chain"));
      "dilated": test_dilated();
      "cin16": test_cin16();
      "recurrent": test_recurrent();
      "reset_compute": test_reset_compute();
      "reset_config": test_reset_config();
      "stopped": test_stopped(override_case("chain"));
      "errors": test_errors();
      "backpressure": test_backpressure(override_case("chain"));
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
      power_on_reset();
      run_test(tests[i]);
    end
    finish_run();
  end

endmodule
