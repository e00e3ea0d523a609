// ===========================================================================
// keep_reg.sv : register that synthesis keeps apart from its equals
// ===========================================================================

// Copies of one register, each placed near the logic that it drives, are
// instances of this module. Synthesis merges registers that load the same
// value, and the SystemVerilog front end drops a keep attribute on an
// always_ff block, so the copies would fold back into one flop with a
// buffer tree behind it. The hierarchy of this module is kept through
// technology mapping, which keeps each copy; the flow flattens the mapped
// netlist afterwards.
(* keep_hierarchy *)
module keep_reg #(
  parameter int WIDTH  = 1,
  parameter bit ENABLE = 1'b1
) (
  input  logic             clk,
  input  logic             en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (ENABLE) begin : g_enable
    always_ff @(posedge clk) begin
      if (en) begin
        q <= d;
      end
    end
  end else begin : g_free
    // en is not used: the copy loads on every edge of its clock
    always_ff @(posedge clk) begin
      q <= d;
    end
  end

endmodule
