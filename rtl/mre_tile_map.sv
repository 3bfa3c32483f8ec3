// ============================================================================
// mre_tile_map.sv  Ping-pong tile alias maps and records
// ============================================================================

module mre_tile_map (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // frame control
  input  logic        frame_end,
  input  logic        frame_error,

  // row read for the lanes
  input  logic        row_start,
  input  logic [3:0]  row_stripe,
  input  logic [5:0]  row_tile,
  input  logic        row_last,
  output logic [15:0] map_strength,

  // tile accumulator write
  input  logic        strength_write,
  input  logic [7:0]  strength_addr,
  input  logic [1:0]  strength_group,
  input  logic [15:0] strength_data,

  // APB readback
  input  logic        map_rb_req,
  input  logic [7:0]  map_rb_addr,
  output logic        map_rb_done,
  output logic [63:0] map_rb_data
);

  // -------------------------------------------------------------- records --

  // write_map takes this frame's strengths, the other map holds the last frame
  logic            write_map;
  logic [1:0][4:0] record_stripes;
  logic [1:0][6:0] record_tiles;
  logic [4:0]      frame_stripes;
  logic [6:0]      frame_tiles;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_map      <= 1'b0;
      record_stripes <= '0;
      record_tiles   <= '0;
      frame_tiles    <= 7'd64;
    end else if (frame_end) begin
      write_map                 <= ~write_map;
      record_stripes[write_map] <= frame_error ? 5'd0 : frame_stripes;
      record_tiles[write_map]   <= frame_tiles;
      frame_tiles               <= 7'd64;
    end else if (row_start && row_last && ({1'b0, row_tile} < frame_tiles)) begin
      frame_tiles <= {1'b0, row_tile} + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_start && row_last) begin
      frame_stripes <= {1'b0, row_stripe} + 5'd1;
    end
  end

  // ------------------------------------------------------------ arbitration --

  // One read per cycle shares the output register. A row read and the read
  // of a read-modify-write are at least 15 advances apart, so they never
  // meet, and APB readback takes the cycles that both leave free.
  logic rb_busy;
  logic rb_cool;
  logic issue_row;
  logic issue_rmw;
  logic issue_rb;

  assign issue_row = row_start;
  assign issue_rmw = strength_write;
  assign issue_rb  = map_rb_req & ~rb_busy & ~row_start & ~strength_write;

  // A read returns its word one cycle after issue and holds it in read_data
  // from the next. Readback stays busy one cycle after its done pulse, so a
  // request that falls a cycle late does not start a second read.
  logic back_row;
  logic back_rmw;
  logic back_rb;
  logic back_map;
  logic held_row;
  logic held_rmw;
  logic held_rb;

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_busy  <= 1'b0;
      rb_cool  <= 1'b0;
      back_row <= 1'b0;
      back_rmw <= 1'b0;
      back_rb  <= 1'b0;
      held_row <= 1'b0;
      held_rmw <= 1'b0;
      held_rb  <= 1'b0;
    end else begin
      rb_busy  <= issue_rb | (rb_busy & ~rb_cool);
      rb_cool  <= held_rb;
      back_row <= issue_row;
      back_rmw <= issue_rmw;
      back_rb  <= issue_rb;
      held_row <= back_row;
      held_rmw <= back_rmw;
      held_rb  <= back_rb;
    end
  end

  always_ff @(posedge clk) begin
    back_map <= issue_rmw ? write_map : ~write_map;
  end

  // ----------------------------------------------------------------- SRAMs --

  logic [1:0]       map_ce;
  logic [1:0]       map_we;
  logic [1:0][7:0]  map_addr;
  logic [63:0]      map_wdata;
  logic [1:0][63:0] map_rdata;
  logic [7:0]       read_addr;
  logic             write_access;
  logic             read_access;

  assign read_addr    = issue_row ? {row_tile, row_stripe[3:2]} : map_rb_addr;
  assign write_access = issue_rmw | held_rmw;
  assign read_access  = issue_row | issue_rb;

  // chip enables held off in scan shift
  always_comb begin
    for (int map_index = 0; map_index < 2; map_index++) begin
      if (write_map == map_index[0]) begin
        map_ce[map_index]   = write_access & ~scan_en;
        map_we[map_index]   = held_rmw;
        map_addr[map_index] = strength_addr;
      end else begin
        map_ce[map_index]   = read_access & ~scan_en;
        map_we[map_index]   = 1'b0;
        map_addr[map_index] = read_addr;
      end
    end
  end

  mre_sram_256x64 u_map0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (map_ce[0]),
    .we      (map_we[0]),
    .addr    (map_addr[0]),
    .wdata   (map_wdata),
    .rdata   (map_rdata[0])
  );

  mre_sram_256x64 u_map1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (map_ce[1]),
    .we      (map_we[1]),
    .addr    (map_addr[1]),
    .wdata   (map_wdata),
    .rdata   (map_rdata[1])
  );

  // ------------------------------------------------------------- read data --

  logic        read_clk;
  logic [63:0] read_data;

  mre_clk_gate u_read_gate (
    .clk     (clk),
    .enable  (back_row | back_rmw | back_rb),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= map_rdata[back_map];
  end

  assign map_rb_data = read_data;
  assign map_rb_done = held_rb;

  // merge the stripe's four nibbles into the word read
  // Each group is selected by a constant part-select, because Yosys read
  // the indexed write of a variable group as a shift with a wrong result.
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      if (strength_group == group[1:0]) begin
        map_wdata[16*group +: 16] = strength_data;
      end else begin
        map_wdata[16*group +: 16] = read_data[16*group +: 16];
      end
    end
  end

  // strengths of the row, zero outside the last frame's stripes and tile rows
  logic row_known;
  logic strength_clk;

  assign row_known = ({1'b0, row_stripe} < record_stripes[~write_map]) & ({1'b0, row_tile} < record_tiles[~write_map]);

  mre_clk_gate u_strength_gate (
    .clk     (clk),
    .enable  (held_row),
    .scan_en (scan_en),
    .gclk    (strength_clk)
  );

  always_ff @(posedge strength_clk) begin
    map_strength <= row_known ? read_data[16*row_stripe[1:0] +: 16] : 16'd0;
  end

endmodule
