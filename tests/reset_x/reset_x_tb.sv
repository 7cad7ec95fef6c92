// ============================================================================
//  reset_x_tb.sv                   Four-state reset check of rse
// ============================================================================

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF  = 0.37035;
  localparam real APB_HALF   = 5.0;
  localparam int  CORE_RESET = 16;
  localparam int  APB_RESET  = 8;
  localparam int  WATCH      = 400;

  // --------------------------------------------------------------------------
  //  Inputs
  // --------------------------------------------------------------------------

  logic         core_clk;
  logic         core_rst_n  = 1'b1;
  logic         apb_clk;
  logic         apb_rst_n   = 1'b0;
  logic [255:0] ing_tdata   = '0;
  logic         ing_tvalid  = 1'b0;
  logic         ing_tlast   = 1'b0;
  logic         egr0_tready = 1'b1;
  logic         egr1_tready = 1'b1;
  logic [255:0] cpl0_tdata  = '0;
  logic         cpl0_tvalid = 1'b0;
  logic         cpl0_tlast  = 1'b0;
  logic [3:0]   cpl0_tid    = '0;
  logic [255:0] cpl1_tdata  = '0;
  logic         cpl1_tvalid = 1'b0;
  logic         cpl1_tlast  = 1'b0;
  logic [3:0]   cpl1_tid    = '0;
  logic         rdq_ready   = 1'b1;
  logic         pb_tready   = 1'b1;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic         scan_en     = 1'b0;
  logic         scan_mode   = 1'b0;
  logic [15:0]  scan_in     = '0;

  // --------------------------------------------------------------------------
  //  Outputs
  // --------------------------------------------------------------------------

  logic         ing_tready;
  logic         egr0_tvalid;
  logic         egr0_tlast;
  logic         egr1_tvalid;
  logic         egr1_tlast;
  logic         cpl0_tready;
  logic         cpl1_tready;
  logic         rdq_valid;
  logic         pb_tvalid;
  logic         pb_tlast;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  // Data buses, not checked
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] egr0_tdata;
  logic [3:0]   egr0_tdest;
  logic [31:0]  egr0_tuser;
  logic [255:0] egr1_tdata;
  logic [3:0]   egr1_tdest;
  logic [31:0]  egr1_tuser;
  logic [3:0]   rdq_drive;
  logic [31:0]  rdq_unit;
  logic [3:0]   rdq_tag;
  logic [255:0] pb_tdata;
  logic [31:0]  apb_prdata;
  /* verilator lint_on UNUSEDSIGNAL */

  rse dut (.*);

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    forever #(APB_HALF) apb_clk = ~apb_clk;
  end

  // --------------------------------------------------------------------------
  //  Closed branches at power-up
  // --------------------------------------------------------------------------

  // The record and playback gates are held closed until the synchronized
  // reset arrives, so that only the reset term of the branch enable can open
  // them. From then on a branch clock must never be unknown, because an X
  // edge would run the synchronous resets and hide a gate that stays shut.
  // The port reset opens the gates directly, so its unknown value before the
  // synchronizer has flushed gives unknown branch clocks. An early edge is
  // one taken while the port reset is known to be low.
  int  early_edges;
  int  clock_unknown;
  bit  reset_seen;
  real clock_report;

  initial begin
    early_edges   = 0;
    clock_unknown = 0;
    reset_seen    = 1'b0;
    clock_report  = 0.0;
    force dut.u_clock_ctrl.rec_open = 1'b0;
    force dut.u_clock_ctrl.pb_open  = 1'b0;
    wait (dut.core_port_reset === 1'b1);
    reset_seen = 1'b1;
    release dut.u_clock_ctrl.rec_open;
    release dut.u_clock_ctrl.pb_open;
  end

  always @(posedge dut.rec_clk or posedge dut.pb_clk) begin
    if (!reset_seen && dut.core_port_reset === 1'b0) begin
      early_edges <= early_edges + 1;
    end
  end

  always @(dut.rec_clk or dut.pb_clk or dut.aon_clk) begin
    if (reset_seen && $isunknown({dut.rec_clk, dut.pb_clk, dut.aon_clk})) begin
      if (clock_unknown == 0) begin
        clock_report = $realtime;
      end
      clock_unknown++;
    end
  end

  // --------------------------------------------------------------------------
  //  Control outputs
  // --------------------------------------------------------------------------

  localparam int CONTROLS = 13;

  logic [CONTROLS-1:0] controls;

  assign controls = {ing_tready, egr0_tvalid, egr0_tlast, egr1_tvalid, egr1_tlast,
                     cpl0_tready, cpl1_tready, rdq_valid, pb_tvalid, pb_tlast,
                     apb_pready, apb_pslverr, $isunknown(scan_out) ? 1'bx : 1'b0};

  function automatic string unknown_names(logic [CONTROLS-1:0] value);
    string names [CONTROLS];
    string found;
    names = '{"ing_tready", "egr0_tvalid", "egr0_tlast", "egr1_tvalid", "egr1_tlast",
              "cpl0_tready", "cpl1_tready", "rdq_valid", "pb_tvalid", "pb_tlast",
              "apb_pready", "apb_pslverr", "scan_out"};
    found = "";
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(value[CONTROLS - 1 - i])) begin
        found = {found, " ", names[i]};
      end
    end
    return found;
  endfunction

  // --------------------------------------------------------------------------
  //  Sequence
  // --------------------------------------------------------------------------

  int    failures = 0;
  string first_report = "";

  // The design's assertions are off until both resets have acted, because
  // their disable conditions are unknown before that.
  //
  // Each reset is low for its minimum length, and the core reset ends with
  // the APB reset. CTRL is unknown until the APB reset has cleared it, so a
  // core reset that ended earlier would let X into the record and playback
  // enables.
  initial begin
    $assertoff(0, dut);
    fork
      begin
        #(APB_RESET * 2 * APB_HALF - CORE_RESET * 2 * CORE_HALF);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (CORE_RESET) @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET) @(posedge apb_clk);
        #1;
        apb_rst_n = 1'b1;
      end
    join

    // Synchronizer, port and domain edges
    repeat (4) @(posedge apb_clk);
    $asserton(0, dut);

    // Idle, then one register read, checked on every core_clk cycle
    fork
      begin
        @(posedge apb_clk);
        #1;
        apb_psel = 1'b1;
        apb_paddr = 12'h008;
        @(posedge apb_clk);
        #1;
        apb_penable = 1'b1;
        @(posedge apb_clk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      repeat (WATCH) begin
        @(negedge core_clk);
        if ($isunknown(controls)) begin
          failures++;
          if (first_report == "") begin
            first_report = $sformatf("at %0.3f ns:%s", $realtime, unknown_names(controls));
          end
        end
      end
    join

    if (early_edges != 0) begin
      $fatal(1, "RESET_X FAIL: %0d branch clock edges before the reset reached the gates", early_edges);
    end else if (clock_unknown != 0) begin
      $fatal(1, "RESET_X FAIL: a branch clock is unknown after the reset reached the gates, first at %0.3f ns",
             clock_report);
    end else if (failures != 0) begin
      $fatal(1, "RESET_X FAIL: control outputs unknown in %0d of %0d cycles after reset, first %s",
             failures, WATCH, first_report);
    end else begin
      $display("RESET_X PASS: control outputs known for %0d core_clk cycles after reset", WATCH);
      $finish;
    end
  end

  initial begin
    #5000;
    $fatal(1, "RESET_X FAIL: watchdog");
  end

endmodule
