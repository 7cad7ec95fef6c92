// ============================================================================
//  rse_tb_playback.sv              Playback port sink
// ============================================================================

module rse_tb_playback (
  input  logic                  clk,
  input  logic                  rst_n,
  input  longint unsigned       edges,
  input  logic [255:0]          tdata,
  input  logic                  tvalid,
  input  logic                  tlast,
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

  // Seen by the test
  longint unsigned beats         = 0;

  bit              presented     = 0;     // a beat was shown and not yet taken
  int unsigned     burst_count   = 0;

  always @(negedge clk) begin
    longint unsigned upcoming;
    bit              ready;

    upcoming = edges + 1;
    if (rst_n !== 1'b1 || random == null) begin
      tready    = 1'b0;
      presented = 0;
    end else begin
      ready  = next_ready(random, ready_mode, ready_percent, tready, burst_count);
      tready = ready;
      if (!ready) begin
        board.pb_ready_low(upcoming);
      end

      if (tvalid === 1'b1) begin
        if (!presented) begin
          board.pb_appear(upcoming - 1);
        end
        presented = 1;
        if (ready) begin
          board.pb_beat(tdata, tlast, upcoming);
          beats++;
          presented = 0;
        end
      end else begin
        presented = 0;
      end
    end
  end

endmodule
