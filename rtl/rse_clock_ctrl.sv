// ============================================================================
//  rse_clock_ctrl.sv               Branch clock gates of core_clk
// ============================================================================

module rse_clock_ctrl (
  input  logic core_clk,
  input  logic port_reset,
  input  logic reset,
  input  logic scan_en,
  input  logic rec_enable,
  input  logic rec_busy,
  input  logic pb_enable,
  input  logic pb_busy,
  output logic rec_clk,
  output logic pb_clk,
  output logic aon_clk
);

  logic rec_open;
  logic pb_open;

  // The always-on gate never closes. It is still an ICG so that the three
  // branches carry the same cell and insertion delay from the root.
  rse_clock_gate u_aon_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (aon_clk)
  );

  // Branch enables
  // A branch stays open through reset so that its synchronous resets act,
  // and until its busy flag shows the function stopped and drained.
  always_ff @(posedge aon_clk) begin
    rec_open <= rec_enable | rec_busy | port_reset | reset;
    pb_open  <= pb_enable | pb_busy | port_reset | reset;
  end

  // The port reset also opens a closed gate at once, without waiting for
  // the open flag, so that the handshake registers behind it are cleared at
  // the first edge of the reset from any power-up state.
  logic rec_gate_enable;
  logic pb_gate_enable;

  assign rec_gate_enable = rec_open | port_reset;
  assign pb_gate_enable  = pb_open | port_reset;

  // Record branch
  rse_clock_gate u_rec_gate (
    .clk         (core_clk),
    .enable      (rec_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (rec_clk)
  );

  // Playback branch
  rse_clock_gate u_pb_gate (
    .clk         (core_clk),
    .enable      (pb_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (pb_clk)
  );

endmodule
