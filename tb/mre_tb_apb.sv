// ============================================================================
// mre_tb_apb.sv  APB3 master for the Blois-MRE testbench
// ============================================================================

`timescale 1ns/1ps

module mre_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int WAIT_LIMIT = 2000;

  localparam int IDLE   = 0;
  localparam int SETUP  = 1;
  localparam int ACCESS = 2;

  int          state           = IDLE;
  int          posted          = 0;
  int          served          = 0;
  int          started         = 0;
  bit          locked          = 1'b0;
  int          waits           = 0;

  // request
  bit          request_write   = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data    = '0;

  // result
  logic [31:0] result_data     = '0;
  bit          result_error    = 1'b0;
  bit          result_aborted  = 1'b0;
  int          result_waits    = 0;
  realtime     result_time     = 0.0;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL apb_hang: %s (%0.3f ns)", message, $realtime);
    $finish;
    #1;
  endtask

  // ==========================================================================
  // Transfer
  // ==========================================================================

  always @(posedge pclk) begin
    if (!presetn) begin
      if (state != IDLE) begin
        result_aborted = 1'b1;
        served         = served + 1;
      end
      state        = IDLE;
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (served < posted) begin
            apb_psel       <= 1'b1;
            apb_penable    <= 1'b0;
            apb_pwrite     <= request_write;
            apb_paddr      <= request_address;
            apb_pwdata     <= request_data;
            result_aborted  = 1'b0;
            waits           = 0;
            started         = started + 1;
            state           = SETUP;
          end
        end
        SETUP: begin
          apb_penable <= 1'b1;
          state        = ACCESS;
        end
        default: begin
          if (apb_pready) begin
            result_data   = apb_prdata;
            result_error  = apb_pslverr;
            result_waits  = waits;
            result_time   = $realtime;
            apb_psel     <= 1'b0;
            apb_penable  <= 1'b0;
            served        = served + 1;
            state         = IDLE;
          end else begin
            waits = waits + 1;
            if (waits > WAIT_LIMIT)
              fail($sformatf("access to %03h holds apb_pready low for %0d cycles", request_address, waits));
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // One access, queued behind any other caller
  // ==========================================================================

  task automatic access(input  bit          write,
                        input  logic [11:0] address,
                        input  logic [31:0] data,
                        output logic [31:0] read_data,
                        output bit          error,
                        output bit          aborted,
                        output int          wait_cycles);
    int ticket;
    while (locked) @(posedge pclk);
    locked          = 1'b1;
    request_write   = write;
    request_address = address;
    request_data    = data;
    posted          = posted + 1;
    ticket          = posted;
    while (served < ticket) @(posedge pclk);
    read_data   = result_data;
    error       = result_error;
    aborted     = result_aborted;
    wait_cycles = result_waits;
    locked      = 1'b0;
  endtask

endmodule
