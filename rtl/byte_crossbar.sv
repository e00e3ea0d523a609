// ===========================================================================
// byte_crossbar.sv : two-stage byte funnel shifter for realignment
// ===========================================================================

module byte_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,

  input  logic [4:0]   rotate,
  input  logic [255:0] low,
  input  logic [255:0] high,
  output logic [255:0] shifted
);

  // Output byte b is byte b + rotate of {high, low}. The shift is split
  // into a 4-byte step and a 1-byte step, one per stage, and each select
  // is registered once per group of output bytes so that no select net
  // spans the whole word.
  localparam int COARSE_GROUPS = 9;
  localparam int FINE_GROUPS   = 8;

  // -------------------------------------------------------------------------
  // Select copies for the first stage
  // -------------------------------------------------------------------------

  // Each copy is a keep_reg, so that synthesis does not merge the copies
  // back into one. The copies clear on reset, so that the copies of a
  // select agree from reset on.
  logic [2:0] coarse_select [COARSE_GROUPS];
  logic [1:0] fine_issue    [FINE_GROUPS];

  for (genvar g = 0; g < COARSE_GROUPS; g++) begin : g_coarse_copy
    keep_reg #(.WIDTH(3), .RESET(1'b1)) u_copy (
      .clk   (clk),
      .rst_n (rst_n),
      .en    (advance),
      .d     (rotate[4:2]),
      .q     (coarse_select[g])
    );
  end

  for (genvar g = 0; g < FINE_GROUPS; g++) begin : g_fine_issue
    keep_reg #(.WIDTH(2), .RESET(1'b1)) u_copy (
      .clk   (clk),
      .rst_n (rst_n),
      .en    (advance),
      .d     (rotate[1:0]),
      .q     (fine_issue[g])
    );
  end

  // -------------------------------------------------------------------------
  // Stage 1: 4-byte steps, 35 bytes kept
  // -------------------------------------------------------------------------

  logic [511:0] joined;
  logic [279:0] coarse;

  assign joined = {high, low};

  // Each output byte is an AND-OR of its eight candidate bytes under a
  // one-hot decode of its group's select, not a priority chain. The
  // candidates of one output byte lie in up to five macros along the south
  // edge; as a chain of if statements, synthesis strung the mux through
  // every candidate in turn, so the read data of a window macro
  // crossed the die through seven gates and seventeen wire buffers before
  // the coarse stage (run 15, worst setup path, -164.8 ps at SS). An AND-OR
  // lets the OR tree be placed by the register.
  logic [7:0] coarse_hot [COARSE_GROUPS];

  for (genvar g = 0; g < COARSE_GROUPS; g++) begin : g_coarse_hot
    always_comb begin
      for (int s = 0; s < 8; s++) begin
        coarse_hot[g][s] = (coarse_select[g] == 3'(s));
      end
    end
  end

  // The OR of each output bit is one reduction over its candidates, which
  // synthesis builds as a balanced tree.
  for (genvar i = 0; i < 35; i++) begin : g_coarse
    for (genvar k = 0; k < 8; k++) begin : g_bit
      logic [7:0] candidate;
      always_comb begin
        for (int s = 0; s < 8; s++) begin
          candidate[s] = ((4 * s + i) < 64) ? coarse_hot[i / 4][s] & joined[8*((4*s+i) % 64) + k] : 1'b0;
        end
      end
      assign coarse[8*i + k] = |candidate;
    end
  end

  logic [279:0] coarse_stage;
  logic [1:0] fine_select [FINE_GROUPS];

  always_ff @(posedge clk) begin
    if (advance) begin
      coarse_stage <= coarse;
    end
  end

  for (genvar g = 0; g < FINE_GROUPS; g++) begin : g_fine_copy
    keep_reg #(.WIDTH(2), .RESET(1'b1)) u_copy (
      .clk   (clk),
      .rst_n (rst_n),
      .en    (advance),
      .d     (fine_issue[g]),
      .q     (fine_select[g])
    );
  end

  // -------------------------------------------------------------------------
  // Stage 2: 1-byte steps
  // -------------------------------------------------------------------------

  for (genvar b = 0; b < 32; b++) begin : g_fine
    always_comb begin
      case (fine_select[b / 4])
        2'd0:    shifted[8*b +: 8] = coarse_stage[8*b +: 8];
        2'd1:    shifted[8*b +: 8] = coarse_stage[8*(b+1) +: 8];
        2'd2:    shifted[8*b +: 8] = coarse_stage[8*(b+2) +: 8];
        default: shifted[8*b +: 8] = coarse_stage[8*(b+3) +: 8];
      endcase
    end
  end

endmodule
