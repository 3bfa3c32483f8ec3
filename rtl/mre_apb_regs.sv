// ============================================================================
// mre_apb_regs.sv  APB registers, readback and clock crossings
// ============================================================================

module mre_apb_regs
  import mre_pkg::*;
(
  input  logic                   pclk,
  input  logic                   prst,
  input  logic                   prst_sync,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  // Address bits 1:0 and the upper write data bits reach no register
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   irq,

  input  logic                   clk,
  input  logic                   rst,
  output logic                   cfg_enable,
  output logic [1:0]             cfg_phase,
  output logic [13:0]            cfg_thr_green,
  output logic [15:0]            cfg_thr_carrier,
  output logic                   cfg_waiting,
  input  logic                   cfg_take,
  input  logic                   ev_frame_done,
  input  logic                   ev_marker_err,
  output logic [ENTRY_WIDTH-1:0] rf_rb_index,
  input  logic [47:0]            rf_rb_data,
  output logic                   map_rb_req,
  output logic [7:0]             map_rb_addr,
  input  logic                   map_rb_done,
  input  logic [63:0]            map_rb_data
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] IDENTIFIER        = 32'h4D52_4531;
  localparam logic [6:0]  ENTRY_LIMIT       = 7'(DEPTH);

  localparam logic        ENABLE_RESET      = 1'b1;
  localparam logic [1:0]  PHASE_RESET       = 2'd0;
  localparam logic [13:0] THR_GREEN_RESET   = 14'd512;
  localparam logic [15:0] THR_CARRIER_RESET = 16'd2048;

  localparam logic [2:0]  ID_WORD           = 3'd0;
  localparam logic [2:0]  CTRL_WORD         = 3'd1;
  localparam logic [2:0]  THR_GREEN_WORD    = 3'd2;
  localparam logic [2:0]  THR_CARR_WORD     = 3'd3;
  localparam logic [2:0]  UPDATE_WORD       = 3'd4;
  localparam logic [2:0]  STATUS_WORD       = 3'd5;
  localparam logic [2:0]  IRQ_EN_WORD       = 3'd6;
  localparam logic [2:0]  DEPTH_WORD        = 3'd7;

  typedef enum logic [1:0] {
    READBACK_IDLE,
    READBACK_REQUEST,
    READBACK_WAIT
  } readback_state_t;

  // ==========================================================================
  // Signals
  // ==========================================================================

  // APB side
  logic                   core_reset_apb;
  logic                   link_reset_apb;
  logic                   update_acknowledge_apb;
  logic                   readback_acknowledge_apb;
  logic [1:0]             event_toggle_apb;
  logic [1:0]             event_copy;
  logic [1:0]             event_arrival;

  logic [2:0]             register_word;
  logic [1:0]             write_bits;
  logic                   register_space;
  logic                   coef_space;
  logic                   map_space;
  logic                   readback_access;
  logic                   go_error;
  logic                   transfer_start;
  logic                   transfer_end;
  logic                   write_access;
  logic                   update_go;
  logic                   pending;
  logic [31:0]            register_data;

  logic                   response_ready;
  logic                   response_error;
  logic [31:0]            read_data;
  readback_state_t        readback_state;
  logic                   readback_agree;
  logic                   readback_held;

  logic                   shadow_enable;
  logic [1:0]             shadow_phase;
  logic [13:0]            shadow_thr_green;
  logic [15:0]            shadow_thr_carrier;
  logic                   hold_enable;
  logic [1:0]             hold_phase;
  logic [13:0]            hold_thr_green;
  logic [15:0]            hold_thr_carrier;
  logic                   update_request;
  logic                   update_resend;

  logic [1:0]             status;
  logic [1:0]             status_next;
  logic [1:0]             irq_enable;
  logic [1:0]             irq_enable_next;
  logic                   seen_clear;
  logic                   core_reset_seen;
  logic                   core_reset_seen_next;
  logic                   irq_enable_seen;
  logic                   irq_enable_seen_next;

  logic                   readback_request;
  logic                   readback_map;
  logic [7:0]             readback_index;
  logic                   readback_half;

  // core side
  logic                   apb_reset_core;
  logic                   link_reset_core;
  logic                   rst_delayed;
  logic                   toggle_clear;
  logic                   update_request_core;
  logic                   readback_request_core;
  logic                   update_acknowledge;
  logic                   readback_acknowledge;
  logic [1:0]             event_toggle;
  logic                   config_load;

  logic                   readback_accept;
  logic                   readback_complete;
  logic                   readback_finish;
  logic                   readback_live;
  logic                   readback_start;
  logic                   readback_map_core;
  logic                   readback_half_core;
  logic [31:0]            coef_word;
  logic [31:0]            map_word;
  logic [31:0]            readback_data;

  // ==========================================================================
  // Crossings
  // ==========================================================================

  // A reset level is sampled without a clear, so that the far side's state is
  // already known in the first cycle after the local reset ends
  mre_sync #(
    .WIDTH (1)
  ) u_sync_core_reset (
    .clk (pclk),
    .rst (1'b0),
    .d   (rst),
    .q   (core_reset_apb)
  );

  mre_sync #(
    .WIDTH (1)
  ) u_sync_apb_reset (
    .clk (clk),
    .rst (1'b0),
    .d   (prst),
    .q   (apb_reset_core)
  );

  // toggles into pclk
  mre_sync #(
    .WIDTH (4)
  ) u_sync_core_toggles (
    .clk (pclk),
    .rst (prst),
    .d   ({readback_acknowledge, update_acknowledge, event_toggle}),
    .q   ({readback_acknowledge_apb, update_acknowledge_apb, event_toggle_apb})
  );

  // toggles into clk
  mre_sync #(
    .WIDTH (2)
  ) u_sync_apb_toggles (
    .clk (clk),
    .rst (rst),
    .d   ({readback_request, update_request}),
    .q   ({readback_request_core, update_request_core})
  );

  // ==========================================================================
  // APB side
  // ==========================================================================

  assign link_reset_apb  = prst | core_reset_apb;

  // address decode
  assign register_word   = apb_paddr[4:2];
  assign register_space  = apb_paddr[11:5] == 7'd0;
  assign coef_space      = apb_paddr[11:10] == 2'b01;
  assign map_space       = apb_paddr[11];
  assign readback_access = ~apb_pwrite & ((coef_space & (apb_paddr[9:3] < ENTRY_LIMIT)) | map_space);

  // The core reset level and a cleared acknowledge can arrive in the same
  // cycle, so the level itself keeps PENDING set until the resend is queued
  assign pending         = update_resend | core_reset_apb | (update_request != update_acknowledge_apb);
  assign go_error        = apb_pwrite & register_space & (register_word == UPDATE_WORD) & apb_pwdata[0] & pending;

  // transfer phases
  assign transfer_start  = apb_psel & ~response_ready & (readback_state == READBACK_IDLE);
  assign transfer_end    = apb_psel & apb_penable & response_ready;
  assign write_access    = transfer_end & apb_pwrite & ~response_error & register_space;
  assign update_go       = write_access & (register_word == UPDATE_WORD) & apb_pwdata[0];

  // register read
  always_comb begin
    register_data = '0;
    if (register_space) begin
      case (register_word)
        ID_WORD:        register_data = IDENTIFIER;
        CTRL_WORD:      register_data = {29'd0, shadow_phase, shadow_enable};
        THR_GREEN_WORD: register_data = {18'd0, shadow_thr_green};
        THR_CARR_WORD:  register_data = {16'd0, shadow_thr_carrier};
        UPDATE_WORD:    register_data = {31'd0, pending};
        STATUS_WORD:    register_data = {27'd0, core_reset_seen, pending, core_reset_apb, status};
        IRQ_EN_WORD:    register_data = {27'd0, irq_enable_seen, 2'b00, irq_enable};
        DEPTH_WORD:     register_data = 32'(DEPTH);
      endcase
    end
  end

  // response and readback sequence
  assign readback_agree = readback_request == readback_acknowledge_apb;
  assign readback_held  = (readback_state == READBACK_WAIT) & readback_agree;

  always_ff @(posedge pclk) begin
    if (prst) begin
      response_ready <= 1'b0;
      response_error <= 1'b0;
      readback_state <= READBACK_IDLE;
    end else if (transfer_end) begin
      response_ready <= 1'b0;
      response_error <= 1'b0;
    end else if (transfer_start) begin
      if (readback_access & ~core_reset_apb) begin
        readback_state <= READBACK_REQUEST;
      end else begin
        response_ready <= 1'b1;
        response_error <= go_error | readback_access;
      end
    end else if (readback_state != READBACK_IDLE) begin
      if (core_reset_apb) begin
        response_ready <= 1'b1;
        response_error <= 1'b1;
        readback_state <= READBACK_IDLE;
      end else if (readback_held) begin
        response_ready <= 1'b1;
        readback_state <= READBACK_IDLE;
      end else if ((readback_state == READBACK_REQUEST) & readback_agree) begin
        readback_state <= READBACK_WAIT;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (transfer_start) begin
      read_data <= register_data;
    end else if (readback_held) begin
      read_data <= readback_data;
    end
  end

  // readback address, held until the acknowledge returns
  always_ff @(posedge pclk) begin
    if (transfer_start) begin
      readback_map   <= map_space;
      readback_index <= map_space ? apb_paddr[10:3] : {1'b0, apb_paddr[9:3]};
      readback_half  <= apb_paddr[2];
    end
  end

  always_ff @(posedge pclk) begin
    if (link_reset_apb) begin
      readback_request <= 1'b0;
    end else if ((readback_state == READBACK_REQUEST) & readback_agree) begin
      readback_request <= ~readback_request;
    end
  end

  // shadow configuration
  always_ff @(posedge pclk) begin
    if (prst) begin
      shadow_enable      <= ENABLE_RESET;
      shadow_phase       <= PHASE_RESET;
      shadow_thr_green   <= THR_GREEN_RESET;
      shadow_thr_carrier <= THR_CARRIER_RESET;
    end else if (write_access) begin
      if (register_word == CTRL_WORD) begin
        shadow_enable <= apb_pwdata[0];
        shadow_phase  <= apb_pwdata[2:1];
      end
      if (register_word == THR_GREEN_WORD) begin
        shadow_thr_green <= apb_pwdata[13:0];
      end
      if (register_word == THR_CARR_WORD) begin
        shadow_thr_carrier <= apb_pwdata[15:0];
      end
    end
  end

  // hold register
  always_ff @(posedge pclk) begin
    if (prst) begin
      hold_enable      <= ENABLE_RESET;
      hold_phase       <= PHASE_RESET;
      hold_thr_green   <= THR_GREEN_RESET;
      hold_thr_carrier <= THR_CARRIER_RESET;
    end else if (update_go) begin
      hold_enable      <= shadow_enable;
      hold_phase       <= shadow_phase;
      hold_thr_green   <= shadow_thr_green;
      hold_thr_carrier <= shadow_thr_carrier;
    end
  end

  // update request, sent again after every reset
  always_ff @(posedge pclk) begin
    if (link_reset_apb) begin
      update_request <= 1'b0;
      update_resend  <= 1'b1;
    end else if (update_go) begin
      update_request <= ~update_request;
    end else if (update_resend & (update_request == update_acknowledge_apb)) begin
      update_request <= ~update_request;
      update_resend  <= 1'b0;
    end
  end

  // events
  assign event_arrival = (event_toggle_apb ^ event_copy) & {2{~link_reset_apb}};

  always_ff @(posedge pclk) begin
    if (link_reset_apb) begin
      event_copy <= 2'b00;
    end else begin
      event_copy <= event_toggle_apb;
    end
  end

  // status and interrupt
  assign write_bits   = apb_pwdata[1:0];
  assign seen_clear   = write_access & (register_word == STATUS_WORD) & apb_pwdata[4];

  always_comb begin
    status_next          = status | event_arrival;
    irq_enable_next      = irq_enable;
    irq_enable_seen_next = irq_enable_seen;
    if (write_access & (register_word == STATUS_WORD)) begin
      status_next = (status & ~write_bits) | event_arrival;
    end
    if (write_access & (register_word == IRQ_EN_WORD)) begin
      irq_enable_next      = write_bits;
      irq_enable_seen_next = apb_pwdata[4];
    end
  end

  // The core reset level sets CORE_RESET_SEEN in every cycle, so a clear
  // written while the level lasts is lost
  assign core_reset_seen_next = core_reset_apb | (core_reset_seen & ~seen_clear);

  // The seen term takes the current core reset level, so irq rises at the
  // end of the first cycle in which STATUS.CORE_RESET reads 0
  always_ff @(posedge pclk) begin
    if (prst) begin
      status          <= 2'b00;
      irq_enable      <= 2'b00;
      core_reset_seen <= 1'b0;
      irq_enable_seen <= 1'b0;
      irq             <= 1'b0;
    end else begin
      status          <= status_next;
      irq_enable      <= irq_enable_next;
      core_reset_seen <= core_reset_seen_next;
      irq_enable_seen <= irq_enable_seen_next;
      irq             <= |(status_next & irq_enable_next) | (core_reset_seen_next & irq_enable_seen_next & ~core_reset_apb);
    end
  end

  assign apb_prdata  = read_data;
  // The response register clears one edge after the reset rises, so the
  // synchronizer's register also holds the response low in that first
  // cycle. It is taken without the test bypass, so that presetn reaches
  // no APB output through logic alone.
  assign apb_pready  = response_ready & ~prst_sync;
  assign apb_pslverr = response_error & ~prst_sync;

  // ==========================================================================
  // Core side
  // ==========================================================================

  assign link_reset_core = rst | apb_reset_core;

  // The core clears its outgoing toggles only from the second cycle of its
  // own reset. pclk then sees the reset level two core periods before the
  // toggles fall, more than the crossing delay bound, and never takes the
  // fall for an event or acknowledge.
  always_ff @(posedge clk) begin
    rst_delayed <= rst;
  end

  assign toggle_clear = (rst & rst_delayed) | apb_reset_core;

  // configuration take
  assign cfg_waiting = (update_request_core != update_acknowledge) & ~link_reset_core;
  assign config_load = cfg_take & cfg_waiting;

  always_ff @(posedge clk) begin
    if (toggle_clear) begin
      update_acknowledge <= 1'b0;
    end else if (config_load) begin
      update_acknowledge <= ~update_acknowledge;
    end
  end

  always_ff @(posedge clk) begin
    if (config_load) begin
      cfg_enable      <= hold_enable;
      cfg_phase       <= hold_phase;
      cfg_thr_green   <= hold_thr_green;
      cfg_thr_carrier <= hold_thr_carrier;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (toggle_clear) begin
      event_toggle <= 2'b00;
    end else begin
      event_toggle <= event_toggle ^ {ev_marker_err, ev_frame_done};
    end
  end

  // readback service
  assign readback_accept   = (readback_request_core != readback_acknowledge) & ~link_reset_core & ~readback_start & ~map_rb_req;
  assign readback_complete = (readback_start & ~readback_map_core) | (map_rb_req & map_rb_done);
  assign readback_finish   = readback_complete & readback_live & ~link_reset_core;

  always_ff @(posedge clk) begin
    if (readback_accept) begin
      rf_rb_index        <= readback_index[ENTRY_WIDTH-1:0];
      map_rb_addr        <= readback_index;
      readback_map_core  <= readback_map;
      readback_half_core <= readback_half;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      readback_start <= 1'b0;
      map_rb_req     <= 1'b0;
    end else begin
      readback_start <= readback_accept;
      if (readback_start & readback_map_core) begin
        map_rb_req <= 1'b1;
      end else if (map_rb_done) begin
        map_rb_req <= 1'b0;
      end
    end
  end

  // A map read that an APB reset has orphaned still runs to its done pulse,
  // but it no longer answers, so a later request cannot take its data
  always_ff @(posedge clk) begin
    if (link_reset_core) begin
      readback_live <= 1'b0;
    end else if (readback_accept) begin
      readback_live <= 1'b1;
    end else if (readback_complete) begin
      readback_live <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (toggle_clear) begin
      readback_acknowledge <= 1'b0;
    end else if (readback_finish) begin
      readback_acknowledge <= ~readback_acknowledge;
    end
  end

  // readback word
  assign coef_word = readback_half_core ? {8'd0, rf_rb_data[47:24]} : {8'd0, rf_rb_data[23:0]};
  assign map_word  = readback_half_core ? map_rb_data[63:32] : map_rb_data[31:0];

  always_ff @(posedge clk) begin
    if (readback_finish) begin
      readback_data <= readback_map_core ? map_word : coef_word;
    end
  end

endmodule
