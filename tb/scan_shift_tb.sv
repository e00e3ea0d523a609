// ===========================================================================
// scan_shift_tb.sv : scan shift bench of the xlat_slice netlist
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  PATTERN_MAX = 65536;
  localparam real HALF_PERIOD = 5.0;

  // -------------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [7:0]   m_axis_tuser;
  logic         m_axis_tvalid;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // Shift mode with resets released and functional inputs idle
  xlat_slice dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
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
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (16'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at 10 ns and in phase
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) pclk = ~pclk;

  // -------------------------------------------------------------------------
  // SRAM enables
  // -------------------------------------------------------------------------
  // The enable pin list is written by scripts/scan_shift.py from the netlist
  // under test. test_mode must hold every one of them low through the shift.
  `include "macro_enables.svh"

  int enable_faults = 0;

  always @(negedge clk) begin
    if (macro_enables !== '0) begin
      if (enable_faults == 0) begin
        $display("SHIFT ENABLE %0t ps enables %b", $realtime, macro_enables);
      end
      enable_faults++;
    end
  end

  // -------------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------------
  // scan_in changes and scan_out is sampled at the falling edge, so line n of
  // the sample file holds scan_out after n + 1 rising edges.
  logic [7:0] pattern [PATTERN_MAX];
  string      pattern_path;
  string      sample_path;
  int         cycles;
  int         samples;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_path) || !$value$plusargs("samples=%s", sample_path)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +pattern, +samples and +cycles are required");
    end
    if (cycles >= PATTERN_MAX) begin
      $fatal(1, "scan_shift_tb: %0d cycles, at most %0d", cycles, PATTERN_MAX - 1);
    end
    $readmemb(pattern_path, pattern, 0, cycles);
    samples = $fopen(sample_path, "w");
    if (samples == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", sample_path);
    end

    scan_in = pattern[0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      $fwrite(samples, "%b\n", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 1000 == 0) begin
        $display("scan_shift_tb: %0d cycles", cycle);
      end
    end
    $fclose(samples);
    $display("SHIFT DONE %0d cycles, %0d enable faults", cycles, enable_faults);
    $finish;
  end

endmodule
