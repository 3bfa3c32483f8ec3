// ============================================================================
// regress_retimed.sv  Retimed regression behind the common ports
// ============================================================================

module regress_retimed
  import mre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   adv,
  input  logic                   win_valid,
  input  logic [7:0]             win_beat,
  input  logic                   win_row_odd,
  input  logic [1:0]             win_phase,
  input  logic [6:0][3:0][13:0]  win_sample,
  output logic [1:0][14:0]       ctr_d,
  output logic [1:0][14:0]       ctr_h,
  output logic [ENTRY_WIDTH-1:0] ctr_entry0,
  output logic [3:0]             div_load,
  output logic [ENTRY_WIDTH-1:0] div_entry,
  output logic [1:0][30:0]       div_dividend,
  output logic [1:0]             div_negative,
  output logic [1:0][28:0]       div_divisor,
  output logic [1:0]             div_high_greater,
  output logic [1:0]             div_high_equal,
  output logic [1:0]             div_low_at_least,
  output logic [1:0][25:0]       div_sum_h,
  output logic [1:0][25:0]       div_sum_d
);

  // The control unit registers this decode a cycle early. The ctrl proof
  // shows that its flops equal these XORs.
  mre_regress u_regress (
    .win_blue (win_row_odd ^ win_phase[1]),
    .win_pick ({25{win_row_odd ^ win_phase[1] ^ win_phase[0]}}),
    .*
  );

endmodule
