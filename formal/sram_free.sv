// ============================================================================
// sram_free.sv  Line buffer SRAM wrapper with free read data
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

  // A wire, because read_slang ties an undriven variable to x. The .sby
  // script drives it from $anyseq.
  wire [63:0] free_data;

  logic unused_pins;

  assign unused_pins = ^{clk, scan_en, ce, we, addr, wdata};
  assign rdata       = free_data;

endmodule
