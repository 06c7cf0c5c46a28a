// Weight decoder, weight store, register file and clock control as they are joined in the top level.
module stream_error_formal #(
  parameter int BOUND = 32,
  parameter int HEADER_BOUND = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] wt_tdata,
  input  logic         wt_tvalid,
  input  logic         wt_tlast,
  input  logic         release_half_valid,
  input  logic         release_half,
  input  logic         decoder_share,
  input  logic         req_level,
  input  logic         req_write,
  input  logic [11:0]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic         busy,
  input  logic         clearing,
  input  logic         frame_done,
  input  logic         start_taken,
  input  logic         clear_taken
);

  // The sequencer side and the register port are left free, so a half may be released
  // at any time and any register access may come, a W1C of STATUS among them. The
  // sequencer's reads of the weight store only steer the macros, which hold nothing
  // here, and the other units' clock requests only open other gates, so these are tied off.

  // CLOCKS AND RESET
  logic reset;
  logic feat_wake_unused;
  logic wt_wake_unused;
  logic [7:0] lane_clk_unused;
  logic [3:0] pair_clk_unused;
  logic sequencer_clk_unused;
  logic ring_clk_unused;
  logic recurrent_clk_unused;
  logic ports_clk_unused;
  logic decoder_clk;
  logic store_clk;
  logic regfile_clk;
  logic cfg_pending;
  logic regfile_own_request;
  logic decoder_own_request;
  logic stream_error;
  logic store_request;

  assign store_request = decoder_own_request || decoder_share || release_half_valid;

  clock_control u_clock_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .feat_valid        (1'b0),
    .wt_tvalid         (wt_tvalid),
    .cfg_pending       (cfg_pending),
    .lane_request      (8'd0),
    .sequencer_request (1'b0),
    .ring_request      (1'b0),
    .pair_request      (4'd0),
    .decoder_request   (decoder_own_request),
    .store_request     (store_request),
    .recurrent_request (1'b0),
    .regfile_request   (regfile_own_request || stream_error),
    .ports_request     (1'b0),
    .reset             (reset),
    .feat_wake         (feat_wake_unused),
    .wt_wake           (wt_wake_unused),
    .lane_clk          (lane_clk_unused),
    .pair_clk          (pair_clk_unused),
    .sequencer_clk     (sequencer_clk_unused),
    .ring_clk          (ring_clk_unused),
    .decoder_clk       (decoder_clk),
    .store_clk         (store_clk),
    .recurrent_clk     (recurrent_clk_unused),
    .regfile_clk       (regfile_clk),
    .ports_clk         (ports_clk_unused)
  );

  // REGISTER FILE
  logic          ack_level_unused;
  logic [31:0]   ack_rdata_unused;
  logic          irq_level_unused;
  logic [1023:0] layer_table_unused;
  logic [15:0]   frame_steps_unused;
  logic [3:0]    layer_count_unused;
  logic          start_pending_unused;
  logic          clear_pending_unused;
  logic [7:0]    ring_word_written_unused;
  logic          entry0_config_written_unused;
  logic [1:0]    half_full;

  register_file u_register_file (
    .clk                   (clk),
    .regfile_clk           (regfile_clk),
    .reset                 (reset),
    .req_level             (req_level),
    .req_write             (req_write),
    .req_addr              (req_addr),
    .req_wdata             (req_wdata),
    .ack_level             (ack_level_unused),
    .ack_rdata             (ack_rdata_unused),
    .irq_level             (irq_level_unused),
    .cfg_pending           (cfg_pending),
    .regfile_request       (regfile_own_request),
    .layer_table           (layer_table_unused),
    .frame_steps           (frame_steps_unused),
    .layer_count           (layer_count_unused),
    .start_pending         (start_pending_unused),
    .clear_pending         (clear_pending_unused),
    .start_taken           (start_taken),
    .clear_taken           (clear_taken),
    .ring_word_written     (ring_word_written_unused),
    .entry0_config_written (entry0_config_written_unused),
    .busy                  (busy),
    .clearing              (clearing),
    .frame_done            (frame_done),
    .step_count            (16'd0),
    .stream_error          (stream_error),
    .half_full             (half_full)
  );

  // WEIGHT DECODER AND STORE
  logic         wt_tready;
  logic         write_half;
  logic         mask_write;
  logic [7:0]   mask_row;
  logic [127:0] mask_data;
  logic         value_write;
  logic [7:0]   value_row;
  logic [127:0] value_data;
  logic         fill_done;
  logic [127:0] mask_read_data_unused;
  logic [127:0] value_read_data_unused;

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
    .mask_read_half     (1'b0),
    .value_read_half    (1'b0),
    .mask_read          (1'b0),
    .mask_read_row      (8'd0),
    .value_read         (1'b0),
    .value_read_row     (8'd0),
    .mask_read_data     (mask_read_data_unused),
    .value_read_data    (value_read_data_unused),
    .release_half_valid (release_half_valid),
    .release_half       (release_half)
  );

  // PROPERTIES
  stream_error_properties #(
    .BOUND        (BOUND),
    .HEADER_BOUND (HEADER_BOUND)
  ) u_properties (
    .clk          (clk),
    .reset        (reset),
    .wt_tdata     (wt_tdata),
    .wt_tvalid    (wt_tvalid),
    .wt_tlast     (wt_tlast),
    .wt_tready    (wt_tready),
    .half_full    (half_full),
    .stream_error (stream_error),
    .status_error (u_register_file.stream_error_status)
  );

  // LEMMAS
  stream_error_invariant u_invariant (
    .clk            (clk),
    .reset_seen     (u_properties.reset_seen),
    .wt_tdata       (wt_tdata),
    .packet_state   (u_properties.packet_state),
    .position       (u_properties.position),
    .packet_half    (u_properties.packet_half),
    .packet_ternary (u_properties.ternary),
    .packet_rows_m1 (u_properties.rows_m1),
    .writing        (u_properties.writing),
    .writing_half   (u_properties.writing_half),
    .open_count     (u_properties.open_count),
    .state          (u_weight_decoder.state),
    .wt_tready      (wt_tready),
    .append         (u_weight_decoder.append),
    .beat_valid     (u_weight_decoder.beat_valid),
    .beat_data      (u_weight_decoder.beat_data),
    .beat_last      (u_weight_decoder.beat_last),
    .write_half     (write_half),
    .ternary        (u_weight_decoder.ternary),
    .rows_m1        (u_weight_decoder.rows_m1),
    .row            (u_weight_decoder.row),
    .lane           (u_weight_decoder.lane),
    .stage_rows     (u_weight_decoder.stage_rows),
    .value_base     (u_weight_decoder.value_base),
    .position_ready (u_weight_decoder.position_ready),
    .value_write    (value_write),
    .value_final    (u_weight_decoder.value_final),
    .value_index    (u_weight_decoder.value_index),
    .value_count    (u_weight_decoder.value_count),
    .words          (u_weight_decoder.words),
    .word_ones      (u_weight_decoder.word_ones),
    .word_length    (u_weight_decoder.word_length),
    .byte_ones      (u_weight_decoder.byte_ones),
    .counting       (u_weight_decoder.counting),
    .counting_slot  (u_weight_decoder.counting_slot),
    .read_pointer   (u_weight_decoder.read_pointer),
    .buffer_count   (u_weight_decoder.buffer_count),
    .write_slot     (u_weight_decoder.write_slot),
    .slot_last      (u_weight_decoder.slot_last),
    .last_appended  (u_weight_decoder.last_appended),
    .fill_done      (fill_done),
    .stream_error   (stream_error),
    .half_full      (half_full)
  );

endmodule
