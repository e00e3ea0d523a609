// ===========================================================================
// xlat_slice_tb.sv : self-checking testbench of xlat_slice
// ===========================================================================

module xlat_slice_tb;

  // -------------------------------------------------------------------------
  // Case file codes and limits
  // -------------------------------------------------------------------------
  localparam int OP_SEND     = 1;
  localparam int OP_APBW     = 2;
  localparam int OP_APBR     = 3;
  localparam int OP_COUNTERS = 4;
  localparam int OP_WAIT_PKT = 5;
  localparam int OP_WAIT_APB = 6;
  localparam int OP_SYNC_APB = 7;
  localparam int OP_DRAIN    = 8;
  localparam int OP_IDLE     = 9;
  localparam int OP_RST      = 10;
  localparam int OP_PRST     = 11;
  localparam int OP_READY    = 12;
  localparam int OP_END      = 13;

  localparam int CHECK_SPACING     = 1;
  localparam int CHECK_LATENCY     = 2;
  localparam int CHECK_WORKLOAD    = 4;
  localparam int CHECK_ICMP_RATE   = 8;
  localparam int CHECK_GAP_SPACING = 16;

  localparam int FLAG_ICMP_ERROR      = 1;
  localparam int FLAG_ICMP_TRANSLATED = 2;
  localparam int FLAG_MEASURED        = 4;
  localparam int FLAG_SAME_CODE       = 8;
  localparam int ALSO_CODE_BIT        = 16;

  localparam int LATENCY_LIMIT   = 20;
  localparam int RING            = 4096;
  localparam int APB_TIMEOUT     = 2000;
  localparam int STALL_LIMIT     = 20000;
  localparam int RUN_LIMIT       = 300000;

  typedef struct packed {
    int op;
    int a;
    int b;
    int c;
    int d;
    int e;
  } command_t;

  // -------------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [7:0]   s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [255:0] m_axis_tdata;
  wire  [31:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  wire  [7:0]   m_axis_tuser;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  xlat_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // -------------------------------------------------------------------------
  // Case contents
  // -------------------------------------------------------------------------
  string        test_name = "";
  int           check_flags = 0;
  command_t     commands[$];

  int           pkt_first[$];
  int           pkt_beats[$];
  int           pkt_flags[$];
  int           pkt_variants[$];
  int           var_first[$];
  int           var_beats[$];
  int           var_port[$];
  int           var_code[$];
  int           pkt_var_base[$];

  logic [255:0] in_data[$];
  logic [31:0]  in_keep[$];
  logic [7:0]   in_user[$];
  int           in_gap[$];
  logic [255:0] out_data[$];
  logic [31:0]  out_keep[$];

  // -------------------------------------------------------------------------
  // Bench state
  // -------------------------------------------------------------------------
  longint       cycle = 0;
  bit           armed = 1'b0;
  bit           in_reset = 1'b0;
  bit           apb_in_reset = 1'b0;
  bit           finished = 1'b0;
  longint       last_progress = 0;

  int           send_queue[$];
  bit           driver_active = 1'b0;
  int           driver_packet = 0;
  int           driver_beat = 0;
  int           driver_wait = 0;
  int           offered_count = 0;
  longint       offer_cycle[int];

  // Admitted packets, oldest first
  int           admit_head = 0;
  int           admit_tail = 0;
  int           admit_packet[RING];
  int           admit_first[RING];
  bit           admit_pass[RING];
  longint       admit_cycle[RING];
  int           admit_beats[RING];
  int           admit_idle[RING];
  int           admit_gap[RING];
  int           admit_gap_ahead[RING];
  bit           admit_done[RING];
  longint       admit_last_cycle[RING];
  longint       admit_valid_cycle[RING];
  bit           ingress_open = 1'b0;
  bit           first_after_release = 1'b1;
  bit           have_previous = 1'b0;
  int           previous_serial = 0;

  // Egress progress
  int           egress_beat = 0;
  bit           egress_seen = 1'b0;
  bit [1:0]     egress_alive = 2'b00;
  bit           egress_hold = 1'b0;
  logic [3:0]   previous_code = '0;
  logic [255:0] held_data = '0;
  logic [31:0]  held_keep = '0;
  logic         held_last = 1'b0;
  logic [7:0]   held_user = '0;

  // Counts at the ports
  longint       count_in = 0;
  longint       count_out = 0;
  longint       count_code[16];

  // Ingress noise in gaps
  logic [31:0]  noise_state = 32'h2545_F491;

  function automatic logic [31:0] noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  // m_axis_tready pattern
  int           ready_percent = 100;
  int           ready_hold = 1;
  int           ready_left = 0;
  logic [31:0]  ready_state = 32'h1;
  bit           ready_all_high = 1'b1;

  // Figures
  longint       measure_first = -1;
  longint       measure_last = 0;
  int           measure_count = 0;
  longint       measure_span = 0;
  int           measure_steps = 0;
  int           latency_max = 0;

  // APB master
  typedef struct packed {
    int kind;
    int address;
    int data0;
    int data1;
    int mask;
    int err;
  } apb_op_t;
  apb_op_t      apb_queue[$];
  bit           apb_busy = 1'b0;
  bit           apb_access = 1'b0;
  int           apb_done = 0;

  // A trie command may hold admission for one packet slot, so spacing is not held to S around one
  localparam int TRIE_CMD_ADDRESS = 'h28;
  localparam int TRIE_MARGIN      = 40;
  bit           trie_pending = 1'b0;
  longint       trie_quiet_from = 0;

  // -------------------------------------------------------------------------
  // Failure
  // -------------------------------------------------------------------------
  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
      $error("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  // -------------------------------------------------------------------------
  // Case file reader
  // -------------------------------------------------------------------------
  task automatic read_case(input string path);
    int           file;
    int           status;
    string        line;
    string        key;
    int           beats;
    int           flags;
    int           variants;
    int           gap;
    logic [7:0]   user;
    logic [31:0]  keep;
    logic [255:0] data;
    int           port;
    int           code;
    int           number;
    int           a;
    int           b;
    int           c;
    int           d;
    int           e;
    bit           ended;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    ended = 1'b0;
    while (!$feof(file) && !ended) begin
      status = $fgets(line, file);
      if (status == 0) break;
      if (line.len() < 2 || line.getc(0) == "#") continue;
      status = $sscanf(line, "%s", key);
      if (key == "check") begin
        status = $sscanf(line, "%s %h", key, check_flags);
      end else if (key == "pkt") begin
        status = $sscanf(line, "%s %d %h %d", key, beats, flags, variants);
        if (status != 4 || beats < 1 || variants < 1 || variants > 2) fail($sformatf("bad line: %s", line));
        number = pkt_first.size();
        pkt_first.push_back(in_data.size());
        pkt_beats.push_back(beats);
        pkt_flags.push_back(flags);
        pkt_variants.push_back(variants);
        pkt_var_base.push_back(var_first.size());
        commands.push_back('{op: OP_SEND, a: number, b: 0, c: 0, d: 0, e: 0});
      end else if (key == "in") begin
        status = $sscanf(line, "%s %d %h %h %h", key, gap, user, keep, data);
        if (status != 5) fail($sformatf("bad line: %s", line));
        in_gap.push_back(gap);
        in_user.push_back(user);
        in_keep.push_back(keep);
        in_data.push_back(data);
      end else if (key == "out") begin
        status = $sscanf(line, "%s %d %h %h", key, beats, port, code);
        if (status != 4) fail($sformatf("bad line: %s", line));
        var_first.push_back(out_data.size());
        var_beats.push_back(beats);
        var_port.push_back(port);
        var_code.push_back(code);
      end else if (key == "ob") begin
        status = $sscanf(line, "%s %h %h", key, keep, data);
        if (status != 3) fail($sformatf("bad line: %s", line));
        out_keep.push_back(keep);
        out_data.push_back(data);
      end else if (key == "apbw") begin
        status = $sscanf(line, "%s %h %h %d", key, a, b, c);
        if (status != 4) fail($sformatf("bad line: %s", line));
        commands.push_back('{op: OP_APBW, a: a, b: b, c: c, d: 0, e: 0});
      end else if (key == "apbr") begin
        status = $sscanf(line, "%s %h %h %h %h %d", key, a, b, c, d, e);
        if (status != 6) fail($sformatf("bad line: %s", line));
        commands.push_back('{op: OP_APBR, a: a, b: b, c: c, d: d, e: e});
      end else if (key == "ready") begin
        status = $sscanf(line, "%s %d %h %d", key, a, b, c);
        if (status != 4) fail($sformatf("bad line: %s", line));
        commands.push_back('{op: OP_READY, a: a, b: b, c: c, d: 0, e: 0});
      end else if (key == "counters") begin
        commands.push_back('{op: OP_COUNTERS, a: 0, b: 0, c: 0, d: 0, e: 0});
      end else if (key == "wait_pkt") begin
        status = $sscanf(line, "%s %d", key, a);
        commands.push_back('{op: OP_WAIT_PKT, a: a, b: 0, c: 0, d: 0, e: 0});
      end else if (key == "wait_apb") begin
        commands.push_back('{op: OP_WAIT_APB, a: 0, b: 0, c: 0, d: 0, e: 0});
      end else if (key == "sync_apb") begin
        commands.push_back('{op: OP_SYNC_APB, a: 0, b: 0, c: 0, d: 0, e: 0});
      end else if (key == "drain") begin
        commands.push_back('{op: OP_DRAIN, a: 0, b: 0, c: 0, d: 0, e: 0});
      end else if (key == "idle") begin
        status = $sscanf(line, "%s %d", key, a);
        commands.push_back('{op: OP_IDLE, a: a, b: 0, c: 0, d: 0, e: 0});
      end else if (key == "rst" || key == "prst") begin
        status = $sscanf(line, "%s %d %d", key, a, b);
        if (status != 3) fail($sformatf("bad line: %s", line));
        commands.push_back('{op: (key == "rst") ? OP_RST : OP_PRST, a: a, b: b, c: 0, d: 0, e: 0});
      end else if (key == "end") begin
        commands.push_back('{op: OP_END, a: 0, b: 0, c: 0, d: 0, e: 0});
        ended = 1'b1;
      end else begin
        fail($sformatf("unknown line: %s", line));
      end
    end
    $fclose(file);
    if (!ended) fail($sformatf("%s has no end line", path));
  endtask

  // -------------------------------------------------------------------------
  // Expected output of an admitted packet
  // -------------------------------------------------------------------------
  function automatic int expected_beats(input int serial, input int variant);
    int slot;
    slot = serial % RING;
    if (admit_pass[slot]) return pkt_beats[admit_packet[slot]] - admit_first[slot];
    return var_beats[pkt_var_base[admit_packet[slot]] + variant];
  endfunction

  function automatic int variant_count(input int serial);
    int slot;
    slot = serial % RING;
    return admit_pass[slot] ? 1 : pkt_variants[admit_packet[slot]];
  endfunction

  // Admission spacing after a packet, from its first beat and the bytes received
  function automatic int spacing_of(input int serial);
    int           slot;
    int           packet;
    logic [255:0] head;
    int           received;
    int           growth;
    int           total;
    bit           fragment;
    int           beats_out;
    int           result;
    slot = serial % RING;
    packet = admit_packet[slot];
    head = in_data[pkt_first[packet] + admit_first[slot]];
    received = 32 * (admit_beats[slot] - 1) + $countones(in_keep[pkt_first[packet] + pkt_beats[packet] - 1]);
    growth = 0;
    if (head[7:4] == 4'd4 && head[3:0] == 4'd5) begin
      total = {head[23:16], head[31:24]};
      fragment = head[53] || {head[52:48], head[63:56]} != 13'd0 || (!head[54] && total > 1260);
      growth = fragment ? 28 : 20;
    end
    beats_out = (received + growth + 31) / 32;
    result = 3;
    if (admit_beats[slot] > result) result = admit_beats[slot];
    if (beats_out > result) result = beats_out;
    return result;
  endfunction

  // Mismatch text, empty when the beat matches
  function automatic string compare_beat(input int serial, input int variant, input int beat,
                                         input logic [255:0] data, input logic [31:0] keep,
                                         input logic last, input logic [7:0] user);
    int           slot;
    int           packet;
    int           total;
    int           index;
    logic [255:0] want_data;
    logic [31:0]  want_keep;
    int           want_port;
    int           want_code;
    logic [255:0] mask;
    slot = serial % RING;
    packet = admit_packet[slot];
    total = expected_beats(serial, variant);
    if (beat >= total) return $sformatf("beat %0d beyond the expected %0d", beat, total);
    if (admit_pass[slot]) begin
      index = pkt_first[packet] + admit_first[slot] + beat;
      want_data = in_data[index];
      want_keep = (beat == total - 1) ? in_keep[index] : 32'hFFFF_FFFF;
      want_port = int'(in_user[pkt_first[packet] + admit_first[slot]] & 8'h0F);
      want_code = 1;
    end else begin
      index = var_first[pkt_var_base[packet] + variant] + beat;
      want_data = out_data[index];
      want_keep = out_keep[index];
      want_port = var_port[pkt_var_base[packet] + variant];
      want_code = var_code[pkt_var_base[packet] + variant];
    end
    if (last !== (beat == total - 1)) return $sformatf("tlast %0b on beat %0d of %0d", last, beat, total);
    if (keep !== want_keep) return $sformatf("tkeep %h, expected %h on beat %0d", keep, want_keep, beat);
    for (int byte_index = 0; byte_index < 32; byte_index++) mask[8 * byte_index +: 8] = {8{want_keep[byte_index]}};
    if ((data & mask) !== (want_data & mask))
      return $sformatf("tdata on beat %0d: got %h expected %h", beat, data & mask, want_data & mask);
    if (user[3:0] !== want_port[3:0]) return $sformatf("port %0d, expected %0d", user[3:0], want_port);
    if (beat == total - 1 && !admit_pass[slot] && !$isunknown(user[7:4]) &&
        pkt_flags[packet][ALSO_CODE_BIT + int'(user[7:4])])
      want_code = int'(user[7:4]);
    if (user[7:4] !== ((beat == total - 1) ? want_code[3:0] : 4'd0))
      return $sformatf("code %0d on beat %0d, expected %0d", user[7:4], beat, (beat == total - 1) ? want_code : 0);
    return "";
  endfunction

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------
  real period_ns = 0.909;
  real high_ns = 0.4545;
  real low_ns = 0.4545;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    high_ns = $itor($rtoi(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Stream side, one process on clk
  // -------------------------------------------------------------------------
  always @(posedge clk) begin
    if (armed && !finished) begin
      cycle <= cycle + 1;

      // Reset behaviour
      if (in_reset && s_axis_tready) fail("s_axis_tready high while rst_n is asserted");
      if (in_reset && m_axis_tvalid) fail("m_axis_tvalid high while rst_n is asserted");

      // Source gaps inside the open packet
      if (ingress_open && !s_axis_tvalid) begin
        admit_idle[(admit_tail - 1) % RING] = admit_idle[(admit_tail - 1) % RING] + 1;
        if (admit_beats[(admit_tail - 1) % RING] < 4)
          admit_gap[(admit_tail - 1) % RING] = admit_gap[(admit_tail - 1) % RING] + 1;
      end

      // Ingress transfer
      if (s_axis_tvalid && s_axis_tready) begin
        ingress_beat();
        if (driver_beat == pkt_beats[driver_packet] - 1) begin
          driver_active = 1'b0;
        end else begin
          driver_beat = driver_beat + 1;
          driver_wait = in_gap[pkt_first[driver_packet] + driver_beat];
        end
      end

      // Egress
      egress_cycle();

      // Next ingress beat
      if (!driver_active && send_queue.size() != 0) begin
        driver_packet = send_queue.pop_front();
        driver_active = 1'b1;
        driver_beat = 0;
        driver_wait = in_gap[pkt_first[driver_packet]];
      end
      if (driver_active && driver_wait == 0) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= in_data[pkt_first[driver_packet] + driver_beat];
        s_axis_tkeep <= in_keep[pkt_first[driver_packet] + driver_beat];
        s_axis_tuser <= in_user[pkt_first[driver_packet] + driver_beat];
        s_axis_tlast <= (driver_beat == pkt_beats[driver_packet] - 1);
        if (driver_beat == 0 && !offer_cycle.exists(driver_packet)) begin
          offer_cycle[driver_packet] = cycle + 1;
          offered_count = driver_packet + 1;
        end
      end else begin
        // Drive noise while tvalid is low, so that a slice that reads the bus in a gap is caught
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= {8{noise()}};
        s_axis_tkeep <= noise();
        s_axis_tuser <= noise_state[7:0];
        s_axis_tlast <= noise_state[8];
        if (driver_active) driver_wait = driver_wait - 1;
      end

      // m_axis_tready pattern
      if (ready_left <= 0) begin
        ready_state = {ready_state[30:0], ready_state[31] ^ ready_state[21] ^ ready_state[1] ^ ready_state[0]};
        m_axis_tready <= (int'(ready_state[15:0]) % 100) < ready_percent;
        if ((int'(ready_state[15:0]) % 100) >= ready_percent) ready_all_high = 1'b0;
        ready_left = 1 + int'(ready_state[27:20]) % ready_hold;
      end
      ready_left = ready_left - 1;

      // Watchdogs
      if (cycle > RUN_LIMIT) fail("watchdog: run too long");
      if ((driver_active || admit_head != admit_tail || apb_busy) && cycle - last_progress > STALL_LIMIT)
        fail("watchdog: no transfer for too long");
    end
  end

  // -------------------------------------------------------------------------
  // Ingress monitor
  // -------------------------------------------------------------------------
  task automatic ingress_beat();
    int     serial;
    int     slot;
    int     previous_slot;
    int     spacing;
    int     distance;
    int     earliest;
    bit     exact;
    last_progress = cycle;
    if (!ingress_open) begin
      serial = admit_tail;
      slot = serial % RING;
      if (admit_tail - admit_head >= RING) fail("too many packets in flight");
      admit_packet[slot] = driver_packet;
      admit_first[slot] = driver_beat;
      admit_pass[slot] = first_after_release;
      admit_cycle[slot] = cycle;
      admit_beats[slot] = 0;
      admit_idle[slot] = 0;
      admit_gap[slot] = 0;
      admit_gap_ahead[slot] = 0;
      for (int ahead = admit_head; ahead < serial; ahead++)
        admit_gap_ahead[slot] = admit_gap_ahead[slot] + admit_gap[ahead % RING];
      admit_done[slot] = 1'b0;
      admit_valid_cycle[slot] = -1;
      if (driver_beat != 0 && !first_after_release) fail("packet started in mid-packet outside a reset");
      first_after_release = 1'b0;
      admit_tail = admit_tail + 1;
      ingress_open = 1'b1;

      // Admission spacing against the packet before
      if (have_previous) begin
        previous_slot = previous_serial % RING;
        spacing = spacing_of(previous_serial);
        distance = int'(cycle - admit_cycle[previous_slot]);
        if (distance < spacing)
          fail($sformatf("packet %0d admitted %0d cycles after packet %0d, spacing is %0d", driver_packet, distance,
                         admit_packet[previous_slot], spacing));
        exact = (check_flags & CHECK_SPACING) != 0 && ready_all_high && admit_idle[previous_slot] == 0 &&
                !admit_pass[slot] && offer_cycle.exists(driver_packet) && !trie_pending &&
                admit_cycle[previous_slot] >= trie_quiet_from;
        if (exact && !admit_pass[previous_slot]) begin
          if ((pkt_flags[admit_packet[previous_slot]] & FLAG_ICMP_ERROR) != 0) exact = 1'b0;
        end
        if (exact && (pkt_flags[driver_packet] & FLAG_ICMP_ERROR) != 0) exact = 1'b0;
        if (exact && offer_cycle[driver_packet] <= admit_cycle[previous_slot] + spacing && distance != spacing)
          fail($sformatf("packet %0d admitted %0d cycles after packet %0d, expected exactly %0d", driver_packet,
                         distance, admit_packet[previous_slot], spacing));
        if ((pkt_flags[driver_packet] & FLAG_MEASURED) != 0 && !admit_pass[previous_slot] &&
            (pkt_flags[admit_packet[previous_slot]] & FLAG_MEASURED) != 0) begin
          measure_span = measure_span + distance;
          measure_steps = measure_steps + 1;
        end
        if ((check_flags & CHECK_SPACING) != 0 && ready_all_high && admit_idle[previous_slot] == 0 &&
            !admit_pass[previous_slot] && offer_cycle.exists(driver_packet) && !trie_pending &&
            admit_cycle[previous_slot] >= trie_quiet_from &&
            (pkt_flags[admit_packet[previous_slot]] & FLAG_ICMP_TRANSLATED) != 0 &&
            offer_cycle[driver_packet] <= admit_cycle[previous_slot] + 2 * spacing && distance > 2 * spacing)
          fail($sformatf("packet %0d admitted %0d cycles after ICMP error packet %0d, beyond twice its spacing %0d",
                         driver_packet, distance, admit_packet[previous_slot], spacing));

        // Normal admission point: S cycles after the first beat, and not before the tlast beat has been taken
        earliest = int'(admit_last_cycle[previous_slot] - admit_cycle[previous_slot]) + 1;
        if (spacing > earliest) earliest = spacing;

        // An ICMP error holds the next admission for a further S cycles
        if ((check_flags & CHECK_SPACING) != 0 && !admit_pass[previous_slot] &&
            (pkt_flags[admit_packet[previous_slot]] & FLAG_ICMP_TRANSLATED) != 0 && distance < earliest + spacing)
          fail($sformatf("packet %0d admitted %0d cycles after ICMP error packet %0d, held for %0d", driver_packet,
                         distance, admit_packet[previous_slot], earliest + spacing));

        // Behind a packet with source gaps, admission follows at the normal point or as the packet is offered,
        // or S cycles after that point for an ICMP error, since admission waits for nothing else in a light
        // stream.
        if ((check_flags & CHECK_GAP_SPACING) != 0 && ready_all_high && admit_idle[previous_slot] != 0 &&
            !admit_pass[slot] && !admit_pass[previous_slot] && offer_cycle.exists(driver_packet) && !trie_pending &&
            admit_cycle[previous_slot] >= trie_quiet_from &&
            (pkt_flags[driver_packet] & FLAG_ICMP_ERROR) == 0) begin
          if ((pkt_flags[admit_packet[previous_slot]] & FLAG_ICMP_ERROR) == 0) begin
            if (offer_cycle[driver_packet] > admit_cycle[previous_slot] + earliest)
              earliest = int'(offer_cycle[driver_packet] - admit_cycle[previous_slot]);
            if (distance != earliest)
              fail($sformatf("packet %0d admitted %0d cycles after packet %0d with %0d gap cycles, expected %0d",
                             driver_packet, distance, admit_packet[previous_slot], admit_idle[previous_slot],
                             earliest));
          end else if ((pkt_flags[admit_packet[previous_slot]] & FLAG_ICMP_TRANSLATED) != 0) begin
            if (offer_cycle[driver_packet] <= admit_cycle[previous_slot] + earliest + spacing &&
                distance > earliest + spacing)
              fail($sformatf("packet %0d admitted %0d cycles after ICMP error packet %0d with gaps, held for %0d",
                             driver_packet, distance, admit_packet[previous_slot], earliest + spacing));
          end
        end
      end

      // Figures
      if ((pkt_flags[driver_packet] & FLAG_MEASURED) != 0 && !admit_pass[slot]) begin
        if (measure_first < 0) measure_first = cycle;
        measure_last = cycle;
        measure_count = measure_count + 1;
      end
    end else begin
      serial = admit_tail - 1;
      slot = serial % RING;
    end
    admit_beats[slot] = admit_beats[slot] + 1;
    if (s_axis_tlast) begin
      admit_done[slot] = 1'b1;
      admit_last_cycle[slot] = cycle;
      ingress_open = 1'b0;
      count_in = count_in + 1;
      have_previous = 1'b1;
      previous_serial = serial;
      if (admit_pass[slot] && admit_beats[slot] != pkt_beats[admit_packet[slot]] - admit_first[slot])
        fail("bench lost track of a packet's beats");
    end
  endtask

  // -------------------------------------------------------------------------
  // Egress monitor
  // -------------------------------------------------------------------------
  task automatic egress_cycle();
    int    serial;
    int    slot;
    int    latency;
    int    allowance;
    string first_error;
    string second_error;
    string note;
    if (m_axis_tvalid !== 1'b1) begin
      if (egress_hold && !in_reset) fail("m_axis_tvalid fell before its beat was taken");
      egress_hold = 1'b0;
      return;
    end
    if (egress_hold && (m_axis_tdata !== held_data || m_axis_tkeep !== held_keep || m_axis_tlast !== held_last ||
                        m_axis_tuser !== held_user))
      fail("egress beat changed before it was taken");
    if (admit_head == admit_tail) fail("output beat with no packet admitted");
    serial = admit_head;
    slot = serial % RING;
    if (!egress_seen) begin
      egress_seen = 1'b1;
      egress_alive = (variant_count(serial) > 1) ? 2'b11 : 2'b01;
      admit_valid_cycle[slot] = cycle;
    end
    if (m_axis_tready) begin
      egress_hold = 1'b0;
      last_progress = cycle;
      first_error = "";
      second_error = "";
      if (egress_alive[0]) begin
        first_error = compare_beat(serial, 0, egress_beat, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser);
        if (first_error != "") egress_alive[0] = 1'b0;
      end
      if (egress_alive[1]) begin
        second_error = compare_beat(serial, 1, egress_beat, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser);
        if (second_error != "") egress_alive[1] = 1'b0;
      end
      if (egress_alive == 2'b00) begin
        note = "";
        if (admit_pass[slot]) note = " (first after reset)";
        if (second_error != "") first_error = {first_error, "; other variant: ", second_error};
        fail($sformatf("packet %0d%s: %s", admit_packet[slot], note, first_error));
      end
      egress_beat = egress_beat + 1;
      if (m_axis_tlast) begin
        count_out = count_out + 1;
        count_code[m_axis_tuser[7:4]] = count_code[m_axis_tuser[7:4]] + 1;

        // Latency in clk edges, from the edge that takes the first beat in to the first edge with the first
        // beat out valid. Source gaps of the packet and of the packets still ahead of it extend the limit.
        latency = int'(admit_valid_cycle[slot] - admit_cycle[slot]);
        allowance = admit_gap[slot] + admit_gap_ahead[slot];
        if (!admit_done[slot]) fail("output packet ended before its input");
        if ((check_flags & CHECK_LATENCY) != 0 && ready_all_high && !admit_pass[slot] &&
            (pkt_flags[admit_packet[slot]] & FLAG_ICMP_ERROR) == 0) begin
          if (latency > LATENCY_LIMIT + allowance)
            fail($sformatf("packet %0d latency %0d cycles, limit %0d with %0d gap cycles", admit_packet[slot],
                           latency, LATENCY_LIMIT + allowance, allowance));
        end

        // A packet sent again with other bytes past tlast keeps the code of the one before
        if ((pkt_flags[admit_packet[slot]] & FLAG_SAME_CODE) != 0 && !admit_pass[slot] &&
            m_axis_tuser[7:4] != previous_code)
          fail($sformatf("packet %0d code %0d, the same packet before it got %0d", admit_packet[slot],
                         m_axis_tuser[7:4], previous_code));
        previous_code = m_axis_tuser[7:4];
        if ((pkt_flags[admit_packet[slot]] & FLAG_MEASURED) != 0 && latency > latency_max) latency_max = latency;
        admit_head = admit_head + 1;
        egress_beat = 0;
        egress_seen = 1'b0;
      end
    end else begin
      egress_hold = 1'b1;
      held_data = m_axis_tdata;
      held_keep = m_axis_tkeep;
      held_last = m_axis_tlast;
      held_user = m_axis_tuser;
    end
  endtask

  // -------------------------------------------------------------------------
  // Core reset
  // -------------------------------------------------------------------------
  task automatic core_reset(input int level, input int delay_ps);
    @(posedge clk);
    #(delay_ps * 1ps);
    if (level == 0) begin
      rst_n = 1'b0;
      in_reset = 1'b1;

      // Packets in the slice are lost; the cut ingress packet is finished after release
      admit_head = admit_tail;
      egress_beat = 0;
      egress_seen = 1'b0;
      egress_hold = 1'b0;
      ingress_open = 1'b0;
      first_after_release = 1'b1;
      have_previous = 1'b0;
      send_queue.delete();
      count_in = 0;
      count_out = 0;
      for (int code = 0; code < 16; code++) count_code[code] = 0;
      #10ps;
      if (s_axis_tready !== 1'b0) fail("s_axis_tready not cleared at once by rst_n");
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not cleared at once by rst_n");
    end else begin
      // Stream outputs held at 0, tdata has no reset value
      if (m_axis_tkeep !== 32'd0) fail($sformatf("m_axis_tkeep %h at rst_n release, expected 0", m_axis_tkeep));
      if (m_axis_tlast !== 1'b0) fail($sformatf("m_axis_tlast %b at rst_n release, expected 0", m_axis_tlast));
      if (m_axis_tuser !== 8'd0) fail($sformatf("m_axis_tuser %h at rst_n release, expected 0", m_axis_tuser));

      rst_n = 1'b1;
      in_reset = 1'b0;
      last_progress = cycle;
    end
  endtask

  task automatic apb_reset(input int level, input int delay_ps);
    @(posedge pclk);
    #(delay_ps * 1ps);
    if (level == 0) begin
      presetn = 1'b0;
      apb_in_reset = 1'b1;
      #10ps;
      if (apb_pready !== 1'b0) fail("apb_pready not cleared at once by presetn");
    end else begin
      presetn = 1'b1;
      apb_in_reset = 1'b0;
    end
  endtask

  // -------------------------------------------------------------------------
  // APB master
  // -------------------------------------------------------------------------
  function automatic longint counter_value(input int index);
    if (index == 0) return count_in;
    if (index == 1) return count_out;
    return count_code[index - 1];
  endfunction

  initial begin
    apb_op_t op;
    int      waited;
    bit      abandoned;
    logic [31:0] expected;
    forever begin
      @(posedge pclk);
      if (apb_in_reset && apb_pready !== 1'b0 && armed) fail("apb_pready high while presetn is asserted");
      if (presetn && apb_queue.size() != 0 && !finished) begin
        op = apb_queue.pop_front();
        apb_busy = 1'b1;
        if (op.address == TRIE_CMD_ADDRESS) trie_pending = 1'b1;
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= (op.kind == OP_APBW);
        apb_paddr <= op.address[15:0];
        apb_pwdata <= (op.kind == OP_APBW) ? op.data0 : 32'h0;
        @(posedge pclk);
        abandoned = !presetn;
        if (!abandoned) begin
          apb_penable <= 1'b1;
          apb_access = 1'b1;
          waited = 0;
          do begin
            @(posedge pclk);
            waited = waited + 1;
            if (waited > APB_TIMEOUT) fail($sformatf("APB access to %h never completed", op.address));
          end while (presetn && apb_pready !== 1'b1 && !finished);
          abandoned = !presetn;
        end
        if (!abandoned) begin
          if (op.err != 2 && apb_pslverr !== op.err[0])
            fail($sformatf("APB access (write %0d) to %h: pslverr %0b, expected %0d", op.kind == OP_APBW,
                           op.address, apb_pslverr, op.err));
          if (op.kind == OP_COUNTERS) begin
            expected = 32'(counter_value(op.data0));
            if (apb_pslverr !== 1'b0 || apb_prdata !== expected)
              fail($sformatf("counter at %h reads %0d, %0d counted at the ports", op.address, apb_prdata,
                             expected));
          end else if (op.kind == OP_APBR && apb_pslverr === 1'b0) begin
            if ((apb_prdata & op.mask) !== (op.data0 & op.mask) && (apb_prdata & op.mask) !== (op.data1 & op.mask))
              fail($sformatf("APB read %h gives %h, expected %h or %h under mask %h", op.address, apb_prdata,
                             op.data0, op.data1, op.mask));
          end
        end
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_access = 1'b0;
        apb_busy = 1'b0;
        if (trie_pending) begin
          trie_pending = 1'b0;
          trie_quiet_from = cycle + TRIE_MARGIN;
        end
        apb_done = apb_done + 1;
        last_progress = cycle;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------------
  initial begin
    command_t command;
    for (int code = 0; code < 16; code++) count_code[code] = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $error("no test");
      $finish;
    end
    read_case({"tests/cases/", test_name, ".txt"});

    // Power-on reset of both domains. The reset checks start two edges later, because a flop
    // behind a reset synchronizer that starts low sees no reset edge and clears only on its clock.
    #1.3ns;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    in_reset = 1'b1;
    apb_in_reset = 1'b1;
    armed = 1'b1;
    repeat (20) @(posedge clk);
    repeat (3) @(posedge pclk);
    apb_reset(1, 2000);
    core_reset(1, 300);

    foreach (commands[index]) begin
      if (finished) break;
      command = commands[index];
      case (command.op)
        OP_SEND: send_queue.push_back(command.a);
        OP_APBW: apb_queue.push_back('{kind: OP_APBW, address: command.a, data0: command.b, data1: command.b,
                                       mask: -1, err: command.c});
        OP_APBR: apb_queue.push_back('{kind: OP_APBR, address: command.a, data0: command.b, data1: command.c,
                                       mask: command.d, err: command.e});
        OP_COUNTERS: begin
          for (int counter = 0; counter < 17; counter++)
            apb_queue.push_back('{kind: OP_COUNTERS, address: 'h40 + 4 * counter, data0: counter, data1: 0,
                                  mask: -1, err: 0});
        end
        OP_WAIT_PKT: while (offered_count <= command.a && !finished) @(posedge clk);
        OP_WAIT_APB: while ((apb_queue.size() != 0 || (apb_busy && !apb_access)) && !finished) @(posedge clk);
        OP_SYNC_APB: while ((apb_queue.size() != 0 || apb_busy) && !finished) @(posedge clk);
        OP_DRAIN: begin
          while ((send_queue.size() != 0 || driver_active || admit_head != admit_tail || ingress_open ||
                  apb_queue.size() != 0 || apb_busy) && !finished)
            @(posedge clk);
        end
        OP_IDLE: repeat (command.a) @(posedge clk);
        OP_RST: core_reset(command.a, command.b);
        OP_PRST: apb_reset(command.a, command.b);
        OP_READY: begin
          ready_percent = command.a;
          ready_state = command.b | 1;
          ready_hold = (command.c < 1) ? 1 : command.c;
          ready_left = 0;
        end
        OP_END: begin
          finish_run();
        end
        default: fail("unknown command");
      endcase
    end
    if (!finished) fail("case ended without its end line");
  end

  // -------------------------------------------------------------------------
  // End of run
  // -------------------------------------------------------------------------
  task automatic finish_run();
    real average;
    while ((send_queue.size() != 0 || driver_active || admit_head != admit_tail || apb_queue.size() != 0 ||
            apb_busy) && !finished)
      @(posedge clk);
    repeat (50) @(posedge clk);
    if (finished) return;
    if (m_axis_tvalid) fail("output beat after every packet has left");
    if ((check_flags & CHECK_WORKLOAD) != 0) begin
      if (measure_count < 100) fail("too few packets measured");
      average = $itor(measure_last - measure_first) / $itor(measure_count - 1);
      $display("FIGURE cycles_per_packet %0.2f", average);
      $display("FIGURE latency_max %0d", latency_max);
      if (average > 3.0) fail($sformatf("sustained rate %0.2f cycles per packet, limit 3.00", average));
    end
    if ((check_flags & CHECK_ICMP_RATE) != 0) begin
      if (measure_steps < 8) fail("too few ICMP errors measured");
      $display("FIGURE icmp_error_cycles_per_packet %0.2f", $itor(measure_span) / $itor(measure_steps));
    end
    $display("packets in %0d, out %0d, APB accesses %0d, cycles %0d", count_in, count_out, apb_done, cycle);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
