// ============================================================================
// mre_reset_port_tb.sv  Handshake ports across core and APB resets
// ============================================================================

`timescale 1ns/1ps

module mre_reset_port_tb;

  import mre_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // register map
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_UPDATE    = 12'h010;
  localparam logic [11:0] ADDR_STATUS    = 12'h014;
  localparam logic [11:0] ADDR_IRQ_EN    = 12'h018;
  localparam logic [11:0] ADDR_READBACK  = 12'h450;
  localparam logic [31:0] CTRL_MASK      = 32'h0000_0007;
  localparam logic [31:0] IRQ_EN_MASK    = 32'h0000_0013;

  // STATUS in the first cycle after an APB reset: PENDING alone
  localparam logic [31:0] STATUS_AFTER   = 32'h0000_0008;

  // clocks and limits
  localparam real         PCLK_PERIOD_NS = 10.0;
  localparam real         PCLK_PHASE_NS  = 3.37;
  localparam int          LINES          = 8;
  localparam int          QUIET_CYCLES   = 1000;
  localparam int          RESUME_LIMIT   = 2000;
  localparam int          APB_EDGE_LIMIT = 200;
  localparam int          POLL_LIMIT     = 100;
  localparam real         RUN_LIMIT_NS   = 1.0e6;

  // sweep points
  localparam int          EARLY_POINTS   = 10;
  localparam int          RUNNING_POINTS = 20;
  localparam int          DRAIN_POINTS   = 10;
  localparam int          APB_FRACTIONS  = 3;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       part       = "all";
  real         period_ns  = 1.0;
  real         reset_ns   = 80.0;
  bit          setup_done = 1'b0;
  real         fractions [5] = '{0.1, 0.3, 0.5, 0.7, 0.9};

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk         = 1'b0;
  logic        pclk        = 1'b0;
  logic        rst_n       = 1'b0;
  logic        presetn     = 1'b0;

  logic        pix_in_valid = 1'b0;
  logic        pix_in_ready;
  logic [31:0] pix_in_data  = '0;
  logic        pix_in_sof   = 1'b0;
  logic        pix_in_eol   = 1'b0;
  logic        pix_in_eos   = 1'b0;
  logic        pix_in_eof   = 1'b0;

  logic        pix_out_valid;
  logic        pix_out_ready;
  logic [31:0] pix_out_data;
  logic        pix_out_sof;
  logic        pix_out_eol;
  logic        pix_out_eos;
  logic        pix_out_eof;

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [15:0] scan_out;

  assign pix_out_ready = 1'b1;

  // ==========================================================================
  // Design
  // ==========================================================================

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
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    wait (setup_done);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts at a phase that no multiple of the core period meets
  initial begin
    wait (setup_done);
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Failure and watchdog
  // ==========================================================================

  // Clocked processes stop with no delay, so that they stay free of timing
  // controls, and the main sequence waits so that it runs no further check
  function automatic void stop(input string check, input string message);
    $display("BENCH FAIL %s: %s (part %s, %0.3f ns)", check, message, part, $realtime);
    $finish;
  endfunction

  task automatic fail(input string check, input string message);
    stop(check, message);
    #1;
  endtask

  initial begin
    wait (setup_done);
    forever begin
      #(1000.0);
      if ($realtime > RUN_LIMIT_NS) fail("watchdog", $sformatf("run longer than %0.0f ns", RUN_LIMIT_NS));
    end
  end

  // ==========================================================================
  // Pixel source at full rate
  // ==========================================================================

  // Frames of one stripe of LINES lines. The source is reset with the core
  // and starts again at a frame start, which it presents from the first
  // edge after rst_n rises, while the synchronized reset still holds the
  // port closed.
  bit     source_on    = 1'b0;
  bit     restart      = 1'b0;
  int     in_line      = 0;
  int     in_beat      = 0;
  int     in_frames    = 0;
  int     in_eos_count = 0;
  longint in_eos_cycle = 0;
  longint cycle        = 0;

  function automatic logic [35:0] source_beat(input int line, input int beat, input int frame);
    logic [13:0] even;
    logic [13:0] odd;
    bit          eol;
    bit          eos;
    even = 14'(frame * 1031 + line * 257 + beat * 7);
    odd  = 14'(frame * 389 + line * 53 + beat * 911);
    eol  = beat == 255;
    eos  = eol && line == LINES - 1;
    return {line == 0 && beat == 0, eol, eos, eos, 2'b00, odd, 2'b00, even};
  endfunction

  always @(posedge clk) begin
    cycle++;

    // beat taken
    if (pix_in_valid && pix_in_ready) begin
      if (pix_in_sof) in_frames++;
      if (pix_in_eos) begin
        in_eos_count++;
        in_eos_cycle = cycle;
      end
      if (in_beat < 255) begin
        in_beat++;
      end else begin
        in_beat = 0;
        in_line = (in_line + 1) % LINES;
      end
    end

    // restart after a core reset
    if (!rst_n) begin
      restart = 1'b1;
    end else if (restart) begin
      restart = 1'b0;
      in_line = 0;
      in_beat = 0;
    end

    // next beat
    if (source_on || in_line != 0 || in_beat != 0) begin
      pix_in_valid <= 1'b1;
      {pix_in_sof, pix_in_eol, pix_in_eos, pix_in_eof, pix_in_data} <= source_beat(in_line, in_beat, in_frames);
    end else begin
      pix_in_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  // The first beat after a core reset opens the next frame. A beat taken
  // while the synchronized reset is high is left to the port rule.
  int out_beats  = 0;
  int out_frames = 0;
  bit out_open   = 1'b1;

  always @(posedge clk) begin
    if (pix_out_valid && pix_out_ready) begin
      if (!out_open && !pix_out_sof)
        stop("stream_resume", "the first output beat after a core reset carries no sof");
      out_open = 1'b1;
      out_beats++;
      if (pix_out_sof) out_frames++;
    end
    if (dut.rst) out_open = 1'b0;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Time of the last pclk edge at which the synchronized APB reset was high
  realtime apb_reset_last = 0.0;

  always @(posedge pclk) begin
    if (dut.prst) apb_reset_last = $realtime;
  end

  // The master holds its transfer through an APB reset, as a master outside
  // that reset does. It is a clocked process, so that a rule bound into the
  // design samples the select of the edge that ends a transfer before the
  // master lowers it. Edges are counted from the one that starts the setup
  // cycle to the one that ends the transfer.
  localparam int IDLE   = 0;
  localparam int SETUP  = 1;
  localparam int ACCESS = 2;

  int          apb_state       = IDLE;
  int          apb_edges       = 0;
  int          posted          = 0;
  int          served          = 0;
  bit          request_write   = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data    = '0;
  logic [31:0] result_data     = '0;
  bit          result_error    = 1'b0;
  int          result_edges    = 0;
  realtime     result_time     = 0.0;

  always @(posedge pclk) begin
    case (apb_state)
      IDLE: begin
        if (served < posted) begin
          apb_psel    <= 1'b1;
          apb_penable <= 1'b0;
          apb_pwrite  <= request_write;
          apb_paddr   <= request_address;
          apb_pwdata  <= request_data;
          apb_edges    = 0;
          apb_state    = SETUP;
        end
      end
      SETUP: begin
        apb_penable <= 1'b1;
        apb_edges    = 1;
        apb_state    = ACCESS;
      end
      default: begin
        apb_edges++;
        if (apb_pready) begin
          result_data  = apb_prdata;
          result_error = apb_pslverr;
          result_edges = apb_edges;
          result_time  = $realtime;
          apb_psel    <= 1'b0;
          apb_penable <= 1'b0;
          served++;
          apb_state    = IDLE;
        end else if (apb_edges > APB_EDGE_LIMIT) begin
          stop("apb_hang", $sformatf("access to %03h holds apb_pready low for %0d cycles", request_address, apb_edges));
        end
      end
    endcase
  end

  // posted between two edges, so the setup cycle starts at the next one
  task automatic apb_post(input bit write, input logic [11:0] address, input logic [31:0] data);
    request_write   = write;
    request_address = address;
    request_data    = data;
    posted++;
  endtask

  task automatic apb_wait(output logic [31:0] read_data,
                          output bit          error,
                          output int          edges,
                          output realtime     end_time);
    while (served < posted) @(posedge pclk);
    read_data = result_data;
    error     = result_error;
    edges     = result_edges;
    end_time  = result_time;
  endtask

  task automatic apb_transfer(input  bit          write,
                              input  logic [11:0] address,
                              input  logic [31:0] data,
                              output logic [31:0] read_data,
                              output bit          error,
                              output int          edges,
                              output realtime     end_time);
    @(posedge pclk);
    #(1.0);
    apb_post(write, address, data);
    apb_wait(read_data, error, edges, end_time);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit      error;
    int      edges;
    realtime end_time;
    apb_transfer(1'b0, address, '0, data, error, edges, end_time);
    if (error) fail("apb_error", $sformatf("read of %03h ends with apb_pslverr", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    int          edges;
    realtime     end_time;
    apb_transfer(1'b1, address, data, unused, error, edges, end_time);
    if (error) fail("apb_error", $sformatf("write of %08h to %03h ends with apb_pslverr", data, address));
  endtask

  task automatic wait_pending_clear(input string after);
    logic [31:0] value;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      apb_read(ADDR_UPDATE, value);
      if (!value[0]) return;
    end
    fail("update_handshake", $sformatf("UPDATE.PENDING still set after %0d reads following %s", POLL_LIMIT, after));
  endtask

  // A transfer held through the reset is decoded again from the first cycle
  // after it, so it ends two edges after the last reset cycle, or later for
  // a readback
  task automatic check_decoded_again(input string check, input realtime end_time, input bit exact);
    realtime earliest;
    earliest = apb_reset_last + 2.0 * PCLK_PERIOD_NS;
    if (end_time < earliest - 0.001 || (exact && end_time > earliest + 0.001))
      fail(check, $sformatf("transfer held through the reset ends at %0.3f ns, its setup cycle after the reset ends at %0.3f ns",
                            end_time, earliest - PCLK_PERIOD_NS));
  endtask

  // ==========================================================================
  // Rule counters
  // ==========================================================================

  // edges at which the reset alone held the port closed
  function automatic longint closed(input string port);
    case (port)
      "pix_in_ready":  return dut.u_stream_in.u_ready_reset_rule.closed;
      "pix_out_valid": return dut.u_stream_out.u_valid_reset_rule.closed;
      "apb_pready":    return dut.u_apb_regs.u_pready_reset_rule.closed;
      default:         return dut.u_apb_regs.u_pslverr_reset_rule.closed;
    endcase
  endfunction

  // ==========================================================================
  // Stream helpers
  // ==========================================================================

  task automatic wait_input(input int line, input int beat);
    do @(posedge clk); while (!(in_line == line && in_beat >= beat));
  endtask

  task automatic stream_stop();
    int quiet;
    source_on = 1'b0;
    quiet     = 0;
    while (quiet < QUIET_CYCLES) begin
      @(posedge clk);
      quiet = (pix_in_valid || pix_out_valid) ? 0 : quiet + 1;
    end
  endtask

  task automatic stream_one_frame();
    int frames;
    frames    = in_frames;
    source_on = 1'b1;
    while (in_frames == frames) @(posedge clk);
    source_on = 1'b0;
  endtask

  // ==========================================================================
  // Core reset sweeps
  // ==========================================================================

  int stream_resets   [string];
  int ready_resets    [string];
  int valid_resets    [string];
  int both_resets     [string];

  // rst_n falls a fraction of a period after the current clk edge and stays
  // low for the minimum length
  task automatic core_reset(input string name, input real fraction);
    longint ready_before;
    longint valid_before;
    int     frames;
    int     waited;
    bit     ready_hit;
    bit     valid_hit;

    ready_before = closed("pix_in_ready");
    valid_before = closed("pix_out_valid");
    #(period_ns * fraction);
    rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;

    // the stream starts again with the next frame
    frames = in_frames;
    waited = 0;
    while (in_frames == frames) begin
      @(posedge clk);
      waited++;
      if (waited > RESUME_LIMIT)
        fail("stream_resume", $sformatf("no sof beat taken within %0d cycles of the core reset", RESUME_LIMIT));
    end

    ready_hit = closed("pix_in_ready") != ready_before;
    valid_hit = closed("pix_out_valid") != valid_before;
    stream_resets[name]++;
    if (ready_hit) ready_resets[name]++;
    if (valid_hit) valid_resets[name]++;
    if (ready_hit && valid_hit) both_resets[name]++;
  endtask

  // input open, output not yet running
  task automatic sweep_early();
    source_on = 1'b1;
    for (int point = 0; point < EARLY_POINTS; point++) begin
      wait_input(1, 16 + 23 * point);
      core_reset("early", fractions[point % 5]);
    end
  endtask

  // input and output both streaming
  task automatic sweep_running();
    source_on = 1'b1;
    for (int point = 0; point < RUNNING_POINTS; point++) begin
      wait_input(4 + point % 4, (53 * point) % 256);
      core_reset("running", fractions[point % 5]);
    end
  endtask

  // input closed after the eos beat, output draining
  task automatic sweep_drain();
    int eos_count;
    source_on = 1'b1;
    for (int point = 0; point < DRAIN_POINTS; point++) begin
      eos_count = in_eos_count;
      while (in_eos_count == eos_count) @(posedge clk);
      while (cycle < in_eos_cycle + 16 + 64 * point) @(posedge clk);
      core_reset("drain", fractions[point % 5]);
    end
  endtask

  // ==========================================================================
  // APB reset sweeps
  // ==========================================================================

  int readback_points   = 0;
  int readback_hits     = 0;
  int readback_again    = 0;
  int readback_before   = 0;
  int register_points   [string];
  int register_hits     [string];

  // A COEF read with presetn falling at a sweep of offsets around its data
  // edge. The synchronized reset rises at the second pclk edge after the
  // fall, so a fall in the cycle that begins three edges before the end of
  // the transfer meets the edge at which the data is held.
  task automatic sweep_readback();
    logic [31:0] reference;
    logic [31:0] data;
    bit          error;
    int          latency;
    int          edges;
    realtime     end_time;
    longint      closed_before;

    stream_one_frame();
    stream_stop();
    apb_transfer(1'b0, ADDR_READBACK, '0, reference, error, latency, end_time);
    if (error) fail("readback_presetn", "COEF read ends with apb_pslverr with no reset");
    if (latency < 6)
      fail("readback_presetn", $sformatf("COEF read ends %0d edges after its start, too early for the sweep", latency));

    for (int lead = 6; lead >= 1; lead--) begin
      for (int step = 0; step < 2; step++) begin
        closed_before = closed("apb_pready");
        @(posedge pclk);
        #(1.0);
        apb_post(1'b0, ADDR_READBACK, '0);
        fork
          apb_wait(data, error, edges, end_time);
          begin
            @(posedge pclk);
            repeat (latency - lead) @(posedge pclk);
            #(PCLK_PERIOD_NS * (0.25 + 0.5 * step));
            presetn = 1'b0;
            #(reset_ns);
            presetn = 1'b1;
          end
        join

        readback_points++;
        if (closed("apb_pready") != closed_before) readback_hits++;
        if (error)
          fail("readback_presetn", $sformatf("COEF read with presetn falling %0d edges before its end ends with apb_pslverr",
                                             lead));
        if (data !== reference)
          fail("readback_presetn", $sformatf("COEF read with presetn falling %0d edges before its end reads %08h, expected %08h",
                                             lead, data, reference));
        if (apb_reset_last > end_time) begin
          readback_before++;
        end else begin
          readback_again++;
          check_decoded_again("readback_presetn", end_time, 1'b0);
        end
        wait_pending_clear("an APB reset in a COEF read");
      end
    end
  endtask

  // presetn falls and the master starts an access in the next cycle, so its
  // setup cycle ends at the edge at which the synchronized reset rises
  task automatic register_point(input  string       name,
                                input  bit          write,
                                input  logic [11:0] address,
                                input  logic [31:0] value,
                                input  real         fraction,
                                input  bit          expect_error,
                                output logic [31:0] data);
    string   port;
    bit      error;
    int      edges;
    realtime end_time;
    longint  closed_before;

    port = expect_error ? "apb_pslverr" : "apb_pready";
    closed_before = closed(port);
    @(posedge pclk);
    #(PCLK_PERIOD_NS * fraction);
    presetn = 1'b0;
    apb_post(write, address, value);
    fork
      apb_wait(data, error, edges, end_time);
      begin
        #(reset_ns);
        presetn = 1'b1;
      end
    join

    register_points[name]++;
    if (closed(port) != closed_before) register_hits[name]++;
    if (error != expect_error)
      fail("register_presetn", $sformatf("%s held through an APB reset ends with apb_pslverr %0d", name, error));
    check_decoded_again("register_presetn", end_time, 1'b1);
  endtask

  task automatic sweep_register();
    logic [31:0] data;
    logic [31:0] ctrl_values   [APB_FRACTIONS] = '{32'h5, 32'h2, 32'h7};
    logic [31:0] irq_en_values [APB_FRACTIONS] = '{32'h13, 32'h11, 32'h2};
    real         fraction;

    for (int step = 0; step < APB_FRACTIONS; step++) begin
      fraction = 0.2 + 0.3 * step;

      register_point("STATUS read", 1'b0, ADDR_STATUS, '0, fraction, 1'b0, data);
      if (data !== STATUS_AFTER)
        fail("register_presetn", $sformatf("STATUS read held through an APB reset gives %08h, expected %08h",
                                           data, STATUS_AFTER));
      wait_pending_clear("a STATUS read");

      register_point("CTRL write", 1'b1, ADDR_CTRL, ctrl_values[step], fraction, 1'b0, data);
      apb_read(ADDR_CTRL, data);
      if (data !== (ctrl_values[step] & CTRL_MASK))
        fail("register_presetn", $sformatf("CTRL reads %08h after a write of %08h held through an APB reset",
                                           data, ctrl_values[step]));
      wait_pending_clear("a CTRL write");

      register_point("IRQ_EN write", 1'b1, ADDR_IRQ_EN, irq_en_values[step], fraction, 1'b0, data);
      apb_read(ADDR_IRQ_EN, data);
      if (data !== (irq_en_values[step] & IRQ_EN_MASK))
        fail("register_presetn", $sformatf("IRQ_EN reads %08h after a write of %08h held through an APB reset",
                                           data, irq_en_values[step]));
      wait_pending_clear("an IRQ_EN write");
    end
  endtask

  // A UPDATE.GO write whose setup cycle meets the reset is decoded with an
  // error on both sides of it: before, because the update written at the
  // frame start waits for the frame end, and after, because the reset sets
  // PENDING
  task automatic sweep_go_error();
    logic [31:0] data;

    wait_pending_clear("the stream sweeps");
    stream_one_frame();
    apb_write(ADDR_UPDATE, 32'h1);
    for (int step = 0; step < APB_FRACTIONS; step++)
      register_point("UPDATE.GO write", 1'b1, ADDR_UPDATE, 32'h1, 0.2 + 0.3 * step, 1'b1, data);
    stream_stop();
    wait_pending_clear("UPDATE.GO writes");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  function automatic bit selected(input string name);
    return part == "all" || part == name;
  endfunction

  task automatic require(input bit reached, input string message);
    if (!reached) fail("case_not_reached", message);
  endtask

  initial begin
    string parts [6] = '{"early", "running", "drain", "readback", "register", "go_error"};
    bit    known;

    // settings
    void'($value$plusargs("part=%s", part));
    void'($value$plusargs("period_ns=%f", period_ns));
    reset_ns = (8.0 * PCLK_PERIOD_NS > 16.0 * period_ns) ? 8.0 * PCLK_PERIOD_NS : 16.0 * period_ns;
    $display("part %s, core period %0.3f ns, reset %0.1f ns", part, period_ns, reset_ns);
    known = part == "all";
    foreach (parts[i]) if (parts[i] == part) known = 1'b1;
    if (!known) fail("settings", {"unknown part ", part});
    if (ADDR_READBACK[9:3] >= DEPTH) fail("settings", "the COEF entry read back is not below DEPTH");

    // both resets from time zero at the minimum length
    setup_done = 1'b1;
    #(reset_ns);
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait_pending_clear("the first reset");

    // core reset sweeps
    if (selected("early")) sweep_early();
    if (selected("running")) sweep_running();
    if (selected("drain")) sweep_drain();
    stream_stop();
    foreach (stream_resets[name])
      $display("%-8s %0d core resets, pix_in_ready closed by the reset in %0d, pix_out_valid in %0d, both in %0d",
               name, stream_resets[name], ready_resets[name], valid_resets[name], both_resets[name]);

    // APB reset sweeps
    if (selected("readback")) begin
      sweep_readback();
      $display("readback %0d APB resets, rising at the data edge in %0d, decoded again in %0d, ending before the reset in %0d",
               readback_points, readback_hits, readback_again, readback_before);
    end
    if (selected("register")) sweep_register();
    if (selected("go_error")) sweep_go_error();
    foreach (register_points[name])
      $display("%-15s %0d APB resets in the setup cycle, the port closed by the reset in %0d",
               name, register_points[name], register_hits[name]);

    // every case reached
    if (selected("early"))
      require(ready_resets["early"] > 0, "no early core reset met pix_in_ready high");
    if (selected("running")) begin
      require(ready_resets["running"] > 0, "no core reset in the running stream met pix_in_ready high");
      require(valid_resets["running"] > 0, "no core reset in the running stream met pix_out_valid high");
    end
    if (selected("drain"))
      require(valid_resets["drain"] > 0, "no core reset in the drain met pix_out_valid high");
    if (selected("readback"))
      require(readback_hits > 0, "no APB reset rose at the data edge of a COEF read");
    foreach (register_points[name])
      require(register_hits[name] == register_points[name],
              $sformatf("%s: %0d of %0d APB resets met the setup cycle", name, register_hits[name],
                        register_points[name]));
    if (selected("register"))
      require(register_points.exists("STATUS read") && register_points.exists("CTRL write") &&
              register_points.exists("IRQ_EN write"), "register accesses missing");
    if (selected("go_error"))
      require(register_points.exists("UPDATE.GO write"), "UPDATE.GO writes missing");

    $display("%0d clk cycles, %0d output beats, %0d output frames", cycle, out_beats, out_frames);
    $display("BENCH PASS");
    $finish;
  end

endmodule
