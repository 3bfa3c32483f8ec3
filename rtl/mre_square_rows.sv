// ============================================================================
// mre_square_rows.sv  Partial product rows of a signed square
// ============================================================================

module mre_square_rows #(
  parameter int WIDTH     = 12,
  parameter int SUM_WIDTH = 23
) (
  input  logic                            negative,
  input  logic [WIDTH-2:0]                magnitude,
  output logic [WIDTH-1:0][SUM_WIDTH-1:0] rows
);

  // The caller gives a negative value as its ones' complement u, which
  // squares as u^2 + 2u + 1

  // u^2, with u[i] u[i-1] and u[i] folded into two bits of row i
  assign rows[0] = SUM_WIDTH'(magnitude[0]);

  for (genvar row = 1; row < WIDTH - 1; row++) begin : g_row
    logic [row:0] bits;
    if (row == 1) begin : g_short
      assign bits = {magnitude[1] & magnitude[0], magnitude[1] & ~magnitude[0]};
    end else begin : g_long
      assign bits = {magnitude[row] & magnitude[row-1], magnitude[row] & ~magnitude[row-1], magnitude[row-2:0] & {(row-1){magnitude[row]}}};
    end
    assign rows[row] = SUM_WIDTH'(bits) << (row + 1);
  end

  // 2u + 1 for a negative value
  assign rows[WIDTH-1] = negative ? SUM_WIDTH'({magnitude, 1'b1}) : '0;

endmodule
