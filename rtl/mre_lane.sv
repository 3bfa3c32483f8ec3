// ============================================================================
// mre_lane.sv  Gain interpolation and correction of one pixel
// ============================================================================

module mre_lane
  import mre_pkg::*;
#(
  parameter bit ODD_COLUMN = 1'b0
)(
  input  logic                        clk,
  input  logic                        adv,
  input  logic                        scan_en,

  // lane stage
  input  logic [7:0]                  dly_beat,
  input  logic [ENTRY_WIDTH-1:0]      dly_entry0,
  input  logic                        dly_active,
  input  logic                        dly_blue,
  input  logic [13:0]                 dly_sample,

  // later stages of the row delay, the weight one stage ahead of its use
  input  logic [14:0]                 interp_d,
  input  logic [14:0]                 interp_h,
  input  logic [4:0]                  limit_weight,

  // register file, left and right window
  output logic [1:0][ENTRY_WIDTH-1:0] rd_index,
  input  logic [1:0][47:0]            rd_data,

  output logic [15:0]                 lane_sample
);

  logic stage_clk;

  mre_clk_gate u_stage_gate (
    .clk     (clk),
    .enable  (adv),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  // -------------------------------------------------------------- windows --

  logic [5:0] window_left;
  logic [5:0] window_right;
  logic [6:0] entry_left;
  logic [6:0] entry_right;

  assign window_left  = (dly_beat < 8'd2) ? 6'd0 : 6'((dly_beat - 8'd2) >> 2);
  assign window_right = (dly_beat >= 8'd254) ? 6'd63 : 6'((dly_beat + 8'd2) >> 2);
  assign entry_left   = 7'(dly_entry0) + 7'(window_left);
  assign entry_right  = 7'(dly_entry0) + 7'(window_right);

  // --------------------------------------------------------- read indexes --

  logic [1:0]  phase_read;
  logic        active_read;
  logic        blue_read;
  logic [13:0] sample_read;

  always_ff @(posedge stage_clk) begin
    rd_index[0] <= ENTRY_WIDTH'(entry_left % 7'(DEPTH));
    rd_index[1] <= ENTRY_WIDTH'(entry_right % 7'(DEPTH));
    phase_read  <= dly_beat[1:0];
    active_read <= dly_active;
    blue_read   <= dly_blue;
    sample_read <= dly_sample;
  end

  // -------------------------------------------------------- coefficients --

  logic [1:0]  phase_coef;
  logic        active_coef;
  logic [13:0] sample_coef;
  logic [11:0] gain_left;
  logic [11:0] gain_right;
  logic [11:0] offset_left;
  logic [11:0] offset_right;

  always_ff @(posedge stage_clk) begin
    gain_left    <= blue_read ? rd_data[0][35:24] : rd_data[0][11:0];
    offset_left  <= blue_read ? rd_data[0][47:36] : rd_data[0][23:12];
    gain_right   <= blue_read ? rd_data[1][35:24] : rd_data[1][11:0];
    offset_right <= blue_read ? rd_data[1][47:36] : rd_data[1][23:12];
    phase_coef   <= phase_read;
    active_coef  <= active_read;
    sample_coef  <= sample_read;
  end

  // ---------------------------------------------------------- interpolation --

  // With t = (x + 4) mod 8 and x = 2 beat + ODD_COLUMN, the weights 15 - 2t
  // and 2t + 1 have complementary upper bits, so G = gl + gr + the sum of
  // 2^(k+1) (t[k] ? gr : gl), five rows instead of eight.
  logic [2:0] position;

  assign position = {~phase_coef[1], phase_coef[0], ODD_COLUMN};

  function automatic logic [4:0][15:0] blend_rows(input logic [11:0] left, input logic [11:0] right, input logic [2:0] select);
    logic [4:0][15:0] rows;
    rows[0] = 16'($signed(left));
    rows[1] = 16'($signed(right));
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      rows[bit_index+2] = 16'($signed(select[bit_index] ? right : left)) << (bit_index + 1);
    end
    return rows;
  endfunction

  logic [15:0] gain_sum;
  logic [15:0] gain_carry;
  logic [15:0] offset_sum;
  logic [15:0] offset_carry;

  mre_csa_tree #(
    .ROWS  (5),
    .WIDTH (16)
  ) u_gain_tree (
    .rows  (blend_rows(gain_left, gain_right, position)),
    .sum   (gain_sum),
    .carry (gain_carry)
  );

  mre_csa_tree #(
    .ROWS  (5),
    .WIDTH (16)
  ) u_offset_tree (
    .rows  (blend_rows(offset_left, offset_right, position)),
    .sum   (offset_sum),
    .carry (offset_carry)
  );

  logic        active_interp;
  logic [13:0] sample_interp;
  logic [15:0] gain;
  logic [15:0] offset;

  always_ff @(posedge stage_clk) begin
    gain          <= gain_sum + gain_carry;
    offset        <= offset_sum + offset_carry;
    active_interp <= active_coef;
    sample_interp <= sample_coef;
  end

  // -------------------------------------------------------- alias estimate --

  // G h in carry-save form, exact modulo 2^31 since |G h| <= 2^29
  logic [15:0][30:0] product_rows;
  logic [16:0][30:0] product_terms;
  logic [30:0]       product_sum_next;
  logic [30:0]       product_carry_next;

  mre_product_rows #(
    .WIDTH     (16),
    .SUM_WIDTH (31)
  ) u_product_rows (
    .multiplicand (gain),
    .multiplier   ({interp_h[14], interp_h}),
    .rows         (product_rows)
  );

  // Baugh-Wooley constant, 2^16 modulo 2^31
  assign product_terms = {31'h10000, product_rows};

  mre_csa_tree #(
    .ROWS  (17),
    .WIDTH (31)
  ) u_product_tree (
    .rows  (product_terms),
    .sum   (product_sum_next),
    .carry (product_carry_next)
  );

  logic        active_product;
  logic [13:0] sample_product;
  logic [30:0] product_sum;
  logic [30:0] product_carry;
  logic [15:0] deviation;

  always_ff @(posedge stage_clk) begin
    product_sum    <= product_sum_next;
    product_carry  <= product_carry_next;
    deviation      <= 16'($signed(interp_d)) - 16'($signed(offset) >>> 1);
    active_product <= active_interp;
    sample_product <= sample_interp;
  end

  // ---------------------------------------------------------------- split --

  // Bits 17 to 0 of both sums of the limit are resolved a stage ahead of
  // the rest, so that no carry chain of the limit runs over more than 13
  // bits. The difference G h - dev 2^14 takes dev inverted with ones below
  // bit 14, and its +1 as the carry-in of the low part.
  logic [30:0] margin_sum;
  logic [30:0] margin_carry;
  logic [18:0] low_total;
  logic [18:0] low_margin;

  mre_csa_tree #(
    .ROWS  (3),
    .WIDTH (31)
  ) u_margin_tree (
    .rows  ({product_sum, product_carry, ~(31'($signed(deviation)) << 14)}),
    .sum   (margin_sum),
    .carry (margin_carry)
  );

  assign low_total  = {1'b0, product_sum[17:0]} + {1'b0, product_carry[17:0]};
  assign low_margin = {1'b0, margin_sum[17:0]} + {1'b0, margin_carry[17:0]} + 19'd1;

  logic        active_split;
  logic [13:0] sample_split;
  logic [15:0] deviation_split;
  logic [12:0] upper_sum;
  logic [12:0] upper_carry;
  logic [3:0]  high_low;
  logic        low_carry;
  logic [12:0] upper_margin_sum;
  logic [12:0] upper_margin_carry;
  logic        margin_low_carry;

  always_ff @(posedge stage_clk) begin
    upper_sum          <= product_sum[30:18];
    upper_carry        <= product_carry[30:18];
    high_low           <= low_total[17:14];
    low_carry          <= low_total[18];
    upper_margin_sum   <= margin_sum[30:18];
    upper_margin_carry <= margin_carry[30:18];
    margin_low_carry   <= low_margin[18];
    deviation_split    <= deviation;
    active_split       <= active_product;
    sample_split       <= sample_product;
  end

  // ---------------------------------------------------------------- limit --

  // a_raw = floor(G h / 2^14) is below dev exactly when G h - dev 2^14 < 0,
  // and that difference stays within 31 bits
  logic [16:0] product_high;
  logic [12:0] margin_high;
  logic [15:0] alias_raw;
  logic        raw_negative;
  logic        dev_negative;
  logic        raw_below;
  logic [15:0] alias_next;

  assign product_high = {upper_sum + upper_carry + 13'(low_carry), high_low};
  assign margin_high  = upper_margin_sum + upper_margin_carry + 13'(margin_low_carry);

  assign alias_raw    = product_high[15:0];
  assign raw_negative = product_high[16];
  assign dev_negative = deviation_split[15];
  assign raw_below    = margin_high[12];

  // a zero a_raw or dev gives zero from min() as well
  always_comb begin
    if (!raw_negative && !dev_negative) begin
      alias_next = raw_below ? alias_raw : deviation_split;
    end else if (raw_negative && dev_negative) begin
      alias_next = raw_below ? deviation_split : alias_raw;
    end else begin
      alias_next = 16'd0;
    end
  end

  logic        active_limit;
  logic [13:0] sample_limit;
  logic [15:0] alias_value;

  always_ff @(posedge stage_clk) begin
    alias_value  <= alias_next;
    active_limit <= active_split;
    sample_limit <= sample_split;
  end

  // The weight is taken one stage early and held in each lane, so that its
  // bits fan out to the rows of one lane only
  logic [4:0] weight;

  always_ff @(posedge stage_clk) begin
    weight <= limit_weight;
  end

  // --------------------------------------------------------------- weight --

  // S - floor((a w + 16) / 32) = floor((32 S + 15 - a w) / 32). Each row of
  // a w enters inverted, and its +1 joins the constant, 15 + 5 = 20. Bits 4
  // to 0 give only their carry, which is taken here, so that the last stage
  // adds 17 bits.
  logic [5:0][21:0] correction_rows;
  logic [21:0]      correction_sum;
  logic [21:0]      correction_carry;
  logic [5:0]       correction_low;

  always_comb begin
    correction_rows[5] = {3'b000, sample_limit, 5'b10100};
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      correction_rows[bit_index] = ~(22'($signed(alias_value & {16{weight[bit_index]}})) << bit_index);
    end
  end

  mre_csa_tree #(
    .ROWS  (6),
    .WIDTH (22)
  ) u_correction_tree (
    .rows  (correction_rows),
    .sum   (correction_sum),
    .carry (correction_carry)
  );

  assign correction_low = {1'b0, correction_sum[4:0]} + {1'b0, correction_carry[4:0]};

  logic        active_weight;
  logic [13:0] sample_weight;
  logic [16:0] upper_correction_sum;
  logic [16:0] upper_correction_carry;
  logic        correction_low_carry;

  always_ff @(posedge stage_clk) begin
    upper_correction_sum   <= correction_sum[21:5];
    upper_correction_carry <= correction_carry[21:5];
    correction_low_carry   <= correction_low[5];
    active_weight          <= active_limit;
    sample_weight          <= sample_limit;
  end

  // ----------------------------------------------------------- correction --

  logic [16:0] corrected;
  logic [15:0] lane_next;

  assign corrected = upper_correction_sum + upper_correction_carry + 17'(correction_low_carry);

  always_comb begin
    if (!active_weight) begin
      lane_next = {2'b00, sample_weight};
    end else if (corrected[16]) begin
      lane_next = 16'd0;
    end else if (corrected[15:14] != 2'b00) begin
      lane_next = 16'd16383;
    end else begin
      lane_next = {2'b00, corrected[13:0]};
    end
  end

  always_ff @(posedge stage_clk) begin
    lane_sample <= lane_next;
  end

endmodule
