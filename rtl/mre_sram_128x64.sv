// ============================================================================
// mre_sram_128x64.sv  Line buffer SRAM wrapper, 128 x 64
// ============================================================================

module mre_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic sram_clk;

  // The macro draws its clock pin energy on every edge, enabled or not, so
  // its clock runs only in cycles that access it
  mre_clk_gate u_clk_gate (
    .clk     (clk),
    .enable  (ce),
    .scan_en (scan_en),
    .gclk    (sram_clk)
  );

  fakeram7_128x64 u_mem (
    .clk     (sram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
