// ============================================================================
// mre_divider_tb.sv  Divider unit bench against the C model
// ============================================================================

`timescale 1ns/1ps

module mre_divider_tb;
  import mre_pkg::*;

  // ==========================================================================
  // Reference
  // ==========================================================================

  // gain and offset of the C model, linked into the bench
  import "DPI-C" function int mre_gain(input longint numerator, input longint denominator, inout int saturation);
  import "DPI-C" function int mre_offset(input int count, input longint sum_d, input longint sum_h, input int gain,
                                         inout int saturation);

  localparam int WRITE_LIMIT  = 11;
  localparam int SPACING      = 8;
  localparam int OUTSTANDING  = 4;
  localparam longint MAGNITUDE_MAX = (longint'(1) << 30) - 1;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   load = 1'b0;
  logic [ENTRY_WIDTH-1:0] load_entry = '0;
  logic [29:0]            magnitude = '0;
  logic [29:0]            divisor = 30'd1;
  logic                   load_negative = 1'b0;
  logic [25:0]            load_sum_h = '0;
  logic [25:0]            load_sum_d = '0;
  logic [30:0]            dividend;
  logic [28:0]            divisor_normal;
  logic                   high_greater;
  logic                   high_equal;
  logic                   low_at_least;
  logic                   wr_en;
  logic [ENTRY_WIDTH-1:0] wr_index;
  logic [23:0]            wr_data;

  always #0.5 clk = ~clk;

  mre_normalize u_normalize (
    .magnitude      (magnitude),
    .divisor        (divisor),
    .dividend       (dividend),
    .divisor_normal (divisor_normal),
    .high_greater   (high_greater),
    .high_equal     (high_equal),
    .low_at_least   (low_at_least)
  );

  mre_divider u_divider (
    .clk               (clk),
    .rst               (rst),
    .load              (load),
    .load_entry        (load_entry),
    .load_dividend     (dividend),
    .load_negative     (load_negative),
    .load_divisor      (divisor_normal),
    .load_high_greater (high_greater),
    .load_high_equal   (high_equal),
    .load_low_at_least (low_at_least),
    .load_sum_h        (load_sum_h),
    .load_sum_d        (load_sum_d),
    .wr_en             (wr_en),
    .wr_index          (wr_index),
    .wr_data           (wr_data)
  );

  // ==========================================================================
  // Expected writes
  // ==========================================================================

  longint                 cycle = 0;
  longint                 issue_cycle [$];
  logic [ENTRY_WIDTH-1:0] issue_entry [$];
  logic [23:0]            issue_data  [$];
  string                  issue_text  [$];
  int                     written = 0;
  int                     saturated = 0;
  int                     latency = -1;

  task automatic fail(input string message);
    $display("BENCH FAIL divider: %s (%0.3f ns)", message, $realtime);
    $finish;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if (wr_en) begin
        if (issue_cycle.size() == 0) fail($sformatf("write of entry %0d with no division loaded", wr_index));
        if (wr_index !== issue_entry[0] || wr_data !== issue_data[0])
          fail($sformatf("%s: entry %0d offset %0d gain %0d, expected entry %0d offset %0d gain %0d", issue_text[0],
                         wr_index, $signed(wr_data[23:12]), $signed(wr_data[11:0]), issue_entry[0],
                         $signed(issue_data[0][23:12]), $signed(issue_data[0][11:0])));
        if (latency < 0) latency = int'(cycle - issue_cycle[0]);
        if (int'(cycle - issue_cycle[0]) != latency)
          fail($sformatf("%s: written %0d cycles after its load, the first after %0d", issue_text[0],
                         cycle - issue_cycle[0], latency));
        void'(issue_cycle.pop_front());
        void'(issue_entry.pop_front());
        void'(issue_data.pop_front());
        void'(issue_text.pop_front());
        written++;
      end
      if (issue_cycle.size() > 0 && cycle - issue_cycle[0] >= WRITE_LIMIT)
        fail($sformatf("%s: no write within %0d cycles", issue_text[0], WRITE_LIMIT));
      if (issue_cycle.size() > OUTSTANDING) fail("more divisions open than the write limit allows");
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int divisions = 0;
  int gaps = 0;

  // One division: N, D, Sh and Sd as the regression forms them, with n = 8
  // or 12. D = 0 comes with N = 0, as in every window.
  task automatic divide(input longint numerator, input longint denominator, input longint sum_h, input longint sum_d,
                        input int count);
    int     saturation = 0;
    int     gain;
    int     offset;
    longint reciprocal;
    longint absolute;

    reciprocal = count == 8 ? 2048 : 1365;
    absolute   = numerator < 0 ? -numerator : numerator;
    if (absolute > MAGNITUDE_MAX || denominator < 0 || denominator > MAGNITUDE_MAX)
      fail($sformatf("operands out of range: N %0d D %0d", numerator, denominator));
    gain   = mre_gain(numerator, denominator, saturation);
    offset = mre_offset(count, sum_d, sum_h, gain, saturation);
    saturated += (saturation & 1) != 0;

    @(negedge clk);
    load          = 1'b1;
    load_entry    = ENTRY_WIDTH'(divisions % DEPTH);
    magnitude     = 30'(absolute);
    load_negative = numerator < 0;
    divisor       = denominator == 0 ? 30'd1 : 30'(denominator);
    load_sum_h    = 26'(sum_h * reciprocal);
    load_sum_d    = 26'(sum_d * reciprocal);
    issue_cycle.push_back(cycle + 1);
    issue_entry.push_back(load_entry);
    issue_data.push_back({12'(offset), 12'(gain)});
    issue_text.push_back($sformatf("division %0d (N %0d, D %0d, Sh %0d, Sd %0d, n %0d)", divisions, numerator,
                                   denominator, sum_h, sum_d, count));
    divisions++;
    @(negedge clk);
    load = 1'b0;
    repeat (SPACING - 1 + (gaps != 0 ? $urandom_range(0, 3) : 0)) @(negedge clk);
  endtask

  // Sh and Sd within the bounds of n samples of 12 bits
  function automatic longint window_sum(input int count);
    longint limit;
    limit = longint'(count) * 2048;
    case ($urandom_range(0, 5))
      0: window_sum = -limit;
      1: window_sum = limit - count;
      2: window_sum = 0;
      default: window_sum = longint'($urandom_range(0, 2 * limit - count)) - limit;
    endcase
  endfunction

  function automatic longint random_below(input longint limit);
    longint value;
    value = {$urandom(), $urandom()};
    if (value < 0) value = -value;
    random_below = limit <= 0 ? 0 : value % limit;
  endfunction

  // N with its sign, clipped to the numerator range
  task automatic divide_both_signs(input longint absolute, input longint denominator);
    int count;
    if (absolute < 0 || absolute > MAGNITUDE_MAX) return;
    count = $urandom_range(0, 1) ? 12 : 8;
    divide(absolute, denominator, window_sum(count), window_sum(count), count);
    count = $urandom_range(0, 1) ? 12 : 8;
    if (absolute != 0) divide(-absolute, denominator, window_sum(count), window_sum(count), count);
  endtask

  // Numerators at a quotient step q: |N| = ceil(q D / 1024) gives exactly q
  // and one less gives q - 1
  task automatic divide_at_quotient(input longint quotient, input longint denominator);
    longint threshold;
    threshold = (quotient * denominator + 1023) / 1024;
    divide_both_signs(threshold, denominator);
    divide_both_signs(threshold - 1, denominator);
  endtask

  int randoms = 20000;
  int seed = 1;

  initial begin
    void'($value$plusargs("randoms=%d", randoms));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gaps));
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // D = 0, 1 and the largest, with small and saturating numerators
    divide(0, 0, window_sum(12), window_sum(12), 12);
    divide(0, 0, window_sum(8), window_sum(8), 8);
    for (longint value = 0; value <= 3; value++) divide_both_signs(value, 1);
    divide_both_signs(MAGNITUDE_MAX, 1);
    divide_both_signs(MAGNITUDE_MAX, MAGNITUDE_MAX);
    divide_both_signs(MAGNITUDE_MAX - 1, MAGNITUDE_MAX);
    divide_both_signs(1, MAGNITUDE_MAX);
    divide_both_signs(0, MAGNITUDE_MAX);

    // every leading-one position of D, at the saturation threshold 2D, at
    // quotients 2047, 2048, 1024 and 1, and with a random |N| below 2D
    for (int position = 0; position < 30; position++) begin
      longint low;
      longint high;
      longint middle;
      low    = longint'(1) << position;
      high   = (longint'(1) << (position + 1)) - 1;
      middle = low + random_below(low);
      for (int index = 0; index < 3; index++) begin
        longint denominator;
        denominator = index == 0 ? low : (index == 1 ? middle : high);
        divide_both_signs(2 * denominator - 1, denominator);
        divide_both_signs(2 * denominator, denominator);
        divide_both_signs(2 * denominator + 1, denominator);
        divide_at_quotient(2047, denominator);
        divide_at_quotient(2048, denominator);
        divide_at_quotient(1024, denominator);
        divide_at_quotient(1, denominator);
        divide_at_quotient(longint'($urandom_range(2, 2046)), denominator);
        divide_both_signs(random_below(2 * denominator), denominator);
      end
    end

    // random operands, half of them below the saturation threshold
    for (int trial = 0; trial < randoms; trial++) begin
      longint denominator;
      longint absolute;
      denominator = random_below(longint'(1) << $urandom_range(1, 30)) + 1;
      if (denominator > MAGNITUDE_MAX) denominator = MAGNITUDE_MAX;
      absolute = $urandom_range(0, 1) ? random_below(2 * denominator) : random_below(MAGNITUDE_MAX + 1);
      divide_both_signs(absolute, denominator);
    end

    // drain
    repeat (2 * WRITE_LIMIT) @(negedge clk);
    if (issue_cycle.size() != 0) fail($sformatf("%0d divisions never written", issue_cycle.size()));
    if (written != divisions) fail($sformatf("%0d writes for %0d divisions", written, divisions));
    $display("divider: %0d divisions %0d to %0d cycles apart, %0d saturated, written %0d cycles after the load",
             divisions, SPACING, gaps != 0 ? SPACING + 3 : SPACING, saturated, latency);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(64'd200_000_000);
    fail("watchdog");
  end

endmodule
