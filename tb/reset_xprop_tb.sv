// ===========================================================================
// reset_xprop_tb.sv : four-state reset bench of the xlat_slice netlist
// ===========================================================================

`timescale 1ns / 1ps

module reset_xprop_tb;

  localparam int RESET_CLK_CYCLES  = 48;
  localparam int RESET_PCLK_CYCLES = 5;
  localparam int SETTLE_CLK        = 4;
  localparam int SETTLE_PCLK       = 3;
  localparam int WATCH_PCLK        = 8;
  localparam int APB_TIMEOUT       = 64;
  localparam int ID_VALUE          = 32'h584C4154;

  // -------------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [7:0]   m_axis_tuser;
  logic         m_axis_tvalid;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  // Functional mode, every input idle
  xlat_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (256'd0),
    .s_axis_tkeep  (32'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (8'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // clk at 909 ps, pclk at 10 ns
  always begin
    #0.455 clk = 1'b1;
    #0.454 clk = 1'b0;
  end

  always #5 pclk = ~pclk;

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
  localparam int PHASE_RESET   = 0;
  localparam int PHASE_RELEASE = 1;
  localparam int PHASE_IDLE    = 2;
  localparam int PHASE_READ    = 3;

  localparam int TREADY  = 0;
  localparam int TVALID  = 1;
  localparam int TLAST   = 2;
  localparam int TKEEP   = 3;
  localparam int TUSER   = 4;
  localparam int PREADY  = 5;
  localparam int PSLVERR = 6;
  localparam int PRDATA  = 7;
  localparam int ID_READ = 8;

  function automatic string phase_name(input int index);
    case (index)
      PHASE_RESET:   return "reset";
      PHASE_RELEASE: return "release";
      PHASE_IDLE:    return "idle";
      default:       return "read";
    endcase
  endfunction

  function automatic string output_name(input int index);
    case (index)
      TREADY:  return "s_axis_tready";
      TVALID:  return "m_axis_tvalid";
      TLAST:   return "m_axis_tlast";
      TKEEP:   return "m_axis_tkeep";
      TUSER:   return "m_axis_tuser";
      PREADY:  return "apb_pready";
      PSLVERR: return "apb_pslverr";
      PRDATA:  return "apb_prdata";
      default: return "ID read";
    endcase
  endfunction

  // Each output is reported once per phase, at its first failure
  int failures = 0;
  int phase = PHASE_RESET;
  bit reported [4][9];

  function automatic int unknown_bits(input logic [255:0] value, input int width);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      count += (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1);
    end
    return count;
  endfunction

  task automatic fail(input int index, input string reason);
    if (!reported[phase][index]) begin
      reported[phase][index] = 1'b1;
      failures++;
      $display("XPROP FAIL %0t ps phase %s: %s %s", $realtime, phase_name(phase), output_name(index), reason);
    end
  endtask

  task automatic expect_known(input int index, input logic [255:0] value, input int width);
    int count;
    count = unknown_bits(value, width);
    if (count != 0) begin
      fail(index, $sformatf("has %0d of %0d bits unknown", count, width));
    end
  endtask

  task automatic expect_zero(input int index, input logic value);
    if (value !== 1'b0) begin
      fail(index, $sformatf("is %b, 0 is required", value));
    end
  endtask

  logic core_in_reset = 1'b1;
  logic apb_in_reset  = 1'b1;
  logic core_watch    = 1'b0;
  logic apb_watch     = 1'b0;

  // The asynchronous clears act before the first clock edge
  initial begin
    #0.1;
    expect_zero(TREADY, s_axis_tready);
    expect_zero(TVALID, m_axis_tvalid);
    expect_zero(PREADY, apb_pready);
  end

  always @(negedge clk) begin
    if (core_in_reset) begin
      expect_zero(TREADY, s_axis_tready);
      expect_zero(TVALID, m_axis_tvalid);
    end
    if (core_watch) begin
      expect_known(TREADY, s_axis_tready, 1);
      expect_known(TVALID, m_axis_tvalid, 1);
      expect_known(TLAST, m_axis_tlast, 1);
      expect_known(TKEEP, m_axis_tkeep, 32);
      expect_known(TUSER, m_axis_tuser, 8);
    end
  end

  always @(negedge pclk) begin
    if (apb_in_reset) begin
      expect_zero(PREADY, apb_pready);
    end
    if (apb_watch) begin
      expect_known(PREADY, apb_pready, 1);
      expect_known(PSLVERR, apb_pslverr, 1);
    end
  end

  // -------------------------------------------------------------------------
  // Outputs left unknown, reported only
  // -------------------------------------------------------------------------
  task automatic note_unknown(input string name, input logic [255:0] value, input int width);
    $display("XPROP NOTE phase %s: %s %0d of %0d bits unknown", phase_name(phase), name,
             unknown_bits(value, width), width);
  endtask

  task automatic note_outputs();
    note_unknown("s_axis_tready", s_axis_tready, 1);
    note_unknown("m_axis_tvalid", m_axis_tvalid, 1);
    note_unknown("m_axis_tlast", m_axis_tlast, 1);
    note_unknown("m_axis_tkeep", m_axis_tkeep, 32);
    note_unknown("m_axis_tuser", m_axis_tuser, 8);
    note_unknown("m_axis_tdata", m_axis_tdata, 256);
    note_unknown("apb_pready", apb_pready, 1);
    note_unknown("apb_pslverr", apb_pslverr, 1);
    note_unknown("apb_prdata", apb_prdata, 32);
    note_unknown("scan_out", scan_out, 8);
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  logic        read_ready;
  logic [31:0] read_data;
  logic        read_error;
  int          waited;
  bit          rst_n_unknown;

  initial begin
    // The bad-input run leaves rst_n unknown instead of asserted
    rst_n_unknown = $test$plusargs("rst_n_unknown");
    if (rst_n_unknown) begin
      rst_n = 1'bx;
    end

    // Both resets together. Each is released, and its checks start, 100 ps
    // after a falling edge of its clock so that no step races the checks
    // made at that edge. Checks start once the two synchronizer stages have
    // passed the release and the handshake registers behind them have been
    // clocked.
    fork
      begin
        repeat (RESET_CLK_CYCLES) @(negedge clk);
        note_outputs();
        #0.1;
        rst_n = 1'b1;
        core_in_reset = 1'b0;
        phase = PHASE_RELEASE;
        repeat (SETTLE_CLK) @(negedge clk);
        #0.1;
        core_watch = 1'b1;
      end
      begin
        repeat (RESET_PCLK_CYCLES) @(negedge pclk);
        #0.1;
        presetn = 1'b1;
        apb_in_reset = 1'b0;
        phase = PHASE_RELEASE;
        repeat (SETTLE_PCLK) @(negedge pclk);
        #0.1;
        apb_watch = 1'b1;
      end
    join

    phase = PHASE_IDLE;
    repeat (WATCH_PCLK) @(negedge pclk);
    note_outputs();
    #0.1;

    // One read of ID
    phase = PHASE_READ;
    apb_paddr = 16'h0000;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    read_ready = apb_pready;
    read_data = apb_prdata;
    read_error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    if (read_ready !== 1'b1) begin
      fail(PREADY, $sformatf("not seen within %0d pclk cycles", APB_TIMEOUT));
    end
    expect_known(PRDATA, read_data, 32);
    expect_known(PSLVERR, read_error, 1);
    if (read_error !== 1'b0 || read_data !== ID_VALUE) begin
      fail(ID_READ, $sformatf("gave %h with pslverr %b, %h without error is required", read_data, read_error,
                                ID_VALUE));
    end
    $display("XPROP READ ID %h pslverr %b after %0d pclk cycles", read_data, read_error, waited);

    repeat (4) @(negedge pclk);
    note_outputs();
    $display("XPROP DONE failures %0d", failures);
    $finish;
  end

endmodule
