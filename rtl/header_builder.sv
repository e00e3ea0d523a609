// ===========================================================================
// header_builder.sv : output beat sequencing, realignment and patching
// ===========================================================================

module header_builder
  import xlat_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Descriptors
  output logic [2:0]    read_index,
  input  record_t       read_record,
  input  logic          read_ready,
  output logic [2:0]    next_index,
  input  record_t       next_record,
  input  logic          next_ready,
  output logic [2:0]    delta_read_index,
  input  logic [15:0]   read_delta,
  output logic [1:0]    inner_read_index,
  input  logic [383:0]  read_inner_generated,
  output logic          release_record,
  output logic [2:0]    release_index,
  output logic          inner_free,
  output logic [1:0]    inner_free_index,

  // Slot table, for this packet and the next
  output logic [3:0]    read_slot,
  input  logic [6:0]    slot_base,
  input  logic [3:0]    slot_port,
  input  logic          slot_end_valid,
  input  logic [11:0]   slot_beats,
  input  logic [16:0]   slot_last_byte,
  input  logic          slot_upstream,
  output logic [3:0]    next_slot,
  input  logic [6:0]    next_base,
  input  logic [3:0]    next_port,
  input  logic          next_end_valid,
  input  logic [11:0]   next_beats,
  input  logic [16:0]   next_last_byte,
  input  logic          next_upstream,
  input  logic          current_slot_valid,
  input  logic [3:0]    current_slot,
  input  logic [11:0]   current_beats,

  // Header window and payload FIFO reads
  output logic          window_read,
  output logic [5:0]    window_address,
  input  logic [255:0]  window_data,
  output logic          fifo_read,
  output logic [6:0]    fifo_address,
  input  logic [255:0]  fifo_data,

  // Releases for admission
  output logic          slot_free,
  output logic          descriptor_free,
  output logic          fifo_release,
  output logic [7:0]    fifo_release_beats,

  // Egress
  input  logic          egress_ready,
  output logic          push,
  output logic [255:0]  push_data,
  output logic [31:0]   push_keep,
  output logic          push_last,
  output logic [7:0]    push_user
);

  // -------------------------------------------------------------------------
  // Packet information, registered one cycle ahead
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic        ready;
    logic        translate;
    logic [3:0]  code;
    logic [6:0]  generated_length;
    logic [5:0]  generated_outer;
    logic        has_inner;
    logic [1:0]  inner_index;
    logic [1:0]  first_copy_beat;
    logic [1:0]  low_beat;
    logic [4:0]  rotate;
    logic [6:0]  patch_position;
    logic [1:0]  patch_kind;
    logic [6:0]  base;
    logic [3:0]  port;
    logic        end_valid;
    logic [11:0] beats;
    logic [11:0] written;
    logic        upstream;
    logic        mismatch;
    logic [11:0] last_beat;
    logic [5:0]  last_keep;
    logic [12:0] high_start;
    logic [12:0] high_start_limit;
    logic [6:0]  fifo_start;
  } info_t;

  function automatic info_t packet_info(
    input record_t     record,
    input logic        ready,
    input logic [3:0]  slot,
    input logic [6:0]  base,
    input logic [3:0]  port,
    input logic        end_valid,
    input logic [11:0] beats,
    input logic [16:0] last_byte,
    input logic        upstream
  );
    info_t       info;
    logic [16:0] last_out;
    info             = '0;
    info.ready       = ready;
    info.translate   = record.translate;
    info.code        = record.code;
    info.base        = base;
    info.port        = port;
    info.end_valid   = end_valid;
    info.beats       = beats;
    info.upstream    = upstream;
    info.has_inner   = record.has_inner;
    info.inner_index = record.inner_index;
    if (end_valid) begin
      info.written = beats;
    end else if (current_slot_valid && current_slot == slot) begin
      info.written = current_beats;
    end
    if (record.translate) begin
      info.generated_length = record.generated_length;
      info.generated_outer  = record.generated_outer;
      info.first_copy_beat  = record.first_copy_beat;
      info.low_beat         = record.low_beat;
      info.rotate           = record.rotate;
      info.patch_position   = record.patch_position;
      info.patch_kind       = record.patch_kind;
    end
    info.high_start       = 13'(info.low_beat) + 13'd1 - 13'(info.first_copy_beat);
    info.high_start_limit = 13'(info.low_beat) + 13'd3 - 13'(info.first_copy_beat);
    info.fifo_start       = base + info.high_start[6:0];
    // The last output byte is the input's last byte moved by the size change
    last_out       = last_byte + (record.translate ? {{8{record.length_change[8]}}, record.length_change} : 17'd0);
    info.last_beat = last_out[16:5];
    info.last_keep = 6'(last_out[4:0]) + 6'd1;
    info.mismatch  = last_byte != record.ip_last_byte;
    return info;
  endfunction

  logic [3:0] sequence_slot;
  info_t      info;

  // Descriptors follow the packet order, modulo their number
  logic [2:0] descriptor;
  logic [2:0] descriptor_next;

  assign read_index = descriptor;
  assign next_index = descriptor_next;
  assign read_slot  = sequence_slot;
  assign next_slot  = sequence_slot + 4'd1;

  // The checksum delta is read at issue and carried with the beat, because
  // the descriptor is freed as the last beat leaves stage 1, and a held
  // stage 2 would read the delta of the packet given the descriptor next.
  // The parser writes the delta one edge after the ready bit, which info
  // takes one edge later, so the delta is in place at the first issue.
  assign delta_read_index = descriptor;

  // -------------------------------------------------------------------------
  // Beat sequencing
  // -------------------------------------------------------------------------

  // Output beat j takes input beats j+q and j+q+1. The first beat with
  // copied bytes reads its low beat from the header window and its high
  // beat from the payload FIFO, and every later beat one FIFO beat.
  logic [11:0] beat;
  logic        beat_header;
  logic [11:0] released;
  logic        packet_first;
  logic [12:0] high_next;
  logic [12:0] high_next_limit;
  logic [12:0] high_limit;
  logic [6:0]  fifo_next;
  logic        generated_only;
  logic [12:0] high_beat;
  logic [6:0]  high_address;
  logic        data_ready;
  logic        issue;
  logic        last;
  logic        first_copy;
  logic        read_high;
  logic        advance;

  assign advance        = egress_ready;
  // beat_header is beat < 4, kept beside beat so that the memory read
  // enables see no wide compare
  assign generated_only = beat_header & (beat[1:0] < info.first_copy_beat);
  assign high_beat      = packet_first ? info.high_start : high_next;
  assign high_address   = packet_first ? info.fifo_start : fifo_next;

  // high_limit is the high beat plus two, the beats that must be written
  // before a beat is known not to be the last one
  assign high_limit = packet_first ? info.high_start_limit : high_next_limit;
  assign data_ready = info.end_valid | (generated_only ? (info.written >= 12'd5) : ({1'b0, info.written} >= high_limit));
  assign issue      = advance & info.ready & data_ready;
  assign last       = info.end_valid & (beat == info.last_beat);
  assign first_copy = beat_header & (beat[1:0] == info.first_copy_beat);
  assign read_high  = ~generated_only & ~(info.end_valid & (high_beat >= {1'b0, info.beats}));

  // The next packet's information is loaded as the last beat issues, so
  // that no select on the advance follows the register
  always_ff @(posedge clk) begin
    if (issue && last) begin
      info <= packet_info(next_record, next_ready, next_slot, next_base, next_port,
                          next_end_valid, next_beats, next_last_byte, next_upstream);
    end else begin
      info <= packet_info(read_record, read_ready, sequence_slot, slot_base, slot_port,
                          slot_end_valid, slot_beats, slot_last_byte, slot_upstream);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_slot   <= 4'd0;
      descriptor      <= 3'd0;
      descriptor_next <= 3'd1;
      beat            <= 12'd0;
      beat_header     <= 1'b1;
      released        <= 12'd0;
      packet_first    <= 1'b1;
      high_next       <= 13'd0;
      high_next_limit <= 13'd0;
      fifo_next       <= 7'd0;
    end else begin
      if (issue) begin
        if (last) begin
          sequence_slot <= sequence_slot + 4'd1;
          descriptor      <= descriptor_next;
          descriptor_next <= (descriptor_next == 3'(DESCRIPTORS - 1)) ? 3'd0 : descriptor_next + 3'd1;
          beat          <= 12'd0;
          beat_header   <= 1'b1;
          released      <= 12'd0;
          packet_first  <= 1'b1;
        end else begin
          beat            <= beat + 12'd1;
          beat_header     <= beat < 12'd3;
          released        <= released + (packet_first ? 12'(info.low_beat) + 12'd1 : 12'd0) + 12'(read_high);
          packet_first    <= 1'b0;
          high_next       <= high_beat + 13'd1;
          high_next_limit <= high_limit + 13'd1;
          fifo_next       <= high_address + 7'd1;
        end
      end
    end
  end

  logic [7:0] release_beats;

  assign release_beats = last ? 8'(info.beats - released)
                              : 8'((packet_first ? 12'(info.low_beat) + 12'd1 : 12'd0) + 12'(read_high));

  // -------------------------------------------------------------------------
  // Generated bytes of this beat
  // -------------------------------------------------------------------------

  assign inner_read_index = info.inner_index;

  logic [831:0] generated_all;
  logic [255:0] generated_beat;
  logic [31:0]  generated_mask;

  for (genvar p = 0; p < 104; p++) begin : g_generated_byte
    logic [7:0] outer_byte;
    logic [7:0] after_28;
    logic [7:0] after_48;
    logic [7:0] after_56;
    logic [7:0] inner_byte;

    if (p < 56) begin : g_outer
      assign outer_byte = read_record.generated[8*p +: 8];
    end else begin : g_no_outer
      assign outer_byte = 8'd0;
    end

    if (p >= 28 && p < 76) begin : g_after_28
      assign after_28 = read_inner_generated[8*(p-28) +: 8];
    end else begin : g_none_28
      assign after_28 = 8'd0;
    end

    if (p >= 48 && p < 96) begin : g_after_48
      assign after_48 = read_inner_generated[8*(p-48) +: 8];
    end else begin : g_none_48
      assign after_48 = 8'd0;
    end

    if (p >= 56) begin : g_after_56
      assign after_56 = read_inner_generated[8*(p-56) +: 8];
    end else begin : g_none_56
      assign after_56 = 8'd0;
    end

    always_comb begin
      case (info.generated_outer)
        6'd28:   inner_byte = after_28;
        6'd48:   inner_byte = after_48;
        6'd56:   inner_byte = after_56;
        default: inner_byte = 8'd0;
      endcase
    end

    assign generated_all[8*p +: 8] = (7'(p) < 7'(info.generated_outer)) ? outer_byte : inner_byte;
  end

  for (genvar b = 0; b < 32; b++) begin : g_generated_beat
    logic [7:0] last_group;

    if (b < 8) begin : g_tail
      assign last_group = generated_all[8*(96+b) +: 8];
    end else begin : g_no_tail
      assign last_group = 8'd0;
    end

    always_comb begin
      case (beat[1:0])
        2'd0:    generated_beat[8*b +: 8] = generated_all[8*b +: 8];
        2'd1:    generated_beat[8*b +: 8] = generated_all[8*(32+b) +: 8];
        2'd2:    generated_beat[8*b +: 8] = generated_all[8*(64+b) +: 8];
        default: generated_beat[8*b +: 8] = last_group;
      endcase
      generated_mask[b] = beat_header & ({beat[1:0], 5'(b)} < info.generated_length);
    end
  end

  // -------------------------------------------------------------------------
  // Beat attributes
  // -------------------------------------------------------------------------

  logic [3:0]  final_code;
  logic [31:0] keep;
  logic        patch_here;
  logic [3:0]  patch_word;

  always_comb begin
    if (info.translate) begin
      if (info.upstream) begin
        final_code = CODE_UPSTREAM;
      end else if (info.mismatch) begin
        final_code = CODE_LENGTH;
      end else begin
        final_code = CODE_NONE;
      end
    end else if (info.upstream && info.code > CODE_UPSTREAM) begin
      final_code = CODE_UPSTREAM;
    end else begin
      final_code = info.code;
    end
  end

  always_comb begin
    keep = 32'hFFFF_FFFF;
    if (last) begin
      for (int b = 0; b < 32; b++) begin
        keep[b] = 6'(b) < info.last_keep;
      end
    end
  end

  assign patch_here = (info.patch_kind != PATCH_NONE) & (beat == 12'(info.patch_position[6:5]));
  assign patch_word = info.patch_position[4:1];

  // -------------------------------------------------------------------------
  // Memory reads, replayed while the pipeline is held
  // -------------------------------------------------------------------------

  logic        stage1_valid;
  logic        stage1_window;
  logic [5:0]  stage1_window_address;
  logic        stage1_fifo;
  logic [6:0]  stage1_fifo_address;

  always_comb begin
    if (advance) begin
      window_read    = issue & first_copy;
      window_address = {sequence_slot, info.low_beat};
      fifo_read      = issue & read_high;
      fifo_address   = high_address;
    end else begin
      window_read    = stage1_valid & stage1_window;
      window_address = stage1_window_address;
      fifo_read      = stage1_valid & stage1_fifo;
      fifo_address   = stage1_fifo_address;
    end
  end

  // -------------------------------------------------------------------------
  // Stage 1: memory data, coarse shift
  // -------------------------------------------------------------------------

  logic [255:0] stage1_generated;
  logic [31:0]  stage1_mask;
  logic         stage1_last;
  logic [31:0]  stage1_keep;
  logic [7:0]   stage1_user;
  logic         stage1_patch;
  logic [3:0]   stage1_word;
  logic [1:0]   stage1_kind;
  logic [2:0]   stage1_index;
  logic [15:0]  stage1_delta;
  logic [7:0]   stage1_release;
  logic         stage1_inner;
  logic [1:0]   stage1_inner_index;
  logic         stage1_clock;

  clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_generated      <= generated_beat;
    stage1_mask           <= generated_mask;
    stage1_last           <= last;
    stage1_keep           <= keep;
    stage1_user           <= {last ? final_code : 4'd0, info.port};
    stage1_patch          <= patch_here & info.translate;
    stage1_word           <= patch_word;
    stage1_kind           <= info.patch_kind;
    stage1_index          <= descriptor;
    stage1_delta          <= read_delta;
    stage1_release        <= release_beats;
    stage1_inner          <= info.has_inner;
    stage1_inner_index    <= info.inner_index;
    stage1_window         <= first_copy;
    stage1_window_address <= {sequence_slot, info.low_beat};
    stage1_fifo           <= read_high;
    stage1_fifo_address   <= high_address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= issue;
    end
  end

  // Memory is released only as a beat leaves stage 1, because a held
  // stage 1 reads its addresses again
  logic leave;

  assign leave              = stage1_valid & advance;
  assign slot_free          = leave & stage1_last;
  assign descriptor_free    = leave & stage1_last;
  assign release_record     = leave & stage1_last;
  assign release_index      = stage1_index;
  assign inner_free         = leave & stage1_last & stage1_inner;
  assign inner_free_index   = stage1_inner_index;
  assign fifo_release       = leave;
  assign fifo_release_beats = stage1_release;

  // The low beat is the window beat on the first copied beat, else the
  // high beat of the beat before
  logic [255:0] previous_high;
  logic [255:0] low;

  logic previous_clock;

  clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (advance & stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    previous_high <= fifo_data;
  end

  // The window select is registered once per 32-bit lane group, since a
  // single select register drove all 256 lane muxes through a buffer tree.
  // Each copy is a keep_reg, so that synthesis does not merge the copies
  // back into one. The copies load on advance from the ungated clock, as
  // stage 1 does through its gate, so that they launch with the window
  // macros' read data and not after the gate's delay; they clear on reset,
  // so that the copies agree from reset on.
  localparam int LOW_GROUPS = 8;

  logic low_window [LOW_GROUPS];

  for (genvar g = 0; g < LOW_GROUPS; g++) begin : g_low
    keep_reg #(.WIDTH(1), .RESET(1'b1)) u_copy (
      .clk   (clk),
      .rst_n (rst_n),
      .en    (advance),
      .d     (first_copy),
      .q     (low_window[g])
    );

    assign low[32*g +: 32] = low_window[g] ? window_data[32*g +: 32] : previous_high[32*g +: 32];
  end

  logic [255:0] shifted;

  byte_crossbar u_crossbar (
    .clk     (clk),
    .rst_n   (rst_n),
    .advance (advance),
    .rotate  (info.rotate),
    .low     (low),
    .high    (fifo_data),
    .shifted (shifted)
  );

  // -------------------------------------------------------------------------
  // Stage 2: fine shift, generated bytes, old checksum
  // -------------------------------------------------------------------------

  logic         stage2_valid;
  logic [255:0] stage2_generated;
  logic [31:0]  stage2_mask;
  logic         stage2_last;
  logic [31:0]  stage2_keep;
  logic [7:0]   stage2_user;
  logic         stage2_patch;
  logic [3:0]   stage2_word;
  logic [1:0]   stage2_kind;
  logic [15:0]  stage2_delta;
  logic         stage2_clock;

  clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (advance & stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_generated <= stage1_generated;
    stage2_mask      <= stage1_mask;
    stage2_last      <= stage1_last;
    stage2_keep      <= stage1_keep;
    stage2_user      <= stage1_user;
    stage2_patch     <= stage1_patch;
    stage2_word      <= stage1_word;
    stage2_kind      <= stage1_kind;
    stage2_delta     <= stage1_delta;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage2_valid <= stage1_valid;
    end
  end

  logic [255:0] merged;

  for (genvar b = 0; b < 32; b++) begin : g_merge
    assign merged[8*b +: 8] = stage2_mask[b] ? stage2_generated[8*b +: 8] : shifted[8*b +: 8];
  end

  // -------------------------------------------------------------------------
  // Stage 3: checksum patch
  // -------------------------------------------------------------------------

  logic         stage3_valid;
  logic [255:0] stage3_beat;
  logic         stage3_last;
  logic [31:0]  stage3_keep;
  logic [7:0]   stage3_user;
  logic         stage3_patch;
  logic [3:0]   stage3_word;
  logic [1:0]   stage3_kind;
  logic [15:0]  stage3_old;
  logic [15:0]  stage3_delta;
  logic         stage3_clock;
  logic [15:0]  old_word;

  assign old_word = {merged[16*stage2_word +: 8], merged[16*stage2_word+8 +: 8]};

  clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (advance & stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_beat  <= merged;
    stage3_last  <= stage2_last;
    stage3_keep  <= stage2_keep;
    stage3_user  <= stage2_user;
    stage3_patch <= stage2_patch;
    stage3_word  <= stage2_word;
    stage3_kind  <= stage2_kind;
    stage3_old   <= old_word;
    stage3_delta <= stage2_delta;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else if (advance) begin
      stage3_valid <= stage2_valid;
    end
  end

  csum_fixup u_fixup (
    .beat         (stage3_beat),
    .patch        (stage3_patch),
    .word         (stage3_word),
    .kind         (stage3_kind),
    .old_checksum (stage3_old),
    .delta        (stage3_delta),
    .patched      (push_data)
  );

  assign push      = stage3_valid & advance;
  assign push_keep = stage3_keep;
  assign push_last = stage3_last;
  assign push_user = stage3_user;

endmodule
