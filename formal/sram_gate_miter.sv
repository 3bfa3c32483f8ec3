// ============================================================================
// sram_gate_miter.sv  Gated SRAM wrapper against release 1.1
// ============================================================================

module sram_gate_miter #(
  parameter int WORDS = 128
) (
  input  logic                     clk,
  input  logic                     initial_step,
  input  logic                     scan_en,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [63:0]              wdata
);

  // A wire, because read_slang ties an undriven variable to x. The .sby
  // script drives it from $anyconst.
  (* anyconst *) wire [$clog2(WORDS)-1:0] watch_address;

  logic [63:0] release_rdata;
  logic [63:0] gated_rdata;
  logic [63:0] release_word;
  logic [63:0] gated_word;
  logic        watch_read;

  // Wrapper pair
  if (WORDS == 128) begin : pair
    mre_sram_128x64_v1_1 u_release (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (release_rdata)
    );

    mre_sram_128x64 u_gated (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (gated_rdata)
    );
  end else begin : pair
    mre_sram_256x64_v1_1 u_release (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (release_rdata)
    );

    mre_sram_256x64 u_gated (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (gated_rdata)
    );
  end

  // Watched word
  // One word at a free address, fixed for the whole trace, stands for the
  // array. It must match in both copies, and the read data must match while
  // the release copy's last read was of that word. The proof holds for every
  // watch_address, so it holds for the address of every read. Induction over
  // the whole array did not finish in five minutes at 128 words.
  assign release_word = pair.u_release.u_mem.memory[watch_address];
  assign gated_word   = pair.u_gated.u_mem.memory[watch_address];

  always_ff @(posedge clk) begin
    if (ce && !we) begin
      watch_read <= addr == watch_address;
    end
  end

  // Start state
  // Both copies start with the same word and read data. The clock gate
  // latch, the other words and the clock samples start free. initial_step
  // is high in the first step only (fminit in the .sby file).
  always_comb begin
    if (initial_step) begin
      assume (release_word == gated_word);
      assume (release_rdata == gated_rdata);
      assume (watch_read);
    end
  end

  // Equivalence
  always_comb begin
    assert (release_word == gated_word);
  end

  always_comb begin
    if (watch_read) begin
      assert (release_rdata == gated_rdata);
    end
  end

endmodule
