// ============================================================================
//  rse_tb.sv                       Top-level self-checking testbench
// ============================================================================

module rse_tb;

  import rse_model::*;
  import rse_tb_pkg::*;

  // ==========================================================================
  //  Clocks and resets
  // ==========================================================================

  logic            core_clk   = 1'b0;
  logic            apb_clk    = 1'b0;
  logic            core_rst_n = 1'b0;
  logic            apb_rst_n  = 1'b0;

  real             period_ns    = 0.7407;
  int unsigned     high_ps;
  int unsigned     low_ps;
  longint unsigned core_edges   = 0;
  longint unsigned apb_edges    = 0;
  longint unsigned core_edge_ps = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(low_ps * 1ps);
      core_clk = 1'b1;
      #(high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  // The APB clock starts off the core grid, so the two never line up
  initial begin
    #(3217ps);
    forever begin
      apb_clk = 1'b1;
      #(5000ps);
      apb_clk = 1'b0;
      #(5000ps);
    end
  end

  always @(posedge core_clk) begin
    core_edges++;
    core_edge_ps = longint'($realtime / 1ps);
  end

  always @(posedge apb_clk) begin
    apb_edges++;
  end

  // ==========================================================================
  //  Design and its partners
  // ==========================================================================

  logic [255:0] ing_tdata;
  logic         ing_tvalid;
  logic         ing_tlast;
  logic         ing_tready;
  logic [255:0] egr0_tdata;
  logic         egr0_tvalid;
  logic         egr0_tlast;
  logic [3:0]   egr0_tdest;
  logic [31:0]  egr0_tuser;
  logic         egr0_tready;
  logic [255:0] egr1_tdata;
  logic         egr1_tvalid;
  logic         egr1_tlast;
  logic [3:0]   egr1_tdest;
  logic [31:0]  egr1_tuser;
  logic         egr1_tready;
  logic [255:0] cpl0_tdata;
  logic         cpl0_tvalid;
  logic         cpl0_tlast;
  logic [3:0]   cpl0_tid;
  logic         cpl0_tready;
  logic [255:0] cpl1_tdata;
  logic         cpl1_tvalid;
  logic         cpl1_tlast;
  logic [3:0]   cpl1_tid;
  logic         cpl1_tready;
  logic         rdq_valid;
  logic [3:0]   rdq_drive;
  logic [31:0]  rdq_unit;
  logic [3:0]   rdq_tag;
  logic         rdq_ready;
  logic [255:0] pb_tdata;
  logic         pb_tvalid;
  logic         pb_tlast;
  logic         pb_tready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  rse dut (.*);

  rse_tb_apb apb (
    .clk     (apb_clk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  rse_tb_ingest ingest (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .edges  (core_edges),
    .tdata  (ing_tdata),
    .tvalid (ing_tvalid),
    .tlast  (ing_tlast),
    .tready (ing_tready)
  );

  rse_tb_egress #(.PORT(0)) egress0 (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .edges  (core_edges),
    .tdata  (egr0_tdata),
    .tvalid (egr0_tvalid),
    .tlast  (egr0_tlast),
    .tdest  (egr0_tdest),
    .tuser  (egr0_tuser),
    .tready (egr0_tready)
  );

  rse_tb_egress #(.PORT(1)) egress1 (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .edges  (core_edges),
    .tdata  (egr1_tdata),
    .tvalid (egr1_tvalid),
    .tlast  (egr1_tlast),
    .tdest  (egr1_tdest),
    .tuser  (egr1_tuser),
    .tready (egr1_tready)
  );

  rse_tb_reader reader (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .edges       (core_edges),
    .rdq_valid   (rdq_valid),
    .rdq_drive   (rdq_drive),
    .rdq_unit    (rdq_unit),
    .rdq_tag     (rdq_tag),
    .rdq_ready   (rdq_ready),
    .cpl0_tdata  (cpl0_tdata),
    .cpl0_tvalid (cpl0_tvalid),
    .cpl0_tlast  (cpl0_tlast),
    .cpl0_tid    (cpl0_tid),
    .cpl0_tready (cpl0_tready),
    .cpl1_tdata  (cpl1_tdata),
    .cpl1_tvalid (cpl1_tvalid),
    .cpl1_tlast  (cpl1_tlast),
    .cpl1_tid    (cpl1_tid),
    .cpl1_tready (cpl1_tready)
  );

  rse_tb_playback playback (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .edges  (core_edges),
    .tdata  (pb_tdata),
    .tvalid (pb_tvalid),
    .tlast  (pb_tlast),
    .tready (pb_tready)
  );

  // ==========================================================================
  //  Protocol checks
  // ==========================================================================

  bit              checks_on = 1;
  bit              core_quiet = 0;       // engine stopped, every handshake low
  string           quiet_label = "the stop after a core reset";
  bit              rdq_quiet  = 0;       // playback stopped, no request may follow
  longint unsigned core_reset_edge = 1;
  longint unsigned apb_reset_edge  = 1;

  wire stream_checks = checks_on && core_rst_n;

  rse_tb_hold #(.NAME("egr0"), .WIDTH(293)) hold_egr0 (
    .clk     (core_clk),
    .enable  (stream_checks),
    .edges   (core_edges),
    .valid   (egr0_tvalid),
    .ready   (egr0_tready),
    .payload ({egr0_tdata, egr0_tlast, egr0_tdest, egr0_tuser})
  );

  rse_tb_hold #(.NAME("egr1"), .WIDTH(293)) hold_egr1 (
    .clk     (core_clk),
    .enable  (stream_checks),
    .edges   (core_edges),
    .valid   (egr1_tvalid),
    .ready   (egr1_tready),
    .payload ({egr1_tdata, egr1_tlast, egr1_tdest, egr1_tuser})
  );

  rse_tb_hold #(.NAME("rdq"), .WIDTH(40)) hold_rdq (
    .clk     (core_clk),
    .enable  (stream_checks),
    .edges   (core_edges),
    .valid   (rdq_valid),
    .ready   (rdq_ready),
    .payload ({rdq_drive, rdq_unit, rdq_tag})
  );

  rse_tb_hold #(.NAME("pb"), .WIDTH(257)) hold_pb (
    .clk     (core_clk),
    .enable  (stream_checks),
    .edges   (core_edges),
    .valid   (pb_tvalid),
    .ready   (pb_tready),
    .payload ({pb_tdata, pb_tlast})
  );

  // Resets are driven just after a rising edge, so the next edge is the
  // first one that sees them
  always @(negedge core_rst_n) begin
    core_reset_edge = core_edges + 1;
  end

  always @(negedge apb_rst_n) begin
    apb_reset_edge = apb_edges + 1;
  end

  // Handshake outputs are cleared at the first edge of the synchronized
  // reset, two edges after the pin, and stay clear while the engine is stopped
  always @(negedge core_clk) begin
    longint unsigned upcoming;
    logic [6:0]      handshakes;

    #(10ps);
    upcoming   = core_edges + 1;
    handshakes = {ing_tready, cpl0_tready, cpl1_tready, rdq_valid, egr0_tvalid, egr1_tvalid, pb_tvalid};
    if (checks_on && (core_rst_n !== 1'b1 || core_quiet) && upcoming >= core_reset_edge + 3) begin
      if (handshakes !== 7'b0) begin
        fail($sformatf("handshake outputs %b (ing_tready cpl0 cpl1 rdq egr0 egr1 pb) before edge %0d, %0d edges into %s",
                       handshakes, upcoming, upcoming - core_reset_edge,
                       core_rst_n ? quiet_label : "core reset"));
      end
    end else if (checks_on && core_rst_n === 1'b1 && $isunknown(handshakes)) begin
      fail($sformatf("handshake outputs unknown (%b) before edge %0d", handshakes, upcoming));
    end
    if (checks_on && rdq_quiet && rdq_valid !== 1'b0) begin
      fail($sformatf("rdq_valid before edge %0d after playback was stopped", upcoming));
    end
  end

  always @(negedge apb_clk) begin
    #(10ps);
    if (checks_on && apb_rst_n !== 1'b1 && apb_edges + 1 >= apb_reset_edge + 3 && apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready is %b %0d edges into APB reset", apb_pready,
                     apb_edges + 1 - apb_reset_edge));
    end
  end

  // Access edge of every CTRL write, as the count of core edges up to it
  longint unsigned ctrl_writes      = 0;
  longint unsigned ctrl_write_edges = 0;

  always @(posedge apb_clk) begin
    if (apb_psel && apb_penable && apb_pwrite && apb_pready === 1'b1
        && apb_paddr[11:2] == CTRL_OFFSET[11:2]) begin
      ctrl_writes++;
      ctrl_write_edges = core_edges;
    end
  end

  // ==========================================================================
  //  Run control
  // ==========================================================================

  string           test_name = "workload";
  int unsigned     seed      = 1;
  int unsigned     drives    = 0;
  logic [31:0]     ctrl_value = '0;
  rse_tb_random    random;
  longint unsigned watchdog_cycles = 150000;

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d check%s failed", failures, failures == 1 ? "" : "s");
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    wait (core_edges >= watchdog_cycles);
    fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, core_edges));
    finish_run();
  end

  initial begin : main
    rse_tb_random streams [5];

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    board  = new();
    random = new(seed);
    for (int i = 0; i < 5; i++) begin
      streams[i] = new(longint'(seed) * 16 + i + 1);
    end
    ingest.random   = streams[0];
    egress0.random  = streams[1];
    egress1.random  = streams[2];
    reader.random   = streams[3];
    playback.random = streams[4];
    $display("rse_tb: test %s, seed %0d, core_clk %0d ps", test_name, seed, high_ps + low_ps);

    case (test_name)
      "workload":     test_workload();
      "idle":         test_idle();
      "backpressure": test_backpressure();
      "record_end":   test_record_end();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "both_reset":   test_both_reset();
      "hol":          test_hol();
      "interleave":   test_interleave();
      "egress":       test_egress();
      "pb_stop":      test_pb_stop();
      "regs":         test_regs();
      default:        fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

  // ==========================================================================
  //  Waits
  // ==========================================================================

  task automatic wait_core(int unsigned cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_apb(int unsigned cycles);
    repeat (cycles) @(negedge apb_clk);
  endtask

  // A snapshot read after this is newer than anything before it
  task automatic settle();
    wait_apb(18);
  endtask

  task automatic wait_taken(longint unsigned count, string label);
    int unsigned cycles;

    cycles = 0;
    while (ingest.taken < count) begin
      @(negedge core_clk);
      if (++cycles > 40000) begin
        fail($sformatf("%s: ingest took %0d beats, %0d expected", label, ingest.taken, count));
        return;
      end
    end
  endtask

  task automatic wait_pb(longint unsigned count, string label);
    int unsigned cycles;

    cycles = 0;
    while (board.pb_beats < count) begin
      @(negedge core_clk);
      if (++cycles > 40000) begin
        fail($sformatf("%s: pb sent %0d beats, %0d expected", label, board.pb_beats, count));
        return;
      end
    end
  endtask

  task automatic wait_outstanding(int unsigned count, string label);
    int unsigned cycles;

    cycles = 0;
    while (reader.outstanding() < count) begin
      @(negedge core_clk);
      if (++cycles > 2000) begin
        fail($sformatf("%s: %0d read requests outstanding, %0d expected", label,
                       reader.outstanding(), count));
        return;
      end
    end
  endtask

  // Every tag below count has sent all the beats it was given
  task automatic wait_sent(int unsigned count, string label);
    int unsigned cycles;
    bit          complete;

    cycles = 0;
    do begin
      @(negedge core_clk);
      complete = 1;
      for (int tag = 0; tag < int'(count); tag++) begin
        complete &= (reader.sent[tag] == reader.limit[tag]);
      end
      if (++cycles > 2000) begin
        fail($sformatf("%s: completions of tags 0 to %0d not all taken", label, count - 1));
        return;
      end
    end while (!complete);
  endtask

  // ==========================================================================
  //  Register access
  // ==========================================================================

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    bit          error;
    bit          done;

    apb.access(1'b1, address, data, 1'b0, unused, error, done);
    if (done && error !== expect_error) begin
      fail($sformatf("APB write of 0x%08h to 0x%03h ended with pslverr %b, want %b",
                     data, address, error, expect_error));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    bit done;

    apb.access(1'b0, address, 32'h0, 1'b0, data, error, done);
    if (done && error !== expect_error) begin
      fail($sformatf("APB read of 0x%03h ended with pslverr %b, want %b", address, error, expect_error));
    end
  endtask

  task automatic expect_register(string name, logic [11:0] address, logic [31:0] want,
                                 logic [31:0] mask = '1);
    logic [31:0] value;

    apb_read(address, value);
    if ((value & mask) !== (want & mask)) begin
      fail($sformatf("%s reads 0x%08h, want 0x%08h (mask 0x%08h)", name, value, want, mask));
    end
  endtask

  // Register that may hold one of two values, returned as read
  task automatic expect_either(string name, logic [11:0] address, logic [31:0] first,
                               logic [31:0] second, output logic [31:0] value);
    apb_read(address, value);
    if (value !== first && value !== second) begin
      fail($sformatf("%s reads 0x%08h, want 0x%08h or 0x%08h", name, value, first, second));
    end
  endtask

  task automatic set_ctrl(logic [31:0] value);
    ctrl_value = value;
    apb_write(CTRL_OFFSET, value);
  endtask

  // Poll STATUS until the bits under mask read zero
  task automatic wait_status_clear(logic [31:0] mask, string label, output logic [31:0] status);
    int unsigned polls;

    settle();
    polls = 0;
    apb_read(STATUS_OFFSET, status);
    while ((status & mask) != 0) begin
      if (++polls > 400) begin
        fail($sformatf("%s: STATUS stays 0x%08h", label, status));
        return;
      end
      wait_apb(4);
      apb_read(STATUS_OFFSET, status);
    end
  endtask

  task automatic read_id();
    logic [31:0] value;

    apb_read(ID_OFFSET, value);
    if (value[31:8] !== 24'h5253_01) begin
      fail($sformatf("ID reads 0x%08h, want 0x525301nn", value));
    end
    drives = value[7:0];
    if (drives < 8 || drives > 16) begin
      fail($sformatf("ID gives %0d drives, outside 8 to 16", drives));
      drives = 16;
    end
    board.drives = drives;
  endtask

  // ==========================================================================
  //  Resets
  // ==========================================================================

  task automatic power_up(int unsigned core_cycles, int unsigned apb_cycles);
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    fork
      begin
        repeat (core_cycles) @(posedge core_clk);
        #(5ps);
        core_rst_n = 1'b1;
      end
      begin
        repeat (apb_cycles) @(posedge apb_clk);
        #(5ps);
        apb_rst_n = 1'b1;
      end
    join
    wait_core(4);
    ctrl_value     = '0;
    apb.wait_limit = 4;
  endtask

  // Low for exactly cycles rising edges, from just after a rising edge
  task automatic pulse_core_reset(int unsigned cycles);
    @(posedge core_clk);
    #(5ps);
    core_rst_n = 1'b0;
    board.clear_record();
    board.clear_playback();
    core_quiet = 1;
    repeat (cycles) @(posedge core_clk);
    #(5ps);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(int unsigned cycles);
    apb_rst_n  = 1'b0;
    ctrl_value = '0;
    repeat (cycles) @(posedge apb_clk);
    #(5ps);
    apb_rst_n = 1'b1;
    apb.abort();
  endtask

  // ==========================================================================
  //  Recording and playback steps
  // ==========================================================================

  task automatic record_start(logic [31:0] base);
    apb_write(REC_BASE_OFFSET, base);
    board.begin_recording(base);
    set_ctrl(ctrl_value | REC_EN);
  endtask

  task automatic record_stop();
    set_ctrl(ctrl_value & ~REC_EN);
  endtask

  // Wait for REC_BUSY to fall, then every unit must have reached its drive
  task automatic record_finish(string label);
    logic [31:0] status;

    wait_status_clear(REC_BUSY, label, status);
    board.end_recording();
    board.check_record_drained(label);
    expect_register({label, ": REC_UNITS"}, REC_UNITS_OFFSET, board.recording.units);
    expect_register({label, ": ING_PACKETS"}, ING_PACKETS_OFFSET, board.recording.packets);
  endtask

  task automatic playback_start(logic [31:0] base, int unsigned count);
    if ((ctrl_value & PB_EN) != 0) begin
      set_ctrl(ctrl_value & ~PB_EN);
    end
    apb_write(PB_BASE_OFFSET, base);
    apb_write(PB_COUNT_OFFSET, count);
    board.begin_playback(base, count);
    set_ctrl(ctrl_value | PB_EN);
  endtask

  // Playback of units that the drives hold already
  task automatic playback_preloaded(logic [31:0] base, int unsigned count);
    board.preload(random, base, count);
    playback_start(base, count);
  endtask

  task automatic playback_finish(string label, int unsigned units, bit done);
    logic [31:0] status;

    wait_status_clear(PB_BUSY, label, status);
    if (status[2] !== done) begin
      fail($sformatf("%s: PB_DONE is %b after playback, want %b", label, status[2], done));
    end
    if (board.pb_beats != longint'(units) * UNIT_BEATS) begin
      fail($sformatf("%s: pb sent %0d beats, want %0d units of 16", label, board.pb_beats, units));
    end
    if (reader.outstanding() != 0) begin
      fail($sformatf("%s: PB_BUSY fell with %0d requests still waiting for completions", label,
                     reader.outstanding()));
    end
    expect_register({label, ": PB_UNITS"}, PB_UNITS_OFFSET, units);
  endtask

  task automatic stream_defaults();
    ingest.budget          = 0;
    ingest.gap_percent     = 0;
    ingest.last_percent    = 10;
    ingest.last_always     = 0;
    egress0.ready_mode     = READY_ALWAYS;
    egress1.ready_mode     = READY_ALWAYS;
    playback.ready_mode    = READY_ALWAYS;
    reader.ready_mode      = READY_ALWAYS;
    reader.automatic_mode  = 1;
    reader.latency_low     = 4;
    reader.latency_high    = 40;
    reader.port_policy     = PORT_RANDOM;
    reader.interleave      = 2;
    reader.pick            = PICK_RANDOM;
    reader.gap_percent     = 0;
    reader.batch           = 0;
  endtask

  task automatic start_test(int unsigned core_cycles = 24, int unsigned apb_cycles = 10);
    stream_defaults();
    power_up(core_cycles, apb_cycles);
    read_id();
  endtask

  function automatic real gbps(longint unsigned beats, longint unsigned cycles);
    if (cycles == 0) begin
      return 0.0;
    end
    return FULL_RATE_GBPS * real'(beats) / real'(cycles);
  endfunction

  // ==========================================================================
  //  Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  //  Full load
  // --------------------------------------------------------------------------

  task automatic test_workload();
    longint unsigned first_beats;
    longint unsigned target;
    int unsigned     first_units;
    longint unsigned record_beats [2];
    longint unsigned record_edge  [2];
    longint unsigned start_taken;
    longint unsigned total_beats;
    real             record_rate;
    real             playback_rate;

    start_test();

    // Beyond one turn of the parity rotation and of the accumulator lines
    first_beats = longint'(UNIT_BEATS) * (drives - 1) * (drives + 1) + 40;
    target = ingest.offer(first_beats);
    record_start(32'h0001_0000);
    wait_taken(target, "first recording");
    record_stop();
    record_finish("first recording");
    first_units = board.recording.units;

    // Second recording while the first plays back
    ingest.budget = -1;
    start_taken   = ingest.taken;
    total_beats   = longint'(first_units) * UNIT_BEATS;
    apb_write(REC_BASE_OFFSET, 32'h0002_0000);
    apb_write(PB_BASE_OFFSET, 32'h0001_0000);
    apb_write(PB_COUNT_OFFSET, first_units);
    board.begin_recording(32'h0002_0000);
    board.begin_playback(32'h0001_0000, first_units);
    set_ctrl(REC_EN | PB_EN);

    wait_taken(start_taken + 256, "second recording");
    record_beats[0] = ingest.taken;
    record_edge[0]  = ingest.last_edge;
    wait_pb(total_beats - 64, "playback");
    record_beats[1] = ingest.taken;
    record_edge[1]  = ingest.last_edge;
    playback_finish("playback", first_units, 1);
    record_stop();
    record_finish("second recording");

    record_rate   = gbps(record_beats[1] - record_beats[0], record_edge[1] - record_edge[0]);
    playback_rate = FULL_RATE_GBPS * board.pb_rate(64, total_beats - 64);
    $display("FIGURE record_gbps %.1f", record_rate);
    $display("FIGURE playback_gbps %.1f", playback_rate);
    if (record_beats[1] - record_beats[0] != record_edge[1] - record_edge[0]) begin
      fail($sformatf("record took %0d beats in %0d cycles, below one a cycle",
                     record_beats[1] - record_beats[0], record_edge[1] - record_edge[0]));
    end
    if (!board.pb_continuous(64, total_beats - 64)) begin
      fail($sformatf("playback ran at %.1f Gb/s, below one beat a cycle", playback_rate));
    end
    if (board.latency_samples == 0) begin
      fail("no head-of-line completion beat was seen, so the latency is unmeasured");
    end else begin
      $display("FIGURE hol_latency_cycles %0d", board.latency_worst);
    end
  endtask

  // --------------------------------------------------------------------------
  //  Idle with the register port running
  // --------------------------------------------------------------------------

  task automatic test_idle();
    logic [31:0]     status;
    int unsigned     units;
    longint unsigned target;

    start_test();

    // A short recording and its playback first, so the gates close after use
    target = ingest.offer(2 * UNIT_BEATS * (drives - 1) + 5);
    record_start(32'h0000_0100);
    wait_taken(target, "recording");
    record_stop();
    record_finish("recording");
    units = board.recording.units;
    playback_start(32'h0000_0100, units);
    playback_finish("playback", units, 1);
    set_ctrl('0);
    wait_status_clear(REC_BUSY | PB_BUSY, "idle", status);

    core_quiet      = 1;
    quiet_label     = "idle";
    core_reset_edge = core_edges;
    $display("FIGURE idle_start_ns %.1f", $realtime / 1ns);
    for (int round = 0; round < 40; round++) begin
      expect_register("ID", ID_OFFSET, id_value(drives));
      expect_register("CTRL", CTRL_OFFSET, 32'h0);
      expect_register("STATUS", STATUS_OFFSET, PB_DONE);
      expect_register("REC_BASE", REC_BASE_OFFSET, 32'h0000_0100);
      expect_register("REC_UNITS", REC_UNITS_OFFSET, units);
      expect_register("PB_UNITS", PB_UNITS_OFFSET, units);
      expect_register("CPL_STRAY", CPL_STRAY_OFFSET, 32'h0);
    end
    $display("FIGURE idle_end_ns %.1f", $realtime / 1ns);
    core_quiet = 0;
  endtask

  // --------------------------------------------------------------------------
  //  Ready toggling and valid gaps on every stream
  // --------------------------------------------------------------------------

  task automatic backpressure_round(string label, ready_mode_t mode, int unsigned percent,
                                    logic [31:0] record_base, logic [31:0] play_base);
    longint unsigned target;
    int unsigned     units;

    egress0.ready_mode     = mode;
    egress1.ready_mode     = mode;
    reader.ready_mode      = mode;
    playback.ready_mode    = mode;
    egress0.ready_percent  = percent;
    egress1.ready_percent  = 100 - percent / 2;
    reader.ready_percent   = percent;
    playback.ready_percent = percent;
    ingest.gap_percent     = 25;
    reader.gap_percent     = 25;
    reader.interleave      = 3;
    reader.latency_low     = 1;
    reader.latency_high    = 30;

    units = 60;
    board.preload(random, play_base, units);
    target = ingest.offer(longint'(UNIT_BEATS) * (drives - 1) * 3 + random.below(200));
    apb_write(REC_BASE_OFFSET, record_base);
    apb_write(PB_BASE_OFFSET, play_base);
    apb_write(PB_COUNT_OFFSET, units);
    board.begin_recording(record_base);
    board.begin_playback(play_base, units);
    set_ctrl(REC_EN | PB_EN);
    wait_taken(target, label);
    record_stop();
    record_finish({label, " recording"});
    playback_finish({label, " playback"}, units, 1);
    set_ctrl('0);
  endtask

  task automatic test_backpressure();
    start_test();
    backpressure_round("toggle", READY_TOGGLE, 50, 32'h0000_1000, 32'h0010_0000);
    backpressure_round("random", READY_RANDOM, 50, 32'h0000_2000, 32'h0020_0000);
    backpressure_round("burst", READY_BURST, 60, 32'h0000_3000, 32'h0030_0000);
    backpressure_round("sparse", READY_RANDOM, 15, 32'h0000_4000, 32'h0040_0000);
  endtask

  // --------------------------------------------------------------------------
  //  Record stop at every kind of boundary
  // --------------------------------------------------------------------------

  // With tail set, both egress ports are held while that many beats of the
  // recording are still to be sent, and REC_BUSY must stay 1
  task automatic record_exact(string label, logic [31:0] base, longint unsigned beats,
                              int unsigned last_percent, bit last_always, int unsigned tail = 0);
    longint unsigned target;
    longint unsigned sent;
    longint unsigned total;
    logic [31:0]     status;
    ready_mode_t     modes [2];

    target              = ingest.offer(beats);
    ingest.last_percent = last_percent;
    ingest.last_always  = last_always;
    ingest.gap_percent  = random.below(30);
    sent                = egress0.beats + egress1.beats;
    record_start(base);
    wait_taken(target, label);
    modes[0] = egress0.ready_mode;
    modes[1] = egress1.ready_mode;
    if (tail != 0) begin
      egress0.ready_mode = READY_NEVER;
      egress1.ready_mode = READY_NEVER;
    end
    wait_core(random.below(40));
    record_stop();

    if (tail != 0) begin
      wait_core(20);
      board.end_recording();
      total = sent + board.recording.history.size() * UNIT_BEATS;
      egress0.ready_mode = modes[0];
      egress1.ready_mode = modes[1];
      while (egress0.beats + egress1.beats + tail < total) begin
        @(negedge core_clk);
      end
      egress0.ready_mode = READY_NEVER;
      egress1.ready_mode = READY_NEVER;
      settle();
      apb_read(STATUS_OFFSET, status);
      if ((status & REC_BUSY) == 0) begin
        fail($sformatf("%s: REC_BUSY is 0 with %0d beats still to leave on egress", label,
                       total - egress0.beats - egress1.beats));
      end
      egress0.ready_mode = modes[0];
      egress1.ready_mode = modes[1];
    end
    record_finish(label);
    if (board.recording.beats != beats) begin
      fail($sformatf("%s: %0d beats recorded, %0d sent", label, board.recording.beats, beats));
    end
  endtask

  task automatic test_record_end();
    int unsigned     stripe;
    longint unsigned stop_edge;
    longint unsigned taken_before;
    longint unsigned target;

    start_test();
    egress0.ready_mode    = READY_RANDOM;
    egress0.ready_percent = 80;
    stripe = UNIT_BEATS * (drives - 1);

    record_exact("empty", 32'h0000_0010, 0, 10, 0);
    record_exact("one beat", 32'h0000_0020, 1, 0, 0);
    record_exact("one beat short of a unit", 32'h0000_0030, UNIT_BEATS - 1, 10, 0);
    record_exact("one unit", 32'h0000_0040, UNIT_BEATS, 0, 1);
    record_exact("one unit and a beat", 32'h0000_0050, UNIT_BEATS + 1, 50, 0);
    record_exact("one beat short of a stripe", 32'h0000_0060, stripe - 1, 10, 0);
    record_exact("one stripe", 32'h0000_0070, stripe, 10, 0);
    record_exact("one stripe and a beat", 32'h0000_0080, stripe + 1, 0, 1);
    record_exact("units inside a stripe", 32'h0000_0090, 2 * stripe + 3 * UNIT_BEATS, 10, 0);
    record_exact("wrapping unit index", 32'hFFFF_FFFE, 3 * stripe + 7, 30, 0);
    record_exact("random length", 32'h0000_00A0, random.below(3 * stripe), 10, 0);
    record_exact("egress held with 3 beats left", 32'h0000_00B0, stripe + 40, 10, 0, 3);
    record_exact("egress held with 6 beats left", 32'h0000_00C0, 2 * stripe, 10, 0, 6);
    record_exact("egress held with 12 beats left", 32'h0000_00D0, 2 * UNIT_BEATS, 10, 0, 12);

    // Stop while beats are still offered. The held beat opens the next recording.
    ingest.budget       = -1;
    ingest.gap_percent  = 0;
    ingest.last_percent = 10;
    record_start(32'h0000_0200);
    wait_core(200 + random.below(400));
    record_stop();
    stop_edge = core_edges;
    wait_core(20);
    if (ingest.last_edge > stop_edge + 8) begin
      fail($sformatf("ingest took a beat at edge %0d, %0d cycles after the stop was written",
                     ingest.last_edge, ingest.last_edge - stop_edge));
    end
    ingest.budget = 0;
    taken_before = ingest.taken;
    record_finish("stop with beats offered");
    if (ingest.taken != taken_before) begin
      fail("ingest took beats after the stop");
    end

    // Restart while the last recording still drains
    target = ingest.offer(5 * UNIT_BEATS + 3);
    record_start(32'h0000_0300);
    wait_taken(target, "restart");
    egress0.ready_mode = READY_NEVER;
    egress1.ready_mode = READY_NEVER;
    record_stop();
    target = ingest.offer(2 * stripe + 9);
    record_start(32'h0000_0400);
    wait_core(100);
    egress0.ready_mode = READY_RANDOM;
    egress1.ready_mode = READY_ALWAYS;
    wait_taken(target, "restarted recording");
    record_stop();
    record_finish("restarted recording");
  endtask

  // --------------------------------------------------------------------------
  //  Core reset in mid-traffic
  // --------------------------------------------------------------------------

  task automatic core_reset_check(string label, logic [31:0] record_base, logic [31:0] play_base,
                                  int unsigned count);
    longint unsigned taken;

    // Registers keep their values. The access starts in the first APB cycle.
    taken = ingest.taken;
    expect_register({label, ": REC_BASE"}, REC_BASE_OFFSET, record_base);
    expect_register({label, ": CTRL"}, CTRL_OFFSET, ctrl_value);
    expect_register({label, ": PB_BASE"}, PB_BASE_OFFSET, play_base);
    expect_register({label, ": PB_COUNT"}, PB_COUNT_OFFSET, count);
    settle();
    expect_register({label, ": STATUS"}, STATUS_OFFSET, 32'h0);
    expect_register({label, ": REC_UNITS"}, REC_UNITS_OFFSET, 32'h0);
    expect_register({label, ": ING_PACKETS"}, ING_PACKETS_OFFSET, 32'h0);
    expect_register({label, ": PB_UNITS"}, PB_UNITS_OFFSET, 32'h0);
    expect_register({label, ": CPL_STRAY"}, CPL_STRAY_OFFSET, 32'h0);
    if (ingest.taken != taken) begin
      fail($sformatf("%s: ingest took a beat after the core reset", label));
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] record_base;
    logic [31:0] play_base;
    int unsigned     cycles;
    int unsigned     strays;
    longint unsigned target;

    start_test();
    play_base = 32'h0004_0000;
    board.preload(random, play_base, 64);

    for (int round = 0; round < 3; round++) begin
      string label;

      label       = $sformatf("core reset %0d", round);
      record_base = 32'h0000_1000 * (round + 1);

      // Traffic: recording with both egress ports busy, 16 tags held
      egress0.ready_mode    = READY_RANDOM;
      egress1.ready_mode    = READY_RANDOM;
      egress0.ready_percent = 60;
      egress1.ready_percent = 60;
      ingest.budget         = -1;
      reader.automatic_mode = (round == 2);
      apb_write(REC_BASE_OFFSET, record_base);
      apb_write(PB_BASE_OFFSET, play_base);
      apb_write(PB_COUNT_OFFSET, 40);
      board.begin_recording(record_base);
      board.begin_playback(play_base, 40);
      core_quiet = 0;
      set_ctrl(REC_EN | PB_EN);

      if (round < 2) begin
        wait_outstanding(16, label);
        cycles = 0;
        while (!(board.port_open[0] && board.port_open[1])) begin
          @(negedge core_clk);
          if (++cycles > 4000) begin
            fail($sformatf("%s: the two egress ports were never mid-unit together", label));
            break;
          end
        end
      end else begin
        wait_core(300 + random.below(300));
      end

      // Minimum pulse, then an APB access in its first cycle after
      pulse_core_reset(16);
      apb.wait_limit = 4;
      core_reset_check(label, record_base, play_base, 40);

      // Restart: write the enables from 0 to 1
      set_ctrl('0);
      target = ingest.offer(700);
      egress0.ready_mode    = READY_ALWAYS;
      reader.automatic_mode = 1;
      apb_write(REC_BASE_OFFSET, record_base + 32'h100);
      apb_write(PB_COUNT_OFFSET, 6);
      board.begin_recording(record_base + 32'h100);
      board.begin_playback(play_base, 6);
      strays = 3 + round;
      for (int i = 0; i < strays; i++) begin
        reader.add_stray(8 + i, i % 2);
      end
      core_quiet = 0;
      set_ctrl(REC_EN | PB_EN);
      playback_finish({label, ": playback after"}, 6, 1);
      if (reader.strays_taken != strays) begin
        fail($sformatf("%s: %0d of %0d stray beats accepted", label, reader.strays_taken, strays));
      end
      expect_register({label, ": CPL_STRAY"}, CPL_STRAY_OFFSET, 32'(reader.strays_taken));
      wait_taken(target, {label, ": recording after"});
      record_stop();
      record_finish({label, ": recording after"});
      set_ctrl('0);
      reader.strays_taken = 0;
    end

    // Enables written around the release, and starts held at the reset
    stream_defaults();
    release_scan(REC_EN);
    release_scan(PB_EN);
    held_record_start(32'h000C_8000);
    held_playback_start(32'h000D_8000);
  endtask

  // --------------------------------------------------------------------------
  //  Enable written around the release of a core reset
  // --------------------------------------------------------------------------

  function automatic string release_place(int position);
    if (position == 0) begin
      return "in the cycle of the release";
    end else if (position == -1) begin
      return "1 cycle before the release";
    end else if (position == 1) begin
      return "1 cycle after the release";
    end else if (position < 0) begin
      return $sformatf("%0d cycles before the release", -position);
    end
    return $sformatf("%0d cycles after the release", position);
  endfunction

  // A 0-to-1 write of one enable at each core cycle from 6 before to 16 after
  // the release of a 24-cycle core reset, with CTRL at 0 before the write
  task automatic release_scan(logic [31:0] enable);
    for (int position = -6; position <= 16; position++) begin
      start_across_release(enable, position);
    end
  endtask

  // The position counts core edges from the last one before the release to
  // the last one before the access edge of the CTRL write. The access edge
  // is fixed four APB edges ahead, and the reset is placed back from it.
  task automatic start_across_release(logic [31:0] enable, int position);
    string           label;
    string           handshake;
    logic [31:0]     base;
    longint          period;
    longint          access_ps;
    longint          write_edge;
    longint          release_edge;
    longint          first_edge;
    longint          bound_edge;
    longint unsigned writes;
    longint unsigned target;
    int unsigned     latency;
    int unsigned     cycles;
    bit              started;
    read_request_t   want;

    // The start acts within four edges of the later of the release and the
    // write. ing_tready takes a beat at the next edge, and rdq, whose request
    // register loads one edge after the start, presents one edge later.
    if (enable == REC_EN) begin
      label     = {"REC_EN written ", release_place(position)};
      handshake = "ing_tready";
      latency   = 5;
      base      = 32'h000C_0000 + 32'h100 * (position + 6);
      apb_write(REC_BASE_OFFSET, base);
    end else begin
      label     = {"PB_EN written ", release_place(position)};
      handshake = "rdq_valid";
      latency   = 6;
      base      = 32'h000D_0000 + 32'h10 * (position + 6);
      board.preload(random, base, 4);
      apb_write(PB_BASE_OFFSET, base);
      apb_write(PB_COUNT_OFFSET, 4);
    end

    // An access edge that falls on a core edge is skipped
    period = high_ps + low_ps;
    do begin
      @(posedge apb_clk);
      access_ps = longint'($realtime / 1ps) + 40_000;
    end while ((access_ps - longint'(core_edge_ps)) % period == 0);
    write_edge   = longint'(core_edges) + (access_ps - longint'(core_edge_ps)) / period;
    release_edge = write_edge - position;
    writes       = ctrl_writes;
    started      = 0;
    first_edge   = 0;

    fork
      begin
        repeat (2) @(posedge apb_clk);
        set_ctrl(enable);
      end

      begin
        while (longint'(core_edges) < release_edge - 25) begin
          @(negedge core_clk);
        end
        pulse_core_reset(24);
        if (enable == REC_EN) begin
          board.begin_recording(base);
          target = ingest.offer(3 * UNIT_BEATS + 5);
        end else begin
          board.begin_playback(base, 4);
        end
      end

      // Every handshake stays 0 until the write is done and the third edge
      // after the release has passed
      begin
        wait (ctrl_writes != writes && longint'(core_edges) >= release_edge + 3);
        core_quiet = 0;
        cycles     = 0;
        while (!started && cycles < 200) begin
          @(negedge core_clk);
          cycles++;
          started = (enable == REC_EN) ? (ing_tready === 1'b1) : (rdq_valid === 1'b1);
        end
        first_edge = longint'(core_edges) + 1;
        if (started && enable == PB_EN) begin
          want = board.playback.request(0);
          if (rdq_drive != want.drive || rdq_unit != want.index || rdq_tag != want.tag) begin
            fail($sformatf("%s: first request is drive %0d unit 0x%08h tag %0d, want drive %0d unit 0x%08h tag %0d",
                           label, rdq_drive, rdq_unit, rdq_tag, want.drive, want.index, want.tag));
          end
        end
      end
    join

    write_edge = longint'(ctrl_write_edges);
    if (write_edge - release_edge != position) begin
      fail($sformatf("%s: the write landed %0d cycles from the release", label, write_edge - release_edge));
    end
    bound_edge = ((write_edge > release_edge) ? write_edge : release_edge) + latency;

    if (!started) begin
      fail($sformatf("%s: %s still 0 at edge R+%0d, due by R+%0d", label, handshake,
                     first_edge - release_edge, bound_edge - release_edge));
      set_ctrl('0);
      ingest.budget = 0;
      return;
    end
    $display("%s: first %s transfer at edge R+%0d, bound R+%0d", label, handshake,
             first_edge - release_edge, bound_edge - release_edge);
    if (first_edge > bound_edge) begin
      fail($sformatf("%s: first %s transfer at edge R+%0d, later than R+%0d", label, handshake,
                     first_edge - release_edge, bound_edge - release_edge));
    end

    // The function then runs to its end as usual
    if (enable == REC_EN) begin
      wait_taken(target, label);
      record_stop();
      record_finish(label);
    end else begin
      playback_finish(label, 4, 1);
      set_ctrl('0);
    end
  endtask

  // --------------------------------------------------------------------------
  //  Start held behind a drain when a core reset comes
  // --------------------------------------------------------------------------

  // The enable stays 1 in CTRL across the reset. For 400 cycles after the
  // release no handshake may rise and STATUS reads 0, and a later write of
  // 0 and then 1 starts normally.
  task automatic held_stop_window(string label, logic [31:0] enable, longint unsigned release_edge);
    settle();
    expect_register({label, ": STATUS after the reset"}, STATUS_OFFSET, 32'h0);
    expect_register({label, ": CTRL after the reset"}, CTRL_OFFSET, enable);
    while (core_edges < release_edge + 400) begin
      @(negedge core_clk);
    end
    expect_register({label, ": STATUS 400 cycles after the reset"}, STATUS_OFFSET, 32'h0);
  endtask

  task automatic held_record_start(logic [31:0] base);
    string           label;
    logic [31:0]     status;
    longint unsigned target;
    longint unsigned taken;
    longint unsigned release_edge;

    label = "record start held at the core reset";

    // A recording that cannot leave egress, stopped and enabled again
    egress0.ready_mode = READY_NEVER;
    egress1.ready_mode = READY_NEVER;
    target = ingest.offer(2 * UNIT_BEATS + 5);
    record_start(base);
    wait_taken(target, label);
    record_stop();
    wait_core(20);
    taken = ingest.taken;
    void'(ingest.offer(UNIT_BEATS));
    set_ctrl(REC_EN);
    wait_core(40);
    settle();
    apb_read(STATUS_OFFSET, status);
    if ((status & (REC_BUSY | PB_BUSY)) !== REC_BUSY || ingest.taken != taken) begin
      fail($sformatf("%s: STATUS 0x%08h and %0d beats taken, where the start should wait for the drain",
                     label, status, ingest.taken - taken));
    end

    // Reset with the start still held and beats offered after it
    pulse_core_reset(24);
    release_edge       = core_edges;
    egress0.ready_mode = READY_ALWAYS;
    egress1.ready_mode = READY_ALWAYS;
    taken              = ingest.taken;
    held_stop_window(label, REC_EN, release_edge);
    if (ingest.taken != taken) begin
      fail($sformatf("%s: ingest took %0d beats with REC_EN left at 1", label, ingest.taken - taken));
    end

    // Written 0 and then 1
    set_ctrl('0);
    core_quiet = 0;
    target = ingest.offer(2 * UNIT_BEATS * (drives - 1) + 9);
    record_start(base + 32'h100);
    wait_taken(target, {label, ", restarted"});
    record_stop();
    record_finish({label, ", restarted"});
  endtask

  task automatic held_playback_start(logic [31:0] base);
    string           label;
    logic [31:0]     status;
    longint unsigned taken;
    longint unsigned release_edge;

    label = "playback start held at the core reset";

    // Eight tags that never complete, stopped and enabled again
    reader.automatic_mode = 0;
    playback_preloaded(base, 8);
    wait_outstanding(8, label);
    set_ctrl(ctrl_value & ~PB_EN);
    wait_core(20);
    rdq_quiet = 1;
    set_ctrl(ctrl_value | PB_EN);
    wait_core(40);
    settle();
    apb_read(STATUS_OFFSET, status);
    if ((status & (REC_BUSY | PB_BUSY)) !== PB_BUSY) begin
      fail($sformatf("%s: STATUS 0x%08h, where the start should wait for the drain", label, status));
    end

    // Reset with the start still held
    pulse_core_reset(24);
    release_edge          = core_edges;
    reader.automatic_mode = 1;
    taken                 = reader.taken;
    held_stop_window(label, PB_EN, release_edge);
    if (reader.taken != taken) begin
      fail($sformatf("%s: %0d requests taken with PB_EN left at 1", label, reader.taken - taken));
    end

    // Written 0 and then 1
    set_ctrl('0);
    rdq_quiet  = 0;
    core_quiet = 0;
    playback_preloaded(base + 32'h10, 4);
    playback_finish({label, ", restarted"}, 4, 1);
    set_ctrl('0);
  endtask

  // --------------------------------------------------------------------------
  //  APB reset in each phase of a transfer and of the crossings
  // --------------------------------------------------------------------------

  task automatic test_apb_reset();
    logic [31:0] play_base;
    logic [31:0] status;
    logic [31:0] value;
    int unsigned kind;
    int unsigned delay;
    logic [31:0] record_base;
    bit          error;
    bit          done;
    logic [31:0] last_units;
    logic [31:0] last_packets;
    logic [31:0] last_played;
    logic [31:0] units;
    logic [31:0] packets;
    logic [31:0] played;

    start_test();
    play_base = 32'h0006_0000;
    board.preload(random, play_base, 240);
    egress0.ready_mode    = READY_RANDOM;
    egress0.ready_percent = 70;
    reader.latency_high   = 20;
    last_units            = 0;
    last_packets          = 0;
    last_played           = 0;

    // Access kinds: a STATUS read, a CTRL write that stops, a CTRL write that starts
    for (int round = 0; round < 18; round++) begin
      kind        = round % 3;
      delay       = round / 3;
      record_base = 32'h0005_0000 + 32'h100 * round;
      ingest.budget = -1;

      apb_write(REC_BASE_OFFSET, record_base);
      apb_write(PB_BASE_OFFSET, play_base);
      apb_write(PB_COUNT_OFFSET, 200);
      board.begin_recording(record_base);
      board.begin_playback(play_base, 200);
      if (kind != 2) begin
        set_ctrl(REC_EN | PB_EN);
        wait_core(150 + random.below(250));
      end

      // The access is set up after edge R+3. The reset reaches the pin after
      // edge R+delay, at a random point of the APB cycle.
      @(posedge apb_clk);
      fork
        begin
          wait_apb(3);
          case (kind)
            0:       apb.access(1'b0, STATUS_OFFSET, 32'h0, 1'b1, value, error, done);
            1:       apb.access(1'b1, CTRL_OFFSET, 32'h0, 1'b1, value, error, done);
            default: apb.access(1'b1, CTRL_OFFSET, REC_EN | PB_EN, 1'b1, value, error, done);
          endcase
        end
        begin
          repeat (delay) @(posedge apb_clk);
          #(5ps + random.below(9000) * 1ps);
          pulse_apb_reset(8);
        end
      join

      // Access in the first cycle after the reset
      apb.wait_limit = 4;
      expect_register("CTRL after APB reset", CTRL_OFFSET, 32'h0);
      expect_register("REC_BASE after APB reset", REC_BASE_OFFSET, 32'h0);
      expect_register("PB_BASE after APB reset", PB_BASE_OFFSET, 32'h0);
      expect_register("PB_COUNT after APB reset", PB_COUNT_OFFSET, 32'h0);
      expect_register("ID after APB reset", ID_OFFSET, id_value(drives));

      // The core stops as for a register stop and keeps its counters. A
      // start cut by the reset leaves the counters of the run before.
      ingest.budget = 0;
      wait_status_clear(REC_BUSY | PB_BUSY, $sformatf("APB reset %0d", round), status);
      board.end_recording();
      board.check_record_drained($sformatf("APB reset %0d recording", round));
      if (board.pb_beats % UNIT_BEATS != 0) begin
        fail($sformatf("APB reset %0d: playback stopped %0d beats into a unit", round,
                       board.pb_beats % UNIT_BEATS));
      end
      units   = board.recording.units;
      packets = board.recording.packets;
      played  = 32'(board.pb_beats / UNIT_BEATS);
      if (kind == 2 && board.recording.beats == 0) begin
        units   = last_units;
        packets = last_packets;
      end
      if (kind == 2 && board.requests == 0) begin
        played = last_played;
      end
      $display("APB reset %0d: kind %0d, pin after edge R+%0d, %0d beats recorded, %0d units played",
               round, kind, delay, board.recording.beats, board.pb_beats / UNIT_BEATS);
      // A start that the reset cut within a few core cycles may have begun
      // and ended before any transfer, which clears the counters.
      if (kind == 2 && board.recording.beats == 0) begin
        expect_either("REC_UNITS after APB reset", REC_UNITS_OFFSET, units, 32'h0, units);
        expect_either("ING_PACKETS after APB reset", ING_PACKETS_OFFSET, packets, 32'h0, packets);
      end else begin
        expect_register("REC_UNITS after APB reset", REC_UNITS_OFFSET, units);
        expect_register("ING_PACKETS after APB reset", ING_PACKETS_OFFSET, packets);
      end
      if (kind == 2 && board.requests == 0) begin
        expect_either("PB_UNITS after APB reset", PB_UNITS_OFFSET, played, 32'h0, played);
      end else begin
        expect_register("PB_UNITS after APB reset", PB_UNITS_OFFSET, played);
      end
      last_units   = units;
      last_packets = packets;
      last_played  = played;
      if (reader.outstanding() != 0) begin
        fail($sformatf("APB reset %0d: PB_BUSY fell with %0d requests waiting for completions",
                       round, reader.outstanding()));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  //  Both resets together
  // --------------------------------------------------------------------------

  task automatic traffic_round(string label, logic [31:0] record_base, logic [31:0] play_base,
                               int unsigned count);
    longint unsigned target;

    target = ingest.offer(UNIT_BEATS * (drives - 1) * 2 + 21);
    board.preload(random, play_base, count);
    apb_write(REC_BASE_OFFSET, record_base);
    apb_write(PB_BASE_OFFSET, play_base);
    apb_write(PB_COUNT_OFFSET, count);
    board.begin_recording(record_base);
    board.begin_playback(play_base, count);
    core_quiet = 0;
    set_ctrl(REC_EN | PB_EN);
    wait_taken(target, label);
    record_stop();
    record_finish({label, " recording"});
    playback_finish({label, " playback"}, count, 1);
    set_ctrl('0);
  endtask

  task automatic test_both_reset();
    stream_defaults();
    power_up(16, 8);
    read_id();
    traffic_round("after power-up", 32'h0000_0400, 32'h0007_0000, 20);

    for (int round = 0; round < 2; round++) begin
      ingest.budget = -1;
      egress0.ready_mode = READY_RANDOM;
      apb_write(REC_BASE_OFFSET, 32'h0000_0800);
      apb_write(PB_BASE_OFFSET, 32'h0007_0000);
      apb_write(PB_COUNT_OFFSET, 20);
      board.begin_recording(32'h0000_0800);
      board.begin_playback(32'h0007_0000, 20);
      set_ctrl(REC_EN | PB_EN);
      wait_core(200 + random.below(500));

      @(posedge core_clk);
      #(5ps);
      fork
        pulse_core_reset(16);
        pulse_apb_reset(8);
      join
      apb.wait_limit = 4;
      expect_register("CTRL after both resets", CTRL_OFFSET, 32'h0);
      expect_register("REC_BASE after both resets", REC_BASE_OFFSET, 32'h0);
      settle();
      expect_register("STATUS after both resets", STATUS_OFFSET, 32'h0);
      expect_register("REC_UNITS after both resets", REC_UNITS_OFFSET, 32'h0);
      expect_register("PB_UNITS after both resets", PB_UNITS_OFFSET, 32'h0);
      expect_register("CPL_STRAY after both resets", CPL_STRAY_OFFSET, 32'h0);
      egress0.ready_mode = READY_ALWAYS;
      traffic_round($sformatf("after both resets %0d", round), 32'h0000_0C00 + 32'h100 * round,
                    32'h0007_1000 + 32'h100 * round, 24);
    end
  endtask

  // --------------------------------------------------------------------------
  //  Head of line behind a completion backlog, and the tag hand-over
  // --------------------------------------------------------------------------

  task automatic test_hol();
    logic [31:0]     play_base;
    int unsigned     samples;
    int unsigned     offsets [4] = '{0, 5, 10, 13};

    start_test();
    play_base = 32'h0008_0000;

    // Tags t and t+4 want one bank in every cycle, so one port builds a
    // backlog. The head tag then arrives on that port.
    for (int loser = 1; loser >= 0; loser--) begin
      string label;

      label = $sformatf("backlog on cpl%0d", loser);
      reader.automatic_mode = 0;
      reader.pick           = PICK_FIRST;
      reader.interleave     = 16;
      samples               = board.latency_samples;
      playback_preloaded(play_base + 32'h40 * loser, 32);
      wait_outstanding(16, label);
      for (int t = 1; t <= 3; t++) begin
        reader.send(t, 1 - loser);
        reader.send(t + 4, loser);
      end
      wait_core(24);
      reader.send(0, loser, 1, 8);
      wait_pb(UNIT_BEATS, label);
      reader.automatic_mode = 1;
      playback_finish(label, 32, 1);
      if (board.latency_samples - samples < UNIT_BEATS) begin
        fail($sformatf("%s: %0d head-of-line beats measured, 16 expected", label,
                       board.latency_samples - samples));
      end
    end

    // The next tag streams on one port while the head tag plays
    foreach (offsets[i]) begin
      string label;

      label = $sformatf("stream from offset %0d", offsets[i]);
      reader.automatic_mode = 0;
      reader.pick           = PICK_FIRST;
      playback_preloaded(play_base + 32'h40 * (i + 2), 24);
      wait_outstanding(16, label);
      reader.send(0, 0);
      wait_pb(1, label);
      wait_core(offsets[i]);
      for (int t = 1; t < 8; t++) begin
        reader.send(t, 0);
      end
      wait_pb(8 * UNIT_BEATS, label);
      if (!board.pb_continuous(0, UNIT_BEATS - 1) ||
          !board.pb_continuous(UNIT_BEATS, 8 * UNIT_BEATS - 1)) begin
        fail($sformatf("%s: pb paused while tags streamed at one beat a cycle on cpl0", label));
      end
      $display("%s: cpl0 held off %0d beats", label, reader.stalls[0]);
      reader.automatic_mode = 1;
      playback_finish(label, 24, 1);
    end

    // Each tag in turn is held as the head while every later tag completes
    held_head(play_base + 32'h200);
    $display("head-of-line latency %0d cycles at worst over %0d beats",
             board.latency_worst, board.latency_samples);
  endtask

  // Rounds of 16 units, one on each tag. In round r the tag r mod 16 gets
  // only some of its beats, none in the first 16 rounds, and the later
  // tags of the round complete newest first. pb must stop at the missing
  // beat, then follow the remaining beats as they arrive spaced apart.
  task automatic held_head(logic [31:0] base);
    int unsigned     rounds;
    int unsigned     head;
    int unsigned     given;
    int unsigned     spacing;
    int unsigned     cycles;
    longint unsigned due;
    bit              complete;
    string           label;

    rounds = 32;
    reader.automatic_mode = 0;
    reader.pick           = PICK_FIRST;
    reader.interleave     = 16;
    playback_preloaded(base, rounds * 16);

    for (int unsigned round = 0; round < rounds; round++) begin
      head    = round % 16;
      given   = (round < 16) ? 0 : random.between(1, UNIT_BEATS - 1);
      spacing = random.between(2, 8);
      due     = (longint'(round) * 16 + head) * UNIT_BEATS + given;
      label   = $sformatf("held head round %0d, tag %0d with %0d beats", round, head, given);

      // Every tag must hold its request of this round
      cycles = 0;
      do begin
        @(negedge core_clk);
        complete = 1;
        for (int tag = 0; tag < 16; tag++) begin
          complete &= reader.busy[tag] && reader.number[tag] == round * 16 + tag;
        end
        if (++cycles > 2000) begin
          fail($sformatf("%s: the 16 requests of the round were not all taken", label));
          break;
        end
      end while (!complete);

      for (int unsigned tag = 0; tag < head; tag++) begin
        reader.send(tag, random.below(2));
      end
      reader.send(head, random.below(2), 0, 1, given);
      for (int tag = 15; tag > int'(head); tag--) begin
        reader.send(tag, random.below(2));
      end

      // Wait for the later tags and for pb to reach the gap
      cycles = 0;
      do begin
        @(negedge core_clk);
        complete = (board.pb_beats >= due);
        for (int tag = int'(head) + 1; tag < 16; tag++) begin
          complete &= (reader.sent[tag] == UNIT_BEATS);
        end
        if (++cycles > 4000) begin
          fail($sformatf("%s: pb stays at %0d beats, %0d expected", label, board.pb_beats, due));
          break;
        end
      end while (!complete);
      wait_core(40);
      if (board.pb_beats != due) begin
        fail($sformatf("%s: pb sent %0d beats with only %0d available", label, board.pb_beats, due));
      end

      reader.send(head, 0, 0, spacing, UNIT_BEATS);
    end
    reader.automatic_mode = 1;
    playback_finish("held head", rounds * 16, 1);
  endtask

  // --------------------------------------------------------------------------
  //  Four tags interleaved on each completion port
  // --------------------------------------------------------------------------

  task automatic test_interleave();
    logic [31:0]     play_base;
    int unsigned     count;
    real             rate;
    longint unsigned stalls;

    start_test();
    play_base = 32'h0009_0000;
    count     = 160;

    // Batches of eight requests, four on each port, beat by beat
    reader.batch       = 8;
    reader.interleave  = 4;
    reader.pick        = PICK_ROTATE;
    reader.latency_low = 1;
    reader.latency_high = 4;
    playback_preloaded(play_base, count);
    playback_finish("four-way interleave", count, 1);
    rate = FULL_RATE_GBPS * board.pb_rate(256, count * UNIT_BEATS - 256);
    $display("FIGURE interleave_playback_gbps %.1f", rate);
    if (!board.pb_continuous(256, count * UNIT_BEATS - 256)) begin
      fail($sformatf("four-way interleave: playback at %.1f Gb/s, below one beat a cycle", rate));
    end

    // Random ports and order
    reader.batch  = 0;
    reader.pick   = PICK_RANDOM;
    reader.interleave = 4;
    playback_preloaded(play_base + 32'h100, count);
    playback_finish("random interleave", count, 1);
    rate = FULL_RATE_GBPS * board.pb_rate(256, count * UNIT_BEATS - 256);
    $display("random interleave: playback at %.1f Gb/s", rate);
    if (!board.pb_continuous(256, count * UNIT_BEATS - 256)) begin
      fail($sformatf("random interleave: playback at %.1f Gb/s, below one beat a cycle", rate));
    end

    // Four tags on each port whose next beats all fall in one reorder bank,
    // so that both ports fill the write queues of that bank
    reader.automatic_mode = 0;
    reader.pick           = PICK_ROTATE;
    playback_preloaded(play_base + 32'h200, 32);
    wait_outstanding(16, "one bank");
    for (int tag = 0; tag < 8; tag++) begin
      reader.send(tag, tag / 4, 0, 1, (4 - tag % 4) % 4);
    end
    wait_sent(8, "one bank");
    stalls = reader.stalls[0] + reader.stalls[1];
    for (int tag = 0; tag < 8; tag++) begin
      reader.send(tag, tag / 4);
    end
    wait_pb(8 * UNIT_BEATS, "one bank");
    $display("one bank: completions held off for %0d beats",
             reader.stalls[0] + reader.stalls[1] - stalls);
    reader.automatic_mode = 1;
    playback_finish("one bank", 32, 1);
  endtask

  // --------------------------------------------------------------------------
  //  Egress pause, slow egress and both ports on one group
  // --------------------------------------------------------------------------

  task automatic test_egress();
    longint unsigned stalled;

    start_test();
    ingest.budget = -1;
    record_start(32'h000A_0000);
    wait_taken(1500, "before the pause");

    // Both ports paused with ingest at full rate, then released
    egress0.ready_mode = READY_NEVER;
    egress1.ready_mode = READY_NEVER;
    wait_core(1500);
    stalled = ingest.taken;
    wait_core(50);
    if (ingest.taken != stalled) begin
      fail("ingest kept taking beats with both egress ports paused");
    end
    board.same_group_beats = 0;
    egress0.ready_mode = READY_ALWAYS;
    egress1.ready_mode = READY_ALWAYS;
    ingest.run_longest = 0;
    wait_taken(stalled + 2500, "after the pause");
    if (ingest.run_longest < 1024) begin
      fail($sformatf("after the pause ingest took at most %0d beats in consecutive cycles",
                     ingest.run_longest));
    end
    if (board.same_group_beats < UNIT_BEATS) begin
      fail($sformatf("the two egress ports moved beats of one group together in only %0d cycles",
                     board.same_group_beats));
    end
    $display("egress ports on one group together in %0d cycles", board.same_group_beats);

    // Slow egress keeps the queues full at every stripe opening
    egress0.ready_mode    = READY_RANDOM;
    egress1.ready_mode    = READY_RANDOM;
    egress0.ready_percent = 25;
    egress1.ready_percent = 30;
    wait_taken(ingest.taken + 1500, "slow egress");

    // One port paused. A unit it has started holds its drive until it resumes.
    egress0.ready_mode = READY_NEVER;
    egress1.ready_mode = READY_ALWAYS;
    wait_core(800);
    egress0.ready_mode = READY_TOGGLE;
    wait_taken(ingest.taken + 800, "one port toggling");
    egress0.ready_mode = READY_ALWAYS;
    record_stop();
    record_finish("egress");

    round_mask_case(32'h000A_8000);
  endtask

  // Egress port holds
  function automatic void hold_port(int port, int drive, int unsigned index, int unsigned beat);
    if (port == 0) begin
      egress0.held       = 0;
      egress0.hold_drive = drive;
      egress0.hold_index = index;
      egress0.hold_beat  = beat;
    end else begin
      egress1.held       = 0;
      egress1.hold_drive = drive;
      egress1.hold_index = index;
      egress1.hold_beat  = beat;
    end
  endfunction

  function automatic bit port_held(int port);
    return (port == 0) ? egress0.held : egress1.held;
  endfunction

  function automatic void release_port(int port);
    if (port == 0) begin
      egress0.ready_mode = READY_ALWAYS;
    end else begin
      egress1.ready_mode = READY_ALWAYS;
    end
  endfunction

  task automatic wait_held(int port, string label);
    int unsigned cycles;

    cycles = 0;
    while (!port_held(port)) begin
      @(negedge core_clk);
      if (++cycles > 2000) begin
        fail($sformatf("%s: egr%0d never reached its hold point", label, port));
        return;
      end
    end
  endtask

  task automatic wait_egress_units(longint unsigned count, string label);
    int unsigned cycles;

    cycles = 0;
    while (egress0.units + egress1.units < count) begin
      @(negedge core_clk);
      if (++cycles > 4000) begin
        fail($sformatf("%s: %0d units sent on egress, %0d expected", label,
                       egress0.units + egress1.units, count));
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  //  Directed round-robin case
  // --------------------------------------------------------------------------

  // Builds, with no port free, the state where drives 3 and 7 are ready and
  // the round starts above drive 6, then frees one port. Both drives are
  // ready there, so the order in which they leave is not checked.
  task automatic round_mask_case(logic [31:0] base);
    string           label;
    longint unsigned start_units;
    longint unsigned target;
    int              first;
    int              second;

    label = "round-mask case";
    if (drives != 16) begin
      fail($sformatf("%s: written for 16 drives, the design has %0d", label, drives));
      return;
    end
    egress0.ready_mode = READY_ALWAYS;
    egress1.ready_mode = READY_ALWAYS;
    ingest.gap_percent = 0;
    start_units        = egress0.units + egress1.units;

    // Drives 0 to 2 of stripe 0
    target = ingest.offer(3 * UNIT_BEATS);
    record_start(base);
    wait_taken(target, label);
    wait_egress_units(start_units + 3, label);

    // Whichever port takes drive 3 is held after four beats
    hold_port(0, 3, base, 4);
    hold_port(1, 3, base, 4);
    target = ingest.offer(UNIT_BEATS);
    wait_taken(target, label);
    first = -1;
    for (int cycles = 0; cycles < 200 && first < 0; cycles++) begin
      @(negedge core_clk);
      if (port_held(0)) begin
        first = 0;
      end else if (port_held(1)) begin
        first = 1;
      end
    end
    if (first < 0) begin
      fail($sformatf("%s: no port took drive 3", label));
      return;
    end
    second = 1 - first;
    hold_port(second, -1, 0, 0);

    // The other port sends stripe 0 with its parity and stripe 1 up to drive 2
    target = ingest.offer(16 * UNIT_BEATS);
    wait_taken(target, label);
    wait_egress_units(start_units + 19, label);

    // Drives 4 and 5 of stripe 1, held inside drive 5
    hold_port(second, 5, base + 1, 1);
    target = ingest.offer(2 * UNIT_BEATS);
    wait_taken(target, label);
    wait_held(second, label);

    // Drive 6 complete, drive 7 half written
    target = ingest.offer(UNIT_BEATS + UNIT_BEATS / 2);
    wait_taken(target, label);
    wait_core(20);

    // The first port finishes drive 3, takes drive 6 and stops
    hold_port(first, 3, base, 16);
    release_port(first);
    wait_held(first, label);

    // Drive 7 completes, then the second port comes free
    target = ingest.offer(UNIT_BEATS / 2);
    wait_taken(target, label);
    wait_core(20);
    release_port(second);
    wait_core(60);
    $display("%s: egr%0d sent %0d units, now in drive %0d", label, second,
             (second == 0) ? egress0.units : egress1.units, board.port_drive[second]);

    release_port(first);
    record_stop();
    record_finish(label);
  endtask

  // --------------------------------------------------------------------------
  //  Playback stop with tags outstanding
  // --------------------------------------------------------------------------

  task automatic test_pb_stop();
    logic [31:0] play_base;
    logic [31:0] status;
    int unsigned cycles;
    int unsigned stray_tags [6] = '{2, 5, 9, 11, 3, 7};

    start_test();
    play_base = 32'h000B_0000;

    // Unit 1 half sent, units 2 to 11 complete, 12 to 15 partial
    reader.automatic_mode = 0;
    reader.pick           = PICK_FIRST;
    reader.interleave     = 16;
    playback_preloaded(play_base, 48);
    wait_outstanding(16, "stop with a unit half sent");
    reader.ready_mode = READY_NEVER;
    reader.send(0, 0);
    reader.send(1, 1, 0, 1, 8);
    for (int t = 2; t < 12; t++) begin
      reader.send(t, t % 2);
    end
    for (int t = 12; t < 16; t++) begin
      reader.send(t, t % 2, 0, 1, 5);
    end
    wait_pb(24, "stop with a unit half sent");
    cycles = 0;
    while (rdq_valid !== 1'b1) begin
      @(negedge core_clk);
      if (++cycles > 200) begin
        fail("no request presented on rdq for the freed tag 0");
        break;
      end
    end
    wait_core(30);
    if (board.pb_beats != 24) begin
      fail($sformatf("pb sent %0d beats with unit 1 only half complete", board.pb_beats));
    end

    set_ctrl(ctrl_value & ~PB_EN);
    wait_core(20);
    reader.ready_mode = READY_ALWAYS;
    wait_core(20);
    rdq_quiet = 1;
    if (reader.taken != 17) begin
      fail($sformatf("%0d requests taken, want 16 and the one presented at the stop", reader.taken));
    end

    // Stray beats first, while the tags still hold playback busy
    foreach (stray_tags[i]) begin
      reader.add_stray(stray_tags[i], i % 2);
    end
    cycles = 0;
    while (reader.strays_taken < 6) begin
      @(negedge core_clk);
      if (++cycles > 200) begin
        fail($sformatf("only %0d of 6 stray beats accepted", reader.strays_taken));
        break;
      end
    end
    // The last two beats meet a train of stray beats on the other port. Those
    // still waiting when playback goes idle are taken at the next start.
    reader.send(1, 1, 0, 1, 16);
    for (int t = 12; t < 16; t++) begin
      reader.send(t, t % 2, 0, 1, 16);
    end
    reader.send(0, 0, 0, 1, UNIT_BEATS - 2);
    cycles = 0;
    while (reader.outstanding() != 1 || reader.sent[0] != UNIT_BEATS - 2) begin
      @(negedge core_clk);
      if (++cycles > 400) begin
        fail("the completions before the last two beats were not all taken");
        break;
      end
    end
    wait_core(10);
    for (int i = 0; i < 10; i++) begin
      reader.add_stray(15, 1);
    end
    reader.send(0, 0, 0, 1, UNIT_BEATS);
    reader.automatic_mode = 1;
    playback_finish("stop with a unit half sent", 2, 0);
    $display("stop with a unit half sent: %0d stray beats taken, %0d waiting", reader.strays_taken,
             reader.strays_pending());
    expect_register("CPL_STRAY", CPL_STRAY_OFFSET, 32'(reader.strays_taken));
    rdq_quiet = 0;

    // Stop while pb is held with unit 0 part sent
    reader.automatic_mode = 0;
    playback_preloaded(play_base + 32'h20, 40);
    wait_outstanding(16, "stop with pb held");
    reader.send(0, 0);
    wait_pb(7, "stop with pb held");
    playback.ready_mode = READY_NEVER;
    for (int t = 1; t < 16; t++) begin
      reader.send(t, t % 2);
    end
    wait_core(80);
    set_ctrl(ctrl_value & ~PB_EN);
    wait_core(20);
    playback.ready_mode   = READY_ALWAYS;
    reader.automatic_mode = 1;
    playback_finish("stop with pb held", 1, 0);

    // The next playback starts on a unit boundary. Its last beats are held
    // on pb, and PB_BUSY must stay 1 until they leave.
    playback_preloaded(play_base + 32'h40, 20);
    wait_pb(20 * UNIT_BEATS - 4, "playback after the stops");
    playback.ready_mode = READY_NEVER;
    settle();
    apb_read(STATUS_OFFSET, status);
    if (status[2:1] !== 2'b01) begin
      fail($sformatf("STATUS is 0x%08h with %0d beats still to leave on pb", status,
                     20 * UNIT_BEATS - board.pb_beats));
    end
    playback.ready_mode = READY_ALWAYS;
    playback_finish("playback after the stops", 20, 1);
    expect_register("CPL_STRAY at the end", CPL_STRAY_OFFSET, 32'(reader.strays_taken));
    wait_status_clear(PB_BUSY, "end", status);
  endtask

  // --------------------------------------------------------------------------
  //  Register map
  // --------------------------------------------------------------------------

  task automatic test_regs();
    logic [11:0]     mapped   [10] = '{ID_OFFSET, CTRL_OFFSET, STATUS_OFFSET, REC_BASE_OFFSET,
                                       REC_UNITS_OFFSET, ING_PACKETS_OFFSET, PB_BASE_OFFSET,
                                       PB_COUNT_OFFSET, PB_UNITS_OFFSET, CPL_STRAY_OFFSET};
    logic [11:0]     read_only [6] = '{ID_OFFSET, STATUS_OFFSET, REC_UNITS_OFFSET,
                                       ING_PACKETS_OFFSET, PB_UNITS_OFFSET, CPL_STRAY_OFFSET};
    logic [11:0]     unmapped  [8] = '{12'h00C, 12'h01C, 12'h030, 12'h034, 12'h0FC, 12'h100,
                                       12'h7FC, 12'hFFC};
    logic [31:0]     patterns  [4] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0001, 32'h8000_0000};
    logic [31:0]     value;
    logic [31:0]     status;
    longint unsigned event_edge;
    longint unsigned target;

    start_test();

    // Reset values, and address bits [1:0] ignored
    expect_register("ID", ID_OFFSET, id_value(drives));
    for (int i = 1; i < 10; i++) begin
      expect_register($sformatf("register 0x%03h at reset", mapped[i]), mapped[i], 32'h0);
    end
    for (int low = 1; low < 4; low++) begin
      expect_register($sformatf("ID at 0x%03h", low), 12'(low), id_value(drives));
    end

    // Read-write registers
    foreach (patterns[i]) begin
      apb_write(REC_BASE_OFFSET, patterns[i]);
      apb_write(PB_BASE_OFFSET | 12'h2, ~patterns[i]);
      apb_write(PB_COUNT_OFFSET, patterns[i] ^ 32'h0F0F_0F0F);
      expect_register("REC_BASE", REC_BASE_OFFSET, patterns[i]);
      expect_register("PB_BASE", PB_BASE_OFFSET, ~patterns[i]);
      expect_register("PB_COUNT", PB_COUNT_OFFSET | 12'h3, patterns[i] ^ 32'h0F0F_0F0F);
    end
    apb_write(CTRL_OFFSET, 32'hFFFF_FFFC);
    expect_register("CTRL with only unused bits written", CTRL_OFFSET, 32'h0);

    // Read-only and unmapped addresses
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'hFFFF_FFFF, 1);
    end
    expect_register("ID after a write", ID_OFFSET, id_value(drives));
    for (int i = 1; i < 6; i++) begin
      expect_register($sformatf("0x%03h after a write", read_only[i]), read_only[i], 32'h0);
    end
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, 1);
      if (value !== 32'h0) begin
        fail($sformatf("unmapped 0x%03h reads 0x%08h", unmapped[i], value));
      end
      apb_write(unmapped[i], 32'h1234_5678, 1);
    end
    expect_register("REC_BASE after unmapped writes", REC_BASE_OFFSET, patterns[3]);
    expect_register("PB_BASE after unmapped writes", PB_BASE_OFFSET, ~patterns[3]);
    expect_register("CTRL after unmapped writes", CTRL_OFFSET, 32'h0);

    // Only REC_BASE is refused while REC_EN is 1
    ingest.last_percent = 0;
    ingest.last_always  = 0;
    target              = ingest.offer(2 * UNIT_BEATS);
    record_start(32'h0000_5000);
    apb_write(REC_BASE_OFFSET, 32'h0000_6000, 1);
    expect_register("REC_BASE after a refused write", REC_BASE_OFFSET, 32'h0000_5000);
    apb_write(PB_BASE_OFFSET, 32'h000C_0000);
    apb_write(PB_COUNT_OFFSET, 3);
    wait_taken(target, "registers");
    event_edge = ingest.last_edge;
    while (core_edges < event_edge + 2) begin
      @(negedge core_clk);
    end
    wait_apb(17);
    expect_register("REC_UNITS 17 APB cycles after the beat", REC_UNITS_OFFSET, 2);
    expect_register("STATUS while recording", STATUS_OFFSET, REC_BUSY, REC_BUSY);
    record_stop();
    record_finish("registers");

    // PB_BASE and PB_COUNT are refused while PB_EN is 1
    board.preload(random, 32'h000C_0000, 3);
    board.begin_playback(32'h000C_0000, 3);
    set_ctrl(PB_EN);
    apb_write(PB_BASE_OFFSET, 32'h1, 1);
    apb_write(PB_COUNT_OFFSET, 32'h7, 1);
    apb_write(REC_BASE_OFFSET, 32'h0000_7000);
    expect_register("PB_BASE after a refused write", PB_BASE_OFFSET, 32'h000C_0000);
    expect_register("PB_COUNT after a refused write", PB_COUNT_OFFSET, 3);
    expect_register("REC_BASE with PB_EN set", REC_BASE_OFFSET, 32'h0000_7000);
    wait_pb(3 * UNIT_BEATS, "registers");
    event_edge = core_edges;
    while (core_edges < event_edge + 2) begin
      @(negedge core_clk);
    end
    wait_apb(17);
    expect_register("PB_UNITS 17 APB cycles after the last beat", PB_UNITS_OFFSET, 3);
    expect_register("STATUS after playback", STATUS_OFFSET, PB_DONE);
    playback_finish("registers", 3, 1);
    expect_register("CTRL with PB_EN", CTRL_OFFSET, PB_EN);
    set_ctrl('0);
    expect_register("STATUS after PB_EN cleared", STATUS_OFFSET, PB_DONE);
    expect_register("CPL_STRAY", CPL_STRAY_OFFSET, 32'h0);
    wait_status_clear(REC_BUSY | PB_BUSY, "registers", status);
  endtask

endmodule
