// ============================================================================
//  rse_egress.sv                   Egress arbiter, gather and ports
// ============================================================================

module rse_egress #(
  parameter int NUM_DRIVES = 16,
  parameter int SKID_DEPTH = 6
) (
  input  logic                         clk,
  input  logic                         port_reset,
  input  logic                         reset,

  // queue status
  input  logic [NUM_DRIVES-1:0]        head_ready,
  input  logic [NUM_DRIVES-1:0][31:0]  head_unit,
  input  logic [NUM_DRIVES-1:0]        ingest_mask,
  input  logic [NUM_DRIVES-1:0]        drain_mask,

  // queue reads
  output logic [NUM_DRIVES-1:0]        read_request0,
  output logic [NUM_DRIVES-1:0]        read_request1,
  input  logic [NUM_DRIVES-1:0]        read_drop0,
  input  logic [NUM_DRIVES-1:0]        read_drop1,
  input  logic [NUM_DRIVES-1:0]        read_valid0,
  input  logic [NUM_DRIVES-1:0]        read_valid1,
  input  logic [NUM_DRIVES-1:0][255:0] read_data,

  // egress ports
  output logic [255:0]                 egr0_tdata,
  output logic                         egr0_tvalid,
  output logic                         egr0_tlast,
  output logic [3:0]                   egr0_tdest,
  output logic [31:0]                  egr0_tuser,
  input  logic                         egr0_tready,
  output logic [255:0]                 egr1_tdata,
  output logic                         egr1_tvalid,
  output logic                         egr1_tlast,
  output logic [3:0]                   egr1_tdest,
  output logic [31:0]                  egr1_tuser,
  input  logic                         egr1_tready,

  output logic                         egress_idle
);

  localparam int GROUP_SIZE   = (NUM_DRIVES + 1) / 2;
  localparam int GROUPS       = (NUM_DRIVES + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int CREDIT_WIDTH = $clog2(SKID_DEPTH + 1);
  localparam int INDEX_WIDTH  = $clog2(SKID_DEPTH);

  // --------------------------------------------------------------------------
  //  Per-port views
  // --------------------------------------------------------------------------

  logic [NUM_DRIVES-1:0] grant_vector  [2];
  logic [NUM_DRIVES-1:0] sending       [2];
  logic                  port_free     [2];
  logic                  port_idle     [2];
  logic [NUM_DRIVES-1:0] read_drop     [2];
  logic [NUM_DRIVES-1:0] read_valid    [2];
  logic                  egr_tready    [2];
  logic [255:0]          egr_tdata     [2];
  logic                  egr_tvalid    [2];
  logic                  egr_tlast     [2];
  logic [3:0]            egr_tdest     [2];
  logic [31:0]           egr_tuser     [2];
  logic [NUM_DRIVES-1:0] read_request  [2];

  assign read_drop[0]  = read_drop0;
  assign read_drop[1]  = read_drop1;
  assign read_valid[0] = read_valid0;
  assign read_valid[1] = read_valid1;
  assign egr_tready[0] = egr0_tready;
  assign egr_tready[1] = egr1_tready;

  assign read_request0 = read_request[0];
  assign read_request1 = read_request[1];

  assign egr0_tdata  = egr_tdata[0];
  assign egr0_tvalid = egr_tvalid[0];
  assign egr0_tlast  = egr_tlast[0];
  assign egr0_tdest  = egr_tdest[0];
  assign egr0_tuser  = egr_tuser[0];
  assign egr1_tdata  = egr_tdata[1];
  assign egr1_tvalid = egr_tvalid[1];
  assign egr1_tlast  = egr_tlast[1];
  assign egr1_tdest  = egr_tdest[1];
  assign egr1_tuser  = egr_tuser[1];

  // --------------------------------------------------------------------------
  //  Round-robin arbiter
  // --------------------------------------------------------------------------

  logic [NUM_DRIVES-1:0] still_sending [2];
  logic [NUM_DRIVES-1:0] eligible_early;
  logic [NUM_DRIVES-1:0] last_choice;
  logic [NUM_DRIVES-1:0] eligible;
  logic [NUM_DRIVES-1:0] eligible_high;
  logic [NUM_DRIVES-1:0] before_high;
  logic [NUM_DRIVES-1:0] before_all;
  logic [NUM_DRIVES-1:0] round_mask;
  logic [NUM_DRIVES-1:0] ahead [NUM_DRIVES];
  logic [NUM_DRIVES-1:0] blocked;
  logic [NUM_DRIVES-1:0] choice;
  logic                  high_any;
  logic                  eligible_any;
  logic                  port_open;
  logic                  grant_any;
  logic                  grant_port;
  logic                  turn;

  // A queue is eligible with a complete head, no unit of its own still on
  // either port and no writer about to use it. Waiting for the previous unit
  // to leave keeps the units of one drive in order across the two ports.

  // The ready, drain and sending terms are registered a cycle early, and the
  // grant of that cycle is masked here. A head stops being ready only when its
  // own queue is read, so the early copy can lag a new head but never a lost
  // one. The drain mask is a cycle late, which is safe because the first drain
  // write comes later still and a read it meets is dropped and issued again.
  // The ingest mask comes straight from a register and is used as it is.
  always_ff @(posedge clk) begin
    if (reset) begin
      eligible_early <= '0;
      last_choice    <= '0;
    end else begin
      eligible_early <= head_ready & ~drain_mask & ~still_sending[0] & ~still_sending[1];
      last_choice    <= choice & {NUM_DRIVES{port_open}};
    end
  end

  assign eligible      = eligible_early & ~last_choice & ~ingest_mask;
  assign eligible_high = eligible & round_mask;
  assign high_any      = |eligible_high;
  assign eligible_any  = |eligible;

  // The round starts above the last choice and wraps. The drives ahead of
  // each drive in the round depend on the mask register alone, so a choice
  // takes one masked OR over the eligible vector.
  for (genvar drive = 0; drive < NUM_DRIVES; drive++) begin : g_choice
    for (genvar other = 0; other < NUM_DRIVES; other++) begin : g_other
      if (other < drive) begin : g_below
        assign ahead[drive][other] = round_mask[other] || !round_mask[drive];
      end else begin : g_above
        assign ahead[drive][other] = round_mask[other] && !round_mask[drive];
      end
    end

    assign blocked[drive] = |(eligible & ahead[drive]);
  end

  assign choice = eligible & ~blocked;

  // Next round mask
  assign before_high[0] = 1'b0;
  assign before_all[0]  = 1'b0;

  for (genvar drive = 1; drive < NUM_DRIVES; drive++) begin : g_before
    assign before_high[drive] = |eligible_high[drive-1:0];
    assign before_all[drive]  = |eligible[drive-1:0];
  end

  assign port_open  = port_free[0] || port_free[1];
  assign grant_any  = eligible_any && port_open;
  assign grant_port = !port_free[0] || (port_free[1] && turn);

  // The next mask holds the drives above the choice, which are those with
  // an eligible queue below them in the part of the round that was used.
  always_ff @(posedge clk) begin
    if (reset) begin
      round_mask <= '0;
      turn       <= 1'b0;
    end else if (grant_any) begin
      round_mask <= high_any ? before_high : before_all;
      turn       <= !grant_port;
    end
  end

  // --------------------------------------------------------------------------
  //  Ports
  // --------------------------------------------------------------------------

  for (genvar port = 0; port < 2; port++) begin : g_port

    logic                    grant_valid;
    logic [NUM_DRIVES-1:0]   grant;
    logic [3:0]              grant_drive;
    logic [4:0]              remaining;
    logic [CREDIT_WIDTH-1:0] credit;
    logic                    request_valid;
    logic                    request_waiting;
    logic [NUM_DRIVES-1:0]   request;
    logic                    drop;
    logic                    done;
    logic                    issue;
    logic                    taking;
    logic                    granted;
    logic                    fifo_pop;

    // A read dropped by a queue is known two edges after its request. The
    // grant is held until every request has had its answer.
    assign done    = grant_valid && remaining == 5'd0 && !request_valid && !request_waiting && !drop;
    assign issue   = grant_valid && remaining != 5'd0 && (credit != '0 || fifo_pop);
    assign taking  = port_open && grant_port == 1'(port);
    assign granted = taking && eligible_any;

    assign port_free[port]    = !grant_valid || done;
    assign grant_vector[port] = grant;
    assign read_request[port] = request;

    // ------------------------------------------------------------------------
    //  Grant and read issue
    // ------------------------------------------------------------------------

    // The header is loaded the cycle after the grant, so the drive number is
    // encoded from the grant register and stays off the arbiter path.
    always_comb begin
      grant_drive = '0;
      for (int drive = 0; drive < NUM_DRIVES; drive++) begin
        if (grant[drive]) begin
          grant_drive = grant_drive | 4'(drive);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        grant_valid   <= 1'b0;
        grant         <= '0;
        remaining     <= '0;
        credit          <= CREDIT_WIDTH'(SKID_DEPTH);
        request_valid   <= 1'b0;
        request_waiting <= 1'b0;
        request         <= '0;
        drop            <= 1'b0;
      end else begin
        // A free port loads the choice even when it is empty, which keeps the
        // eligible vector out of the grant enables.
        if (taking) begin
          grant_valid <= eligible_any;
          grant       <= choice;
        end else if (done) begin
          grant_valid <= 1'b0;
          grant       <= '0;
        end
        if (granted) begin
          remaining <= 5'd16;
        end else begin
          remaining <= remaining - {4'd0, issue} + {4'd0, drop};
        end
        credit          <= credit - CREDIT_WIDTH'(issue) + CREDIT_WIDTH'(drop)
                         + CREDIT_WIDTH'(fifo_pop);
        request_valid   <= issue;
        request_waiting <= request_valid;
        request         <= grant & {NUM_DRIVES{issue}};
        drop            <= |read_drop[port];
      end
    end

    // ------------------------------------------------------------------------
    //  Unit headers
    // ------------------------------------------------------------------------

    logic        header_load;
    logic [31:0] header_next;
    logic [3:0]  header_dest [2];
    logic [31:0] header_unit [2];
    logic        header_write_ptr;
    logic        header_read_ptr;
    logic [1:0]  header_count;
    logic        header_pop;

    always_comb begin
      header_next = '0;
      for (int drive = 0; drive < NUM_DRIVES; drive++) begin
        header_next = header_next | (head_unit[drive] & {32{grant[drive]}});
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        header_load      <= 1'b0;
        header_write_ptr <= 1'b0;
        header_read_ptr  <= 1'b0;
        header_count     <= '0;
      end else begin
        header_load  <= granted;
        header_count <= header_count + {1'b0, header_load} - {1'b0, header_pop};
        if (header_load) begin
          header_write_ptr <= !header_write_ptr;
        end
        if (header_pop) begin
          header_read_ptr <= !header_read_ptr;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (header_load) begin
        header_dest[header_write_ptr] <= grant_drive;
        header_unit[header_write_ptr] <= header_next;
      end
    end

    // ------------------------------------------------------------------------
    //  Group registers
    // ------------------------------------------------------------------------

    // One group holds the queues of one channel, so the gather leaves each
    // channel as one 256-bit bus per port.
    logic [GROUPS-1:0] group_valid;
    logic [255:0]      group_data [GROUPS];

    for (genvar group = 0; group < GROUPS; group++) begin : g_group

      localparam int FIRST = GROUP_SIZE * group;
      localparam int SIZE  = (NUM_DRIVES - FIRST < GROUP_SIZE) ? NUM_DRIVES - FIRST : GROUP_SIZE;

      logic         select_any;
      logic [255:0] select_data;

      always_comb begin
        select_any  = 1'b0;
        select_data = '0;
        for (int member = 0; member < SIZE; member++) begin
          if (read_valid[port][FIRST+member]) begin
            select_any = 1'b1;
          end
          select_data = select_data
                      | (read_data[FIRST+member] & {256{read_valid[port][FIRST+member]}});
        end
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          group_valid[group] <= 1'b0;
        end else begin
          group_valid[group] <= select_any;
        end
      end

      // Loaded on every edge, so an idle group holds zero and the final
      // stage can merge the groups with a plain OR.
      always_ff @(posedge clk) begin
        group_data[group] <= select_data;
      end

    end

    // ------------------------------------------------------------------------
    //  Skid FIFO
    // ------------------------------------------------------------------------

    logic [255:0]            fifo_data [SKID_DEPTH];
    logic [255:0]            fifo_in;
    logic                    fifo_push;
    logic                    fifo_push_next;
    logic [SKID_DEPTH-1:0]   fifo_write;
    logic [INDEX_WIDTH-1:0]  fifo_write_next;
    logic [INDEX_WIDTH-1:0]  fifo_write_ptr;
    logic [INDEX_WIDTH-1:0]  fifo_read_ptr;
    logic [CREDIT_WIDTH-1:0] fifo_count;
    logic [255:0]            fifo_head;

    always_comb begin
      fifo_in = '0;
      for (int group = 0; group < GROUPS; group++) begin
        fifo_in = fifo_in | group_data[group];
      end
    end

    // The entry enables are decoded a stage early and come from registers.
    assign fifo_push       = |group_valid;
    assign fifo_push_next  = |read_valid[port];
    assign fifo_write_next = !fifo_push ? fifo_write_ptr
                           : (fifo_write_ptr == INDEX_WIDTH'(SKID_DEPTH - 1)) ? '0
                           : fifo_write_ptr + INDEX_WIDTH'(1);

    always_ff @(posedge clk) begin
      if (reset) begin
        fifo_write_ptr <= '0;
        fifo_read_ptr  <= '0;
        fifo_count     <= '0;
        fifo_write     <= '0;
      end else begin
        fifo_count     <= fifo_count + CREDIT_WIDTH'(fifo_push) - CREDIT_WIDTH'(fifo_pop);
        fifo_write_ptr <= fifo_write_next;
        for (int entry = 0; entry < SKID_DEPTH; entry++) begin
          fifo_write[entry] <= fifo_push_next && fifo_write_next == INDEX_WIDTH'(entry);
        end
        if (fifo_pop) begin
          fifo_read_ptr <= (fifo_read_ptr == INDEX_WIDTH'(SKID_DEPTH - 1))
                         ? '0 : fifo_read_ptr + INDEX_WIDTH'(1);
        end
      end
    end

    always_comb begin
      fifo_head = '0;
      for (int entry = 0; entry < SKID_DEPTH; entry++) begin
        if (fifo_read_ptr == INDEX_WIDTH'(entry)) begin
          fifo_head = fifo_data[entry];
        end
      end
    end

    for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_entry
      always_ff @(posedge clk) begin
        if (fifo_write[entry]) begin
          fifo_data[entry] <= fifo_in;
        end
      end
    end

    // ------------------------------------------------------------------------
    //  Output register slice
    // ------------------------------------------------------------------------

    logic         out_valid;
    logic [255:0] out_data;
    logic         out_last;
    logic [3:0]   out_dest;
    logic [31:0]  out_user;
    logic         skid_valid;
    logic [255:0] skid_data;
    logic         skid_last;
    logic [3:0]   skid_dest;
    logic [31:0]  skid_user;
    logic [3:0]   out_beat;
    logic         out_load;
    logic         in_last;

    // The ready input drives the load enables of the slice and one flag
    // register. The FIFO side sees only the registered skid state.
    assign out_load   = egr_tready[port] || !out_valid;
    assign fifo_pop   = fifo_count != '0 && !skid_valid;
    assign in_last    = out_beat == 4'd15;
    assign header_pop = fifo_pop && in_last;

    always_ff @(posedge clk) begin
      if (port_reset || reset) begin
        out_valid <= 1'b0;
      end else if (out_load) begin
        out_valid <= skid_valid || fifo_pop;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        skid_valid <= 1'b0;
        out_beat   <= '0;
      end else begin
        if (out_load) begin
          skid_valid <= 1'b0;
        end else if (fifo_pop) begin
          skid_valid <= 1'b1;
        end
        if (fifo_pop) begin
          out_beat <= out_beat + 4'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        out_last <= 1'b0;
        out_dest <= '0;
        out_user <= '0;
      end else if (out_load) begin
        out_last <= skid_valid ? skid_last : in_last;
        out_dest <= skid_valid ? skid_dest : header_dest[header_read_ptr];
        out_user <= skid_valid ? skid_user : header_unit[header_read_ptr];
      end
    end

    always_ff @(posedge clk) begin
      if (out_load) begin
        out_data <= skid_valid ? skid_data : fifo_head;
      end
    end

    always_ff @(posedge clk) begin
      if (fifo_pop && !out_load) begin
        skid_data <= fifo_head;
        skid_last <= in_last;
        skid_dest <= header_dest[header_read_ptr];
        skid_user <= header_unit[header_read_ptr];
      end
    end

    // ------------------------------------------------------------------------
    //  Units on the port
    // ------------------------------------------------------------------------

    logic                  sent_last;
    logic [3:0]            sent_dest;
    logic [NUM_DRIVES-1:0] sent_drive;
    logic [NUM_DRIVES-1:0] sending_drives;

    always_comb begin
      sent_drive = '0;
      for (int drive = 0; drive < NUM_DRIVES; drive++) begin
        sent_drive[drive] = sent_last && sent_dest == 4'(drive);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        sent_last      <= 1'b0;
        sending_drives <= '0;
      end else begin
        sent_last      <= out_valid && egr_tready[port] && out_last;
        sending_drives <= (sending_drives & ~sent_drive) | (choice & {NUM_DRIVES{taking}});
      end
    end

    always_ff @(posedge clk) begin
      sent_dest <= out_dest;
    end

    assign sending[port]       = sending_drives;
    assign still_sending[port] = sending_drives & ~sent_drive;

    assign egr_tdata[port]  = out_data;
    assign egr_tvalid[port] = out_valid;
    assign egr_tlast[port]  = out_last;
    assign egr_tdest[port]  = out_dest;
    assign egr_tuser[port]  = out_user;

    assign port_idle[port] = !grant_valid && !request_valid && !header_load && header_count == '0
                          && group_valid == '0 && fifo_count == '0 && !skid_valid && !out_valid
                          && sending_drives == '0;

    // ------------------------------------------------------------------------
    //  Assertions
    // ------------------------------------------------------------------------

    a_fifo_room: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      fifo_push |-> (fifo_count != CREDIT_WIDTH'(SKID_DEPTH) || fifo_pop));

    a_fifo_entry: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      fifo_push == (fifo_write != '0));

    a_credit_bound: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      credit <= CREDIT_WIDTH'(SKID_DEPTH));

    a_header_room: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      header_load |-> (header_count != 2'd2 || header_pop));

    a_header_present: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      fifo_pop |-> header_count != 2'd0);

  end

  // Registered because the idle terms of both ports cross the die to reach
  // rec_busy. The lag only holds rec_busy a cycle longer, since a port
  // leaves idle only for a queue that is not idle itself.
  always_ff @(posedge clk) begin
    if (reset) begin
      egress_idle <= 1'b1;
    end else begin
      egress_idle <= port_idle[0] && port_idle[1];
    end
  end

  // --------------------------------------------------------------------------
  //  Assertions
  // --------------------------------------------------------------------------

  a_exclusive_grant: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (grant_vector[0] & grant_vector[1]) == '0);

  a_one_unit_per_drive: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (sending[0] & sending[1]) == '0);

  a_exclusive_request: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (read_request[0] & read_request[1]) == '0);

  a_grant_ready: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    grant_any |-> (choice & ~head_ready) == '0);

  a_grant_idle: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    grant_any |-> (choice & (sending[0] | sending[1])) == '0);

endmodule
