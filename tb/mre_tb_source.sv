// ============================================================================
// mre_tb_source.sv  Pixel input source for the Blois-MRE testbench
// ============================================================================

`timescale 1ns/1ps

module mre_tb_source
  import mre_tb_patterns::*;
(
  input  logic        clk,
  input  logic        pix_in_ready,
  input  logic [35:0] core_config,
  input  logic        config_busy,
  output logic        pix_in_valid,
  output logic [31:0] pix_in_data,
  output logic        pix_in_sof,
  output logic        pix_in_eol,
  output logic        pix_in_eos,
  output logic        pix_in_eof,
  output logic        burst_request
);

  localparam int          CAPACITY     = 1 << 19;
  localparam int          MAX_FRAMES   = 4096;
  localparam logic [35:0] END_MARK     = 36'hF_FFFF_FFFF;
  localparam int          EOS_LEAD_MAX = 8;

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [35:0] beats         [0:CAPACITY-1];
  logic [35:0] configs       [0:MAX_FRAMES-1];
  int          frame_first   [0:MAX_FRAMES];
  bit          frame_error   [0:MAX_FRAMES-1];
  bit          frame_eof     [0:MAX_FRAMES-1];
  bit          frame_garbage [0:MAX_FRAMES];
  int          beat_count   = 0;
  int          frame_count  = 0;
  bit          case_clean   = 1'b1;
  string       case_name    = "";
  string       folder       = "tests/cases";

  // stream cases: beats generated from the stripe records
  bit          generated    = 1'b0;
  record_t     records      [0:MAX_RECORDS-1];
  int          record_count = 0;
  int          tallest      = 0;
  int          widest       = 0;

  // ==========================================================================
  // Controls
  // ==========================================================================

  int          frame_limit   = 0;
  bit          hold          = 1'b0;
  int          valid_percent = 100;
  int          gap_min       = 0;
  int          gap_max       = 0;
  bit          bursts        = 1'b0;
  bit          eos_bursts    = 1'b0;

  // ==========================================================================
  // Progress
  // ==========================================================================

  longint      cycle         = 0;
  int          next_beat     = 0;
  int          next_frame    = 0;
  bit          waiting       = 1'b0;
  bit          in_frame      = 1'b0;
  int          gap_left      = 0;
  int          stripe        = 0;
  int          line          = 0;
  int          beat          = 0;
  int          burst_beat    = 3;
  bit          burst_due     = 1'b0;
  int          eos_lead      = 1;
  int          eos_stalls    = 0;
  longint      eos_cycle     = 0;
  longint      eof_cycle     = 0;

  // stream position and the beat it gives
  int              record_index = 0;
  int              record_line  = 0;
  int              record_beat  = 0;
  int              head_frame   = 0;
  logic [35:0]     head         = '0;
  longint unsigned in_sum       = 0;

  // throughput from line 8 to the end of each stripe
  longint      measure_start = -1;
  longint      measure_beats = 0;
  int          px_per_kcycle = -1;
  int          measured      = 0;

  initial begin
    pix_in_valid  = 1'b0;
    pix_in_data   = '0;
    pix_in_sof    = 1'b0;
    pix_in_eol    = 1'b0;
    pix_in_eos    = 1'b0;
    pix_in_eof    = 1'b0;
    burst_request = 1'b0;
  end

  task automatic fail(input string check, input string message);
    $display("BENCH FAIL %s: %s (case %s, %0.3f ns)", check, message, case_name, $realtime);
    $finish;
    #1;
  endtask

  // ==========================================================================
  // Loading
  // ==========================================================================

  task automatic load(input string name);
    string  in_path;
    string  config_path;
    int     handle;
    int     config_count;
    int     frame;
    int     state;
    int     k;
    int     y;
    int     b;
    bit     sof;
    bit     eol;
    bit     eos;
    bit     eof;

    case_name   = name;
    in_path     = {folder, "/", name, "_in.hex"};
    config_path = {folder, "/", name, "_cfg.hex"};
    foreach (configs[i]) configs[i] = END_MARK;
    foreach (frame_error[i]) frame_error[i] = 1'b0;
    foreach (frame_eof[i]) frame_eof[i] = 1'b0;
    foreach (frame_garbage[i]) frame_garbage[i] = 1'b0;

    handle = $fopen(config_path, "r");
    if (handle == 0) fail("case_files", {"cannot open ", config_path});
    $fclose(handle);
    $readmemh(config_path, configs);
    config_count = 0;
    while (config_count < MAX_FRAMES && configs[config_count] != END_MARK) config_count++;

    // a case with stripe records has no beat list
    handle = $fopen({folder, "/", name, "_stripes.hex"}, "r");
    if (handle != 0) begin
      $fclose(handle);
      load_records(name, config_count);
      return;
    end

    // files
    handle = $fopen(in_path, "r");
    if (handle == 0) fail("case_files", {"cannot open ", in_path});
    $fclose(handle);
    $readmemh(in_path, beats);

    // beats and frames
    beat_count  = -1;
    frame_count = 0;
    for (int i = 0; i < CAPACITY; i++) begin
      if (beats[i] == END_MARK) begin
        beat_count = i;
        break;
      end
      if (beats[i][35]) begin
        if (frame_count >= MAX_FRAMES) fail("case_files", "too many frames");
        frame_first[frame_count] = i;
        frame_count++;
      end
    end
    if (beat_count < 0) fail("case_files", {in_path, " has no end mark"});
    frame_first[frame_count] = beat_count;
    if (config_count != frame_count)
      fail("case_files", $sformatf("%0d configuration lines for %0d frame starts", config_count, frame_count));

    // marker rules of the specification, per frame
    state = 0;
    frame = -1;
    k     = 0;
    y     = 0;
    b     = 0;
    for (int i = 0; i < beat_count; i++) begin
      {sof, eol, eos, eof} = beats[i][35:32];
      if (eof && frame >= 0 && !sof) frame_eof[frame] = 1'b1;

      // frame start
      if (sof) begin
        if (state == 1) frame_error[frame] = 1'b1;
        frame++;
        state = 1;
        k     = 0;
        y     = 0;
        b     = 0;
      end else if (state == 0) begin
        case_clean               = 1'b0;
        frame_garbage[frame + 1] = 1'b1;
        continue;
      end else if (state == 2) begin
        continue;
      end

      // line errors
      if (eol != (b == 255) || (eos && !eol) || (eof && !eos) || (eos && y < 3)) begin
        frame_error[frame] = 1'b1;
        state              = 2;
        continue;
      end

      // frame errors
      if ((b == 255 && y == 7679 && !eos) || (eos && !eof && k == 15)) begin
        frame_error[frame] = 1'b1;
        state              = 2;
        continue;
      end

      // position
      if (eof) begin
        state = 0;
      end else if (eos) begin
        k++;
        y = 0;
        b = 0;
      end else if (eol) begin
        y++;
        b = 0;
      end else begin
        b++;
      end
    end
    for (int f = 0; f < frame_count; f++) if (frame_error[f]) case_clean = 1'b0;
  endtask

  task automatic load_records(input string name, input int config_count);
    $readmemh({folder, "/", name, "_stripes.hex"}, records);
    generated    = 1'b1;
    record_count = 0;
    beat_count   = 0;
    frame_count  = 0;
    while (record_count < MAX_RECORDS && record_height(records[record_count]) != 0) begin
      if (record_stripe(records[record_count]) == 0) begin
        frame_first[frame_count] = beat_count;
        frame_count++;
      end
      if (record_height(records[record_count]) > tallest) tallest = record_height(records[record_count]);
      if (record_stripes(records[record_count]) > widest) widest = record_stripes(records[record_count]);
      beat_count += 256 * record_height(records[record_count]);
      record_count++;
    end
    if (record_count == 0 || record_count == MAX_RECORDS) fail("case_files", {name, "_stripes.hex has no end record"});
    frame_first[frame_count] = beat_count;
    if (config_count != frame_count)
      fail("case_files", $sformatf("%0d configuration lines for %0d frames", config_count, frame_count));
    head = stream_beat(records[0], int'(configs[0][31:30]), 0, 0);
  endtask

  // ==========================================================================
  // Beat selection
  // ==========================================================================

  // next beat of the stream, its input checksum checked at each stripe end
  task automatic stream_advance(input logic [35:0] value);
    in_sum = fold(in_sum, value);
    if (value[33]) begin
      if (in_sum != record_in_sum(records[record_index]))
        fail("case_generator", $sformatf("input checksum of frame %0d stripe %0d is %016h, the model's %016h",
                                         record_frame(records[record_index]), record_stripe(records[record_index]),
                                         in_sum, record_in_sum(records[record_index])));
      in_sum       = 0;
      record_index = record_index + 1;
      record_line  = 0;
      record_beat  = 0;
    end else if (value[34]) begin
      record_line = record_line + 1;
      record_beat = 0;
    end else begin
      record_beat = record_beat + 1;
    end
    if (record_index < record_count) begin
      if (value[33] && record_stripe(records[record_index]) == 0) head_frame = head_frame + 1;
      head = stream_beat(records[record_index], int'(configs[head_frame][31:30]), record_line, record_beat);
    end
  endtask

  function automatic logic [35:0] head_beat();
    return generated ? head : beats[next_beat];
  endfunction

  function automatic bit may_present();
    logic [35:0] value;
    waiting = 1'b0;
    if (hold || next_beat >= beat_count || gap_left > 0) return 1'b0;
    value = head_beat();
    if (value[35]) begin
      if (next_frame >= frame_limit) return 1'b0;
      if (configs[next_frame] != core_config || config_busy) begin
        waiting = 1'b1;
        return 1'b0;
      end
    end
    if (valid_percent < 100 && $urandom_range(99) >= valid_percent) return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Accepted beat bookkeeping
  // ==========================================================================

  function automatic void accept(input logic [35:0] value);
    bit sof;
    bit eol;
    bit eos;
    bit eof;
    {sof, eol, eos, eof} = value[35:32];

    if (sof) begin
      next_frame++;
      in_frame   = 1'b1;
      stripe     = 0;
      line       = 0;
      beat       = 0;
      burst_beat = $urandom_range(12, 3);
    end

    // throughput window
    if (line == 8 && beat == 0) begin
      measure_start = cycle;
      measure_beats = 0;
    end
    if (measure_start >= 0) measure_beats++;
    if (eos && measure_start >= 0) begin
      int value_now;
      value_now = int'((2000 * measure_beats) / (cycle - measure_start + 1));
      if (px_per_kcycle < 0 || value_now < px_per_kcycle) px_per_kcycle = value_now;
      measured++;
      measure_start = -1;
    end

    // back-pressure burst after the first windows of a line
    if (bursts && beat == burst_beat) burst_due = 1'b1;

    // The burst before an eos beat moves one beat earlier at every stripe,
    // so that the eos beat meets an empty, a stalled and a full skid buffer
    if (eos_bursts && !generated && next_beat + eos_lead < beat_count && beats[next_beat + eos_lead][33]) begin
      burst_due = 1'b1;
      eos_stalls++;
    end

    // position
    if (eol) begin
      beat       = 0;
      line++;
      burst_beat = $urandom_range(12, 3);
    end else begin
      beat++;
    end
    if (eos) begin
      line      = 0;
      stripe++;
      eos_cycle = cycle;
      eos_lead  = (eos_lead % EOS_LEAD_MAX) + 1;
    end
    if (eof) begin
      in_frame  = 1'b0;
      eof_cycle = cycle;
      gap_left  = (gap_max > 0) ? $urandom_range(gap_max, gap_min) : 0;
    end
  endfunction

  // ==========================================================================
  // Stream
  // ==========================================================================

  always @(posedge clk) begin
    cycle     = cycle + 1;
    burst_due = 1'b0;

    // transfer
    if (pix_in_valid && pix_in_ready) begin
      accept(head_beat());
      if (generated) stream_advance(head);
      next_beat = next_beat + 1;
    end
    burst_request <= burst_due;

    // next beat
    if (!pix_in_valid || pix_in_ready) begin
      if (may_present()) begin
        pix_in_valid <= 1'b1;
        {pix_in_sof, pix_in_eol, pix_in_eos, pix_in_eof, pix_in_data} <= head_beat();
      end else begin
        pix_in_valid <= 1'b0;
      end
    end

    if (gap_left > 0) gap_left = gap_left - 1;
  end

endmodule
