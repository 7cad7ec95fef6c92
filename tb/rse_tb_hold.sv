// ============================================================================
//  rse_tb_hold.sv                  Stream output stability check
// ============================================================================

// A source keeps valid and its payload until the transfer. Sampled just after
// the falling edge, once the testbench has set its ready for the next rising
// edge.
module rse_tb_hold #(
  parameter string NAME  = "stream",
  parameter int    WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  enable,
  input  longint unsigned       edges,
  input  logic                  valid,
  input  logic                  ready,
  input  logic [WIDTH-1:0]      payload
);

  import rse_tb_pkg::*;

  bit               waiting = 0;
  logic [WIDTH-1:0] held;
  longint unsigned  checked = 0;

  always @(negedge clk) begin
    #(10ps);
    if (enable !== 1'b1) begin
      waiting = 0;
    end else begin
      if ($isunknown(valid)) begin
        fail($sformatf("%s valid is unknown before edge %0d", NAME, edges + 1));
      end else if (valid && $isunknown(payload)) begin
        fail($sformatf("%s payload is unknown while valid before edge %0d", NAME, edges + 1));
      end
      if (waiting) begin
        checked++;
        if (valid !== 1'b1) begin
          fail($sformatf("%s valid fell before edge %0d without a transfer", NAME, edges + 1));
        end else if (payload !== held) begin
          fail($sformatf("%s payload changed before edge %0d without a transfer", NAME, edges + 1));
        end
      end
      waiting = (valid === 1'b1) && (ready !== 1'b1);
      held    = payload;
    end
  end

endmodule
