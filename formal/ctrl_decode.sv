// ============================================================================
// ctrl_decode.sv  Registered regression decode of the control unit
// ============================================================================

module ctrl_decode
  import mre_pkg::*;
(
  input  logic        clk,
  input  logic        initial_step,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        head_valid,
  input  logic [27:0] head_data,
  input  logic [3:0]  head_marker,
  input  logic        out_room,
  input  logic        eos_left,
  input  logic        cfg_waiting,
  input  logic        cfg_enable,
  input  logic [1:0]  cfg_phase,
  input  logic [13:0] cfg_thr_green,
  input  logic [15:0] cfg_thr_carrier
);

  logic        win_row_odd;
  logic [1:0]  win_phase;
  logic        win_blue;
  logic [24:0] win_pick;

  mre_ctrl u_ctrl (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_marker        (head_marker),
    .head_pop           (),
    .accept_open        (),
    .out_room           (out_room),
    .eos_left           (eos_left),
    .adv                (),
    .cfg_waiting        (cfg_waiting),
    .cfg_take           (),
    .cfg_enable         (cfg_enable),
    .cfg_phase          (cfg_phase),
    .cfg_thr_green      (cfg_thr_green),
    .cfg_thr_carrier    (cfg_thr_carrier),
    .frame_phase        (),
    .frame_thr_green    (),
    .frame_thr_carrier  (),
    .ev_frame_done      (),
    .ev_marker_err      (),
    .frame_end          (),
    .frame_error        (),
    .front_data         (),
    .stage1_line        (),
    .stage1_beat        (),
    .stage2_first       (),
    .stage2_last        (),
    .stage3_first       (),
    .stage3_row_odd     (),
    .stage3_top         (),
    .stage3_flush       (),
    .stage3_slot        (),
    .stage3_odd         (),
    .stage4_first       (),
    .stage4_row_first   (),
    .stage4_row_second  (),
    .stage5_write       (),
    .stage5_beat        (),
    .stage5_slot        (),
    .stage7_first       (),
    .stage7_second      (),
    .stage7_second_last (),
    .stage7_last        (),
    .win_valid          (),
    .win_beat           (),
    .win_row_odd        (win_row_odd),
    .win_row            (),
    .win_stripe         (),
    .win_last_row       (),
    .win_enable         (),
    .win_phase          (win_phase),
    .win_blue           (win_blue),
    .win_pick           (win_pick),
    .win_sof            (),
    .win_eol            (),
    .win_eos            (),
    .win_eof            ()
  );

  // Functional mode
  // Scan shift clocks the stage flops without an advance, and the decode
  // does not follow win_row then. Shift data carries no function.
  always_comb begin
    assume (!scan_en);
  end

  // Decode
  // Free start state, so the flops match from the first clock edge on.
  // initial_step is high in the first step only (fminit in the .sby file).
  logic edge_seen;

  always_ff @(posedge clk) begin
    edge_seen <= 1'b1;
  end

  always_comb begin
    if (initial_step) begin
      assume (!edge_seen);
    end
  end

  always_comb begin
    if (edge_seen) begin
      assert (win_blue == (win_row_odd ^ win_phase[1]));
      assert (win_pick == {25{win_row_odd ^ win_phase[1] ^ win_phase[0]}});
    end
  end

endmodule
