// ============================================================================
//  reset_x_gates_tb.sv             Four-state reset check of the netlist
// ============================================================================

module reset_x_gates_tb;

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
  //  Netlist probes
  // --------------------------------------------------------------------------

  // Synthesis keeps the register names of the source. The scan flops have
  // QN alone and hold the true value, so the open flags and the second
  // synchronizer stage are read inverted. scan_mode is held at 0, so the
  // port reset is the second stage itself.
  wire rec_clk    = dut.\u_clock_ctrl.u_rec_gate.u_icg .GCLK;
  wire pb_clk     = dut.\u_clock_ctrl.u_pb_gate.u_icg .GCLK;
  wire aon_clk    = dut.\u_clock_ctrl.u_aon_gate.u_icg .GCLK;
  wire port_reset = ~dut.\u_core_reset.stage2$_DFF_P_ .QN;

  // --------------------------------------------------------------------------
  //  Closed branches at power-up
  // --------------------------------------------------------------------------

  // As in the RTL check, the record and playback gates start closed and only
  // the port reset may open them. Forcing QN high holds the open flag at 0
  // without touching the flop, which keeps its own X until it is clocked.
  int  early_edges;
  int  clock_unknown;
  bit  reset_seen;
  real clock_report;

  initial begin
    early_edges   = 0;
    clock_unknown = 0;
    reset_seen    = 1'b0;
    clock_report  = 0.0;
    force dut.\u_clock_ctrl.rec_open$_DFF_P_ .QN = 1'b1;
    force dut.\u_clock_ctrl.pb_open$_DFF_P_ .QN  = 1'b1;
    wait (port_reset === 1'b1);
    reset_seen = 1'b1;
    release dut.\u_clock_ctrl.rec_open$_DFF_P_ .QN;
    release dut.\u_clock_ctrl.pb_open$_DFF_P_ .QN;
  end

  always @(posedge rec_clk or posedge pb_clk) begin
    if (!reset_seen && port_reset === 1'b0) begin
      early_edges <= early_edges + 1;
    end
  end

  always @(rec_clk or pb_clk or aon_clk) begin
    if (reset_seen && $isunknown({rec_clk, pb_clk, aon_clk})) begin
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

  localparam string NAMES [CONTROLS] = '{
    "ing_tready", "egr0_tvalid", "egr0_tlast", "egr1_tvalid", "egr1_tlast",
    "cpl0_tready", "cpl1_tready", "rdq_valid", "pb_tvalid", "pb_tlast",
    "apb_pready", "apb_pslverr", "scan_out"};

  function automatic string unknown_names(logic [CONTROLS-1:0] value);
    string found;
    found = "";
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(value[CONTROLS - 1 - i])) begin
        found = {found, " ", NAMES[i]};
      end
    end
    return found;
  endfunction

  // --------------------------------------------------------------------------
  //  Sequence
  // --------------------------------------------------------------------------

  int          failures = 0;
  string       first_report = "";
  int          unknown_cycles [CONTROLS];
  logic [15:0] scan_unknown = '0;

  // The same sequence as the RTL check. The core reset ends with the APB
  // reset, so that CTRL is cleared before the enables can reach the core.
  initial begin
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
          for (int i = 0; i < CONTROLS; i++) begin
            if ($isunknown(controls[CONTROLS - 1 - i])) begin
              unknown_cycles[i]++;
            end
          end
          for (int bit_index = 0; bit_index < 16; bit_index++) begin
            if ($isunknown(scan_out[bit_index])) begin
              scan_unknown[bit_index] = 1'b1;
            end
          end
        end
      end
    join

    // Unknown cycles by output
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] != 0) begin
        $display("RESET_X unknown %s in %0d cycles", NAMES[i], unknown_cycles[i]);
      end
    end
    if (scan_unknown != 0) begin
      $display("RESET_X unknown scan_out bits %b (bit 15 first)", scan_unknown);
    end

    if (early_edges != 0) begin
      $fatal(1, "RESET_X FAIL: %0d branch clock edges before the reset reached the gates", early_edges);
    end else if (clock_unknown != 0) begin
      $fatal(1, "RESET_X FAIL: a branch clock is unknown after the reset reached the gates, first at %0.3f ns",
             clock_report);
    end else if (failures != 0) begin
      $fatal(1, "RESET_X FAIL: control outputs unknown in %0d of %0d cycles after reset, first %s",
             failures, WATCH, first_report);
    end else begin
      $display("RESET_X PASS: control outputs of the netlist known for %0d core_clk cycles after reset",
               WATCH);
      $finish;
    end
  end

  initial begin
    #5000;
    $fatal(1, "RESET_X FAIL: watchdog");
  end

endmodule
