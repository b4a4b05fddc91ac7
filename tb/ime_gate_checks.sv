// ============================================================================
//  ime_gate_checks.sv    Clock gate enables against their banks' loads
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
//  Check of one gate or one generate loop of gates
// ============================================================================

// Bit i of load is the load condition of bank i as written before gating, and
// bit i of enable is the enable pin of its gate. Values are taken at the
// rising edge, which is when the gate's latch has closed on its enable. A
// generate loop of gates takes one check, with GATES bits in loop order.
module ime_gate_check #(
  parameter int GATES = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic [GATES-1:0] load,
  input logic [GATES-1:0] enable
);

  for (genvar i = 0; i < GATES; i++) begin : g_gate
    always @(posedge clk) begin
      if (rst_n === 1'b1 && scan_en === 1'b0 && load[i] === 1'b1 && enable[i] !== 1'b1) begin
        $error("gate check %m: enable %b in a cycle in which the bank loads", enable[i]);
      end
    end
  end

endmodule

// ============================================================================
//  Gates
// ============================================================================

// Output unit, block hold register
bind ime_output ime_gate_check u_hold_gate_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .load    (block_valid && block_ready),
  .enable  (u_hold_gate.enable)
);
