// ============================================================================
// mre_linebuf.sv  Six line buffer SRAMs and their access schedule
// ============================================================================

module mre_linebuf (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             adv,

  // read setup, one beat ahead of the read
  input  logic             stage1_line,
  input  logic [7:0]       stage1_beat,

  // write setup, one beat ahead of the write
  input  logic             stage5_write,
  input  logic [7:0]       stage5_beat,
  input  logic [2:0]       stage5_slot,

  // element parity, one beat ahead of the beat taking the read data
  input  logic             stage3_odd,

  // word of the incoming row
  input  logic [63:0]      write_word,

  // element of the current beat, slot order
  output logic [5:0][31:0] slot_element
);

  // ------------------------------------------------------------ schedule

  logic       read_next;
  logic       write_next;
  logic [5:0] slot_next;
  logic       access_read;
  logic       access_write;
  logic       read_pending;

  // Reads fall on even beats at stage 2 and writes on odd beats at stage 6,
  // so every advance carries at most one access
  assign read_next  = stage1_line & !stage1_beat[0];
  assign write_next = stage5_write & stage5_beat[0];

  always_comb begin
    slot_next = 6'd0;
    slot_next[stage5_slot] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_read  <= 1'b0;
      access_write <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (adv) begin
        access_read  <= read_next;
        access_write <= write_next;
      end
      read_pending <= adv & access_read & !scan_en;
    end
  end

  // address, slot and write data, registered before the fanout
  logic        stage_clk;
  logic        word_clk;
  logic [6:0]  access_address;
  logic [5:0]  access_slot;
  logic [63:0] write_data;

  mre_clk_gate u_stage_gate (
    .clk     (clk),
    .enable  (adv),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    access_address <= read_next ? stage1_beat[7:1] : stage5_beat[7:1];
    access_slot    <= slot_next;
  end

  // element parity of the beat taking the read data
  logic word_odd;

  always_ff @(posedge stage_clk) begin
    word_odd <= stage3_odd;
  end

  mre_clk_gate u_word_gate (
    .clk     (clk),
    .enable  (adv & word_odd),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_data <= write_word;
  end

  // ---------------------------------------------------------------- SRAMs

  logic [5:0]       ram_ce;
  logic [5:0][63:0] ram_rdata;

  // The chip enables stay low in scan shift
  assign ram_ce = {6{adv & !scan_en}} & ({6{access_read}} | ({6{access_write}} & access_slot));

  mre_sram_128x64 u_lb0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[0]),
    .we      (access_write),
    .addr    (access_address),
    .wdata   (write_data),
    .rdata   (ram_rdata[0])
  );

  mre_sram_128x64 u_lb1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[1]),
    .we      (access_write),
    .addr    (access_address),
    .wdata   (write_data),
    .rdata   (ram_rdata[1])
  );

  mre_sram_128x64 u_lb2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[2]),
    .we      (access_write),
    .addr    (access_address),
    .wdata   (write_data),
    .rdata   (ram_rdata[2])
  );

  mre_sram_128x64 u_lb3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[3]),
    .we      (access_write),
    .addr    (access_address),
    .wdata   (write_data),
    .rdata   (ram_rdata[3])
  );

  mre_sram_128x64 u_lb4 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[4]),
    .we      (access_write),
    .addr    (access_address),
    .wdata   (write_data),
    .rdata   (ram_rdata[4])
  );

  mre_sram_128x64 u_lb5 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[5]),
    .we      (access_write),
    .addr    (access_address),
    .wdata   (write_data),
    .rdata   (ram_rdata[5])
  );

  // ------------------------------------------------------------ read data

  logic             capture_clk;
  logic [5:0][63:0] read_word;

  // The SRAM output is taken only in the cycle after the read, whatever the
  // advance does, so nothing depends on how the macro holds it later
  mre_clk_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_word <= ram_rdata;
  end

  // ------------------------------------------------------ element register

  // The element of the current beat is a register, so that the window and
  // the detector start from a flip-flop and not from a half select behind a
  // parity fanned out over 192 bits. An odd beat takes the high half of the
  // held word as it enters. An even beat takes the low half of the word
  // being captured, or of the held word, and takes a capture that lands
  // while it waits. An odd element holds through the next read, which lands
  // before the odd element is used.
  logic step;
  logic take_high;
  logic take_read;
  logic element_clk;

  assign step      = adv | scan_en;
  assign take_high = step & stage3_odd;
  assign take_read = read_pending | scan_en;

  mre_clk_gate u_element_gate (
    .clk     (clk),
    .enable  (adv | (read_pending & !word_odd)),
    .scan_en (scan_en),
    .gclk    (element_clk)
  );

  for (genvar slot = 0; slot < 6; slot++) begin : g_slot
    always_ff @(posedge element_clk) begin
      if (take_high) begin
        slot_element[slot] <= read_word[slot][63:32];
      end else if (take_read) begin
        slot_element[slot] <= ram_rdata[slot][31:0];
      end else begin
        slot_element[slot] <= read_word[slot][31:0];
      end
    end
  end

endmodule
