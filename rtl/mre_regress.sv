// ============================================================================
// mre_regress.sv  Color differences, window sums and divider operands
// ============================================================================

module mre_regress
  import mre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   adv,
  input  logic                   win_valid,
  input  logic [7:0]             win_beat,
  input  logic                   win_blue,
  input  logic [24:0]            win_pick,
  input  logic [6:0][3:0][13:0]  win_sample,
  output logic [1:0][14:0]       ctr_d,
  output logic [1:0][14:0]       ctr_h,
  output logic [ENTRY_WIDTH-1:0] ctr_entry0,
  output logic [3:0]             div_load,
  output logic [ENTRY_WIDTH-1:0] div_entry,
  output logic [1:0][30:0]       div_dividend,
  output logic [1:0]             div_negative,
  output logic [1:0][28:0]       div_divisor,
  output logic [1:0]             div_high_greater,
  output logic [1:0]             div_high_equal,
  output logic [1:0]             div_low_at_least,
  output logic [1:0][25:0]       div_sum_h,
  output logic [1:0][25:0]       div_sum_d
);

  // ==========================================================================
  // Widths
  // ==========================================================================

  // Group A holds rows c-2, c and c+2 (n = 12), group B rows c-1 and c+1
  // (n = 8). The carry-save sums keep just the bits that n times them needs.
  localparam int CROSS_A_WIDTH  = 29;
  localparam int SQUARE_A_WIDTH = 29;
  localparam int CROSS_B_WIDTH  = 26;
  localparam int SQUARE_B_WIDTH = 27;
  localparam int GROUP_A_WIDTH  = 31;
  localparam int GROUP_B_WIDTH  = 30;
  localparam int NUMERATOR_B_WIDTH  = 29;

  // Baugh-Wooley constants. Each complemented row of n Shd or n Shh adds 8
  // (shifted by 3) or 4 (shifted by 2), and the stage 3 sums take -1 more, so
  // that they resolve to -N - 1 and -D - 1.
  localparam longint PRODUCT12 = (longint'(1) << 12) - (longint'(1) << 23);
  localparam longint PRODUCT16 = (longint'(1) << 16) - (longint'(1) << 31);
  localparam longint PRODUCT15 = (longint'(1) << 15) - (longint'(1) << 29);

  localparam logic [CROSS_A_WIDTH-1:0] CROSS_A_CONSTANT = CROSS_A_WIDTH'(3 * PRODUCT12);
  localparam logic [CROSS_B_WIDTH-1:0] CROSS_B_CONSTANT = CROSS_B_WIDTH'(2 * PRODUCT12);
  localparam logic [GROUP_A_WIDTH-1:0] GROUP_A_CONSTANT = GROUP_A_WIDTH'(PRODUCT16 + 23);
  localparam logic [GROUP_B_WIDTH-1:0] GROUP_B_CONSTANT = GROUP_B_WIDTH'(PRODUCT15 + 15);

  // ==========================================================================
  // Carrier and color difference
  // ==========================================================================

  // Rows of one parity share a Bayer color, so each row of a beat holds
  // exactly one red or blue pixel, in the same column for group A rows and in
  // the other column for group B rows.
  logic [5:1][17:0] color_sum;
  logic [5:1][16:0] carrier_sum;
  logic [5:1][11:0] dq_next;
  logic [5:1][11:0] hq_next;
  logic [5:1][10:0] hq_magnitude_next;

  for (genvar row = 1; row <= 5; row++) begin : g_row
    logic [4:0]  odd;
    logic [13:0] center;
    logic [13:0] left;
    logic [13:0] right;
    logic [13:0] above;
    logic [13:0] below;

    if (row % 2 == 1) begin : g_group_a
      assign odd = win_pick[5*(row-1) +: 5];
    end else begin : g_group_b
      assign odd = ~win_pick[5*(row-1) +: 5];
    end

    assign center = odd[0] ? win_sample[row][2]   : win_sample[row][1];
    assign left   = odd[1] ? win_sample[row][1]   : win_sample[row][0];
    assign right  = odd[2] ? win_sample[row][3]   : win_sample[row][2];
    assign above  = odd[3] ? win_sample[row-1][2] : win_sample[row-1][1];
    assign below  = odd[4] ? win_sample[row+1][2] : win_sample[row+1][1];

    // 4 S + 3 - (Gh + Gv) floors to d after a shift by 2, and to dq by 5.
    // The four subtrahends enter complemented, with their four ones in the
    // last row.
    logic [5:0][17:0] color_rows;
    logic [17:0]      color_partial;
    logic [17:0]      color_carry;

    assign color_rows[0] = {2'b00, center, 2'b11};
    assign color_rows[1] = ~18'(left);
    assign color_rows[2] = ~18'(right);
    assign color_rows[3] = ~18'(above);
    assign color_rows[4] = ~18'(below);
    assign color_rows[5] = 18'd4;

    mre_csa_tree #(
      .ROWS  (6),
      .WIDTH (18)
    ) u_color_tree (
      .rows  (color_rows),
      .sum   (color_partial),
      .carry (color_carry)
    );

    mre_prefix_add #(
      .WIDTH (18)
    ) u_color_add (
      .a        (color_partial),
      .b        (color_carry),
      .carry_in (1'b0),
      .sum      (color_sum[row])
    );

    // Gh - Gv, with 2 for the two complemented terms
    logic [4:0][16:0] carrier_rows;
    logic [16:0]      carrier_partial;
    logic [16:0]      carrier_carry;

    assign carrier_rows[0] = 17'(left);
    assign carrier_rows[1] = 17'(right);
    assign carrier_rows[2] = ~17'(above);
    assign carrier_rows[3] = ~17'(below);
    assign carrier_rows[4] = 17'd2;

    mre_csa_tree #(
      .ROWS  (5),
      .WIDTH (17)
    ) u_carrier_tree (
      .rows  (carrier_rows),
      .sum   (carrier_partial),
      .carry (carrier_carry)
    );

    mre_prefix_add #(
      .WIDTH (17)
    ) u_carrier_add (
      .a        (carrier_partial),
      .b        (carrier_carry),
      .carry_in (1'b0),
      .sum      (carrier_sum[row])
    );

    assign dq_next[row] = color_sum[row][16:5];
    assign hq_next[row] = carrier_sum[row][15:4];

    // ones' complement magnitude for the square rows of stage 2
    assign hq_magnitude_next[row] = hq_next[row][10:0] ^ {11{hq_next[row][11]}};
  end

  // stage 1
  logic             valid1;
  logic             first1;
  logic             close1;
  logic             row_start1;
  logic             odd_window1;
  logic             blue1;
  logic [5:1][11:0] dq1;
  logic [5:1][11:0] hq1;
  logic [5:1][10:0] hq_magnitude1;
  logic [5:1][11:0] hq_cross1;
  logic [2:0]       center_d_low1;
  logic [2:0]       center_h_low1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
    end else if (adv) begin
      valid1 <= win_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      first1        <= win_beat[1:0] == 2'd0;
      close1        <= win_beat[1:0] == 2'd3;
      row_start1    <= win_beat == 8'd0;
      odd_window1   <= win_beat[2];
      blue1         <= win_blue;
      center_d_low1 <= color_sum[3][4:2];
      center_h_low1 <= carrier_sum[3][3:1];
      dq1           <= dq_next;
      hq1           <= hq_next;
      hq_magnitude1 <= hq_magnitude_next;
    end
  end

  // A second copy of hq for the product rows, each bit of which drives
  // twelve partial products. keep stops synthesis from merging it with hq1.
  (* keep *)
  always_ff @(posedge clk) begin
    if (adv) begin
      hq_cross1 <= hq_next;
    end
  end

  // ==========================================================================
  // Window sums
  // ==========================================================================

  // Sh and Sd
  logic [15:0] sum_h_a2;
  logic [15:0] sum_d_a2;
  logic [14:0] sum_h_b2;
  logic [14:0] sum_d_b2;

  always_ff @(posedge clk) begin
    if (adv) begin
      sum_h_a2 <= (first1 ? 16'd0 : sum_h_a2) + 16'($signed(hq1[1])) + 16'($signed(hq1[3])) + 16'($signed(hq1[5]));
      sum_d_a2 <= (first1 ? 16'd0 : sum_d_a2) + 16'($signed(dq1[1])) + 16'($signed(dq1[3])) + 16'($signed(dq1[5]));
      sum_h_b2 <= (first1 ? 15'd0 : sum_h_b2) + 15'($signed(hq1[2])) + 15'($signed(hq1[4]));
      sum_d_b2 <= (first1 ? 15'd0 : sum_d_b2) + 15'($signed(dq1[2])) + 15'($signed(dq1[4]));
    end
  end

  // Shd and Shh in carry-save form
  logic [CROSS_A_WIDTH-1:0]  cross_a_sum2;
  logic [CROSS_A_WIDTH-1:0]  cross_a_carry2;
  logic [SQUARE_A_WIDTH-1:0] square_a_sum2;
  logic [SQUARE_A_WIDTH-1:0] square_a_carry2;
  logic [CROSS_B_WIDTH-1:0]  cross_b_sum2;
  logic [CROSS_B_WIDTH-1:0]  cross_b_carry2;
  logic [SQUARE_B_WIDTH-1:0] square_b_sum2;
  logic [SQUARE_B_WIDTH-1:0] square_b_carry2;

  logic [38:0][CROSS_A_WIDTH-1:0]  cross_a_rows;
  logic [37:0][SQUARE_A_WIDTH-1:0] square_a_rows;
  logic [26:0][CROSS_B_WIDTH-1:0]  cross_b_rows;
  logic [25:0][SQUARE_B_WIDTH-1:0] square_b_rows;

  // rows of equal weight side by side, so that the first counters line up
  for (genvar member = 0; member < 3; member++) begin : g_group_a_rows
    localparam int ROW = 2 * member + 1;

    logic [11:0][CROSS_A_WIDTH-1:0]  cross_rows;
    logic [11:0][SQUARE_A_WIDTH-1:0] square_rows;

    mre_product_rows #(
      .WIDTH     (12),
      .SUM_WIDTH (CROSS_A_WIDTH)
    ) u_cross (
      .multiplicand (hq_cross1[ROW]),
      .multiplier   (dq1[ROW]),
      .rows         (cross_rows)
    );

    mre_square_rows #(
      .WIDTH     (12),
      .SUM_WIDTH (SQUARE_A_WIDTH)
    ) u_square (
      .negative  (hq1[ROW][11]),
      .magnitude (hq_magnitude1[ROW]),
      .rows      (square_rows)
    );

    for (genvar weight = 0; weight < 12; weight++) begin : g_weight
      assign cross_a_rows[3*weight+member]  = cross_rows[weight];
      assign square_a_rows[3*weight+member] = square_rows[weight];
    end
  end

  for (genvar member = 0; member < 2; member++) begin : g_group_b_rows
    localparam int ROW = 2 * member + 2;

    logic [11:0][CROSS_B_WIDTH-1:0]  cross_rows;
    logic [11:0][SQUARE_B_WIDTH-1:0] square_rows;

    mre_product_rows #(
      .WIDTH     (12),
      .SUM_WIDTH (CROSS_B_WIDTH)
    ) u_cross (
      .multiplicand (hq_cross1[ROW]),
      .multiplier   (dq1[ROW]),
      .rows         (cross_rows)
    );

    mre_square_rows #(
      .WIDTH     (12),
      .SUM_WIDTH (SQUARE_B_WIDTH)
    ) u_square (
      .negative  (hq1[ROW][11]),
      .magnitude (hq_magnitude1[ROW]),
      .rows      (square_rows)
    );

    for (genvar weight = 0; weight < 12; weight++) begin : g_weight
      assign cross_b_rows[2*weight+member]  = cross_rows[weight];
      assign square_b_rows[2*weight+member] = square_rows[weight];
    end
  end

  // running sums restart with the first beat of a window
  assign cross_a_rows[36]  = CROSS_A_CONSTANT;
  assign cross_a_rows[37]  = first1 ? '0 : cross_a_sum2;
  assign cross_a_rows[38]  = first1 ? '0 : cross_a_carry2;
  assign square_a_rows[36] = first1 ? '0 : square_a_sum2;
  assign square_a_rows[37] = first1 ? '0 : square_a_carry2;
  assign cross_b_rows[24]  = CROSS_B_CONSTANT;
  assign cross_b_rows[25]  = first1 ? '0 : cross_b_sum2;
  assign cross_b_rows[26]  = first1 ? '0 : cross_b_carry2;
  assign square_b_rows[24] = first1 ? '0 : square_b_sum2;
  assign square_b_rows[25] = first1 ? '0 : square_b_carry2;

  logic [CROSS_A_WIDTH-1:0]  cross_a_sum;
  logic [CROSS_A_WIDTH-1:0]  cross_a_carry;
  logic [SQUARE_A_WIDTH-1:0] square_a_sum;
  logic [SQUARE_A_WIDTH-1:0] square_a_carry;
  logic [CROSS_B_WIDTH-1:0]  cross_b_sum;
  logic [CROSS_B_WIDTH-1:0]  cross_b_carry;
  logic [SQUARE_B_WIDTH-1:0] square_b_sum;
  logic [SQUARE_B_WIDTH-1:0] square_b_carry;

  mre_csa_tree #(
    .ROWS  (39),
    .WIDTH (CROSS_A_WIDTH)
  ) u_cross_a_tree (
    .rows  (cross_a_rows),
    .sum   (cross_a_sum),
    .carry (cross_a_carry)
  );

  mre_csa_tree #(
    .ROWS  (38),
    .WIDTH (SQUARE_A_WIDTH)
  ) u_square_a_tree (
    .rows  (square_a_rows),
    .sum   (square_a_sum),
    .carry (square_a_carry)
  );

  mre_csa_tree #(
    .ROWS  (27),
    .WIDTH (CROSS_B_WIDTH)
  ) u_cross_b_tree (
    .rows  (cross_b_rows),
    .sum   (cross_b_sum),
    .carry (cross_b_carry)
  );

  mre_csa_tree #(
    .ROWS  (26),
    .WIDTH (SQUARE_B_WIDTH)
  ) u_square_b_tree (
    .rows  (square_b_rows),
    .sum   (square_b_sum),
    .carry (square_b_carry)
  );

  // stage 2
  logic        valid2;
  logic        close2;
  logic        odd_window2;
  logic        blue2;
  logic [14:0] center_d2;
  logic [14:0] center_h2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
    end else if (adv) begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      close2          <= close1;
      odd_window2     <= odd_window1;
      blue2           <= blue1;
      center_d2       <= {dq1[3], center_d_low1};
      center_h2       <= {hq1[3], center_h_low1};
      cross_a_sum2    <= cross_a_sum;
      cross_a_carry2  <= cross_a_carry;
      square_a_sum2   <= square_a_sum;
      square_a_carry2 <= square_a_carry;
      cross_b_sum2    <= cross_b_sum;
      cross_b_carry2  <= cross_b_carry;
      square_b_sum2   <= square_b_sum;
      square_b_carry2 <= square_b_carry;
    end
  end

  // the green pixel of the pair carries the same values
  assign ctr_d     = {center_d2, center_d2};
  assign ctr_h     = {center_h2, center_h2};

  // ==========================================================================
  // Entry numbers
  // ==========================================================================

  // The count moves as a window leaves stage 2, so at the start of a row it
  // already counts the last window of the row before.
  logic                   window_done2;
  logic [ENTRY_WIDTH-1:0] window_entry;
  logic [ENTRY_WIDTH-1:0] window_entry_next;

  assign window_done2 = valid2 && close2;

  always_comb begin
    window_entry_next = window_entry;
    if (window_done2) begin
      if (window_entry == ENTRY_WIDTH'(DEPTH - 1)) begin
        window_entry_next = '0;
      end else begin
        window_entry_next = window_entry + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_entry <= '0;
    end else if (adv) begin
      window_entry <= window_entry_next;
    end
  end

  always_ff @(posedge clk) begin
    if (adv && valid1 && row_start1) begin
      ctr_entry0 <= window_entry_next;
    end
  end

  // ==========================================================================
  // Numerators and divisors
  // ==========================================================================

  // One tree per group forms -N - 1 = Sh Sd - n Shd - 1 as the window leaves
  // stage 2, and -D - 1 = Sh Sh - n Shh - 1 from the held sums one advance
  // later, both in carry-save form.
  logic                      close3;
  logic                      close4;
  logic                      odd_window3;
  logic                      blue3;
  logic [ENTRY_WIDTH-1:0]    entry3;
  logic [15:0]               sum_h_a3;
  logic [25:0]               scaled_h_a;
  logic [25:0]               scaled_d_a;
  logic [14:0]               sum_h_b3;
  logic [14:0]               sum_d_b3;
  logic [SQUARE_A_WIDTH-1:0] square_a_sum3;
  logic [SQUARE_A_WIDTH-1:0] square_a_carry3;
  logic [SQUARE_B_WIDTH-1:0] square_b_sum3;
  logic [SQUARE_B_WIDTH-1:0] square_b_carry3;

  logic [15:0]               multiplicand_a;
  logic [15:0]               multiplier_a;
  logic [14:0]               multiplicand_b;
  logic [14:0]               multiplier_b;
  logic [SQUARE_A_WIDTH-1:0] operand_a_sum;
  logic [SQUARE_A_WIDTH-1:0] operand_a_carry;
  logic [SQUARE_B_WIDTH-1:0] operand_b_sum;
  logic [SQUARE_B_WIDTH-1:0] operand_b_carry;

  assign multiplicand_a  = close3 ? sum_h_a3 : sum_h_a2;
  assign multiplier_a    = close3 ? sum_h_a3 : sum_d_a2;
  assign multiplicand_b  = close3 ? sum_h_b3 : sum_h_b2;
  assign multiplier_b    = close3 ? sum_h_b3 : sum_d_b2;
  assign operand_a_sum   = close3 ? square_a_sum3   : cross_a_sum2;
  assign operand_a_carry = close3 ? square_a_carry3 : cross_a_carry2;
  assign operand_b_sum   = close3 ? square_b_sum3   : SQUARE_B_WIDTH'(cross_b_sum2);
  assign operand_b_carry = close3 ? square_b_carry3 : SQUARE_B_WIDTH'(cross_b_carry2);

  logic [20:0][GROUP_A_WIDTH-1:0] group_a_rows;
  logic [17:0][GROUP_B_WIDTH-1:0] group_b_rows;

  mre_product_rows #(
    .WIDTH     (16),
    .SUM_WIDTH (GROUP_A_WIDTH)
  ) u_group_a_product (
    .multiplicand (multiplicand_a),
    .multiplier   (multiplier_a),
    .rows         (group_a_rows[15:0])
  );

  mre_product_rows #(
    .WIDTH     (15),
    .SUM_WIDTH (GROUP_B_WIDTH)
  ) u_group_b_product (
    .multiplicand (multiplicand_b),
    .multiplier   (multiplier_b),
    .rows         (group_b_rows[14:0])
  );

  // n times the window sum, complemented
  assign group_a_rows[16] = {~operand_a_sum[27:0], 3'b000};
  assign group_a_rows[17] = {~operand_a_sum[28:0], 2'b00};
  assign group_a_rows[18] = {~operand_a_carry[27:0], 3'b000};
  assign group_a_rows[19] = {~operand_a_carry[28:0], 2'b00};
  assign group_a_rows[20] = GROUP_A_CONSTANT;
  assign group_b_rows[15] = {~operand_b_sum, 3'b000};
  assign group_b_rows[16] = {~operand_b_carry, 3'b000};
  assign group_b_rows[17] = GROUP_B_CONSTANT;

  logic [GROUP_A_WIDTH-1:0] group_a_sum;
  logic [GROUP_A_WIDTH-1:0] group_a_carry;
  logic [GROUP_B_WIDTH-1:0] group_b_sum;
  logic [GROUP_B_WIDTH-1:0] group_b_carry;

  mre_csa_tree #(
    .ROWS  (21),
    .WIDTH (GROUP_A_WIDTH)
  ) u_group_a_tree (
    .rows  (group_a_rows),
    .sum   (group_a_sum),
    .carry (group_a_carry)
  );

  mre_csa_tree #(
    .ROWS  (18),
    .WIDTH (GROUP_B_WIDTH)
  ) u_group_b_tree (
    .rows  (group_b_rows),
    .sum   (group_b_sum),
    .carry (group_b_carry)
  );

  // Sh and Sd of group A times R(12) = 1365, the sum of 4^k for k = 0 to 5
  logic [1:0][15:0] scale_value;
  logic [1:0][25:0] scaled_next;

  assign scale_value = {sum_d_a2, sum_h_a2};

  for (genvar operand = 0; operand < 2; operand++) begin : g_scale
    logic [5:0][25:0] rows;
    logic [25:0]      partial;
    logic [25:0]      carry;

    for (genvar term = 0; term < 6; term++) begin : g_term
      assign rows[term] = 26'($signed(scale_value[operand])) << (2 * term);
    end

    mre_csa_tree #(
      .ROWS  (6),
      .WIDTH (26)
    ) u_tree (
      .rows  (rows),
      .sum   (partial),
      .carry (carry)
    );

    // Carry-select at bit 13, so that no carry runs the whole width. Flat
    // synthesis turns a single adder here into a ripple chain that fails
    // after placement.
    logic [13:0] low;
    logic [12:0] high;
    logic [12:0] high_carry;

    mre_prefix_add #(
      .WIDTH (14)
    ) u_low (
      .a        ({1'b0, partial[12:0]}),
      .b        ({1'b0, carry[12:0]}),
      .carry_in (1'b0),
      .sum      (low)
    );

    mre_prefix_add #(
      .WIDTH (13)
    ) u_high (
      .a        (partial[25:13]),
      .b        (carry[25:13]),
      .carry_in (1'b0),
      .sum      (high)
    );

    mre_prefix_add #(
      .WIDTH (13)
    ) u_high_carry (
      .a        (partial[25:13]),
      .b        (carry[25:13]),
      .carry_in (1'b1),
      .sum      (high_carry)
    );

    assign scaled_next[operand] = {low[13] ? high_carry : high, low[12:0]};
  end

  // stage 3 and 4, loaded once per window, with Sh R(n) and Sd R(n) for
  // R(12) = 1365 and R(8) = 2048
  logic [GROUP_A_WIDTH-1:0]     numerator_a_sum;
  logic [GROUP_A_WIDTH-1:0]     numerator_a_carry;
  logic [GROUP_A_WIDTH-1:0]     denominator_a_sum;
  logic [GROUP_A_WIDTH-1:0]     denominator_a_carry;
  logic [NUMERATOR_B_WIDTH-1:0] numerator_b_sum;
  logic [NUMERATOR_B_WIDTH-1:0] numerator_b_carry;
  logic [GROUP_B_WIDTH-1:0]     denominator_b_sum;
  logic [GROUP_B_WIDTH-1:0]     denominator_b_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      close3 <= 1'b0;
      close4 <= 1'b0;
    end else if (adv) begin
      close3 <= window_done2;
      close4 <= close3;
    end
  end

  always_ff @(posedge clk) begin
    if (adv && window_done2) begin
      odd_window3       <= odd_window2;
      blue3             <= blue2;
      entry3            <= window_entry;
      sum_h_a3          <= sum_h_a2;
      scaled_h_a        <= scaled_next[0];
      scaled_d_a        <= scaled_next[1];
      sum_h_b3          <= sum_h_b2;
      sum_d_b3          <= sum_d_b2;
      square_a_sum3     <= square_a_sum2;
      square_a_carry3   <= square_a_carry2;
      square_b_sum3     <= square_b_sum2;
      square_b_carry3   <= square_b_carry2;
      numerator_a_sum   <= group_a_sum;
      numerator_a_carry <= group_a_carry;
      numerator_b_sum   <= group_b_sum[NUMERATOR_B_WIDTH-1:0];
      numerator_b_carry <= group_b_carry[NUMERATOR_B_WIDTH-1:0];
    end
    if (adv && close3) begin
      denominator_a_sum   <= group_a_sum;
      denominator_a_carry <= group_a_carry;
      denominator_b_sum   <= group_b_sum;
      denominator_b_carry <= group_b_carry;
    end
  end

  // ==========================================================================
  // Divider operands
  // ==========================================================================

  // Plain adders from here on, because the stage has slack and the fastest
  // prefix form costs about twice the area of a lookahead adder (Automated
  // Synthesis of a High-Speed Adder, section 3). The sums resolve to X = -N - 1, so N = ~X
  // and -N = X + 1.
  logic [GROUP_A_WIDTH-1:0]     numerator_a_total;
  logic [29:0]                  numerator_a_next;
  logic [NUMERATOR_B_WIDTH-1:0] numerator_b_total;
  logic [27:0]                  numerator_b_next;
  logic                         negative_a;
  logic                         negative_b;
  logic [29:0]                  magnitude_a;
  logic [29:0]                  magnitude_b;

  assign numerator_a_total = numerator_a_sum + numerator_a_carry;
  assign numerator_a_next  = 30'(numerator_a_sum + numerator_a_carry + 1'b1);
  assign numerator_b_total = numerator_b_sum + numerator_b_carry;
  assign numerator_b_next  = 28'(numerator_b_sum + numerator_b_carry + 1'b1);
  assign negative_a        = ~numerator_a_total[GROUP_A_WIDTH-1];
  assign negative_b        = ~numerator_b_total[NUMERATOR_B_WIDTH-1];
  assign magnitude_a       = negative_a ? numerator_a_next : ~numerator_a_total[29:0];
  assign magnitude_b       = {2'b00, negative_b ? numerator_b_next : ~numerator_b_total[27:0]};

  // D = ~X
  logic [29:0] denominator_a;
  logic [27:0] denominator_b;

  assign denominator_a = ~30'(denominator_a_sum + denominator_a_carry);
  assign denominator_b = ~28'(denominator_b_sum + denominator_b_carry);

  // D is zero only when every hq of the window is equal, and N is then zero
  // as well. Such a divisor is sent as 1, which gives the gain of 0 that the
  // zero divisor calls for without a test in the dividers.
  logic        zero_a;
  logic        zero_b;
  logic [29:0] divisor_a;
  logic [29:0] divisor_b;

  assign zero_a    = denominator_a == 30'd0;
  assign zero_b    = denominator_b == 28'd0;
  assign divisor_a = {denominator_a[29:1], denominator_a[0] | zero_a};
  assign divisor_b = {2'b00, denominator_b[27:1], denominator_b[0] | zero_b};

  // Stage 5, loaded as the window leaves stage 4. The window fields of stage
  // 3 change only when the next window leaves stage 2, two advances after
  // this load, so the dividers still take them from stage 5.
  logic        close5;
  logic [29:0] magnitude_a5;
  logic [29:0] magnitude_b5;
  logic        negative_a5;
  logic        negative_b5;
  logic [29:0] divisor_a5;
  logic [29:0] divisor_b5;

  always_ff @(posedge clk) begin
    if (rst) begin
      close5 <= 1'b0;
    end else if (adv) begin
      close5 <= close4;
    end
  end

  always_ff @(posedge clk) begin
    if (adv && close4) begin
      magnitude_a5 <= magnitude_a;
      magnitude_b5 <= magnitude_b;
      negative_a5  <= negative_a;
      negative_b5  <= negative_b;
      divisor_a5   <= divisor_a;
      divisor_b5   <= divisor_b;
    end
  end

  // normalized divisor and dividend for the digit selection of the dividers
  logic [30:0] dividend_a;
  logic [30:0] dividend_b;
  logic [28:0] divisor_normal_a;
  logic [28:0] divisor_normal_b;
  logic        high_greater_a;
  logic        high_greater_b;
  logic        high_equal_a;
  logic        high_equal_b;
  logic        low_at_least_a;
  logic        low_at_least_b;

  mre_normalize u_normalize_a (
    .magnitude      (magnitude_a5),
    .divisor        (divisor_a5),
    .dividend       (dividend_a),
    .divisor_normal (divisor_normal_a),
    .high_greater   (high_greater_a),
    .high_equal     (high_equal_a),
    .low_at_least   (low_at_least_a)
  );

  mre_normalize u_normalize_b (
    .magnitude      (magnitude_b5),
    .divisor        (divisor_b5),
    .dividend       (dividend_b),
    .divisor_normal (divisor_normal_b),
    .high_greater   (high_greater_b),
    .high_equal     (high_equal_b),
    .low_at_least   (low_at_least_b)
  );

  logic [25:0] scaled_h_b;
  logic [25:0] scaled_d_b;

  assign scaled_h_b = {sum_h_b3, 11'd0};
  assign scaled_d_b = {sum_d_b3, 11'd0};

  // red to dividers 0 and 1, blue to dividers 2 and 3
  assign div_dividend[0]     = blue3 ? dividend_b       : dividend_a;
  assign div_dividend[1]     = blue3 ? dividend_a       : dividend_b;
  assign div_negative[0]     = blue3 ? negative_b5      : negative_a5;
  assign div_negative[1]     = blue3 ? negative_a5      : negative_b5;
  assign div_divisor[0]      = blue3 ? divisor_normal_b : divisor_normal_a;
  assign div_divisor[1]      = blue3 ? divisor_normal_a : divisor_normal_b;
  assign div_high_greater[0] = blue3 ? high_greater_b   : high_greater_a;
  assign div_high_greater[1] = blue3 ? high_greater_a   : high_greater_b;
  assign div_high_equal[0]   = blue3 ? high_equal_b     : high_equal_a;
  assign div_high_equal[1]   = blue3 ? high_equal_a     : high_equal_b;
  assign div_low_at_least[0] = blue3 ? low_at_least_b   : low_at_least_a;
  assign div_low_at_least[1] = blue3 ? low_at_least_a   : low_at_least_b;
  assign div_sum_h[0]        = blue3 ? scaled_h_b       : scaled_h_a;
  assign div_sum_h[1]        = blue3 ? scaled_h_a       : scaled_h_b;
  assign div_sum_d[0]        = blue3 ? scaled_d_b       : scaled_d_a;
  assign div_sum_d[1]        = blue3 ? scaled_d_a       : scaled_d_b;

  // window j to dividers j mod 2 and 2 + j mod 2
  assign div_load[0] = adv && close5 && !odd_window3;
  assign div_load[1] = adv && close5 && odd_window3;
  assign div_load[2] = adv && close5 && !odd_window3;
  assign div_load[3] = adv && close5 && odd_window3;
  assign div_entry   = entry3;

endmodule
