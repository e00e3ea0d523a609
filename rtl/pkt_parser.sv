// ===========================================================================
// pkt_parser.sv : header checks, lookups and descriptor building
// ===========================================================================

module pkt_parser
  import xlat_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Header capture
  input  logic [1023:0] buffer_data [2],
  input  logic [31:0]   buffer_class [2],
  input  logic [79:0]   buffer_next [2],
  input  logic [255:0]  buffer_unit_sum [2],
  input  logic [47:0]   buffer_flags [2],
  input  logic [63:0]   buffer_extra [2],
  input  logic          buffer_extra_valid [2],
  input  logic [3:0]    buffer_extra_slot [2],
  input  logic          buffer_end_valid [2],
  input  logic [3:0]    buffer_end_slot [2],
  input  logic [7:0]    buffer_end_bytes [2],
  input  logic          capture_busy_next,
  input  logic          launch_next,
  input  logic [383:0]  launch_view_next,
  input  logic          launch,
  input  logic [3:0]    launch_slot,
  input  logic [7:0]    launch_bytes,
  input  logic          launch_short,
  input  logic [15:0]   launch_readable,
  input  logic [383:0]  launch_view,
  input  logic [1:0]    launch_class,
  input  logic          launch_ipv6,
  input  logic          launch_reset,
  input  logic          launch_early_error,
  input  logic [3:0]    launch_error_unit,

  // Prefix matcher
  output logic          match_valid,
  output logic [127:0]  match_src,
  output logic [127:0]  match_dst,
  input  logic          match_src_hit,
  input  logic [4:0]    match_src_index,
  input  logic [31:0]   match_src_ipv4,
  input  logic          match_dst_hit,
  input  logic [4:0]    match_dst_index,
  input  logic [31:0]   match_dst_ipv4,
  output logic          embed_valid,
  output logic [4:0]    embed_src_domain,
  output logic [31:0]   embed_src_ipv4,
  output logic [4:0]    embed_dst_domain,
  output logic [31:0]   embed_dst_ipv4,
  input  logic          embed_src_ok,
  input  logic [127:0]  embed_src_ipv6,
  input  logic          embed_dst_ok,
  input  logic [127:0]  embed_dst_ipv6,
  input  logic [PREFIX_ENTRIES-1:0] prefix_valid,

  // Pool trie lookups
  output logic          lookup_valid,
  output logic [31:0]   lookup_addr,
  output logic [5:0]    lookup_tag,
  input  logic          result_hit,
  input  logic [4:0]    result_domain,

  output logic          recirculation_block,
  output logic          context_free,

  // Descriptor writes
  output logic          record_write,
  output logic [2:0]    record_index,
  output record_t       record,
  output logic          record_ready,
  output logic          verdict_write,
  output logic          verdict_translate,
  output logic [3:0]    verdict_code,
  output logic [1:0]    verdict_inner_index,
  output logic          delta_write,
  output logic [2:0]    delta_index,
  output logic [15:0]   delta,
  output logic          inner_write,
  output logic [1:0]    inner_index,
  output logic [383:0]  inner_generated,
  input  logic          inner_free,
  input  logic [1:0]    inner_free_index
);

  // -------------------------------------------------------------------------
  // Field selects, byte k of a view in bits 8k+7..8k
  // -------------------------------------------------------------------------

  function automatic logic [15:0] word_of(input logic [383:0] view, input int k);
    return {view[8*k +: 8], view[8*k+8 +: 8]};
  endfunction

  function automatic logic [31:0] field32_of(input logic [383:0] view, input int k);
    return {view[8*k +: 8], view[8*k+8 +: 8], view[8*k+16 +: 8], view[8*k+24 +: 8]};
  endfunction

  function automatic logic [127:0] address_of(input logic [383:0] view, input int k);
    logic [127:0] value;
    for (int i = 0; i < 16; i++) begin
      value[127-8*i -: 8] = view[8*(k+i) +: 8];
    end
    return value;
  endfunction

  // Bytes of a 16-bit field into a generated header, byte 0 first
  function automatic logic [15:0] bytes_of(input logic [15:0] value);
    return {value[7:0], value[15:8]};
  endfunction

  function automatic logic [127:0] address_bytes(input logic [127:0] value);
    logic [127:0] bytes;
    for (int i = 0; i < 16; i++) begin
      bytes[8*i +: 8] = value[127-8*i -: 8];
    end
    return bytes;
  endfunction

  function automatic logic [3:0] lowest_code(input logic [14:0] fail);
    logic [3:0] code;
    code = CODE_NONE;
    for (int c = 14; c >= 1; c--) begin
      if (fail[c]) begin
        code = 4'(c);
      end
    end
    return code;
  endfunction

  // -------------------------------------------------------------------------
  // Stage contents
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic        inner;
    logic [3:0]  slot;
    logic [2:0]  descriptor;
    logic        has_context;
    logic [1:0]  error_context;
    logic        reuse;
    logic [1:0]  inner_record;
    logic        v4;
    logic        v6;
    logic [7:0]  bytes;
    logic        short_packet;
    logic [14:0] fail;
    logic        early_error;
    logic        header_complete;

    logic [7:0]  tos;
    logic [15:0] length;
    logic [15:0] identification;
    logic        dont_fragment;
    logic        more_fragments;
    logic [12:0] offset;
    logic [7:0]  ttl;
    logic [7:0]  protocol;
    logic [31:0] v4_source;
    logic [31:0] v4_destination;
    logic [63:0] upper_header;
    logic [15:0] old_sum;
    logic [15:0] inner_old_sum;
    logic [15:0] inner_a;
    logic [15:0] inner_b;
    logic [15:0] sum_a;
    logic [15:0] sum_b;
    logic [15:0] header_a;
    logic [15:0] header_b;

    logic        source_hit;
    logic [4:0]  source_index;
    logic        destination_hit;
    logic [4:0]  destination_index;
    logic        source_found;
    logic [4:0]  source_domain;
    logic        destination_found;
    logic [4:0]  destination_domain;

    logic [7:0]  extension_bytes;
    logic [7:0]  upper_protocol;
    logic        fragment;
    logic [15:0] fragment_identification;
    logic [15:0] fragment_flags_offset;
    logic        first_fragment;
    logic        icmp_message;
    logic        icmp_error;
    logic [63:0] icmp_header;
    logic        v4_fragment_header;
    logic [63:0] v4_fragment_bytes;

    logic [6:0]  inner_delta_bytes;
    logic        inner_shrinks;
    logic [15:0] new_length;
    logic [15:0] upper_length;
    logic [6:0]  generated_length;
    logic [5:0]  generated_outer;
    logic [7:0]  copy_offset;
    logic [6:0]  patch_position;
    logic [1:0]  patch_kind;
    logic [16:0] ip_length;
    logic [8:0]  needed_bytes;
  } stage_t;

  // Stages where the shared units answer: the match registered for stage 0,
  // the trie lookups in stages 0 to 2, the embed in the stage after the
  // last IPv4 lookup result
  localparam int LAST_STAGE   = 10;
  localparam int MATCH_STAGE  = MATCH_LATENCY;
  localparam int EMBED_STAGE  = TRIE_LATENCY + 1;
  localparam int RESULT_STAGE = EMBED_STAGE + EMBED_LATENCY;

  logic   stage_valid [1:LAST_STAGE];
  stage_t stage       [1:LAST_STAGE];
  stage_t stage_next  [1:LAST_STAGE];

  // -------------------------------------------------------------------------
  // Error contexts
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic [319:0] raw;
    logic         v6;
    logic [3:0]   slot;
    logic [2:0]   descriptor;
    logic         reuse;
    logic [7:0]   inner_extension_bytes;
    logic [7:0]   inner_upper_protocol;
    logic         inner_fragment;
    logic [63:0]  inner_fragment_header;
    logic         inner_chain_fail;
    logic         inner_truncated;
    logic [31:0]  inner_old_sum;
    logic         inner_complete;
    logic         outer_destination_found;
    logic [4:0]   outer_destination_domain;
    logic [14:0]  outer_fail;
    logic [15:0]  outer_delta;
  } context_t;

  localparam int CONTEXTS = ERROR_CONTEXTS;

  logic     context_busy    [CONTEXTS];
  logic     context_pending [CONTEXTS];
  logic     context_early   [CONTEXTS];
  logic [1:0] context_wait  [CONTEXTS];
  context_t contexts        [CONTEXTS];

  // The reuse compare ends in reuse_now, which is written into its context
  // a cycle after the rest of the early load. The inner pass may be chosen
  // in that cycle, so the context select takes reuse_now there.
  logic     reuse_now;
  logic     reuse_write     [CONTEXTS];

  // -------------------------------------------------------------------------
  // Launch of packets and of inner headers
  // -------------------------------------------------------------------------

  // An ICMP error's inner header is launched again into stage 0 in a cycle
  // that no packet header takes, at least three cycles from any other
  // launch, so the fixed lookup slots of every pass stay apart.
  logic [1:0] since_launch;
  logic       recirculate;
  logic [1:0] recirculate_context;
  logic       recirculate_found;
  logic       inner_record_busy [INNER_RECORDS];
  logic [1:0] inner_record_next;
  logic       inner_record_free;
  logic       context_before [CONTEXTS][CONTEXTS];

  // The launch of an inner pass is decided a cycle ahead from the state
  // that the next cycle will have, so that it leaves a register
  logic [1:0] next_context;
  logic       recirculate_next;

  // The oldest packet's context goes first, as the builder takes packets
  // in order and an inner record is held until its packet leaves
  logic context_ready [CONTEXTS];
  logic context_first [CONTEXTS];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      context_ready[c] = context_pending[c] & (context_wait[c] <= 2'd1);
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      context_first[c] = context_ready[c];
      for (int j = 0; j < CONTEXTS; j++) begin
        if (j != c && context_ready[j] && context_before[j][c]) begin
          context_first[c] = 1'b0;
        end
      end
    end
    recirculate_found = 1'b0;
    next_context      = 2'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (context_first[c]) begin
        recirculate_found = 1'b1;
        next_context      = 2'(c);
      end
    end
  end

  // First free inner record. Records are freed in packet order, which a
  // late take can make differ from the order in which they were taken.
  always_comb begin
    inner_record_free = 1'b0;
    inner_record_next = 2'd0;
    for (int r = INNER_RECORDS - 1; r >= 0; r--) begin
      if (!inner_record_busy[r]) begin
        inner_record_free = 1'b1;
        inner_record_next = 2'(r);
      end
    end
  end

  assign recirculate_next  = recirculate_found & ~recirculate & ~launch & ~capture_busy_next
                           & (since_launch >= 2'd2) & inner_record_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_launch        <= 2'd3;
      recirculate         <= 1'b0;
      recirculate_context <= 2'd0;
    end else begin
      recirculate         <= recirculate_next;
      recirculate_context <= next_context;
      if (launch || recirculate) begin
        since_launch <= 2'd1;
      end else if (since_launch != 2'd3) begin
        since_launch <= since_launch + 2'd1;
      end
    end
  end

  // Admission waits while an inner header is still to be launched, except
  // in the cycles just before its planned launch. Every context is pending
  // from the cycle after it is taken, so the wait depends on registers
  // alone and stays off the walk. A context loads its header in that cycle,
  // so a take sets two cycles of wait before the inner pass may be chosen.
  always_comb begin
    recirculation_block = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (context_pending[c] && !(context_early[c] && context_wait[c] <= 2'd2 && inner_record_free)) begin
        recirculation_block = 1'b1;
      end
    end
  end

  // Admission waits for a context that will be free at the launch, so
  // that an error found there always gets one. A first beat let in now
  // launches four cycles on at the earliest, and by then an inner pass in
  // stage 6 or later has freed its context.
  always_comb begin
    context_free = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!context_busy[c]) begin
        context_free = 1'b1;
      end
    end
    for (int k = 6; k <= LAST_STAGE; k++) begin
      if (stage_valid[k] && stage[k].inner) begin
        context_free = 1'b1;
      end
    end
  end

  // Descriptors are taken in packet order, as are launches
  logic [2:0] launch_descriptor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_descriptor <= 3'd0;
    end else if (launch) begin
      launch_descriptor <= (launch_descriptor == 3'(DESCRIPTORS - 1)) ? 3'd0 : launch_descriptor + 3'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Stage 0: field extraction
  // -------------------------------------------------------------------------

  // The view and the inner pass fields are registered a cycle ahead with
  // the match request, from the launch view or the next context, so that
  // stage 0 reads no context select.
  logic          start_valid;
  logic          start_inner;
  logic [3:0]    start_slot;
  logic          launch_buffer;
  logic [1023:0] launch_data;
  logic [383:0]  start_view;
  logic [3:0]    inner_slot;
  logic [2:0]    inner_descriptor;
  logic          inner_reuse;
  logic          inner_v6;
  logic [383:0]  view;
  stage_t        first;

  assign start_valid   = launch | recirculate;
  assign start_inner   = recirculate;
  assign start_slot    = recirculate ? inner_slot : launch_slot;
  assign launch_buffer = launch_slot[0];
  assign launch_data   = buffer_data[launch_buffer];
  assign view          = start_view;

  logic [3:0]  version;
  logic [3:0]  ihl;
  logic        version4;
  logic        version6;

  assign version  = view[7:4];
  assign ihl      = view[3:0];
  assign version4 = version == 4'd4;
  assign version6 = version == 4'd6;

  // The view holds whole beats, so a field past the end of a short stream
  // is left unchecked rather than read from the bytes after tlast
  logic length_received;
  logic ttl_received;
  logic udp_sum_received;
  logic type_received;

  assign length_received  = ~launch_short | (launch_bytes >= 8'd4);
  assign ttl_received     = ~launch_short | (launch_bytes >= (version6 ? 8'd8 : 8'd9));
  assign udp_sum_received = ~launch_short | (launch_bytes >= 8'd28);
  assign type_received    = ~launch_short | (launch_bytes >= 8'd21);

  // IPv4 header sum over IHL words, checked against 0xFFFF. It is built
  // from the 8-byte unit sums of the capture, plus the first half of the
  // last unit when IHL is odd. The header and address sums of stage 0 are
  // used by launches only, so they read the launch buffer, and the half
  // unit comes from the launch view up to byte 47.
  logic [255:0] start_unit_sums;
  logic [143:0] header_words;
  logic [31:0]  half_unit;
  logic [15:0]  header_a;
  logic [15:0]  header_b;

  assign start_unit_sums = buffer_unit_sum[launch_buffer];

  always_comb begin
    case (ihl[3:1])
      3'd2:    half_unit = launch_view[128 +: 32];
      3'd3:    half_unit = launch_view[192 +: 32];
      3'd4:    half_unit = launch_view[256 +: 32];
      3'd5:    half_unit = launch_view[320 +: 32];
      3'd6:    half_unit = launch_data[384 +: 32];
      default: half_unit = launch_data[448 +: 32];
    endcase
  end

  for (genvar k = 0; k < 7; k++) begin : g_header_unit
    assign header_words[16*k +: 16] = (3'(k) < ihl[3:1]) ? start_unit_sums[16*k +: 16] : 16'd0;
  end

  assign header_words[112 +: 16] = ihl[0] ? {half_unit[7:0], half_unit[15:8]} : 16'd0;
  assign header_words[128 +: 16] = ihl[0] ? {half_unit[23:16], half_unit[31:24]} : 16'd0;

  csum_tree #(.WORDS(9)) u_header_sum (
    .words (header_words),
    .sum_a (header_a),
    .sum_b (header_b)
  );

  // Old address sums: four unit sums for IPv6, four words for IPv4
  logic [63:0] address_words;
  logic [15:0] address_a;
  logic [15:0] address_b;

  always_comb begin
    if (version6) begin
      address_words = start_unit_sums[16 +: 64];
    end else begin
      address_words = {word_of(view, 18), word_of(view, 16), word_of(view, 14), word_of(view, 12)};
    end
  end

  csum_tree #(.WORDS(4)) u_address_sum (
    .words (address_words),
    .sum_a (address_a),
    .sum_b (address_b)
  );

  // Inner IPv4 header of an ICMP error, bytes 28 to 47
  logic [159:0] inner_v4_words;
  logic [15:0]  inner_v4_a;
  logic [15:0]  inner_v4_b;

  for (genvar w = 0; w < 10; w++) begin : g_inner_word
    assign inner_v4_words[16*w +: 16] = word_of(view, 28 + 2*w);
  end

  csum_tree #(.WORDS(10)) u_inner_v4_sum (
    .words (inner_v4_words),
    .sum_a (inner_v4_a),
    .sum_b (inner_v4_b)
  );

  // First stage contents
  logic v4_udp_zero;
  logic v4_icmp_error_type;

  assign v4_udp_zero        = (view[79:72] == 8'd17) & ({view[52:48], view[63:56]} == 13'd0) & (word_of(view, 26) == 16'd0);
  assign v4_icmp_error_type = (view[79:72] == 8'd1) & ({view[52:48], view[63:56]} == 13'd0) & ((view[167:160] == 8'd3) | (view[167:160] == 8'd11))
                            & type_received;

  always_comb begin
    first                 = '0;
    first.inner           = start_inner;
    first.slot            = start_slot;
    first.descriptor      = start_inner ? inner_descriptor : launch_descriptor;
    first.v4              = version4;
    first.v6              = version6;
    first.bytes           = launch_bytes;
    first.short_packet    = launch_short;
    first.early_error     = launch_early_error;
    first.header_complete = ~launch_short | (launch_bytes >= (version6 ? 8'd40 : {2'd0, ihl, 2'd0}));
    first.tos             = version6 ? {view[3:0], view[15:12]} : view[15:8];
    first.length          = word_of(view, version6 ? 4 : 2);
    first.identification  = word_of(view, 4);
    first.dont_fragment   = view[54];
    first.more_fragments  = view[53];
    first.offset          = {view[52:48], view[63:56]};
    first.ttl             = version6 ? view[63:56] : view[71:64];
    first.protocol        = version6 ? view[55:48] : view[79:72];
    first.v4_source       = field32_of(view, 12);
    first.v4_destination  = field32_of(view, 16);
    first.upper_header    = view[223:160];
    first.sum_a           = address_a;
    first.sum_b           = address_b;
    first.header_a        = header_a;
    first.header_b        = header_b;

    if (start_inner) begin
      first.has_context   = 1'b1;
      first.error_context = recirculate_context;
      first.reuse         = inner_reuse;
      first.inner_record  = inner_record_next;
      first.v4            = ~inner_v6;
      first.v6            = inner_v6;
      first.short_packet  = 1'b0;
    end else begin
      first.fail[CODE_RESET]      = launch_reset;
      first.fail[CODE_NOT_IP]     = ~version4 & ~version6;
      first.fail[CODE_V4_HEADER]  = version4 & ((ihl < 4'd5) | (length_received & (word_of(view, 2) < 16'd20)));
      first.fail[CODE_V4_OPTIONS] = version4 & (ihl > 4'd5);
      first.fail[CODE_HOP_LIMIT]  = ttl_received & ((version4 & (view[71:64] <= 8'd1)) | (version6 & (view[63:56] <= 8'd1)));
      first.fail[CODE_UDP_ZERO]   = version4 & v4_udp_zero & udp_sum_received;
      first.fail[CODE_LENGTH]     = launch_short & (launch_bytes < (version6 ? 8'd40 : {2'd0, ihl, 2'd0}));
    end
  end

  // -------------------------------------------------------------------------
  // Matcher and trie requests at fixed stages
  // -------------------------------------------------------------------------


  // IPv4 packets look up in stages 0 and 1, IPv6 in stages 1 and 2 after
  // the match. Every launch is three cycles from the next, so one lookup
  // is issued per cycle at most and one cycle in three stays free. The
  // stage 0 source lookup is registered a cycle ahead from the launch view
  // or the context, both registers by then, and selected by the capture
  // register, which is set before every launch and clear before every
  // inner pass.
  logic        capturing;
  logic        source_lookup_valid;
  logic [31:0] source_lookup_addr;
  logic [5:0]  source_lookup_tag;
  context_t    next_context_fields;

  always_comb begin
    next_context_fields = contexts[next_context];
    if (reuse_write[next_context]) begin
      next_context_fields.reuse = reuse_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capturing           <= 1'b0;
      source_lookup_valid <= 1'b0;
    end else begin
      capturing           <= capture_busy_next;
      source_lookup_valid <= (launch_next & (launch_view[7:4] == 4'd4))
                           | (recirculate_next & ~next_context_fields.v6 & ~next_context_fields.reuse);
    end
  end

  always_ff @(posedge clk) begin
    if (capturing) begin
      source_lookup_addr <= field32_of(launch_view, 12);
      source_lookup_tag  <= {2'b00, launch_slot};
    end else begin
      source_lookup_addr <= field32_of({64'd0, next_context_fields.raw}, 12);
      source_lookup_tag  <= {2'b01, next_context_fields.slot};
    end
  end

  // The match request is registered in the same way, so that the matcher
  // starts from flops in stage 0 and answers in stage 1. The launch view
  // is complete here except when beat 1 is the last beat and arrives in
  // this cycle, so its next value is taken from the ingress register.
  logic request_clock;

  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (launch_next | recirculate_next),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= (launch_next & (launch_view[7:4] == 4'd6)) | (recirculate_next & next_context_fields.v6);
    end
  end

  // The stage 0 view shares its inputs with the match request. The match
  // request is a keep_reg, so that synthesis does not merge the address
  // bytes into one register that loads the matcher's inputs with stage 0
  // as well.
  logic [127:0] match_src_next;
  logic [127:0] match_dst_next;

  assign match_src_next = capturing ? address_of(launch_view_next, 8)
                                    : address_of({64'd0, next_context_fields.raw}, 8);
  assign match_dst_next = capturing ? address_of(launch_view_next, 24)
                                    : address_of({64'd0, next_context_fields.raw}, 24);

  keep_reg #(.WIDTH(256), .ENABLE(1'b0)) u_match_request (
    .clk   (request_clock),
    .rst_n (rst_n),
    .en    (1'b1),
    .d     ({match_dst_next, match_src_next}),
    .q     ({match_dst, match_src})
  );

  always_ff @(posedge request_clock) begin
    if (capturing) begin
      start_view <= launch_view_next;
    end else begin
      start_view <= {64'd0, next_context_fields.raw};
    end
  end

  always_ff @(posedge request_clock) begin
    inner_slot       <= next_context_fields.slot;
    inner_descriptor <= next_context_fields.descriptor;
    inner_reuse      <= next_context_fields.reuse;
    inner_v6         <= next_context_fields.v6;
  end

  always_comb begin
    lookup_valid = 1'b0;
    lookup_addr  = 32'd0;
    lookup_tag   = 6'd0;
    if (source_lookup_valid) begin
      lookup_valid = 1'b1;
      lookup_addr  = source_lookup_addr;
      lookup_tag   = source_lookup_tag;
    end else if (stage_valid[1] && stage[1].v4) begin
      lookup_valid = 1'b1;
      lookup_addr  = stage[1].v4_destination;
      lookup_tag   = {1'b1, stage[1].inner, stage[1].slot};
    end else if (stage_valid[1] && stage[1].v6 && !stage[1].reuse) begin
      lookup_valid = 1'b1;
      lookup_addr  = match_src_ipv4;
      lookup_tag   = {1'b0, stage[1].inner, stage[1].slot};
    end else if (stage_valid[2] && stage[2].v6) begin
      lookup_valid = 1'b1;
      lookup_addr  = stage[2].v4_destination;
      lookup_tag   = {1'b1, stage[2].inner, stage[2].slot};
    end
  end

  // -------------------------------------------------------------------------
  // Header walkers, one per capture buffer
  // -------------------------------------------------------------------------

  logic         walk_start          [2];
  logic [4:0]   outer_upper_unit    [2];
  logic [7:0]   outer_extension_bytes [2];
  logic [7:0]   outer_upper_protocol [2];
  logic         outer_chain_fail    [2];
  logic         outer_truncated     [2];
  logic         outer_fragment      [2];
  logic [63:0]  outer_fragment_header [2];
  logic [63:0]  walk_upper_header   [2];
  logic         upper_missing       [2];
  logic         outer_icmp_error    [2];
  logic         inner_found_now     [2];
  logic [4:0]   inner_upper_unit    [2];
  logic [7:0]   inner_extension_bytes [2];
  logic [7:0]   inner_upper_protocol [2];
  logic         inner_chain_fail    [2];
  logic         inner_truncated     [2];
  logic         inner_fragment      [2];
  logic [63:0]  inner_fragment_header [2];
  logic [31:0]  inner_old_sum       [2];

  // Owner of each walker, and an inner header found late by the walk
  logic [3:0] walker_owner   [2];
  logic [2:0] walker_descriptor [2];
  logic       walker_early   [2];
  logic       walker_claimed [2];
  logic       walker_context_valid [2];
  logic [1:0] walker_context [2];
  logic       late_request   [2];

  for (genvar b = 0; b < 2; b++) begin : g_walker
    assign walk_start[b] = launch & launch_ipv6 & (launch_slot[0] == 1'(b));

    header_walker u_walker (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .start                 (walk_start[b]),
      .start_next_header     (launch_view[55:48]),
      .start_class           (launch_class),
      .readable              (launch_readable),
      .data                  (buffer_data[b]),
      .classes               (buffer_class[b]),
      .nexts                 (buffer_next[b]),
      .unit_sums             (buffer_unit_sum[b]),
      .unit_flags            (buffer_flags[b]),
      .extra_unit            (buffer_extra[b]),
      .extra_valid           (buffer_extra_valid[b] & (buffer_extra_slot[b] == walker_owner[b])),
      .outer_upper_unit      (outer_upper_unit[b]),
      .outer_extension_bytes (outer_extension_bytes[b]),
      .outer_upper_protocol  (outer_upper_protocol[b]),
      .outer_chain_fail      (outer_chain_fail[b]),
      .outer_truncated       (outer_truncated[b]),
      .outer_fragment        (outer_fragment[b]),
      .outer_fragment_header (outer_fragment_header[b]),
      .upper_header          (walk_upper_header[b]),
      .upper_missing         (upper_missing[b]),
      .outer_icmp_error      (outer_icmp_error[b]),
      .inner_found_now       (inner_found_now[b]),
      .inner_header          (),
      .inner_upper_unit      (inner_upper_unit[b]),
      .inner_extension_bytes (inner_extension_bytes[b]),
      .inner_upper_protocol  (inner_upper_protocol[b]),
      .inner_chain_fail      (inner_chain_fail[b]),
      .inner_truncated       (inner_truncated[b]),
      .inner_fragment        (inner_fragment[b]),
      .inner_fragment_header (inner_fragment_header[b]),
      .inner_old_sum         (inner_old_sum[b])
    );
  end

  for (genvar b = 0; b < 2; b++) begin : g_late
    assign late_request[b] = inner_found_now[b] & ~walker_early[b] & ~walker_claimed[b];
  end

  // -------------------------------------------------------------------------
  // Context allocation
  // -------------------------------------------------------------------------

  logic [1:0] free_first;
  logic [1:0] free_second;
  logic       free_first_found;
  logic       free_second_found;

  // An error found by the ingress walk is taken at the launch
  logic early_launch;

  assign early_launch = launch & launch_early_error & ((version4 & v4_icmp_error_type) | version6);

  always_comb begin
    free_first_found  = 1'b0;
    free_second_found = 1'b0;
    free_first        = 2'd0;
    free_second       = 2'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!context_busy[c]) begin
        if (!free_first_found) begin
          free_first_found = 1'b1;
          free_first       = 2'(c);
        end else if (!free_second_found) begin
          free_second_found = 1'b1;
          free_second       = 2'(c);
        end
      end
    end
  end

  // The early request takes the first free context, a late one the next
  logic       late_any;
  logic       late_walker;
  logic       late_granted;
  logic [1:0] late_context;
  logic       early_granted;

  assign late_any      = late_request[0] | late_request[1];
  assign late_walker   = ~late_request[0];
  assign early_granted = early_launch & free_first_found;
  assign late_granted  = late_any & (early_launch ? free_second_found : free_first_found);
  assign late_context  = early_launch ? free_second : free_first;

  // -------------------------------------------------------------------------
  // Stage registers
  // -------------------------------------------------------------------------

  for (genvar k = 1; k <= LAST_STAGE; k++) begin : g_stage
    logic stage_clock;
    logic stage_enable;

    if (k == 1) begin : g_first
      assign stage_enable = start_valid;
    end else begin : g_later
      assign stage_enable = stage_valid[k-1];
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable),
      .scan_en   (scan_en),
      .gated_clk (stage_clock)
    );

    stage_t contents;

    always_ff @(posedge stage_clock) begin
      contents <= stage_next[k];
    end

    assign stage[k] = contents;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[k] <= 1'b0;
      end else begin
        stage_valid[k] <= stage_enable;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stage 1: match results, header verdict
  // -------------------------------------------------------------------------

  always_comb begin
    stage_next[1] = first;
    if (early_granted && early_launch) begin
      stage_next[1].has_context   = 1'b1;
      stage_next[1].error_context = free_first;
    end
    stage_next[1].inner_a = inner_v4_a;
    stage_next[1].inner_b = inner_v4_b;
    if (early_launch && !early_granted) begin
      stage_next[1].fail[CODE_ICMP_TYPE] = 1'b1;
    end
  end

  logic header_sum_ok;

  assign header_sum_ok = (stage[1].header_a == ~stage[1].header_b)
                       | ((stage[1].header_a == 16'hFFFF) & (stage[1].header_b == 16'hFFFF));

  always_comb begin
    stage_next[2] = stage[1];
    stage_next[2].old_sum       = ones_add(stage[1].sum_a, stage[1].sum_b);
    stage_next[2].inner_old_sum = ones_add(stage[1].inner_a, stage[1].inner_b);
    // The one's complement sum of a and b is 0xFFFF exactly when b is ~a
    // or both are 0xFFFF, which needs no adder
    if (stage[1].v4 && !stage[1].inner && stage[1].header_complete && !header_sum_ok) begin
      stage_next[2].fail[CODE_V4_HEADER] = 1'b1;
    end
    if (stage[MATCH_STAGE].v6) begin
      stage_next[2].source_hit           = match_src_hit;
      stage_next[2].source_index         = match_src_index;
      stage_next[2].destination_hit      = match_dst_hit;
      stage_next[2].destination_index    = match_dst_index;
      stage_next[2].v4_source            = match_src_ipv4;
      stage_next[2].v4_destination       = match_dst_ipv4;
      stage_next[2].fail[CODE_NO_PREFIX] = ~match_src_hit | ~match_dst_hit;
    end
  end

  for (genvar k = 3; k <= 6; k++) begin : g_carry
    assign stage_next[k] = stage[k-1];
  end

  // The walker is taken by the next packet on this buffer after stage 6,
  // so its context assignment is copied here
  always_comb begin
    stage_next[7] = stage[6];
    if (!stage[6].inner && stage[6].v6 && walker_context_valid[stage[6].slot[0]]) begin
      stage_next[7].has_context   = 1'b1;
      stage_next[7].error_context = walker_context[stage[6].slot[0]];
    end
    if (!stage[6].inner && stage[6].v6 && walker_claimed[stage[6].slot[0]] && !walker_context_valid[stage[6].slot[0]]) begin
      stage_next[7].fail[CODE_ICMP_TYPE] = 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Stage 7: walk results, ICMP mapping, fragment fields, lengths
  // -------------------------------------------------------------------------

  context_t     stage7_context;
  logic [63:0]  icmp_in;
  logic         icmp_mapped;
  logic         icmp_is_error;
  logic [63:0]  icmp_out;
  logic         v4_fragment_needed;
  logic [63:0]  v4_fragment_bytes;
  logic [15:0]  v6_identification;
  logic [15:0]  v6_flags_offset;
  logic [12:0]  v6_offset;
  logic         v6_more;
  logic [63:0]  v6_fragment_source;
  logic         v6_fragment_present;

  assign stage7_context = contexts[stage[7].error_context];

  // The walker result selects are driven by copies of the stage 7 buffer
  // bit, one per 16-bit slice of the upper-layer header, one for the
  // fragment header and one for the narrow fields, since a single copy
  // drove them all through a buffer tree into stage 8. Each copy is a
  // keep_reg that loads with stage 7, so it equals stage[7].slot[0] from the
  // first load on, and all copies clear on the core reset so that they agree.
  localparam int UPPER_SLICES = 4;

  logic upper_walk_buffer [UPPER_SLICES];
  logic fragment_walk_buffer;
  logic field_walk_buffer;

  for (genvar s = 0; s < UPPER_SLICES; s++) begin : g_upper_slice
    keep_reg #(.WIDTH(1), .RESET(1'b1)) u_walk_copy (
      .clk   (clk),
      .rst_n (rst_n),
      .en    (stage_valid[6]),
      .d     (stage[6].slot[0]),
      .q     (upper_walk_buffer[s])
    );

    assign icmp_in[16*s +: 16] = stage[7].v6 ? walk_upper_header[upper_walk_buffer[s]][16*s +: 16]
                                             : stage[7].upper_header[16*s +: 16];
  end

  keep_reg #(.WIDTH(1), .RESET(1'b1)) u_fragment_walk_copy (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (stage_valid[6]),
    .d     (stage[6].slot[0]),
    .q     (fragment_walk_buffer)
  );

  keep_reg #(.WIDTH(1), .RESET(1'b1)) u_field_walk_copy (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (stage_valid[6]),
    .d     (stage[6].slot[0]),
    .q     (field_walk_buffer)
  );

  always_comb begin
    if (stage[7].inner) begin
      v6_fragment_present = stage7_context.inner_fragment;
      v6_fragment_source  = stage7_context.inner_fragment_header;
    end else begin
      v6_fragment_present = outer_fragment[field_walk_buffer];
      v6_fragment_source  = outer_fragment_header[fragment_walk_buffer];
    end
  end

  icmp_xlat u_icmp (
    .to_v6      (stage[7].v4),
    .header     (icmp_in),
    .mapped     (icmp_mapped),
    .error      (icmp_is_error),
    .new_header (icmp_out)
  );

  frag_ctrl u_fragment (
    .total_length      (stage[7].length),
    .dont_fragment     (stage[7].dont_fragment),
    .more_fragments    (stage[7].more_fragments),
    .offset            (stage[7].offset),
    .identification    (stage[7].identification),
    .protocol          ((stage[7].protocol == 8'd1) ? 8'd58 : stage[7].protocol),
    .header_needed     (v4_fragment_needed),
    .header            (v4_fragment_bytes),
    .fragment_present  (v6_fragment_present),
    .fragment_header   (v6_fragment_source),
    .v4_identification (v6_identification),
    .v4_flags_offset   (v6_flags_offset),
    .v6_offset         (v6_offset),
    .v6_more           (v6_more)
  );

  // Inner header of the outer pass's ICMP error, for the length fields
  logic        inner_v4_fragment;
  logic [15:0] inner_v4_length;

  assign inner_v4_length   = word_of({64'd0, stage7_context.raw}, 2);
  assign inner_v4_fragment = stage7_context.raw[53] | ({stage7_context.raw[52:48], stage7_context.raw[63:56]} != 13'd0)
                           | (~stage7_context.raw[54] & (inner_v4_length > 16'd1260));

  logic [7:0]  outer_extension;
  logic [8:0]  needed_bytes;
  logic [8:0]  needed_base;
  logic [7:0]  transport_bytes;
  logic [7:0]  inner_extension;
  logic        outer_icmp;
  logic        outer_first;
  logic [7:0]  outer_protocol_now;

  assign outer_extension    = outer_extension_bytes[field_walk_buffer];
  assign inner_extension    = stage[7].inner ? stage7_context.inner_extension_bytes : inner_extension_bytes[field_walk_buffer];
  assign outer_protocol_now = stage[7].v6 ? outer_upper_protocol[field_walk_buffer] : stage[7].protocol;
  assign outer_first        = stage[7].v6 ? (~outer_fragment[field_walk_buffer] | (v6_offset == 13'd0)) : (stage[7].offset == 13'd0);
  assign outer_icmp         = stage[7].v6 ? (outer_protocol_now == 8'd58) : (outer_protocol_now == 8'd1);

  always_comb begin
    case (outer_protocol_now)
      8'd6:    transport_bytes = 8'd18;
      8'd17:   transport_bytes = 8'd8;
      8'd1:    transport_bytes = stage[7].v4 ? 8'd8 : 8'd0;
      8'd58:   transport_bytes = stage[7].v6 ? 8'd8 : 8'd0;
      default: transport_bytes = 8'd0;
    endcase
  end

  always_comb begin
    stage_next[8] = stage[7];
    needed_bytes  = 9'd0;
    needed_base   = 9'd0;

    if (stage[7].v4) begin
      if (stage[7].inner && stage7_context.reuse) begin
        stage_next[8].source_found  = stage7_context.outer_destination_found;
        stage_next[8].source_domain = stage7_context.outer_destination_domain;
      end else begin
        stage_next[8].source_found  = result_hit;
        stage_next[8].source_domain = result_domain;
      end
    end

    if (!stage[7].inner) begin
      stage_next[8].upper_protocol = outer_protocol_now;
      stage_next[8].first_fragment = outer_first;
      stage_next[8].icmp_message   = outer_icmp;
      stage_next[8].icmp_error     = outer_icmp & icmp_is_error;
      stage_next[8].icmp_header    = icmp_out;
      stage_next[8].upper_header   = icmp_in;

      if (stage[7].v6) begin
        stage_next[8].extension_bytes         = outer_extension;
        stage_next[8].fragment                = outer_fragment[field_walk_buffer];
        stage_next[8].fragment_identification = v6_identification;
        stage_next[8].fragment_flags_offset   = v6_flags_offset;
        stage_next[8].fail[CODE_EXT_CHAIN]    = outer_chain_fail[field_walk_buffer];
        stage_next[8].fail[CODE_LENGTH]       = stage[7].fail[CODE_LENGTH] | outer_truncated[field_walk_buffer];
        if (stage[7].has_context) begin
          stage_next[8].fail[CODE_EXT_CHAIN] = outer_chain_fail[field_walk_buffer] | inner_chain_fail[field_walk_buffer];
          stage_next[8].fail[CODE_LENGTH]    = stage[7].fail[CODE_LENGTH] | outer_truncated[field_walk_buffer] | inner_truncated[field_walk_buffer];
        end
        if (outer_icmp && outer_fragment[field_walk_buffer] && (v6_more || v6_offset != 13'd0)) begin
          stage_next[8].fail[CODE_ICMP_FRAGMENT] = 1'b1;
        end
      end else begin
        stage_next[8].v4_fragment_header = v4_fragment_needed;
        stage_next[8].v4_fragment_bytes  = v4_fragment_bytes;
        if (outer_icmp && (stage[7].more_fragments || stage[7].offset != 13'd0)) begin
          stage_next[8].fail[CODE_ICMP_FRAGMENT] = 1'b1;
        end
      end

      // Type and code, and whether the inner header can be translated
      if (outer_icmp && outer_first) begin
        if (!icmp_mapped) begin
          stage_next[8].fail[CODE_ICMP_TYPE] = 1'b1;
        end
        if (stage[7].v6 && !stage[7].has_context && outer_icmp_error[field_walk_buffer]) begin
          stage_next[8].fail[CODE_ICMP_TYPE] = 1'b1;
        end
        if (stage[7].has_context) begin
          if (stage7_context.raw[7:4] != (stage[7].v6 ? 4'd6 : 4'd4)) begin
            stage_next[8].fail[CODE_ICMP_TYPE] = 1'b1;
          end
          if (stage[7].v4 && stage7_context.raw[3:0] != 4'd5) begin
            stage_next[8].fail[CODE_ICMP_TYPE] = 1'b1;
          end
        end
      end
      if (stage[7].v6 && outer_icmp && outer_first && upper_missing[field_walk_buffer]) begin
        stage_next[8].fail[CODE_LENGTH] = 1'b1;
      end

      // Inner header size change
      stage_next[8].inner_delta_bytes = 7'd0;
      stage_next[8].inner_shrinks     = 1'b0;
      if (stage[7].has_context) begin
        if (stage[7].v4) begin
          stage_next[8].inner_delta_bytes = inner_v4_fragment ? 7'd28 : 7'd20;
        end else begin
          stage_next[8].inner_delta_bytes = 7'(8'd20 + inner_extension);
          stage_next[8].inner_shrinks     = 1'b1;
        end
      end

      // Bytes the translator reads, with and without a transport header,
      // so that the fragment offset only selects
      needed_base = stage[7].v6 ? 9'(9'd40 + 9'(outer_extension)) : 9'd20;
      if (stage[7].has_context) begin
        needed_base = stage[7].v6 ? needed_base + 9'd40 + 9'(inner_extension) : needed_base + 9'd20;
      end
      needed_bytes = outer_first ? needed_base + 9'(transport_bytes) : needed_base;
      // Compared in stage 8
      stage_next[8].needed_bytes = needed_bytes;
      stage_next[8].ip_length    = stage[7].v6 ? 17'(stage[7].length) + 17'd40 : 17'(stage[7].length);
    end else begin
      // Inner pass of an ICMP error
      stage_next[8].extension_bytes         = inner_extension;
      stage_next[8].upper_protocol          = stage7_context.inner_upper_protocol;
      stage_next[8].fragment                = stage7_context.inner_fragment;
      stage_next[8].fragment_identification = v6_identification;
      stage_next[8].fragment_flags_offset   = v6_flags_offset;
      stage_next[8].v4_fragment_header      = v4_fragment_needed;
      stage_next[8].v4_fragment_bytes       = v4_fragment_bytes;
    end

    // New length fields, and the upper-layer length of the ICMPv6
    // pseudo-header: payload length for IPv4 to IPv6, total length for
    // IPv6 to IPv4, each changed by the inner header of an ICMP error
    if (stage_next[8].v4) begin
      stage_next[8].new_length = stage[7].length - 16'd20 + (stage_next[8].v4_fragment_header ? 16'd8 : 16'd0)
                                 + 16'(stage_next[8].inner_delta_bytes);
      stage_next[8].upper_length = stage[7].length - 16'd20 + 16'(stage_next[8].inner_delta_bytes);
    end else begin
      stage_next[8].new_length = stage[7].length - 16'(stage_next[8].extension_bytes) + 16'd20
                                 - (stage_next[8].inner_shrinks ? 16'(stage_next[8].inner_delta_bytes) : 16'd0);
      stage_next[8].upper_length = stage[7].length - 16'(stage_next[8].extension_bytes);
    end
  end

  // -------------------------------------------------------------------------
  // Stage 8: shape, new IPv4 header sum, checksum delta terms
  // -------------------------------------------------------------------------

  logic [6:0]  outer_new_bytes;
  logic [7:0]  outer_old_bytes;
  logic [6:0]  inner_new_bytes;
  logic [7:0]  inner_old_bytes;
  logic [7:0]  v4_ttl_new;
  logic [7:0]  v4_protocol_new;
  logic [7:0]  v6_next_header;

  logic [143:0] v4_header_words;
  logic [15:0]  v4_header_a;
  logic [15:0]  v4_header_b;

  logic [223:0] delta_words;
  logic [15:0]  delta_a;
  logic [15:0]  delta_b;

  always_comb begin
    v4_ttl_new      = stage[8].inner ? stage[8].ttl : stage[8].ttl - 8'd1;
    v4_protocol_new = (stage[8].upper_protocol == 8'd58) ? 8'd1 : stage[8].upper_protocol;
    v6_next_header  = (stage[8].protocol == 8'd1) ? 8'd58 : stage[8].protocol;
  end

  for (genvar w = 0; w < 9; w++) begin : g_v4_word
    logic [15:0] value;
    always_comb begin
      case (w)
        0:       value = {8'h45, stage[8].tos};
        1:       value = stage[8].new_length;
        2:       value = stage[8].fragment_identification;
        3:       value = stage[8].fragment_flags_offset;
        4:       value = {v4_ttl_new, v4_protocol_new};
        5:       value = stage[8].v4_source[31:16];
        6:       value = stage[8].v4_source[15:0];
        7:       value = stage[8].v4_destination[31:16];
        default: value = stage[8].v4_destination[15:0];
      endcase
    end
    assign v4_header_words[16*w +: 16] = value;
  end

  csum_tree #(.WORDS(9)) u_v4_header_sum (
    .words (v4_header_words),
    .sum_a (v4_header_a),
    .sum_b (v4_header_b)
  );

  // Delta terms known before the embedded addresses: the old address sum
  // comes in negated, the ICMP words as new plus negated old.
  logic [15:0] old_type_code;
  logic [15:0] new_type_code;
  logic [31:0] old_rest;
  logic [31:0] new_rest;
  logic        icmp_delta;
  logic        error_delta;

  assign old_type_code = {stage[8].upper_header[7:0], stage[8].upper_header[15:8]};
  assign old_rest      = {stage[8].upper_header[39:32], stage[8].upper_header[47:40],
                          stage[8].upper_header[55:48], stage[8].upper_header[63:56]};
  assign new_type_code = {stage[8].icmp_header[7:0], stage[8].icmp_header[15:8]};
  assign new_rest      = {stage[8].icmp_header[39:32], stage[8].icmp_header[47:40],
                          stage[8].icmp_header[55:48], stage[8].icmp_header[63:56]};
  assign icmp_delta  = stage[8].icmp_message;
  assign error_delta = stage[8].icmp_message & stage[8].has_context;

  context_t stage8_context;

  assign stage8_context = contexts[stage[8].error_context];

  always_comb begin
    delta_words = '0;
    // Old addresses of TCP and UDP, and of the old ICMPv6 pseudo-header
    if (!(icmp_delta && stage[8].v4)) begin
      delta_words[0 +: 16] = ~stage[8].old_sum;
    end
    if (icmp_delta) begin
      if (stage[8].v4) begin
        delta_words[16 +: 16] = stage[8].upper_length;
        delta_words[32 +: 16] = 16'd58;
      end else begin
        delta_words[16 +: 16] = ~stage[8].upper_length;
        delta_words[32 +: 16] = ~16'd58;
      end
      delta_words[48 +: 16]  = new_type_code;
      delta_words[64 +: 16]  = ~old_type_code;
      delta_words[80 +: 16]  = new_rest[31:16];
      delta_words[96 +: 16]  = ~old_rest[31:16];
      delta_words[112 +: 16] = new_rest[15:0];
      delta_words[128 +: 16] = ~old_rest[15:0];
    end
    if (error_delta) begin
      if (stage[8].v4) begin
        delta_words[144 +: 16] = ~stage[8].inner_old_sum;
      end else begin
        // Inner old sum in carry-save form, each half negated
        delta_words[144 +: 16] = ~stage8_context.inner_old_sum[31:16];
        delta_words[160 +: 16] = ~stage8_context.inner_old_sum[15:0];
      end
    end
    // New IPv4 addresses of an IPv6 to IPv4 TCP or UDP packet
    if (stage[8].v6 && !icmp_delta) begin
      delta_words[176 +: 16] = stage[8].v4_source[31:16];
      delta_words[192 +: 16] = stage[8].v4_source[15:0];
      delta_words[208 +: 16] = stage[8].v4_destination[31:16];
    end
    // The inner pass adds its new IPv6 header, addresses aside, to the
    // outer delta
    if (stage[8].inner) begin
      delta_words          = '0;
      delta_words[0 +: 16] = stage8_context.outer_delta;
      if (stage[8].v4) begin
        delta_words[16 +: 16] = {4'h6, stage[8].tos, 4'h0};
        delta_words[32 +: 16] = stage[8].new_length;
        delta_words[48 +: 16] = {stage[8].v4_fragment_header ? 8'd44 : v6_next_header, stage[8].ttl};
        if (stage[8].v4_fragment_header) begin
          delta_words[64 +: 16] = {v6_next_header, 8'd0};
          delta_words[80 +: 16] = {stage[8].v4_fragment_bytes[23:16], stage[8].v4_fragment_bytes[31:24]};
          delta_words[96 +: 16] = stage[8].identification;
        end
      end
    end
  end

  // The fourth IPv4 address word joins at stage 9
  csum_tree #(.WORDS(14)) u_delta_terms (
    .words (delta_words),
    .sum_a (delta_a),
    .sum_b (delta_b)
  );

  // The inner address checks count only when the inner base header was
  // received and is of the outer version (with an IHL of 5 for IPv4)
  logic       inner_received;
  logic       inner_version_ok;
  logic [8:0] inner_end;

  assign inner_end        = stage[8].v6 ? 9'(9'd88 + 9'(stage[8].extension_bytes)) : 9'd48;
  assign inner_version_ok = stage[8].v6 ? (stage8_context.raw[7:4] == 4'd6) : (stage8_context.raw[7:0] == 8'h45);
  assign inner_received   = (~stage[8].short_packet | (9'(stage[8].bytes) >= inner_end)) & inner_version_ok;

  // Shape of the output
  always_comb begin
    outer_new_bytes = stage[8].v4 ? (stage[8].v4_fragment_header ? 7'd48 : 7'd40) : 7'd20;
    outer_old_bytes = stage[8].v4 ? 8'd20 : 8'(8'd40 + stage[8].extension_bytes);
    inner_new_bytes = 7'd0;
    inner_old_bytes = 8'd0;
    if (stage[8].has_context && stage[8].icmp_message) begin
      if (stage[8].v4) begin
        inner_new_bytes = 7'(7'd20 + stage[8].inner_delta_bytes);
        inner_old_bytes = 8'd20;
      end else begin
        inner_new_bytes = 7'd20;
        inner_old_bytes = 8'(7'd20 + stage[8].inner_delta_bytes);
      end
    end
  end

  // Stream length for the checks past the header: the launch count of a
  // stream of four beats or fewer, or the count of one that ended in beat 4.
  // Beat 4 is seen here only when the source sends it within seven idle
  // cycles after beat 3. A later one counts as a longer stream.
  logic       end_buffer;
  logic       ended_in_tail;
  logic       stream_ended;
  logic [7:0] stream_bytes;
  logic [8:0] icmp_end;
  logic [8:0] type_end;
  logic [8:0] fragment_end;
  logic       icmp_cut;
  logic       fragment_cut;

  assign end_buffer    = stage[8].slot[0];
  assign ended_in_tail = buffer_end_valid[end_buffer] & (buffer_end_slot[end_buffer][3:1] == stage[8].slot[3:1]);
  assign stream_ended  = stage[8].short_packet | ended_in_tail;
  assign stream_bytes  = stage[8].short_packet ? stage[8].bytes : buffer_end_bytes[end_buffer];

  // The type check reads the ICMP type and code, and for an error with a
  // context the whole ICMP header and the first byte of its inner header.
  // The fragment fields are the IPv4 flags and protocol, or every IPv6
  // extension header.
  assign icmp_end     = stage[8].v6 ? 9'(9'd48 + 9'(stage[8].extension_bytes)) : 9'd28;
  assign type_end     = stage[8].v6 ? 9'(9'd42 + 9'(stage[8].extension_bytes)) : 9'd22;
  assign fragment_end = stage[8].v6 ? 9'(9'd40 + 9'(stage[8].extension_bytes)) : 9'd10;
  assign icmp_cut     = stream_ended & (stage[8].has_context ? (9'(stream_bytes) <= icmp_end) : (9'(stream_bytes) < type_end));
  assign fragment_cut = stream_ended & (9'(stream_bytes) < fragment_end);

  always_comb begin
    stage_next[9] = stage[8];
    if (!stage[8].inner) begin
      if (stream_ended && 9'(stream_bytes) < stage[8].needed_bytes) begin
        stage_next[9].fail[CODE_LENGTH] = 1'b1;
      end
      if (stage[8].ip_length < 17'(stage[8].needed_bytes)) begin
        stage_next[9].fail[CODE_LENGTH] = 1'b1;
      end
      // ICMP type and fragment checks only on bytes that were received
      if (icmp_cut) begin
        stage_next[9].fail[CODE_ICMP_TYPE] = 1'b0;
      end
      if (fragment_cut) begin
        stage_next[9].fail[CODE_ICMP_FRAGMENT] = 1'b0;
      end
    end
    stage_next[9].header_a = v4_header_a;
    stage_next[9].header_b = v4_header_b;
    stage_next[9].sum_a    = delta_a;
    stage_next[9].sum_b    = delta_b;

    stage_next[9].generated_outer  = 6'(outer_new_bytes) + (stage[8].icmp_message ? 6'd8 : 6'd0);
    stage_next[9].generated_length = outer_new_bytes + (stage[8].icmp_message ? 7'd8 : 7'd0) + inner_new_bytes;
    stage_next[9].copy_offset      = outer_old_bytes + (stage[8].icmp_message ? 8'd8 : 8'd0) + inner_old_bytes;

    stage_next[9].patch_kind     = PATCH_NONE;
    stage_next[9].patch_position = 7'd0;
    if (stage[8].first_fragment) begin
      case (stage[8].upper_protocol)
        8'd6: begin
          stage_next[9].patch_kind     = PATCH_SUM;
          stage_next[9].patch_position = outer_new_bytes + 7'd16;
        end
        8'd17: begin
          stage_next[9].patch_kind     = PATCH_UDP;
          stage_next[9].patch_position = outer_new_bytes + 7'd6;
        end
        default: begin
          if (stage[8].icmp_message) begin
            stage_next[9].patch_kind     = PATCH_SUM;
            stage_next[9].patch_position = outer_new_bytes + 7'd2;
          end
        end
      endcase
    end

    // IPv4 destination and IPv6 source results of the stage 1 lookups
    if (stage[8].v4) begin
      stage_next[9].destination_found  = result_hit;
      stage_next[9].destination_domain = result_domain;
    end
    if (stage[8].v6) begin
      if (stage[8].inner && stage8_context.reuse) begin
        stage_next[9].source_found  = stage8_context.outer_destination_found;
        stage_next[9].source_domain = stage8_context.outer_destination_domain;
      end else begin
        stage_next[9].source_found  = result_hit;
        stage_next[9].source_domain = result_domain;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stage 9: embedded addresses, verdict, record
  // -------------------------------------------------------------------------

  logic [14:0]  final_fail;
  logic [15:0]  v4_checksum;
  logic [447:0] generated;
  logic [383:0] inner_bytes;
  logic [127:0] source6;
  logic [127:0] destination6;
  logic         v6_destination_found;
  logic [4:0]   v6_destination_domain;

  assign v4_checksum  = ~ones_add(stage[9].header_a, stage[9].header_b);
  assign source6      = address_bytes(embed_src_ipv6);
  assign destination6 = address_bytes(embed_dst_ipv6);

  // IPv6 destination lookup lands here
  assign v6_destination_found  = result_hit;
  assign v6_destination_domain = result_domain;

  // Prefix entries of the IPv6 domains
  logic v6_source_usable;
  logic v6_destination_usable;

  always_comb begin
    v6_source_usable      = 1'b0;
    v6_destination_usable = 1'b0;
    for (int i = 0; i < PREFIX_ENTRIES; i++) begin
      v6_source_usable      = v6_source_usable | ((stage[9].source_domain == 5'(i)) & prefix_valid[i]);
      v6_destination_usable = v6_destination_usable | ((v6_destination_domain == 5'(i)) & prefix_valid[i]);
    end
  end

  // Address checks count per address. The source is received from byte 16
  // (IPv4) or 24 (IPv6). The destination is taken with the whole header,
  // since a header of other than 20 bytes fails check 4 or 5 first.
  logic destination_received;
  logic source_received;

  assign destination_received = stage[9].header_complete | stage[9].inner;
  assign source_received      = destination_received | (stage[9].bytes >= (stage[9].v6 ? 8'd24 : 8'd16));

  always_comb begin
    final_fail = stage[9].fail;
    // Checks beyond the received bytes of the IP header do not count. The
    // fragment check keeps its own bound from stage 8.
    if (!destination_received) begin
      final_fail = stage[9].fail & 15'b110_0000_0111_1010;
      final_fail[CODE_NO_PREFIX] = source_received & stage[9].v6 & ~stage[9].source_hit;
    end
    if (stage[9].v4) begin
      if ((source_received && (!stage[9].source_found || !embed_src_ok))
          || (destination_received && (!stage[9].destination_found || !embed_dst_ok))) begin
        final_fail[CODE_NO_DOMAIN] = 1'b1;
      end
    end else if (stage[9].v6) begin
      // Code 9 wins over 10 in the lowest code, so the entry check stays
      // off the compare
      if ((source_received && (!stage[9].source_found || !v6_source_usable))
          || (destination_received && (!v6_destination_found || !v6_destination_usable))) begin
        final_fail[CODE_NO_DOMAIN] = 1'b1;
      end
      if ((source_received && stage[9].source_domain != stage[9].source_index)
          || (destination_received && v6_destination_domain != stage[9].destination_index)) begin
        final_fail[CODE_DOMAIN_MISMATCH] = 1'b1;
      end
    end
  end

  // Generated header bytes
  always_comb begin
    generated = '0;
    if (stage[9].v4) begin
      generated[7:0]     = {4'h6, stage[9].tos[7:4]};
      generated[15:8]    = {stage[9].tos[3:0], 4'h0};
      generated[47:32]   = bytes_of(stage[9].new_length);
      generated[55:48]   = stage[9].v4_fragment_header ? 8'd44 : ((stage[9].protocol == 8'd1) ? 8'd58 : stage[9].protocol);
      generated[63:56]   = stage[9].inner ? stage[9].ttl : stage[9].ttl - 8'd1;
      generated[191:64]  = source6;
      generated[319:192] = destination6;
      if (stage[9].v4_fragment_header) begin
        generated[383:320] = stage[9].v4_fragment_bytes;
        generated[447:384] = stage[9].icmp_header;
      end else begin
        generated[383:320] = stage[9].icmp_header;
      end
    end else begin
      generated[7:0]     = 8'h45;
      generated[15:8]    = stage[9].tos;
      generated[31:16]   = bytes_of(stage[9].new_length);
      generated[47:32]   = bytes_of(stage[9].fragment_identification);
      generated[63:48]   = bytes_of(stage[9].fragment_flags_offset);
      generated[71:64]   = stage[9].inner ? stage[9].ttl : stage[9].ttl - 8'd1;
      generated[79:72]   = (stage[9].upper_protocol == 8'd58) ? 8'd1 : stage[9].upper_protocol;
      generated[95:80]   = bytes_of(v4_checksum);
      generated[127:96]  = {stage[9].v4_source[7:0], stage[9].v4_source[15:8], stage[9].v4_source[23:16], stage[9].v4_source[31:24]};
      generated[159:128] = {stage[9].v4_destination[7:0], stage[9].v4_destination[15:8], stage[9].v4_destination[23:16], stage[9].v4_destination[31:24]};
      generated[223:160] = stage[9].icmp_header;
    end
  end

  assign inner_bytes = generated[383:0];

  // Embedded addresses, then the rest of the delta
  logic [287:0] final_words;
  logic [15:0]  final_a;
  logic [15:0]  final_b;

  always_comb begin
    final_words        = '0;
    final_words[15:0]  = stage[9].sum_a;
    final_words[31:16] = stage[9].sum_b;
    if (stage[9].v4) begin
      for (int w = 0; w < 8; w++) begin
        final_words[32 + 16*w +: 16]  = embed_src_ipv6[127 - 16*w -: 16];
        final_words[160 + 16*w +: 16] = embed_dst_ipv6[127 - 16*w -: 16];
      end
    end else if (!stage[9].icmp_message && !stage[9].inner) begin
      final_words[32 +: 16] = stage[9].v4_destination[15:0];
    end
  end

  csum_tree #(.WORDS(18)) u_final_sum (
    .words (final_words),
    .sum_a (final_a),
    .sum_b (final_b)
  );

  always_comb begin
    stage_next[10]       = stage[9];
    stage_next[10].fail  = final_fail;
    stage_next[10].sum_a = final_a;
    stage_next[10].sum_b = final_b;
  end

  // -------------------------------------------------------------------------
  // Record, inner record and delta writes
  // -------------------------------------------------------------------------

  logic [3:0]  outer_code;
  logic [3:0]  merged_code;
  context_t    stage9_context;
  logic [15:0] delta_now;

  assign stage9_context = contexts[stage[9].error_context];
  assign outer_code     = lowest_code(final_fail);
  assign merged_code    = lowest_code((stage9_context.inner_complete ? final_fail : 15'd0) | stage9_context.outer_fail);
  assign delta_now      = ones_add(stage[10].sum_a, stage[10].sum_b);

  always_comb begin
    record                  = '0;
    record.translate        = outer_code == CODE_NONE;
    record.code             = outer_code;
    record.generated        = generated;
    record.generated_outer  = stage[9].generated_outer;
    record.has_inner        = stage[9].has_context & stage[9].icmp_message;
    record.generated_length = stage[9].generated_length;
    record.copy_offset      = stage[9].copy_offset;
    record.first_copy_beat  = stage[9].generated_length[6:5];
    record.low_beat         = 2'(({1'b0, stage[9].generated_length[6:5], 5'd0} + {1'b0, stage[9].copy_offset} - {2'b0, stage[9].generated_length}) >> 5);
    record.rotate           = 5'(stage[9].copy_offset - 8'(stage[9].generated_length));
    record.patch_position   = stage[9].patch_position;
    record.patch_kind       = stage[9].patch_kind;
    record.length_change    = 9'({1'b0, stage[9].generated_length}) - 9'({1'b0, stage[9].copy_offset});
    record.ip_last_byte     = stage[9].ip_length - 17'd1;
  end

  // An outer pass with an inner header waits for its inner pass
  assign record_write = stage_valid[RESULT_STAGE] & ~stage[RESULT_STAGE].inner;
  assign record_index = stage[9].descriptor;
  assign record_ready = stage_valid[9] & (stage[9].inner | ~(stage[9].has_context & stage[9].icmp_message));

  assign verdict_write       = stage_valid[9] & stage[9].inner;
  assign verdict_translate   = merged_code == CODE_NONE;
  assign verdict_code        = merged_code;
  assign verdict_inner_index = stage[9].inner_record;

  assign inner_write     = stage_valid[9] & stage[9].inner;
  assign inner_index     = stage[9].inner_record;
  assign inner_generated = inner_bytes;

  assign delta_write = stage_valid[10] & (stage[10].inner | ~(stage[10].has_context & stage[10].icmp_message));
  assign delta_index = stage[10].descriptor;
  assign delta       = delta_now;

  // -------------------------------------------------------------------------
  // Embed requests
  // -------------------------------------------------------------------------

  assign embed_valid      = stage_valid[EMBED_STAGE] & stage[EMBED_STAGE].v4;
  assign embed_src_domain = stage[8].source_domain;
  assign embed_src_ipv4   = stage[8].v4_source;
  assign embed_dst_domain = result_domain;
  assign embed_dst_ipv4   = stage[8].v4_destination;

  // -------------------------------------------------------------------------
  // Context and inner record state
  // -------------------------------------------------------------------------

  // The inner header of an error found by the ingress walk is taken from
  // the capture at the unit after the ICMPv6 header. A header that does not
  // lie whole in the capture is taken from unit 6, and fails its checks.
  // One found late by a walker lies at the unit after its upper-layer unit.
  logic [5:0] early_unit;

  always_comb begin
    early_unit = 6'b000001;
    for (int u = 1; u < 6; u++) begin
      if (launch_error_unit == 4'(u + 5) && launch_readable[u + 10]) begin
        early_unit = 6'(1 << u);
      end
    end
  end

  // A context loads its header and fields in the cycle after the take,
  // through selects registered at the take, so that the grant, the walk
  // and the context select of stage 0 stay off its flops. This relies on
  // the data staying in place for that cycle. A capture buffer keeps beats
  // 1 to 3 of a packet through the fourth cycle after its launch, because
  // the next packet on that buffer starts at least three cycles after the
  // next launch. A late take comes at most three cycles after the launch,
  // because its inner header starts by unit 11. The view register holds
  // until the next launch or inner pass.
  logic       load_early [CONTEXTS];
  logic       load_late  [CONTEXTS];
  logic [5:0] early_select;
  logic       early_v4;
  logic       early_v6;
  logic [3:0] early_slot;
  logic [2:0] early_descriptor;
  logic [3:0] late_slot;
  logic [2:0] late_descriptor;

  always_ff @(posedge clk) begin
    early_select     <= version6 ? early_unit : 6'd0;
    early_v4         <= ~version6;
    early_v6         <= version6;
    early_slot       <= launch_slot;
    early_descriptor <= launch_descriptor;
    late_slot        <= walker_owner[late_walker];
    late_descriptor  <= walker_descriptor[late_walker];
  end

  // Header selects, units 6 to 11 of the buffer
  logic [639:0] early_window;
  logic [639:0] late_window;
  logic [319:0] early_header;
  logic [319:0] late_header;
  logic         early_reuse;

  // The buffer selects are registered once per 64-bit unit of the window
  // and once more for the upper-layer unit, since a single select register
  // drove all 640 bits of each window through a buffer tree into the
  // contexts' reuse compare. The late header's unit select is decoded once
  // per 64-bit unit of the header, from a copy of its own, since one copy
  // drove all 320 bits of the late header (run 14). Each copy is a
  // keep_reg, so that synthesis does not merge the copies back into one;
  // the copies clear on reset, so that the copies of a select agree from
  // reset on.
  localparam int WINDOW_UNITS = 10;
  localparam int HEADER_UNITS = 5;

  logic       early_buffer     [WINDOW_UNITS];
  logic       late_buffer      [WINDOW_UNITS];
  logic       late_unit_buffer [HEADER_UNITS];
  logic [5:0] late_select      [HEADER_UNITS];

  for (genvar u = 0; u < WINDOW_UNITS; u++) begin : g_window_unit
    keep_reg #(.WIDTH(1), .ENABLE(1'b0), .RESET(1'b1)) u_early_copy (
      .clk   (clk),
      .rst_n (rst_n),
      .en    (1'b1),
      .d     (launch_buffer),
      .q     (early_buffer[u])
    );

    keep_reg #(.WIDTH(1), .ENABLE(1'b0), .RESET(1'b1)) u_late_copy (
      .clk   (clk),
      .rst_n (rst_n),
      .en    (1'b1),
      .d     (late_walker),
      .q     (late_buffer[u])
    );

    assign early_window[64*u +: 64] = buffer_data[early_buffer[u]][384 + 64*u +: 64];
    assign late_window[64*u +: 64]  = buffer_data[late_buffer[u]][384 + 64*u +: 64];
  end

  for (genvar h = 0; h < HEADER_UNITS; h++) begin : g_late_unit
    logic [4:0] late_upper_unit;

    keep_reg #(.WIDTH(1), .ENABLE(1'b0), .RESET(1'b1)) u_late_unit_copy (
      .clk   (clk),
      .rst_n (rst_n),
      .en    (1'b1),
      .d     (late_walker),
      .q     (late_unit_buffer[h])
    );

    assign late_upper_unit = outer_upper_unit[late_unit_buffer[h]];

    always_comb begin
      late_select[h] = 6'b100000;
      for (int u = 0; u < 5; u++) begin
        if (late_upper_unit == 5'(u + 5)) begin
          late_select[h] = 6'(1 << u);
        end
      end
    end
  end

  // The outer header's own bytes come from the view
  always_comb begin
    early_header = early_v4 ? {160'd0, start_view[383:224]} : 320'd0;
    late_header  = '0;
    for (int u = 0; u < 6; u++) begin
      early_header = early_header | ({320{early_select[u]}} & early_window[64*u +: 320]);
      for (int h = 0; h < HEADER_UNITS; h++) begin
        late_header[64*h +: 64] = late_header[64*h +: 64] | ({64{late_select[h][u]}} & late_window[64*(u + h) +: 64]);
      end
    end
  end

  // The reuse compare is made at each of the six header starts and then
  // selected, so that the 128-bit compare does not wait for the six-way
  // header select. For an IPv6 packet early_select is one-hot (early_unit
  // always is), so this equals comparing the selected header's addresses.
  //
  // Each compare reads the buffer through a buffer select copy of its own.
  // On run 15 the compare took its window bits from the header select's
  // copies, whose mux outputs also feed all four contexts' raw header, so
  // the mux stood between the two and its outputs crossed the parser
  // through six wire buffers into the compare (-105.7 ps at SS, from
  // g_window_unit[4]'s copy into the contexts' reuse bit).
  logic [5:0] early_match;

  for (genvar u = 0; u < 6; u++) begin : g_reuse_match
    logic reuse_buffer;

    keep_reg #(.WIDTH(1), .ENABLE(1'b0), .RESET(1'b1)) u_reuse_copy (
      .clk   (clk),
      .rst_n (rst_n),
      .en    (1'b1),
      .d     (launch_buffer),
      .q     (reuse_buffer)
    );

    assign early_match[u] = (buffer_data[reuse_buffer][384 + 64*u + 64 +: 128] == start_view[319:192]);
  end

  assign early_reuse = early_v6 ? |(early_select & early_match) : (start_view[351:320] == start_view[159:128]);

  always_ff @(posedge clk) begin
    reuse_now <= early_reuse;
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic early_take;
    logic late_take;

    assign early_take = early_granted & (free_first == 2'(c));
    assign late_take  = late_granted & (late_context == 2'(c));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_early[c]  <= 1'b0;
        load_late[c]   <= 1'b0;
        reuse_write[c] <= 1'b0;
      end else begin
        load_early[c]  <= early_take;
        load_late[c]   <= late_take;
        reuse_write[c] <= load_early[c];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        context_busy[c]    <= 1'b0;
        context_pending[c] <= 1'b0;
        context_early[c]   <= 1'b0;
        context_wait[c]    <= 2'd0;
      end else begin
        if (early_take) begin
          context_busy[c]    <= 1'b1;
          context_pending[c] <= 1'b1;
          context_early[c]   <= 1'b1;
          context_wait[c]    <= 2'd2;
        end else if (late_take) begin
          context_busy[c]    <= 1'b1;
          context_pending[c] <= 1'b1;
          context_early[c]   <= 1'b0;
          context_wait[c]    <= 2'd2;
        end else begin
          if (context_wait[c] != 2'd0) begin
            context_wait[c] <= context_wait[c] - 2'd1;
          end
          if (recirculate && recirculate_context == 2'(c)) begin
            context_pending[c] <= 1'b0;
          end
          if (stage_valid[10] && stage[10].inner && stage[10].error_context == 2'(c)) begin
            context_busy[c] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load_early[c]) begin
        contexts[c].raw                   <= early_header;
        contexts[c].v6                    <= early_v6;
        contexts[c].slot                  <= early_slot;
        contexts[c].descriptor            <= early_descriptor;
        contexts[c].inner_extension_bytes <= 8'd0;
        contexts[c].inner_upper_protocol  <= 8'd0;
        contexts[c].inner_fragment        <= 1'b0;
        contexts[c].inner_chain_fail      <= 1'b0;
        contexts[c].inner_truncated       <= 1'b0;
      end else if (load_late[c]) begin
        contexts[c].raw        <= late_header;
        contexts[c].v6         <= 1'b1;
        contexts[c].slot       <= late_slot;
        contexts[c].descriptor <= late_descriptor;
        contexts[c].reuse      <= 1'b0;
      end
      if (reuse_write[c]) begin
        contexts[c].reuse <= reuse_now;
      end

      // Inner walk and outer results as the outer pass passes stages 7 to 10
      if (stage_valid[7] && !stage[7].inner && stage[7].v6 && stage[7].has_context && stage[7].error_context == 2'(c)) begin
        contexts[c].inner_extension_bytes <= inner_extension_bytes[stage[7].slot[0]];
        contexts[c].inner_upper_protocol  <= inner_upper_protocol[stage[7].slot[0]];
        contexts[c].inner_fragment        <= inner_fragment[stage[7].slot[0]];
        contexts[c].inner_fragment_header <= inner_fragment_header[stage[7].slot[0]];
        contexts[c].inner_chain_fail      <= inner_chain_fail[stage[7].slot[0]];
        contexts[c].inner_truncated       <= inner_truncated[stage[7].slot[0]];
        contexts[c].inner_old_sum         <= inner_old_sum[stage[7].slot[0]];
      end
      if (stage_valid[8] && !stage[8].inner && stage[8].has_context && stage[8].error_context == 2'(c)) begin
        contexts[c].inner_complete <= inner_received;
      end
      if (stage_valid[9] && !stage[9].inner && stage[9].has_context && stage[9].error_context == 2'(c)) begin
        contexts[c].outer_destination_found  <= stage[9].v4 ? stage[9].destination_found : v6_destination_found;
        contexts[c].outer_destination_domain <= stage[9].v4 ? stage[9].destination_domain : v6_destination_domain;
        contexts[c].outer_fail               <= final_fail;
      end
      if (stage_valid[10] && !stage[10].inner && stage[10].has_context && stage[10].error_context == 2'(c)) begin
        contexts[c].outer_delta <= delta_now;
      end
    end
  end

  // Walker ownership. A finished walker keeps its context until that
  // context is freed, so that the outer pass finds it in stage 6.
  for (genvar b = 0; b < 2; b++) begin : g_owner
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        walker_early[b]         <= 1'b0;
        walker_claimed[b]       <= 1'b0;
        walker_context_valid[b] <= 1'b0;
        walker_context[b]       <= 2'd0;
        walker_owner[b]         <= 4'd0;
        walker_descriptor[b]    <= 3'd0;
      end else if (walk_start[b]) begin
        walker_early[b]         <= early_launch;
        walker_claimed[b]       <= 1'b0;
        walker_context_valid[b] <= early_granted;
        walker_context[b]       <= free_first;
        walker_owner[b]         <= launch_slot;
        walker_descriptor[b]    <= launch_descriptor;
      end else if (late_request[b] && late_walker == 1'(b)) begin
        walker_claimed[b]       <= 1'b1;
        walker_context_valid[b] <= late_granted;
        walker_context[b]       <= late_context;
      end else if (stage_valid[10] && stage[10].inner && stage[10].error_context == walker_context[b]) begin
        walker_context_valid[b] <= 1'b0;
      end
    end
  end

  for (genvar r = 0; r < INNER_RECORDS; r++) begin : g_inner_record
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inner_record_busy[r] <= 1'b0;
      end else if (recirculate && inner_record_next == 2'(r)) begin
        inner_record_busy[r] <= 1'b1;
      end else if (inner_free && inner_free_index == 2'(r)) begin
        inner_record_busy[r] <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Packet order of the contexts
  // -------------------------------------------------------------------------

  // A context's age is the number of launches since its packet's, taken
  // from its descriptor as it loads. A late take can follow the early take
  // of a younger packet, so the order is not the order of the takes. Two
  // loads in one cycle are a late and an early one, and the late one is
  // the older.
  logic       context_load       [CONTEXTS];
  logic [2:0] context_descriptor [CONTEXTS];
  logic [2:0] context_age        [CONTEXTS];

  function automatic logic [2:0] age_of(input logic [2:0] descriptor, input logic [2:0] next_descriptor);
    logic [3:0] distance;
    distance = {1'b0, next_descriptor} - {1'b0, descriptor} - 4'd1;
    return distance[3] ? 3'(distance + 4'(DESCRIPTORS)) : distance[2:0];
  endfunction

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_age
    assign context_load[c]       = load_early[c] | load_late[c];
    assign context_descriptor[c] = load_early[c] ? early_descriptor
                                 : load_late[c]  ? late_descriptor
                                                 : contexts[c].descriptor;
    assign context_age[c]        = age_of(context_descriptor[c], launch_descriptor);
  end

  logic context_older [CONTEXTS][CONTEXTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        for (int j = i + 1; j < CONTEXTS; j++) begin
          context_older[i][j] <= 1'b0;
        end
      end
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        for (int j = i + 1; j < CONTEXTS; j++) begin
          if (context_load[i] && context_load[j]) begin
            context_older[i][j] <= load_late[i];
          end else if (context_load[i] || context_load[j]) begin
            context_older[i][j] <= context_age[i] > context_age[j];
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int j = 0; j < CONTEXTS; j++) begin
        if (i < j) begin
          context_before[i][j] = context_older[i][j];
        end else if (i > j) begin
          context_before[i][j] = ~context_older[j][i];
        end else begin
          context_before[i][j] = 1'b0;
        end
      end
    end
  end

endmodule
