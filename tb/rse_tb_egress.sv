// ============================================================================
//  rse_tb_egress.sv                Egress port sink of the drive model
// ============================================================================

module rse_tb_egress #(
  parameter int PORT = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  longint unsigned       edges,
  input  logic [255:0]          tdata,
  input  logic                  tvalid,
  input  logic                  tlast,
  input  logic [3:0]            tdest,
  input  logic [31:0]           tuser,
  output logic                  tready
);

  import rse_model::*;
  import rse_tb_pkg::*;

  initial begin
    tready = 1'b0;
  end

  // Set by the test
  rse_tb_random    random;
  ready_mode_t     ready_mode    = READY_ALWAYS;
  int unsigned     ready_percent = 50;

  // Ready falls for good once beat hold_beat (1 to 16) of the unit at
  // hold_index of drive hold_drive has been transferred
  int              hold_drive    = -1;
  int unsigned     hold_index    = 0;
  int unsigned     hold_beat     = 0;

  // Seen by the test
  longint unsigned beats         = 0;
  longint unsigned units         = 0;
  int unsigned     open_beats    = 0;
  bit              held          = 0;

  unit_t           collected;
  int unsigned     unit_drive;
  int unsigned     unit_index;
  int unsigned     burst_count   = 0;

  // --------------------------------------------------------------------------
  //  Sink
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    longint unsigned upcoming;
    bit              ready;

    upcoming = edges + 1;
    if (rst_n !== 1'b1 || random == null) begin
      tready     = 1'b0;
      open_beats = 0;
    end else begin
      ready  = next_ready(random, ready_mode, ready_percent, tready, burst_count);
      tready = ready;

      if (tvalid === 1'b1 && ready) begin
        if (open_beats == 0) begin
          unit_drive = tdest;
          unit_index = tuser;
          if (tdest >= board.drives) begin
            fail($sformatf("egr%0d: tdest %0d at edge %0d, only %0d drives",
                           PORT, tdest, upcoming, board.drives));
          end
          board.egress_first(PORT, tdest, upcoming);
        end else if (tdest !== unit_drive[3:0] || tuser !== unit_index) begin
          fail($sformatf("egr%0d: beat %0d at edge %0d has tdest %0d tuser 0x%08h inside a unit of drive %0d index 0x%08h",
                         PORT, open_beats, upcoming, tdest, tuser, unit_drive, unit_index));
        end
        if (tlast !== (open_beats == UNIT_BEATS - 1)) begin
          fail($sformatf("egr%0d: tlast %b on beat %0d of a unit at edge %0d",
                         PORT, tlast, open_beats, upcoming));
        end
        board.egress_beat(PORT, unit_drive, upcoming);
        collected[open_beats] = tdata;
        open_beats++;
        beats++;
        if (hold_drive == int'(unit_drive) && hold_index == unit_index && hold_beat == open_beats) begin
          ready_mode = READY_NEVER;
          hold_drive = -1;
          held       = 1;
        end
        if (open_beats == UNIT_BEATS) begin
          board.egress_unit(PORT, unit_drive, unit_index, collected, upcoming);
          units++;
          open_beats = 0;
        end
      end
    end
  end

endmodule
