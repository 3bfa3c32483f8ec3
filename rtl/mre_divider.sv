// ============================================================================
// mre_divider.sv  Radix-4 SRT gain division and offset
// ============================================================================

module mre_divider
  import mre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   load,
  input  logic [ENTRY_WIDTH-1:0] load_entry,
  input  logic [30:0]            load_dividend,
  input  logic                   load_negative,
  input  logic [28:0]            load_divisor,
  input  logic                   load_high_greater,
  input  logic                   load_high_equal,
  input  logic                   load_low_at_least,
  input  logic [25:0]            load_sum_h,
  input  logic [25:0]            load_sum_d,
  output logic                   wr_en,
  output logic [ENTRY_WIDTH-1:0] wr_index,
  output logic [23:0]            wr_data
);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Steps 0 to 5 select the quotient digits and steps 1 to 6 take in the
  // digit before. Step 6 starts the sign of the final remainder, step 7
  // applies the correction and resolves the offset sum in pieces, and the
  // finish stage behind it, which writes the register file, overlaps the
  // first step of the next division.
  logic       busy;
  logic [2:0] step;
  logic       digit_step;
  logic       first_digit;
  logic       last_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= 3'd0;
    end else if (load) begin
      busy <= 1'b1;
      step <= 3'd0;
    end else if (busy) begin
      busy <= step != 3'd7;
      step <= step + 3'd1;
    end
  end

  assign digit_step  = step != 3'd0 && step != 3'd7;
  assign first_digit = step == 3'd1;
  assign last_step   = busy && step == 3'd7;

  // ==========================================================================
  // Operands
  // ==========================================================================

  // The divisor is normalized to [2^29, 2^30), so its leading one is not
  // held. The dividend enters the remainder as 4 w(0), with w(0) a quarter
  // of it.
  logic [28:0]            divisor;
  logic                   negative;
  logic                   high_greater;
  logic                   high_equal;
  logic                   low_at_least;
  logic [ENTRY_WIDTH-1:0] entry;
  logic                   saturate;

  always_ff @(posedge clk) begin
    if (load) begin
      divisor      <= load_divisor;
      negative     <= load_negative;
      high_greater <= load_high_greater;
      high_equal   <= load_high_equal;
      low_at_least <= load_low_at_least;
      entry        <= load_entry;
    end
  end

  // |N| >= 2D gives 2047 or 2048
  assign saturate = high_greater | (high_equal & low_at_least);

  // ==========================================================================
  // Digit selection
  // ==========================================================================

  // The remainder is held in carry-save form as 4 w, three integer and 30
  // fraction bits, and the digit comes from the sum of its top seven bits.
  logic [32:0] remainder_sum;
  logic [32:0] remainder_carry;
  logic [6:0]  estimate;

  assign estimate = remainder_sum[32:26] + remainder_carry[32:26];

  // Selection bounds in sixteenths for each eighth of the divisor range
  // [1/2, 1), inside the ranges that keep |w| <= 2/3 d with an estimate up
  // to 1/8 below 4 w
  logic signed [6:0] bound_two;
  logic signed [6:0] bound_one;
  logic signed [6:0] bound_zero;
  logic signed [6:0] bound_minus;

  always_comb begin
    case (divisor[28:26])
      3'd0: begin
        bound_two   = 7'sd12;
        bound_one   = 7'sd4;
        bound_zero  = -7'sd4;
        bound_minus = -7'sd13;
      end
      3'd1: begin
        bound_two   = 7'sd14;
        bound_one   = 7'sd4;
        bound_zero  = -7'sd6;
        bound_minus = -7'sd15;
      end
      3'd2: begin
        bound_two   = 7'sd15;
        bound_one   = 7'sd4;
        bound_zero  = -7'sd6;
        bound_minus = -7'sd16;
      end
      3'd3: begin
        bound_two   = 7'sd16;
        bound_one   = 7'sd4;
        bound_zero  = -7'sd6;
        bound_minus = -7'sd18;
      end
      3'd4: begin
        bound_two   = 7'sd18;
        bound_one   = 7'sd6;
        bound_zero  = -7'sd6;
        bound_minus = -7'sd20;
      end
      3'd5: begin
        bound_two   = 7'sd20;
        bound_one   = 7'sd6;
        bound_zero  = -7'sd8;
        bound_minus = -7'sd20;
      end
      3'd6: begin
        bound_two   = 7'sd20;
        bound_one   = 7'sd8;
        bound_zero  = -7'sd8;
        bound_minus = -7'sd22;
      end
      default: begin
        bound_two   = 7'sd24;
        bound_one   = 7'sd8;
        bound_zero  = -7'sd8;
        bound_minus = -7'sd24;
      end
    endcase
  end

  logic above_two;
  logic above_one;
  logic above_zero;
  logic above_minus;
  logic select_two;
  logic select_one;
  logic select_plus;

  assign above_two   = $signed(estimate) >= bound_two;
  assign above_one   = $signed(estimate) >= bound_one;
  assign above_zero  = $signed(estimate) >= bound_zero;
  assign above_minus = $signed(estimate) >= bound_minus;

  // digit magnitude 2 or 1, and a digit of 0 or more
  assign select_two  = above_two | ~above_minus;
  assign select_one  = (above_one & ~above_two) | (above_minus & ~above_zero);
  assign select_plus = above_zero;

  // ==========================================================================
  // Remainder
  // ==========================================================================

  // 4 w - q d, with -q d complemented for q >= 0 and its one entering as the
  // free carry bit
  logic [32:0] multiple;
  logic [32:0] subtrahend;
  logic [32:0] remainder_xor;
  logic [32:0] remainder_majority;

  assign multiple           = select_two ? {3'b001, divisor, 1'b0} : (select_one ? {4'b0001, divisor} : 33'd0);
  assign subtrahend         = select_plus ? ~multiple : multiple;
  assign remainder_xor      = remainder_sum ^ remainder_carry ^ subtrahend;
  assign remainder_majority = (remainder_sum & remainder_carry) | (remainder_sum & subtrahend) | (remainder_carry & subtrahend);

  always_ff @(posedge clk) begin
    if (load) begin
      remainder_sum   <= {2'b00, load_dividend};
      remainder_carry <= 33'd0;
    end else begin
      remainder_sum   <= {remainder_xor[30:0], 2'b00};
      remainder_carry <= {remainder_majority[29:0], select_plus, 2'b00};
    end
  end

  // ==========================================================================
  // Digits and quotient
  // ==========================================================================

  // When |N| >= 2D the digits 2, 0, 0, 0, 0 and -1 give 2047 for N >= 0, and
  // a last digit of 0 gives 2048 for N < 0.
  logic digit_two;
  logic digit_one;
  logic digit_minus;
  logic forced_last;

  assign forced_last = step == 3'd5 && !negative;

  always_ff @(posedge clk) begin
    if (saturate) begin
      digit_two   <= step == 3'd0;
      digit_one   <= forced_last;
      digit_minus <= forced_last;
    end else begin
      digit_two   <= select_two;
      digit_one   <= select_one;
      digit_minus <= ~select_plus;
    end
  end

  // Q becomes 4 Q + q, where a negative digit borrows from the upper bits.
  // Q starts from zero at the first digit, which is never negative.
  logic [11:0] quotient;
  logic [1:0]  digit_low;
  logic [9:0]  quotient_base;
  logic [9:0]  quotient_upper;

  assign digit_low      = {digit_two | (digit_minus & digit_one), digit_one};
  assign quotient_base  = first_digit ? 10'd0 : quotient[9:0];
  assign quotient_upper = digit_minus ? quotient_base - 10'd1 : quotient_base;

  always_ff @(posedge clk) begin
    if (digit_step) begin
      quotient <= {quotient_upper, digit_low};
    end
  end

  // ==========================================================================
  // Offset
  // ==========================================================================

  // After digit k, partial = 4^k Sd R(n) - 4 Q(k) Sh R(n) sign(N) in
  // carry-save form, so after the last digit it holds 4 T R(n) for the
  // uncorrected quotient.
  logic [25:0] sum_h;
  logic [39:0] partial_sum;
  logic [39:0] partial_carry;
  logic [39:0] sum_h_wide;
  logic [39:0] term_base;
  logic [39:0] term;
  logic [1:0]  term_constant;
  logic [39:0] carry_word;
  logic [39:0] partial_xor;
  logic [39:0] partial_majority;

  // Sh R(n) is held complemented for N >= 0, and the ones that the
  // complement drops enter through the two low bits of the carry word,
  // which the shift leaves clear. The carry word counts as zero at the
  // first digit.
  assign sum_h_wide    = {{14{sum_h[25]}}, sum_h};
  assign term_base     = digit_minus ? ~sum_h_wide : sum_h_wide;
  assign term          = digit_two ? {term_base[38:0], 1'b0} : (digit_one ? term_base : 40'd0);
  assign term_constant = (digit_minus == negative) ? {digit_two, digit_one} : 2'b00;

  assign carry_word       = {partial_carry[39:2] & {38{~first_digit}}, term_constant};
  assign partial_xor      = partial_sum ^ carry_word ^ term;
  assign partial_majority = (partial_sum & carry_word) | (partial_sum & term) | (carry_word & term);

  always_ff @(posedge clk) begin
    if (load) begin
      sum_h       <= load_negative ? load_sum_h : ~load_sum_h;
      partial_sum <= {{14{load_sum_d[25]}}, load_sum_d};
    end else if (digit_step) begin
      partial_sum <= {partial_xor[37:0], 2'b00};
    end
  end

  // ==========================================================================
  // Remainder sign
  // ==========================================================================

  // The sign of 4 w(6) is split at bit 17 across a register, because as one
  // 33-bit carry chain it would not meet the period.
  logic [17:0] remainder_low;
  logic [15:0] remainder_high;
  logic [15:0] remainder_high_plus;
  logic        low_carry;
  logic        high_sign;
  logic        high_sign_plus;

  assign remainder_low       = {1'b0, remainder_sum[16:0]} + {1'b0, remainder_carry[16:0]};
  assign remainder_high      = remainder_sum[32:17] + remainder_carry[32:17];
  assign remainder_high_plus = remainder_sum[32:17] + remainder_carry[32:17] + 16'd1;

  always_ff @(posedge clk) begin
    low_carry      <= remainder_low[17];
    high_sign      <= remainder_high[15];
    high_sign_plus <= remainder_high_plus[15];
  end

  // ==========================================================================
  // Correction
  // ==========================================================================

  // A negative remainder takes one off the quotient, which adds 4 Sh R(n)
  // sign(N) to the offset sum. For N < 0 the held Sh R(n) is not
  // complemented, and its one enters at bit 2 of the carry word.
  logic        correct;
  logic [39:0] correction;
  logic [39:0] final_xor;
  logic [39:0] final_majority;
  logic [39:0] final_carry;

  assign correct        = (low_carry ? high_sign_plus : high_sign) & ~saturate;
  assign correction     = correct ? {~sum_h_wide[37:0], 2'b00} : 40'd0;
  assign final_xor      = partial_sum ^ partial_carry ^ correction;
  assign final_majority = (partial_sum & partial_carry) | (partial_sum & correction) | (partial_carry & correction);
  assign final_carry    = {final_majority[38:2], correct & negative, 2'b00};

  // ==========================================================================
  // Finish
  // ==========================================================================

  // The offset sum resolves in three pieces, bits 12:0 and 25:13 for the
  // remainder of the division by 2^26 and bits 39:26 for the quotient.
  logic [13:0] low_total;
  logic [13:0] middle_total;
  logic [13:0] high_total;

  assign low_total    = {1'b0, final_xor[12:0]} + {1'b0, final_carry[12:0]};
  assign middle_total = {1'b0, final_xor[25:13]} + {1'b0, final_carry[25:13]};
  assign high_total   = final_xor[39:26] + final_carry[39:26];

  // The next division writes the carry word and Q first at its step 1, so
  // the carry word takes the offset pieces at step 7 and both hold through
  // the finish stage while that division starts.
  always_ff @(posedge clk) begin
    if (digit_step) begin
      partial_carry <= {partial_majority[36:0], 3'b000};
    end else if (last_step) begin
      partial_carry <= {10'd0, high_total, middle_total, low_total[13], low_total[12:0] != 13'd0};
    end
  end

  logic                   finish_valid;
  logic [ENTRY_WIDTH-1:0] finish_entry;
  logic                   finish_negative;
  logic                   finish_correct;
  logic                   finish_low_carry;
  logic                   finish_low_nonzero;
  logic                   finish_middle_carry;
  logic [12:0]            finish_middle;
  logic [13:0]            finish_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= last_step;
    end
  end

  always_ff @(posedge clk) begin
    if (last_step) begin
      finish_entry    <= entry;
      finish_negative <= negative;
      finish_correct  <= correct;
    end
  end

  assign finish_high         = partial_carry[29:16];
  assign finish_middle_carry = partial_carry[15];
  assign finish_middle       = partial_carry[14:2];
  assign finish_low_carry    = partial_carry[1];
  assign finish_low_nonzero  = partial_carry[0];

  // gain = sign(N) (Q - correct)
  logic [11:0] gain_base;
  logic [11:0] gain_step;
  logic [11:0] gain;

  assign gain_base = finish_negative ? ~quotient : quotient;
  assign gain_step = finish_negative ? (finish_correct ? 12'd2 : 12'd1) : (finish_correct ? 12'hfff : 12'd0);
  assign gain      = gain_base + gain_step;

  // truncate toward zero, then saturate
  logic [13:0] middle_resolved;
  logic        carry_high;
  logic        remainder_nonzero;
  logic [13:0] high_plus_one;
  logic [13:0] high_plus_two;
  logic        round_up;
  logic [13:0] offset_trunc;
  logic [11:0] offset;

  assign middle_resolved   = {1'b0, finish_middle} + {13'd0, finish_low_carry};
  assign carry_high        = finish_middle_carry | middle_resolved[13];
  assign remainder_nonzero = finish_low_nonzero | middle_resolved[12:0] != 13'd0;
  assign high_plus_one     = finish_high + 14'd1;
  assign high_plus_two     = finish_high + 14'd2;
  assign round_up          = (carry_high ? high_plus_one[13] : finish_high[13]) & remainder_nonzero;

  always_comb begin
    if (carry_high) begin
      offset_trunc = round_up ? high_plus_two : high_plus_one;
    end else begin
      offset_trunc = round_up ? high_plus_one : finish_high;
    end
  end

  always_comb begin
    if (offset_trunc[13:11] == 3'b000 || offset_trunc[13:11] == 3'b111) begin
      offset = offset_trunc[11:0];
    end else begin
      offset = {offset_trunc[13], {11{~offset_trunc[13]}}};
    end
  end

  // ==========================================================================
  // Write
  // ==========================================================================

  assign wr_en    = finish_valid;
  assign wr_index = finish_entry;
  assign wr_data  = {offset, gain};

endmodule
