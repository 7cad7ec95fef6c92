// ============================================================================
//  rse_tb_ingest.sv                Ingest stream source and monitor
// ============================================================================

module rse_tb_ingest (
  input  logic                  clk,
  input  logic                  rst_n,
  input  longint unsigned       edges,
  output logic [255:0]          tdata,
  output logic                  tvalid,
  output logic                  tlast,
  input  logic                  tready
);

  import rse_model::*;
  import rse_tb_pkg::*;

  initial begin
    tdata  = '0;
    tvalid = 1'b0;
    tlast  = 1'b0;
  end

  // Set by the test
  rse_tb_random    random;
  longint          budget       = 0;         // beats still to offer, -1 for no limit
  int unsigned     gap_percent  = 0;
  int unsigned     last_percent = 10;
  bit              last_always  = 0;

  // Seen by the test
  longint unsigned taken        = 0;
  longint unsigned last_edge    = 0;
  longint unsigned run_length   = 0;         // beats taken in consecutive cycles
  longint unsigned run_longest  = 0;
  longint unsigned sequence_tag = 0;

  bit              moving       = 0;

  // Offer a number of beats. The result is the count of beats taken once they
  // and any beat already waiting at the port have gone.
  function automatic longint unsigned offer(longint unsigned beats);
    budget = longint'(beats);
    return taken + ((tvalid && !moving) ? 1 : 0) + beats;
  endfunction

  // --------------------------------------------------------------------------
  //  Source
  // --------------------------------------------------------------------------

  // Decisions at the falling edge hold for the next rising edge
  always @(negedge clk) begin
    longint unsigned upcoming;

    upcoming = edges + 1;
    if (rst_n !== 1'b1) begin
      tvalid = 1'b0;
      moving = 0;
    end else begin
      if (moving) begin
        tvalid = 1'b0;
      end
      if (!tvalid && budget != 0 && random != null && !random.chance(gap_percent)) begin
        tdata           = random.beat();
        tdata[255:224]  = sequence_tag[31:0];
        tlast           = last_always || random.chance(last_percent);
        tvalid          = 1'b1;
        sequence_tag++;
        if (budget > 0) begin
          budget--;
        end
      end

      moving = tvalid && (tready === 1'b1);
      if (moving) begin
        board.take_beat(tdata, tlast, upcoming);
        if (last_edge + 1 == upcoming && taken != 0) begin
          run_length++;
        end else begin
          run_length = 1;
        end
        if (run_length > run_longest) begin
          run_longest = run_length;
        end
        taken++;
        last_edge = upcoming;
      end
    end
  end

endmodule
