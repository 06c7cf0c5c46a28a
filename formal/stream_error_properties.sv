// Weight-stream monitor and the bound from a rejected packet to the setting of STATUS.stream_error.
module stream_error_properties
  import stream_format::*;
#(
  parameter int BOUND = 32,
  parameter int HEADER_BOUND = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic [127:0] wt_tdata,
  input  logic         wt_tvalid,
  input  logic         wt_tlast,
  input  logic         wt_tready,
  input  logic [1:0]   half_full,
  input  logic         stream_error,  // decoder output, sets STATUS at the next edge
  input  logic         status_error   // STATUS.stream_error
);

  localparam logic [1:0] EXPECT_HEADER = 2'd0;
  localparam logic [1:0] IN_PACKET = 2'd1;
  localparam logic [1:0] DISCARD = 2'd2;

  // MONITOR STATE
  // The monitor starts over at every edge of the compute reset, from which the ports
  // are in reset, and checks nothing before the first one.
  logic       reset_seen = 1'b0;
  logic       monitor_reset;
  logic [1:0] packet_state;
  logic       packet_half;
  logic       ternary;
  logic [7:0] rows_m1;
  position_t  position;

  // BEAT PARSE
  logic      transfer;
  position_t word_positions [9];
  position_t beat_end;
  logic      header_rejected;
  logic      data_rejected;
  logic      data_accepted;
  logic      rejected;

  assign monitor_reset = reset || !reset_seen;
  assign transfer = wt_tvalid && wt_tready;

  always_comb begin
    word_positions[0] = position;
    for (int k = 0; k < 8; k++) begin
      word_positions[k + 1] = parse_word(word_positions[k], wt_tdata[16*k +: 16], ternary, rows_m1);
    end
  end

  assign beat_end = word_positions[8];
  assign header_rejected = transfer && (packet_state == EXPECT_HEADER) && wt_tlast;
  assign data_rejected = transfer && (packet_state == IN_PACKET) && (beat_end.overflow || (beat_end.complete != wt_tlast));
  assign data_accepted = transfer && (packet_state == IN_PACKET) && beat_end.complete && wt_tlast && !beat_end.overflow;
  assign rejected = header_rejected || data_rejected;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || reset;
    if (monitor_reset) begin
      packet_state <= EXPECT_HEADER;
    end else if (transfer) begin
      case (packet_state)
        EXPECT_HEADER: begin
          packet_state <= wt_tlast ? EXPECT_HEADER : IN_PACKET;
          packet_half <= wt_tdata[0];
          ternary <= wt_tdata[1];
          rows_m1 <= wt_tdata[15:8];
          position <= '0;
        end
        IN_PACKET: begin
          position <= beat_end;
          if (data_rejected || data_accepted) begin
            packet_state <= wt_tlast ? EXPECT_HEADER : DISCARD;
          end
        end
        default: begin
          if (wt_tlast) begin
            packet_state <= EXPECT_HEADER;
          end
        end
      endcase
    end
  end

  // PACKET BEING WRITTEN
  // An accepted packet is written until its half is marked full.
  logic writing;
  logic writing_half;

  always_ff @(posedge clk) begin
    if (monitor_reset) begin
      writing <= 1'b0;
    end else if (data_accepted) begin
      writing <= 1'b1;
      writing_half <= packet_half;
    end else if (half_full[writing_half]) begin
      writing <= 1'b0;
    end
  end

  // OPEN REJECTIONS
  // The sampled decoder output at an edge is the edge at which STATUS is set. Each
  // set closes one rejection.
  logic       set_now;
  logic [1:0] open_count;

  assign set_now = stream_error;

  always_ff @(posedge clk) begin
    if (monitor_reset) begin
      open_count <= 2'd0;
    end else begin
      open_count <= open_count - 2'(set_now) + 2'(rejected);
    end
  end

  // BOUND FROM THE DECIDING BEAT
  // A set is enough for every rejection decided before it, so only the earliest
  // deadline is kept.
  logic       pending;
  logic [5:0] remaining;
  logic       pending_kept;

  assign pending_kept = pending && !set_now;

  always_ff @(posedge clk) begin
    if (monitor_reset) begin
      pending <= 1'b0;
    end else begin
      pending <= pending_kept || rejected;
      if (pending_kept) begin
        remaining <= remaining - 6'd1;
      end else if (rejected) begin
        remaining <= 6'(BOUND);
      end
    end
  end

  // HEADER WITH TLAST
  // The shorter bound holds only if the packet before has been written or rejected
  // by the edge of the header's transfer. A rejection counts as done if its set
  // comes at the next edge. The test needs the half's full bit after that edge, so
  // a new obligation is dropped at its first edge when the packet before was still open.
  logic       header_pending;
  logic [5:0] header_remaining;
  logic       previous_open;
  logic       previous_finished;
  logic       header_kept;

  assign previous_finished = (!writing || half_full[writing_half]) && (!previous_open || stream_error);
  assign header_kept = header_pending && !set_now && !((header_remaining == 6'(HEADER_BOUND)) && !previous_finished);

  always_ff @(posedge clk) begin
    if (monitor_reset) begin
      header_pending <= 1'b0;
    end else begin
      header_pending <= header_kept || header_rejected;
      if (header_kept) begin
        header_remaining <= header_remaining - 6'd1;
      end else if (header_rejected) begin
        header_remaining <= 6'(HEADER_BOUND);
      end
      if (header_rejected) begin
        previous_open <= open_count != 2'(set_now);
      end
    end
  end

  // STATUS LINK
  logic set_last;

  always_ff @(posedge clk) begin
    set_last <= stream_error && !reset;
  end

  // CHECKS
  always_comb begin
    if (reset_seen) begin
      bound_met: assert (!pending || (remaining != 6'd0 && remaining <= 6'(BOUND)));
      header_bound_met: assert (!header_pending || (header_remaining != 6'd0 && header_remaining <= 6'(HEADER_BOUND)));
      status_set: assert (!set_last || status_error);
    end
  end

endmodule
