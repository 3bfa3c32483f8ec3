// ============================================================================
// x_check.sv  Four-state reset testbench on the RTL or netlist
// ============================================================================

`timescale 1ns / 1ps

module x_check_tb #(
  parameter bit NETLIST = 1'b0
);

  localparam realtime CLK_PERIOD  = 1.176;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime RESET_TIME  = 80.0;
  localparam realtime CHECK_START = 50.0;
  localparam int      PCLK_CYCLES = 300;
  localparam int      OUTPUTS     = 10;
  localparam int      BEATS       = 8;

  // ---------------------------------------------------------------- clocks

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_PERIOD / 2)  clk  = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // ------------------------------------------------------------------ ports

  logic        rst_n         = 1'b0;
  logic        presetn       = 1'b0;
  logic        pix_in_valid  = 1'b0;
  logic [31:0] pix_in_data   = 32'd0;
  logic        pix_in_sof    = 1'b0;
  logic        pix_in_eol    = 1'b0;
  logic        pix_in_eos    = 1'b0;
  logic        pix_in_eof    = 1'b0;
  logic        pix_out_ready = 1'b0;
  logic        apb_psel      = 1'b0;
  logic        apb_penable   = 1'b0;
  logic        apb_pwrite    = 1'b0;
  logic [11:0] apb_paddr     = 12'd0;
  logic [31:0] apb_pwdata    = 32'd0;

  wire         pix_in_ready;
  wire         pix_out_valid;
  wire  [31:0] pix_out_data;
  wire         pix_out_sof;
  wire         pix_out_eol;
  wire         pix_out_eos;
  wire         pix_out_eof;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire  [15:0] scan_out;

  blois_mre dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (pix_in_ready),
    .pix_in_data   (pix_in_data),
    .pix_in_sof    (pix_in_sof),
    .pix_in_eol    (pix_in_eol),
    .pix_in_eos    (pix_in_eos),
    .pix_in_eof    (pix_in_eof),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready),
    .pix_out_data  (pix_out_data),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_eos   (pix_out_eos),
    .pix_out_eof   (pix_out_eof),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------- sampling

  // Each output is sampled at the falling edge of its own clock, scan_out at
  // both, from 50 ns into the reset, once both synchronizers have passed it on.
  string   names   [OUTPUTS] = '{"pix_in_ready", "pix_out_valid", "pix_out_sof", "pix_out_eol",
                                 "pix_out_eos", "pix_out_eof", "scan_out", "apb_pready",
                                 "apb_pslverr", "irq"};
  int      unknown [OUTPUTS];
  realtime first   [OUTPUTS];
  int      samples;
  bit      checking = 1'b0;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first[index]   = 0.0;
    end
    samples = 0;
    #(CHECK_START);
    checking = 1'b1;
  end

  task automatic sample(input int index, input bit known);
    if (!known) begin
      if (unknown[index] == 0) begin
        first[index] = $realtime;
      end
      unknown[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample(0, !$isunknown(pix_in_ready));
      sample(1, !$isunknown(pix_out_valid));
      sample(2, !$isunknown(pix_out_sof));
      sample(3, !$isunknown(pix_out_eol));
      sample(4, !$isunknown(pix_out_eos));
      sample(5, !$isunknown(pix_out_eof));
      sample(6, !$isunknown(scan_out));
      samples++;
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample(6, !$isunknown(scan_out));
      sample(7, !$isunknown(apb_pready));
      sample(8, !$isunknown(apb_pslverr));
      sample(9, !$isunknown(irq));
      samples++;
    end
  end

  // ---------------------------------------------------------------- traffic

  int apb_errors = 0;

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waits;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    data = apb_prdata;
    if (apb_pready !== 1'b1) begin
      apb_errors++;
      $display("FAIL read of 0x%03h not completed in 64 pclk cycles", address);
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // The first beats of a frame, offered under valid/ready
  int accepted = 0;

  task automatic offer_beats(input int count);
    for (int beat = 0; beat < count; beat++) begin
      pix_in_valid <= 1'b1;
      pix_in_data  <= {2'b00, 14'(100 + 2 * beat), 2'b00, 14'(101 + 2 * beat)};
      pix_in_sof   <= beat == 0;
      do begin
        @(posedge clk);
      end while (pix_in_ready !== 1'b1);
      accepted++;
    end
    pix_in_valid <= 1'b0;
    pix_in_sof   <= 1'b0;
  endtask

  initial begin
    logic [31:0] data;

    // The sink stalls through the reset, so that the output valid has to be
    // cleared by the reset and cannot drain
    #(RESET_TIME);
    rst_n         = 1'b1;
    presetn       = 1'b1;
    pix_out_ready = 1'b1;

    repeat (20) @(posedge pclk);
    apb_read(12'h000, data);
    if (data !== 32'h4d52_4531) begin
      apb_errors++;
      $display("FAIL ID read 0x%08h", data);
    end
    apb_read(12'h014, data);
    apb_read(12'h400, data);

    fork
      offer_beats(BEATS);
      apb_read(12'h804, data);
    join_any
  end

  // ----------------------------------------------------------------- result

  // In the netlist each scan_out bit shows the last flop of its chain, which
  // can be a data register without reset, so scan_out is reported, not judged
  initial begin
    int failures;
    int checked;
    #(RESET_TIME + PCLK_CYCLES * PCLK_PERIOD);
    failures = apb_errors;
    checked  = 0;
    if (accepted != BEATS) begin
      failures++;
      $display("FAIL %0d of %0d offered beats accepted", accepted, BEATS);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (NETLIST && names[index] == "scan_out") begin
        $display("SKIP %-13s last flop of each chain, unknown in %0d samples", names[index], unknown[index]);
        continue;
      end
      checked++;
      if (unknown[index] == 0) begin
        $display("PASS %-13s known in every sample", names[index]);
      end else begin
        failures++;
        $display("FAIL %-13s unknown in %0d samples, first at %0.3f ns",
                 names[index], unknown[index], first[index]);
      end
    end
    if (failures == 0) begin
      $display("PASS x_check %0d control outputs known in %0d samples after reset", checked, samples);
    end else begin
      $display("FAIL x_check %0d failures", failures);
    end
    $finish;
  end

endmodule
