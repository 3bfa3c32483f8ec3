// ============================================================================
// lane_miter.sv  Correction lane against release 1.2
// ============================================================================

module lane_miter
  import mre_pkg::*;
#(
  parameter bit ODD_COLUMN = 1'b0
)(
  input  logic                        clk,
  input  logic                        initial_step,
  input  logic                        adv,
  input  logic                        scan_en,
  input  logic [7:0]                  dly_beat,
  input  logic [ENTRY_WIDTH-1:0]      dly_entry0,
  input  logic                        dly_active,
  input  logic                        dly_blue,
  input  logic [13:0]                 dly_sample,
  input  logic [14:0]                 interp_d,
  input  logic [14:0]                 interp_h,
  input  logic [4:0]                  limit_weight,
  input  logic [1:0][47:0]            rd_data
);

  logic [1:0][ENTRY_WIDTH-1:0] reference_index;
  logic [1:0][ENTRY_WIDTH-1:0] retimed_index;
  logic [15:0]                 reference_sample;
  logic [15:0]                 retimed_sample;

  // Lane pair
  mre_lane_v1_2 #(
    .ODD_COLUMN (ODD_COLUMN)
  ) u_reference (
    .clk          (clk),
    .adv          (adv),
    .scan_en      (scan_en),
    .dly_beat     (dly_beat),
    .dly_entry0   (dly_entry0),
    .dly_active   (dly_active),
    .dly_blue     (dly_blue),
    .dly_sample   (dly_sample),
    .interp_d     (interp_d),
    .interp_h     (interp_h),
    .limit_weight (limit_weight),
    .rd_index     (reference_index),
    .rd_data      (rd_data),
    .lane_sample  (reference_sample)
  );

  mre_lane #(
    .ODD_COLUMN (ODD_COLUMN)
  ) u_retimed (
    .clk          (clk),
    .adv          (adv),
    .scan_en      (scan_en),
    .dly_beat     (dly_beat),
    .dly_entry0   (dly_entry0),
    .dly_active   (dly_active),
    .dly_blue     (dly_blue),
    .dly_sample   (dly_sample),
    .interp_d     (interp_d),
    .interp_h     (interp_h),
    .limit_weight (limit_weight),
    .rd_index     (retimed_index),
    .rd_data      (rd_data),
    .lane_sample  (retimed_sample)
  );

  // Reference two advances later
  // The retimed lane has two more stages, one ahead of the limit and one
  // ahead of the correction, so its output must be the release copy's of two
  // advances before. The delay registers are clocked by a gate of the same
  // enable as the lanes'.
  logic        delay_clk;
  logic [15:0] previous_sample;
  logic [15:0] earlier_sample;

  mre_clk_gate u_delay_gate (
    .clk     (clk),
    .enable  (adv),
    .scan_en (scan_en),
    .gclk    (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    earlier_sample  <= reference_sample;
    previous_sample <= earlier_sample;
  end

  // Output of the retimed copy two advances ahead, from the sums that its
  // weight stage is about to register, with the clamp of its last stage
  logic [16:0] ahead_corrected;
  logic [15:0] ahead_sample;

  assign ahead_corrected = u_retimed.correction_sum[21:5] + u_retimed.correction_carry[21:5]
                         + 17'(u_retimed.correction_low[5]);

  always_comb begin
    if (!u_retimed.active_limit) begin
      ahead_sample = {2'b00, u_retimed.sample_limit};
    end else if (ahead_corrected[16]) begin
      ahead_sample = 16'd0;
    end else if (ahead_corrected[15:14] != 2'b00) begin
      ahead_sample = 16'd16383;
    end else begin
      ahead_sample = {2'b00, ahead_corrected[13:0]};
    end
  end

  // Register state
  // The stages up to the product hold the same registers in both copies.
  // Each later register of the release copy holds what the retimed copy
  // will take at the next advance, and the release copy's last output
  // what the retimed copy will give two advances later. The clock gate
  // latches are part of the state.
  localparam int FRONT_WIDTH = 225 + 2 * ENTRY_WIDTH;
  localparam int LATER_WIDTH = 16 + 1 + 14 + 16 + 16;

  logic [FRONT_WIDTH-1:0] reference_front;
  logic [FRONT_WIDTH-1:0] retimed_front;
  logic [LATER_WIDTH-1:0] reference_later;
  logic [LATER_WIDTH-1:0] retimed_later;

  assign reference_front = {
    u_reference.u_stage_gate.u_icg.enable_latch, u_delay_gate.u_icg.enable_latch,
    u_reference.phase_read, u_reference.active_read, u_reference.blue_read, u_reference.sample_read,
    u_reference.gain_left, u_reference.offset_left, u_reference.gain_right, u_reference.offset_right,
    u_reference.phase_coef, u_reference.active_coef, u_reference.sample_coef,
    u_reference.gain, u_reference.offset, u_reference.active_interp, u_reference.sample_interp,
    u_reference.product_sum, u_reference.product_carry, u_reference.deviation,
    u_reference.active_product, u_reference.sample_product,
    reference_index};

  assign retimed_front = {
    u_retimed.u_stage_gate.u_icg.enable_latch, u_retimed.u_stage_gate.u_icg.enable_latch,
    u_retimed.phase_read, u_retimed.active_read, u_retimed.blue_read, u_retimed.sample_read,
    u_retimed.gain_left, u_retimed.offset_left, u_retimed.gain_right, u_retimed.offset_right,
    u_retimed.phase_coef, u_retimed.active_coef, u_retimed.sample_coef,
    u_retimed.gain, u_retimed.offset, u_retimed.active_interp, u_retimed.sample_interp,
    u_retimed.product_sum, u_retimed.product_carry, u_retimed.deviation,
    u_retimed.active_product, u_retimed.sample_product,
    retimed_index};

  assign reference_later = {u_reference.alias_value, u_reference.active_limit, u_reference.sample_limit,
                            reference_sample, earlier_sample};

  assign retimed_later = {u_retimed.alias_next, u_retimed.active_split, u_retimed.sample_split,
                          ahead_sample, u_retimed.lane_next};

  // Start state
  always_comb begin
    if (initial_step) begin
      assume (reference_front == retimed_front);
      assume (reference_later == retimed_later);
      assume (previous_sample == retimed_sample);
    end
  end

  // Equivalence
  always_comb begin
    assert (reference_front == retimed_front);
    assert (reference_later == retimed_later);
  end

  always_comb begin
    assert (reference_index == retimed_index);
    assert (previous_sample == retimed_sample);
  end

endmodule
