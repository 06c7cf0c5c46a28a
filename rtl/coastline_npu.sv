// Sparse INT8 inference engine with eight lockstep lanes, a dilated input ring and a recurrent unit.
module coastline_npu
  import coastline_npu_pkg::LANES;
(
  input  logic         clk,
  input  logic         rst_n,

  // Weight stream
  input  logic [127:0] wt_tdata,
  input  logic         wt_tvalid,
  input  logic         wt_tlast,
  output logic         wt_tready,

  // Features
  input  logic [63:0]  feat_data,
  input  logic         feat_valid,
  output logic         feat_ready,

  // Results
  output logic [63:0]  res_data,
  output logic         res_valid,
  input  logic         res_ready,

  // Register port
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_irq,

  // Test
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // CLOCKS AND RESET
  logic             reset;
  logic             feat_wake_unused;
  logic             wt_wake_unused;
  logic [LANES-1:0] lane_clk;
  logic [LANES/2-1:0] pair_clk;
  logic             sequencer_clk;
  logic             ring_clk;
  logic             decoder_clk;
  logic             store_clk;
  logic             recurrent_clk;
  logic             regfile_clk;
  logic             ports_clk;
  logic [LANES-1:0] lane_request;
  logic [LANES/2-1:0] pair_request;
  logic             sequencer_request;
  logic             ring_share;
  logic             recurrent_share;
  logic             ports_share;
  logic             decoder_share;
  logic             store_request;
  logic             release_half_valid;
  logic             cfg_pending;
  logic             regfile_own_request;
  logic             decoder_own_request;
  logic             recurrent_busy;
  logic             ports_busy;
  logic             result_empty;
  logic             feature_write_valid;
  logic             stream_error;

  // Scan chains are stitched after placement, so the RTL leaves the scan pins open.
  logic [7:0]       scan_in_unused;

  assign scan_in_unused = scan_in;
  assign scan_out = 8'd0;

  // The weight store's clock runs while the decoder writes, through the frame
  // for the sequencer's reads, and for a release.
  assign store_request = decoder_own_request || decoder_share || release_half_valid;

  clock_control u_clock_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .feat_valid        (feat_valid),
    .wt_tvalid         (wt_tvalid),
    .cfg_pending       (cfg_pending),
    .lane_request      (lane_request),
    .sequencer_request (sequencer_request),
    .ring_request      (ring_share || feature_write_valid),
    .pair_request      (pair_request),
    .decoder_request   (decoder_own_request),
    .store_request     (store_request),
    .recurrent_request (recurrent_busy || recurrent_share),
    .regfile_request   (regfile_own_request || stream_error),
    .ports_request     (ports_share || ports_busy || !result_empty),
    .reset             (reset),
    .feat_wake         (feat_wake_unused),
    .wt_wake           (wt_wake_unused),
    .lane_clk          (lane_clk),
    .pair_clk          (pair_clk),
    .sequencer_clk     (sequencer_clk),
    .ring_clk          (ring_clk),
    .decoder_clk       (decoder_clk),
    .store_clk         (store_clk),
    .recurrent_clk     (recurrent_clk),
    .regfile_clk       (regfile_clk),
    .ports_clk         (ports_clk)
  );

  // REGISTER PORT AND REGISTER FILE
  logic          req_level;
  logic          req_write;
  logic [11:0]   req_addr;
  logic [31:0]   req_wdata;
  logic          ack_level;
  logic [31:0]   ack_rdata;
  logic          irq_level;
  logic [1023:0] layer_table;
  logic [15:0]   frame_steps;
  logic [3:0]    layer_count;
  logic          start_pending;
  logic          clear_pending;
  logic          start_taken;
  logic          clear_taken;
  logic [7:0]    ring_word_written;
  logic          entry0_config_written;
  logic          busy;
  logic          clearing;
  logic          frame_done;
  logic [15:0]   step_count;
  logic [1:0]    half_full;

  register_port u_register_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cfg_irq    (cfg_irq),
    .req_level  (req_level),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_level  (ack_level),
    .ack_rdata  (ack_rdata),
    .irq_level  (irq_level)
  );

  register_file u_register_file (
    .clk               (clk),
    .regfile_clk       (regfile_clk),
    .reset             (reset),
    .req_level         (req_level),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .ack_level         (ack_level),
    .ack_rdata         (ack_rdata),
    .irq_level         (irq_level),
    .cfg_pending       (cfg_pending),
    .regfile_request   (regfile_own_request),
    .layer_table       (layer_table),
    .frame_steps       (frame_steps),
    .layer_count       (layer_count),
    .start_pending     (start_pending),
    .clear_pending     (clear_pending),
    .start_taken       (start_taken),
    .clear_taken       (clear_taken),
    .ring_word_written (ring_word_written),
    .entry0_config_written (entry0_config_written),
    .busy              (busy),
    .clearing          (clearing),
    .frame_done        (frame_done),
    .step_count        (step_count),
    .stream_error      (stream_error),
    .half_full         (half_full)
  );

  // WEIGHT DECODER AND BUFFERS
  logic         write_half;
  logic         mask_write;
  logic [7:0]   mask_row;
  logic [127:0] mask_data;
  logic         value_write;
  logic [7:0]   value_row;
  logic [127:0] value_data;
  logic         fill_done;
  logic         mask_read;
  logic [7:0]   mask_read_row;
  logic         mask_read_half;
  logic [127:0] mask_read_data;
  logic         value_read;
  logic [7:0]   value_read_row;
  logic         value_read_half;
  logic [127:0] value_read_data;
  logic         release_half;

  weight_decoder u_weight_decoder (
    .clk             (decoder_clk),
    .reset           (reset),
    .wt_tdata        (wt_tdata),
    .wt_tvalid       (wt_tvalid),
    .wt_tlast        (wt_tlast),
    .wt_tready       (wt_tready),
    .half_full       (half_full),
    .write_half      (write_half),
    .mask_write      (mask_write),
    .mask_row        (mask_row),
    .mask_data       (mask_data),
    .value_write     (value_write),
    .value_row       (value_row),
    .value_data      (value_data),
    .fill_done       (fill_done),
    .stream_error    (stream_error),
    .decoder_request (decoder_own_request)
  );

  weight_store u_weight_store (
    .clk                (store_clk),
    .reset              (reset),
    .write_half         (write_half),
    .mask_write         (mask_write),
    .value_write        (value_write),
    .mask_row           (mask_row),
    .value_row          (value_row),
    .mask_data          (mask_data),
    .value_data         (value_data),
    .fill_done          (fill_done),
    .half_full          (half_full),
    .mask_read_half     (mask_read_half),
    .value_read_half    (value_read_half),
    .mask_read          (mask_read),
    .mask_read_row      (mask_read_row),
    .value_read         (value_read),
    .value_read_row     (value_read_row),
    .mask_read_data     (mask_read_data),
    .value_read_data    (value_read_data),
    .release_half_valid (release_half_valid),
    .release_half       (release_half)
  );

  // FEATURE INPUT AND RESULT OUTPUT
  logic        feature_accept;
  logic [7:0]  spare_row;
  logic [4:0]  beats_per_step;
  logic        spare_full;
  logic        spare_taken;
  logic        feature_write_ready;
  logic [7:0]  feature_write_row;
  logic [1:0]  feature_write_bank;
  logic [63:0] feature_write_data;
  logic        result_push;
  logic [63:0] push_data;
  logic [2:0]  free_slots;

  feature_input u_feature_input (
    .clk            (ports_clk),
    .reset          (reset),
    .feat_data      (feat_data),
    .feat_valid     (feat_valid),
    .feat_ready     (feat_ready),
    .accept         (feature_accept),
    .spare_row      (spare_row),
    .beats_per_step (beats_per_step),
    .spare_full     (spare_full),
    .spare_taken    (spare_taken),
    .write_valid    (feature_write_valid),
    .write_ready    (feature_write_ready),
    .write_row      (feature_write_row),
    .write_bank     (feature_write_bank),
    .write_data     (feature_write_data),
    .ports_busy     (ports_busy)
  );

  result_output u_result_output (
    .clk        (ports_clk),
    .reset      (reset),
    .push       (result_push),
    .push_data  (push_data),
    .free_slots (free_slots),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .empty      (result_empty)
  );

  // RING AND WINDOW
  logic                   clear_start;
  logic                   generating;
  logic                   read_request;
  logic [7:0]             read_row;
  logic                   read_grant;
  logic                   read_e1;
  logic [255:0]           bank_data;
  logic                   ring_push;
  logic [7:0]             ring_push_row;
  logic [1:0]             ring_push_bank;
  logic                   result_written;
  logic                   ring_queue_empty;
  logic                   hidden_load_e1;
  logic                   hidden_window_e1;
  logic [LANES/2-1:0]     pair_load_e2;
  logic                   hidden_source_e2;
  logic                   half_e2;
  logic [LANES/2*128-1:0] pair_window_e3;
  logic [511:0]           hidden;

  ring_controller u_ring_controller (
    .clk            (ring_clk),
    .reset          (reset),
    .clear_start    (clear_start),
    .clearing       (clearing),
    .generating     (generating),
    .read_request   (read_request),
    .read_row       (read_row),
    .read_grant     (read_grant),
    .read_e1        (read_e1),
    .bank_data      (bank_data),
    .result_push    (ring_push),
    .result_row     (ring_push_row),
    .result_bank    (ring_push_bank),
    .result_data    (push_data),
    .result_written (result_written),
    .queue_empty    (ring_queue_empty),
    .feature_valid  (feature_write_valid),
    .feature_row    (feature_write_row),
    .feature_bank   (feature_write_bank),
    .feature_data   (feature_write_data),
    .feature_ready  (feature_write_ready)
  );

  window_buffer u_window_buffer (
    .clk              (ring_clk),
    .pair_clk         (pair_clk),
    .bank_data        (bank_data),
    .ring_load_e1     (read_e1),
    .hidden           (hidden),
    .hidden_load_e1   (hidden_load_e1),
    .hidden_window_e1 (hidden_window_e1),
    .pair_load_e2     (pair_load_e2),
    .hidden_source_e2 (hidden_source_e2),
    .half_e2          (half_e2),
    .pair_window_e3   (pair_window_e3)
  );

  // SEQUENCER AND PICKER
  logic                 picker_issue_e1;
  logic                 picker_new_e1;
  logic [16*LANES-1:0]  picker_mask_e1;
  logic [16*LANES-1:0]  pick_index_e3;
  logic                 issue_e1;
  logic                 issue_e2;
  logic [LANES-1:0]     active_e1;
  logic [LANES-1:0]     active_e2;
  logic [LANES-1:0]     pick_valid_e3;
  logic                 pick_first_e3;
  logic                 pick_last_e3;
  logic [15:0]          scale_e3;
  logic [4:0]           shift_e3;
  logic                 relu_e3;
  logic [8*LANES-1:0]   lane_results;
  logic [LANES-1:0]     lane_result_valid;
  logic                 recurrent_clear;
  logic                 recurrent_valid;
  logic [2:0]           recurrent_kind;
  logic [2:0]           recurrent_pass;
  logic                 recurrent_last_pass;
  logic [63:0]          recurrent_results;
  logic                 hidden_loaded;

  sequencer u_sequencer (
    .clk                 (sequencer_clk),
    .pair_clk            (pair_clk),
    .reset               (reset),
    .layer_table         (layer_table),
    .frame_steps         (frame_steps),
    .layer_count         (layer_count),
    .start_pending       (start_pending),
    .clear_pending       (clear_pending),
    .start_taken         (start_taken),
    .clear_taken         (clear_taken),
    .ring_word_written   (ring_word_written),
    .entry0_config_written (entry0_config_written),
    .busy                (busy),
    .frame_done          (frame_done),
    .step_count          (step_count),
    .half_full           (half_full),
    .mask_read           (mask_read),
    .mask_read_row       (mask_read_row),
    .mask_read_half      (mask_read_half),
    .mask_read_data      (mask_read_data),
    .value_read          (value_read),
    .value_read_row      (value_read_row),
    .value_read_half     (value_read_half),
    .release_half_valid  (release_half_valid),
    .release_half        (release_half),
    .picker_issue_e1     (picker_issue_e1),
    .picker_new_e1       (picker_new_e1),
    .picker_mask_e1      (picker_mask_e1),
    .clearing            (clearing),
    .clear_start         (clear_start),
    .generating          (generating),
    .read_request        (read_request),
    .read_row            (read_row),
    .read_grant          (read_grant),
    .ring_push           (ring_push),
    .ring_push_row       (ring_push_row),
    .ring_push_bank      (ring_push_bank),
    .push_data           (push_data),
    .result_written      (result_written),
    .ring_queue_empty    (ring_queue_empty),
    .hidden_load_e1      (hidden_load_e1),
    .hidden_window_e1    (hidden_window_e1),
    .pair_load_e2        (pair_load_e2),
    .hidden_source_e2    (hidden_source_e2),
    .half_e2             (half_e2),
    .issue_e1            (issue_e1),
    .issue_e2            (issue_e2),
    .active_e1           (active_e1),
    .active_e2           (active_e2),
    .pick_valid_e3       (pick_valid_e3),
    .pick_first_e3       (pick_first_e3),
    .pick_last_e3        (pick_last_e3),
    .scale_e3            (scale_e3),
    .shift_e3            (shift_e3),
    .relu_e3             (relu_e3),
    .lane_results        (lane_results),
    .lane_result_valid   (lane_result_valid),
    .recurrent_clear     (recurrent_clear),
    .recurrent_valid     (recurrent_valid),
    .recurrent_kind      (recurrent_kind),
    .recurrent_pass      (recurrent_pass),
    .recurrent_last_pass (recurrent_last_pass),
    .recurrent_results   (recurrent_results),
    .hidden              (hidden),
    .hidden_loaded       (hidden_loaded),
    .result_push         (result_push),
    .free_slots          (free_slots),
    .result_empty        (result_empty),
    .feature_accept      (feature_accept),
    .spare_row           (spare_row),
    .beats_per_step      (beats_per_step),
    .spare_full          (spare_full),
    .spare_taken         (spare_taken),
    .lane_request        (lane_request),
    .pair_request        (pair_request),
    .sequencer_request   (sequencer_request),
    .ring_share          (ring_share),
    .recurrent_share     (recurrent_share),
    .ports_share         (ports_share),
    .decoder_share       (decoder_share)
  );

  mask_picker u_mask_picker (
    .clk             (sequencer_clk),
    .pair_clk        (pair_clk),
    .reset           (reset),
    .issue_e1        (picker_issue_e1),
    .new_position_e1 (picker_new_e1),
    .active_e1       (active_e1),
    .active_e2       (active_e2),
    .mask_e1         (picker_mask_e1),
    .pick_index_e3   (pick_index_e3)
  );

  // VALUE ROW (E2) AND WEIGHTS (E3)
  // Only the slices of busy lanes load.
  logic [127:0] value_e2;
  logic [127:0] weight_e3;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_weights
    always_ff @(posedge pair_clk[l/2]) begin
      if (issue_e1 && active_e1[l]) begin
        value_e2[16*l +: 16] <= value_read_data[16*l +: 16];
      end
      if (issue_e2 && active_e2[l]) begin
        weight_e3[16*l +: 16] <= value_e2[16*l +: 16];
      end
    end
  end

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [23:0] accumulator_unused;

    lane u_lane (
      .clk          (lane_clk[l]),
      .reset        (reset),
      .pair_window  (pair_window_e3[128*(l/2) +: 128]),
      .pick_index   (pick_index_e3[16*l +: 16]),
      .pick_weight  (weight_e3[16*l +: 16]),
      .pick_valid   (pick_valid_e3[l]),
      .pick_first   (pick_first_e3),
      .pick_last    (pick_last_e3),
      .scale        (scale_e3),
      .shift        (shift_e3),
      .relu         (relu_e3),
      .result_valid (lane_result_valid[l]),
      .result       (lane_results[8*l +: 8]),
      .accumulator  (accumulator_unused)
    );
  end

  // RECURRENT UNIT
  recurrent_unit u_recurrent_unit (
    .clk              (recurrent_clk),
    .reset            (reset),
    .clear            (recurrent_clear),
    .result_valid     (recurrent_valid),
    .result_kind      (recurrent_kind),
    .result_pass      (recurrent_pass),
    .result_last_pass (recurrent_last_pass),
    .results          (recurrent_results),
    .hidden           (hidden),
    .hidden_loaded    (hidden_loaded),
    .busy             (recurrent_busy)
  );

  // ASSERTIONS
  // A window read sampled by the banks at E1 loads its operands at E4.
  assert property (@(posedge clk) disable iff (reset) read_e1 |=> pair_load_e2 != '0);
  assert property (@(posedge clk) disable iff (reset) $past(read_e1, 2) |-> pick_valid_e3 != '0);

  // Every access of the weight store comes with its clock.
  assert property (@(posedge clk) disable iff (reset) (mask_read || value_read || mask_write || value_write || fill_done) |-> store_request);

  // The h8 operand copy changes only when it is loaded or cleared.
  assert property (@(posedge clk) disable iff (reset) $changed(hidden) |-> hidden_loaded || $past(recurrent_clear));

  // A pair copy loads with the first issue of a position only. Every later issue of the position
  // finds the same half in the window registers.
  for (genvar p = 0; p < LANES / 2; p++) begin : g_pair_copy
    assert property (@(posedge clk) disable iff (reset)
      issue_e2 && (active_e2[2*p] || active_e2[2*p+1]) && !pair_load_e2[p] |->
      pair_window_e3[128*p +: 128] == u_window_buffer.selected_half);

    // Cases the copy must hold through. Each prints a line that make cover-points counts, so the
    // line keeps the form COVER label, or COVER label pair p.
    later_hidden_issue: cover property (@(posedge clk) disable iff (reset)
      issue_e2 && hidden_source_e2 && (active_e2[2*p] || active_e2[2*p+1]) && !pair_load_e2[p])
      $display("COVER later_hidden_issue pair %0d", p);
    back_to_back_half_change: cover property (@(posedge clk) disable iff (reset)
      issue_e2 && pair_load_e2[p] && $past(issue_e2 && (active_e2[2*p] || active_e2[2*p+1])) &&
      {hidden_source_e2, half_e2} != $past({hidden_source_e2, half_e2}))
      $display("COVER back_to_back_half_change pair %0d", p);
  end

  // Issues in flight when the compute reset takes effect, which clears them and not the copies.
  reset_with_issue: cover property (@(posedge clk) reset && (issue_e1 || issue_e2))
    $display("COVER reset_with_issue");

  // A ring read sampled by the banks at E1 is in every busy lane's operand registers at E4, three
  // edges later. The check sees read_e1 at E2 and the loaded operands at E5.
  for (genvar l = 0; l < LANES; l++) begin : g_ring_operand
    for (genvar n = 0; n < 4; n++) begin : g_pick
      assert property (@(posedge clk) disable iff (reset)
        $past(read_e1 && active_e1[l], 3) |-> $past(pick_valid_e3[l]) &&
        g_lane[l].u_lane.operand_e4[n] == 8'($past(bank_data, 3) >> (128 * $past(half_e2, 2) + 8 * $past(pick_index_e3[16*l + 4*n +: 4]))));
    end
  end

endmodule
