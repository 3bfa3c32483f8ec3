// ============================================================================
// mre_stream_in.sv  Pixel input skid buffer with registered ready
// ============================================================================

module mre_stream_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_sync,

  // pixel input port
  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  input  logic [31:0] pix_in_data,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic        pix_in_eos,
  input  logic        pix_in_eof,

  // head beat
  output logic        head_valid,
  output logic [27:0] head_data,
  output logic [3:0]  head_marker,
  input  logic        head_pop,
  input  logic        accept_open
);

  // marker bit positions
  localparam int MARK_EOS = 2;

  logic        ready_q;
  logic        push;
  logic [31:0] incoming;
  logic        tail_valid;
  logic [31:0] tail_beat;
  logic [31:0] head_beat;
  logic        head_valid_next;
  logic        tail_valid_next;
  logic        eos_held;
  logic        eos_held_next;

  // bits 31:30 and 15:14 of the input are not used
  logic unused_data;

  assign unused_data = ^{pix_in_data[31:30], pix_in_data[15:14]};

  // The ready register clears one edge after the reset rises, so the
  // synchronizer's register also closes the port in that first cycle. It is
  // taken without the test bypass, so that no reset pin reaches the port
  // through logic alone.
  assign pix_in_ready = ready_q & !rst_sync;

  assign push     = pix_in_valid & pix_in_ready;
  assign incoming = {pix_in_eof, pix_in_eos, pix_in_eol, pix_in_sof, pix_in_data[29:16], pix_in_data[13:0]};

  // occupancy
  assign head_valid_next = tail_valid | push | (head_valid & !head_pop);
  assign tail_valid_next = head_valid & !head_pop & (tail_valid | push);

  // A beat with eos is the last one taken until the drain ends
  assign eos_held_next = (eos_held & !(head_pop & head_marker[MARK_EOS])) | (push & pix_in_eos);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid   <= 1'b0;
      tail_valid   <= 1'b0;
      eos_held     <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      head_valid   <= head_valid_next;
      tail_valid   <= tail_valid_next;
      eos_held     <= eos_held_next;
      ready_q      <= accept_open & !tail_valid_next & !eos_held_next;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (head_pop & tail_valid) begin
      head_beat <= tail_beat;
    end else if (push & (!head_valid | head_pop)) begin
      head_beat <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (push & head_valid & !head_pop) begin
      tail_beat <= incoming;
    end
  end

  assign head_data   = head_beat[27:0];
  assign head_marker = head_beat[31:28];

endmodule
