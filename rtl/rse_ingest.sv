// ============================================================================
//  rse_ingest.sv                   Ingest striper and drive assignment
// ============================================================================

module rse_ingest #(
  parameter int NUM_DRIVES = 16
) (
  input  logic                  clk,
  input  logic                  aon_clk,
  input  logic                  port_reset,
  input  logic                  reset,

  // control and status
  input  logic                  rec_enable,
  output logic                  rec_busy,
  output logic [31:0]           rec_units,
  output logic [31:0]           ing_packets,
  output logic                  start,

  // ingest stream
  input  logic [255:0]          ing_tdata,
  input  logic                  ing_tvalid,
  input  logic                  ing_tlast,
  output logic                  ing_tready,

  // queue and parity status
  input  logic [NUM_DRIVES-1:0] slot_free,
  input  logic [NUM_DRIVES-1:0] parity_pending,
  input  logic [NUM_DRIVES-1:0] drain_busy,
  input  logic [NUM_DRIVES-1:0] queue_idle,
  input  logic                  line_free,
  input  logic                  parity_idle,
  input  logic                  egress_idle,

  // beat entering the write stage
  output logic                  take,
  output logic                  take_pending,
  output logic [3:0]            take_beat,
  output logic [3:0]            take_line,
  output logic                  take_first,

  // write stage
  output logic                  write_valid,
  output logic [3:0]            write_beat,
  output logic [3:0]            write_line,
  output logic                  write_first,
  output logic [NUM_DRIVES-1:0] write_mask,

  // channel copies of the write stage
  output logic [1:0]            channel_valid,
  output logic [NUM_DRIVES-1:0] channel_select,
  output logic [NUM_DRIVES-1:0] channel_parity_select,
  output logic [1:0]            channel_open,
  output logic [1:0][3:0]       channel_beat,
  output logic [1:0][255:0]     channel_data,

  // stripe events
  output logic                  stripe_close,
  output logic                  stripe_release,
  output logic                  ingest_done
);

  localparam int                    LAST_UNIT    = NUM_DRIVES - 2;
  localparam int                    CHANNEL_SIZE = (NUM_DRIVES + 1) / 2;
  localparam logic [NUM_DRIVES-1:0] FIRST_DRIVE  = NUM_DRIVES'(1);
  localparam logic [NUM_DRIVES-1:0] SECOND_DRIVE = NUM_DRIVES'(2);
  localparam logic [NUM_DRIVES-1:0] LAST_DRIVE   = {1'b1, {(NUM_DRIVES-1){1'b0}}};

  // --------------------------------------------------------------------------
  //  Start and stop
  // --------------------------------------------------------------------------

  logic enable_seen;
  logic start_request;
  logic start_now;
  logic accepting;
  logic accepting_next;
  logic flush_now;
  logic flush_end;
  logic all_idle;

  logic [1:0] buffer_count;
  logic [3:0] beat;
  logic [3:0] unit;

  // Rise detector and start request on the always-on branch. The record
  // branch stops as soon as the enable falls while idle, so a detector on it
  // could miss the low level and never see the next rise. The request waits
  // while a previous recording drains and is dropped with the enable.
  //
  // Through a core reset the detector keeps the enable's level at the port
  // reset's edge and clears when the enable falls. An enable left set across
  // the reset then starts nothing, while one written from 0 to 1 during the
  // reset starts recording once the reset has ended.
  always_ff @(posedge aon_clk) begin
    if (reset) begin
      enable_seen   <= enable_seen && rec_enable;
      start_request <= 1'b0;
    end else begin
      enable_seen   <= rec_enable;
      start_request <= (start_request || !enable_seen) && rec_enable && !start;
    end
  end

  assign start_now      = (start_request || !enable_seen) && rec_enable && !rec_busy;
  assign accepting_next = start_now || (accepting && rec_enable);
  assign flush_now      = rec_busy && !accepting && buffer_count == 2'd0 && beat == 4'd0
                       && !flush_end && !ingest_done;
  assign all_idle       = ingest_done && channel_valid == '0 && parity_idle && (&queue_idle)
                       && egress_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      start       <= 1'b0;
      rec_busy    <= 1'b0;
      accepting   <= 1'b0;
      flush_end   <= 1'b0;
      ingest_done <= 1'b0;
    end else begin
      start     <= start_now;
      rec_busy  <= start_now || (rec_busy && !all_idle);
      accepting <= accepting_next;
      if (start_now) begin
        flush_end   <= 1'b0;
        ingest_done <= 1'b0;
      end else begin
        flush_end   <= flush_end || flush_now;
        ingest_done <= flush_end;
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Input buffer
  // --------------------------------------------------------------------------

  logic [255:0] buffer_data [2];
  logic         buffer_write_ptr;
  logic         buffer_read_ptr;
  logic         accept;
  logic         accept_last;
  logic         pop;
  logic [2:0]   buffer_bound;

  assign accept = ing_tvalid && ing_tready;

  // Ready assumes a beat arrives this cycle, so ing_tvalid stays out of it.
  assign buffer_bound = {1'b0, buffer_count} + {2'b00, ing_tready} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (port_reset || reset) begin
      ing_tready <= 1'b0;
    end else begin
      ing_tready <= accepting_next && buffer_bound < 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count     <= '0;
      buffer_write_ptr <= 1'b0;
      buffer_read_ptr  <= 1'b0;
      accept_last      <= 1'b0;
    end else begin
      buffer_count <= buffer_count + {1'b0, accept} - {1'b0, pop};
      accept_last  <= accept && ing_tlast;
      if (accept) begin
        buffer_write_ptr <= !buffer_write_ptr;
      end
      if (pop) begin
        buffer_read_ptr <= !buffer_read_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      buffer_data[buffer_write_ptr] <= ing_tdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start_now) begin
      ing_packets <= '0;
    end else if (accept_last) begin
      ing_packets <= ing_packets + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  //  Stripe position
  // --------------------------------------------------------------------------

  logic [NUM_DRIVES-1:0] drive;
  logic [NUM_DRIVES-1:0] next_drive;
  logic [NUM_DRIVES-1:0] parity_drive;
  logic [3:0]            line;
  logic [4:0]            lines_used;
  logic                  have_previous;

  logic unit_start;
  logic stripe_start;
  logic drive_ready;
  logic parity_ready;
  logic start_ready;
  logic pad;

  assign unit_start   = beat == 4'd0;
  assign stripe_start = unit_start && unit == 4'd0;
  assign drive_ready  = |(drive & slot_free & ~drain_busy);
  assign parity_ready = |(parity_drive & slot_free & ~parity_pending);

  // A stripe opens only with a free slot on its first data drive and on its
  // parity drive, and with its accumulator line drained.
  assign start_ready  = !unit_start
                     || (drive_ready && (unit != 4'd0 || (parity_ready && !lines_used[4])));

  assign pad          = rec_busy && !accepting && buffer_count == 2'd0 && !unit_start;
  assign pop          = buffer_count != 2'd0 && start_ready;
  assign take         = pop || pad;
  assign take_pending = buffer_count != 2'd0 || pad;
  assign take_beat    = beat;
  assign take_line    = line;
  assign take_first   = unit == 4'd0;

  always_ff @(posedge clk) begin
    if (reset || start_now) begin
      beat          <= '0;
      unit          <= '0;
      drive         <= FIRST_DRIVE;
      next_drive    <= SECOND_DRIVE;
      parity_drive  <= LAST_DRIVE;
      line          <= '0;
      have_previous <= 1'b0;
    end else if (take) begin
      beat <= beat + 4'd1;
      if (beat == 4'd15) begin
        drive      <= next_drive;
        next_drive <= {next_drive[NUM_DRIVES-2:0], next_drive[NUM_DRIVES-1]};
        if (unit == 4'(LAST_UNIT)) begin
          unit          <= '0;
          line          <= line + 4'd1;
          parity_drive  <= {parity_drive[0], parity_drive[NUM_DRIVES-1:1]};
          have_previous <= 1'b1;
        end else begin
          unit <= unit + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start_now) begin
      lines_used     <= '0;
      rec_units      <= '0;
      stripe_close   <= 1'b0;
      stripe_release <= 1'b0;
    end else begin
      lines_used     <= lines_used + {4'd0, take && stripe_start} - {4'd0, line_free};
      stripe_close   <= (take && beat == 4'd15 && unit == 4'(LAST_UNIT))
                     || (flush_now && unit != 4'd0);
      stripe_release <= take && unit_start && unit == 4'd1 && have_previous;
      if (take && beat == 4'd15) begin
        rec_units <= rec_units + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Write stage
  // --------------------------------------------------------------------------

  logic [NUM_DRIVES-1:0] write_drive;
  logic [NUM_DRIVES-1:0] write_parity_drive;
  logic                  write_open;
  logic [255:0]          write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_drive        <= drive;
      write_parity_drive <= parity_drive;
      write_open         <= stripe_start;
      write_beat         <= beat;
      write_line         <= line;
      write_first        <= unit == 4'd0;
      write_data         <= buffer_data[buffer_read_ptr] & {256{!pad}};
    end
  end

  // --------------------------------------------------------------------------
  //  Channel copies
  // --------------------------------------------------------------------------

  // One copy of the write stage sits in each channel of the macro array and
  // feeds only the queues and accumulator banks beside it. A single stage
  // cannot reach the far columns in one cycle, so the queue writes come one
  // edge later than the write stage.
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel

    localparam int FIRST = channel * CHANNEL_SIZE;
    localparam int SIZE  = (channel == 0) ? CHANNEL_SIZE : NUM_DRIVES - CHANNEL_SIZE;

    logic            copy_valid;
    logic [SIZE-1:0] copy_select;
    logic [SIZE-1:0] copy_parity_select;
    logic            copy_open;
    logic [3:0]      copy_beat;
    logic [255:0]    copy_data;

    always_ff @(posedge clk) begin
      if (reset) begin
        copy_valid <= 1'b0;
      end else begin
        copy_valid <= write_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (write_valid) begin
        copy_select        <= write_drive[FIRST +: SIZE];
        copy_parity_select <= write_parity_drive[FIRST +: SIZE];
        copy_open          <= write_open;
        copy_beat          <= write_beat;
        copy_data          <= write_data;
      end
    end

    assign channel_valid[channel]               = copy_valid;
    assign channel_select[FIRST +: SIZE]        = copy_select;
    assign channel_parity_select[FIRST +: SIZE] = copy_parity_select;
    assign channel_open[channel]                = copy_open;
    assign channel_beat[channel]                = copy_beat;
    assign channel_data[channel]                = copy_data;

  end

  // --------------------------------------------------------------------------
  //  Egress skip mask
  // --------------------------------------------------------------------------

  // Egress skips the queues ingest writes now or next. A queue that ingest
  // waits on for a free slot stays open to egress. The second register lines
  // the mask up with the writes from the channel copies.
  logic [NUM_DRIVES-1:0] take_mask;

  always_ff @(posedge clk) begin
    if (reset || !rec_busy || ingest_done) begin
      take_mask <= '0;
    end else begin
      take_mask <= (drive & (slot_free | {NUM_DRIVES{!unit_start}}))
                 | (next_drive & slot_free);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_mask <= '0;
    end else begin
      write_mask <= take_mask;
    end
  end

  // --------------------------------------------------------------------------
  //  Assertions
  // --------------------------------------------------------------------------

  a_buffer_room: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    accept |-> (buffer_count != 2'd2 || pop));

  a_lines_bounded: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(take && stripe_start && lines_used[4]));

  a_ready_low_when_idle: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !rec_busy |-> !ing_tready);

endmodule
