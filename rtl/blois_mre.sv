// ============================================================================
// blois_mre.sv  Blois-MRE chroma moire removal engine, top level
// ============================================================================

module blois_mre
  import mre_pkg::*;
(
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // pixel input
  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  input  logic [31:0] pix_in_data,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic        pix_in_eos,
  input  logic        pix_in_eof,

  // pixel output
  output logic        pix_out_valid,
  input  logic        pix_out_ready,
  output logic [31:0] pix_out_data,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  output logic        pix_out_eos,
  output logic        pix_out_eof,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // The scan chains are stitched after placement
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out    = 16'd0;

  // ---------------------------------------------------------------- resets

  logic rst;
  logic rst_sync;
  logic prst;
  logic prst_sync;

  mre_reset_sync u_rst_sync_core (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst         (rst),
    .rst_sync    (rst_sync)
  );

  mre_reset_sync u_rst_sync_apb (
    .clk         (pclk),
    .rst_n_async (presetn),
    .test_mode   (test_mode),
    .rst         (prst),
    .rst_sync    (prst_sync)
  );

  // ----------------------------------------------------------- input stage

  logic        head_valid;
  logic [27:0] head_data;
  logic [3:0]  head_marker;
  logic        head_pop;
  logic        accept_open;

  mre_stream_in u_stream_in (
    .clk          (clk),
    .rst          (rst),
    .rst_sync     (rst_sync),
    .pix_in_valid (pix_in_valid),
    .pix_in_ready (pix_in_ready),
    .pix_in_data  (pix_in_data),
    .pix_in_sof   (pix_in_sof),
    .pix_in_eol   (pix_in_eol),
    .pix_in_eos   (pix_in_eos),
    .pix_in_eof   (pix_in_eof),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_marker  (head_marker),
    .head_pop     (head_pop),
    .accept_open  (accept_open)
  );

  // --------------------------------------------------------------- control

  logic             out_room;
  logic             eos_left;
  logic             adv;
  logic             cfg_waiting;
  logic             cfg_take;
  logic             cfg_enable;
  logic [1:0]       cfg_phase;
  logic [13:0]      cfg_thr_green;
  logic [15:0]      cfg_thr_carrier;
  logic [1:0]       frame_phase;
  logic [13:0]      frame_thr_green;
  logic [15:0]      frame_thr_carrier;
  logic             ev_frame_done;
  logic             ev_marker_err;
  logic             frame_end;
  logic             frame_error;
  logic [27:0]      front_data;
  logic             stage1_line;
  logic [7:0]       stage1_beat;
  logic             stage2_first;
  logic             stage2_last;
  logic             stage3_first;
  logic             stage3_row_odd;
  logic [1:0]       stage3_top;
  logic [1:0]       stage3_flush;
  logic [2:0]       stage3_slot;
  logic             stage3_odd;
  logic             stage4_first;
  logic             stage4_row_first;
  logic             stage4_row_second;
  logic             stage5_write;
  logic [7:0]       stage5_beat;
  logic [2:0]       stage5_slot;
  logic             stage7_first;
  logic             stage7_second;
  logic             stage7_second_last;
  logic             stage7_last;
  logic             win_valid;
  logic [7:0]       win_beat;
  logic             win_row_odd;
  logic [12:0]      win_row;
  logic [3:0]       win_stripe;
  logic             win_last_row;
  logic             win_enable;
  logic [1:0]       win_phase;
  logic             win_blue;
  logic [24:0]      win_pick;
  logic             win_sof;
  logic             win_eol;
  logic             win_eos;
  logic             win_eof;

  mre_ctrl u_ctrl (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_marker        (head_marker),
    .head_pop           (head_pop),
    .accept_open        (accept_open),
    .out_room           (out_room),
    .eos_left           (eos_left),
    .adv                (adv),
    .cfg_waiting        (cfg_waiting),
    .cfg_take           (cfg_take),
    .cfg_enable         (cfg_enable),
    .cfg_phase          (cfg_phase),
    .cfg_thr_green      (cfg_thr_green),
    .cfg_thr_carrier    (cfg_thr_carrier),
    .frame_phase        (frame_phase),
    .frame_thr_green    (frame_thr_green),
    .frame_thr_carrier  (frame_thr_carrier),
    .ev_frame_done      (ev_frame_done),
    .ev_marker_err      (ev_marker_err),
    .frame_end          (frame_end),
    .frame_error        (frame_error),
    .front_data         (front_data),
    .stage1_line        (stage1_line),
    .stage1_beat        (stage1_beat),
    .stage2_first       (stage2_first),
    .stage2_last        (stage2_last),
    .stage3_first       (stage3_first),
    .stage3_row_odd     (stage3_row_odd),
    .stage3_top         (stage3_top),
    .stage3_flush       (stage3_flush),
    .stage3_slot        (stage3_slot),
    .stage3_odd         (stage3_odd),
    .stage4_first       (stage4_first),
    .stage4_row_first   (stage4_row_first),
    .stage4_row_second  (stage4_row_second),
    .stage5_write       (stage5_write),
    .stage5_beat        (stage5_beat),
    .stage5_slot        (stage5_slot),
    .stage7_first       (stage7_first),
    .stage7_second      (stage7_second),
    .stage7_second_last (stage7_second_last),
    .stage7_last        (stage7_last),
    .win_valid          (win_valid),
    .win_beat           (win_beat),
    .win_row_odd        (win_row_odd),
    .win_row            (win_row),
    .win_stripe         (win_stripe),
    .win_last_row       (win_last_row),
    .win_enable         (win_enable),
    .win_phase          (win_phase),
    .win_blue           (win_blue),
    .win_pick           (win_pick),
    .win_sof            (win_sof),
    .win_eol            (win_eol),
    .win_eos            (win_eos),
    .win_eof            (win_eof)
  );

  // -------------------------------------------------- line buffers, window

  logic [5:0][31:0]      slot_element;
  logic [63:0]           write_word;
  logic [1:0][13:0]      incoming_sample;
  logic [1:0][1:0]       incoming_flag;
  logic [1:0][13:0]      above_sample;
  logic [13:0]           above_left;
  logic [1:0][13:0]      above2_sample;
  logic [6:0][3:0][13:0] win_sample;
  logic [1:0][6:0]       win_count;

  mre_linebuf u_linebuf (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .adv          (adv),
    .stage1_line  (stage1_line),
    .stage1_beat  (stage1_beat),
    .stage5_write (stage5_write),
    .stage5_beat  (stage5_beat),
    .stage5_slot  (stage5_slot),
    .stage3_odd   (stage3_odd),
    .write_word   (write_word),
    .slot_element (slot_element)
  );

  mre_window u_window (
    .clk                (clk),
    .scan_en            (scan_en),
    .adv                (adv),
    .slot_element       (slot_element),
    .incoming_sample    (incoming_sample),
    .stage3_slot        (stage3_slot),
    .stage3_top         (stage3_top),
    .stage3_flush       (stage3_flush),
    .stage7_first       (stage7_first),
    .stage7_second      (stage7_second),
    .stage7_second_last (stage7_second_last),
    .stage7_last        (stage7_last),
    .incoming_flag      (incoming_flag),
    .above_sample       (above_sample),
    .above_left         (above_left),
    .above2_sample      (above2_sample),
    .win_sample         (win_sample),
    .win_count          (win_count)
  );

  mre_detect u_detect (
    .clk               (clk),
    .scan_en           (scan_en),
    .adv               (adv),
    .front_data        (front_data),
    .stage2_first      (stage2_first),
    .stage2_last       (stage2_last),
    .stage3_first      (stage3_first),
    .stage3_row_odd    (stage3_row_odd),
    .stage4_first      (stage4_first),
    .stage4_row_first  (stage4_row_first),
    .stage4_row_second (stage4_row_second),
    .phase             (frame_phase),
    .thr_green         (frame_thr_green),
    .thr_carrier       (frame_thr_carrier),
    .above_sample      (above_sample),
    .above_left        (above_left),
    .above2_sample     (above2_sample),
    .incoming_sample   (incoming_sample),
    .incoming_flag     (incoming_flag),
    .write_word        (write_word)
  );

  // ------------------------------------------------------------ regression

  logic [1:0][14:0]            ctr_d;
  logic [1:0][14:0]            ctr_h;
  logic [ENTRY_WIDTH-1:0]      ctr_entry0;
  logic [3:0]                  div_load;
  logic [ENTRY_WIDTH-1:0]      div_entry;
  logic [1:0][30:0]            div_dividend;
  logic [1:0]                  div_negative;
  logic [1:0][28:0]            div_divisor;
  logic [1:0]                  div_high_greater;
  logic [1:0]                  div_high_equal;
  logic [1:0]                  div_low_at_least;
  logic [1:0][25:0]            div_sum_h;
  logic [1:0][25:0]            div_sum_d;

  mre_regress u_regress (
    .clk              (clk),
    .rst              (rst),
    .adv              (adv),
    .win_valid        (win_valid),
    .win_beat         (win_beat),
    .win_blue         (win_blue),
    .win_pick         (win_pick),
    .win_sample       (win_sample),
    .ctr_d            (ctr_d),
    .ctr_h            (ctr_h),
    .ctr_entry0       (ctr_entry0),
    .div_load         (div_load),
    .div_entry        (div_entry),
    .div_dividend     (div_dividend),
    .div_negative     (div_negative),
    .div_divisor      (div_divisor),
    .div_high_greater (div_high_greater),
    .div_high_equal   (div_high_equal),
    .div_low_at_least (div_low_at_least),
    .div_sum_h        (div_sum_h),
    .div_sum_d        (div_sum_d)
  );

  // ------------------------------------------------------------- dividers

  // dividers 0 and 1 take the red half, 2 and 3 the blue half
  logic [3:0]                  rf_wr_en;
  logic [3:0][ENTRY_WIDTH-1:0] rf_wr_index;
  logic [3:0][23:0]            rf_wr_data;

  mre_divider u_div0 (
    .clk               (clk),
    .rst               (rst),
    .load              (div_load[0]),
    .load_entry        (div_entry),
    .load_dividend     (div_dividend[0]),
    .load_negative     (div_negative[0]),
    .load_divisor      (div_divisor[0]),
    .load_high_greater (div_high_greater[0]),
    .load_high_equal   (div_high_equal[0]),
    .load_low_at_least (div_low_at_least[0]),
    .load_sum_h        (div_sum_h[0]),
    .load_sum_d        (div_sum_d[0]),
    .wr_en             (rf_wr_en[0]),
    .wr_index          (rf_wr_index[0]),
    .wr_data           (rf_wr_data[0])
  );

  mre_divider u_div1 (
    .clk               (clk),
    .rst               (rst),
    .load              (div_load[1]),
    .load_entry        (div_entry),
    .load_dividend     (div_dividend[0]),
    .load_negative     (div_negative[0]),
    .load_divisor      (div_divisor[0]),
    .load_high_greater (div_high_greater[0]),
    .load_high_equal   (div_high_equal[0]),
    .load_low_at_least (div_low_at_least[0]),
    .load_sum_h        (div_sum_h[0]),
    .load_sum_d        (div_sum_d[0]),
    .wr_en             (rf_wr_en[1]),
    .wr_index          (rf_wr_index[1]),
    .wr_data           (rf_wr_data[1])
  );

  mre_divider u_div2 (
    .clk               (clk),
    .rst               (rst),
    .load              (div_load[2]),
    .load_entry        (div_entry),
    .load_dividend     (div_dividend[1]),
    .load_negative     (div_negative[1]),
    .load_divisor      (div_divisor[1]),
    .load_high_greater (div_high_greater[1]),
    .load_high_equal   (div_high_equal[1]),
    .load_low_at_least (div_low_at_least[1]),
    .load_sum_h        (div_sum_h[1]),
    .load_sum_d        (div_sum_d[1]),
    .wr_en             (rf_wr_en[2]),
    .wr_index          (rf_wr_index[2]),
    .wr_data           (rf_wr_data[2])
  );

  mre_divider u_div3 (
    .clk               (clk),
    .rst               (rst),
    .load              (div_load[3]),
    .load_entry        (div_entry),
    .load_dividend     (div_dividend[1]),
    .load_negative     (div_negative[1]),
    .load_divisor      (div_divisor[1]),
    .load_high_greater (div_high_greater[1]),
    .load_high_equal   (div_high_equal[1]),
    .load_low_at_least (div_low_at_least[1]),
    .load_sum_h        (div_sum_h[1]),
    .load_sum_d        (div_sum_d[1]),
    .wr_en             (rf_wr_en[3]),
    .wr_index          (rf_wr_index[3]),
    .wr_data           (rf_wr_data[3])
  );

  // ------------------------------------------------------- register file

  // read ports 0 to 3 lanes, 4 tile accumulator, 5 APB readback
  logic [5:0][ENTRY_WIDTH-1:0] rf_rd_index;
  logic [5:0][47:0]            rf_rd_data;

  mre_coef_rf u_coef_rf (
    .clk      (clk),
    .scan_en  (scan_en),
    .wr_en    (rf_wr_en),
    .wr_index (rf_wr_index),
    .wr_data  (rf_wr_data),
    .rd_index (rf_rd_index),
    .rd_data  (rf_rd_data)
  );

  // ------------------------------------------------------------ row delay

  logic                   row_start;
  logic [3:0]             row_stripe;
  logic [5:0]             row_tile;
  logic                   row_last;
  logic [15:0]            map_strength;
  logic                   dly_valid;
  logic [7:0]             dly_beat;
  logic [ENTRY_WIDTH-1:0] dly_entry0;
  logic [3:0]             dly_stripe;
  logic [5:0]             dly_tile_row;
  logic                   dly_tile_start;
  logic                   dly_tile_end;
  logic [1:0]             dly_active;
  logic                   dly_blue;
  logic [1:0][13:0]       dly_sample;
  logic [14:0]            interp_d;
  logic [14:0]            interp_h;
  logic [4:0]             limit_weight;
  logic                   lane_valid;
  logic                   lane_sof;
  logic                   lane_eol;
  logic                   lane_eos;
  logic                   lane_eof;
  logic [1:0][15:0]       lane_sample;

  mre_row_delay u_row_delay (
    .clk            (clk),
    .rst            (rst),
    .adv            (adv),
    .scan_en        (scan_en),
    .win_valid      (win_valid),
    .win_beat       (win_beat),
    .win_row        (win_row),
    .win_row_odd    (win_row_odd),
    .win_phase      (win_phase),
    .win_stripe     (win_stripe),
    .win_last_row   (win_last_row),
    .win_enable     (win_enable),
    .win_sof        (win_sof),
    .win_eol        (win_eol),
    .win_eos        (win_eos),
    .win_eof        (win_eof),
    .win_center     ({win_sample[3][2], win_sample[3][1]}),
    .win_count      (win_count),
    .ctr_d          (ctr_d),
    .ctr_h          (ctr_h),
    .ctr_entry0     (ctr_entry0),
    .row_start      (row_start),
    .row_stripe     (row_stripe),
    .row_tile       (row_tile),
    .row_last       (row_last),
    .map_strength   (map_strength),
    .dly_valid      (dly_valid),
    .dly_beat       (dly_beat),
    .dly_entry0     (dly_entry0),
    .dly_stripe     (dly_stripe),
    .dly_tile_row   (dly_tile_row),
    .dly_tile_start (dly_tile_start),
    .dly_tile_end   (dly_tile_end),
    .dly_active     (dly_active),
    .dly_blue       (dly_blue),
    .dly_sample     (dly_sample),
    .interp_d       (interp_d),
    .interp_h       (interp_h),
    .limit_weight   (limit_weight),
    .lane_valid     (lane_valid),
    .lane_sof       (lane_sof),
    .lane_eol       (lane_eol),
    .lane_eos       (lane_eos),
    .lane_eof       (lane_eof)
  );

  // ---------------------------------------------------------------- lanes

  mre_lane #(
    .ODD_COLUMN (1'b0)
  ) u_lane0 (
    .clk          (clk),
    .adv          (adv),
    .scan_en      (scan_en),
    .dly_beat     (dly_beat),
    .dly_entry0   (dly_entry0),
    .dly_active   (dly_active[0]),
    .dly_blue     (dly_blue),
    .dly_sample   (dly_sample[0]),
    .interp_d     (interp_d),
    .interp_h     (interp_h),
    .limit_weight (limit_weight),
    .rd_index     (rf_rd_index[1:0]),
    .rd_data      (rf_rd_data[1:0]),
    .lane_sample  (lane_sample[0])
  );

  mre_lane #(
    .ODD_COLUMN (1'b1)
  ) u_lane1 (
    .clk          (clk),
    .adv          (adv),
    .scan_en      (scan_en),
    .dly_beat     (dly_beat),
    .dly_entry0   (dly_entry0),
    .dly_active   (dly_active[1]),
    .dly_blue     (dly_blue),
    .dly_sample   (dly_sample[1]),
    .interp_d     (interp_d),
    .interp_h     (interp_h),
    .limit_weight (limit_weight),
    .rd_index     (rf_rd_index[3:2]),
    .rd_data      (rf_rd_data[3:2]),
    .lane_sample  (lane_sample[1])
  );

  // -------------------------------------------------------------- tile map

  logic        strength_write;
  logic [7:0]  strength_addr;
  logic [1:0]  strength_group;
  logic [15:0] strength_data;
  logic        map_rb_req;
  logic [7:0]  map_rb_addr;
  logic        map_rb_done;
  logic [63:0] map_rb_data;

  mre_tile_acc u_tile_acc (
    .clk            (clk),
    .rst            (rst),
    .adv            (adv),
    .scan_en        (scan_en),
    .dly_valid      (dly_valid),
    .dly_beat       (dly_beat),
    .dly_entry0     (dly_entry0),
    .dly_stripe     (dly_stripe),
    .dly_tile_row   (dly_tile_row),
    .dly_tile_start (dly_tile_start),
    .dly_tile_end   (dly_tile_end),
    .rd_index       (rf_rd_index[4]),
    .rd_data        (rf_rd_data[4]),
    .strength_write (strength_write),
    .strength_addr  (strength_addr),
    .strength_group (strength_group),
    .strength_data  (strength_data)
  );

  mre_tile_map u_tile_map (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .frame_end      (frame_end),
    .frame_error    (frame_error),
    .row_start      (row_start),
    .row_stripe     (row_stripe),
    .row_tile       (row_tile),
    .row_last       (row_last),
    .map_strength   (map_strength),
    .strength_write (strength_write),
    .strength_addr  (strength_addr),
    .strength_group (strength_group),
    .strength_data  (strength_data),
    .map_rb_req     (map_rb_req),
    .map_rb_addr    (map_rb_addr),
    .map_rb_done    (map_rb_done),
    .map_rb_data    (map_rb_data)
  );

  // ---------------------------------------------------------- output stage

  mre_stream_out u_stream_out (
    .clk           (clk),
    .rst           (rst),
    .rst_sync      (rst_sync),
    .adv           (adv),
    .lane_valid    (lane_valid),
    .lane_data     ({lane_sample[1], lane_sample[0]}),
    .lane_sof      (lane_sof),
    .lane_eol      (lane_eol),
    .lane_eos      (lane_eos),
    .lane_eof      (lane_eof),
    .out_room      (out_room),
    .eos_left      (eos_left),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready),
    .pix_out_data  (pix_out_data),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_eos   (pix_out_eos),
    .pix_out_eof   (pix_out_eof)
  );

  // ------------------------------------------------------------ APB side

  mre_apb_regs u_apb_regs (
    .pclk            (pclk),
    .prst            (prst),
    .prst_sync       (prst_sync),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .clk             (clk),
    .rst             (rst),
    .cfg_enable      (cfg_enable),
    .cfg_phase       (cfg_phase),
    .cfg_thr_green   (cfg_thr_green),
    .cfg_thr_carrier (cfg_thr_carrier),
    .cfg_waiting     (cfg_waiting),
    .cfg_take        (cfg_take),
    .ev_frame_done   (ev_frame_done),
    .ev_marker_err   (ev_marker_err),
    .rf_rb_index     (rf_rd_index[5]),
    .rf_rb_data      (rf_rd_data[5]),
    .map_rb_req      (map_rb_req),
    .map_rb_addr     (map_rb_addr),
    .map_rb_done     (map_rb_done),
    .map_rb_data     (map_rb_data)
  );

endmodule
