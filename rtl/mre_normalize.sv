// ============================================================================
// mre_normalize.sv  Divisor normalization and saturation compare
// ============================================================================

module mre_normalize (
  input  logic [29:0] magnitude,
  input  logic [29:0] divisor,
  output logic [30:0] dividend,
  output logic [28:0] divisor_normal,
  output logic        high_greater,
  output logic        high_equal,
  output logic        low_at_least
);

  // ==========================================================================
  // Normalization
  // ==========================================================================

  // The divisor is never zero, so after shifts of 16, 8, 4, 2 and 1 its
  // leading one is at bit 29. The dividend takes the same shift, and drops
  // set bits only when |N| >= 2D.
  logic [5:0][29:0] divisor_stage;
  logic [5:0][30:0] dividend_stage;
  logic [4:0]       shift;

  assign divisor_stage[0]  = divisor;
  assign dividend_stage[0] = {1'b0, magnitude};

  for (genvar level = 0; level < 5; level++) begin : g_level
    localparam int SPAN = 16 >> level;

    assign shift[level]            = divisor_stage[level][29 -: SPAN] == '0;
    assign divisor_stage[level+1]  = shift[level] ? divisor_stage[level] << SPAN : divisor_stage[level];
    assign dividend_stage[level+1] = shift[level] ? dividend_stage[level] << SPAN : dividend_stage[level];
  end

  assign dividend       = dividend_stage[5];
  assign divisor_normal = divisor_stage[5][28:0];

  // ==========================================================================
  // Saturation compare
  // ==========================================================================

  // |N| against 2D in two halves, which the divider combines behind its
  // operand register, so that no 31-bit carry chain forms here
  logic [30:0] twice;
  logic [30:0] value;

  assign value = {1'b0, magnitude};
  assign twice = {divisor, 1'b0};

  assign high_greater = value[30:16] > twice[30:16];
  assign high_equal   = value[30:16] == twice[30:16];
  assign low_at_least = value[15:0] >= twice[15:0];

endmodule
