// ============================================================================
// linebuf_miter.sv  Line buffers against release 1.2
// ============================================================================

module linebuf_miter (
  input  logic        clk,
  input  logic        initial_step,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        adv,
  input  logic        stage1_line,
  input  logic [7:0]  stage1_beat,
  input  logic        stage5_write,
  input  logic [7:0]  stage5_beat,
  input  logic [2:0]  stage5_slot,
  input  logic        stage3_odd,
  input  logic [63:0] write_word
);

  // Stage 4 parity
  // The release copy takes the parity from the control stage register, which
  // is modelled here with its own gate, as the control unit has it.
  logic model_clk;
  logic stage4_odd;

  mre_clk_gate u_model_gate (
    .clk     (clk),
    .enable  (adv),
    .scan_en (scan_en),
    .gclk    (model_clk)
  );

  always_ff @(posedge model_clk) begin
    stage4_odd <= stage3_odd;
  end

  // Line buffer pair
  logic [5:0][31:0] reference_element;
  logic [5:0][31:0] retimed_element;

  mre_linebuf_v1_2 u_reference (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .adv          (adv),
    .stage1_line  (stage1_line),
    .stage1_beat  (stage1_beat),
    .stage5_write (stage5_write),
    .stage5_beat  (stage5_beat),
    .stage5_slot  (stage5_slot),
    .stage4_odd   (stage4_odd),
    .write_word   (write_word),
    .slot_element (reference_element)
  );

  mre_linebuf u_retimed (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .adv          (adv),
    .stage1_line  (stage1_line),
    .stage1_beat  (stage1_beat),
    .stage5_write (stage5_write),
    .stage5_beat  (stage5_beat),
    .stage5_slot  (stage5_slot),
    .stage3_odd   (stage3_odd),
    .write_word   (write_word),
    .slot_element (retimed_element)
  );

  // Read data
  // The SRAM wrappers stand in with free read data. Both copies drive their
  // SRAMs with equal pins in every cycle (the chip enables below, the rest
  // from registers of the state), so equal read data is assumed.
  always_comb begin
    assume (u_reference.ram_rdata == u_retimed.ram_rdata);
  end

  // Register state
  // The registers that both copies hold must match, and the parity copy
  // must hold the stage 4 parity. The retimed copy's element register must
  // hold what the release copy selects, which the output check below
  // covers. The clock gate latches are part of the state.
  localparam int STATE_WIDTH = 3 + 7 + 6 + 64 + 384 + 4;

  logic [STATE_WIDTH-1:0] reference_state;
  logic [STATE_WIDTH-1:0] retimed_state;

  assign reference_state = {
    u_reference.access_read, u_reference.access_write, u_reference.read_pending,
    u_reference.access_address, u_reference.access_slot, u_reference.write_data,
    u_reference.read_word,
    u_reference.u_stage_gate.u_icg.enable_latch, u_reference.u_word_gate.u_icg.enable_latch,
    u_reference.u_capture_gate.u_icg.enable_latch, u_model_gate.u_icg.enable_latch};

  assign retimed_state = {
    u_retimed.access_read, u_retimed.access_write, u_retimed.read_pending,
    u_retimed.access_address, u_retimed.access_slot, u_retimed.write_data,
    u_retimed.read_word,
    u_retimed.u_stage_gate.u_icg.enable_latch, u_retimed.u_word_gate.u_icg.enable_latch,
    u_retimed.u_capture_gate.u_icg.enable_latch, u_retimed.u_stage_gate.u_icg.enable_latch};

  // Start state
  always_comb begin
    if (initial_step) begin
      assume (reference_state == retimed_state);
      assume (u_retimed.word_odd == stage4_odd);
      assume (reference_element == retimed_element);
    end
  end

  // Equivalence
  always_comb begin
    assert (reference_state == retimed_state);
    assert (u_retimed.word_odd == stage4_odd);
  end

  always_comb begin
    assert (u_reference.ram_ce == u_retimed.ram_ce);
    assert (reference_element == retimed_element);
  end

endmodule
