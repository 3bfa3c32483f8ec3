// ============================================================================
// blois_mre_tb.sv  Blois-MRE self-checking testbench
// ============================================================================

`timescale 1ns/1ps

module blois_mre_tb;

  import mre_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // register map
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_THR_GREEN  = 12'h008;
  localparam logic [11:0] ADDR_THR_CARR   = 12'h00C;
  localparam logic [11:0] ADDR_UPDATE     = 12'h010;
  localparam logic [11:0] ADDR_STATUS     = 12'h014;
  localparam logic [11:0] ADDR_IRQ_EN     = 12'h018;
  localparam logic [11:0] ADDR_DEPTH      = 12'h01C;
  localparam logic [11:0] ADDR_COEF       = 12'h400;
  localparam logic [11:0] ADDR_MAP        = 12'h800;
  localparam logic [31:0] ID_VALUE        = 32'h4D52_4531;

  // configuration {enable, phase, thr_green, thr_carrier} as in the case files
  localparam logic [35:0] CONFIG_RESET    = {3'b000, 1'b1, 2'd0, 14'd512, 16'd2048};

  // clocks and limits
  localparam real         PCLK_PERIOD_NS  = 10.0;
  localparam real         PCLK_PHASE_NS   = 3.37;
  localparam int          RESET_GRACE     = 5;
  localparam int          DRAIN_LIMIT     = 3 * 256 + 96;
  localparam int          EVENT_LIMIT     = 16;
  localparam real         PENDING_LIMIT   = 40000.0;
  localparam real         STALL_LIMIT     = 30000.0;
  localparam real         RUN_LIMIT       = 4.0e6;
  localparam int          MAX_FRAMES      = 4096;
  localparam int          QUEUE_SIZE      = 1 << 16;
  localparam int          TRAFFIC_WORDS   = 8;
  localparam int          LONG_RESET      = 10;
  localparam int          POLL_LIMIT      = 100;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name   = "workload";
  string       case_name   = "";
  string       folder      = "tests/cases";
  int          seed        = 1;
  real         period_ns   = 1.176;
  real         reset_ns    = 80.0;
  string       power_order = "together";
  real         run_limit   = RUN_LIMIT;
  bit          setup_done  = 1'b0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk         = 1'b0;
  logic        pclk        = 1'b0;
  logic        rst_n       = 1'b0;
  logic        presetn     = 1'b0;

  logic        pix_in_valid;
  logic        pix_in_ready;
  logic [31:0] pix_in_data;
  logic        pix_in_sof;
  logic        pix_in_eol;
  logic        pix_in_eos;
  logic        pix_in_eof;

  logic        pix_out_valid;
  logic        pix_out_ready;
  logic [31:0] pix_out_data;
  logic        pix_out_sof;
  logic        pix_out_eol;
  logic        pix_out_eos;
  logic        pix_out_eof;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [15:0] scan_out;

  logic        burst_request;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  logic [35:0] core_config       = CONFIG_RESET;
  bit          config_busy       = 1'b0;
  bit          servicer_on       = 1'b1;
  longint      cycle             = 0;
  realtime     progress_time     = 0.0;
  realtime     first_beat_time   = 0.0;
  realtime     last_beat_time    = 0.0;

  // stream counts
  int          sof_in_count      = 0;
  int          lines_since_reset = 0;
  int          lines_for_coef    = 0;
  int          core_resets       = 0;
  int          apb_resets        = 0;
  int          core_reset_edges  = 0;
  int          release_edges     = 0;
  int          apb_reset_edges   = 0;
  int          apb_release_edges = 0;
  bit          discard_armed     = 1'b0;
  int          discard_mark      = 0;

  // output hold
  bit          out_held          = 1'b0;
  logic [35:0] out_held_value    = '0;

  // drain
  bit          check_drain       = 1'b0;
  bit          check_latency     = 1'b0;
  bit          drain_active      = 1'b0;
  longint      drain_start       = 0;
  int          drain_max         = 0;

  // flat fields
  bit          identity_check    = 1'b0;
  bit          identity_inside   = 1'b0;
  logic [35:0] identity_queue    [0:QUEUE_SIZE-1];
  int          identity_write    = 0;
  int          identity_read     = 0;

  // events
  bit          events_on         = 1'b0;
  bit          event_busy        = 1'b0;
  int          frames_checked    = 0;
  int          errors_checked    = 0;
  int          marker_reads      = 0;
  bit          marker_irq_tested = 1'b0;
  int          irq_unexplained   = 0;
  int          frames_at_pause   = 0;
  int          errors_at_pause   = 0;
  int          sof_at_pause      = 0;

  // readback files and reference values
  logic [47:0]  coef_file          [0:64];
  logic [127:0] map_file           [0:255];
  logic [31:0]  coef_reference     [0:2*DEPTH-1];
  logic [31:0]  map_reference      [0:2*TRAFFIC_WORDS-1];
  bit           map_full           = 1'b0;
  logic [11:0]  unmapped_addresses [4] = '{12'h020, 12'h024, 12'h200, 12'h3FC};

  // core reset seen
  bit           irq_last           = 1'b0;
  int           irq_rises          = 0;
  bit           irq_quiet          = 1'b0;
  bit           access_irq         = 1'b0;
  bit           access_sampled     = 1'b0;
  bit           end_irq            = 1'b0;
  bit           select_last        = 1'b0;
  int           end_number         = 0;

  // ==========================================================================
  // Design and bench units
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

  mre_tb_source u_source (
    .clk           (clk),
    .pix_in_ready  (pix_in_ready),
    .core_config   (core_config),
    .config_busy   (config_busy),
    .pix_in_valid  (pix_in_valid),
    .pix_in_data   (pix_in_data),
    .pix_in_sof    (pix_in_sof),
    .pix_in_eol    (pix_in_eol),
    .pix_in_eos    (pix_in_eos),
    .pix_in_eof    (pix_in_eof),
    .burst_request (burst_request)
  );

  mre_tb_sink u_sink (
    .clk           (clk),
    .pix_out_valid (pix_out_valid),
    .pix_out_data  (pix_out_data),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_eos   (pix_out_eos),
    .pix_out_eof   (pix_out_eof),
    .burst_request (burst_request),
    .pix_out_ready (pix_out_ready)
  );

  mre_tb_apb u_apb (
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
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
  // Failure
  // ==========================================================================

  task automatic fail(input string check, input string message);
    $display("BENCH FAIL %s: %s (test %s, case %s, %0.3f ns)", check, message, test_name, case_name, $realtime);
    $finish;
    #1;
  endtask

  // ==========================================================================
  // Core clock monitor
  // ==========================================================================

  always @(posedge clk) begin
    bit          in_fire;
    bit          out_fire;
    logic [35:0] out_value;
    int          latency;

    cycle     = cycle + 1;
    in_fire   = pix_in_valid && pix_in_ready;
    out_fire  = pix_out_valid && pix_out_ready;
    out_value = {pix_out_sof, pix_out_eol, pix_out_eos, pix_out_eof, pix_out_data};
    if (in_fire || out_fire) progress_time = $realtime;
    if (in_fire && first_beat_time == 0.0) first_beat_time = $realtime;
    if (out_fire) last_beat_time = $realtime;

    // quiet in core reset
    if (!rst_n) begin
      core_reset_edges++;
      release_edges = 0;
    end else begin
      core_reset_edges = 0;
      release_edges++;
    end
    if (core_reset_edges > RESET_GRACE) begin
      u_sink.compare_on = 1'b1;
      if (pix_in_ready)  fail("in_ready_low_in_reset", "pix_in_ready high while rst_n is low");
      if (pix_out_valid) fail("out_quiet_in_reset", "pix_out_valid high while rst_n is low");
    end

    // output held until taken
    if (out_held && u_sink.compare_on && rst_n && release_edges > RESET_GRACE &&
        (!pix_out_valid || out_value !== out_held_value))
      fail("out_stable", $sformatf("output beat %09h changed to %09h (valid %0d) before pix_out_ready",
                                   out_held_value, out_value, pix_out_valid));
    out_held       = pix_out_valid && !pix_out_ready && rst_n;
    out_held_value = out_value;

    // no output of a frame the core discarded
    if (discard_armed) begin
      if (sof_in_count > discard_mark) discard_armed = 1'b0;
      else if (out_fire)
        fail("discard_until_sof", $sformatf("output beat %09h after a core reset, before any sof beat was accepted",
                                            out_value));
    end

    // counts
    if (in_fire && pix_in_sof) sof_in_count++;
    if (out_fire && pix_out_eol) lines_since_reset++;

    // drain after eos
    if (check_drain) begin
      if (drain_active && pix_in_ready)
        fail("drain_ready_low", $sformatf("pix_in_ready high %0d cycles after an eos beat, before the output eos beat left",
                                          cycle - drain_start));
      if (drain_active && out_fire && pix_out_eos) begin
        drain_active = 1'b0;
        latency      = int'(cycle - drain_start);
        if (latency > drain_max) drain_max = latency;
        if (check_latency && latency > DRAIN_LIMIT)
          fail("drain_latency", $sformatf("eos beat left %0d cycles after the input eos beat, limit %0d",
                                          latency, DRAIN_LIMIT));
      end
      if (in_fire && pix_in_eos) begin
        drain_active = 1'b1;
        drain_start  = cycle;
      end
    end

    // flat fields leave unchanged
    if (identity_check) begin
      if (in_fire && (pix_in_sof || identity_inside)) begin
        identity_queue[identity_write % QUEUE_SIZE] = {pix_in_sof, pix_in_eol, pix_in_eos, pix_in_eof,
                                                       pix_in_data & 32'h3FFF_3FFF};
        identity_write++;
        identity_inside = !pix_in_eof;
      end
      if (out_fire) begin
        if (identity_read >= identity_write)
          fail("flat_identity", "output beat with no input beat left");
        if (out_value !== identity_queue[identity_read % QUEUE_SIZE])
          fail("flat_identity", $sformatf("output beat %0d is %09h, its input beat %09h", identity_read, out_value,
                                          identity_queue[identity_read % QUEUE_SIZE]));
        identity_read++;
      end
    end
  end

  // ==========================================================================
  // APB clock monitor
  // ==========================================================================

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_edges++;
      apb_release_edges = 0;
    end else begin
      apb_reset_edges = 0;
      apb_release_edges++;
    end
    if (apb_reset_edges > RESET_GRACE) begin
      if (apb_pready) fail("apb_quiet_in_reset", "apb_pready high while presetn is low");
      if (irq)        fail("apb_quiet_in_reset", "irq high while presetn is low");
    end

    // irq with no frame end since STATUS was cleared
    if (events_on && !event_busy && irq && u_sink.frames_ended == frames_checked) irq_unexplained++;
    else                                                                          irq_unexplained = 0;
    if (irq_unexplained > 3) fail("event_false", "irq high with no frame end since STATUS was cleared");

    // interrupts of CORE_RESET_SEEN
    if (irq && !irq_last) irq_rises++;
    irq_last = irq;
    if (irq_quiet && irq) fail("seen_irq", "irq high while rst_n is low");
  end

  // irq in the access cycle, after the edge that took the read data, and in
  // the cycle after the edge that took the write
  always @(negedge pclk) begin
    if (!apb_psel) access_sampled = 1'b0;
    if (apb_psel && apb_penable && !access_sampled) begin
      access_irq     = irq;
      access_sampled = 1'b1;
    end
    if (!apb_psel && select_last) begin
      end_irq    = irq;
      end_number = u_apb.started;
    end
    select_last = apb_psel;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    wait (setup_done);
    forever begin
      #(1000.0);
      if ($realtime - progress_time > STALL_LIMIT)
        fail("watchdog", $sformatf("no beat or APB transfer for %0.0f ns, input beat %0d of %0d, output beat %0d of %0d",
                                   STALL_LIMIT, u_source.next_beat, u_source.beat_count,
                                   u_sink.position, u_sink.expected_count));
      if ($realtime > run_limit)
        fail("watchdog", $sformatf("run longer than %0.0f ns", run_limit));
    end
  end

  // ==========================================================================
  // Time helpers
  // ==========================================================================

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // a reset edge lands between clock edges
  task automatic align_clk();
    @(posedge clk);
    #(period_ns * 0.3);
  endtask

  // ==========================================================================
  // APB access
  // ==========================================================================

  task automatic apb_raw(input  bit          write,
                         input  logic [11:0] address,
                         input  logic [31:0] data,
                         output logic [31:0] read_data,
                         output bit          error,
                         output bit          aborted,
                         output int          waits);
    u_apb.access(write, address, data, read_data, error, aborted, waits);
    progress_time = $realtime;
  endtask

  // the slave leaves its reset a few cycles after presetn rises
  function automatic bit wait_allowed(input logic [11:0] address, input int release_edges);
    return address >= ADDR_COEF || release_edges <= RESET_GRACE || !presetn;
  endfunction

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    int waits;
    int release_edges;
    release_edges = apb_release_edges;
    apb_raw(1'b0, address, '0, data, error, aborted, waits);
    if (aborted) fail("apb_access", $sformatf("read of %03h ended by a reset", address));
    if (error)   fail("apb_error", $sformatf("read of %03h ends with apb_pslverr", address));
    if (!wait_allowed(address, release_edges) && waits != 0)
      fail("apb_no_wait", $sformatf("read of %03h takes %0d wait states", address, waits));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    int          waits;
    int          release_edges;
    release_edges = apb_release_edges;
    apb_raw(1'b1, address, data, unused, error, aborted, waits);
    if (aborted) fail("apb_access", $sformatf("write of %03h ended by a reset", address));
    if (error)   fail("apb_error", $sformatf("write of %08h to %03h ends with apb_pslverr", data, address));
    if (!wait_allowed(address, release_edges) && waits != 0)
      fail("apb_no_wait", $sformatf("write of %03h takes %0d wait states", address, waits));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want, input string check);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== want) fail(check, $sformatf("%03h reads %08h, expected %08h", address, value, want));
  endtask

  function automatic logic [11:0] coef_address(input int entry, input int half);
    return ADDR_COEF + 12'(8 * entry + 4 * half);
  endfunction

  function automatic logic [11:0] map_address(input int word, input int half);
    return ADDR_MAP + 12'(8 * word + 4 * half);
  endfunction

  // ==========================================================================
  // Configuration
  // ==========================================================================

  function automatic logic [35:0] random_config();
    return {3'b000, 1'($urandom), 2'($urandom), 14'($urandom), 16'($urandom)};
  endfunction

  task automatic write_shadows(input logic [35:0] value);
    apb_write(ADDR_CTRL,      {29'd0, value[31:30], value[32]});
    apb_write(ADDR_THR_GREEN, {18'd0, value[29:16]});
    apb_write(ADDR_THR_CARR,  {16'd0, value[15:0]});
  endtask

  task automatic write_go(input bit expect_error);
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    int          waits;
    int          release_edges;
    release_edges = apb_release_edges;
    apb_raw(1'b1, ADDR_UPDATE, 32'd1, unused, error, aborted, waits);
    if (aborted) fail("apb_access", "UPDATE.GO ended by a reset");
    if (error && !expect_error) fail("apb_error", "UPDATE.GO ends with apb_pslverr");
    if (!error && expect_error) fail("apb_error", "UPDATE.GO while PENDING or in core reset ends without apb_pslverr");
    if (!wait_allowed(ADDR_UPDATE, release_edges) && waits != 0)
      fail("apb_no_wait", $sformatf("UPDATE.GO takes %0d wait states", waits));
  endtask

  task automatic wait_pending_clear(input string reason);
    logic [31:0] value;
    realtime     limit;
    limit = $realtime + PENDING_LIMIT;
    forever begin
      apb_read(ADDR_UPDATE, value);
      if (!value[0]) break;
      if ($realtime > limit)
        fail("update_handshake", $sformatf("UPDATE.PENDING still set %0.0f ns after %s", PENDING_LIMIT, reason));
    end
  endtask

  task automatic update_config(input logic [35:0] value);
    config_busy = 1'b1;
    wait_pending_clear("an earlier update");
    write_shadows(value);
    write_go(1'b0);
    wait_pending_clear("UPDATE.GO");
    core_config = value;
    config_busy = 1'b0;
  endtask

  // frames wait at their sof beat until the core holds their configuration
  initial begin
    int frame;
    wait (setup_done);
    forever begin
      @(posedge clk);
      if (!servicer_on || !u_source.waiting) continue;
      frame = u_source.next_frame;
      if (u_source.configs[frame] != core_config) begin
        if (u_source.in_frame)
          fail("case_files", $sformatf("frame %0d changes the configuration at a sof beat inside a frame", frame));
        update_config(u_source.configs[frame]);
      end
    end
  end

  // ==========================================================================
  // Frame events
  // ==========================================================================

  task automatic marker_irq_test();
    logic [31:0] status;
    apb_write(ADDR_IRQ_EN, 32'h2);
    wait_pclk(2);
    if (!irq) fail("irq_level", "irq low with MARKER_ERR set and IRQ_EN.MARKER_ERR set");
    apb_write(ADDR_IRQ_EN, 32'h0);
    wait_pclk(2);
    if (irq) fail("irq_level", "irq high with IRQ_EN clear");
    apb_write(ADDR_STATUS, 32'h2);
    apb_read(ADDR_STATUS, status);
    if (status[1:0] != 2'b01) fail("status_w1c", $sformatf("STATUS reads %08h after W1C of MARKER_ERR alone", status));
    apb_write(ADDR_IRQ_EN, 32'h1);
    marker_irq_tested = 1'b1;
  endtask

  initial begin
    int          target;
    int          error_target;
    int          waited;
    int          frame;
    bit          strict;
    logic [31:0] status;
    wait (setup_done);
    forever begin
      @(posedge pclk);
      if (!events_on || u_sink.frames_ended == frames_checked) continue;
      event_busy   = 1'b1;
      target       = u_sink.frames_ended;
      error_target = u_sink.error_frames_ended;
      frame        = u_sink.next_frame - 1;
      waited       = 0;
      while (events_on && !irq && waited < EVENT_LIMIT) begin
        @(posedge pclk);
        waited++;
      end
      if (events_on && !irq)
        fail("event_frame_done", $sformatf("no irq within %0d pclk cycles of the end of output frame %0d",
                                           EVENT_LIMIT, frame));
      if (events_on) apb_read(ADDR_STATUS, status);
      if (events_on) begin
        strict = u_source.case_clean ||
                 (sof_in_count == frame + 1 && !u_source.frame_garbage[frame] && !u_source.frame_garbage[frame + 1]);
        if (!status[0])
          fail("event_frame_done", $sformatf("STATUS.FRAME_DONE clear after output frame %0d ended", frame));
        if (status[1]) marker_reads++;
        if (error_target > errors_checked && marker_reads == 0)
          fail("marker_err_status", $sformatf("STATUS.MARKER_ERR never set though frame %0d has a marker error", frame));
        if (error_target > errors_checked && !status[1] && strict)
          fail("marker_err_status", $sformatf("STATUS.MARKER_ERR clear after frame %0d with a marker error", frame));
        if (error_target == errors_checked && status[1] && strict)
          fail("marker_err_status", $sformatf("STATUS.MARKER_ERR set after frame %0d without a marker error", frame));
        if (status[1] && !marker_irq_tested) marker_irq_test();
        apb_write(ADDR_STATUS, 32'h3);
        if (error_target > errors_checked) marker_reads = 0;
        frames_checked = target;
        errors_checked = error_target;
      end
      event_busy = 1'b0;
    end
  end

  task automatic events_pause();
    events_on = 1'b0;
    while (event_busy) @(posedge pclk);
    apb_write(ADDR_STATUS, 32'h3);
    frames_at_pause = u_sink.frames_ended;
    errors_at_pause = u_sink.error_frames_ended;
    sof_at_pause    = sof_in_count;
  endtask

  // a reset of either domain creates no event
  task automatic events_resume(input string after);
    logic [31:0] status;
    apb_read(ADDR_STATUS, status);
    if (status[0] && u_sink.frames_ended == frames_at_pause)
      fail("event_false", $sformatf("STATUS reads %08h after %s with no frame end", status, after));
    if (status[1] && sof_in_count == sof_at_pause && u_sink.error_frames_ended == errors_at_pause)
      fail("event_false", $sformatf("STATUS reads %08h after %s with no marker error", status, after));
    if (status[1:0] == 2'b00) begin
      wait_pclk(4);
      if (irq) fail("event_false", $sformatf("irq high after %s", after));
    end
    apb_write(ADDR_IRQ_EN, 32'h1);
    apb_write(ADDR_STATUS, 32'h3);
    frames_checked = u_sink.frames_ended;
    errors_checked = u_sink.error_frames_ended;
    marker_reads   = 0;
    events_on      = 1'b1;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_assert(input bit core, input bit apb);
    if (core) begin
      rst_n       = 1'b0;
      check_drain = 1'b0;
      core_resets++;
    end
    if (apb) begin
      presetn = 1'b0;
      apb_resets++;
    end
  endtask

  task automatic reset_release(input bit core, input bit apb);
    if (core) begin
      rst_n = 1'b1;
      u_sink.resync(sof_in_count);
      discard_mark      = sof_in_count;
      discard_armed     = 1'b1;
      if (lines_since_reset > 0) lines_for_coef = lines_since_reset;
      lines_since_reset = 0;
      u_source.in_frame = 1'b0;
    end
    if (apb) begin
      presetn     = 1'b1;
      core_config = CONFIG_RESET;
      if (!core) config_busy = 1'b1;
    end
  endtask

  task automatic reset_pulse(input bit core, input bit apb);
    reset_assert(core, apb);
    #(reset_ns);
    reset_release(core, apb);
  endtask

  // after a reset the APB side sends the hold register by itself
  task automatic reset_settle(input string after);
    wait_pending_clear(after);
    config_busy = 1'b0;
    events_resume(after);
  endtask

  // ==========================================================================
  // Progress helpers
  // ==========================================================================

  task automatic wait_frame_output(input int frame);
    while (u_sink.position < u_sink.frame_first[frame + 1]) @(posedge clk);
    if (u_sink.last_ended_frame != frame)
      fail("frame_lost", $sformatf("output frame %0d never ended, the last was %0d", frame, u_sink.last_ended_frame));
  endtask

  task automatic wait_frame_input(input int frame);
    while (u_source.next_beat < u_source.frame_first[frame + 1]) @(posedge clk);
  endtask

  task automatic wait_events_checked();
    int waited;
    waited = 0;
    while (events_on && frames_checked != u_sink.frames_ended && waited < 4 * EVENT_LIMIT + 40) begin
      @(posedge pclk);
      waited++;
    end
    while (event_busy) @(posedge pclk);
  endtask

  task automatic wait_case_done();
    while (u_source.next_beat < u_source.beat_count || u_sink.position < u_sink.expected_count) @(posedge clk);
    wait_clk(400);
    wait_events_checked();
  endtask

  // ==========================================================================
  // Readback
  // ==========================================================================

  task automatic load_readback_files();
    string path;
    int    handle;
    path   = {folder, "/", case_name, "_coef.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) fail("case_files", {"cannot open ", path});
    $fclose(handle);
    $readmemh(path, coef_file);
    path   = {folder, "/", case_name, "_map.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) fail("case_files", {"cannot open ", path});
    $fclose(handle);
    $readmemh(path, map_file);
  endtask

  task automatic read_coef_reference();
    for (int entry = 0; entry < DEPTH; entry++) begin
      apb_read(coef_address(entry, 0), coef_reference[2 * entry]);
      apb_read(coef_address(entry, 1), coef_reference[2 * entry + 1]);
    end
  endtask

  // an entry other than the given one with a different value, where one exists
  function automatic int other_entry(input int entry);
    for (int step = 1; step < DEPTH; step++) begin
      int candidate;
      candidate = (entry + step) % DEPTH;
      if (coef_reference[2 * candidate] != coef_reference[2 * entry]) return candidate;
    end
    return (entry + 1) % DEPTH;
  endfunction

  task automatic check_coef();
    longint      windows;
    longint      base;
    int          window;
    logic [47:0] want;
    logic [31:0] value;
    int          saturated;
    bit          error;
    bit          aborted;
    int          waits;
    int          beyond [3];

    beyond = '{DEPTH, DEPTH + 1, 127};

    // windows counted from the last core reset that was followed by output
    if (lines_since_reset > 0) lines_for_coef = lines_since_reset;
    windows = 64 * longint'(lines_for_coef);
    if (core_resets == 0 && windows != longint'(coef_file[0]))
      fail("coef_readback", $sformatf("%0d output lines give %0d windows, the case file counts %0d",
                                      lines_for_coef, windows, coef_file[0]));
    if (windows < 64) fail("coef_readback", "fewer than 64 windows since the last core reset");
    base = windows - 64;

    // entries of the last DEPTH windows of the last row
    for (int entry = 0; entry < DEPTH; entry++) begin
      window = 64 - DEPTH + int'((longint'(entry) - (base + 64 - DEPTH) % DEPTH + DEPTH) % DEPTH);
      want   = coef_file[1 + window];
      for (int half = 0; half < 2; half++) begin
        apb_read(coef_address(entry, half), value);
        if (value !== {8'd0, want[24 * half +: 24]})
          fail("coef_readback", $sformatf("entry %0d half %0d (window %0d of the last row) reads %08h, expected %08h",
                                          entry, half, window, value, {8'd0, want[24 * half +: 24]}));
      end
    end

    // entries beyond DEPTH read zero at once
    foreach (beyond[i]) begin
      apb_raw(1'b0, coef_address(beyond[i], i % 2), '0, value, error, aborted, waits);
      if (error || aborted || waits != 0 || value != 0)
        fail("coef_readback", $sformatf("entry %0d beyond DEPTH reads %08h with error %0d and %0d wait states",
                                        beyond[i], value, error, waits));
    end

    saturated = 0;
    for (int w = 0; w < 64; w++) begin
      if (coef_file[1 + w][23:12] == 12'h7FF || coef_file[1 + w][23:12] == 12'h800) saturated++;
      if (coef_file[1 + w][47:36] == 12'h7FF || coef_file[1 + w][47:36] == 12'h800) saturated++;
    end
    $display("coef readback matches, %0d windows since reset, %0d saturated offsets in the last row", windows, saturated);
  endtask

  task automatic check_map(input bit full);
    logic [63:0] mask;
    logic [63:0] word;
    logic [31:0] value;
    int          checked;
    checked = 0;
    for (int w = 0; w < 256; w++) begin
      mask = map_file[w][127:64];
      word = map_file[w][63:0];
      for (int half = 0; half < 2; half++) begin
        if (!full && mask[32 * half +: 32] == 0) continue;
        apb_read(map_address(w, half), value);
        if ((value & mask[32 * half +: 32]) !== (word[32 * half +: 32] & mask[32 * half +: 32]))
          fail("map_readback", $sformatf("word %0d half %0d reads %08h, expected %08h under mask %08h",
                                         w, half, value, word[32 * half +: 32], mask[32 * half +: 32]));
        checked++;
      end
    end
    $display("map readback matches, %0d halves read", checked);
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================

  task automatic check_reset_values();
    apb_expect(ADDR_ID,        ID_VALUE,     "apb_reset_values");
    apb_expect(ADDR_CTRL,      32'h1,        "apb_reset_values");
    apb_expect(ADDR_THR_GREEN, 32'd512,      "apb_reset_values");
    apb_expect(ADDR_THR_CARR,  32'd2048,     "apb_reset_values");
    apb_expect(ADDR_IRQ_EN,    32'h0,        "apb_reset_values");
    apb_expect(ADDR_DEPTH,     32'(DEPTH),   "apb_reset_values");
  endtask

  task automatic check_register_map();
    logic [31:0] value;

    // reset values once the reset update is taken
    check_reset_values();
    apb_expect(ADDR_UPDATE, 32'h0, "apb_reset_values");
    apb_expect(ADDR_STATUS, 32'h0, "apb_reset_values");
    if (irq) fail("apb_reset_values", "irq high after reset");

    // field widths
    apb_write(ADDR_CTRL,      32'hFFFF_FFFF);
    apb_expect(ADDR_CTRL,     32'h0000_0007, "apb_rw");
    apb_write(ADDR_CTRL,      32'h0000_0000);
    apb_expect(ADDR_CTRL,     32'h0000_0000, "apb_rw");
    apb_write(ADDR_THR_GREEN, 32'hFFFF_FFFF);
    apb_expect(ADDR_THR_GREEN, 32'h0000_3FFF, "apb_rw");
    apb_write(ADDR_THR_GREEN, 32'h0000_2AAA);
    apb_expect(ADDR_THR_GREEN, 32'h0000_2AAA, "apb_rw");
    apb_write(ADDR_THR_CARR,  32'hFFFF_FFFF);
    apb_expect(ADDR_THR_CARR, 32'h0000_FFFF, "apb_rw");
    apb_write(ADDR_THR_CARR,  32'h0000_5555);
    apb_expect(ADDR_THR_CARR, 32'h0000_5555, "apb_rw");
    apb_write(ADDR_IRQ_EN,    32'hFFFF_FFFF);
    apb_expect(ADDR_IRQ_EN,   32'h0000_0013, "apb_rw");
    if (irq) fail("irq_level", "irq high with STATUS clear");
    apb_write(ADDR_IRQ_EN,    32'h0);

    // read-only registers ignore writes
    apb_write(ADDR_ID,        32'h0);
    apb_expect(ADDR_ID,       ID_VALUE, "apb_rw");
    apb_write(ADDR_DEPTH,     32'h0);
    apb_expect(ADDR_DEPTH,    32'(DEPTH), "apb_rw");
    apb_write(ADDR_STATUS,    32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS,   32'h0, "apb_rw");
    apb_write(ADDR_UPDATE,    32'h0);
    apb_expect(ADDR_UPDATE,   32'h0, "apb_rw");

    // unmapped addresses
    foreach (unmapped_addresses[i]) begin
      apb_write(unmapped_addresses[i], 32'hFFFF_FFFF);
      apb_expect(unmapped_addresses[i], 32'h0, "apb_unmapped");
    end

    // shadows back to the reset values
    write_shadows(CONFIG_RESET);
    apb_read(ADDR_CTRL, value);
    if (value != 32'h1) fail("apb_rw", "CTRL does not return to its reset value");
  endtask

  // ==========================================================================
  // Tests with the standard flow
  // ==========================================================================

  task automatic run_case();
    u_source.frame_limit = MAX_FRAMES;
    wait_case_done();
  endtask

  task automatic test_workload();
    check_drain   = 1'b1;
    check_latency = 1'b1;
    run_case();
    if (u_source.measured == 0) fail("no_bubble", "no stripe of 9 or more lines to measure");
    $display("FIGURE activity_start_ns %0d", int'(first_beat_time));
    $display("FIGURE activity_end_ns %0d", int'(last_beat_time));
    $display("FIGURE px_per_kcycle %0d", u_source.px_per_kcycle);
    $display("FIGURE drain_cycles %0d", drain_max);
    if (u_source.px_per_kcycle < 2000)
      fail("no_bubble", $sformatf("%0d pixels per 1000 cycles from line 8 to the end of a stripe", u_source.px_per_kcycle));
  endtask

  task automatic test_stalls();
    u_source.valid_percent = 80;
    u_source.bursts        = 1'b1;
    u_source.eos_bursts    = 1'b1;
    u_sink.ready_percent   = 70;
    u_sink.bursts          = 1'b1;
    check_drain            = 1'b1;
    run_case();
    if (u_source.eos_stalls < 4)
      fail("eos_back_pressure", $sformatf("only %0d eos beats met back-pressure", u_source.eos_stalls));
  endtask

  task automatic test_flat_phases();
    if (!u_source.case_clean) fail("flat_identity", "the case has marker errors or stray beats");
    identity_check = 1'b1;
    check_drain    = 1'b1;
    check_latency  = 1'b1;
    run_case();
    if (identity_read == 0) fail("flat_identity", "no output beat compared");
  endtask

  task automatic test_short_stripes();
    u_source.gap_min = 20;
    u_source.gap_max = 1500;
    check_drain      = 1'b1;
    check_latency    = u_source.case_clean;
    run_case();
  endtask

  // a frame that ends with eof waits until its events are checked
  task automatic test_marker_errors();
    u_source.frame_limit = 1;
    for (int frame = 0; frame < u_source.frame_count; frame++) begin
      if (u_source.frame_eof[frame]) begin
        wait_frame_input(frame);
        wait_frame_output(frame);
        wait_events_checked();
      end
      u_source.frame_limit = frame + 2;
    end
    run_case();
  endtask

  // The previous-frame map does not change while a frame runs, so MAP reads
  // in traffic must return what the same reads gave between frames
  task automatic test_tiles();
    logic [31:0] value;
    int          word;
    int          half;
    int          reads;

    check_drain   = 1'b1;
    check_latency = 1'b1;
    reads         = 0;
    for (int frame = 0; frame < u_source.frame_count; frame++) begin

      // previous-frame map between frames
      for (int index = 0; index < 2 * TRAFFIC_WORDS; index++)
        apb_read(map_address(index / 2, index % 2), map_reference[index]);

      // the same words while the frame enters
      u_source.frame_limit = frame + 1;
      while (sof_in_count <= frame || !u_source.in_frame) @(posedge clk);
      while (u_source.in_frame) begin
        word = (reads / 2) % TRAFFIC_WORDS;
        half = reads % 2;
        apb_read(map_address(word, half), value);
        if (value !== map_reference[2 * word + half])
          fail("map_readback_traffic", $sformatf("word %0d half %0d reads %08h in frame %0d, %08h before it",
                                                 word, half, value, frame, map_reference[2 * word + half]));
        reads++;
      end
      wait_frame_output(frame);
      wait_events_checked();
    end
    if (reads < 100 * u_source.frame_count)
      fail("map_readback_traffic", $sformatf("only %0d map reads during %0d frames", reads, u_source.frame_count));
    $display("map readback during traffic matches, %0d reads", reads);
    run_case();
  endtask

  // Beats generated from the seed of the case and checked by stripe
  // checksums, for stripes and frames too large for beat lists
  task automatic test_stream();
    if (!u_source.generated) fail("case_files", "the stream test needs a case with stripe records");
    check_drain   = 1'b1;
    check_latency = 1'b1;
    run_case();
    $display("stream of %0d stripes, tallest %0d lines, widest frame %0d stripes", u_source.record_count,
             u_source.tallest, u_source.widest);
  endtask

  // ==========================================================================
  // Configuration change test
  // ==========================================================================

  task automatic test_config_change();
    int       late;
    int       drain;
    int       offset;
    longint   target;

    servicer_on = 1'b0;
    check_drain = 1'b1;
    late        = 0;
    for (int frame = 0; frame < u_source.frame_count; frame++) begin

      // late update, swept around the end of the previous drain
      if (u_source.configs[frame] != core_config) begin
        if (frame == 0) begin
          update_config(u_source.configs[frame]);
        end else begin
          config_busy = 1'b1;
          wait_frame_input(frame - 1);
          write_shadows(u_source.configs[frame]);
          drain  = (drain_max > 0) ? drain_max : 3 * 256 + 40;
          offset = (late * 13) % 81 - 40;
          target = u_source.eof_cycle + drain + offset;
          while (cycle < target) @(posedge clk);
          write_go(1'b0);
          wait_pending_clear("UPDATE.GO");
          core_config = u_source.configs[frame];
          config_busy = 1'b0;
          late++;
        end
      end
      u_source.frame_limit = frame + 1;
      while (sof_in_count <= frame) @(posedge clk);

      // shadows change freely while the frame runs
      write_shadows(random_config());

      // early update of the next frame, and a second one while pending
      if (frame + 1 < u_source.frame_count && u_source.configs[frame + 1] != u_source.configs[frame] && frame % 3 == 0) begin
        write_shadows(u_source.configs[frame + 1]);
        write_go(1'b0);
        write_shadows(random_config());
        write_go(1'b1);
        apb_expect(ADDR_UPDATE, 32'h1, "update_pending");
        core_config = u_source.configs[frame + 1];
      end
      wait_frame_input(frame);
    end
    wait_case_done();
  endtask

  // ==========================================================================
  // APB test
  // ==========================================================================

  task automatic test_apb();
    logic [31:0] status;

    check_register_map();
    for (int entry = DEPTH; entry < DEPTH + 2; entry++) begin
      apb_expect(coef_address(entry, 0), 32'h0, "coef_readback");
      apb_expect(coef_address(entry, 1), 32'h0, "coef_readback");
    end

    // first frame with events off, GO twice while it runs
    events_on            = 1'b0;
    u_source.frame_limit = 1;
    while (sof_in_count < 1) @(posedge clk);
    wait_clk(200);
    write_shadows(core_config);
    write_go(1'b0);
    write_go(1'b1);
    apb_expect(ADDR_UPDATE, 32'h1, "update_pending");
    apb_read(ADDR_STATUS, status);
    if (!status[3]) fail("status_pending", "STATUS.PENDING clear while UPDATE.PENDING is set");
    wait_frame_output(0);
    wait_pclk(EVENT_LIMIT);

    // irq follows STATUS and IRQ_EN
    apb_read(ADDR_STATUS, status);
    if (status[0] != 1'b1) fail("event_frame_done", "STATUS.FRAME_DONE clear after the first frame");
    if (irq) fail("irq_level", "irq high with IRQ_EN clear");
    apb_write(ADDR_IRQ_EN, 32'h1);
    wait_pclk(2);
    if (!irq) fail("irq_level", "irq low with FRAME_DONE and IRQ_EN.FRAME_DONE set");
    if (!status[1]) begin
      apb_write(ADDR_IRQ_EN, 32'h2);
      wait_pclk(2);
      if (irq) fail("irq_level", "irq high with only IRQ_EN.MARKER_ERR set and MARKER_ERR clear");
    end
    apb_write(ADDR_IRQ_EN, 32'h3);
    apb_write(ADDR_STATUS, 32'h2);
    apb_read(ADDR_STATUS, status);
    if (!status[0]) fail("status_w1c", "W1C of MARKER_ERR clears FRAME_DONE");
    apb_write(ADDR_STATUS, 32'h1);
    apb_read(ADDR_STATUS, status);
    if (status[1:0] != 2'b00) fail("status_w1c", $sformatf("STATUS reads %08h after W1C", status));
    wait_pclk(2);
    if (irq) fail("irq_level", "irq high after STATUS was cleared");
    wait_pending_clear("UPDATE.GO in the first frame");
    events_resume("the first frame");

    map_full = 1'b1;
    run_case();
  endtask

  // ==========================================================================
  // Reset sweeps
  // ==========================================================================

  // a readback with a reset at each core cycle of its transfer
  task automatic sweep_readback_reset(input bit core, input bit apb, input int points);
    logic [31:0] data;
    logic [31:0] data_after;
    bit          error;
    bit          aborted;
    bit          error_after;
    bit          aborted_after;
    int          waits;
    int          waits_after;
    bit          done_before;
    bit          done_after;
    int          first;
    int          second;
    int          started;
    int          readbacks;
    int          ended_data;
    int          ended_error;
    int          ended_aborted;

    read_coef_reference();
    readbacks     = 0;
    ended_data    = 0;
    ended_error   = 0;
    ended_aborted = 0;
    for (int point = 0; point < points; point++) begin
      first  = point % DEPTH;
      second = other_entry(first);

      // odd and even numbers of readbacks before the reset
      for (int extra = 0; extra <= point % 2; extra++) begin
        apb_read(coef_address(first, 0), data);
        if (data !== coef_reference[2 * first])
          fail("readback_data", $sformatf("entry %0d reads %08h, expected %08h", first, data, coef_reference[2 * first]));
        readbacks++;
      end
      events_pause();

      // readback of one entry, reset during it
      started     = u_apb.started;
      done_before = 1'b0;
      fork
        begin
          apb_raw(1'b0, coef_address(second, 0), '0, data, error, aborted, waits);
          done_before = 1'b1;
        end
      join_none
      while (u_apb.started == started) @(posedge pclk);
      wait_clk(point);
      #(period_ns * 0.3);
      reset_assert(core, apb);
      #(reset_ns);
      reset_release(core, apb);

      // readback of the other entry in the first cycle after the reset
      done_after = 1'b0;
      fork
        begin
          apb_raw(1'b0, coef_address(first, 0), '0, data_after, error_after, aborted_after, waits_after);
          done_after = 1'b1;
        end
      join_none
      while (!(done_before && done_after)) @(posedge pclk);
      if (aborted)    ended_aborted++;
      else if (error) ended_error++;
      else            ended_data++;
      if (!aborted && !error && data !== coef_reference[2 * second])
        fail("readback_reset", $sformatf("entry %0d reads %08h across a reset, expected %08h or apb_pslverr",
                                         second, data, coef_reference[2 * second]));
      if (aborted_after) fail("readback_reset", "readback after the reset ended by a reset");
      if (apb && !core && error_after)
        fail("readback_reset", "readback in the first cycle after an APB reset ends with apb_pslverr");
      if (!error_after && data_after !== coef_reference[2 * first])
        fail("readback_reset", $sformatf("entry %0d reads %08h after a reset, expected %08h",
                                         first, data_after, coef_reference[2 * first]));
      reset_settle($sformatf("a reset %0d core cycles into a readback", point));

      // no stale data once the reset is over
      apb_read(coef_address(first, 0), data);
      if (data !== coef_reference[2 * first])
        fail("readback_reset", $sformatf("entry %0d reads %08h after reset settle, expected %08h",
                                         first, data, coef_reference[2 * first]));
    end
    $display("readback sweep over %0d points, %0d readbacks between resets", points, readbacks);
    $display("reset met the readback %0d times with data, %0d with apb_pslverr, %0d aborted",
             ended_data, ended_error, ended_aborted);
  endtask

  // an update with a reset at each core cycle of its handshake, then a frame
  task automatic sweep_update_reset(input bit core, input bit apb, input int first_frame, input int points);
    logic [35:0] target;
    int          frame;
    int          frames;
    logic [31:0] data;
    realtime     asserted;

    frames = 0;
    read_coef_reference();
    for (int point = 0; point < points; point++) begin
      frame = first_frame + point;
      if (frame >= u_source.frame_count) frame = -1;
      target = (frame >= 0) ? u_source.configs[frame] : u_source.configs[first_frame + (point % 2)];

      // odd and even numbers of readbacks
      for (int extra = 0; extra <= point % 2; extra++) begin
        apb_read(coef_address(point % DEPTH, 1), data);
        if (data !== coef_reference[2 * (point % DEPTH) + 1])
          fail("readback_data", $sformatf("entry %0d half 1 reads %08h, expected %08h", point % DEPTH, data,
                                          coef_reference[2 * (point % DEPTH) + 1]));
      end
      events_pause();
      wait_pending_clear("an earlier update");

      // update, reset inside its handshake
      write_shadows(target);
      write_go(1'b0);
      wait_clk(point);
      #(period_ns * 0.3);
      reset_assert(core, apb);
      asserted = $realtime;
      if (core && !apb) core_config = target;

      // the sof beat waits from inside the reset for the first cycle after it
      if (frame >= 0 && !apb) begin
        while (core_reset_edges <= RESET_GRACE) @(posedge clk);
        u_source.frame_limit = frame + 1;
      end
      #(asserted + reset_ns - $realtime);
      reset_release(core, apb);
      reset_settle($sformatf("a reset %0d core cycles into an update", point));

      // the frame shows the configuration the core holds
      if (frame >= 0) begin
        u_source.frame_limit = frame + 1;
        wait_frame_output(frame);
        wait_events_checked();
        read_coef_reference();
        frames++;
      end
    end
    $display("update sweep over %0d points with %0d frames", points, frames);
  endtask

  // ==========================================================================
  // Core reset test
  // ==========================================================================

  // frames of case reset_core: 0 noise, 1 flat of 9 stripes, 2 zone, 3 flat,
  // 4 and 5 end with a marker error, 6 on sweep frames
  task automatic test_reset_core();
    int          target_beat;
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          waits;

    if (u_source.frame_count < 7) fail("case_files", "reset_core needs at least 7 frames");

    // reset while stripe 3 of a 9-stripe frame drains, update pending
    u_source.frame_limit = 2;
    while (!(sof_in_count == 2 && u_source.stripe >= 2)) @(posedge clk);
    write_shadows(u_source.configs[2]);
    write_go(1'b0);
    core_config = u_source.configs[2];
    events_pause();
    while (!(sof_in_count == 2 && u_source.stripe >= 4)) @(posedge clk);
    wait_clk(100);
    align_clk();
    reset_pulse(1'b1, 1'b0);
    reset_settle("a core reset in a stripe drain");
    u_source.frame_limit = 4;

    // reset at a random beat of frame 3
    target_beat = u_source.frame_first[3] + $urandom_range(u_source.frame_first[4] - u_source.frame_first[3] - 1);
    while (u_source.next_beat < target_beat) @(posedge clk);
    events_pause();
    align_clk();
    reset_pulse(1'b1, 1'b0);
    reset_settle($sformatf("a core reset at beat %0d of frame 3", target_beat - u_source.frame_first[3]));
    u_source.frame_limit = 5;
    wait_frame_output(4);
    wait_events_checked();

    // requests during a long core reset
    events_pause();
    align_clk();
    reset_assert(1'b1, 1'b0);
    wait_pclk(8);
    apb_read(ADDR_STATUS, value);
    if (!value[2]) fail("core_reset_status", "STATUS.CORE_RESET clear while rst_n is low");
    write_shadows(random_config());
    write_go(1'b1);
    apb_raw(1'b0, coef_address(0, 0), '0, value, error, aborted, waits);
    if (!error) fail("apb_error", "COEF read in core reset ends without apb_pslverr");
    apb_raw(1'b0, map_address(0, 0), '0, value, error, aborted, waits);
    if (!error) fail("apb_error", "MAP read in core reset ends without apb_pslverr");
    align_clk();
    reset_release(1'b1, 1'b0);
    reset_settle("a long core reset");
    apb_read(ADDR_STATUS, value);
    if (value[2]) fail("core_reset_status", "STATUS.CORE_RESET set after rst_n rose");

    // frame 5 must use the configuration held before the reset
    u_source.frame_limit = 6;
    wait_frame_output(5);
    wait_events_checked();

    sweep_readback_reset(1'b1, 1'b0, 48);
    sweep_update_reset(1'b1, 1'b0, 6, 36);
    run_case();
  endtask

  // ==========================================================================
  // APB reset test
  // ==========================================================================

  // frames of case reset_apb: 0 and 2 change the configuration, 1 uses the
  // reset values, 3 on sweep frames
  task automatic test_reset_apb();
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          waits;
    bit          done;

    if (u_source.frame_count < 4) fail("case_files", "reset_apb needs at least 4 frames");
    if (u_source.configs[1] != CONFIG_RESET) fail("case_files", "frame 1 of reset_apb must use the reset values");

    // reset in mid-traffic, then a write in the first cycle
    u_source.frame_limit = 3;
    while (!(sof_in_count == 1 && u_source.line >= 3)) @(posedge clk);
    events_pause();
    align_clk();
    reset_assert(1'b0, 1'b1);
    #(reset_ns);
    done = 1'b0;
    fork
      begin
        apb_raw(1'b1, ADDR_CTRL, 32'h5, value, error, aborted, waits);
        done = 1'b1;
      end
    join_none
    reset_release(1'b0, 1'b1);
    while (!done) @(posedge pclk);
    if (error || aborted) fail("apb_first_cycle", "write in the first cycle after an APB reset fails");
    apb_expect(ADDR_CTRL, 32'h5, "apb_first_cycle");
    apb_write(ADDR_CTRL, 32'h1);
    check_reset_values();
    apb_read(ADDR_STATUS, value);
    if (value[2:0] != 3'b000) fail("apb_reset_values", $sformatf("STATUS reads %08h after an APB reset", value));
    reset_settle("an APB reset in mid-frame");

    // odd number of frame events, then a reset
    wait_frame_output(2);
    wait_events_checked();
    events_pause();
    align_clk();
    reset_pulse(1'b0, 1'b1);
    reset_settle("an APB reset after three frame events");
    wait_pclk(30);

    sweep_readback_reset(1'b0, 1'b1, 48);
    sweep_update_reset(1'b0, 1'b1, 3, 36);
    run_case();
  endtask

  // ==========================================================================
  // Both resets test
  // ==========================================================================

  // frames of case resets: 0 noise, 1 flat, 2 reset values, 3 ends with a
  // marker error, 4 on sweep frames
  task automatic test_resets();
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          waits;
    bit          done;

    if (u_source.frame_count < 5) fail("case_files", "resets needs at least 5 frames");
    if (u_source.configs[2] != CONFIG_RESET) fail("case_files", "frame 2 of resets must use the reset values");

    // both resets in mid-traffic, a read in the first cycle
    u_source.frame_limit = 2;
    while (!(sof_in_count == 2 && u_source.stripe >= 1 && u_source.line >= 4)) @(posedge clk);
    events_pause();
    align_clk();
    reset_assert(1'b1, 1'b1);
    #(reset_ns);
    done = 1'b0;
    fork
      begin
        apb_raw(1'b0, ADDR_ID, '0, value, error, aborted, waits);
        done = 1'b1;
      end
    join_none
    reset_release(1'b1, 1'b1);
    while (!done) @(posedge pclk);
    if (error || aborted || value != ID_VALUE)
      fail("apb_first_cycle", $sformatf("ID read in the first cycle after both resets gives %08h, error %0d", value, error));
    reset_settle("both resets in mid-frame");
    u_source.frame_limit = 4;
    wait_frame_output(3);
    wait_events_checked();

    sweep_readback_reset(1'b1, 1'b1, 24);
    sweep_update_reset(1'b1, 1'b1, 4, 24);
    run_case();
  endtask

  // ==========================================================================
  // Core reset seen
  // ==========================================================================

  // presetn released lead_ns ahead of rst_n, or after it when negative
  task automatic release_in_order(input real lead_ns);
    if (lead_ns == 0.0) begin
      reset_release(1'b1, 1'b1);
    end else if (lead_ns > 0.0) begin
      reset_release(1'b0, 1'b1);
      #(lead_ns);
      reset_release(1'b1, 1'b0);
    end else begin
      reset_release(1'b1, 1'b0);
      #(-lead_ns);
      reset_release(1'b0, 1'b1);
    end
  endtask

  function automatic real order_lead(input string order);
    case (order)
      "presetn_first": return 2.0 * PCLK_PERIOD_NS;
      "rst_n_first":   return -3.0 * period_ns;
      default:         return 0.0;
    endcase
  endfunction

  // CORE_RESET_SEEN after both resets: 1, 0, or -1 where either is allowed
  function automatic int seen_after_order(input real lead_ns);
    if (lead_ns >= 2.0 * PCLK_PERIOD_NS) return 1;
    if (lead_ns < -2.0 * period_ns) return 0;
    return -1;
  endfunction

  task automatic seen_clear(input string after);
    logic [31:0] status;
    apb_write(ADDR_STATUS, 32'h10);
    apb_read(ADDR_STATUS, status);
    if (status[4]) fail("seen_w1c", $sformatf("STATUS reads %08h after W1C of CORE_RESET_SEEN %s", status, after));
  endtask

  // A write, and irq in the cycle after the edge that takes it. No other
  // transfer starts before that cycle, so the last one started is the write.
  task automatic write_irq(input logic [11:0] address, input logic [31:0] data, output bit irq_after);
    apb_write(address, data);
    while (end_number != u_apb.started) @(negedge pclk);
    irq_after = end_irq;
  endtask

  // the value that the release order allows, then the clear that software
  // makes once after power-up
  task automatic seen_power_up(input logic [31:0] status, input real lead_ns, input string after);
    int want;
    want = seen_after_order(lead_ns);
    if (want >= 0 && status[4] != want[0])
      fail("seen_power_up", $sformatf("STATUS reads %08h after %s, presetn released %0.3f ns ahead of rst_n",
                                      status, after, lead_ns));
    seen_clear({"after ", after});
    if (irq) fail("seen_power_up", $sformatf("irq high after %s", after));
  endtask

  // A long core reset, with STATUS read throughout and until the level is
  // gone. irq after the edge that takes each read follows the bit, its enable
  // and the level read with it, STATUS bits 1:0 being clear.
  task automatic seen_long_reset(input bit enabled, input string check);
    logic [31:0] status;
    realtime     release_at;
    bit          released;
    int          polls;

    align_clk();
    reset_assert(1'b1, 1'b0);
    irq_quiet  = 1'b1;
    release_at = $realtime + LONG_RESET * reset_ns;
    released   = 1'b0;
    polls      = 0;
    forever begin
      if (!released && $realtime > release_at - 5.0 * PCLK_PERIOD_NS) begin
        if (!status[2] || !status[4]) fail(check, $sformatf("STATUS reads %08h in a long core reset", status));
        #(release_at - $realtime);
        reset_release(1'b1, 1'b0);
        irq_quiet = 1'b0;
        released  = 1'b1;
      end
      apb_read(ADDR_STATUS, status);
      if (access_irq !== (enabled && status[4] && !status[2]))
        fail(check, $sformatf("irq %0b in the cycle after STATUS read %08h, IRQ_EN.CORE_RESET_SEEN %0b",
                              access_irq, status, enabled));
      if (released && !status[2]) polls++;
      if (polls == 4) break;
      if ($realtime > release_at + POLL_LIMIT * PCLK_PERIOD_NS)
        fail(check, $sformatf("STATUS reads %08h %0d cycles after a long core reset", status, POLL_LIMIT));
    end
    if (!status[4]) fail(check, $sformatf("STATUS reads %08h after a long core reset", status));
  endtask

  // readback of both bits
  task automatic seen_readback();
    bit irq_after;
    events_pause();
    apb_write(ADDR_IRQ_EN, 32'hFFFF_FFFF);
    apb_expect(ADDR_IRQ_EN, 32'h0000_0013, "seen_readback");
    apb_write(ADDR_IRQ_EN, 32'h0000_0010);
    apb_expect(ADDR_IRQ_EN, 32'h0000_0010, "seen_readback");
    apb_write(ADDR_IRQ_EN, 32'hFFFF_FFEF);
    apb_expect(ADDR_IRQ_EN, 32'h0000_0003, "seen_readback");
    apb_write(ADDR_IRQ_EN, 32'h0);
    seen_clear("before a core reset");
    apb_expect(ADDR_STATUS, 32'h0, "seen_readback");

    align_clk();
    reset_pulse(1'b1, 1'b0);
    wait_pending_clear("a core reset for the readback");
    apb_expect(ADDR_STATUS, 32'h10, "seen_readback");
    apb_write(ADDR_STATUS, 32'hFFFF_FFEF);
    apb_expect(ADDR_STATUS, 32'h10, "seen_readback");
    write_irq(ADDR_IRQ_EN, 32'h13, irq_after);
    if (!irq_after) fail("seen_readback", "irq low with CORE_RESET_SEEN set and IRQ_EN 13");
    write_irq(ADDR_STATUS, 32'h10, irq_after);
    if (irq_after) fail("seen_readback", "irq high after the W1C of CORE_RESET_SEEN");
    apb_expect(ADDR_STATUS, 32'h0, "seen_readback");
    apb_write(ADDR_IRQ_EN, 32'h0);
    reset_settle("a core reset for the readback");
  endtask

  // set by core resets of the minimum length between two reads, and kept
  task automatic seen_sticky(input int points);
    logic [31:0] status;
    events_pause();
    seen_clear("before the first core reset");
    for (int point = 0; point < points; point++) begin
      events_pause();
      apb_read(ADDR_STATUS, status);
      if (status[4] != (point > 0))
        fail("seen_sticky", $sformatf("STATUS reads %08h before core reset %0d", status, point));
      align_clk();
      #(PCLK_PERIOD_NS * point / points);
      reset_pulse(1'b1, 1'b0);
      reset_settle($sformatf("core reset %0d of the minimum length", point));
      apb_read(ADDR_STATUS, status);
      if (status[4:2] != 3'b100)
        fail("seen_sticky", $sformatf("STATUS reads %08h after core reset %0d of the minimum length", status, point));
      wait_pclk(50);
    end
    seen_clear("after the core resets");
  endtask

  // W1C with no level, then swept across the end of a core reset: the clear
  // is lost in a cycle in which STATUS.CORE_RESET is set
  task automatic seen_w1c(input int points);
    logic [31:0] status;
    realtime     release_time;
    realtime     level_end;
    realtime     offset;
    realtime     write_end;
    bit          lost;
    int          lost_count;
    int          taken_count;

    events_pause();
    align_clk();
    reset_pulse(1'b1, 1'b0);
    reset_settle("a core reset ahead of the W1C sweep");
    events_pause();
    apb_write(ADDR_STATUS, 32'hFFFF_FFEF);
    apb_read(ADDR_STATUS, status);
    if (!status[4]) fail("seen_w1c", "W1C of the other STATUS bits clears CORE_RESET_SEEN");

    lost_count  = 0;
    taken_count = 0;
    for (int point = 0; point < points; point++) begin
      seen_clear("ahead of a point of the W1C sweep");
      offset = (0.29 * point - 3.0) * PCLK_PERIOD_NS;
      align_clk();
      reset_assert(1'b1, 1'b0);
      release_time = $realtime + reset_ns;
      // The level ends at the second pclk edge after the synchronized core
      // reset falls, itself at the second clk edge after rst_n rises. A write
      // taken at that edge or before it is lost.
      fork
        begin
          #(reset_ns);
          reset_release(1'b1, 1'b0);
          repeat (2) @(posedge clk);
          repeat (2) @(posedge pclk);
          level_end = $realtime;
        end
        begin
          #(reset_ns + offset);
          apb_write(ADDR_STATUS, 32'h10);
          write_end = u_apb.result_time;
        end
      join
      wait_pending_clear("a core reset in the W1C sweep");
      apb_read(ADDR_STATUS, status);
      lost = status[4];
      if (lost != (write_end <= level_end))
        fail("seen_w1c", $sformatf("W1C taken %0.3f ns after the release %s, the level ending %0.3f ns after it",
                                   write_end - release_time, lost ? "lost" : "clears", level_end - release_time));
      if (lost) lost_count++;
      else      taken_count++;
      reset_settle($sformatf("point %0d of the W1C sweep", point));
      events_pause();
    end
    if (lost_count == 0 || taken_count == 0)
      fail("seen_w1c", $sformatf("the W1C sweep gives %0d lost and %0d taken clears", lost_count, taken_count));
    seen_clear("after the W1C sweep");
    $display("W1C sweep over %0d points, %0d lost in the core reset level, %0d taken", points, lost_count, taken_count);
  endtask

  // one interrupt after a long core reset with the enable, none without it
  task automatic seen_irq();
    int rises;
    bit irq_after;
    events_pause();
    for (int enabled = 1; enabled >= 0; enabled--) begin
      seen_clear("before a long core reset");
      apb_write(ADDR_IRQ_EN, enabled ? 32'h10 : 32'hFFFF_FFEF);
      rises = irq_rises;
      seen_long_reset(1'(enabled), "seen_irq");
      if (irq !== 1'(enabled))
        fail("seen_irq", $sformatf("irq %0b after a long core reset, IRQ_EN.CORE_RESET_SEEN %0d", irq, enabled));
      if (irq_rises != rises + enabled)
        fail("seen_irq", $sformatf("%0d interrupts after a long core reset, IRQ_EN.CORE_RESET_SEEN %0d",
                                   irq_rises - rises, enabled));

      // the enable alone raises irq while the bit stands, from the edge of
      // the write as for bits 1:0, and the W1C lowers it the same way
      write_irq(ADDR_IRQ_EN, 32'h10, irq_after);
      if (!irq_after) fail("seen_irq", "irq low after the write of IRQ_EN.CORE_RESET_SEEN with the bit set");
      write_irq(ADDR_STATUS, 32'h10, irq_after);
      if (irq_after) fail("seen_irq", "irq high after the W1C of CORE_RESET_SEEN");
      wait_pclk(20);
      if (irq_rises != rises + 1)
        fail("seen_irq", $sformatf("%0d interrupts after a long core reset and its W1C, expected one",
                                   irq_rises - rises));
    end
    apb_write(ADDR_IRQ_EN, 32'h0);
    reset_settle("a long core reset");
  endtask

  // an APB reset alone clears the bit, its enable and irq
  task automatic seen_presetn();
    logic [31:0] status;
    events_pause();
    align_clk();
    reset_pulse(1'b1, 1'b0);
    wait_pending_clear("a core reset ahead of an APB reset");
    apb_read(ADDR_STATUS, status);
    if (!status[4]) fail("seen_sticky", $sformatf("STATUS reads %08h after a core reset", status));
    apb_write(ADDR_IRQ_EN, 32'h10);
    wait_pclk(1);
    if (!irq) fail("seen_irq", "irq low with CORE_RESET_SEEN and its enable set");
    align_clk();
    reset_pulse(1'b0, 1'b1);
    apb_read(ADDR_STATUS, status);
    if (status[4]) fail("seen_presetn", $sformatf("STATUS reads %08h after an APB reset", status));
    apb_expect(ADDR_IRQ_EN, 32'h0, "seen_presetn");
    if (irq) fail("seen_presetn", "irq high after an APB reset");
    reset_settle("an APB reset with CORE_RESET_SEEN set");
  endtask

  // rst_n meets a read or a write of STATUS or IRQ_EN: the reset leads by up
  // to 24 core cycles, or the access by up to 19
  task automatic seen_access(input int points);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] write_data;
    logic [31:0] enable;
    logic [31:0] status;
    bit          write;
    bit          error;
    bit          aborted;
    int          waits;
    bit          done;
    int          kind;
    int          offset;
    int          started;
    int          rises;
    realtime     asserted;
    int          reads [4];

    reads = '{0, 0, 0, 0};
    events_pause();
    for (int point = 0; point < points; point++) begin
      kind       = point % 4;
      offset     = point - 24;
      write      = kind == 1 || kind == 2;
      address    = (kind < 2) ? ADDR_STATUS : ADDR_IRQ_EN;
      enable     = (kind >= 2 && (point / 4) % 2 == 1) ? 32'h10 : 32'h0;
      write_data = (kind == 1) ? 32'h10 : enable;
      seen_clear("before a core reset that meets an access");
      apb_write(ADDR_IRQ_EN, (kind == 3) ? enable : 32'h0);
      rises = irq_rises;

      // reset and access in either order
      align_clk();
      started = u_apb.started;
      done    = 1'b0;
      if (offset < 0) begin
        reset_assert(1'b1, 1'b0);
        irq_quiet = 1'b1;
        asserted  = $realtime;
        wait_clk(-offset);
      end
      fork
        begin
          apb_raw(write, address, write_data, data, error, aborted, waits);
          done = 1'b1;
        end
      join_none
      if (offset >= 0) begin
        while (u_apb.started == started) @(posedge pclk);
        wait_clk(offset);
        #(period_ns * 0.3);
        reset_assert(1'b1, 1'b0);
        irq_quiet = 1'b1;
        asserted  = $realtime;
      end
      #(asserted + reset_ns - $realtime);
      reset_release(1'b1, 1'b0);
      irq_quiet = 1'b0;
      while (!done) @(posedge pclk);

      // The access needs no core, so it ends as at any other time
      if (error || aborted || waits != 0)
        fail("seen_access", $sformatf("access %0d to %03h ends with error %0d, abort %0d, %0d wait states",
                                      kind, address, error, aborted, waits));
      if (kind == 0 && data[4] && !data[2])
        fail("seen_access", $sformatf("STATUS reads %08h with the bit cleared before the reset", data));
      if (kind == 0) reads[{data[2], data[4]}]++;
      if (kind == 3 && data !== enable)
        fail("seen_access", $sformatf("IRQ_EN reads %08h, written %08h", data, enable));
      wait_pending_clear("a core reset that meets an access");
      apb_read(ADDR_STATUS, status);
      if (!status[4])
        fail("seen_access", $sformatf("STATUS reads %08h after a core reset that meets access %0d at offset %0d",
                                      status, kind, offset));
      apb_read(ADDR_IRQ_EN, data);
      if (data !== enable) fail("seen_access", $sformatf("IRQ_EN reads %08h, expected %08h", data, enable));
      wait_pclk(2);
      if (irq_rises != rises + int'(enable[4]) || irq !== enable[4])
        fail("seen_access", $sformatf("%0d interrupts and irq %0b after the reset, IRQ_EN %08h",
                                      irq_rises - rises, irq, enable));
      apb_write(ADDR_IRQ_EN, 32'h0);
      reset_settle($sformatf("a core reset that meets access %0d at offset %0d", kind, offset));
      events_pause();
    end
    seen_clear("after the access sweep");
    $display("access sweep over %0d points, STATUS read %0d times ahead of the level, %0d in its first cycle, %0d with both bits",
             points, reads[0], reads[2], reads[3]);
  endtask

  // Both resets at the minimum length, released in one order at a set of
  // leads of presetn. A core reset then shows the bit live.
  task automatic seen_order(input string order);
    real         leads [$];
    logic [31:0] status;
    int          set_count;

    case (order)
      "presetn_first": leads = '{2.0 * PCLK_PERIOD_NS, 2.33 * PCLK_PERIOD_NS, 3.17 * PCLK_PERIOD_NS,
                                 5.09 * PCLK_PERIOD_NS};
      "rst_n_first":   leads = '{-2.1 * period_ns, -3.0 * period_ns, -1.0 * PCLK_PERIOD_NS,
                                 -3.5 * PCLK_PERIOD_NS};
      default:         for (int i = 0; i < 18; i++) leads.push_back(0.1 - 2.0 * period_ns + 1.25 * i);
    endcase
    set_count = 0;
    foreach (leads[i]) begin
      events_pause();
      @(posedge pclk);
      #(PCLK_PERIOD_NS * 0.3);
      reset_assert(1'b1, 1'b1);
      #(reset_ns);
      release_in_order(leads[i]);
      wait_pending_clear("both resets");
      apb_read(ADDR_STATUS, status);
      if (status[4]) set_count++;
      seen_power_up(status, leads[i], $sformatf("both resets, presetn %0.3f ns ahead", leads[i]));
      reset_settle($sformatf("both resets, presetn %0.3f ns ahead", leads[i]));
    end
    $display("release order %s over %0d leads, CORE_RESET_SEEN set after %0d", order, leads.size(), set_count);

    events_pause();
    align_clk();
    reset_pulse(1'b1, 1'b0);
    wait_pending_clear("a core reset after both resets");
    apb_read(ADDR_STATUS, status);
    if (!status[4]) fail("seen_sticky", $sformatf("STATUS reads %08h after a core reset", status));
    seen_clear("after a core reset");
    reset_settle("a core reset after both resets");
  endtask

  task automatic seen_part(input string part);
    case (part)
      "readback":      seen_readback();
      "sticky":        seen_sticky(4);
      "w1c":           seen_w1c(24);
      "irq":           seen_irq();
      "presetn":       seen_presetn();
      "access":        seen_access(44);
      "presetn_first",
      "rst_n_first",
      "together":      seen_order(part);
      default:         fail("settings", {"unknown test seen_", part});
    endcase
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    logic [31:0] value;
    string       parts [$];

    // settings
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", folder));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("order=%s", power_order));
    reset_ns = (8.0 * PCLK_PERIOD_NS > 16.0 * period_ns) ? 8.0 * PCLK_PERIOD_NS : 16.0 * period_ns;
    void'($urandom(seed));
    $display("test %s, case %s, seed %0d, core period %0.3f ns, reset %0.1f ns, release %s",
             test_name, case_name, seed, period_ns, reset_ns, power_order);
    if (power_order != "together" && power_order != "presetn_first" && power_order != "rst_n_first")
      fail("settings", {"unknown release order ", power_order});

    // case files
    u_source.folder = folder;
    u_sink.folder   = folder;
    u_source.load(case_name);
    u_sink.load(case_name);
    run_limit = RUN_LIMIT + 2.0 * period_ns * u_source.beat_count;
    for (int f = 0; f < MAX_FRAMES; f++) u_sink.frame_error[f] = u_source.frame_error[f];
    load_readback_files();

    // both resets from time zero at the minimum length
    setup_done = 1'b1;
    #(reset_ns);
    release_in_order(order_lead(power_order));
    wait_pending_clear("the first reset");
    config_busy = 1'b0;
    apb_read(ADDR_STATUS, value);
    if (value[3:0] != 4'h0) fail("apb_reset_values", $sformatf("STATUS reads %08h after the first reset", value));
    seen_power_up(value, order_lead(power_order), "the first reset");
    if (test_name != "apb") events_resume("the first reset");

    // CORE_RESET_SEEN ahead of the frames of the test
    case (test_name)
      "reset_core": parts = '{"readback", "sticky", "w1c", "irq", "access"};
      "resets":     parts = '{"presetn", "presetn_first", "rst_n_first", "together"};
      "seen_order": parts = '{power_order};
      default:      if (test_name.substr(0, 4) == "seen_") parts = '{test_name.substr(5, test_name.len() - 1)};
    endcase
    foreach (parts[i]) seen_part(parts[i]);

    case (test_name)
      "workload":       test_workload();
      "stalls":         test_stalls();
      "flat_phases":    test_flat_phases();
      "short_stripes":  test_short_stripes();
      "marker_errors":  test_marker_errors();
      "config_change":  test_config_change();
      "tiles":          test_tiles();
      "apb":            test_apb();
      "reset_core":     test_reset_core();
      "reset_apb":      test_reset_apb();
      "resets":         test_resets();
      "stream":         test_stream();
      "seen_sticky",
      "seen_w1c",
      "seen_irq",
      "seen_presetn",
      "seen_readback",
      "seen_access",
      "seen_order":     run_case();
      default:          fail("settings", {"unknown test ", test_name});
    endcase

    // end of case
    events_pause();
    apb_read(ADDR_STATUS, value);
    if (value[3:2] != 2'b00) fail("status_end", $sformatf("STATUS reads %08h at the end", value));
    check_coef();
    check_map(map_full);
    $display("%0d input beats, %0d output beats, %0d frames, %0d core and %0d APB resets",
             u_source.next_beat, u_sink.received, u_sink.frames_ended, core_resets, apb_resets);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
