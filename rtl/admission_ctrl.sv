// ===========================================================================
// admission_ctrl.sv : ingress ready register and packet pacing
// ===========================================================================

module admission_ctrl
  import xlat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic [31:0] s_axis_tkeep,
  output logic        s_axis_tready,

  // Translated growth and ICMP error flag of the packet on the pins
  input  logic [5:0]  grow_bytes,
  input  logic        error_packet,
  input  logic        error_in_last,
  input  logic [6:0]  error_grow_bytes,
  input  logic [31:0] ingress_keep,

  input  logic        recirculation_block,
  input  logic        context_free,
  input  logic        trie_access_waiting,

  input  logic        slot_free,
  input  logic        descriptor_free,
  input  logic        fifo_release,
  input  logic [7:0]  fifo_release_beats,

  output logic [4:0]  descriptors_in_use
);

  // -------------------------------------------------------------------------
  // Transfer on the pins
  // -------------------------------------------------------------------------

  logic take;
  logic first_take;
  logic last_take;
  logic in_packet;

  assign take       = s_axis_tvalid & s_axis_tready;
  assign first_take = take & ~in_packet;
  assign last_take  = take & s_axis_tlast;

  // The cycle after a tlast beat is taken, with that beat in the ingress
  // register
  logic after_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet  <= 1'b0;
      after_last <= 1'b0;
    end else begin
      after_last <= last_take;
      if (take) begin
        in_packet <= ~s_axis_tlast;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Packet length and gaps
  // -------------------------------------------------------------------------

  logic [11:0] beat_count;
  logic [11:0] elapsed;
  logic [1:0]  gaps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 12'd0;
      elapsed    <= 12'd0;
      gaps       <= 2'd0;
    end else if (first_take) begin
      beat_count <= 12'd1;
      elapsed    <= 12'd1;
      gaps       <= 2'd0;
    end else if (in_packet) begin
      if (take && beat_count != 12'hFFF) begin
        beat_count <= beat_count + 12'd1;
      end
      if (elapsed != 12'hFFF) begin
        elapsed <= elapsed + 12'd1;
      end
      if (!take && gaps != 2'd3) begin
        gaps <= gaps + 2'd1;
      end
    end
  end

  // Extra output beats over input beats, from the bytes of the last beat.
  // A last beat of k bytes overflows into a new beat when k > 32 - grow,
  // and tkeep is filled from bit 0, so that is one tkeep bit. The bit is
  // chosen by a mask registered from the growth of the cycle before, so
  // that the pins see only an AND-OR. The mask lags only in the one or two
  // cycles after a first beat is taken, while the pace from that beat is
  // still above one, so the lag never reaches ready or pace.
  logic [1:0]  extra_beats;
  logic [31:0] overflow_mask;
  logic        overflow_whole;

  always_ff @(posedge clk) begin
    overflow_whole <= grow_bytes >= 6'd32;
    for (int k = 0; k < 32; k++) begin
      overflow_mask[k] <= (grow_bytes != 6'd0) & (grow_bytes < 6'd32) & (6'(k) == 6'd32 - grow_bytes);
    end
  end

  assign extra_beats = {1'b0, overflow_whole | (|(s_axis_tkeep & overflow_mask))};

  // -------------------------------------------------------------------------
  // Pacing counter
  // -------------------------------------------------------------------------

  // pace counts the cycles until a first beat may be taken again
  logic        trie_stretch;
  logic [12:0] pace;
  logic [12:0] pace_decrement;
  logic [12:0] pace_next;

  // pace_low is pace <= 1, registered beside pace, so that the ready
  // register sees no decrement
  logic        pace_low;

  assign pace_decrement = (pace != 13'd0) ? pace - 13'd1 : 13'd0;

  // An ICMP error holds admission for S more cycles after its normal
  // point, first + max(S, elapsed) + S. Admission is held while S and the
  // pace are worked out over three cycles, one operation a cycle.
  logic [1:0]  error_stage;
  logic        late_error;
  logic [11:0] error_beats;
  logic [11:0] error_elapsed;
  logic [12:0] error_spacing;
  logic [12:0] error_pace_long;
  logic [12:0] error_pace_short;
  logic        error_spacing_longer;
  logic [12:0] error_pace;
  logic [12:0] error_pace_long_value;
  logic [12:0] error_pace_short_value;
  logic        error_longer_value;
  logic        error_pace_zero;
  logic        error_extra;
  logic [11:0] error_beats_plus;
  logic [12:0] error_spacing_base;
  logic [12:0] error_spacing_plus;
  logic [4:0]  error_overflow_bit;

  // The same tkeep bit test as for the pins, on the registered last beat
  assign error_overflow_bit = 5'(7'd32 - error_grow_bytes);
  assign error_extra        = (error_grow_bytes != 7'd0) & ingress_keep[error_overflow_bit];

  // Both spacings are formed beside the tkeep bit test, which then selects
  assign error_beats_plus   = error_beats + 12'd1;
  assign error_spacing_base = (error_beats > 12'd3) ? 13'(error_beats) : 13'd3;
  assign error_spacing_plus = (error_beats_plus > 12'd3) ? 13'(error_beats_plus) : 13'd3;
  assign error_pace      = error_spacing_longer ? error_pace_long : error_pace_short;

  assign error_pace_long_value  = {error_spacing[11:0], 1'b0} - 13'(error_elapsed) - 13'd3;
  assign error_pace_short_value = error_spacing - 13'd3;
  assign error_longer_value     = error_spacing >= 13'(error_elapsed);

  assign late_error = after_last & error_packet & (error_stage == 2'd0);

  // The wait for the extra output beats is at most two cycles
  logic [1:0] extra_wait;

  assign extra_wait = (extra_beats > gaps) ? extra_beats - gaps : 2'd0;

  always_comb begin
    pace_next = pace_decrement;
    if (first_take) begin
      pace_next = trie_stretch ? 13'd5 : 13'd2;
    end else if (last_take && pace_decrement[12:2] == 11'd0 && extra_wait > pace_decrement[1:0]) begin
      pace_next = {11'd0, extra_wait};
    end
    if (error_stage == 2'd3) begin
      pace_next = error_pace;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace                 <= 13'd0;
      error_stage          <= 2'd0;
      error_beats          <= 12'd0;
      error_elapsed        <= 12'd0;
      error_spacing        <= 13'd0;
      error_pace_long      <= 13'd0;
      error_pace_short     <= 13'd0;
      error_spacing_longer <= 1'b0;
      error_pace_zero      <= 1'b0;
      pace_low             <= 1'b1;
    end else begin
      pace     <= pace_next;
      pace_low <= pace_next[12:1] == 12'd0;
      case (error_stage)
        2'd0: begin
          // The counts are taken in every idle cycle, so that only the
          // stage waits for the error flag. An error whose flag shows only
          // once its tlast beat is in the ingress register (a one-beat
          // packet, or an ICMPv6 header behind an extension header that
          // starts in the tlast beat) starts a cycle late, with its final
          // beat count and one cycle more elapsed. Its hold then ends where
          // it would have, or a cycle later after source gaps.
          error_beats   <= beat_count + 12'(in_packet);
          error_elapsed <= elapsed + 12'd1;
          if ((last_take && (error_packet || error_in_last) && !first_take) || late_error) begin
            error_stage <= 2'd1;
          end
        end
        2'd1: begin
          // The last beat is in the ingress register now
          error_stage   <= 2'd2;
          error_spacing <= error_extra ? error_spacing_plus : error_spacing_base;
        end
        2'd2: begin
          error_stage          <= 2'd3;
          error_pace_long      <= error_pace_long_value;
          error_pace_short     <= error_pace_short_value;
          error_spacing_longer <= error_longer_value;
          error_pace_zero      <= error_longer_value ? (error_pace_long_value == 13'd0) : (error_pace_short_value == 13'd0);
        end
        default: begin
          error_stage <= 2'd0;
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Slots, descriptors and payload FIFO room
  // -------------------------------------------------------------------------

  logic [4:0] slots_in_use;
  logic [3:0] records_in_use;
  logic [7:0] fifo_used;
  logic [4:0] slots_after_release;
  logic [3:0] records_after_release;
  logic [7:0] fifo_after_release;

  // The transfer on the pins only selects each count
  assign slots_after_release   = slots_in_use - 5'(slot_free);
  assign records_after_release = records_in_use - 4'(descriptor_free);
  assign fifo_after_release    = fifo_used - (fifo_release ? fifo_release_beats : 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_in_use   <= 5'd0;
      records_in_use <= 4'd0;
      fifo_used      <= 8'd0;
    end else begin
      slots_in_use   <= first_take ? slots_after_release + 5'd1 : slots_after_release;
      records_in_use <= first_take ? records_after_release + 4'd1 : records_after_release;
      fifo_used      <= take ? fifo_after_release + 8'd1 : fifo_after_release;
    end
  end

  assign descriptors_in_use = {1'b0, records_in_use};

  // Room left after this cycle's releases. Each limit is compared with
  // and without the release, and the release only selects, because it
  // comes from builder registers at the far side of the block. The FIFO
  // holds at most FIFO_BEATS beats, so a release of five beats or more
  // leaves room under every limit, and a smaller one selects a compare of
  // fifo_used with a constant. This keeps the subtraction off the ready
  // register.
  function automatic logic fifo_room(input logic [7:0] used, input logic release_now, input logic [7:0] beats,
                                     input logic [7:0] limit);
    logic [4:0] under;
    for (int d = 0; d < 5; d++) begin
      under[d] = used <= limit + 8'(d);
    end
    if (!release_now) begin
      return under[0];
    end else if (beats >= 8'd5) begin
      return 1'b1;
    end else begin
      return under[beats[2:0]];
    end
  endfunction

  logic slot_room;
  logic record_room;
  logic fifo_room_packet_taken;
  logic fifo_room_packet_idle;
  logic room_packet_taken;
  logic room_packet_idle;
  logic room_beat_taken;
  logic room_beat_idle;

  assign slot_room   = slot_free ? ((slots_in_use != 5'd0) & (slots_in_use <= 5'(WINDOW_SLOTS)))
                                 : (slots_in_use < 5'(WINDOW_SLOTS));
  assign record_room = descriptor_free ? ((records_in_use != 4'd0) & (records_in_use <= 4'(DESCRIPTORS)))
                                       : (records_in_use < 4'(DESCRIPTORS));

  // A first beat needs room for four header beats. The _taken forms count
  // the beat taken in this cycle, which fifo_used does not hold yet.
  assign fifo_room_packet_taken = fifo_room(fifo_used, fifo_release, fifo_release_beats, 8'(FIFO_BEATS - 5));
  assign fifo_room_packet_idle  = fifo_room(fifo_used, fifo_release, fifo_release_beats, 8'(FIFO_BEATS - 4));
  assign room_packet_taken      = slot_room & record_room & fifo_room_packet_taken;
  assign room_packet_idle       = slot_room & record_room & fifo_room_packet_idle;
  assign room_beat_taken        = fifo_room(fifo_used, fifo_release, fifo_release_beats, 8'(FIFO_BEATS - 2));
  assign room_beat_idle         = fifo_room(fifo_used, fifo_release, fifo_release_beats, 8'(FIFO_BEATS - 1));

  // -------------------------------------------------------------------------
  // Pool trie access kept waiting
  // -------------------------------------------------------------------------

  logic [3:0] waited_packets;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waited_packets <= 4'd0;
    end else if (!trie_access_waiting) begin
      waited_packets <= 4'd0;
    end else if (first_take) begin
      waited_packets <= waited_packets + 4'd1;
    end
  end

  // The sixteenth packet admitted while an access waits gets the spacing
  // of two, so the trie sees at least three idle cycles.
  assign trie_stretch = trie_access_waiting & (waited_packets == 4'd15);

  // -------------------------------------------------------------------------
  // Ready register
  // -------------------------------------------------------------------------

  logic block;
  logic admit_after_last;
  logic admit_idle;
  logic ready_next;

  // The pace of an ICMP error is known in the third stage, in time for
  // the earliest start it allows. A first beat also waits until an error
  // context will be free at its launch. An error admitted before has taken
  // its context by then, since its hold outlasts its launch.
  assign block = recirculation_block | (error_stage == 2'd1) | (error_stage == 2'd2) | ~context_free;

  assign admit_after_last = pace_low & (extra_beats <= gaps) & ~error_packet & ~error_in_last & ~block
                          & (error_stage != 2'd3);
  assign admit_idle       = ((error_stage == 2'd3) ? error_pace_zero : pace_low) & ~block & ~late_error;

  always_comb begin
    if (take) begin
      if (s_axis_tlast) begin
        ready_next = admit_after_last & ~first_take & room_packet_taken;
      end else begin
        ready_next = room_beat_taken;
      end
    end else if (in_packet) begin
      ready_next = room_beat_idle;
    end else begin
      ready_next = admit_idle & room_packet_idle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

endmodule
