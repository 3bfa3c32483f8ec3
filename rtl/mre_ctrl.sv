// ============================================================================
// mre_ctrl.sv  Position count, marker checks, drain and advance
// ============================================================================

module mre_ctrl
  import mre_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // head beat of the input stage
  input  logic             head_valid,
  input  logic [27:0]      head_data,
  input  logic [3:0]       head_marker,
  output logic             head_pop,
  output logic             accept_open,

  // output stage
  input  logic             out_room,
  input  logic             eos_left,
  output logic             adv,

  // configuration taken from the APB side
  input  logic             cfg_waiting,
  output logic             cfg_take,
  input  logic             cfg_enable,
  input  logic [1:0]       cfg_phase,
  input  logic [13:0]      cfg_thr_green,
  input  logic [15:0]      cfg_thr_carrier,

  // configuration of the current frame
  output logic [1:0]       frame_phase,
  output logic [13:0]      frame_thr_green,
  output logic [15:0]      frame_thr_carrier,

  // events
  output logic             ev_frame_done,
  output logic             ev_marker_err,
  output logic             frame_end,
  output logic             frame_error,

  // front beat samples
  output logic [27:0]      front_data,

  // stage context
  output logic             stage1_line,
  output logic [7:0]       stage1_beat,
  output logic             stage2_first,
  output logic             stage2_last,
  output logic             stage3_first,
  output logic             stage3_row_odd,
  output logic [1:0]       stage3_top,
  output logic [1:0]       stage3_flush,
  output logic [2:0]       stage3_slot,
  output logic             stage3_odd,
  output logic             stage4_first,
  output logic             stage4_row_first,
  output logic             stage4_row_second,
  output logic             stage5_write,
  output logic [7:0]       stage5_beat,
  output logic [2:0]       stage5_slot,
  output logic             stage7_first,
  output logic             stage7_second,
  output logic             stage7_second_last,
  output logic             stage7_last,

  // win stage
  output logic             win_valid,
  output logic [7:0]       win_beat,
  output logic             win_row_odd,
  output logic [12:0]      win_row,
  output logic [3:0]       win_stripe,
  output logic             win_last_row,
  output logic             win_enable,
  output logic [1:0]       win_phase,
  output logic             win_blue,
  output logic [24:0]      win_pick,
  output logic             win_sof,
  output logic             win_eol,
  output logic             win_eos,
  output logic             win_eof
);

  // ------------------------------------------------------------------ states

  typedef enum logic [2:0] {
    STATE_CONFIG = 3'd0,
    STATE_IDLE   = 3'd1,
    STATE_FRAME  = 3'd2,
    STATE_PAD    = 3'd3,
    STATE_FLUSH  = 3'd4,
    STATE_TAIL   = 3'd5
  } state_t;

  // top rows of a stripe, output rows 0, 1 and 2
  localparam logic [1:0] TOP_NONE = 2'd0;
  localparam logic [1:0] TOP_ROW0 = 2'd1;
  localparam logic [1:0] TOP_ROW1 = 2'd2;
  localparam logic [1:0] TOP_ROW2 = 2'd3;

  localparam logic [7:0]  LAST_BEAT   = 8'(BEATS - 1);
  localparam logic [12:0] LAST_LINE   = 13'(MAX_LINES - 1);
  localparam logic [3:0]  LAST_STRIPE = 4'(MAX_STRIPES - 1);

  state_t      state;
  state_t      state_next;

  // position of the next beat
  logic [3:0]  stripe;
  logic [12:0] row;
  logic [7:0]  beat;
  logic [2:0]  slot;
  logic [1:0]  flush_count;

  // frame and stripe status
  logic        frame_enable;
  logic        stripe_eof;
  logic        error_seen;

  // front stage
  logic        front_valid;
  logic        front_line;
  logic [1:0]  front_flush;
  logic [7:0]  front_beat;
  logic        front_first;
  logic        front_last;
  logic [2:0]  front_slot;
  logic        front_row_odd;
  logic        front_row_first;
  logic        front_row_second;
  logic [1:0]  front_top;
  logic        front_out;

  // ------------------------------------------------------- marker checks

  logic head_sof;
  logic head_eol;
  logic head_eos;
  logic head_eof;
  logic at_origin;
  logic beat_last;
  logic row_short;
  logic rule_sof;
  logic rule_eol;
  logic rule_nest;
  logic rule_short;
  logic rule_height;
  logic rule_count;
  logic line_error;
  logic frame_fault;

  assign head_sof = head_marker[0];
  assign head_eol = head_marker[1];
  assign head_eos = head_marker[2];
  assign head_eof = head_marker[3];

  assign at_origin = (stripe == 4'd0) & (row == 13'd0) & (beat == 8'd0);
  assign beat_last = (beat == LAST_BEAT);
  assign row_short = (row < 13'd3);

  // line errors, in priority order
  assign rule_sof   = head_sof & !at_origin;
  assign rule_eol   = beat_last ^ head_eol;
  assign rule_nest  = (head_eos & !head_eol) | (head_eof & !head_eos);
  assign rule_short = head_eos & row_short;
  assign line_error = rule_sof | rule_eol | rule_nest | rule_short;

  // frame errors keep the beat
  assign rule_height = beat_last & (row == LAST_LINE) & !head_eos;
  assign rule_count  = head_eos & !head_eof & (stripe == LAST_STRIPE);
  assign frame_fault = rule_height | rule_count;

  // ---------------------------------------------------------- sequencing

  logic        can_load;
  logic        check;
  logic        frame_start;
  logic        take_request;
  logic        front_load;
  logic        load_line;
  logic [1:0]  load_flush;
  logic        load_head;
  logic        marker_error;
  logic        stripe_close;
  logic        stripe_close_eof;
  logic        drain_done;

  assign can_load = !front_valid | out_room;
  assign adv      = front_valid & out_room;

  always_comb begin
    state_next       = state;
    head_pop         = 1'b0;
    check            = 1'b0;
    frame_start      = 1'b0;
    take_request     = 1'b0;
    front_load       = 1'b0;
    load_line        = 1'b1;
    load_flush       = 2'd0;
    load_head        = 1'b0;
    marker_error     = 1'b0;
    stripe_close     = 1'b0;
    stripe_close_eof = 1'b0;
    drain_done       = 1'b0;

    case (state)
      STATE_CONFIG: begin
        if (cfg_waiting & !cfg_take) begin
          take_request = 1'b1;
          state_next   = STATE_IDLE;
        end
      end

      // A waiting update is taken before the next sof beat is looked at
      STATE_IDLE: begin
        if (cfg_waiting | cfg_take) begin
          take_request = cfg_waiting & !cfg_take;
        end else if (head_valid & !head_sof) begin
          head_pop = 1'b1;
        end else if (head_valid) begin
          frame_start = 1'b1;
          check       = 1'b1;
        end
      end

      STATE_FRAME: begin
        check = head_valid & can_load;
      end

      STATE_PAD: begin
        front_load = can_load;
        if (can_load & beat_last & !row_short) begin
          state_next = STATE_FLUSH;
        end
      end

      STATE_FLUSH: begin
        front_load = can_load;
        load_flush = flush_count + 2'd1;
        if (can_load & beat_last & (flush_count == 2'd2)) begin
          state_next = STATE_TAIL;
        end
      end

      // The drain ends when the beat with eos has left the output stage
      STATE_TAIL: begin
        if (eos_left) begin
          drain_done = 1'b1;
          if (stripe_eof) begin
            state_next = STATE_IDLE;
          end else begin
            state_next = STATE_FRAME;
          end
        end else begin
          front_load = can_load;
          load_line  = 1'b0;
        end
      end

      default: begin
        state_next = STATE_CONFIG;
      end
    endcase

    // head beat against its position
    if (check) begin
      front_load = 1'b1;
      if (line_error) begin
        // A sof beat out of place stays at the head and opens the next frame
        // once the drain is over
        head_pop         = !rule_sof;
        marker_error     = 1'b1;
        stripe_close_eof = 1'b1;
        if (beat_last & !row_short) begin
          stripe_close = 1'b1;
          state_next   = STATE_FLUSH;
        end else begin
          state_next = STATE_PAD;
        end
      end else begin
        head_pop         = 1'b1;
        load_head        = 1'b1;
        marker_error     = frame_fault;
        stripe_close     = head_eos | rule_height;
        stripe_close_eof = head_eof | frame_fault;
        if (stripe_close) begin
          state_next = STATE_FLUSH;
        end else begin
          state_next = STATE_FRAME;
        end
      end
    end
  end

  assign accept_open = (state_next == STATE_IDLE) | (state_next == STATE_FRAME);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_CONFIG;
    end else begin
      state <= state_next;
    end
  end

  // ------------------------------------------------------------ position

  logic line_advance;

  assign line_advance = front_load & load_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      stripe      <= 4'd0;
      row         <= 13'd0;
      beat        <= 8'd0;
      slot        <= 3'd0;
      flush_count <= 2'd0;
    end else if (drain_done) begin
      stripe      <= stripe_eof ? 4'd0 : stripe + 4'd1;
      row         <= 13'd0;
      beat        <= 8'd0;
      slot        <= 3'd0;
      flush_count <= 2'd0;
    end else if (line_advance) begin
      beat <= beat + 8'd1;
      if (beat_last) begin
        row         <= row + 13'd1;
        slot        <= (slot == 3'd5) ? 3'd0 : slot + 3'd1;
        flush_count <= (state == STATE_FLUSH) ? flush_count + 2'd1 : 2'd0;
      end
    end
  end

  // ------------------------------------------------------ frame status

  always_ff @(posedge clk) begin
    if (rst) begin
      stripe_eof <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      if (check & (line_error | stripe_close)) begin
        stripe_eof <= stripe_close_eof;
      end
      if (frame_start) begin
        error_seen <= marker_error;
      end else if (marker_error) begin
        error_seen <= 1'b1;
      end
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_take      <= 1'b0;
      ev_marker_err <= 1'b0;
      frame_end     <= 1'b0;
      frame_error   <= 1'b0;
    end else begin
      cfg_take      <= take_request;
      ev_marker_err <= marker_error;
      frame_end     <= drain_done & stripe_eof;
      if (drain_done & stripe_eof) begin
        frame_error <= error_seen;
      end
    end
  end

  assign ev_frame_done = frame_end;

  // frame configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_enable      <= 1'b0;
      frame_phase       <= 2'd0;
      frame_thr_green   <= 14'd0;
      frame_thr_carrier <= 16'd0;
    end else if (frame_start) begin
      frame_enable      <= cfg_enable;
      frame_phase       <= cfg_phase;
      frame_thr_green   <= cfg_thr_green;
      frame_thr_carrier <= cfg_thr_carrier;
    end
  end

  // ---------------------------------------------------------- front stage

  logic       front_clk;
  logic [1:0] load_top;

  always_comb begin
    case (row)
      13'd3:   load_top = TOP_ROW0;
      13'd4:   load_top = TOP_ROW1;
      13'd5:   load_top = TOP_ROW2;
      default: load_top = TOP_NONE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_valid <= 1'b0;
    end else if (drain_done) begin
      front_valid <= 1'b0;
    end else if (front_load) begin
      front_valid <= 1'b1;
    end else if (adv) begin
      front_valid <= 1'b0;
    end
  end

  mre_clk_gate u_front_gate (
    .clk     (clk),
    .enable  (front_load),
    .scan_en (scan_en),
    .gclk    (front_clk)
  );

  always_ff @(posedge front_clk) begin
    front_line       <= load_line;
    front_flush      <= load_flush;
    front_beat       <= beat;
    front_first      <= (beat == 8'd0);
    front_last       <= beat_last;
    front_slot       <= slot;
    front_row_odd    <= row[0];
    front_row_first  <= (row == 13'd0);
    front_row_second <= (row == 13'd1);
    front_top        <= load_top;
    front_out        <= !row_short;
    front_data       <= load_head ? head_data : 28'd0;
  end

  // ------------------------------------------------------------- stages

  logic             stage_clk;
  logic [7:1]       stage_line;
  logic [7:1][1:0]  stage_flush;
  logic [7:1][7:0]  stage_beat;
  logic [7:1]       stage_first;
  logic [7:1]       stage_last;
  logic [7:1]       stage_out;
  logic [3:1]       stage_row_odd;
  logic [4:1]       stage_row_first;
  logic [4:1]       stage_row_second;
  logic [7:1][1:0]  stage_top;
  logic [5:1][2:0]  stage_slot;

  mre_clk_gate u_stage_gate (
    .clk     (clk),
    .enable  (adv),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_line <= '0;
    end else if (adv) begin
      stage_line <= {stage_line[6:1], front_line};
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_flush      <= {stage_flush[6:1], front_flush};
    stage_beat       <= {stage_beat[6:1], front_beat};
    stage_first      <= {stage_first[6:1], front_first};
    stage_last       <= {stage_last[6:1], front_last};
    stage7_second      <= (stage_beat[6] == 8'd1);
    stage7_second_last <= (stage_beat[6] == 8'd254);
    stage_out        <= {stage_out[6:1], front_out};
    stage_row_odd    <= {stage_row_odd[2:1], front_row_odd};
    stage_row_first  <= {stage_row_first[3:1], front_row_first};
    stage_row_second <= {stage_row_second[3:1], front_row_second};
    stage_top        <= {stage_top[6:1], front_top};
    stage_slot       <= {stage_slot[4:1], front_slot};
  end

  assign stage1_line       = stage_line[1];
  assign stage1_beat       = stage_beat[1];
  assign stage2_first      = stage_first[2];
  assign stage2_last       = stage_last[2];
  assign stage3_first      = stage_first[3];
  assign stage3_row_odd    = stage_row_odd[3];
  assign stage3_top        = stage_top[3];
  assign stage3_flush      = stage_flush[3];
  assign stage3_slot       = stage_slot[3];
  assign stage3_odd        = stage_beat[3][0];
  assign stage4_first      = stage_first[4];
  assign stage4_row_first  = stage_row_first[4];
  assign stage4_row_second = stage_row_second[4];
  assign stage5_write      = stage_line[5] & (stage_flush[5] == 2'd0);
  assign stage5_beat       = stage_beat[5];
  assign stage5_slot       = stage_slot[5];
  assign stage7_first      = stage_first[7];
  assign stage7_last       = stage_last[7];

  // ----------------------------------------------------------- win stage

  logic last_beat7;
  logic first_beat7;
  logic valid7;
  logic last_row7;

  assign last_beat7  = stage_last[7];
  assign first_beat7 = stage_first[7];
  assign valid7      = stage_line[7] & stage_out[7];
  assign last_row7   = stage_line[7] & (stage_flush[7] == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid    <= 1'b0;
      win_last_row <= 1'b0;
      win_sof      <= 1'b0;
      win_eol      <= 1'b0;
      win_eos      <= 1'b0;
      win_eof      <= 1'b0;
    end else if (adv) begin
      win_valid    <= valid7;
      win_last_row <= last_row7;
      win_sof      <= valid7 & first_beat7 & (stage_top[7] == TOP_ROW0) & (stripe == 4'd0);
      win_eol      <= valid7 & last_beat7;
      win_eos      <= last_row7 & last_beat7;
      win_eof      <= last_row7 & last_beat7 & stripe_eof;
    end
  end

  // The output row restarts at input row 3 of each stripe
  always_ff @(posedge stage_clk) begin
    win_beat <= stage_beat[7];
    if (stage_line[7] & first_beat7) begin
      win_row <= (stage_top[7] == TOP_ROW0) ? 13'd0 : win_row + 13'd1;
    end
  end

  assign win_row_odd = win_row[0];
  assign win_stripe  = stripe;
  assign win_enable  = frame_enable;
  assign win_phase   = frame_phase;

  // Regression column decode
  // The flops load from the next values of win_row[0] and frame_phase, so
  // they equal the XORs of win_row_odd and win_phase in every functional
  // cycle and keep the XORs off the regression's stage 1 adders.
  logic       row_odd_next;
  logic [1:0] phase_next;

  always_comb begin
    row_odd_next = win_row[0];
    if (adv & stage_line[7] & first_beat7) begin
      row_odd_next = (stage_top[7] == TOP_ROW0) ? 1'b0 : ~win_row[0];
    end
  end

  always_comb begin
    phase_next = frame_phase;
    if (rst) begin
      phase_next = 2'd0;
    end else if (frame_start) begin
      phase_next = cfg_phase;
    end
  end

  always_ff @(posedge clk) begin
    win_blue <= row_odd_next ^ phase_next[1];
  end

  // One pick flop for each operand of each regression row, each driving the
  // 14 column selects of one sample. keep stops synthesis from merging the
  // copies, whose fan-out would otherwise need a buffer tree.
  for (genvar copy = 0; copy < 25; copy++) begin : g_pick
    (* keep *)
    always_ff @(posedge clk) begin
      win_pick[copy] <= row_odd_next ^ phase_next[1] ^ phase_next[0];
    end
  end

endmodule
