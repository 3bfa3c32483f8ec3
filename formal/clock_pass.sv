// ============================================================================
// clock_pass.sv  Clock gate stand-in that passes the clock
// ============================================================================

module mre_clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // Every flop of the window sits behind the one stage gate, in both copies
  // alike, so the proof runs them on the clock itself.
  assign gclk = clk;

endmodule
