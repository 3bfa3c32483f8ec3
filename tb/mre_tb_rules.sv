// ============================================================================
// mre_tb_rules.sv  Divider and register-file write rules
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Divider latency
// ============================================================================

// Every division that a divider loads is written into the register file
// within WRITE_LIMIT cycles, at the entry it was loaded with. A load that
// restarts a busy divider loses the division before it, and fails here.
module mre_tb_divider_rules
  import mre_pkg::*;
(
  input logic                   clk,
  input logic                   rst,
  input logic                   load,
  input logic [ENTRY_WIDTH-1:0] load_entry,
  input logic                   wr_en,
  input logic [ENTRY_WIDTH-1:0] wr_index
);

  localparam int WRITE_LIMIT = 11;
  localparam int OUTSTANDING = 4;

  longint                 cycle = 0;
  bit                     armed = 1'b0;
  longint                 load_cycle [OUTSTANDING];
  logic [ENTRY_WIDTH-1:0] load_index [OUTSTANDING];
  int                     count      = 0;
  string                  place;

  initial place = $sformatf("%m");

  task automatic fail(input string message);
    $display("BENCH FAIL divider_latency: %s %s (%0.3f ns)", place, message, $realtime);
    $finish;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      armed = 1'b1;
      count = 0;
    end else if (armed) begin

      // write of the oldest division
      if (wr_en) begin
        if (count == 0) fail($sformatf("writes entry %0d with no division loaded", wr_index));
        if (wr_index !== load_index[0])
          fail($sformatf("writes entry %0d for a division loaded with entry %0d", wr_index, load_index[0]));
        for (int i = 1; i < count; i++) begin
          load_cycle[i - 1] = load_cycle[i];
          load_index[i - 1] = load_index[i];
        end
        count--;
      end

      // divisions still open
      if (count > 0 && cycle - load_cycle[0] >= WRITE_LIMIT)
        fail($sformatf("no write of entry %0d within %0d cycles of its load", load_index[0], WRITE_LIMIT));

      if (load) begin
        if (count == OUTSTANDING) fail($sformatf("%0d divisions loaded and none written", count));
        load_cycle[count] = cycle;
        load_index[count] = load_entry;
        count++;
      end
    end
  end

endmodule

// ============================================================================
// Register file halves
// ============================================================================

// An entry has one gated clock for both halves, so dividers j mod 2 and
// 2 + j mod 2 must write the same entry in the same cycle. The file has no
// reset, so the rule is judged once no port has written for a whole division,
// which the reset at time zero gives before any load.
module mre_tb_coef_rf_rules
  import mre_pkg::*;
(
  input logic                        clk,
  input logic [3:0]                  wr_en,
  input logic [3:0][ENTRY_WIDTH-1:0] wr_index
);

  localparam int IDLE_CYCLES = 16;

  int    idle  = 0;
  bit    armed = 1'b0;
  string place;

  initial place = $sformatf("%m");

  task automatic fail(input string message);
    $display("BENCH FAIL coef_rf_halves: %s %s (%0.3f ns)", place, message, $realtime);
    $finish;
  endtask

  always @(posedge clk) begin
    if (!armed) begin
      idle  = (wr_en == 4'b0000) ? idle + 1 : 0;
      armed = idle >= IDLE_CYCLES;
    end else begin
      for (int red = 0; red < 2; red++) begin
        if (wr_en[red] !== wr_en[red + 2])
          fail($sformatf("write port %0d enable %b, port %0d enable %b", red, wr_en[red], red + 2, wr_en[red + 2]));
        if (wr_en[red] && wr_index[red] !== wr_index[red + 2])
          fail($sformatf("write port %0d entry %0d, port %0d entry %0d", red, wr_index[red], red + 2,
                         wr_index[red + 2]));
      end
    end
  end

endmodule

// ============================================================================
// Binding
// ============================================================================

bind mre_divider mre_tb_divider_rules u_divider_rules (
  .clk        (clk),
  .rst        (rst),
  .load       (load),
  .load_entry (load_entry),
  .wr_en      (wr_en),
  .wr_index   (wr_index)
);

bind mre_coef_rf mre_tb_coef_rf_rules u_coef_rf_rules (
  .clk      (clk),
  .wr_en    (wr_en),
  .wr_index (wr_index)
);
