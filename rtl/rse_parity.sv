// ============================================================================
//  rse_parity.sv                   Parity accumulator and drain
// ============================================================================

module rse_parity #(
  parameter int NUM_DRIVES = 16
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  start,

  // ingest
  input  logic                  take,
  input  logic                  take_pending,
  input  logic [3:0]            take_beat,
  input  logic [3:0]            take_line,
  input  logic                  take_first,
  input  logic                  write_valid,
  input  logic [3:0]            write_beat,
  input  logic [3:0]            write_line,
  input  logic                  write_first,
  input  logic [1:0][255:0]     channel_data,
  input  logic                  stripe_close,
  input  logic                  stripe_release,
  input  logic                  ingest_done,

  // channel copies of the drain write
  output logic [1:0]            channel_drain_valid,
  output logic [NUM_DRIVES-1:0] channel_drain_select,
  output logic [1:0][3:0]       channel_drain_beat,
  output logic [1:0][255:0]     channel_drain_data,

  // status
  output logic [NUM_DRIVES-1:0] drain_busy,
  output logic [NUM_DRIVES-1:0] drain_mask,
  output logic                  line_free,
  output logic                  parity_idle
);

  localparam int CHANNEL_SIZE = (NUM_DRIVES + 1) / 2;

  // --------------------------------------------------------------------------
  //  Write-back stage
  // --------------------------------------------------------------------------

  logic         back_valid;
  logic [3:0]   back_beat;
  logic [3:0]   back_line;
  logic         back_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      back_valid <= 1'b0;
    end else begin
      back_valid <= write_valid;
    end
  end

  // The delayed beat itself is the channel copy of the write stage, which
  // loads at the same edge as this stage.
  always_ff @(posedge clk) begin
    if (write_valid) begin
      back_beat  <= write_beat;
      back_line  <= write_line;
      back_first <= write_first;
    end
  end

  // --------------------------------------------------------------------------
  //  Drain control
  // --------------------------------------------------------------------------

  logic [4:0] closed_count;
  logic [4:0] released_count;
  logic [4:0] drained_count;
  logic       drain_active;
  logic [4:0] drain_next;
  logic [3:0] drain_line;
  logic       drain_pending;
  logic       drain_issue;
  logic       drain_end;

  logic                  drain_valid;
  logic                  drain_sent;
  logic [NUM_DRIVES-1:0] drain_drive;
  logic [3:0]            drain_beat;
  logic [255:0]          drain_data;

  logic       fetch_valid;
  logic [1:0] fetch_bank;
  logic [3:0] fetch_beat;
  logic       capture_valid;
  logic [1:0] capture_bank;
  logic [3:0] capture_beat;
  logic       hold_valid;
  logic [1:0] hold_bank;
  logic [3:0] hold_beat;

  // A line may drain once ingest has left its parity drive, or once ingest has
  // finished and its last write-back has gone.
  assign drain_pending = released_count != drained_count
                      || (ingest_done && !back_valid && closed_count != drained_count);

  // Avoid the bank of the next ingest read and of the write-back under way.
  assign drain_issue = drain_active
                    && !drain_next[4]
                    && !(take_pending && take_beat[1:0] == drain_next[1:0])
                    && !(back_valid && back_beat[1:0] == drain_next[1:0]);

  assign drain_end = drain_active
                  && drain_next[4]
                  && !fetch_valid
                  && !capture_valid
                  && !hold_valid
                  && !drain_valid
                  && !drain_sent;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      closed_count   <= '0;
      released_count <= '0;
      drained_count  <= '0;
      drain_active   <= 1'b0;
      drain_next     <= '0;
      drain_line     <= '0;
      drain_drive    <= {1'b1, {(NUM_DRIVES-1){1'b0}}};
      drain_busy     <= '0;
      line_free      <= 1'b0;
    end else begin
      line_free <= drain_end;
      if (stripe_close) begin
        closed_count <= closed_count + 5'd1;
      end
      // A line drained after ingest finished was never released. Count it as
      // released to keep the released count from falling behind.
      if (stripe_release || (drain_end && released_count == drained_count)) begin
        released_count <= released_count + 5'd1;
      end
      if (!drain_active && drain_pending) begin
        drain_active <= 1'b1;
        drain_next   <= '0;
        drain_busy   <= drain_drive;
      end else if (drain_end) begin
        drain_active  <= 1'b0;
        drain_busy    <= '0;
        drained_count <= drained_count + 5'd1;
        drain_line    <= drain_line + 4'd1;
        drain_drive   <= {drain_drive[0], drain_drive[NUM_DRIVES-1:1]};
      end else if (drain_issue) begin
        drain_next <= drain_next + 5'd1;
      end
    end
  end

  // Drain_busy has its own register, equal to drain_drive while a drain is
  // active, to keep the wide fanout of drain_active off ingest's start path.
  assign drain_mask  = drain_drive & {NUM_DRIVES{drain_active || drain_pending}};
  assign parity_idle = !drain_active && !back_valid && closed_count == drained_count;

  // --------------------------------------------------------------------------
  //  Drain pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid   <= 1'b0;
      capture_valid <= 1'b0;
      hold_valid    <= 1'b0;
      drain_valid   <= 1'b0;
      drain_sent    <= 1'b0;
    end else begin
      fetch_valid   <= drain_issue;
      capture_valid <= fetch_valid;
      hold_valid    <= capture_valid;
      drain_valid   <= hold_valid;
      drain_sent    <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank   <= drain_next[1:0];
    fetch_beat   <= drain_next[3:0];
    capture_bank <= fetch_bank;
    capture_beat <= fetch_beat;
    hold_bank    <= capture_bank;
    hold_beat    <= capture_beat;
  end

  // --------------------------------------------------------------------------
  //  Accumulator banks
  // --------------------------------------------------------------------------

  logic [255:0] bank_wdata [4];
  logic [255:0] bank_rdata [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    localparam int CHANNEL = bank / 2;

    logic       write_back;
    logic       ingest_read;
    logic       drain_read;
    logic       capture;
    logic       ce;
    logic       we;
    logic [5:0] addr;

    assign write_back  = back_valid && back_beat[1:0] == 2'(bank);
    assign ingest_read = take && !take_first && take_beat[1:0] == 2'(bank);
    assign drain_read  = drain_issue && drain_next[1:0] == 2'(bank);
    assign capture     = capture_valid && capture_bank == 2'(bank);

    always_ff @(posedge clk) begin
      if (reset) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= write_back || ingest_read || drain_read;
        we <= write_back;
      end
    end

    always_ff @(posedge clk) begin
      if (write_back) begin
        addr <= {back_line, back_beat[3:2]};
      end else if (ingest_read) begin
        addr <= {take_line, take_beat[3:2]};
      end else begin
        addr <= {drain_line, drain_next[3:2]};
      end
    end

    // XOR register, also the bank write data. The first data unit of a
    // stripe masks the read data off, and a drain read passes straight in.
    // Banks 0 and 1 face the west channel, banks 2 and 3 the east one.
    always_ff @(posedge clk) begin
      if (write_back || capture) begin
        bank_wdata[bank] <= (bank_rdata[bank] & {256{capture || !back_first}})
                          ^ (channel_data[CHANNEL] & {256{write_back}});
      end
    end

    rse_sram_64x256 u_bank (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (bank_wdata[bank]),
      .rdata (bank_rdata[bank])
    );

    a_one_access: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(write_back && ingest_read) && !(write_back && drain_read) && !(ingest_read && drain_read));

    a_one_load: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(write_back && capture));

  end

  // --------------------------------------------------------------------------
  //  Drain output
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (hold_valid) begin
      drain_beat <= hold_beat;
      drain_data <= bank_wdata[hold_bank];
    end
  end

  // --------------------------------------------------------------------------
  //  Channel copies
  // --------------------------------------------------------------------------

  // One copy of the drain output register sits in each channel and writes
  // the queues beside it one edge later. Drain_sent is a local twin of the
  // copy valids, so a line ends only after its last beat has left the copies.
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel

    localparam int FIRST = channel * CHANNEL_SIZE;
    localparam int SIZE  = (channel == 0) ? CHANNEL_SIZE : NUM_DRIVES - CHANNEL_SIZE;

    logic            drain_copy_valid;
    logic [SIZE-1:0] drain_copy_select;
    logic [3:0]      drain_copy_beat;
    logic [255:0]    drain_copy_data;

    always_ff @(posedge clk) begin
      if (reset) begin
        drain_copy_valid <= 1'b0;
      end else begin
        drain_copy_valid <= drain_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (drain_valid) begin
        drain_copy_select <= drain_drive[FIRST +: SIZE];
        drain_copy_beat   <= drain_beat;
        drain_copy_data   <= drain_data;
      end
    end

    assign channel_drain_valid[channel]        = drain_copy_valid;
    assign channel_drain_select[FIRST +: SIZE] = drain_copy_select;
    assign channel_drain_beat[channel]         = drain_copy_beat;
    assign channel_drain_data[channel]         = drain_copy_data;

    a_copy_in_step: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      drain_copy_valid == drain_sent);

  end

  // --------------------------------------------------------------------------
  //  Assertions
  // --------------------------------------------------------------------------

  a_busy_drive: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    drain_busy == (drain_drive & {NUM_DRIVES{drain_active}}));

  a_drain_in_order: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (drain_valid && hold_valid) |-> hold_beat == drain_beat + 4'd1);

endmodule
