// ============================================================================
// mre_reset_sync.sv  Reset synchronizer with test bypass
// ============================================================================

module mre_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst,
  output logic rst_sync
);

  logic first_stage;
  logic second_stage;

  // active high from the first stage on
  always_ff @(posedge clk) begin
    first_stage  <= ~rst_n_async;
    second_stage <= first_stage;
  end

  // test bypass
  assign rst      = test_mode ? ~rst_n_async : second_stage;
  assign rst_sync = second_stage;

endmodule
