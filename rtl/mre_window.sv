// ============================================================================
// mre_window.sv  Seven-row window with edge mirroring and flag counts
// ============================================================================

module mre_window (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  adv,

  // element of the current beat, slot order, and its incoming row samples
  input  logic [5:0][31:0]      slot_element,
  input  logic [1:0][13:0]      incoming_sample,

  // row selection context, one beat ahead
  input  logic [2:0]            stage3_slot,
  input  logic [1:0]            stage3_top,
  input  logic [1:0]            stage3_flush,

  // beat entering the win stage: beat 0, 1, 254 or 255
  input  logic                  stage7_first,
  input  logic                  stage7_second,
  input  logic                  stage7_second_last,
  input  logic                  stage7_last,

  // incoming row flags of the previous element
  input  logic [1:0][1:0]       incoming_flag,

  // rows above the incoming row, for the detector
  output logic [1:0][13:0]      above_sample,
  output logic [13:0]           above_left,
  output logic [1:0][13:0]      above2_sample,

  // win stage
  output logic [6:0][3:0][13:0] win_sample,
  output logic [1:0][6:0]       win_count
);

  localparam int INCOMING = 6;

  logic stage_clk;

  mre_clk_gate u_stage_gate (
    .clk     (clk),
    .enable  (adv),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  // -------------------------------------------------------- row selection

  // Source of each window row as a row of the stored set (0 to 5, oldest
  // first) or the incoming row (6). Rows above the stripe and the flush rows
  // below it take their mirror image.
  logic [6:0][2:0] source;
  logic [6:0][6:0] select_next;
  logic [6:0][6:0] select;

  always_comb begin
    source = {3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};

    // output rows 0, 1 and 2
    case (stage3_top)
      2'd1: begin
        source[0] = 3'd6;
        source[1] = 3'd5;
        source[2] = 3'd4;
      end
      2'd2: begin
        source[0] = 3'd4;
        source[1] = 3'd3;
      end
      2'd3: begin
        source[0] = 3'd2;
      end
      default: begin
      end
    endcase

    // flush rows
    case (stage3_flush)
      2'd1: begin
        source[6] = 3'd4;
      end
      2'd2: begin
        source[5] = 3'd3;
        source[6] = 3'd2;
      end
      2'd3: begin
        source[4] = 3'd2;
        source[5] = 3'd1;
        source[6] = 3'd0;
      end
      default: begin
      end
    endcase
  end

  // Stored row r of incoming row y sits in slot (y + r) mod 6
  function automatic logic [6:0] row_select(input logic [2:0] base, input logic [2:0] stored);
    logic [3:0] slot;
    slot = {1'b0, base} + {1'b0, stored};
    if (stored == 3'(INCOMING)) begin
      return 7'b1000000;
    end else if (slot >= 4'd6) begin
      return 7'(1) << (slot - 4'd6);
    end else begin
      return 7'(1) << slot;
    end
  endfunction

  for (genvar row = 0; row < 7; row++) begin : g_select
    assign select_next[row] = row_select(stage3_slot, source[row]);
  end

  always_ff @(posedge stage_clk) begin
    select <= select_next;
  end

  // --------------------------------------------------------- element rows

  logic [6:0][1:0][13:0] row_sample;
  logic [6:0][1:0][1:0]  row_flag;
  logic [1:0][13:0]      column_flags;
  logic [1:0][3:0]       early_count;
  logic [1:0]            late_weight;

  for (genvar row = 0; row < 7; row++) begin : g_row
    for (genvar column = 0; column < 2; column++) begin : g_column
      logic [5:0][13:0] slot_sample;
      logic [5:0][1:0]  slot_flag;
      logic [13:0]      incoming_term;

      for (genvar slot = 0; slot < 6; slot++) begin : g_slot
        assign slot_sample[slot] = select[row][slot] ? slot_element[slot][16 * column +: 14] : 14'd0;
        assign slot_flag[slot]   = select[row][slot] ? slot_element[slot][16 * column + 14 +: 2] : 2'd0;
      end

      assign incoming_term = select[row][INCOMING] ? incoming_sample[column] : 14'd0;

      assign row_sample[row][column] = slot_sample[0] | slot_sample[1] | slot_sample[2]
                                     | slot_sample[3] | slot_sample[4] | slot_sample[5] | incoming_term;
      assign row_flag[row][column]   = slot_flag[0] | slot_flag[1] | slot_flag[2]
                                     | slot_flag[3] | slot_flag[4] | slot_flag[5];

      assign column_flags[column][2 * row +: 2] = row_flag[row][column];
    end
  end

  // Flags of the incoming row arrive one beat later and are added then
  function automatic logic [3:0] count_ones(input logic [13:0] flags);
    logic [3:0] count;
    count = 4'd0;
    for (int index = 0; index < 14; index++) begin
      count = count + 4'(flags[index]);
    end
    return count;
  endfunction

  for (genvar column = 0; column < 2; column++) begin : g_early
    assign early_count[column] = count_ones(column_flags[column]);
  end

  assign late_weight = 2'(select[0][INCOMING]) + 2'(select[6][INCOMING]);

  // detector rows
  assign above_sample  = row_sample[5];
  assign above2_sample = row_sample[4];

  // ---------------------------------------------------------------- chain

  // Element j enters the chain when it is read, and serves the win stage of
  // beats j - 1 to j + 1 three to five beats later
  logic [6:0][1:0][13:0] chain0;
  logic [6:0][1:0][13:0] chain1;
  logic [6:0][1:0][13:0] chain2;
  logic [6:0][1:0][13:0] chain3;
  logic [6:0][13:0]      chain4;
  logic [6:0]            last_beat;

  always_ff @(posedge stage_clk) begin
    chain0 <= row_sample;
    chain1 <= chain0;
    chain2 <= chain1;
    chain3 <= chain2;
  end

  // column 2b - 1 to 2b + 2, columns -1 and 512 mirrored to 1 and 510
  for (genvar row = 0; row < 7; row++) begin : g_window
    always_ff @(posedge stage_clk) begin
      chain4[row] <= stage7_first ? chain2[row][1] : chain3[row][1];
    end

    // A last-beat flop for each row, which selects the 14 bits of its
    // column 3 in front of the regression's stage 1 adders. keep stops
    // synthesis from merging the copies.
    (* keep *)
    always_ff @(posedge stage_clk) begin
      last_beat[row] <= stage7_last;
    end

    assign win_sample[row][0] = chain4[row];
    assign win_sample[row][1] = chain3[row][0];
    assign win_sample[row][2] = chain3[row][1];
    assign win_sample[row][3] = last_beat[row] ? chain3[row][0] : chain2[row][0];
  end

  assign above_left = chain0[5][1];

  // -------------------------------------------------------- column counts

  logic [1:0][3:0] early_sum;
  logic [1:0]      early_weight;
  logic [1:0][3:0] column_now;
  logic [1:0][3:0] column0;
  logic [1:0][3:0] column1;
  logic [1:0][3:0] column2;
  logic [3:0]      column3;

  for (genvar column = 0; column < 2; column++) begin : g_column_now
    logic [3:0] late_count;

    assign late_count         = 4'(incoming_flag[column][0]) + 4'(incoming_flag[column][1]);
    assign column_now[column] = early_sum[column]
                              + (early_weight[0] ? late_count : 4'd0)
                              + (early_weight[1] ? late_count << 1 : 4'd0);
  end

  always_ff @(posedge stage_clk) begin
    early_sum    <= early_count;
    early_weight <= late_weight;
    column0      <= column_now;
    column1      <= column0;
    column2      <= column1;
    column3      <= column2[1];
  end

  // columns 2b - 3 to 2b + 4, mirrored at the stripe edges
  logic [7:0][3:0] span;
  logic [6:0]      sum_even;
  logic [6:0]      sum_odd;

  assign span[0] = stage7_first ? column0[1] : stage7_second ? column2[1] : column3;
  assign span[1] = stage7_first ? column0[0] : column2[0];
  assign span[2] = stage7_first ? column1[1] : column2[1];
  assign span[3] = column1[0];
  assign span[4] = column1[1];
  assign span[5] = stage7_last  ? column1[0] : column0[0];
  assign span[6] = stage7_last  ? column2[1] : column0[1];
  assign span[7] = stage7_last  ? column2[0] : stage7_second_last ? column0[0] : column_now[0];

  assign sum_even = 7'(span[0]) + 7'(span[1]) + 7'(span[2]) + 7'(span[3]) + 7'(span[4]) + 7'(span[5]) + 7'(span[6]);
  assign sum_odd  = 7'(span[1]) + 7'(span[2]) + 7'(span[3]) + 7'(span[4]) + 7'(span[5]) + 7'(span[6]) + 7'(span[7]);

  always_ff @(posedge stage_clk) begin
    win_count[0] <= sum_even;
    win_count[1] <= sum_odd;
  end

endmodule
