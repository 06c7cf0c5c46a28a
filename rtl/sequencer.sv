// Walks the layer table every time step and issues one value row per cycle to the lanes in lockstep.
module sequencer
  import coastline_npu_pkg::*;
(
  input  logic                clk,
  input  logic [LANES/2-1:0]  pair_clk,         // lane pair p, for the masks of lanes 2p and 2p+1
  input  logic                reset,

  // Register file
  input  logic [1023:0]       layer_table,
  input  logic [15:0]         frame_steps,
  input  logic [3:0]          layer_count,
  input  logic                start_pending,
  input  logic                clear_pending,
  output logic                start_taken,
  output logic                clear_taken,
  input  logic [7:0]          ring_word_written,
  input  logic                entry0_config_written,
  output logic                busy,
  output logic                frame_done,
  output logic [15:0]         step_count,

  // Weight store
  input  logic [1:0]          half_full,
  output logic                mask_read,
  output logic [7:0]          mask_read_row,
  output logic                mask_read_half,
  input  logic [127:0]        mask_read_data,
  output logic                value_read,
  output logic [7:0]          value_read_row,
  output logic                value_read_half,
  output logic                release_half_valid,
  output logic                release_half,

  // Mask picker
  output logic                picker_issue_e1,
  output logic                picker_new_e1,
  output logic [16*LANES-1:0] picker_mask_e1,

  // Ring controller
  input  logic                clearing,
  output logic                clear_start,
  output logic                generating,       // the step's positions are not all emitted yet
  output logic                read_request,
  output logic [7:0]          read_row,
  input  logic                read_grant,
  output logic                ring_push,
  output logic [7:0]          ring_push_row,
  output logic [1:0]          ring_push_bank,
  output logic [63:0]         push_data,        // shared by the ring and result pushes
  input  logic                result_written,
  input  logic                ring_queue_empty,

  // Window buffer
  output logic                hidden_load_e1,
  output logic                hidden_window_e1,
  output logic [LANES/2-1:0]  pair_load_e2,
  output logic                hidden_source_e2,
  output logic                half_e2,

  // Value row and lanes
  output logic                issue_e1,
  output logic                issue_e2,
  output logic [LANES-1:0]    active_e1,
  output logic [LANES-1:0]    active_e2,
  output logic [LANES-1:0]    pick_valid_e3,
  output logic                pick_first_e3,
  output logic                pick_last_e3,
  output logic [15:0]         scale_e3,
  output logic [4:0]          shift_e3,
  output logic                relu_e3,
  input  logic [8*LANES-1:0]  lane_results,     // E9, lane l at 8l+7:8l
  input  logic [LANES-1:0]    lane_result_valid,

  // Recurrent unit
  output logic                recurrent_clear,
  output logic                recurrent_valid,
  output logic [2:0]          recurrent_kind,
  output logic [2:0]          recurrent_pass,
  output logic                recurrent_last_pass,
  output logic [63:0]         recurrent_results,
  input  logic [511:0]        hidden,
  input  logic                hidden_loaded,

  // Result output
  output logic                result_push,
  input  logic [2:0]          free_slots,
  input  logic                result_empty,

  // Feature input
  output logic                feature_accept,
  output logic [7:0]          spare_row,
  output logic [4:0]          beats_per_step,
  input  logic                spare_full,
  output logic                spare_taken,

  // Clock requests
  output logic [LANES-1:0]    lane_request,
  output logic [LANES/2-1:0]  pair_request,
  output logic                sequencer_request,
  output logic                ring_share,
  output logic                recurrent_share,
  output logic                ports_share,
  output logic                decoder_share
);

  localparam int DEPTH = 4;         // position queue slots
  localparam int CREDITS = 5;       // positions from emit to last issue: the queue slots and M2
  localparam int DELAY = 10;        // descriptor stages E0 to E9

  // TABLE FIELDS
  logic [2:0]  entry_kind [ENTRIES];
  logic        entry_relu [ENTRIES];
  logic        entry_to_results [ENTRIES];
  logic        entry_to_ring [ENTRIES];
  logic        entry_half [ENTRIES];
  logic        entry_keep [ENTRIES];
  logic        entry_hidden [ENTRIES];
  logic [2:0]  entry_taps_m1 [ENTRIES];
  logic [3:0]  entry_groups [ENTRIES];
  logic [6:0]  entry_outputs_m1 [ENTRIES];
  logic [2:0]  entry_dest [ENTRIES];
  logic [7:0]  entry_base [ENTRIES];
  logic [7:0]  entry_depth [ENTRIES];
  logic [7:0]  entry_dilation [ENTRIES];
  logic [15:0] entry_scale [ENTRIES];
  logic [4:0]  entry_shift [ENTRIES];
  logic [3:0]  entry_width [ENTRIES];       // ring rows per slot

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_kind[e] = layer_table[128*e + FIELD_KIND +: 3];
      entry_relu[e] = layer_table[128*e + FIELD_RELU];
      entry_to_results[e] = layer_table[128*e + FIELD_TO_RESULTS];
      entry_to_ring[e] = layer_table[128*e + FIELD_TO_RING];
      entry_half[e] = layer_table[128*e + FIELD_WEIGHT_HALF];
      entry_keep[e] = layer_table[128*e + FIELD_KEEP_WEIGHTS];
      entry_hidden[e] = layer_table[128*e + FIELD_HIDDEN_INPUT];
      entry_taps_m1[e] = layer_table[128*e + FIELD_TAPS_M1 +: 3];
      entry_groups[e] = layer_table[128*e + FIELD_RING_GROUPS +: 4];
      entry_outputs_m1[e] = layer_table[128*e + FIELD_OUT_CHANNELS_M1 +: 7];
      entry_dest[e] = layer_table[128*e + FIELD_DEST +: 3];
      entry_base[e] = layer_table[128*e + 32 +: 8];
      entry_depth[e] = layer_table[128*e + 40 +: 8];
      entry_dilation[e] = layer_table[128*e + 48 +: 8];
      entry_scale[e] = layer_table[128*e + 64 +: 16];
      entry_shift[e] = layer_table[128*e + 80 +: 5];
      entry_width[e] = 4'((5'(entry_groups[e]) + 5'd1) >> 1);   // 15 groups take 8 rows
    end
  end

  // FRAME CONTROL
  logic [15:0] steps_wanted;
  logic [15:0] steps_generated;
  logic        start_now;
  logic        clear_now;
  logic        drained;
  logic        step_issued;              // last issue of a step

  assign steps_wanted = (frame_steps == 16'd0) ? 16'd1 : frame_steps;
  assign start_now = start_pending && !busy && !clearing && !start_taken;
  assign clear_now = clear_pending && !busy && !clearing && !clear_taken && !start_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      start_taken <= 1'b0;
      clear_taken <= 1'b0;
      clear_start <= 1'b0;
      recurrent_clear <= 1'b0;
      frame_done <= 1'b0;
      step_count <= 16'd0;
    end else begin
      start_taken <= start_now;
      clear_taken <= clear_now;
      clear_start <= clear_now;
      recurrent_clear <= clear_now;
      frame_done <= 1'b0;
      if (start_now) begin
        busy <= 1'b1;
        step_count <= 16'd0;
      end else if (busy && step_issued) begin
        step_count <= step_count + 16'd1;
      end
      if (busy && drained && step_count == steps_wanted && !frame_done) begin
        busy <= 1'b0;
        frame_done <= 1'b1;
      end
    end
  end

  // SLOT COUNTERS
  logic [7:0] current_slot [ENTRIES];
  logic       step_start;
  logic       counters_clear;

  assign counters_clear = clear_now;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (reset || counters_clear || ring_word_written[e]) begin
        current_slot[e] <= 8'd0;
      end else if (step_start) begin
        if (current_slot[e] + 8'd1 >= entry_depth[e]) begin
          current_slot[e] <= 8'd0;
        end else begin
          current_slot[e] <= current_slot[e] + 8'd1;
        end
      end
    end
  end

  // FEATURE SPARE SLOT
  // The spare slot follows slot counter 0 by one. Its features become the
  // current step at a step start, and the feature input may refill the next
  // spare only once every read of the older steps has been issued.
  logic [7:0] spare_slot;
  logic [7:0] spare_slot_next;
  logic       spare_consumed;
  logic [1:0] steps_open;               // steps generated but not fully issued
  logic       spare_release;

  assign spare_release = spare_consumed && steps_open <= 2'd1 && !spare_taken;

  always_comb begin
    spare_slot_next = spare_slot;
    if (counters_clear || ring_word_written[0]) begin
      spare_slot_next = (entry_depth[0] > 8'd1) ? 8'd1 : 8'd0;
    end else if (spare_release) begin
      if (spare_slot + 8'd1 >= entry_depth[0]) begin
        spare_slot_next = 8'd0;
      end else begin
        spare_slot_next = spare_slot + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_slot <= 8'd1;
      spare_consumed <= 1'b0;
      spare_taken <= 1'b0;
      steps_open <= 2'd0;
    end else begin
      spare_slot <= spare_slot_next;
      spare_taken <= spare_release || counters_clear || ring_word_written[0];
      if (counters_clear || ring_word_written[0] || spare_release) begin
        spare_consumed <= 1'b0;
      end else if (step_start) begin
        spare_consumed <= 1'b1;
      end
      steps_open <= steps_open + 2'(step_start) - 2'(step_issued);
    end
  end

  always_ff @(posedge clk) begin
    spare_row <= entry_base[0] + 8'(spare_slot_next * entry_width[0]);
  end

  assign beats_per_step = {entry_groups[0], 1'b0};
  assign feature_accept = !clearing;

  // WEIGHT HALVES
  // A half released by an entry holds stale weights until the decoder has
  // emptied and refilled it.
  logic [1:0] half_stale;
  logic       stale_set;
  logic       stale_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      half_stale <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (stale_set && stale_half == 1'(h)) begin
          half_stale[h] <= 1'b1;
        end else if (!half_full[h]) begin
          half_stale[h] <= 1'b0;
        end
      end
    end
  end

  // POSITION GENERATOR
  logic [2:0] gen_entry;
  logic [3:0] gen_pass;
  logic [2:0] gen_tap;
  logic [3:0] gen_group;
  logic       gen_hidden;
  logic [1:0] gen_hidden_group;
  logic [7:0] gen_slot;
  logic [7:0] gen_mask_row;
  logic       gen_entry_start;
  logic [2:0] slots_used;
  logic       pop;

  logic [3:0] g_groups;
  logic [2:0] g_taps_m1;
  logic       g_hidden_input;
  logic       g_half;
  logic [7:0] position_slot;
  logic [8:0] tap_difference;
  logic [7:0] next_tap_slot;
  logic       last_group;
  logic       last_tap;
  logic       last_hidden_group;
  logic       position_first;
  logic       position_last;
  logic       pass_last;
  logic       entry_last;
  logic       emit;
  logic [2:0] next_entry;

  assign g_groups = entry_groups[gen_entry];
  assign g_taps_m1 = entry_taps_m1[gen_entry];
  assign g_hidden_input = entry_hidden[gen_entry];
  assign g_half = entry_half[gen_entry];
  assign position_slot = (gen_tap == 3'd0) ? current_slot[gen_entry] : gen_slot;
  assign tap_difference = {1'b0, position_slot} - {1'b0, entry_dilation[gen_entry]};
  assign next_tap_slot = tap_difference[8] ? tap_difference[7:0] + entry_depth[gen_entry] : tap_difference[7:0];
  assign last_group = gen_group == g_groups - 4'd1;
  assign last_tap = gen_tap == g_taps_m1;
  assign last_hidden_group = gen_hidden_group == 2'd3;
  assign position_first = gen_hidden ? (gen_hidden_group == 2'd0 && g_groups == 4'd0) : (gen_tap == 3'd0 && gen_group == 4'd0);
  assign position_last = gen_hidden ? last_hidden_group : (last_group && last_tap && !g_hidden_input);
  assign pass_last = gen_pass == entry_outputs_m1[gen_entry][6:3];
  assign entry_last = {1'b0, gen_entry} == layer_count - 4'd1;
  assign next_entry = gen_entry + 3'd1;
  assign emit = generating && slots_used != 3'(CREDITS) && (!gen_entry_start || (half_full[g_half] && !half_stale[g_half]));
  assign step_start = busy && !generating && steps_generated != steps_wanted && spare_full && !spare_consumed && !spare_taken;
  assign stale_set = emit && position_last && pass_last && !entry_keep[gen_entry];
  assign stale_half = g_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      generating <= 1'b0;
      gen_entry <= 3'd0;
      gen_pass <= 4'd0;
      gen_tap <= 3'd0;
      gen_group <= 4'd0;
      gen_hidden <= 1'b0;
      gen_hidden_group <= 2'd0;
      gen_mask_row <= 8'd0;
      gen_entry_start <= 1'b0;
      steps_generated <= 16'd0;
    end else if (start_now) begin
      steps_generated <= 16'd0;
    end else if (step_start) begin
      generating <= 1'b1;
      gen_entry <= 3'd0;
      gen_pass <= 4'd0;
      gen_tap <= 3'd0;
      gen_group <= 4'd0;
      gen_hidden <= entry_groups[0] == 4'd0;
      gen_hidden_group <= 2'd0;
      gen_mask_row <= 8'd0;
      gen_entry_start <= 1'b1;
      steps_generated <= steps_generated + 16'd1;
    end else if (emit) begin
      gen_entry_start <= 1'b0;
      gen_mask_row <= gen_mask_row + 8'd1;
      if (!position_last) begin
        if (gen_hidden) begin
          gen_hidden_group <= gen_hidden_group + 2'd1;
        end else if (!last_group) begin
          gen_group <= gen_group + 4'd1;
        end else if (!last_tap) begin
          gen_group <= 4'd0;
          gen_tap <= gen_tap + 3'd1;
        end else begin
          gen_group <= 4'd0;
          gen_hidden <= 1'b1;
        end
      end else begin
        gen_tap <= 3'd0;
        gen_group <= 4'd0;
        gen_hidden_group <= 2'd0;
        if (!pass_last) begin
          gen_pass <= gen_pass + 4'd1;
          gen_hidden <= g_groups == 4'd0;
        end else begin
          gen_pass <= 4'd0;
          gen_mask_row <= 8'd0;
          if (!entry_last) begin
            gen_entry <= next_entry;
            gen_entry_start <= 1'b1;
            gen_hidden <= entry_groups[next_entry] == 4'd0;
          end else begin
            generating <= 1'b0;
          end
        end
      end
    end
  end

  // Slot of the next tap
  always_ff @(posedge clk) begin
    if (emit && !gen_hidden && last_group && !last_tap) begin
      gen_slot <= next_tap_slot;
    end
  end

  // Positions in flight or queued, freed in the cycle of their last issue. One credit more
  // than the queue has slots keeps one-row positions back to back, since M2 holds a position
  // while the queue is full.
  always_ff @(posedge clk) begin
    if (reset) begin
      slots_used <= 3'd0;
    end else begin
      slots_used <= slots_used + 3'(emit) - 3'(pop);
    end
  end

  // STAGE G: MASK ROW READ
  logic       g_valid;
  logic [2:0] g_entry;
  logic [3:0] g_pass;
  logic [3:0] g_group;
  logic       g_hidden;
  logic [1:0] g_hidden_group;
  logic [7:0] g_slot;
  logic       g_first;
  logic       g_last;
  logic       g_first_entry;
  logic       g_last_entry;
  logic       g_last_step;
  logic       g_last_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      g_valid <= 1'b0;
      mask_read <= 1'b0;
    end else begin
      g_valid <= emit;
      mask_read <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      mask_read_row <= gen_mask_row;
      mask_read_half <= g_half;
      g_entry <= gen_entry;
      g_pass <= gen_pass;
      g_group <= gen_group;
      g_hidden <= gen_hidden;
      g_hidden_group <= gen_hidden_group;
      g_slot <= position_slot;
      g_first <= position_first;
      g_last <= position_last;
      g_first_entry <= position_first && gen_pass == 4'd0;
      g_last_entry <= position_last && pass_last;
      g_last_step <= position_last && pass_last && entry_last;
      g_last_pass <= pass_last;
    end
  end

  // STAGE M1: SLOT ROW PRODUCTS
  logic       m1_valid;
  logic [2:0] m1_entry;
  logic [3:0] m1_pass;
  logic [3:0] m1_group;
  logic       m1_hidden;
  logic [1:0] m1_hidden_group;
  logic       m1_first;
  logic       m1_last;
  logic       m1_first_entry;
  logic       m1_last_entry;
  logic       m1_last_step;
  logic       m1_last_pass;
  logic [7:0] m1_slot_offset;
  logic [7:0] m1_dest_offset;
  logic [7:0] m1_share;
  logic [LANES-1:0] m1_active;
  logic [2:0] g_dest;
  logic [7:0] g_share;

  assign g_dest = entry_dest[g_entry];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      g_share[e] = entry_base[e] == entry_base[g_entry] && entry_groups[g_entry] != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= g_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (g_valid) begin
      m1_entry <= g_entry;
      m1_pass <= g_pass;
      m1_group <= g_group;
      m1_hidden <= g_hidden;
      m1_hidden_group <= g_hidden_group;
      m1_first <= g_first;
      m1_last <= g_last;
      m1_first_entry <= g_first_entry;
      m1_last_entry <= g_last_entry;
      m1_last_step <= g_last_step;
      m1_last_pass <= g_last_pass;
      m1_slot_offset <= 8'(g_slot * entry_width[g_entry]);
      m1_dest_offset <= 8'(current_slot[g_dest] * entry_width[g_dest]);
      m1_share <= g_share;
      if (g_last_pass) begin
        m1_active <= LANES'((9'd2 << entry_outputs_m1[g_entry][2:0]) - 9'd1);
      end else begin
        m1_active <= '1;
      end
    end
  end

  // STAGE M2: ROWS AND MASK DATA
  logic       m2_valid;
  logic [2:0] m2_entry;
  logic [3:0] m2_pass;
  logic       m2_half;
  logic       m2_hidden;
  logic       m2_hidden_window;
  logic       m2_window_needed;
  logic       m2_first;
  logic       m2_last;
  logic       m2_first_entry;
  logic       m2_last_entry;
  logic       m2_last_step;
  logic       m2_last_pass;
  logic [7:0] m2_ring_row;
  logic [7:0] m2_dest_row;
  logic [7:0] m2_share;
  logic [LANES-1:0] m2_active;
  logic [127:0] m2_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid || (m2_valid && !push);
    end
  end

  always_ff @(posedge clk) begin
    if (m1_valid) begin
      m2_entry <= m1_entry;
      m2_pass <= m1_pass;
      m2_hidden <= m1_hidden;
      m2_half <= m1_hidden ? m1_hidden_group[0] : m1_group[0];
      m2_hidden_window <= m1_hidden_group[1];
      m2_window_needed <= m1_hidden ? !m1_hidden_group[0] : !m1_group[0];
      m2_first <= m1_first;
      m2_last <= m1_last;
      m2_first_entry <= m1_first_entry;
      m2_last_entry <= m1_last_entry;
      m2_last_step <= m1_last_step;
      m2_last_pass <= m1_last_pass;
      m2_ring_row <= entry_base[m1_entry] + m1_slot_offset + {5'd0, m1_group[3:1]};
      m2_dest_row <= entry_base[entry_dest[m1_entry]] + m1_dest_offset;
      m2_share <= m1_share;
      m2_active <= m1_active;
    end
  end

  // Idle lanes keep their old mask, so the issue count below ignores them.
  for (genvar l = 0; l < LANES; l++) begin : g_m2_mask
    always_ff @(posedge pair_clk[l/2]) begin
      if (m1_valid && m1_active[l]) begin
        m2_mask[16*l +: 16] <= mask_read_data[16*l +: 16];
      end
    end
  end

  // ISSUE COUNT
  // A position takes as many value rows as its busiest lane needs. Each lane
  // flags the row counts it exceeds, so no comparison chain runs across lanes.
  logic [4:0] lane_population [LANES];
  logic [2:0] exceeds;                   // some lane holds more than 4, 8, 12
  logic [1:0] m2_count_m1;

  always_comb begin
    exceeds = 3'd0;
    for (int l = 0; l < LANES; l++) begin
      lane_population[l] = 5'd0;
      for (int i = 0; i < 16; i++) begin
        lane_population[l] = lane_population[l] + 5'(m2_mask[16*l + i] && m2_active[l]);
      end
      exceeds[0] = exceeds[0] || lane_population[l] > 5'd4;
      exceeds[1] = exceeds[1] || lane_population[l] > 5'd8;
      exceeds[2] = exceeds[2] || lane_population[l] > 5'd12;
    end
    m2_count_m1 = 2'(exceeds[0]) + 2'(exceeds[1]) + 2'(exceeds[2]);
  end

  // POSITION QUEUE
  logic [DEPTH-1:0][127:0] queue_mask;
  logic [1:0]       queue_count_m1 [DEPTH];
  logic [2:0]       queue_entry [DEPTH];
  logic [3:0]       queue_pass [DEPTH];
  logic             queue_half [DEPTH];
  logic             queue_hidden [DEPTH];
  logic             queue_hidden_window [DEPTH];
  logic             queue_window_needed [DEPTH];
  logic             queue_first [DEPTH];
  logic             queue_last [DEPTH];
  logic             queue_first_entry [DEPTH];
  logic             queue_last_entry [DEPTH];
  logic             queue_last_step [DEPTH];
  logic             queue_last_pass [DEPTH];
  logic [7:0]       queue_ring_row [DEPTH];
  logic [7:0]       queue_dest_row [DEPTH];
  logic [7:0]       queue_share [DEPTH];
  logic [LANES-1:0] queue_active [DEPTH];
  logic [1:0]       write_slot;
  logic [1:0]       head_slot;
  logic [2:0]       queued;
  logic             push;

  // The count is the registered one, so a slot freed by a pop is written one edge later at
  // the earliest, when the picker has taken its mask.
  assign push = m2_valid && queued != 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 2'd0;
      head_slot <= 2'd0;
      queued <= 3'd0;
    end else begin
      if (push) begin
        write_slot <= write_slot + 2'd1;
      end
      if (pop) begin
        head_slot <= head_slot + 2'd1;
      end
      queued <= queued + 3'(push) - 3'(pop);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_queue_mask
    always_ff @(posedge pair_clk[l/2]) begin
      for (int s = 0; s < DEPTH; s++) begin
        if (push && write_slot == 2'(s) && m2_active[l]) begin
          queue_mask[s][16*l +: 16] <= m2_mask[16*l +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < DEPTH; s++) begin
      if (push && write_slot == 2'(s)) begin
        queue_count_m1[s] <= m2_count_m1;
        queue_entry[s] <= m2_entry;
        queue_pass[s] <= m2_pass;
        queue_half[s] <= m2_half;
        queue_hidden[s] <= m2_hidden;
        queue_hidden_window[s] <= m2_hidden_window;
        queue_window_needed[s] <= m2_window_needed;
        queue_first[s] <= m2_first;
        queue_last[s] <= m2_last;
        queue_first_entry[s] <= m2_first_entry;
        queue_last_entry[s] <= m2_last_entry;
        queue_last_step[s] <= m2_last_step;
        queue_last_pass[s] <= m2_last_pass;
        queue_ring_row[s] <= m2_ring_row;
        queue_dest_row[s] <= m2_dest_row;
        queue_share[s] <= m2_share;
        queue_active[s] <= m2_active;
      end
    end
  end

  // HEAD OF QUEUE
  logic             head_valid;
  logic [1:0]       head_count_m1;
  logic [2:0]       head_entry;
  logic [2:0]       head_kind;
  logic             head_window_needed;
  logic             head_hidden;
  logic             head_first;
  logic             head_last;
  logic             head_first_entry;
  logic             head_last_entry;
  logic             head_last_step;
  logic             head_last_pass;
  logic [7:0]       head_share;
  logic             head_to_results;
  logic             head_to_ring;
  logic             head_cand_w;

  assign head_valid = queued != 3'd0;
  assign head_count_m1 = queue_count_m1[head_slot];
  assign head_entry = queue_entry[head_slot];
  assign head_kind = entry_kind[head_entry];
  assign head_window_needed = queue_window_needed[head_slot];
  assign head_hidden = queue_hidden[head_slot];
  assign head_first = queue_first[head_slot];
  assign head_last = queue_last[head_slot];
  assign head_first_entry = queue_first_entry[head_slot];
  assign head_last_entry = queue_last_entry[head_slot];
  assign head_last_step = queue_last_step[head_slot];
  assign head_last_pass = queue_last_pass[head_slot];
  assign head_share = queue_share[head_slot];
  assign head_to_results = entry_to_results[head_entry];
  assign head_to_ring = entry_to_ring[head_entry];
  assign head_cand_w = head_kind == KIND_CAND_W;

  // ISSUE
  logic [1:0] issue_index;
  logic       first_issue;
  logic       last_issue;
  logic       pass_end;
  logic       need_ring;
  logic       need_hidden;
  logic       ring_ok;
  logic       hidden_ok;
  logic       drain_ok;
  logic       result_ok;
  logic       recurrent_ok;
  logic       issue;
  logic [7:0] value_row_next;
  logic [7:0] pending_dest;                 // regions with result rows on their way
  logic [5:0] rows_outstanding;
  logic [3:0] results_reserved;
  logic [3:0] results_available;
  logic       h8_update_pending;
  logic       h8_timing;
  logic [2:0] h8_timer;
  logic       h8_hold;
  logic       h8_out_pending;
  logic       conv_result;
  logic       cand_last;
  logic       ring_pass;
  logic       h8_take;

  assign first_issue = issue_index == 2'd0;
  assign last_issue = issue_index == head_count_m1;
  assign pass_end = last_issue && head_last;
  assign need_ring = head_window_needed && !head_hidden && first_issue;
  assign need_hidden = head_window_needed && head_hidden && first_issue;
  assign h8_hold = h8_update_pending && !(h8_timing && h8_timer == 3'd0);
  assign results_available = {1'b0, free_slots} - results_reserved;
  assign conv_result = pass_end && head_kind == KIND_CONV && head_to_results;
  assign cand_last = pass_end && head_cand_w && head_last_pass;
  assign ring_pass = pass_end && head_kind == KIND_CONV && head_to_ring;

  assign ring_ok = !need_ring || read_grant;
  assign hidden_ok = !need_hidden || !h8_hold;
  assign drain_ok = !(head_first_entry && first_issue && (pending_dest & head_share) != 8'd0);
  assign result_ok = !conv_result || (results_available != 4'd0 && !results_available[3] && !h8_out_pending);
  assign recurrent_ok = !(head_first_entry && first_issue && head_cand_w && (h8_update_pending || h8_out_pending));
  assign issue = busy && head_valid && ring_ok && hidden_ok && drain_ok && result_ok && recurrent_ok;
  assign pop = issue && last_issue;
  assign step_issued = issue && last_issue && head_last_step;
  assign read_request = issue && need_ring;
  assign read_row = queue_ring_row[head_slot];
  assign value_row_next = (head_first_entry && first_issue) ? 8'd0 : value_read_row + 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_index <= 2'd0;
      value_read <= 1'b0;
      release_half_valid <= 1'b0;
    end else begin
      value_read <= issue;
      release_half_valid <= issue && last_issue && head_last_entry && !entry_keep[head_entry];
      if (issue) begin
        issue_index <= last_issue ? 2'd0 : issue_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      value_read_row <= value_row_next;
      value_read_half <= entry_half[head_entry];
      release_half <= entry_half[head_entry];
    end
  end

  // ISSUE STAGES E0 TO E3
  logic             issue_e0;
  logic             new_e0;
  logic [1:0]       slot_e0;
  logic             hidden_load_e0;
  logic             hidden_window_e0;
  logic             half_e0;
  logic             hidden_e0;
  logic [LANES-1:0] active_e0;
  logic             first_e0;
  logic             last_e0;
  logic [2:0]       entry_e0;
  logic             half_e1;
  logic             hidden_e1;
  logic             first_e1;
  logic             last_e1;
  logic [2:0]       entry_e1;
  logic             first_e2;
  logic             last_e2;
  logic [2:0]       entry_e2;
  logic             issue_e3;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_e0 <= 1'b0;
      issue_e1 <= 1'b0;
      issue_e2 <= 1'b0;
      issue_e3 <= 1'b0;
      hidden_load_e0 <= 1'b0;
      hidden_load_e1 <= 1'b0;
      pair_load_e2 <= '0;
      pick_valid_e3 <= '0;
    end else begin
      issue_e0 <= issue;
      issue_e1 <= issue_e0;
      issue_e2 <= issue_e1;
      issue_e3 <= issue_e2;
      hidden_load_e0 <= issue && need_hidden;
      hidden_load_e1 <= hidden_load_e0;
      for (int p = 0; p < LANES / 2; p++) begin
        pair_load_e2[p] <= issue_e1 && picker_new_e1 && (active_e1[2*p] || active_e1[2*p+1]);
      end
      pick_valid_e3 <= issue_e2 ? active_e2 : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      new_e0 <= first_issue;
      slot_e0 <= head_slot;
      hidden_window_e0 <= queue_hidden_window[head_slot];
      half_e0 <= queue_half[head_slot];
      hidden_e0 <= head_hidden;
      active_e0 <= queue_active[head_slot];
      first_e0 <= head_first && first_issue;
      last_e0 <= pass_end;
      entry_e0 <= head_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_e0) begin
      picker_new_e1 <= new_e0;
      hidden_window_e1 <= hidden_window_e0;
      half_e1 <= half_e0;
      hidden_e1 <= hidden_e0;
      active_e1 <= active_e0;
      first_e1 <= first_e0;
      last_e1 <= last_e0;
      entry_e1 <= entry_e0;
    end
    if (issue_e1) begin
      half_e2 <= half_e1;
      hidden_source_e2 <= hidden_e1;
      active_e2 <= active_e1;
      first_e2 <= first_e1;
      last_e2 <= last_e1;
      entry_e2 <= entry_e1;
    end
    if (issue_e2) begin
      pick_first_e3 <= first_e2;
      pick_last_e3 <= last_e2;
      scale_e3 <= entry_scale[entry_e2];
      shift_e3 <= entry_shift[entry_e2];
      relu_e3 <= entry_relu[entry_e2] && entry_kind[entry_e2] == KIND_CONV;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_picker_mask
    always_ff @(posedge pair_clk[l/2]) begin
      if (issue_e0 && new_e0 && active_e0[l]) begin
        picker_mask_e1[16*l +: 16] <= queue_mask[slot_e0][16*l +: 16];
      end
    end
  end

  assign picker_issue_e1 = issue_e1;

  // PASS DESCRIPTORS E0 TO E9
  logic             pass_valid [DELAY];
  logic [2:0]       pass_kind [DELAY];
  logic             pass_to_results [DELAY];
  logic             pass_to_ring [DELAY];
  logic [7:0]       pass_dest_row [DELAY];
  logic [3:0]       pass_index [DELAY];
  logic             pass_last_cand [DELAY];
  logic [LANES-1:0] pass_active [DELAY];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int d = 0; d < DELAY; d++) begin
        pass_valid[d] <= 1'b0;
      end
    end else begin
      pass_valid[0] <= issue && pass_end;
      for (int d = 1; d < DELAY; d++) begin
        pass_valid[d] <= pass_valid[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && pass_end) begin
      pass_kind[0] <= head_kind;
      pass_to_results[0] <= head_to_results;
      pass_to_ring[0] <= head_to_ring;
      pass_dest_row[0] <= queue_dest_row[head_slot];
      pass_index[0] <= queue_pass[head_slot];
      pass_last_cand[0] <= head_cand_w && head_last_pass;
      pass_active[0] <= queue_active[head_slot];
    end
    for (int d = 1; d < DELAY; d++) begin
      if (pass_valid[d-1]) begin
        pass_kind[d] <= pass_kind[d-1];
        pass_to_results[d] <= pass_to_results[d-1];
        pass_to_ring[d] <= pass_to_ring[d-1];
        pass_dest_row[d] <= pass_dest_row[d-1];
        pass_index[d] <= pass_index[d-1];
        pass_last_cand[d] <= pass_last_cand[d-1];
        pass_active[d] <= pass_active[d-1];
      end
    end
  end

  // RESULT GATHER (E9)
  logic [63:0] gathered;
  logic        conv_e9;
  logic        row_to_results_e9;
  logic        row_to_ring_e9;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      gathered[8*l +: 8] = pass_active[DELAY-1][l] ? lane_results[8*l +: 8] : 8'd0;
    end
  end

  assign conv_e9 = pass_valid[DELAY-1] && pass_kind[DELAY-1] == KIND_CONV;
  assign row_to_results_e9 = conv_e9 && pass_to_results[DELAY-1];
  assign row_to_ring_e9 = conv_e9 && pass_to_ring[DELAY-1];

  assign recurrent_valid = pass_valid[DELAY-1] && pass_kind[DELAY-1] != KIND_CONV;
  assign recurrent_kind = pass_kind[DELAY-1];
  assign recurrent_pass = pass_index[DELAY-1][2:0];
  assign recurrent_last_pass = pass_last_cand[DELAY-1];
  assign recurrent_results = gathered;

  // HIDDEN STATE ROWS
  // After a recurrent step the new h8 leaves as eight rows, in gaps between
  // the lane results, which cannot wait.
  logic       h8_out_active;
  logic [2:0] h8_row;
  logic [7:0] h8_dest_row;
  logic       h8_to_ring;
  logic       h8_to_results;

  assign h8_take = h8_out_active && !row_to_results_e9 && !row_to_ring_e9 && (!h8_to_results || (results_available != 4'd0 && !results_available[3]));

  always_ff @(posedge clk) begin
    if (reset || counters_clear) begin
      h8_update_pending <= 1'b0;
      h8_timing <= 1'b0;
      h8_timer <= 3'd0;
      h8_out_pending <= 1'b0;
      h8_out_active <= 1'b0;
      h8_row <= 3'd0;
    end else begin
      if (issue && cand_last) begin
        h8_update_pending <= 1'b1;
        h8_out_pending <= head_to_ring || head_to_results;
      end else if (hidden_loaded) begin
        h8_update_pending <= 1'b0;
      end
      if (pass_valid[DELAY-1] && pass_last_cand[DELAY-1]) begin
        h8_timing <= 1'b1;
        h8_timer <= 3'd5;
      end else if (hidden_loaded) begin
        h8_timing <= 1'b0;
      end else if (h8_timer != 3'd0) begin
        h8_timer <= h8_timer - 3'd1;
      end
      if (hidden_loaded && h8_out_pending) begin
        h8_out_active <= 1'b1;
        h8_row <= 3'd0;
      end else if (h8_take) begin
        h8_row <= h8_row + 3'd1;
        if (h8_row == 3'd7) begin
          h8_out_active <= 1'b0;
          h8_out_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && cand_last) begin
      h8_dest_row <= queue_dest_row[head_slot];
      h8_to_ring <= head_to_ring;
      h8_to_results <= head_to_results;
    end
  end

  // ROW OUTPUT (E10)
  always_ff @(posedge clk) begin
    if (reset) begin
      result_push <= 1'b0;
      ring_push <= 1'b0;
    end else begin
      result_push <= row_to_results_e9 || (h8_take && h8_to_results);
      ring_push <= row_to_ring_e9 || (h8_take && h8_to_ring);
    end
  end

  always_ff @(posedge clk) begin
    if (row_to_results_e9 || row_to_ring_e9) begin
      push_data <= gathered;
      ring_push_row <= pass_dest_row[DELAY-1] + {6'd0, pass_index[DELAY-1][3:2]};
      ring_push_bank <= pass_index[DELAY-1][1:0];
    end else if (h8_take) begin
      push_data <= hidden[64*h8_row +: 64];
      ring_push_row <= h8_dest_row + {7'd0, h8_row[2]};
      ring_push_bank <= h8_row[1:0];
    end
  end

  // CREDITS
  // Result rows reserve a slot of the result FIFO at their last issue, and
  // ring rows are counted until the banks hold them.
  always_ff @(posedge clk) begin
    if (reset) begin
      results_reserved <= 4'd0;
      rows_outstanding <= 6'd0;
      pending_dest <= 8'd0;
    end else begin
      results_reserved <= results_reserved + 4'(issue && conv_result) + 4'(h8_take && h8_to_results) - 4'(result_push);
      rows_outstanding <= rows_outstanding + 6'(issue && ring_pass) + ((issue && cand_last && head_to_ring) ? 6'd8 : 6'd0) - 6'(result_written);
      if (issue && (ring_pass || (cand_last && head_to_ring))) begin
        pending_dest[entry_dest[head_entry]] <= 1'b1;
      end else if (rows_outstanding == 6'd0) begin
        pending_dest <= 8'd0;
      end
    end
  end

  // DRAIN
  logic pipeline_busy;

  always_comb begin
    pipeline_busy = issue_e0 || issue_e1 || issue_e2 || issue_e3 || g_valid || m1_valid || m2_valid || generating || head_valid;
    for (int d = 0; d < DELAY; d++) begin
      pipeline_busy = pipeline_busy || pass_valid[d];
    end
  end

  assign drained = !pipeline_busy && !result_push && !ring_push && rows_outstanding == 6'd0 && results_reserved == 4'd0 && !h8_update_pending && !h8_out_pending && result_empty && ring_queue_empty;

  // CLOCK REQUESTS
  logic [2:0] lane_timer [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (reset) begin
        lane_timer[l] <= 3'd0;
      end else if (issue_e2 && active_e2[l]) begin
        lane_timer[l] <= 3'd7;
      end else if (lane_timer[l] != 3'd0) begin
        lane_timer[l] <= lane_timer[l] - 3'd1;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_request[l] = lane_timer[l] != 3'd0;
    end
  end

  // A pair's clock runs in every cycle in which one of its lanes' mask, pick,
  // value or window registers loads, and in no other.
  logic [LANES-1:0] lane_loads;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_loads[l] = (m1_valid && m1_active[l]) || (push && m2_active[l]) || (issue_e0 && new_e0 && active_e0[l]) ||
                      (issue_e1 && active_e1[l]) || (issue_e2 && active_e2[l]);
    end
    for (int p = 0; p < LANES / 2; p++) begin
      pair_request[p] = lane_loads[2*p] || lane_loads[2*p+1] || pair_load_e2[p];
    end
  end

  // A write of ENTRY_CFG 0 clocks the sequencer once, so that spare_row takes the new slot
  // width while the engine is stopped. Feature beats land there before the next START.
  assign sequencer_request = busy || start_pending || clear_pending || ring_word_written != 8'd0 || entry0_config_written || start_taken || clear_taken || spare_taken || frame_done;
  assign ring_share = busy || clearing || !ring_queue_empty || clear_start;
  assign recurrent_share = recurrent_clear || (pass_valid[DELAY-2] && pass_kind[DELAY-2] != KIND_CONV) || recurrent_valid;
  assign ports_share = busy || spare_taken;
  assign decoder_share = busy;

  // ASSERTIONS
  // The hold ends in the cycle before R10, so that a waiting hidden read is
  // issued at R10 and loads its operand at R14 (the last CAND_W accumulate is
  // R0 = E6), and h8 is loaded at R11.
  logic hidden_waiting;

  assign hidden_waiting = head_valid && need_hidden && h8_update_pending && ring_ok && drain_ok && result_ok && recurrent_ok;

  assert property (@(posedge clk) disable iff (reset) h8_timing && h8_timer == 3'd0 && hidden_waiting |-> issue);
  assert property (@(posedge clk) disable iff (reset) $past(h8_timing && h8_timer == 3'd1, 3) |-> hidden_loaded);
  assert property (@(posedge clk) disable iff (reset) !(result_push && results_reserved == 4'd0));
  assert property (@(posedge clk) disable iff (reset) lane_result_valid == (pass_valid[DELAY-1] ? pass_active[DELAY-1] : '0));
  assert property (@(posedge clk) disable iff (reset) !(value_read && !half_full[value_read_half]));
  assert property (@(posedge clk) disable iff (reset) !(mask_read && !half_full[mask_read_half]));

  // M1 never meets a position held in M2, and the picker takes a slot's mask before a push
  // writes that slot again.
  m2_hold_alone: assert property (@(posedge clk) disable iff (reset) !(m1_valid && m2_valid && !push));
  slot_read_before_write: assert property (@(posedge clk) disable iff (reset)
    !(issue_e0 && new_e0 && $past(push) && $past(write_slot) == slot_e0));
  credits_bound: assert property (@(posedge clk) disable iff (reset) slots_used <= 3'(CREDITS));

  // A full result buffer holds back a position's last issue after its first, so the pair
  // copies must keep the position's half over the stall.
  result_stall_before_last_issue: cover property (@(posedge clk) disable iff (reset)
    busy && head_valid && !first_issue && !result_ok)
    $display("COVER result_stall_before_last_issue");

  // The last CAND_W accumulate of a step is R0 (pass_valid[5] is seen at E6). Its h8 load is seen at
  // R12, and the hold on hidden reads ends at R10, so a waiting read's window takes the new h8 at R12
  // and its operands at R14.
  assert property (@(posedge clk) disable iff (reset) hidden_loaded |-> $past(pass_valid[5] && pass_last_cand[5], 12) && $past(h8_hold, 3) && !$past(h8_hold, 2));

endmodule
