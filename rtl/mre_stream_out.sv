// ============================================================================
// mre_stream_out.sv  Pixel output skid buffer
// ============================================================================

module mre_stream_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_sync,
  input  logic        adv,

  // lane output beat
  input  logic        lane_valid,
  input  logic [31:0] lane_data,
  input  logic        lane_sof,
  input  logic        lane_eol,
  input  logic        lane_eos,
  input  logic        lane_eof,

  // to the control
  output logic        out_room,
  output logic        eos_left,

  // pixel output port
  output logic        pix_out_valid,
  input  logic        pix_out_ready,
  output logic [31:0] pix_out_data,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  output logic        pix_out_eos,
  output logic        pix_out_eof
);

  logic        valid_q;
  logic        push;
  logic        pop;
  logic [35:0] incoming;
  logic [31:0] out_beat;
  logic [3:0]  out_marks;
  logic [35:0] skid_beat;
  logic        skid_valid;

  // The valid register clears one edge after the reset rises, so the
  // synchronizer's register also closes the port in that first cycle. It is
  // taken without the test bypass, so that no reset pin reaches the port
  // through logic alone.
  assign pix_out_valid = valid_q & !rst_sync;

  assign push     = adv & lane_valid;
  assign pop      = pix_out_valid & pix_out_ready;
  assign incoming = {lane_eof, lane_eos, lane_eol, lane_sof, lane_data};

  // valid flags
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q       <= 1'b0;
      skid_valid    <= 1'b0;
      eos_left      <= 1'b0;
    end else begin
      valid_q       <= skid_valid | push | (valid_q & !pop);
      skid_valid    <= (skid_valid & !pop) | (push & valid_q & !pop);
      eos_left      <= pop & pix_out_eos;
    end
  end

  // The room flag is the inverse of the skid entry, so a push is never refused
  assign out_room = !skid_valid;

  // beats
  always_ff @(posedge clk) begin
    if (skid_valid & pop) begin
      out_beat <= skid_beat[31:0];
    end else if (push & (!valid_q | pop)) begin
      out_beat <= incoming[31:0];
    end
  end

  // The markers are control outputs, so they are known from reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      out_marks <= 4'd0;
    end else if (skid_valid & pop) begin
      out_marks <= skid_beat[35:32];
    end else if (push & (!valid_q | pop)) begin
      out_marks <= incoming[35:32];
    end
  end

  always_ff @(posedge clk) begin
    if (push & valid_q & !pop) begin
      skid_beat <= incoming;
    end
  end

  assign pix_out_data = out_beat;
  assign pix_out_sof  = out_marks[0];
  assign pix_out_eol  = out_marks[1];
  assign pix_out_eos  = out_marks[2];
  assign pix_out_eof  = out_marks[3];

endmodule
