// ===========================================================================
// xlat_slice.sv : stateless IPv4/IPv6 translation slice, top level
// ===========================================================================

module xlat_slice
  import xlat_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [7:0]   s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // -------------------------------------------------------------------------
  // Core reset
  // -------------------------------------------------------------------------

  logic core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // -------------------------------------------------------------------------
  // Admission and ingress
  // -------------------------------------------------------------------------

  logic [5:0]   grow_bytes;
  logic         error_packet;
  logic         error_in_last;
  logic [6:0]   error_grow_bytes;
  logic [31:0]  ingress_keep;
  logic         recirculation_block;
  logic         context_free;
  logic         access_waiting;
  logic         slot_free;
  logic         descriptor_free;
  logic         fifo_release;
  logic [7:0]   fifo_release_beats;
  logic [4:0]   descriptors_in_use;

  admission_ctrl u_admission (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tready       (s_axis_tready),
    .grow_bytes          (grow_bytes),
    .error_packet        (error_packet),
    .error_in_last       (error_in_last),
    .error_grow_bytes    (error_grow_bytes),
    .ingress_keep        (ingress_keep),
    .recirculation_block (recirculation_block),
    .context_free        (context_free),
    .trie_access_waiting (access_waiting),
    .slot_free           (slot_free),
    .descriptor_free     (descriptor_free),
    .fifo_release        (fifo_release),
    .fifo_release_beats  (fifo_release_beats),
    .descriptors_in_use  (descriptors_in_use)
  );

  logic          window_write;
  logic [5:0]    window_write_address;
  logic [255:0]  window_write_data;
  logic          fifo_write;
  logic [6:0]    fifo_write_address;
  logic [255:0]  fifo_write_data;
  logic          packet_in;
  logic [1023:0] buffer_data [2];
  logic [31:0]   buffer_class [2];
  logic [79:0]   buffer_next [2];
  logic [255:0]  buffer_unit_sum [2];
  logic [47:0]   buffer_flags [2];
  logic [63:0]   buffer_extra [2];
  logic          buffer_extra_valid [2];
  logic [3:0]    buffer_extra_slot [2];
  logic          buffer_end_valid [2];
  logic [3:0]    buffer_end_slot [2];
  logic [7:0]    buffer_end_bytes [2];
  logic          capture_busy_next;
  logic          launch_next;
  logic [383:0]  launch_view_next;
  logic          launch;
  logic [3:0]    launch_slot;
  logic [7:0]    launch_bytes;
  logic          launch_short;
  logic [15:0]   launch_readable;
  logic [383:0]  launch_view;
  logic [1:0]    launch_class;
  logic          launch_ipv6;
  logic          launch_reset;
  logic          launch_early_error;
  logic [3:0]    launch_error_unit;

  logic [3:0]    read_slot;
  logic [6:0]    slot_base;
  logic [3:0]    slot_port;
  logic          slot_end_valid;
  logic [11:0]   slot_beats;
  logic [16:0]   slot_last_byte;
  logic          slot_upstream;
  logic [3:0]    read_next_slot;
  logic [6:0]    next_base;
  logic [3:0]    next_port;
  logic          next_end_valid;
  logic [11:0]   next_beats;
  logic [16:0]   next_last_byte;
  logic          next_upstream;
  logic          current_slot_valid;
  logic [3:0]    current_slot;
  logic [11:0]   current_beats;

  ingress_ctrl u_ingress (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tkeep       (s_axis_tkeep),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .window_write       (window_write),
    .window_address     (window_write_address),
    .window_data        (window_write_data),
    .fifo_write         (fifo_write),
    .fifo_address       (fifo_write_address),
    .fifo_data          (fifo_write_data),
    .grow_bytes         (grow_bytes),
    .error_packet       (error_packet),
    .error_in_last      (error_in_last),
    .error_grow_bytes   (error_grow_bytes),
    .packet_in          (packet_in),
    .ingress_keep       (ingress_keep),
    .buffer_data        (buffer_data),
    .buffer_class       (buffer_class),
    .buffer_next        (buffer_next),
    .buffer_unit_sum    (buffer_unit_sum),
    .buffer_flags       (buffer_flags),
    .buffer_extra       (buffer_extra),
    .buffer_extra_valid (buffer_extra_valid),
    .buffer_extra_slot  (buffer_extra_slot),
    .buffer_end_valid   (buffer_end_valid),
    .buffer_end_slot    (buffer_end_slot),
    .buffer_end_bytes   (buffer_end_bytes),
    .capture_busy_next  (capture_busy_next),
    .launch_next        (launch_next),
    .launch_view_next   (launch_view_next),
    .launch             (launch),
    .launch_slot        (launch_slot),
    .launch_bytes       (launch_bytes),
    .launch_short       (launch_short),
    .launch_readable    (launch_readable),
    .launch_view        (launch_view),
    .launch_class       (launch_class),
    .launch_ipv6        (launch_ipv6),
    .launch_reset       (launch_reset),
    .launch_early_error (launch_early_error),
    .launch_error_unit  (launch_error_unit),
    .read_slot          (read_slot),
    .slot_base          (slot_base),
    .slot_port          (slot_port),
    .slot_end_valid     (slot_end_valid),
    .slot_beats         (slot_beats),
    .slot_last_byte     (slot_last_byte),
    .slot_upstream      (slot_upstream),
    .read_next_slot     (read_next_slot),
    .next_base          (next_base),
    .next_port          (next_port),
    .next_end_valid     (next_end_valid),
    .next_beats         (next_beats),
    .next_last_byte     (next_last_byte),
    .next_upstream      (next_upstream),
    .current_slot_valid (current_slot_valid),
    .current_slot       (current_slot),
    .current_beats      (current_beats)
  );

  // -------------------------------------------------------------------------
  // Header window and payload FIFO, four macros per 256-bit word
  // -------------------------------------------------------------------------

  logic         window_read;
  logic [5:0]   window_read_address;
  logic [255:0] window_read_data;
  logic         fifo_read;
  logic [6:0]   fifo_read_address;
  logic [255:0] fifo_read_data;

  for (genvar m = 0; m < 4; m++) begin : g_window
    sram_1r1w_64x64 u_window (
      .clk          (clk),
      .test_mode    (test_mode),
      .write_enable (window_write),
      .write_addr   (window_write_address),
      .write_data   (window_write_data[64*m +: 64]),
      .read_enable  (window_read),
      .read_addr    (window_read_address),
      .read_data    (window_read_data[64*m +: 64])
    );
  end

  for (genvar m = 0; m < 4; m++) begin : g_fifo
    sram_1r1w_128x64 u_fifo (
      .clk          (clk),
      .test_mode    (test_mode),
      .write_enable (fifo_write),
      .write_addr   (fifo_write_address),
      .write_data   (fifo_write_data[64*m +: 64]),
      .read_enable  (fifo_read),
      .read_addr    (fifo_read_address),
      .read_data    (fifo_read_data[64*m +: 64])
    );
  end

  // -------------------------------------------------------------------------
  // Parser, prefix matcher and pool trie
  // -------------------------------------------------------------------------

  logic         match_valid;
  logic [127:0] match_src;
  logic [127:0] match_dst;
  logic         match_result_valid;
  logic         match_src_hit;
  logic [4:0]   match_src_index;
  logic [31:0]  match_src_ipv4;
  logic         match_dst_hit;
  logic [4:0]   match_dst_index;
  logic [31:0]  match_dst_ipv4;
  logic         embed_valid;
  logic [4:0]   embed_src_domain;
  logic [31:0]  embed_src_ipv4;
  logic [4:0]   embed_dst_domain;
  logic [31:0]  embed_dst_ipv4;
  logic         embed_result_valid;
  logic         embed_src_ok;
  logic [127:0] embed_src_ipv6;
  logic         embed_dst_ok;
  logic [127:0] embed_dst_ipv6;
  logic [PREFIX_ENTRIES-1:0] prefix_valid;

  logic         lookup_valid;
  logic [31:0]  lookup_addr;
  logic [5:0]   lookup_tag;
  logic         result_valid;
  logic [5:0]   result_tag;
  logic         result_hit;
  logic [4:0]   result_domain;

  logic         record_write;
  logic [2:0]   record_index;
  record_t      record;
  logic         record_ready;
  logic         verdict_write;
  logic         verdict_translate;
  logic [3:0]   verdict_code;
  logic [1:0]   verdict_inner_index;
  logic         delta_write;
  logic [2:0]   delta_index;
  logic [15:0]  delta;
  logic         inner_write;
  logic [1:0]   inner_index;
  logic [383:0] inner_generated;
  logic         inner_free;
  logic [1:0]   inner_free_index;

  pkt_parser u_parser (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .buffer_data         (buffer_data),
    .buffer_class        (buffer_class),
    .buffer_next         (buffer_next),
    .buffer_unit_sum     (buffer_unit_sum),
    .buffer_flags        (buffer_flags),
    .buffer_extra        (buffer_extra),
    .buffer_extra_valid  (buffer_extra_valid),
    .buffer_extra_slot   (buffer_extra_slot),
    .buffer_end_valid    (buffer_end_valid),
    .buffer_end_slot     (buffer_end_slot),
    .buffer_end_bytes    (buffer_end_bytes),
    .capture_busy_next   (capture_busy_next),
    .launch_next         (launch_next),
    .launch_view_next    (launch_view_next),
    .launch              (launch),
    .launch_slot         (launch_slot),
    .launch_bytes        (launch_bytes),
    .launch_short        (launch_short),
    .launch_readable     (launch_readable),
    .launch_view         (launch_view),
    .launch_class        (launch_class),
    .launch_ipv6         (launch_ipv6),
    .launch_reset        (launch_reset),
    .launch_early_error  (launch_early_error),
    .launch_error_unit   (launch_error_unit),
    .match_valid         (match_valid),
    .match_src           (match_src),
    .match_dst           (match_dst),
    .match_src_hit       (match_src_hit),
    .match_src_index     (match_src_index),
    .match_src_ipv4      (match_src_ipv4),
    .match_dst_hit       (match_dst_hit),
    .match_dst_index     (match_dst_index),
    .match_dst_ipv4      (match_dst_ipv4),
    .embed_valid         (embed_valid),
    .embed_src_domain    (embed_src_domain),
    .embed_src_ipv4      (embed_src_ipv4),
    .embed_dst_domain    (embed_dst_domain),
    .embed_dst_ipv4      (embed_dst_ipv4),
    .embed_src_ok        (embed_src_ok),
    .embed_src_ipv6      (embed_src_ipv6),
    .embed_dst_ok        (embed_dst_ok),
    .embed_dst_ipv6      (embed_dst_ipv6),
    .prefix_valid        (prefix_valid),
    .lookup_valid        (lookup_valid),
    .lookup_addr         (lookup_addr),
    .lookup_tag          (lookup_tag),
    .result_hit          (result_hit),
    .result_domain       (result_domain),
    .recirculation_block (recirculation_block),
    .context_free        (context_free),
    .record_write        (record_write),
    .record_index        (record_index),
    .record              (record),
    .record_ready        (record_ready),
    .verdict_write       (verdict_write),
    .verdict_translate   (verdict_translate),
    .verdict_code        (verdict_code),
    .verdict_inner_index (verdict_inner_index),
    .delta_write         (delta_write),
    .delta_index         (delta_index),
    .delta               (delta),
    .inner_write         (inner_write),
    .inner_index         (inner_index),
    .inner_generated     (inner_generated),
    .inner_free          (inner_free),
    .inner_free_index    (inner_free_index)
  );

  logic        commit;
  logic [4:0]  commit_index;
  logic [95:0] commit_prefix;
  logic [2:0]  commit_length;
  logic        commit_valid;

  prefix_matcher #(
    .ENTRIES (PREFIX_ENTRIES)
  ) u_matcher (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .commit             (commit),
    .commit_index       (commit_index),
    .commit_prefix      (commit_prefix),
    .commit_length      (commit_length),
    .commit_valid       (commit_valid),
    .match_valid        (match_valid),
    .match_src          (match_src),
    .match_dst          (match_dst),
    .match_result_valid (match_result_valid),
    .match_src_hit      (match_src_hit),
    .match_src_index    (match_src_index),
    .match_src_ipv4     (match_src_ipv4),
    .match_dst_hit      (match_dst_hit),
    .match_dst_index    (match_dst_index),
    .match_dst_ipv4     (match_dst_ipv4),
    .embed_valid        (embed_valid),
    .embed_src_domain   (embed_src_domain),
    .embed_src_ipv4     (embed_src_ipv4),
    .embed_dst_domain   (embed_dst_domain),
    .embed_dst_ipv4     (embed_dst_ipv4),
    .embed_result_valid (embed_result_valid),
    .embed_src_ok       (embed_src_ok),
    .embed_src_ipv6     (embed_src_ipv6),
    .embed_dst_ok       (embed_dst_ok),
    .embed_dst_ipv6     (embed_dst_ipv6),
    .prefix_valid       (prefix_valid)
  );

  logic        access_req;
  logic        access_write;
  logic [2:0]  access_level;
  logic [10:0] access_word;
  logic [38:0] access_wdata;
  logic        access_done;
  logic [38:0] access_rdata;

  pool_trie u_trie (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .lookup_valid   (lookup_valid),
    .lookup_addr    (lookup_addr),
    .lookup_tag     (lookup_tag),
    .result_valid   (result_valid),
    .result_tag     (result_tag),
    .result_hit     (result_hit),
    .result_domain  (result_domain),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_level   (access_level),
    .access_word    (access_word),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_waiting (access_waiting)
  );

  // -------------------------------------------------------------------------
  // Descriptors, builder and egress
  // -------------------------------------------------------------------------

  logic [2:0]   read_index;
  record_t      read_record;
  logic         read_ready;
  logic [2:0]   next_index;
  record_t      next_record;
  logic         next_ready;
  logic [2:0]   delta_read_index;
  logic [15:0]  read_delta;
  logic [1:0]   inner_read_index;
  logic [383:0] read_inner_generated;
  logic         release_record;
  logic [2:0]   release_index;

  descriptor_queue u_descriptors (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .record_write         (record_write),
    .record_index         (record_index),
    .record               (record),
    .record_ready         (record_ready),
    .verdict_write        (verdict_write),
    .verdict_translate    (verdict_translate),
    .verdict_code         (verdict_code),
    .verdict_inner_index  (verdict_inner_index),
    .delta_write          (delta_write),
    .delta_index          (delta_index),
    .delta                (delta),
    .inner_write          (inner_write),
    .inner_index          (inner_index),
    .inner_generated      (inner_generated),
    .read_index           (read_index),
    .read_record          (read_record),
    .read_ready           (read_ready),
    .next_index           (next_index),
    .next_record          (next_record),
    .next_ready           (next_ready),
    .delta_read_index     (delta_read_index),
    .read_delta           (read_delta),
    .inner_read_index     (inner_read_index),
    .read_inner_generated (read_inner_generated),
    .release_record       (release_record),
    .release_index        (release_index)
  );

  logic         egress_ready;
  logic         push;
  logic [255:0] push_data;
  logic [31:0]  push_keep;
  logic         push_last;
  logic [7:0]   push_user;

  header_builder u_builder (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .read_index           (read_index),
    .read_record          (read_record),
    .read_ready           (read_ready),
    .next_index           (next_index),
    .next_record          (next_record),
    .next_ready           (next_ready),
    .delta_read_index     (delta_read_index),
    .read_delta           (read_delta),
    .inner_read_index     (inner_read_index),
    .read_inner_generated (read_inner_generated),
    .release_record       (release_record),
    .release_index        (release_index),
    .inner_free           (inner_free),
    .inner_free_index     (inner_free_index),
    .read_slot            (read_slot),
    .slot_base            (slot_base),
    .slot_port            (slot_port),
    .slot_end_valid       (slot_end_valid),
    .slot_beats           (slot_beats),
    .slot_last_byte       (slot_last_byte),
    .slot_upstream        (slot_upstream),
    .next_slot            (read_next_slot),
    .next_base            (next_base),
    .next_port            (next_port),
    .next_end_valid       (next_end_valid),
    .next_beats           (next_beats),
    .next_last_byte       (next_last_byte),
    .next_upstream        (next_upstream),
    .current_slot_valid   (current_slot_valid),
    .current_slot         (current_slot),
    .current_beats        (current_beats),
    .window_read          (window_read),
    .window_address       (window_read_address),
    .window_data          (window_read_data),
    .fifo_read            (fifo_read),
    .fifo_address         (fifo_read_address),
    .fifo_data            (fifo_read_data),
    .slot_free            (slot_free),
    .descriptor_free      (descriptor_free),
    .fifo_release         (fifo_release),
    .fifo_release_beats   (fifo_release_beats),
    .egress_ready         (egress_ready),
    .push                 (push),
    .push_data            (push_data),
    .push_keep            (push_keep),
    .push_last            (push_last),
    .push_user            (push_user)
  );

  logic       packet_out;
  logic [3:0] packet_out_code;

  egress_ctrl u_egress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .push            (push),
    .push_data       (push_data),
    .push_keep       (push_keep),
    .push_last       (push_last),
    .push_user       (push_user),
    .push_ready      (egress_ready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .packet_out      (packet_out),
    .packet_out_code (packet_out_code)
  );

  // -------------------------------------------------------------------------
  // APB crossing and registers
  // -------------------------------------------------------------------------

  logic        core_req;
  logic        core_write;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        core_error;

  apb_cdc u_apb_cdc (
    .pclk        (pclk),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .core_req    (core_req),
    .core_write  (core_write),
    .core_addr   (core_addr),
    .core_wdata  (core_wdata),
    .core_done   (core_done),
    .core_rdata  (core_rdata),
    .core_error  (core_error)
  );

  apb_regs #(
    .ENTRIES (PREFIX_ENTRIES)
  ) u_apb_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .core_req           (core_req),
    .core_write         (core_write),
    .core_addr          (core_addr),
    .core_wdata         (core_wdata),
    .core_done          (core_done),
    .core_rdata         (core_rdata),
    .core_error         (core_error),
    .commit             (commit),
    .commit_index       (commit_index),
    .commit_prefix      (commit_prefix),
    .commit_length      (commit_length),
    .commit_valid       (commit_valid),
    .access_req         (access_req),
    .access_write       (access_write),
    .access_level       (access_level),
    .access_word        (access_word),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .access_waiting     (access_waiting),
    .packet_in          (packet_in),
    .packet_out         (packet_out),
    .packet_out_code    (packet_out_code),
    .descriptors_in_use (descriptors_in_use)
  );

endmodule
