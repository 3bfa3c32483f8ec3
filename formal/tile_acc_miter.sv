// ============================================================================
// tile_acc_miter.sv  Tile accumulator against release 1.2
// ============================================================================

module tile_acc_miter
  import mre_pkg::*;
(
  input  logic                   clk,
  input  logic                   initial_step,
  input  logic                   rst,
  input  logic                   adv,
  input  logic                   scan_en,
  input  logic                   dly_valid,
  input  logic [7:0]             dly_beat,
  input  logic [ENTRY_WIDTH-1:0] dly_entry0,
  input  logic [3:0]             dly_stripe,
  input  logic [5:0]             dly_tile_row,
  input  logic                   dly_tile_start,
  input  logic                   dly_tile_end,
  input  logic [47:0]            rd_data
);

  logic [ENTRY_WIDTH-1:0] reference_index;
  logic [ENTRY_WIDTH-1:0] retimed_index;
  logic [26:0]            reference_write;
  logic [26:0]            retimed_write;

  // Accumulator pair
  mre_tile_acc_v1_2 u_reference (
    .clk            (clk),
    .rst            (rst),
    .adv            (adv),
    .scan_en        (scan_en),
    .dly_valid      (dly_valid),
    .dly_beat       (dly_beat),
    .dly_entry0     (dly_entry0),
    .dly_stripe     (dly_stripe),
    .dly_tile_row   (dly_tile_row),
    .dly_tile_start (dly_tile_start),
    .dly_tile_end   (dly_tile_end),
    .rd_index       (reference_index),
    .rd_data        (rd_data),
    .strength_write (reference_write[26]),
    .strength_addr  (reference_write[25:18]),
    .strength_group (reference_write[17:16]),
    .strength_data  (reference_write[15:0])
  );

  mre_tile_acc u_retimed (
    .clk            (clk),
    .rst            (rst),
    .adv            (adv),
    .scan_en        (scan_en),
    .dly_valid      (dly_valid),
    .dly_beat       (dly_beat),
    .dly_entry0     (dly_entry0),
    .dly_stripe     (dly_stripe),
    .dly_tile_row   (dly_tile_row),
    .dly_tile_start (dly_tile_start),
    .dly_tile_end   (dly_tile_end),
    .rd_index       (retimed_index),
    .rd_data        (rd_data),
    .strength_write (retimed_write[26]),
    .strength_addr  (retimed_write[25:18]),
    .strength_group (retimed_write[17:16]),
    .strength_data  (retimed_write[15:0])
  );

  // Register state
  // Both copies hold the same registers, except that the retimed copy keeps
  // the accumulator column decoded and each accumulator as low bits, high
  // bits and a pending carry. So every register pair must match, the
  // decoded column must select the release copy's column, and each retimed
  // accumulator must hold the release copy's value. The clock gate latches
  // are part of the state.
  logic [3:0]       reference_select;
  logic [3:0][22:0] reference_tile;
  logic [3:0][22:0] retimed_tile;

  assign reference_select = 4'b0001 << u_reference.sum_column;

  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    assign reference_tile[tile] = u_reference.g_tile[tile].tile_sum;
    assign retimed_tile[tile]   = {u_retimed.g_tile[tile].sum_high, u_retimed.g_tile[tile].sum_low}
                                + {9'd0, u_retimed.g_tile[tile].sum_carry, 13'd0};
  end

  localparam int STATE_WIDTH = 4 + 4 + 24 + 2 + 13 + 1 + 6;

  logic [STATE_WIDTH-1:0] reference_state;
  logic [STATE_WIDTH-1:0] retimed_state;

  assign reference_state = {
    u_reference.read_valid, u_reference.read_column, u_reference.read_last,
    u_reference.gain_valid, u_reference.gain_column, u_reference.gain_last,
    u_reference.gain_red, u_reference.gain_blue,
    u_reference.sum_valid, u_reference.sum_last, u_reference.gain_sum,
    u_reference.finish,
    u_reference.u_stage_gate.u_icg.enable_latch, u_reference.u_strength_gate.u_icg.enable_latch,
    u_reference.g_tile[3].u_tile_gate.u_icg.enable_latch, u_reference.g_tile[2].u_tile_gate.u_icg.enable_latch,
    u_reference.g_tile[1].u_tile_gate.u_icg.enable_latch, u_reference.g_tile[0].u_tile_gate.u_icg.enable_latch};

  assign retimed_state = {
    u_retimed.read_valid, u_retimed.read_column, u_retimed.read_last,
    u_retimed.gain_valid, u_retimed.gain_column, u_retimed.gain_last,
    u_retimed.gain_red, u_retimed.gain_blue,
    u_retimed.sum_valid, u_retimed.sum_last, u_retimed.gain_sum,
    u_retimed.finish,
    u_retimed.u_stage_gate.u_icg.enable_latch, u_retimed.u_strength_gate.u_icg.enable_latch,
    u_retimed.g_tile[3].u_tile_gate.u_icg.enable_latch, u_retimed.g_tile[2].u_tile_gate.u_icg.enable_latch,
    u_retimed.g_tile[1].u_tile_gate.u_icg.enable_latch, u_retimed.g_tile[0].u_tile_gate.u_icg.enable_latch};

  // Start state
  always_comb begin
    if (initial_step) begin
      assume (reference_state == retimed_state);
      assume (reference_index == retimed_index);
      assume (reference_write == retimed_write);
      assume (reference_select == u_retimed.sum_select);
      assume (reference_tile == retimed_tile);
    end
  end

  // Equivalence
  always_comb begin
    assert (reference_state == retimed_state);
    assert (reference_select == u_retimed.sum_select);
    assert (reference_tile == retimed_tile);
  end

  always_comb begin
    assert (reference_index == retimed_index);
    assert (reference_write == retimed_write);
  end

endmodule
