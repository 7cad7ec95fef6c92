// ============================================================================
//  rse_drive_queue.sv              Drive queue with stripe buffer
// ============================================================================

module rse_drive_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [31:0]  rec_base,

  // ingest write stage
  input  logic         ingest_valid,
  input  logic         ingest_select,
  input  logic         ingest_open,
  input  logic         parity_select,
  input  logic [3:0]   ingest_beat,
  input  logic [255:0] ingest_data,

  // parity drain
  input  logic         drain_valid,
  input  logic         drain_select,
  input  logic [3:0]   drain_beat,
  input  logic [255:0] drain_data,

  // egress
  input  logic [1:0]   read_request,
  output logic [1:0]   read_drop,
  output logic [1:0]   read_valid,
  output logic [255:0] read_data,

  // status
  output logic         slot_free,
  output logic         parity_pending,
  output logic         head_ready,
  output logic [31:0]  head_unit,
  output logic         idle
);

  // --------------------------------------------------------------------------
  //  Requests
  // --------------------------------------------------------------------------

  logic ingest_write;
  logic ingest_last;
  logic drain_write;
  logic drain_last;
  logic write_busy;
  logic push;
  logic reserve;
  logic read_serve;
  logic pop;

  logic [1:0] head;
  logic [1:0] tail;
  logic [1:0] ingest_slot;
  logic [1:0] parity_slot;
  logic [3:0] read_beat;

  assign ingest_write = ingest_valid && ingest_select;
  assign ingest_last  = ingest_write && ingest_beat == 4'd15;
  assign drain_write  = drain_valid && drain_select;
  assign drain_last   = drain_write && drain_beat == 4'd15;
  assign write_busy   = ingest_write || drain_write;
  assign push         = ingest_write && ingest_beat == 4'd0;
  assign reserve      = ingest_valid && ingest_open && parity_select;
  assign read_serve   = (|read_request) && !write_busy;
  assign pop          = read_serve && read_beat == 4'd15;

  // --------------------------------------------------------------------------
  //  Buffer pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset || start) begin
      head      <= '0;
      tail      <= '0;
      read_beat <= '0;
    end else begin
      if (pop) begin
        head <= head + 2'd1;
      end
      if (push || reserve) begin
        tail <= tail + 2'd1;
      end
      if (read_serve) begin
        read_beat <= read_beat + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      ingest_slot <= tail;
    end
    if (reserve) begin
      parity_slot <= tail;
    end
  end

  // --------------------------------------------------------------------------
  //  Descriptor FIFO
  // --------------------------------------------------------------------------

  // The requests come over long wires from the channel copies, so they are
  // registered here and the FIFO state runs one cycle behind the buffer.
  // Slot_free shows an allocation a cycle later, which is safe because ingest
  // allocates a queue at most once in 16 beats. Head_ready stays high for a
  // cycle after a pop, while egress still masks the drive as sending.
  logic       allocated;
  logic       reserved;
  logic       drained;
  logic       popped;
  logic [3:0] complete_clear;
  logic [3:0] complete_set;
  logic [2:0] count;
  logic [2:0] count_next;
  logic [3:0] complete;
  logic [3:0] complete_next;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      allocated      <= 1'b0;
      reserved       <= 1'b0;
      drained        <= 1'b0;
      popped         <= 1'b0;
      complete_clear <= '0;
      complete_set   <= '0;
    end else begin
      allocated      <= push || reserve;
      reserved       <= reserve;
      drained        <= drain_last;
      popped         <= pop;
      complete_clear <= (4'b0001 << tail) & {4{push || reserve}};
      complete_set   <= ((4'b0001 << ingest_slot) & {4{ingest_last}})
                      | ((4'b0001 << parity_slot) & {4{drain_last}});
    end
  end

  assign count_next    = count + {2'b00, allocated} - {2'b00, popped};
  assign complete_next = (complete & ~complete_clear) | complete_set;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      count          <= '0;
      complete       <= '0;
      parity_pending <= 1'b0;
      slot_free      <= 1'b1;
      head_ready     <= 1'b0;
    end else begin
      count      <= count_next;
      complete   <= complete_next;
      slot_free  <= count_next != 3'd4;
      head_ready <= count_next != 3'd0 && complete_next[head];
      if (reserved) begin
        parity_pending <= 1'b1;
      end else if (drained) begin
        parity_pending <= 1'b0;
      end
    end
  end

  // The unit index is not stored per slot. Every drive receives exactly one
  // unit of each stripe in stripe order, so the head index is a counter.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_unit <= '0;
    end else if (start) begin
      head_unit <= rec_base;
    end else if (popped) begin
      head_unit <= head_unit + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  //  Stripe buffer
  // --------------------------------------------------------------------------

  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= write_busy || read_serve;
      ram_we <= write_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (ingest_write) begin
      ram_addr <= {push ? tail : ingest_slot, ingest_beat};
    end else if (drain_write) begin
      ram_addr <= {parity_slot, drain_beat};
    end else begin
      ram_addr <= {head, read_beat};
    end
  end

  always_ff @(posedge clk) begin
    if (write_busy) begin
      ram_wdata <= ingest_write ? ingest_data : drain_data;
    end
  end

  rse_sram_64x256 u_buffer (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // --------------------------------------------------------------------------
  //  Read pipeline
  // --------------------------------------------------------------------------

  logic access_valid;
  logic access_port;
  logic data_valid;
  logic data_port;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      data_valid   <= 1'b0;
      read_valid   <= '0;
      read_drop    <= '0;
    end else begin
      access_valid <= read_serve;
      data_valid   <= access_valid;
      read_valid   <= {data_valid && data_port, data_valid && !data_port};
      read_drop    <= read_request & {2{write_busy}};
    end
  end

  always_ff @(posedge clk) begin
    access_port <= read_request[1];
    data_port   <= access_port;
  end

  // The buffer output holds between reads, so the read register loads on
  // every edge and needs no enable.
  always_ff @(posedge clk) begin
    read_data <= ram_rdata;
  end

  assign idle = count == 3'd0 && !access_valid && !data_valid && read_valid == '0;

  // --------------------------------------------------------------------------
  //  Assertions
  // --------------------------------------------------------------------------

  a_single_writer: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(ingest_write && drain_write));

  a_single_port: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    read_request != 2'b11);

  a_no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (push || reserve) |-> count != 3'd4);

  a_count_bound: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    allocated |-> count != 3'd4);

  a_count_positive: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    popped |-> count != 3'd0);

  a_complete_exclusive: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (complete_set & complete_clear) == '0);

  a_one_allocation: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(push && reserve));

  a_one_parity_slot: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    reserve |-> !parity_pending);

  a_drain_reserved: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    drain_write |-> parity_pending);

  a_read_complete: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    read_serve |-> (count != 3'd0 && complete[head]));

endmodule
