// ============================================================================
//  rse_reset_sync.sv               Reset synchronizer for one clock domain
// ============================================================================

module rse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic port_reset,
  output logic domain_reset
);

  logic stage1;
  logic stage2;
  logic stage3;

  // The raw reset is sampled like data, because the ASAP7 scan flip-flops
  // have no asynchronous reset. stage1 may go metastable.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Port handshakes clear one edge ahead of the domain
  assign port_reset   = stage2 & ~scan_mode;
  assign domain_reset = stage3 & ~scan_mode;

endmodule
