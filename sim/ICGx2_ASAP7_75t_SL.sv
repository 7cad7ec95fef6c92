// ============================================================================
//  ICGx2_ASAP7_75t_SL.sv           Simulation model of the ASAP7 ICG
// ============================================================================

// Simulation only. Synthesis and the netlist take the cell from the kit.
module ICGx2_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // Enable latch, open while CLK is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  // Gated clock
  assign GCLK = CLK & enable_latch;

endmodule
