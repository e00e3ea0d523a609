// ===========================================================================
// ingress_ctrl.sv : ingress register, memory writes and header capture
// ===========================================================================

module ingress_ctrl
  import xlat_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [255:0]  s_axis_tdata,
  input  logic [31:0]   s_axis_tkeep,
  input  logic          s_axis_tlast,
  input  logic [7:0]    s_axis_tuser,
  input  logic          s_axis_tvalid,
  input  logic          s_axis_tready,

  // Header window and payload FIFO write ports
  output logic          window_write,
  output logic [5:0]    window_address,
  output logic [255:0]  window_data,
  output logic          fifo_write,
  output logic [6:0]    fifo_address,
  output logic [255:0]  fifo_data,

  // Growth and ICMP error flag of the packet being received, for admission
  output logic [5:0]    grow_bytes,
  output logic          error_packet,
  output logic          error_in_last,
  output logic [6:0]    error_grow_bytes,
  output logic          packet_in,
  output logic [31:0]   ingress_keep,

  // Header capture, two buffers by packet parity
  output logic [1023:0] buffer_data [2],
  output logic [31:0]   buffer_class [2],
  output logic [79:0]   buffer_next [2],
  output logic [255:0]  buffer_unit_sum [2],
  output logic [47:0]   buffer_flags [2],
  output logic [63:0]   buffer_extra [2],
  output logic          buffer_extra_valid [2],
  output logic [3:0]    buffer_extra_slot [2],
  output logic          buffer_end_valid [2],
  output logic [3:0]    buffer_end_slot [2],
  output logic [7:0]    buffer_end_bytes [2],

  // Launch of a complete header into the parser
  output logic          capture_busy_next,
  output logic          launch_next,
  output logic [383:0]  launch_view_next,
  output logic          launch,
  output logic [3:0]    launch_slot,
  output logic [7:0]    launch_bytes,
  output logic          launch_short,
  output logic [15:0]   launch_readable,
  output logic [383:0]  launch_view,
  output logic [1:0]    launch_class,
  output logic          launch_ipv6,
  output logic          launch_reset,
  output logic          launch_early_error,
  output logic [3:0]    launch_error_unit,

  // Slot table read by the builder
  input  logic [3:0]    read_slot,
  output logic [6:0]    slot_base,
  output logic [3:0]    slot_port,
  output logic          slot_end_valid,
  output logic [11:0]   slot_beats,
  output logic [16:0]   slot_last_byte,
  output logic          slot_upstream,
  input  logic [3:0]    read_next_slot,
  output logic [6:0]    next_base,
  output logic [3:0]    next_port,
  output logic          next_end_valid,
  output logic [11:0]   next_beats,
  output logic [16:0]   next_last_byte,
  output logic          next_upstream,
  output logic          current_slot_valid,
  output logic [3:0]    current_slot,
  output logic [11:0]   current_beats
);

  // -------------------------------------------------------------------------
  // Ingress registers
  // -------------------------------------------------------------------------

  // Port registers take the pins directly, enabled by the ready register
  logic [255:0] in_data;
  logic [31:0]  in_keep;
  logic         in_last;
  logic [7:0]   in_user;
  logic         in_valid_pin;
  logic         in_ready;

  always_ff @(posedge clk) begin
    if (s_axis_tready) begin
      in_data <= s_axis_tdata;
      in_keep <= s_axis_tkeep;
      in_last <= s_axis_tlast;
      in_user <= s_axis_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_pin <= 1'b0;
      in_ready     <= 1'b0;
    end else begin
      in_valid_pin <= s_axis_tvalid;
      in_ready     <= s_axis_tready;
    end
  end

  // -------------------------------------------------------------------------
  // Beat tracking
  // -------------------------------------------------------------------------

  logic        accepted;
  logic        in_packet;
  logic        first_beat;
  logic [11:0] beat_index;
  logic [11:0] beat_number;
  logic [3:0]  next_slot;
  logic [3:0]  slot;
  logic [7:0]  fifo_pointer;
  logic        after_reset;

  assign accepted   = in_valid_pin & in_ready;
  assign first_beat = accepted & ~in_packet;
  assign beat_index = in_packet ? beat_number : 12'd0;
  // Every use of slot is qualified by accepted, so it is selected by
  // in_packet alone and the header window address leaves registers
  assign slot       = in_packet ? current_slot : next_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet    <= 1'b0;
      beat_number  <= 12'd0;
      next_slot    <= 4'd0;
      current_slot <= 4'd0;
      fifo_pointer <= 8'd0;
      after_reset  <= 1'b1;
    end else if (accepted) begin
      in_packet    <= ~in_last;
      beat_number  <= (beat_index != 12'hFFF) ? beat_index + 12'd1 : beat_index;
      fifo_pointer <= fifo_pointer + 8'd1;
      if (first_beat) begin
        next_slot    <= next_slot + 4'd1;
        current_slot <= next_slot;
        after_reset  <= 1'b0;
      end
    end
  end

  assign packet_in          = accepted & in_last;
  assign current_slot_valid = in_packet;
  assign current_beats      = beat_number;

  // -------------------------------------------------------------------------
  // Memory writes
  // -------------------------------------------------------------------------

  assign window_write   = accepted & (beat_index < 12'd4);
  assign window_address = {slot, beat_index[1:0]};
  assign window_data    = in_data;
  assign fifo_write     = accepted;
  assign fifo_address   = fifo_pointer[6:0];
  assign fifo_data      = in_data;

  // -------------------------------------------------------------------------
  // Slot table
  // -------------------------------------------------------------------------

  // tkeep is filled from bit 0, so the index of its last set bit is a
  // thermometer to binary conversion: bit j is set where a run of 2^j
  // ones ends at an odd multiple of 2^j
  logic [4:0] last_index;
  logic [5:0] last_bytes;
  logic [32:0] keep_ends;

  assign keep_ends = {1'b0, in_keep};

  always_comb begin
    last_index = 5'd0;
    for (int j = 0; j < 5; j++) begin
      for (int k = 1; k < (32 >> j); k += 2) begin
        if (keep_ends[k << j] && !keep_ends[(k + 1) << j]) begin
          last_index[j] = 1'b1;
        end
      end
    end
  end

  assign last_bytes = 6'(last_index) + 6'd1;

  assign ingress_keep = in_keep;

  logic [6:0]  table_base       [WINDOW_SLOTS];
  logic [3:0]  table_port       [WINDOW_SLOTS];
  logic        table_end_valid  [WINDOW_SLOTS];
  logic [11:0] table_beats      [WINDOW_SLOTS];
  logic [16:0] table_last_byte [WINDOW_SLOTS];
  logic        table_upstream   [WINDOW_SLOTS];

  for (genvar s = 0; s < WINDOW_SLOTS; s++) begin : g_slot
    logic slot_enable;
    logic start_clock;
    logic end_clock;

    assign slot_enable = accepted & (slot == 4'(s)) & (first_beat | in_last);

    clock_gate u_start_gate (
      .clk       (clk),
      .enable    (accepted & (slot == 4'(s)) & first_beat),
      .scan_en   (scan_en),
      .gated_clk (start_clock)
    );

    clock_gate u_end_gate (
      .clk       (clk),
      .enable    (accepted & (slot == 4'(s)) & in_last),
      .scan_en   (scan_en),
      .gated_clk (end_clock)
    );

    logic [6:0]  base;
    logic [3:0]  port;
    logic [11:0] beats;
    logic [16:0] last_byte;
    logic        upstream;

    always_ff @(posedge start_clock) begin
      base <= fifo_pointer[6:0];
      port <= in_user[3:0];
    end

    always_ff @(posedge end_clock) begin
      beats     <= (beat_index != 12'hFFF) ? beat_index + 12'd1 : beat_index;
      last_byte <= {beat_index[11:0], last_index};
      upstream  <= in_user[4];
    end

    assign table_base[s]      = base;
    assign table_port[s]      = port;
    assign table_beats[s]     = beats;
    assign table_last_byte[s] = last_byte;
    assign table_upstream[s]  = upstream;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        table_end_valid[s] <= 1'b0;
      end else if (slot_enable) begin
        table_end_valid[s] <= in_last;
      end
    end
  end

  assign slot_base      = table_base[read_slot];
  assign slot_port      = table_port[read_slot];
  assign slot_end_valid = table_end_valid[read_slot];
  assign slot_beats     = table_beats[read_slot];
  assign slot_last_byte = table_last_byte[read_slot];
  assign slot_upstream  = table_upstream[read_slot];

  assign next_base      = table_base[read_next_slot];
  assign next_port      = table_port[read_next_slot];
  assign next_end_valid = table_end_valid[read_next_slot];
  assign next_beats     = table_beats[read_next_slot];
  assign next_last_byte = table_last_byte[read_next_slot];
  assign next_upstream  = table_upstream[read_next_slot];

  // -------------------------------------------------------------------------
  // Header capture
  // -------------------------------------------------------------------------

  // Per 8-byte unit: class of its first byte as a next header value, the
  // unit after a header of that length, and the unit's one's complement sum
  logic [7:0]  beat_class;
  logic [19:0] beat_next;
  logic [11:0] beat_flags;
  logic [63:0] beat_unit_sum;

  for (genvar u = 0; u < 4; u++) begin : g_unit
    logic [63:0] unit;
    logic [7:0]  length;
    logic [5:0]  unit_index;
    logic [8:0]  unit_after;
    logic [15:0] sum_a;
    logic [15:0] sum_b;

    assign unit       = in_data[64*u +: 64];
    assign length     = unit[15:8];
    assign unit_index = {2'd0, beat_index[1:0], 2'(u)} + 6'd1;
    assign unit_after = 9'(unit_index) + 9'(length);

    always_comb begin
      beat_class[2*u +: 2] = header_class(unit[7:0]);
      beat_next[5*u +: 5]  = (unit_after > 9'd31) ? 5'd31 : unit_after[4:0];
      // ICMPv6 next header, ICMPv6 error type, fragment offset not zero.
      // The type flag stays clear for a byte past tlast, which was not received.
      beat_flags[3*u]   = unit[7:0] == 8'd58;
      beat_flags[3*u+1] = (unit[7:0] >= 8'd1) & (unit[7:0] <= 8'd4) & (~in_last | in_keep[8*u]);
      beat_flags[3*u+2] = {unit[23:16], unit[31:27]} != 13'd0;
    end

    csum_tree #(.WORDS(4)) u_unit_sum (
      .words ({unit[7:0], unit[15:8], unit[23:16], unit[31:24],
               unit[39:32], unit[47:40], unit[55:48], unit[63:56]}),
      .sum_a (sum_a),
      .sum_b (sum_b)
    );

    assign beat_unit_sum[16*u +: 16] = ones_add(sum_a, sum_b);
  end

  // Beat 0 is held in the launch view, which covers every use of its bytes
  // at the launch, so each buffer keeps only the unit sums of beat 0.
  // The sums load with their beat, because a two-beat packet delayed by a
  // source gap launches one edge after its last beat is taken.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar k = 0; k < 4; k++) begin : g_beat
      logic        beat_clock;
      logic [63:0] sums;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (accepted & (slot[0] == 1'(b)) & (beat_index == 12'(k))),
        .scan_en   (scan_en),
        .gated_clk (beat_clock)
      );

      always_ff @(posedge beat_clock) begin
        sums <= beat_unit_sum;
      end

      assign buffer_unit_sum[b][64*k +: 64] = sums;

      if (k == 0) begin : g_view
        assign buffer_data[b][255:0] = '0;
        assign buffer_class[b][7:0]  = '0;
        assign buffer_next[b][19:0]  = '0;
        assign buffer_flags[b][11:0] = '0;
      end else begin : g_held
        logic [255:0] data;
        logic [7:0]   classes;
        logic [19:0]  nexts;
        logic [11:0]  flags;

        always_ff @(posedge beat_clock) begin
          data    <= in_data;
          classes <= beat_class;
          nexts   <= beat_next;
          flags   <= beat_flags;
        end

        assign buffer_data[b][256*k +: 256] = data;
        assign buffer_class[b][8*k +: 8]    = classes;
        assign buffer_next[b][20*k +: 20]   = nexts;
        assign buffer_flags[b][12*k +: 12]  = flags;
      end
    end
  end

  // First eight bytes past the window, for an upper-layer header at byte 128.
  // They are tagged with their slot, since the next packet on the buffer
  // may start before the walk reads them. A packet that takes the slot again
  // clears them, so that they never stand for its own beat 4.
  for (genvar b = 0; b < 2; b++) begin : g_extra
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_extra_valid[b] <= 1'b0;
        buffer_extra_slot[b]  <= 4'd0;
      end else if (accepted && slot[0] == 1'(b) && beat_index == 12'd4) begin
        buffer_extra[b]       <= in_data[63:0];
        buffer_extra_valid[b] <= ~in_last | (last_bytes >= 6'd8);
        buffer_extra_slot[b]  <= slot;
      end else if (first_beat && slot == buffer_extra_slot[b]) begin
        buffer_extra_valid[b] <= 1'b0;
      end
    end
  end

  // Byte count of a stream that ends in beat 4, for the length checks on
  // transport headers past the window. The parser reads it eight cycles
  // after the launch, before the next packet on the buffer can write its
  // own. A record is dropped when its slot starts again, so that a packet
  // never sees the end of the one 16 slots before it.
  for (genvar b = 0; b < 2; b++) begin : g_end
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_end_valid[b] <= 1'b0;
        buffer_end_slot[b]  <= 4'd0;
      end else if (accepted && slot[0] == 1'(b) && beat_index == 12'd4 && in_last) begin
        buffer_end_valid[b] <= 1'b1;
        buffer_end_slot[b]  <= slot;
        buffer_end_bytes[b] <= {2'b10, last_bytes};
      end else if (first_beat && slot == buffer_end_slot[b]) begin
        buffer_end_valid[b] <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Early flags for admission
  // -------------------------------------------------------------------------

  // IPv4 growth from the first beat: 20 bytes, 28 with a fragment header
  logic        v4_translatable;
  logic        v4_fragment_header;
  logic        v4_icmp_error;
  logic [5:0]  first_grow;
  logic [15:0] total_length;

  assign total_length       = {in_data[23:16], in_data[31:24]};
  assign v4_translatable    = (in_data[7:4] == 4'd4) & (in_data[3:0] == 4'd5);
  assign v4_fragment_header = in_data[53] | ({in_data[52:48], in_data[63:56]} != 13'd0) | (~in_data[54] & (total_length > 16'd1260));
  assign v4_icmp_error      = (in_data[7:4] == 4'd4) & (in_data[3:0] == 4'd5) & (in_data[79:72] == 8'd1) & ({in_data[52:48], in_data[63:56]} == 13'd0)
                            & ((in_data[167:160] == 8'd3) | (in_data[167:160] == 8'd11)) & (~in_last | in_keep[20]);
  assign first_grow         = v4_translatable ? (v4_fragment_header ? 6'd28 : 6'd20) : 6'd0;

  logic [5:0] packet_grow;
  logic       packet_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_grow  <= 6'd0;
      packet_error <= 1'b0;
    end else if (first_beat) begin
      packet_grow  <= first_grow;
      packet_error <= v4_icmp_error;
    end
  end

  // An IPv6 ICMP error is found by walking its extension headers as the
  // beats arrive. Every beat is walked whole in the cycle that it spends in
  // the ingress register, up to four headers, so the walk never returns to
  // a stored beat, and an error inside the window is known at the launch.
  // The position within the beat is carried one-hot, so a step is an
  // AND-OR over the beat's units.
  typedef struct packed {
    logic       active;
    logic       error;
    logic [4:0] position;
    logic [1:0] class_now;
    logic       icmp;
    logic [3:0] count;
  } find_t;

  logic       walk_here;
  logic [1:0] walk_beat;

  assign walk_here = accepted & in_packet & (beat_number < 12'd4);
  assign walk_beat = beat_number[1:0];

  // Unit flags of the beat in the register
  logic [3:0] unit_icmp;
  logic [3:0] unit_type;
  logic [3:0] unit_skip;
  logic [3:0] unit_fragment;
  logic [3:0] unit_offset;
  logic [3:0] to_unit [4];
  logic [4:0] skip_next [4];
  logic [4:0] fragment_next [4];

  for (genvar u = 0; u < 4; u++) begin : g_unit_flag
    logic [7:0] length;

    assign length           = in_data[64*u + 8 +: 8];
    assign unit_icmp[u]     = beat_flags[3*u];
    assign unit_type[u]     = beat_flags[3*u+1];
    assign unit_offset[u]   = beat_flags[3*u+2];
    assign unit_skip[u]     = beat_class[2*u +: 2] == CLASS_SKIP;
    assign unit_fragment[u] = beat_class[2*u +: 2] == CLASS_FRAGMENT;
    assign skip_next[u]     = beat_next[5*u +: 5];
    assign fragment_next[u] = {1'b0, walk_beat, 2'(u)} + 5'd1;

    // Unit of this beat reached after a skipped header at u
    for (genvar t = 0; t < 4; t++) begin : g_to
      if (t > u) begin : g_after
        assign to_unit[u][t] = length == 8'(t - u - 1);
      end else begin : g_before
        assign to_unit[u][t] = 1'b0;
      end
    end
  end

  find_t      find;
  find_t      find_next;
  logic       find_error;
  logic [3:0] count_left;
  logic [3:0] walk_at;
  logic [3:0] walk_at_next;
  logic       walk_fragment;

  // count_left[k] is set when k more headers reach the limit of eleven
  for (genvar k = 0; k < 4; k++) begin : g_count_left
    assign count_left[k] = find.count == 4'(11 - k);
  end

  always_comb begin
    find_next = find;
    walk_at   = '0;
    if (find.active && (find.position >= 5'd16 || find.count == 4'd11)) begin
      find_next.active = 1'b0;
    end else if (find.active && walk_here && find.position[3:2] == walk_beat) begin
      for (int u = 0; u < 4; u++) begin
        walk_at[u] = find.position[1:0] == 2'(u);
      end
    end
    for (int k = 0; k < 4; k++) begin
      walk_at_next  = '0;
      walk_fragment = find_next.class_now == CLASS_FRAGMENT;
      if (|walk_at) begin
        if (count_left[k]) begin
          find_next.active = 1'b0;
        end else if (find_next.class_now == CLASS_OTHER) begin
          find_next.active = 1'b0;
          find_next.error  = find_next.icmp & |(walk_at & unit_type);
        end else if (walk_fragment && |(walk_at & unit_offset)) begin
          find_next.active = 1'b0;
        end else begin
          for (int u = 0; u < 4; u++) begin
            if (walk_at[u]) begin
              walk_at_next = walk_fragment ? 4'((1 << u) << 1) : to_unit[u];
              find_next.position = walk_fragment ? fragment_next[u] : skip_next[u];
            end
          end
          find_next.class_now = {|(walk_at & unit_fragment), |(walk_at & unit_skip)};
          find_next.icmp      = |(walk_at & unit_icmp);
          find_next.count     = find.count + 4'(k + 1);
        end
      end
      walk_at = walk_at_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      find       <= '0;
      find_error <= 1'b0;
    end else if (first_beat) begin
      find           <= '0;
      find.active    <= in_data[7:4] == 4'd6;
      find.position  <= 5'd5;
      find.class_now <= header_class(in_data[55:48]);
      find.icmp      <= in_data[55:48] == 8'd58;
      find_error     <= 1'b0;
    end else begin
      find       <= find_next;
      find_error <= find_next.error;
    end
  end

  assign launch_error_unit = find.position[3:0];

  // Admission decides on the tlast beat at the pins, while the beat before
  // it is still in the ingress register. The registered walk is finished
  // here over that beat for the ICMPv6 header and up to two extension
  // headers before it, which is as far as an inner header that ends in the
  // tlast beat can lie. Each term is formed per unit from the beat and
  // selected by the registered walk state, so that the ready register sees
  // no walk steps.
  logic [3:0] one_after_skip;
  logic [3:0] one_after_fragment;
  logic [3:0] two_after_skip;
  logic [3:0] two_after_fragment;

  for (genvar u = 0; u < 4; u++) begin : g_after_header
    assign one_after_skip[u] = unit_icmp[u] & |(to_unit[u] & unit_type);
    assign two_after_skip[u] = |(to_unit[u] & ({4{unit_skip[u]}} & one_after_skip
                                             | {4{unit_fragment[u]}} & one_after_fragment));
    if (u < 3) begin : g_next_unit
      assign one_after_fragment[u] = unit_icmp[u] & ~unit_offset[u] & unit_type[u+1];
      assign two_after_fragment[u] = ~unit_offset[u] & ((unit_skip[u] & one_after_skip[u+1])
                                                      | (unit_fragment[u] & one_after_fragment[u+1]));
    end else begin : g_last_unit
      assign one_after_fragment[u] = 1'b0;
      assign two_after_fragment[u] = 1'b0;
    end
  end

  logic       find_open;
  logic [1:0] find_unit;
  logic       type_now;
  logic       type_after;

  assign find_open = find.active & (find.position < 5'd16) & walk_here & (find.position[3:2] == walk_beat);
  assign find_unit = find.position[1:0];

  assign type_now   = (find.class_now == CLASS_OTHER) & find.icmp & (find.count != 4'd11) & unit_type[find_unit];
  assign type_after = ((find.class_now == CLASS_SKIP)
                       & (((find.count < 4'd10) & one_after_skip[find_unit])
                        | ((find.count < 4'd9) & two_after_skip[find_unit])))
                    | ((find.class_now == CLASS_FRAGMENT)
                       & (((find.count < 4'd10) & one_after_fragment[find_unit])
                        | ((find.count < 4'd9) & two_after_fragment[find_unit])));

  // An ICMPv6 header may start in the tlast beat at the pins. Its unit is
  // found from the registered walk (or the first beat's next header), or
  // by following the headers of the registered beat from the walk's unit,
  // and only the type byte is read from the pins. Each unit's reach is
  // formed from the units after it, so the walk state only selects. The
  // walk ends at beat 3.
  logic [1:0] pins_beat;
  logic [3:0] reach_skip [4];
  logic [3:0] reach_fragment [4];
  logic [3:0] icmp_at_pins;
  logic [3:0] type_at_pins;

  assign pins_beat = accepted ? walk_beat + 2'd1 : walk_beat;

  function automatic logic [3:0] unit_at_pins(input logic [4:0] position, input logic [1:0] beat);
    return (position[4:2] == {1'b0, beat}) ? 4'(1 << position[1:0]) : 4'd0;
  endfunction

  always_comb begin
    for (int u = 3; u >= 0; u--) begin
      reach_skip[u] = unit_icmp[u] ? unit_at_pins(skip_next[u], pins_beat) : 4'd0;
      for (int t = u + 1; t < 4; t++) begin
        if (to_unit[u][t] && unit_skip[u]) begin
          reach_skip[u] = reach_skip[u] | reach_skip[t];
        end
        if (to_unit[u][t] && unit_fragment[u]) begin
          reach_skip[u] = reach_skip[u] | reach_fragment[t];
        end
      end
      reach_fragment[u] = 4'd0;
      if (!unit_offset[u]) begin
        if (u == 3) begin
          reach_fragment[u] = {3'd0, unit_icmp[u]};
        end else if (unit_skip[u]) begin
          reach_fragment[u] = reach_skip[(u + 1) % 4];
        end else if (unit_fragment[u]) begin
          reach_fragment[u] = reach_fragment[(u + 1) % 4];
        end
      end
    end
  end

  always_comb begin
    icmp_at_pins = '0;
    if (first_beat) begin
      icmp_at_pins[1] = (in_data[7:4] == 4'd6) & (in_data[55:48] == 8'd58);
    end else if (find.active && find.position < 5'd16 && find.position[3:2] == pins_beat && find.class_now == CLASS_OTHER
                 && find.icmp && find.count != 4'd11) begin
      icmp_at_pins = 4'(1 << find.position[1:0]);
    end
    if (find_open && walk_beat != 2'd3) begin
      if (find.class_now == CLASS_SKIP) begin
        icmp_at_pins = icmp_at_pins | reach_skip[find_unit];
      end
      if (find.class_now == CLASS_FRAGMENT) begin
        icmp_at_pins = icmp_at_pins | reach_fragment[find_unit];
      end
    end
  end

  for (genvar u = 0; u < 4; u++) begin : g_type_at_pins
    assign type_at_pins[u] = s_axis_tkeep[8*u] & (s_axis_tdata[64*u +: 8] >= 8'd1) & (s_axis_tdata[64*u +: 8] <= 8'd4);
  end

  assign error_in_last = |(icmp_at_pins & type_at_pins);

  // The packet on the pins is the one whose first beat is here now, or the
  // one recorded in the registers
  logic ingress_holds_first;

  assign ingress_holds_first = first_beat & ~in_last;
  assign grow_bytes          = ingress_holds_first ? first_grow : packet_grow;
  assign error_packet = first_beat ? v4_icmp_error
                                    : (packet_error | find_error | (find_open & (type_now | type_after)));
  // The hold after an ICMP error counts the outer growth only
  assign error_grow_bytes = 7'(packet_grow);

  // -------------------------------------------------------------------------
  // Launch
  // -------------------------------------------------------------------------

  // A header launches once min(beats, 4) beats are captured and no sooner
  // than three cycles after its first beat. The launch is decided a cycle
  // ahead, so that it leaves a register.
  logic        capturing;
  logic        capture_done;
  logic [3:0]  capture_slot;
  logic [1:0]  capture_age;
  logic [7:0]  capture_bytes;
  logic        capture_short;
  logic        capture_reset;
  logic        capture_error;
  logic        capturing_next;
  logic        capture_done_next;
  logic [1:0]  capture_age_next;
  logic [7:0]  capture_bytes_next;
  logic        capture_short_next;

  always_comb begin
    if (first_beat) begin
      capturing_next    = 1'b1;
      capture_done_next = in_last;
      capture_age_next  = 2'd1;
    end else begin
      capturing_next    = capturing & ~launch;
      capture_done_next = capture_done | (capturing & accepted & (in_last | (beat_index == 12'd3)));
      capture_age_next  = (capture_age != 2'd3) ? capture_age + 2'd1 : capture_age;
    end
    launch_next = capturing_next & capture_done_next & (capture_age_next == 2'd3);
  end

  always_comb begin
    capture_bytes_next = capture_bytes;
    capture_short_next = capture_short;
    if (first_beat) begin
      capture_bytes_next = in_last ? 8'(last_bytes) : 8'd32;
      capture_short_next = in_last;
    end else if (capturing && accepted && !capture_done) begin
      capture_bytes_next = in_last ? capture_bytes + 8'(last_bytes) : capture_bytes + 8'd32;
      capture_short_next = in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capturing     <= 1'b0;
      capture_done  <= 1'b0;
      capture_slot  <= 4'd0;
      capture_age   <= 2'd0;
      capture_bytes <= 8'd0;
      capture_short <= 1'b0;
      capture_reset <= 1'b0;
      capture_error <= 1'b0;
      launch        <= 1'b0;
    end else begin
      capturing     <= capturing_next;
      capture_done  <= capture_done_next;
      capture_age   <= capture_age_next;
      capture_bytes <= capture_bytes_next;
      capture_short <= capture_short_next;
      launch        <= launch_next;
      if (first_beat) begin
        capture_slot  <= next_slot;
        capture_reset <= after_reset;
        capture_error <= v4_icmp_error;
      end
    end
  end

  // Units of the capture that the walk may read, registered from the byte
  // count that the launch will carry, to keep the compares off the walk
  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      launch_readable[k] <= ~capture_short_next | (capture_bytes_next >= 8'(8 * k + 2));
    end
  end

  // First 48 bytes of the header, kept apart from the buffers so that the
  // match request needs no buffer select
  always_comb begin
    launch_view_next = launch_view;
    if (accepted && beat_index == 12'd0) begin
      launch_view_next[255:0] = in_data;
    end
    if (accepted && beat_index == 12'd1) begin
      launch_view_next[383:256] = in_data[127:0];
    end
  end

  always_ff @(posedge clk) begin
    launch_view <= launch_view_next;
  end

  always_ff @(posedge clk) begin
    if (accepted && beat_index == 12'd0) begin
      launch_class <= header_class(in_data[55:48]);
      launch_ipv6  <= in_data[7:4] == 4'd6;
    end
  end

  assign capture_busy_next  = capturing_next;
  assign launch_slot        = capture_slot;
  assign launch_bytes       = capture_bytes;
  assign launch_short       = capture_short;
  assign launch_reset       = capture_reset;
  assign launch_early_error = capture_error | find_error;

endmodule
