// ============================================================================
// mre_tb_port_rules.sv  Handshake outputs low in synchronized reset
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Port closed in reset
// ============================================================================

// The port must be low at every edge at which the unit's synchronized reset
// is high. Edges judged with a transfer requested are counted, and among
// them those at which the register behind the port was high, where the
// reset alone keeps the transfer from happening.
module mre_tb_port_reset_rule #(
  parameter string PORT    = "port",
  parameter string REQUEST = "request"
) (
  input logic clk,
  input logic rst,
  input logic request,
  input logic port,
  input logic port_register
);

  longint requested   = 0;
  longint closed      = 0;
  int     reset_cycle = 0;
  string  place;
  string  unit;

  // path of the unit the rule is bound into
  initial place = $sformatf("%m");

  initial begin
    unit = place;
    for (int i = place.len() - 1; i > 0; i--) begin
      if (place[i] == 8'h2E) begin
        unit = place.substr(0, i - 1);
        break;
      end
    end
  end

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_cycle++;
      if (request === 1'b1) begin
        requested++;
        if (port_register === 1'b1) closed++;
      end
      if (port !== 1'b0) begin
        $display("BENCH FAIL port_reset: %s %s high at %0.3f ns in cycle %0d of the synchronized reset",
                 unit, PORT, $realtime, reset_cycle);
        $finish;
      end
    end else begin
      reset_cycle = 0;
    end
  end

  final begin
    $display("port_reset: %s %s %0d edges in reset with %s high, %0d of them with the port register high",
             unit, PORT, requested, REQUEST, closed);
  end

endmodule

// ============================================================================
// Binding
// ============================================================================

bind mre_stream_in mre_tb_port_reset_rule #(
  .PORT    ("pix_in_ready"),
  .REQUEST ("pix_in_valid")
) u_ready_reset_rule (
  .clk           (clk),
  .rst           (rst),
  .request       (pix_in_valid),
  .port          (pix_in_ready),
  .port_register (ready_q)
);

bind mre_stream_out mre_tb_port_reset_rule #(
  .PORT    ("pix_out_valid"),
  .REQUEST ("pix_out_ready")
) u_valid_reset_rule (
  .clk           (clk),
  .rst           (rst),
  .request       (pix_out_ready),
  .port          (pix_out_valid),
  .port_register (valid_q)
);

bind mre_apb_regs mre_tb_port_reset_rule #(
  .PORT    ("apb_pready"),
  .REQUEST ("apb_psel")
) u_pready_reset_rule (
  .clk           (pclk),
  .rst           (prst),
  .request       (apb_psel),
  .port          (apb_pready),
  .port_register (response_ready)
);

bind mre_apb_regs mre_tb_port_reset_rule #(
  .PORT    ("apb_pslverr"),
  .REQUEST ("apb_psel")
) u_pslverr_reset_rule (
  .clk           (pclk),
  .rst           (prst),
  .request       (apb_psel),
  .port          (apb_pslverr),
  .port_register (response_error)
);
