// ===========================================================================
// prefix_matcher.sv : translation prefix table, match and embed
// ===========================================================================

module prefix_matcher #(
  parameter int ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         commit,
  input  logic [4:0]   commit_index,
  input  logic [95:0]  commit_prefix,
  input  logic [2:0]   commit_length,
  input  logic         commit_valid,

  input  logic         match_valid,
  input  logic [127:0] match_src,
  input  logic [127:0] match_dst,
  output logic         match_result_valid,
  output logic         match_src_hit,
  output logic [4:0]   match_src_index,
  output logic [31:0]  match_src_ipv4,
  output logic         match_dst_hit,
  output logic [4:0]   match_dst_index,
  output logic [31:0]  match_dst_ipv4,

  input  logic         embed_valid,
  input  logic [4:0]   embed_src_domain,
  input  logic [31:0]  embed_src_ipv4,
  input  logic [4:0]   embed_dst_domain,
  input  logic [31:0]  embed_dst_ipv4,
  output logic         embed_result_valid,
  output logic         embed_src_ok,
  output logic [127:0] embed_src_ipv6,
  output logic         embed_dst_ok,
  output logic [127:0] embed_dst_ipv6,

  output logic [ENTRIES-1:0] prefix_valid
);

  // ---------------------------------------------------------------------------
  // Prefix table
  // ---------------------------------------------------------------------------

  // Length code 0..5 is kept as a one-hot class and as a thermometer of the
  // compare segments beyond the first 32 bits (40, 48, 56, 64 and 96).
  logic [5:0]  commit_class;
  logic [4:0]  commit_segments;
  logic        commit_usable;

  always_comb begin
    commit_class = 6'b000000;
    if (commit_length <= 3'd5) begin
      commit_class[commit_length] = 1'b1;
    end
  end

  assign commit_segments[0] = |commit_class[5:1];
  assign commit_segments[1] = |commit_class[5:2];
  assign commit_segments[2] = |commit_class[5:3];
  assign commit_segments[3] = |commit_class[5:4];
  assign commit_segments[4] = commit_class[5];
  assign commit_usable      = commit_valid & (|commit_class);

  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0] entry_valid;
  logic [95:0]        entry_prefix   [ENTRIES];
  logic [5:0]         entry_class    [ENTRIES];
  logic [4:0]         entry_segments [ENTRIES];

  assign prefix_valid = entry_valid;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_write[i] = commit & (commit_index == 5'(i));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [95:0] stored_prefix;
    logic [5:0]  stored_class;
    logic [4:0]  stored_segments;

    // A match in the commit cycle still sees the old entry
    always_ff @(posedge entry_clk[i]) begin
      stored_prefix   <= commit_prefix;
      stored_class    <= commit_class;
      stored_segments <= commit_segments;
    end

    assign entry_prefix[i]   = stored_prefix;
    assign entry_class[i]    = stored_class;
    assign entry_segments[i] = stored_segments;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else if (entry_write[i]) begin
        entry_valid[i] <= commit_usable;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Match of both addresses
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] src_match;
  logic [ENTRIES-1:0] dst_match;
  logic [95:0]        compare_mask [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_match
    assign compare_mask[i] = {{32{1'b1}},
                              {8{entry_segments[i][0]}},
                              {8{entry_segments[i][1]}},
                              {8{entry_segments[i][2]}},
                              {8{entry_segments[i][3]}},
                              {32{entry_segments[i][4]}}};

    assign src_match[i] = entry_valid[i] & ~|((match_src[127:32] ^ entry_prefix[i]) & compare_mask[i]);
    assign dst_match[i] = entry_valid[i] & ~|((match_dst[127:32] ^ entry_prefix[i]) & compare_mask[i]);
  end

  // Lowest matching index wins
  logic [ENTRIES-1:0] src_first;
  logic [ENTRIES-1:0] dst_first;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_first
    localparam logic [ENTRIES-1:0] LOWER = ENTRIES'((64'd1 << i) - 64'd1);

    assign src_first[i] = src_match[i] & ~|(src_match & LOWER);
    assign dst_first[i] = dst_match[i] & ~|(dst_match & LOWER);
  end

  // ---------------------------------------------------------------------------
  // RFC 6052 extraction
  // ---------------------------------------------------------------------------

  // Address bits 63..56 (bits 64 to 71 in RFC 6052 order) are never part of
  // the IPv4 address.
  function automatic logic [31:0] extract(input logic [31:0] upper, input logic [55:0] lower, input logic [5:0] length_class);
    extract = ({32{length_class[0]}} & upper)
            | ({32{length_class[1]}} & {upper[23:0], lower[55:48]})
            | ({32{length_class[2]}} & {upper[15:0], lower[55:40]})
            | ({32{length_class[3]}} & {upper[7:0], lower[55:32]})
            | ({32{length_class[4]}} & lower[55:24])
            | ({32{length_class[5]}} & lower[31:0]);
  endfunction

  // ---------------------------------------------------------------------------
  // Winner select
  // ---------------------------------------------------------------------------

  // The winner's length class is selected first and drives one extraction
  // per address, which the registered request leaves time for
  logic [4:0]  src_index;
  logic [4:0]  dst_index;
  logic [5:0]  src_class;
  logic [5:0]  dst_class;
  logic [31:0] src_ipv4;
  logic [31:0] dst_ipv4;

  always_comb begin
    src_index = 5'd0;
    dst_index = 5'd0;
    src_class = 6'b000000;
    dst_class = 6'b000000;
    for (int i = 0; i < ENTRIES; i++) begin
      src_index = src_index | (src_first[i] ? 5'(i) : 5'd0);
      dst_index = dst_index | (dst_first[i] ? 5'(i) : 5'd0);
      src_class = src_class | (src_first[i] ? entry_class[i] : 6'b000000);
      dst_class = dst_class | (dst_first[i] ? entry_class[i] : 6'b000000);
    end
  end

  assign src_ipv4 = extract(match_src[95:64], match_src[55:0], src_class);
  assign dst_ipv4 = extract(match_dst[95:64], match_dst[55:0], dst_class);

  // ---------------------------------------------------------------------------
  // Match result registers
  // ---------------------------------------------------------------------------

  logic match_clk;

  clock_gate u_match_gate (
    .clk       (clk),
    .enable    (match_valid),
    .scan_en   (scan_en),
    .gated_clk (match_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_result_valid <= 1'b0;
    end else begin
      match_result_valid <= match_valid;
    end
  end

  always_ff @(posedge match_clk) begin
    match_src_hit   <= |src_match;
    match_src_index <= src_index;
    match_src_ipv4  <= src_ipv4;
    match_dst_hit   <= |dst_match;
    match_dst_index <= dst_index;
    match_dst_ipv4  <= dst_ipv4;
  end

  // ---------------------------------------------------------------------------
  // Embed of IPv4 addresses
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] src_domain_select;
  logic [ENTRIES-1:0] dst_domain_select;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_domain
    assign src_domain_select[i] = embed_src_domain == 5'(i);
    assign dst_domain_select[i] = embed_dst_domain == 5'(i);
  end

  logic        src_domain_valid;
  logic        dst_domain_valid;
  logic [95:0] src_prefix;
  logic [95:0] dst_prefix;
  logic [5:0]  src_embed_class;
  logic [5:0]  dst_embed_class;

  always_comb begin
    src_domain_valid = 1'b0;
    dst_domain_valid = 1'b0;
    src_prefix       = 96'd0;
    dst_prefix       = 96'd0;
    src_embed_class  = 6'b000000;
    dst_embed_class  = 6'b000000;
    for (int i = 0; i < ENTRIES; i++) begin
      src_domain_valid = src_domain_valid | (src_domain_select[i] & entry_valid[i]);
      dst_domain_valid = dst_domain_valid | (dst_domain_select[i] & entry_valid[i]);
      src_prefix       = src_prefix | (src_domain_select[i] ? entry_prefix[i] : 96'd0);
      dst_prefix       = dst_prefix | (dst_domain_select[i] ? entry_prefix[i] : 96'd0);
      src_embed_class  = src_embed_class | (src_domain_select[i] ? entry_class[i] : 6'b000000);
      dst_embed_class  = dst_embed_class | (dst_domain_select[i] ? entry_class[i] : 6'b000000);
    end
  end

  // The IPv4 address replaces the stored bits under it. Every other stored
  // bit, beyond the length too, is kept, and bits 31..0 outside the address
  // are zero.
  function automatic logic [127:0] embed(input logic [95:0] prefix, input logic [31:0] ipv4, input logic [5:0] length_class);
    logic [127:0] placed;
    logic [127:0] covered;

    placed  = ({128{length_class[0]}} & {32'd0, ipv4, 64'd0})
            | ({128{length_class[1]}} & {40'd0, ipv4[31:8], 8'd0, ipv4[7:0], 48'd0})
            | ({128{length_class[2]}} & {48'd0, ipv4[31:16], 8'd0, ipv4[15:0], 40'd0})
            | ({128{length_class[3]}} & {56'd0, ipv4[31:24], 8'd0, ipv4[23:0], 32'd0})
            | ({128{length_class[4]}} & {72'd0, ipv4, 24'd0})
            | ({128{length_class[5]}} & {96'd0, ipv4});
    covered = ({128{length_class[0]}} & {{32{1'b0}}, {32{1'b1}}, {64{1'b0}}})
            | ({128{length_class[1]}} & {{40{1'b0}}, {24{1'b1}}, {8{1'b0}}, {8{1'b1}}, {48{1'b0}}})
            | ({128{length_class[2]}} & {{48{1'b0}}, {16{1'b1}}, {8{1'b0}}, {16{1'b1}}, {40{1'b0}}})
            | ({128{length_class[3]}} & {{56{1'b0}}, {8{1'b1}}, {8{1'b0}}, {24{1'b1}}, {32{1'b0}}})
            | ({128{length_class[4]}} & {{72{1'b0}}, {32{1'b1}}, {24{1'b0}}})
            | ({128{length_class[5]}} & {{96{1'b0}}, {32{1'b1}}});
    embed   = ({prefix, 32'd0} & ~covered) | placed;
  endfunction

  logic [127:0] src_ipv6;
  logic [127:0] dst_ipv6;

  assign src_ipv6 = embed(src_prefix, embed_src_ipv4, src_embed_class);
  assign dst_ipv6 = embed(dst_prefix, embed_dst_ipv4, dst_embed_class);

  // ---------------------------------------------------------------------------
  // Embed result registers
  // ---------------------------------------------------------------------------

  logic embed_clk;

  clock_gate u_embed_gate (
    .clk       (clk),
    .enable    (embed_valid),
    .scan_en   (scan_en),
    .gated_clk (embed_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      embed_result_valid <= 1'b0;
    end else begin
      embed_result_valid <= embed_valid;
    end
  end

  always_ff @(posedge embed_clk) begin
    embed_src_ok   <= src_domain_valid;
    embed_src_ipv6 <= src_ipv6;
    embed_dst_ok   <= dst_domain_valid;
    embed_dst_ipv6 <= dst_ipv6;
  end

endmodule
