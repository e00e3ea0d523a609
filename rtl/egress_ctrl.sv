// ===========================================================================
// egress_ctrl.sv : egress register, skid entry and packet counting
// ===========================================================================

module egress_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push,
  input  logic [255:0] push_data,
  input  logic [31:0]  push_keep,
  input  logic         push_last,
  input  logic [7:0]   push_user,
  output logic         push_ready,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic         packet_out,
  output logic [3:0]   packet_out_code
);

  // -------------------------------------------------------------------------
  // Output register and skid entry
  // -------------------------------------------------------------------------

  // push_ready is a register, so a beat can arrive in the cycle after the
  // output stalls; the skid entry takes it.
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;
  logic [7:0]   skid_user;
  logic         taken;
  logic         output_free;

  assign taken       = m_axis_tvalid & m_axis_tready;
  assign output_free = ~m_axis_tvalid | m_axis_tready;

  // Data bytes have no defined value while tvalid is low. The byte enables,
  // tlast and tuser are cleared by the core reset, so that no control output
  // is unknown after reset.
  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
      end else if (push) begin
        m_axis_tdata <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end else if (output_free) begin
      if (skid_valid) begin
        m_axis_tkeep <= skid_keep;
        m_axis_tlast <= skid_last;
        m_axis_tuser <= skid_user;
      end else if (push) begin
        m_axis_tkeep <= push_keep;
        m_axis_tlast <= push_last;
        m_axis_tuser <= push_user;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= skid_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (!output_free || skid_valid)) begin
      skid_data <= push_data;
      skid_keep <= push_keep;
      skid_last <= push_last;
      skid_user <= push_user;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      push_ready <= 1'b0;
    end else begin
      if (output_free) begin
        skid_valid <= skid_valid & push;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
      push_ready <= ~(output_free ? (skid_valid & push) : (skid_valid | push));
    end
  end

  // -------------------------------------------------------------------------
  // Packet counting
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_out      <= 1'b0;
      packet_out_code <= 4'd0;
    end else begin
      packet_out      <= taken & m_axis_tlast;
      packet_out_code <= m_axis_tuser[7:4];
    end
  end

endmodule
