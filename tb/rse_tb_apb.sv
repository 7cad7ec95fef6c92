// ============================================================================
//  rse_tb_apb.sv                   APB master for the testbench
// ============================================================================

module rse_tb_apb (
  input  logic        clk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import rse_tb_pkg::*;

  // Signals change at the falling edge, half a cycle clear of the sampling edge
  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  end

  bit          busy       = 0;
  int unsigned generation = 0;
  int unsigned wait_limit = 0;
  int unsigned accesses   = 0;

  // --------------------------------------------------------------------------
  //  One transfer
  // --------------------------------------------------------------------------

  // With now set the caller is at a falling edge already, so the setup cycle
  // starts at once. An abort from another process ends the transfer without
  // touching the bus, and completed stays 0.
  task automatic access(input  bit          write,
                        input  logic [11:0] address,
                        input  logic [31:0] data,
                        input  bit          now,
                        output logic [31:0] read_data,
                        output bit          error,
                        output bit          completed);
    int unsigned mine;
    int unsigned waits;

    read_data = '0;
    error     = 1'b0;
    completed = 1'b0;

    while (busy) begin
      @(negedge clk);
    end
    busy = 1;
    mine = ++generation;

    if (!now) begin
      @(negedge clk);
    end

    // setup
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : 32'h0;

    // access
    @(negedge clk);
    if (generation != mine) begin
      return;
    end
    penable = 1'b1;
    waits   = 0;
    while (pready !== 1'b1) begin
      if (waits > 32) begin
        fail($sformatf("APB %s of 0x%03h: no pready after %0d cycles",
                       write ? "write" : "read", address, waits));
        psel    = 1'b0;
        penable = 1'b0;
        busy    = 0;
        return;
      end
      @(negedge clk);
      if (generation != mine) begin
        return;
      end
      waits++;
    end

    read_data = prdata;
    error     = pslverr;
    completed = 1'b1;
    accesses++;
    if (waits > wait_limit) begin
      fail($sformatf("APB %s of 0x%03h took %0d wait states, at most %0d allowed",
                     write ? "write" : "read", address, waits, wait_limit));
    end
    if (^{read_data, error} === 1'bx) begin
      fail($sformatf("APB %s of 0x%03h returned unknown prdata or pslverr",
                     write ? "write" : "read", address));
    end

    // idle
    @(negedge clk);
    if (generation != mine) begin
      return;
    end
    psel    = 1'b0;
    penable = 1'b0;
    busy    = 0;
    wait_limit = 0;
  endtask

  // Drop a transfer in flight, at a falling edge
  function automatic void abort();
    generation++;
    psel    = 1'b0;
    penable = 1'b0;
    busy    = 0;
  endfunction

endmodule
