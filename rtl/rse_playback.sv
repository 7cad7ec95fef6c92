// ============================================================================
//  rse_playback.sv                 Playback tracker and reorder banks
// ============================================================================

module rse_playback #(
  parameter int NUM_DRIVES = 16
) (
  input  logic         clk,
  input  logic         port_reset,
  input  logic         reset,

  // control and status
  input  logic         pb_enable,
  input  logic [31:0]  pb_base,
  input  logic [31:0]  pb_count,
  output logic         pb_busy,
  output logic         pb_done,
  output logic [31:0]  pb_units,
  output logic [31:0]  cpl_stray,

  // read requests
  output logic         rdq_valid,
  output logic [3:0]   rdq_drive,
  output logic [31:0]  rdq_unit,
  output logic [3:0]   rdq_tag,
  input  logic         rdq_ready,

  // completions
  input  logic [255:0] cpl0_tdata,
  input  logic         cpl0_tvalid,
  input  logic         cpl0_tlast,
  input  logic [3:0]   cpl0_tid,
  output logic         cpl0_tready,
  input  logic [255:0] cpl1_tdata,
  input  logic         cpl1_tvalid,
  input  logic         cpl1_tlast,
  input  logic [3:0]   cpl1_tid,
  output logic         cpl1_tready,

  // playback
  output logic [255:0] pb_tdata,
  output logic         pb_tvalid,
  output logic         pb_tlast,
  input  logic         pb_tready
);

  localparam int TAGS        = 16;
  localparam int BEATS       = 16;
  localparam int BANKS       = 4;
  localparam int PORTS       = 2;
  localparam int QUEUE_DEPTH = 4;
  localparam int SKID_DEPTH  = 5;

  // The credit loop from release to the registered pb transfer is six cycles
  // long, so one credit above the skid depth keeps one beat per cycle.
  localparam logic [2:0] CREDITS    = 3'(SKID_DEPTH + 1);
  localparam logic [3:0] LAST_DRIVE = 4'(NUM_DRIVES - 1);
  localparam logic [3:0] LAST_DATA  = 4'(NUM_DRIVES - 2);
  localparam logic [2:0] LAST_SLOT  = 3'(QUEUE_DEPTH - 1);
  localparam logic [2:0] DEPTH      = 3'(QUEUE_DEPTH);

  // --------------------------------------------------------------------------
  //  Start and stop
  // --------------------------------------------------------------------------

  logic        enable_seen;
  logic        active;
  logic        stopping;
  logic        start;
  logic        finish;
  logic        flush;
  logic        drained;
  logic        last_unit_sent;
  logic [31:0] units_left;

  // Through a core reset the edge detector takes the enable's level at the
  // port reset's edge, a held start included, and clears when the enable
  // falls. An enable left high across the reset then does not restart
  // playback, while one written from 0 to 1 during the reset starts it once
  // the reset has ended.
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_seen <= enable_seen & pb_enable;
    end else if (port_reset) begin
      enable_seen <= pb_enable;
    end else if (active) begin
      enable_seen <= enable_seen & pb_enable;
    end else begin
      enable_seen <= pb_enable;
    end
  end

  assign start  = pb_enable & ~enable_seen & ~active;
  assign finish = active & (last_unit_sent | drained);
  assign flush  = start | finish;

  always_ff @(posedge clk) begin
    if (reset) begin
      active   <= 1'b0;
      stopping <= 1'b0;
    end else if (start) begin
      active   <= (pb_count != 32'd0);
      stopping <= 1'b0;
    end else if (finish) begin
      active   <= 1'b0;
      stopping <= 1'b0;
    end else if (active & ~pb_enable) begin
      stopping <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  //  Read issue
  // --------------------------------------------------------------------------

  logic [31:0] issue_left;
  logic [31:0] stripe_unit;
  logic [3:0]  stripe_drive;
  logic [3:0]  issue_drive;
  logic [3:0]  data_index;
  logic [3:0]  alloc_tag;
  logic [4:0]  outstanding;
  logic        can_issue;
  logic        rdq_load;
  logic        issue;
  logic        release_fire;
  logic        release_free;

  // Only the rdq register sees rdq_ready. The counters and the tag ring
  // follow one edge later, so a descriptor is issued at most every other
  // cycle, far above the one per unit that playback needs.
  logic issued;

  assign can_issue = active & pb_enable & ~stopping & ~issued & (issue_left != 32'd0) & ~outstanding[4];
  assign rdq_load  = ~rdq_valid | rdq_ready;
  assign issue     = rdq_load & can_issue;

  always_ff @(posedge clk) begin
    if (reset | flush) begin
      issued <= 1'b0;
    end else begin
      issued <= issue;
    end
  end

  // stripe and drive counters
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_left   <= 32'd0;
      stripe_unit  <= 32'd0;
      stripe_drive <= 4'd0;
      issue_drive  <= 4'd0;
      data_index   <= 4'd0;
    end else if (start) begin
      issue_left   <= pb_count;
      stripe_unit  <= pb_base;
      stripe_drive <= 4'd0;
      issue_drive  <= 4'd0;
      data_index   <= 4'd0;
    end else if (issued) begin
      issue_left <= issue_left - 32'd1;
      if (data_index == LAST_DATA) begin
        data_index  <= 4'd0;
        stripe_unit <= stripe_unit + 32'd1;
        if (stripe_drive == 4'd0) begin
          stripe_drive <= LAST_DRIVE;
          issue_drive  <= LAST_DRIVE;
        end else begin
          stripe_drive <= stripe_drive - 4'd1;
          issue_drive  <= stripe_drive - 4'd1;
        end
      end else begin
        data_index <= data_index + 4'd1;
        if (issue_drive == LAST_DRIVE) begin
          issue_drive <= 4'd0;
        end else begin
          issue_drive <= issue_drive + 4'd1;
        end
      end
    end
  end

  // rdq register slice
  always_ff @(posedge clk) begin
    if (port_reset | reset) begin
      rdq_valid <= 1'b0;
    end else if (rdq_load) begin
      rdq_valid <= can_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rdq_drive <= issue_drive;
      rdq_unit  <= stripe_unit;
      rdq_tag   <= alloc_tag;
    end
  end

  // A tag opens one edge after its rdq transfer. A beat taken at the edge
  // of the transfer is then still judged against the closed tag, and is
  // stray.
  logic       rdq_taken;
  logic [3:0] taken_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      rdq_taken <= 1'b0;
    end else begin
      rdq_taken <= rdq_valid & rdq_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rdq_valid & rdq_ready) begin
      taken_tag <= rdq_tag;
    end
  end

  // tag ring
  always_ff @(posedge clk) begin
    if (reset | flush) begin
      alloc_tag   <= 4'd0;
      outstanding <= 5'd0;
    end else begin
      if (issued) begin
        alloc_tag <= alloc_tag + 4'd1;
      end
      if (issued & ~release_free) begin
        outstanding <= outstanding + 5'd1;
      end else if (~issued & release_free) begin
        outstanding <= outstanding - 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Tag state
  // --------------------------------------------------------------------------

  logic [TAGS-1:0]  live;
  logic [4:0]       received   [TAGS];
  logic [BANKS-1:0] bank_ready [TAGS];
  logic [TAGS-1:0]  tag_full;
  logic [TAGS-1:0]  arrival;
  logic [3:0]       head_tag;

  logic [PORTS-1:0] in_valid;
  logic [255:0]     in_data   [PORTS];
  logic [3:0]       in_tag    [PORTS];
  logic [PORTS-1:0] in_accept;
  logic [PORTS-1:0] in_stray;
  logic [PORTS-1:0] in_head;
  logic [BANKS-1:0] in_bank   [PORTS];
  logic [1:0]       in_beat_high [PORTS];

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (reset | flush) begin
        live[t] <= 1'b0;
      end else if (rdq_taken & (taken_tag == 4'(t))) begin
        live[t] <= 1'b1;
      end else if (release_free & (head_tag == 4'(t))) begin
        live[t] <= 1'b0;
      end
    end
  end

  // The one-hot bank of each tag's next beat is kept ready for the input
  // lookup, and is zero once the tag takes no more beats.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (reset | flush) begin
        received[t]   <= 5'd0;
        bank_ready[t] <= '0;
      end else if (rdq_taken & (taken_tag == 4'(t))) begin
        received[t]   <= 5'd0;
        bank_ready[t] <= BANKS'(1) << (t % BANKS);
      end else if (arrival[t]) begin
        received[t] <= received[t] + 5'd1;
        if (received[t][3:0] == 4'd15) begin
          bank_ready[t] <= '0;
        end else begin
          bank_ready[t] <= {bank_ready[t][BANKS-2:0], bank_ready[t][BANKS-1]};
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      tag_full[t] = received[t][4];
      arrival[t]  = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (in_accept[p] & (in_tag[p] == 4'(t))) begin
          arrival[t] = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Completion inputs
  // --------------------------------------------------------------------------

  logic [PORTS-1:0] cpl_tvalid;
  logic [PORTS-1:0] cpl_tready;
  logic [PORTS-1:0] cpl_ready;
  logic [255:0]     cpl_tdata [PORTS];
  logic [3:0]       cpl_tid   [PORTS];
  logic             unused_tlast;

  assign cpl_tvalid   = {cpl1_tvalid, cpl0_tvalid};
  assign cpl_tdata[0] = cpl0_tdata;
  assign cpl_tdata[1] = cpl1_tdata;
  assign cpl_tid[0]   = cpl0_tid;
  assign cpl_tid[1]   = cpl1_tid;
  assign cpl0_tready  = cpl_tready[0];
  assign cpl1_tready  = cpl_tready[1];
  assign unused_tlast = cpl0_tlast | cpl1_tlast;

  // Data and tag are captured every cycle to keep the inputs on plain flops.
  // The beat is used only in the cycle after it was accepted.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      in_data[p] <= cpl_tdata[p];
      in_tag[p]  <= cpl_tid[p];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= '0;
    end else begin
      in_valid <= cpl_tvalid & cpl_ready;
    end
  end

  // tag lookup
  logic same_tag;

  // A tag's beats arrive on one port, so a beat on port 1 with the tag of
  // the beat on port 0 in the same cycle is counted as a stray.
  assign same_tag = in_valid[0] & (in_tag[0] == in_tag[1]);

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      in_bank[p]      = in_valid[p] ? bank_ready[in_tag[p]] : '0;
      in_accept[p]    = |in_bank[p];
      in_beat_high[p] = received[in_tag[p]][3:2];
      in_head[p]      = (in_tag[p] == head_tag);
    end
    if (same_tag) begin
      in_bank[1]   = '0;
      in_accept[1] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      in_stray[p] = in_valid[p] & ~in_accept[p];
    end
  end

  // After a stop only the unit already being played keeps its beats.
  logic             head_started;
  logic [BANKS-1:0] in_target [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      in_target[p] = (~stopping | (in_head[p] & head_started)) ? in_bank[p] : '0;
    end
  end

  // --------------------------------------------------------------------------
  //  Bank write queues
  // --------------------------------------------------------------------------

  logic [255:0]     queue_data      [PORTS][BANKS][QUEUE_DEPTH];
  logic [3:0]       queue_tag       [PORTS][BANKS][QUEUE_DEPTH];
  logic [1:0]       queue_beat_high [PORTS][BANKS][QUEUE_DEPTH];
  logic [2:0]       queue_older     [PORTS][BANKS][QUEUE_DEPTH];
  logic [2:0]       queue_read      [PORTS][BANKS];
  logic [2:0]       queue_write     [PORTS][BANKS];
  logic [2:0]       queue_count     [PORTS][BANKS];

  logic [BANKS-1:0] queue_push      [PORTS];
  logic [BANKS-1:0] queue_pop       [PORTS];
  logic [BANKS-1:0] queue_fill      [PORTS];
  logic [2:0]       queue_after     [PORTS][BANKS];
  logic             queues_empty;

  always_comb begin
    queues_empty = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < BANKS; j++) begin
        queue_fill[p][j] = in_target[p][j];
        if (queue_count[p][j] != 3'd0) begin
          queues_empty = 1'b0;
        end
      end
    end
  end

  // Each entry counts the entries of the other port's queue for the same
  // bank that arrived before it. A head with no such entry left is the
  // oldest beat waiting for that bank.
  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      queue_after[1][j] = queue_count[1][j] - {2'd0, queue_pop[1][j]};
      queue_after[0][j] = queue_count[0][j] - {2'd0, queue_pop[0][j]} + {2'd0, queue_push[0][j]};
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_queue
    for (genvar j = 0; j < BANKS; j++) begin : g_bank_queue

      always_ff @(posedge clk) begin
        if (reset) begin
          queue_read[p][j]  <= 3'd0;
          queue_write[p][j] <= 3'd0;
          queue_count[p][j] <= 3'd0;
        end else begin
          if (queue_push[p][j]) begin
            queue_write[p][j] <= (queue_write[p][j] == LAST_SLOT) ? 3'd0 : queue_write[p][j] + 3'd1;
          end
          if (queue_pop[p][j]) begin
            queue_read[p][j] <= (queue_read[p][j] == LAST_SLOT) ? 3'd0 : queue_read[p][j] + 3'd1;
          end
          queue_count[p][j] <= queue_count[p][j] + {2'd0, queue_push[p][j]} - {2'd0, queue_pop[p][j]};
        end
      end

      // The tail slot is free whenever a beat for this bank sits in the
      // input register, so it is written before the push is decided.
      always_ff @(posedge clk) begin
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
          if (queue_fill[p][j] & (queue_write[p][j] == 3'(e))) begin
            queue_data[p][j][e]      <= in_data[p];
            queue_tag[p][j][e]       <= in_tag[p];
            queue_beat_high[p][j][e] <= in_beat_high[p];
          end
        end
      end

      always_ff @(posedge clk) begin
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
          if (reset) begin
            queue_older[p][j][e] <= 3'd0;
          end else if (queue_push[p][j] & (queue_write[p][j] == 3'(e))) begin
            queue_older[p][j][e] <= queue_after[1-p][j];
          end else if (queue_pop[1-p][j] & (queue_older[p][j][e] != 3'd0)) begin
            queue_older[p][j][e] <= queue_older[p][j][e] - 3'd1;
          end
        end
      end

    end
  end

  // --------------------------------------------------------------------------
  //  Bank arbitration
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] bank_claim;
  logic [BANKS-1:0] bank_commit;
  logic [BANKS-1:0] bank_granted;
  logic [BANKS-1:0] grant_queue [PORTS];
  logic [BANKS-1:0] grant_input [PORTS];
  logic [255:0]     grant_data  [BANKS];
  logic [5:0]       grant_addr  [BANKS];
  logic [5:0]       read_addr;
  logic [PORTS-1:0] in_written;

  logic [PORTS-1:0] head_waiting;
  logic [PORTS-1:0] head_for_head_tag;
  logic [PORTS-1:0] input_for_bank;
  logic [3:0]       head_entry_tag  [PORTS];
  logic [1:0]       head_entry_beat [PORTS];
  logic [255:0]     head_entry_data [PORTS];
  logic             first_is_oldest;

  // Priority per bank: playback read, then a beat of the head tag (queued,
  // then bypassing), then the oldest queued beat, then an input beat whose
  // queues are empty. A beat of another tag goes straight to an idle bank,
  // because holding it in its queue for a cycle stalls playback when the
  // next tag streams in on one port while the head tag plays.
  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      for (int p = 0; p < PORTS; p++) begin
        head_waiting[p]      = (queue_count[p][j] != 3'd0);
        head_entry_tag[p]    = queue_tag[p][j][queue_read[p][j][1:0]];
        head_entry_beat[p]   = queue_beat_high[p][j][queue_read[p][j][1:0]];
        head_entry_data[p]   = queue_data[p][j][queue_read[p][j][1:0]];
        head_for_head_tag[p] = head_waiting[p] & (head_entry_tag[p] == head_tag);
        input_for_bank[p]    = in_target[p][j];
        grant_queue[p][j]    = 1'b0;
        grant_input[p][j]    = 1'b0;
      end
      first_is_oldest = head_waiting[0] & (~head_waiting[1] | (queue_older[0][j][queue_read[0][j][1:0]] == 3'd0));

      if (head_for_head_tag[0]) begin
        grant_queue[0][j] = 1'b1;
      end else if (head_for_head_tag[1]) begin
        grant_queue[1][j] = 1'b1;
      end else if (input_for_bank[0] & in_head[0]) begin
        grant_input[0][j] = 1'b1;
      end else if (input_for_bank[1] & in_head[1]) begin
        grant_input[1][j] = 1'b1;
      end else if (first_is_oldest) begin
        grant_queue[0][j] = 1'b1;
      end else if (head_waiting[1]) begin
        grant_queue[1][j] = 1'b1;
      end else if (input_for_bank[0]) begin
        grant_input[0][j] = 1'b1;
      end else if (input_for_bank[1]) begin
        grant_input[1][j] = 1'b1;
      end

      grant_data[j] = '0;
      grant_addr[j] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (grant_queue[p][j]) begin
          grant_data[j] = grant_data[j] | head_entry_data[p];
          grant_addr[j] = grant_addr[j] | {head_entry_tag[p], head_entry_beat[p]};
        end
        if (grant_input[p][j]) begin
          grant_data[j] = grant_data[j] | in_data[p];
          grant_addr[j] = grant_addr[j] | {in_tag[p], in_beat_high[p]};
        end
      end
      bank_granted[j] = grant_queue[0][j] | grant_queue[1][j] | grant_input[0][j] | grant_input[1][j];
      bank_commit[j]  = bank_granted[j] & ~bank_claim[j];
    end
  end

  // An input beat that loses its bank goes to its queue.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      in_written[p] = |(grant_input[p] & bank_commit);
      queue_pop[p]  = grant_queue[p] & bank_commit;
      queue_push[p] = in_written[p] ? '0 : in_target[p];
    end
  end

  // --------------------------------------------------------------------------
  //  Reorder banks
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [5:0]       bank_addr  [BANKS];
  logic [255:0]     bank_wdata [BANKS];
  logic [255:0]     bank_rdata [BANKS];
  logic [255:0]     read_data  [BANKS];

  for (genvar j = 0; j < BANKS; j++) begin : g_bank

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_enable[j] <= 1'b0;
        bank_write[j]  <= 1'b0;
      end else begin
        bank_enable[j] <= bank_claim[j] | bank_commit[j];
        bank_write[j]  <= bank_commit[j];
      end
    end

    always_ff @(posedge clk) begin
      if (bank_claim[j]) begin
        bank_addr[j] <= read_addr;
      end else if (bank_commit[j]) begin
        bank_addr[j] <= grant_addr[j];
      end
    end

    always_ff @(posedge clk) begin
      if (bank_granted[j]) begin
        bank_wdata[j] <= grant_data[j];
      end
    end

    rse_sram_64x256 u_bank (
      .clk   (clk),
      .ce    (bank_enable[j]),
      .we    (bank_write[j]),
      .addr  (bank_addr[j]),
      .wdata (bank_wdata[j]),
      .rdata (bank_rdata[j])
    );

    // The macro holds its read data, so the register loads every cycle and
    // has no enable in front of it.
    always_ff @(posedge clk) begin
      read_data[j] <= bank_rdata[j];
    end

  end

  // --------------------------------------------------------------------------
  //  Completion map and release loop
  // --------------------------------------------------------------------------

  logic [BEATS-1:0] beat_map [TAGS];
  logic [TAGS-1:0]  map_open;
  logic [TAGS-1:0]  head_tag_hot;
  logic [BEATS-1:0] head_beat_hot;
  logic [3:0]       head_beat;
  logic [BANKS-1:0] head_bank_hot;
  logic [BEATS-1:0] head_row;
  logic             map_hit;
  logic             bank_hit;
  logic [2:0]       credit;
  logic             pb_sent;

  // A beat of a tag dropped by a stop can still leave its queue after the
  // stop. It is written to its bank but sets no map bit, so that no later
  // use of the tag can find the bit and read stale data.
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      map_open[t] = live[t] & (~stopping | (head_tag_hot[t] & head_started));
    end
  end

  // A bank write sets its map bit one edge later, so the release loop also
  // matches the write waiting in the head bank's register.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      for (int b = 0; b < BEATS; b++) begin
        if (reset | flush) begin
          beat_map[t][b] <= 1'b0;
        end else if (release_free & head_tag_hot[t]) begin
          beat_map[t][b] <= 1'b0;
        end else if (map_open[t] & bank_write[(b + t) % BANKS] & (bank_addr[(b + t) % BANKS] == {4'(t), 2'(b / 4)})) begin
          beat_map[t][b] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    head_row = '0;
    for (int t = 0; t < TAGS; t++) begin
      if (head_tag_hot[t]) begin
        head_row = head_row | beat_map[t];
      end
    end
    map_hit   = |(head_row & head_beat_hot);
    read_addr = {head_tag, head_beat[3:2]};
    bank_hit  = 1'b0;
    for (int j = 0; j < BANKS; j++) begin
      if (head_bank_hot[j] & bank_write[j] & (bank_addr[j] == read_addr)) begin
        bank_hit = 1'b1;
      end
    end
  end

  assign head_started = ~head_beat_hot[0];
  assign release_fire = (outstanding != 5'd0) & (credit != 3'd0) & (~stopping | head_started) & (map_hit | bank_hit);
  assign release_free = release_fire & head_beat_hot[BEATS-1];
  assign bank_claim   = release_fire ? head_bank_hot : '0;

  always_ff @(posedge clk) begin
    if (reset | flush) begin
      head_tag      <= 4'd0;
      head_tag_hot  <= TAGS'(1);
      head_beat     <= 4'd0;
      head_beat_hot <= BEATS'(1);
      head_bank_hot <= BANKS'(1);
    end else if (release_fire) begin
      head_beat     <= head_beat + 4'd1;
      head_beat_hot <= {head_beat_hot[BEATS-2:0], head_beat_hot[BEATS-1]};
      if (release_free) begin
        head_tag      <= head_tag + 4'd1;
        head_tag_hot  <= {head_tag_hot[TAGS-2:0], head_tag_hot[TAGS-1]};
        head_bank_hot <= {head_bank_hot[BANKS-3:0], head_bank_hot[BANKS-1:BANKS-2]};
      end else begin
        head_bank_hot <= {head_bank_hot[BANKS-2:0], head_bank_hot[BANKS-1]};
      end
    end
  end

  // playback credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= CREDITS;
    end else begin
      credit <= credit - {2'd0, release_fire} + {2'd0, pb_sent};
    end
  end

  // --------------------------------------------------------------------------
  //  Read pipeline
  // --------------------------------------------------------------------------

  logic [2:0]       read_valid;
  logic [2:0]       read_last;
  logic [BANKS-1:0] read_bank [3];
  logic             arrive_valid;
  logic             arrive_last;
  logic [255:0]     arrive_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[1:0], release_fire};
    end
  end

  always_ff @(posedge clk) begin
    read_last    <= {read_last[1:0], head_beat_hot[BEATS-1]};
    read_bank[0] <= head_bank_hot;
    read_bank[1] <= read_bank[0];
    read_bank[2] <= read_bank[1];
  end

  always_comb begin
    arrive_valid = read_valid[2];
    arrive_last  = read_last[2];
    arrive_data  = '0;
    for (int j = 0; j < BANKS; j++) begin
      if (read_bank[2][j]) begin
        arrive_data = arrive_data | read_data[j];
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Playback port
  // --------------------------------------------------------------------------

  logic [255:0]          skid_data [SKID_DEPTH];
  logic [SKID_DEPTH-1:0] skid_last;
  logic [SKID_DEPTH-1:0] skid_read;
  logic [SKID_DEPTH-1:0] skid_write;
  logic [2:0]            skid_count;
  logic [2:0]            skid_more;
  logic [2:0]            skid_less;
  logic                  skid_empty;
  logic                  skid_push;
  logic                  skid_pop;
  logic [255:0]          skid_head_data;
  logic                  skid_head_last;
  logic                  out_load;
  logic                  pb_last_sent;

  assign skid_empty = (skid_count == 3'd0);
  assign skid_more  = skid_count + 3'd1;
  assign skid_less  = skid_count - 3'd1;
  assign out_load   = ~pb_tvalid | pb_tready;
  assign skid_pop   = out_load & ~skid_empty;
  assign skid_push  = arrive_valid & (~skid_empty | ~out_load);

  always_comb begin
    skid_head_data = '0;
    skid_head_last = 1'b0;
    for (int e = 0; e < SKID_DEPTH; e++) begin
      if (skid_read[e]) begin
        skid_head_data = skid_head_data | skid_data[e];
        skid_head_last = skid_head_last | skid_last[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_read  <= SKID_DEPTH'(1);
      skid_write <= SKID_DEPTH'(1);
      skid_count <= 3'd0;
    end else begin
      if (skid_push) begin
        skid_write <= {skid_write[SKID_DEPTH-2:0], skid_write[SKID_DEPTH-1]};
      end
      if (skid_pop) begin
        skid_read <= {skid_read[SKID_DEPTH-2:0], skid_read[SKID_DEPTH-1]};
      end
      if (skid_push & ~skid_pop) begin
        skid_count <= skid_more;
      end else if (skid_pop & ~skid_push) begin
        skid_count <= skid_less;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < SKID_DEPTH; e++) begin
      if (arrive_valid & skid_write[e]) begin
        skid_data[e] <= arrive_data;
        skid_last[e] <= arrive_last;
      end
    end
  end

  // pb register slice
  always_ff @(posedge clk) begin
    if (port_reset | reset) begin
      pb_tvalid <= 1'b0;
    end else if (out_load) begin
      pb_tvalid <= ~skid_empty | arrive_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load & ~skid_empty) begin
      pb_tdata <= skid_head_data;
    end else if (out_load & arrive_valid) begin
      pb_tdata <= arrive_data;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset | reset) begin
      pb_tlast <= 1'b0;
    end else if (out_load & ~skid_empty) begin
      pb_tlast <= skid_head_last;
    end else if (out_load & arrive_valid) begin
      pb_tlast <= arrive_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pb_sent      <= 1'b0;
      pb_last_sent <= 1'b0;
    end else begin
      pb_sent      <= pb_tvalid & pb_tready;
      pb_last_sent <= pb_tvalid & pb_tready & pb_tlast;
    end
  end

  // --------------------------------------------------------------------------
  //  Completion flow control
  // --------------------------------------------------------------------------

  // A queue must take the beat in the input register, the beat accepted at
  // this edge and the one accepted at the next, before any pop is seen.
  logic [PORTS-1:0] queue_room;
  logic [3:0]       queue_need;

  always_comb begin
    queue_need = '0;
    for (int p = 0; p < PORTS; p++) begin
      queue_room[p] = 1'b1;
      for (int j = 0; j < BANKS; j++) begin
        queue_need = {1'b0, queue_count[p][j]} + {3'd0, queue_fill[p][j]} + {3'd0, cpl_ready[p]} + 4'd1;
        if (queue_need > {1'b0, DEPTH}) begin
          queue_room[p] = 1'b0;
        end
      end
    end
  end

  // The credit check, input valid and busy use a copy of the ready
  // register, so that the port flop drives its pin alone. Ready falls at
  // the edge where playback ends, together with busy.
  logic ready_open;

  assign ready_open = active & ~finish;

  always_ff @(posedge clk) begin
    if (port_reset | reset) begin
      cpl_tready <= '0;
      cpl_ready  <= '0;
    end else begin
      cpl_tready <= ready_open ? queue_room : '0;
      cpl_ready  <= ready_open ? queue_room : '0;
    end
  end

  // --------------------------------------------------------------------------
  //  Status
  // --------------------------------------------------------------------------

  // With the enable low the branch clock runs on busy alone, so busy also
  // covers a ready still high and a beat taken at the edge where it falls.
  logic tags_complete;

  assign tags_complete  = &(~live | tag_full);
  assign last_unit_sent = pb_last_sent & (units_left == 32'd1);
  assign drained        = stopping & ~rdq_valid & ~rdq_taken & ~head_started & tags_complete & queues_empty
                        & ~|bank_enable & ~|read_valid & skid_empty & ~pb_tvalid & ~pb_sent;
  assign pb_busy        = active | rdq_valid | (~pb_enable & (|cpl_ready | |in_valid));

  always_ff @(posedge clk) begin
    if (reset) begin
      units_left <= 32'd0;
      pb_units   <= 32'd0;
      pb_done    <= 1'b0;
    end else if (start) begin
      units_left <= pb_count;
      pb_units   <= 32'd0;
      pb_done    <= (pb_count == 32'd0);
    end else if (active & pb_last_sent) begin
      units_left <= units_left - 32'd1;
      pb_units   <= pb_units + 32'd1;
      pb_done    <= last_unit_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_stray <= 32'd0;
    end else begin
      cpl_stray <= cpl_stray + {31'd0, in_stray[0]} + {31'd0, in_stray[1]};
    end
  end

  // --------------------------------------------------------------------------
  //  Assertions
  // --------------------------------------------------------------------------

  // Checks stay off until the reset is a known 0, so that a four-state run
  // from power-up does not trip on flops that are still unknown.

  for (genvar p = 0; p < PORTS; p++) begin : g_port_check
    for (genvar j = 0; j < BANKS; j++) begin : g_bank_check
      a_queue_room : assert property (@(posedge clk) disable iff (reset !== 1'b0)
        queue_fill[p][j] |-> (queue_count[p][j] < DEPTH));
    end
  end

  for (genvar j = 0; j < BANKS; j++) begin : g_access_check
    a_one_access : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(bank_claim[j] && bank_commit[j]));
  end

  a_skid_room : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    skid_push |-> (skid_count < 3'(SKID_DEPTH)));

  a_credit_range : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    credit <= CREDITS);

  a_release_busy : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    release_fire |-> active);

endmodule
