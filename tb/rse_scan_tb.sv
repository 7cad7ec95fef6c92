// ============================================================================
//  rse_scan_tb.sv                  Shift through every scan chain
// ============================================================================

module rse_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF     = 5.0;
  localparam int  PORTS    = 16;
  localparam int  PATTERN  = 512;
  localparam int  MARKER   = 16;
  localparam int  SHORTEST = 64;
  localparam int  LONGEST  = 8192;

  // --------------------------------------------------------------------------
  //  Ports
  // --------------------------------------------------------------------------

  logic         core_clk;
  logic         core_rst_n  = 1'b1;
  logic         apb_clk;
  logic         apb_rst_n   = 1'b1;
  logic [255:0] ing_tdata   = '0;
  logic         ing_tvalid  = 1'b0;
  logic         ing_tlast   = 1'b0;
  logic         egr0_tready = 1'b0;
  logic         egr1_tready = 1'b0;
  logic [255:0] cpl0_tdata  = '0;
  logic         cpl0_tvalid = 1'b0;
  logic         cpl0_tlast  = 1'b0;
  logic [3:0]   cpl0_tid    = '0;
  logic [255:0] cpl1_tdata  = '0;
  logic         cpl1_tvalid = 1'b0;
  logic         cpl1_tlast  = 1'b0;
  logic [3:0]   cpl1_tid    = '0;
  logic         rdq_ready   = 1'b0;
  logic         pb_tready   = 1'b0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic         scan_en     = 1'b1;
  logic         scan_mode   = 1'b1;
  logic [PORTS-1:0] scan_in = '0;

  logic [PORTS-1:0] scan_out;

  // Functional outputs, not checked in shift mode
  logic         ing_tready;
  logic [255:0] egr0_tdata;
  logic         egr0_tvalid;
  logic         egr0_tlast;
  logic [3:0]   egr0_tdest;
  logic [31:0]  egr0_tuser;
  logic [255:0] egr1_tdata;
  logic         egr1_tvalid;
  logic         egr1_tlast;
  logic [3:0]   egr1_tdest;
  logic [31:0]  egr1_tuser;
  logic         cpl0_tready;
  logic         cpl1_tready;
  logic         rdq_valid;
  logic [3:0]   rdq_drive;
  logic [31:0]  rdq_unit;
  logic [3:0]   rdq_tag;
  logic [255:0] pb_tdata;
  logic         pb_tvalid;
  logic         pb_tlast;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  rse dut (.*);

  // Both clocks run the 10 ns of shift mode, in phase
  initial begin
    core_clk = 1'b0;
    apb_clk  = 1'b0;
    forever begin
      #(HALF);
      core_clk = ~core_clk;
      apb_clk  = ~apb_clk;
    end
  end

  // --------------------------------------------------------------------------
  //  Chain table
  // --------------------------------------------------------------------------

  int chains;
  int length [PORTS];
  int longest;
  int cycles;

  // Every scan flop of the kit has QN alone, so a chain inverts once a flop.
  function automatic bit inverts(int chain);
    return length[chain][0];
  endfunction

  // --------------------------------------------------------------------------
  //  Pattern
  // --------------------------------------------------------------------------

  // A marker that names the chain, then a 31-bit LFSR with a seed of its own
  // per chain, so that neither a shifted nor a swapped chain can match.
  bit stimulus [PORTS][];
  logic response [PORTS][];

  function automatic void make_pattern(int chain, int count);
    bit [MARKER-1:0] marker;
    bit [30:0] lfsr;
    marker = {4'b1110, 4'(chain), 8'b0010_1101};
    lfsr = 31'h2545_F491 ^ (31'(chain + 1) * 31'h0019_660D);
    if (lfsr == 0) begin
      lfsr = 31'h1;
    end
    stimulus[chain] = new[count];
    for (int t = 0; t < count; t++) begin
      if (t < MARKER) begin
        stimulus[chain][t] = marker[MARKER - 1 - t];
      end else begin
        stimulus[chain][t] = lfsr[30];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  //  Diagnosis
  // --------------------------------------------------------------------------

  // The length and polarity with which the output follows the input over
  // at least SHORTEST bits, or -1
  function automatic int apparent_length(int chain, output bit inverted);
    for (int lag = 1; lag + SHORTEST <= cycles; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit same;
        same = 1'b1;
        for (int t = lag; t < lag + PATTERN && t < cycles && same; t++) begin
          same = response[chain][t] === (stimulus[chain][t - lag] ^ polarity[0]);
        end
        if (same) begin
          inverted = polarity[0];
          return lag;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  //  Shift
  // --------------------------------------------------------------------------

  // A bit is driven 1 ns after the falling edge and the outputs are strobed
  // 1 ns before the rising edge. Bit t then leaves a chain of L flops at
  // strobe t + L, also where falling-edge flops lead the chain.
  int failures = 0;

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > PORTS) begin
      $fatal(1, "SCAN FAIL: +chains=N with N from 1 to %0d is required", PORTS);
    end
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])
          || length[chain] < 1 || length[chain] > LONGEST) begin
        $fatal(1, "SCAN FAIL: no valid +length_%0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + PATTERN;
    for (int chain = 0; chain < chains; chain++) begin
      make_pattern(chain, cycles);
      response[chain] = new[cycles];
    end

    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      #1;
      for (int chain = 0; chain < chains; chain++) begin
        scan_in[chain] = stimulus[chain][t];
      end
      #3;
      for (int chain = 0; chain < chains; chain++) begin
        response[chain][t] = scan_out[chain];
      end
    end

    // Verdict by chain
    for (int chain = 0; chain < chains; chain++) begin
      int misses;
      int first_miss;
      misses = 0;
      first_miss = -1;
      for (int t = length[chain]; t < cycles; t++) begin
        if (response[chain][t] !== (stimulus[chain][t - length[chain]] ^ inverts(chain))) begin
          if (first_miss < 0) begin
            first_miss = t - length[chain];
          end
          misses++;
        end
      end
      if (misses == 0) begin
        $display("SCAN chain %0d length %0d inverting %0d: pass, %0d bits compared",
                 chain, length[chain], inverts(chain), cycles - length[chain]);
      end else begin
        int found;
        bit inverted;
        failures++;
        found = apparent_length(chain, inverted);
        $error("SCAN chain %0d length %0d inverting %0d: FAIL, %0d of %0d bits wrong, first at bit %0d; %s",
               chain, length[chain], inverts(chain), misses, cycles - length[chain], first_miss,
               found < 0 ? "the output follows the input at no length"
                         : $sformatf("the output follows the input as a chain of %0d flops, %s",
                                     found, inverted ? "inverting" : "not inverting"));
      end
    end

    if (failures != 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, chains);
    end
    $display("SCAN PASS: %0d chains shifted %0d cycles", chains, cycles);
    $finish;
  end

endmodule
