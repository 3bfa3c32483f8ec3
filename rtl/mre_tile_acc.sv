// ============================================================================
// mre_tile_acc.sv  Tile gain accumulation for the alias map
// ============================================================================

module mre_tile_acc
  import mre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   adv,
  input  logic                   scan_en,

  // lane stage
  input  logic                   dly_valid,
  input  logic [7:0]             dly_beat,
  input  logic [ENTRY_WIDTH-1:0] dly_entry0,
  input  logic [3:0]             dly_stripe,
  input  logic [5:0]             dly_tile_row,
  input  logic                   dly_tile_start,
  input  logic                   dly_tile_end,

  // register file port 4
  output logic [ENTRY_WIDTH-1:0] rd_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]            rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // tile map write
  output logic                   strength_write,
  output logic [7:0]             strength_addr,
  output logic [1:0]             strength_group,
  output logic [15:0]            strength_data
);

  // ------------------------------------------------------- interior window --

  // window j closes with beat 4j+3
  logic [5:0] window;
  logic [6:0] entry;
  logic       take;
  logic [1:0] column;
  logic       last;

  assign window = dly_beat[7:2];
  assign entry  = 7'(dly_entry0) + 7'(window);
  assign take   = dly_valid & (dly_beat[1:0] == 2'd3) & (window >= 6'd2) & (window <= 6'd61);
  assign column = 2'(window >= 6'd17) + 2'(window >= 6'd32) + 2'(window >= 6'd47);
  assign last   = (window == 6'd61) & dly_tile_end;

  // ------------------------------------------------------------------ read --

  // Reset flip-flops share the stage clock, so the gate also opens in reset
  logic stage_clk;

  mre_clk_gate u_stage_gate (
    .clk     (clk),
    .enable  (adv | rst),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  logic       read_valid;
  logic [1:0] read_column;
  logic       read_last;

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= take;
    end
  end

  always_ff @(posedge stage_clk) begin
    rd_index    <= ENTRY_WIDTH'(entry % 7'(DEPTH));
    read_column <= column;
    read_last   <= last;
  end

  // ------------------------------------------------------------------ gains --

  logic        gain_valid;
  logic [1:0]  gain_column;
  logic        gain_last;
  logic [11:0] gain_red;
  logic [11:0] gain_blue;

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      gain_valid <= 1'b0;
    end else begin
      gain_valid <= read_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    gain_red    <= rd_data[11:0];
    gain_blue   <= rd_data[35:24];
    gain_column <= read_column;
    gain_last   <= read_last;
  end

  // ------------------------------------------------------------ magnitude --

  logic [11:0] magnitude_red;
  logic [11:0] magnitude_blue;
  logic        sum_valid;
  logic [3:0]  sum_select;
  logic        sum_last;
  logic [12:0] gain_sum;

  // |-2048| is 2048, which the unsigned 12-bit result holds
  assign magnitude_red  = gain_red[11] ? 12'(-gain_red) : gain_red;
  assign magnitude_blue = gain_blue[11] ? 12'(-gain_blue) : gain_blue;

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= gain_valid;
    end
  end

  // The column is also decoded here, so that the accumulator select in the
  // next stage starts from a register
  always_ff @(posedge stage_clk) begin
    gain_sum   <= {1'b0, magnitude_red} + {1'b0, magnitude_blue};
    sum_select <= 4'b0001 << gain_column;
    sum_last   <= gain_last;
  end

  // ---------------------------------------------------------- accumulators --

  // Each accumulator keeps its low 13 bits, its high 10 bits and the carry
  // out of its last low sum, which joins the high bits at its next sum, so
  // that no carry of the loop runs over more than 13 bits. Its value is
  // 2^13 (high + carry) + low, and 120 rows of 15 windows stay below 2^23.
  logic             clear;
  logic [3:0][12:0] tile_low;
  logic [3:0][9:0]  tile_high;
  logic [3:0]       tile_carry;
  logic [12:0]      low_selected;
  logic [9:0]       high_selected;
  logic             carry_selected;
  logic [13:0]      low_total;
  logic [9:0]       high_total;
  logic [3:0][3:0]  tile_strength;
  logic             finish;

  assign clear = dly_valid & (dly_beat == 8'd0) & dly_tile_start;

  always_comb begin
    low_selected   = 13'd0;
    high_selected  = 10'd0;
    carry_selected = 1'b0;
    for (int tile = 0; tile < 4; tile++) begin
      low_selected   = low_selected | (tile_low[tile] & {13{sum_select[tile]}});
      high_selected  = high_selected | (tile_high[tile] & {10{sum_select[tile]}});
      carry_selected = carry_selected | (tile_carry[tile] & sum_select[tile]);
    end
  end

  assign low_total  = {1'b0, low_selected} + {1'b0, gain_sum};
  assign high_total = high_selected + 10'(carry_selected);

  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    logic        tile_clk;
    logic [12:0] sum_low;
    logic [9:0]  sum_high;
    logic        sum_carry;
    logic [9:0]  value_high;

    mre_clk_gate u_tile_gate (
      .clk     (clk),
      .enable  (adv & (clear | (sum_valid & sum_select[tile]))),
      .scan_en (scan_en),
      .gclk    (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      if (clear) begin
        sum_low   <= 13'd0;
        sum_high  <= 10'd0;
        sum_carry <= 1'b0;
      end else begin
        sum_low   <= low_total[12:0];
        sum_high  <= high_total;
        sum_carry <= low_total[13];
      end
    end

    assign tile_low[tile]   = sum_low;
    assign tile_high[tile]  = sum_high;
    assign tile_carry[tile] = sum_carry;

    // bits 22 to 13 of the value
    assign value_high          = sum_high + 10'(sum_carry);
    assign tile_strength[tile] = (value_high[9:8] != 2'd0) ? 4'd15 : value_high[7:4];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      finish         <= 1'b0;
      strength_write <= 1'b0;
    end else begin
      finish         <= adv & sum_valid & sum_last;
      strength_write <= finish;
    end
  end

  // ------------------------------------------------------------- strength --

  // The row fields hold until the next row's first beat, at least four
  // advances after finish
  logic strength_clk;

  mre_clk_gate u_strength_gate (
    .clk     (clk),
    .enable  (finish),
    .scan_en (scan_en),
    .gclk    (strength_clk)
  );

  always_ff @(posedge strength_clk) begin
    strength_data  <= tile_strength;
    strength_addr  <= {dly_tile_row, dly_stripe[3:2]};
    strength_group <= dly_stripe[1:0];
  end

endmodule
