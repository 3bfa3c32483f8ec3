// ============================================================================
// mre_lane_tb.sv  Correction lanes against release 1.2, random operands
// ============================================================================

`timescale 1ns/1ps

module mre_lane_tb;

  import mre_pkg::*;

  localparam int CYCLES = 400000;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // Stimulus
  logic                   adv;
  logic [7:0]             dly_beat;
  logic [ENTRY_WIDTH-1:0] dly_entry0;
  logic                   dly_active;
  logic                   dly_blue;
  logic [13:0]            dly_sample;
  logic [14:0]            interp_d;
  logic [14:0]            interp_h;
  logic [4:0]             limit_weight;
  logic [1:0][47:0]       rd_data;

  logic [1:0][1:0][ENTRY_WIDTH-1:0] reference_index;
  logic [1:0][1:0][ENTRY_WIDTH-1:0] retimed_index;
  logic [1:0][15:0]                 reference_sample;
  logic [1:0][15:0]                 retimed_sample;

  // Lane pairs, even and odd column
  for (genvar column = 0; column < 2; column++) begin : g_column
    mre_lane_v1_2 #(
      .ODD_COLUMN (1'(column))
    ) u_reference (
      .clk          (clk),
      .adv          (adv),
      .scan_en      (1'b0),
      .dly_beat     (dly_beat),
      .dly_entry0   (dly_entry0),
      .dly_active   (dly_active),
      .dly_blue     (dly_blue),
      .dly_sample   (dly_sample),
      .interp_d     (interp_d),
      .interp_h     (interp_h),
      .limit_weight (limit_weight),
      .rd_index     (reference_index[column]),
      .rd_data      (rd_data),
      .lane_sample  (reference_sample[column])
    );

    mre_lane #(
      .ODD_COLUMN (1'(column))
    ) u_retimed (
      .clk          (clk),
      .adv          (adv),
      .scan_en      (1'b0),
      .dly_beat     (dly_beat),
      .dly_entry0   (dly_entry0),
      .dly_active   (dly_active),
      .dly_blue     (dly_blue),
      .dly_sample   (dly_sample),
      .interp_d     (interp_d),
      .interp_h     (interp_h),
      .limit_weight (limit_weight),
      .rd_index     (retimed_index[column]),
      .rd_data      (rd_data),
      .lane_sample  (retimed_sample[column])
    );
  end

  // Operand values
  // Half the draws take a bound or a value next to one, so that the widest
  // products, the sign changes of a_raw - dev and both clamps occur often.
  function automatic logic [11:0] draw_coefficient();
    case ($urandom_range(7))
      0: return 12'h800;
      1: return 12'h7ff;
      2: return 12'h801;
      3: return 12'(signed'($urandom_range(8)) - 4);
      default: return 12'($urandom);
    endcase
  endfunction

  function automatic logic [14:0] draw_difference();
    case ($urandom_range(7))
      0: return 15'h4000;
      1: return 15'h3fff;
      2: return 15'h4001;
      3: return 15'(signed'($urandom_range(8)) - 4);
      default: return 15'($urandom);
    endcase
  endfunction

  function automatic logic [47:0] draw_entry();
    return {draw_coefficient(), draw_coefficient(), draw_coefficient(), draw_coefficient()};
  endfunction

  task automatic drive();
    adv          <= ($urandom_range(3) != 0);
    dly_beat     <= 8'($urandom);
    dly_entry0   <= ENTRY_WIDTH'($urandom_range(DEPTH - 1));
    dly_active   <= ($urandom_range(7) != 0);
    dly_blue     <= 1'($urandom);
    dly_sample   <= ($urandom_range(3) == 0) ? 14'($urandom_range(1) * 16383) : 14'($urandom);
    interp_d     <= draw_difference();
    interp_h     <= draw_difference();
    limit_weight <= ($urandom_range(3) == 0) ? 5'd31 : 5'($urandom);
    rd_data      <= {draw_entry(), draw_entry()};
  endtask

  // Reference two advances later
  logic [1:0][15:0] previous_sample;
  logic [1:0][15:0] earlier_sample;
  int               advances;
  int               compared;
  int               errors;

  // Operands change on the falling edge, away from the sampling edge of
  // the gated lane clocks
  initial begin
    advances = 0;
    compared = 0;
    errors   = 0;
    repeat (CYCLES) begin
      @(negedge clk);
      drive();
    end
    @(posedge clk);
    if (compared < CYCLES / 2) begin
      $display("LANE FAIL only %0d lane outputs compared", compared);
      $fatal(1);
    end
    if (errors != 0) begin
      $display("LANE FAIL %0d of %0d lane outputs differ", errors, compared);
      $fatal(1);
    end
    $display("LANE PASS %0d lane outputs over %0d advances equal to release 1.2", compared, advances);
    $finish;
  end

  always @(posedge clk) begin
    if (adv) begin
      earlier_sample  <= reference_sample;
      previous_sample <= earlier_sample;
      advances        <= advances + 1;
    end
  end

  // Checks
  // Read indexes match in every cycle. Every lane output matches the
  // release copy's of two advances before, once both pipelines are full.
  always @(negedge clk) begin
    if (advances > 10) begin
      compared <= compared + 2;
      for (int column = 0; column < 2; column++) begin
        if (retimed_index[column] != reference_index[column] || retimed_sample[column] != previous_sample[column]) begin
          if (errors < 5) begin
            $display("LANE lane %0d at advance %0d: index %h against %h, sample %h against %h", column, advances,
                     retimed_index[column], reference_index[column], retimed_sample[column], previous_sample[column]);
          end
          errors <= errors + 1;
        end
      end
    end
  end

endmodule
