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
//
// With RESET set, the copy clears on the synchronous active-low reset, so
// that all copies of a group hold the same value from reset on and never
// disagree with each other. Without it, rst_n is not used.
(* keep_hierarchy *)
module keep_reg #(
  parameter int WIDTH  = 1,
  parameter bit ENABLE = 1'b1,
  parameter bit RESET  = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic load;

  // en is not used without ENABLE: the copy loads on every edge of its clock
  assign load = ENABLE ? en : 1'b1;

  if (RESET) begin : g_reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        q <= '0;
      end else if (load) begin
        q <= d;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (load) begin
        q <= d;
      end
    end
  end

endmodule
