// ============================================================================
// mre_tb_sink.sv  Pixel output sink and checker for the Blois-MRE testbench
// ============================================================================

`timescale 1ns/1ps

module mre_tb_sink
  import mre_tb_patterns::*;
(
  input  logic        clk,
  input  logic        pix_out_valid,
  input  logic [31:0] pix_out_data,
  input  logic        pix_out_sof,
  input  logic        pix_out_eol,
  input  logic        pix_out_eos,
  input  logic        pix_out_eof,
  input  logic        burst_request,
  output logic        pix_out_ready
);

  localparam int          CAPACITY   = 1 << 19;
  localparam int          MAX_FRAMES = 4096;
  localparam logic [35:0] END_MARK   = 36'hF_FFFF_FFFF;

  // ==========================================================================
  // Expected stream
  // ==========================================================================

  logic [35:0] expected    [0:CAPACITY-1];
  int          frame_first [0:MAX_FRAMES];
  bit          frame_error [0:MAX_FRAMES-1];
  int          expected_count  = 0;
  int          expected_frames = 0;
  string       case_name       = "";
  string       folder          = "tests/cases";

  // stream cases: markers from the stripe records, data by checksum
  bit              generated    = 1'b0;
  record_t         records      [0:MAX_RECORDS-1];
  int              record_first [0:MAX_FRAMES];
  int              record_index = 0;
  longint unsigned out_sum      = 0;

  // ==========================================================================
  // Controls
  // ==========================================================================

  bit          compare_on    = 1'b0;
  int          ready_percent = 100;
  bit          bursts        = 1'b0;
  int          burst_min     = 8;
  int          burst_max     = 16;

  // ==========================================================================
  // Progress
  // ==========================================================================

  int          position           = 0;
  int          next_frame         = 0;
  int          frame              = 0;
  int          stripe             = 0;
  int          line               = 0;
  int          beat               = 0;
  int          received           = 0;
  int          frames_ended       = 0;
  int          error_frames_ended = 0;
  int          last_ended_frame   = -1;
  int          burst_left         = 0;

  initial pix_out_ready = 1'b0;

  task automatic fail(input string check, input string message);
    $display("BENCH FAIL %s: %s (case %s, %0.3f ns)", check, message, case_name, $realtime);
    $finish;
    #1;
  endtask

  // ==========================================================================
  // Loading
  // ==========================================================================

  task automatic load(input string name);
    string path;
    int    handle;

    case_name = name;

    // a case with stripe records has no beat list
    path   = {folder, "/", name, "_stripes.hex"};
    handle = $fopen(path, "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh(path, records);
      generated       = 1'b1;
      expected_count  = 0;
      expected_frames = 0;
      for (int r = 0; r < MAX_RECORDS && record_height(records[r]) != 0; r++) begin
        if (record_stripe(records[r]) == 0) begin
          frame_first[expected_frames]  = expected_count;
          record_first[expected_frames] = r;
          expected_frames++;
        end
        expected_count += 256 * record_height(records[r]);
      end
      frame_first[expected_frames] = expected_count;
      return;
    end

    path      = {folder, "/", name, "_out.hex"};
    handle    = $fopen(path, "r");
    if (handle == 0) fail("case_files", {"cannot open ", path});
    $fclose(handle);
    $readmemh(path, expected);

    expected_count  = -1;
    expected_frames = 0;
    for (int i = 0; i < CAPACITY; i++) begin
      if (expected[i] == END_MARK) begin
        expected_count = i;
        break;
      end
      if (expected[i][35]) begin
        if (expected_frames >= MAX_FRAMES) fail("case_files", "too many output frames");
        frame_first[expected_frames] = i;
        expected_frames++;
      end
    end
    if (expected_count < 0) fail("case_files", {path, " has no end mark"});
    frame_first[expected_frames] = expected_count;
  endtask

  // ==========================================================================
  // Resynchronization after a core reset
  // ==========================================================================

  function automatic void resync(input int frame_number);
    position   = (frame_number < expected_frames) ? frame_first[frame_number] : expected_count;
    next_frame = frame_number;
    if (generated && frame_number < expected_frames) record_index = record_first[frame_number];
    out_sum    = 0;
    stripe     = 0;
    line       = 0;
    beat       = 0;
  endfunction

  // ==========================================================================
  // Comparison
  // ==========================================================================

  function automatic string describe(input logic [35:0] value);
    return $sformatf("markers sof %0d eol %0d eos %0d eof %0d samples %04h %04h",
                     value[35], value[34], value[33], value[32], value[31:16], value[15:0]);
  endfunction

  // markers of the next beat of a stream case, with the data received
  function automatic logic [35:0] stream_want(input logic [35:0] value);
    record_t record;
    bit      eol;
    bit      eos;
    record = records[record_index];
    eol    = beat == 255;
    eos    = eol && line == record_height(record) - 1;
    return {record_stripe(record) == 0 && line == 0 && beat == 0, eol, eos,
            eos && record_stripe(record) == record_stripes(record) - 1, value[31:0]};
  endfunction

  task automatic check_beat(input logic [35:0] value);
    logic [35:0] want;

    if (position >= expected_count)
      fail("out_compare", $sformatf("output beat after the expected stream ended: %s", describe(value)));
    want = generated ? stream_want(value) : expected[position];
    if (want[35]) begin
      frame  = next_frame;
      next_frame++;
      stripe = 0;
      line   = 0;
      beat   = 0;
    end
    if (value !== want)
      fail("out_compare", $sformatf("frame %0d stripe %0d line %0d beat %0d: expected %s, got %s",
                                    frame, stripe, line, beat, describe(want), describe(value)));

    // stripe checksum of a stream case
    if (generated) begin
      out_sum = fold(out_sum, value);
      if (want[33]) begin
        if (out_sum != record_out_sum(records[record_index]))
          fail("out_checksum", $sformatf("frame %0d stripe %0d of %0d lines: checksum %016h, the model's %016h",
                                         frame, stripe, line + 1, out_sum, record_out_sum(records[record_index])));
        out_sum = 0;
        record_index++;
      end
    end

    // position
    position++;
    received++;
    if (want[32]) begin
      frames_ended++;
      last_ended_frame = frame;
      if (frame < MAX_FRAMES && frame_error[frame]) error_frames_ended++;
    end
    if (want[34]) begin
      beat = 0;
      line++;
    end else begin
      beat++;
    end
    if (want[33]) begin
      line = 0;
      stripe++;
    end
  endtask

  // ==========================================================================
  // Stream
  // ==========================================================================

  always @(posedge clk) begin
    if (compare_on && pix_out_valid && pix_out_ready)
      check_beat({pix_out_sof, pix_out_eol, pix_out_eos, pix_out_eof, pix_out_data});

    // back-pressure
    if (bursts && burst_request) burst_left = $urandom_range(burst_max, burst_min);
    if (burst_left > 0) begin
      pix_out_ready <= 1'b0;
      burst_left = burst_left - 1;
    end else begin
      pix_out_ready <= (ready_percent >= 100) || ($urandom_range(99) < ready_percent);
    end
  end

endmodule
