// ============================================================================
// mre_row_delay.sv  Center-row delay from window to lanes
// ============================================================================

module mre_row_delay
  import mre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   adv,
  input  logic                   scan_en,

  // window stage
  input  logic                   win_valid,
  input  logic [7:0]             win_beat,
  input  logic [12:0]            win_row,
  input  logic                   win_row_odd,
  input  logic [1:0]             win_phase,
  input  logic [3:0]             win_stripe,
  input  logic                   win_last_row,
  input  logic                   win_enable,
  input  logic                   win_sof,
  input  logic                   win_eol,
  input  logic                   win_eos,
  input  logic                   win_eof,
  input  logic [1:0][13:0]       win_center,
  input  logic [1:0][6:0]        win_count,

  // regression center stage
  input  logic [1:0][14:0]       ctr_d,
  input  logic [1:0][14:0]       ctr_h,
  input  logic [ENTRY_WIDTH-1:0] ctr_entry0,

  // tile map row read
  output logic                   row_start,
  output logic [3:0]             row_stripe,
  output logic [5:0]             row_tile,
  output logic                   row_last,
  input  logic [15:0]            map_strength,

  // lane stage
  output logic                   dly_valid,
  output logic [7:0]             dly_beat,
  output logic [ENTRY_WIDTH-1:0] dly_entry0,
  output logic [3:0]             dly_stripe,
  output logic [5:0]             dly_tile_row,
  output logic                   dly_tile_start,
  output logic                   dly_tile_end,
  output logic [1:0]             dly_active,
  output logic                   dly_blue,
  output logic [1:0][13:0]       dly_sample,

  // later lane stages
  output logic [14:0]            interp_d,
  output logic [14:0]            interp_h,
  output logic [4:0]             limit_weight,

  // output beat
  output logic                   lane_valid,
  output logic                   lane_sof,
  output logic                   lane_eol,
  output logic                   lane_eos,
  output logic                   lane_eof
);

  // ---------------------------------------------------------------- stages --

  // The lanes register their read indexes one stage after LANE_STAGE, 18
  // advances after the window stage of beat b+5, the latest close beat of
  // the right window. The register file guarantees its write 17 advances
  // after the close beat.
  localparam int LANE_STAGE   = 22;
  localparam int INTERP_STAGE = LANE_STAGE + 3;
  localparam int LIMIT_STAGE  = LANE_STAGE + 5;
  localparam int LANE_DEPTH   = 8;

  // A row is 256 contiguous beats, so the lane stage regenerates beat
  // number and valid from the row's first beat, and row fields need only
  // one register where a row enters and one where it reaches the lanes

  // ------------------------------------------------------- window stage row --

  logic       win_first;
  logic       win_blue;
  logic       win_pick;
  logic [6:0] pick_count;
  logic [4:0] half_weight;

  assign win_first = win_valid & (win_beat == 8'd0);

  // red or blue pixel of the beat
  assign win_blue = win_row_odd ^ win_phase[1];
  assign win_pick = win_phase[0] ^ win_blue;

  // ceil(min(count, 32) / 2)
  assign pick_count  = win_count[win_pick];
  assign half_weight = (pick_count >= 7'd32) ? 5'd16 : 5'(({1'b0, pick_count} + 8'd1) >> 1);

  // row fields, valid for 256 advances from the row's first beat
  logic       head_enable;
  logic       head_pick;
  logic       head_blue;
  logic       head_sof;
  logic       head_last;
  logic [3:0] head_stripe;
  logic [5:0] head_tile;
  logic [6:0] head_line;
  logic       end_eos;
  logic       end_eof;

  logic head_clk;

  mre_clk_gate u_head_gate (
    .clk     (clk),
    .enable  (adv & win_first),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_enable <= win_enable;
    head_pick   <= win_pick;
    head_blue   <= win_blue;
    head_sof    <= win_sof;
    head_last   <= win_last_row;
    head_stripe <= win_stripe;
  end

  // tile row and line within it
  always_ff @(posedge head_clk) begin
    if (win_row == 13'd0) begin
      head_tile <= 6'd0;
      head_line <= 7'd0;
    end else if (head_line == 7'd119) begin
      head_tile <= head_tile + 6'd1;
      head_line <= 7'd0;
    end else begin
      head_line <= head_line + 7'd1;
    end
  end

  // End markers are taken at the row's last beat and hold until the next
  // row's last beat, long after they leave the output stage
  always_ff @(posedge clk) begin
    if (adv && win_valid && win_eol) begin
      end_eos <= win_eos;
      end_eof <= win_eof;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_start <= 1'b0;
    end else begin
      row_start <= adv & win_first;
    end
  end

  assign row_stripe = head_stripe;
  assign row_tile   = head_tile;
  assign row_last   = head_last;

  // -------------------------------------------------------- per beat delay --

  // Reset flip-flops share the stage clock, so the gate also opens in reset
  logic stage_clk;

  mre_clk_gate u_stage_gate (
    .clk     (clk),
    .enable  (adv | rst),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  logic [LANE_STAGE-1:1]           first_pipe;
  logic [2:1]                      pick_pipe;
  logic [LANE_STAGE:1][1:0][13:0]  sample_pipe;
  logic [LANE_STAGE:1][4:0]        half_pipe;
  logic [INTERP_STAGE:3][14:0]     d_pipe;
  logic [INTERP_STAGE:3][14:0]     h_pipe;

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      first_pipe <= '0;
    end else begin
      first_pipe <= {first_pipe[LANE_STAGE-2:1], win_first};
    end
  end

  always_ff @(posedge stage_clk) begin
    pick_pipe   <= {pick_pipe[1], win_pick};
    sample_pipe <= {sample_pipe[LANE_STAGE-1:1], win_center};
    half_pipe   <= {half_pipe[LANE_STAGE-1:1], half_weight};
    d_pipe      <= {d_pipe[INTERP_STAGE-1:3], ctr_d[pick_pipe[2]]};
    h_pipe      <= {h_pipe[INTERP_STAGE-1:3], ctr_h[pick_pipe[2]]};
  end

  // entry of window 0, two advances behind the window stage
  logic [ENTRY_WIDTH-1:0] mid_entry0;

  always_ff @(posedge clk) begin
    if (adv && first_pipe[2]) begin
      mid_entry0 <= ctr_entry0;
    end
  end

  // ------------------------------------------------------------ lane stage --

  logic        lane_enable;
  logic        lane_pick;
  logic [15:0] lane_strength;

  // beat count restarts at each row's first beat
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      dly_valid <= 1'b0;
    end else begin
      dly_valid <= first_pipe[LANE_STAGE-1] | (dly_valid & (dly_beat != 8'd255));
    end
  end

  always_ff @(posedge stage_clk) begin
    dly_beat <= first_pipe[LANE_STAGE-1] ? 8'd0 : dly_beat + 8'd1;
  end

  // row fields of the lane stage
  logic row_clk;

  mre_clk_gate u_row_gate (
    .clk     (clk),
    .enable  (adv & first_pipe[LANE_STAGE-1]),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    dly_entry0     <= mid_entry0;
    dly_stripe     <= head_stripe;
    dly_tile_row   <= head_tile;
    dly_tile_start <= head_line == 7'd0;
    dly_tile_end   <= (head_line == 7'd119) | head_last;
    dly_blue       <= head_blue;
    lane_enable    <= head_enable;
    lane_pick      <= head_pick;
    lane_strength  <= map_strength;
  end

  assign dly_active[0] = lane_enable & ~lane_pick;
  assign dly_active[1] = lane_enable & lane_pick;
  assign dly_sample    = sample_pipe[LANE_STAGE];
  assign interp_d      = d_pipe[INTERP_STAGE];
  assign interp_h      = h_pipe[INTERP_STAGE];

  // tile column, boundaries at columns 136, 256 and 376
  logic [1:0]                            tile_column;
  logic [3:0]                            tile_strength;
  logic [LIMIT_STAGE:LANE_STAGE+1][4:0]  weight_pipe;

  assign tile_column   = 2'(dly_beat >= 8'd68) + 2'(dly_beat >= 8'd128) + 2'(dly_beat >= 8'd188);
  assign tile_strength = lane_strength[4*tile_column +: 4];

  always_ff @(posedge stage_clk) begin
    weight_pipe <= {weight_pipe[LIMIT_STAGE-1:LANE_STAGE+1], {1'b0, tile_strength} + half_pipe[LANE_STAGE]};
  end

  assign limit_weight = weight_pipe[LIMIT_STAGE];

  // ----------------------------------------------------------- output beat --

  logic [LANE_DEPTH:1] valid_pipe;
  logic [LANE_DEPTH:1] first_out_pipe;
  logic [LANE_DEPTH:1] last_pipe;

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      valid_pipe     <= '0;
      first_out_pipe <= '0;
      last_pipe      <= '0;
    end else begin
      valid_pipe     <= {valid_pipe[LANE_DEPTH-1:1], dly_valid};
      first_out_pipe <= {first_out_pipe[LANE_DEPTH-1:1], dly_valid & (dly_beat == 8'd0)};
      last_pipe      <= {last_pipe[LANE_DEPTH-1:1], dly_valid & (dly_beat == 8'd255)};
    end
  end

  assign lane_valid = valid_pipe[LANE_DEPTH];
  assign lane_sof   = first_out_pipe[LANE_DEPTH] & head_sof;
  assign lane_eol   = last_pipe[LANE_DEPTH];
  assign lane_eos   = last_pipe[LANE_DEPTH] & end_eos;
  assign lane_eof   = last_pipe[LANE_DEPTH] & end_eof;

endmodule
