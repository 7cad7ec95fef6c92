// ============================================================================
//  rse.sv                          RAID striping and playback reorder engine
// ============================================================================

module rse #(
  parameter int NUM_DRIVES = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // ingest
  input  logic [255:0] ing_tdata,
  input  logic         ing_tvalid,
  input  logic         ing_tlast,
  output logic         ing_tready,

  // egress
  output logic [255:0] egr0_tdata,
  output logic         egr0_tvalid,
  output logic         egr0_tlast,
  output logic [3:0]   egr0_tdest,
  output logic [31:0]  egr0_tuser,
  input  logic         egr0_tready,
  output logic [255:0] egr1_tdata,
  output logic         egr1_tvalid,
  output logic         egr1_tlast,
  output logic [3:0]   egr1_tdest,
  output logic [31:0]  egr1_tuser,
  input  logic         egr1_tready,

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

  // read requests
  output logic         rdq_valid,
  output logic [3:0]   rdq_drive,
  output logic [31:0]  rdq_unit,
  output logic [3:0]   rdq_tag,
  input  logic         rdq_ready,

  // playback
  output logic [255:0] pb_tdata,
  output logic         pb_tvalid,
  output logic         pb_tlast,
  input  logic         pb_tready,

  // registers
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement; the outputs stay low until then.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  //  Resets
  // --------------------------------------------------------------------------

  logic core_port_reset;
  logic core_reset;
  logic apb_port_reset;
  logic apb_reset;

  rse_reset_sync u_core_reset (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .port_reset   (core_port_reset),
    .domain_reset (core_reset)
  );

  rse_reset_sync u_apb_reset (
    .clk          (apb_clk),
    .rst_n        (apb_rst_n),
    .scan_mode    (scan_mode),
    .port_reset   (apb_port_reset),
    .domain_reset (apb_reset)
  );

  // --------------------------------------------------------------------------
  //  Clock branches
  // --------------------------------------------------------------------------

  logic rec_clk;
  logic pb_clk;
  logic aon_clk;
  logic rec_enable;
  logic pb_enable;
  logic rec_busy;
  logic pb_busy;

  rse_clock_ctrl u_clock_ctrl (
    .core_clk   (core_clk),
    .port_reset (core_port_reset),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .rec_enable (rec_enable),
    .rec_busy   (rec_busy),
    .pb_enable  (pb_enable),
    .pb_busy    (pb_busy),
    .rec_clk    (rec_clk),
    .pb_clk     (pb_clk),
    .aon_clk    (aon_clk)
  );

  // --------------------------------------------------------------------------
  //  Registers
  // --------------------------------------------------------------------------

  logic [31:0] rec_base;
  logic [31:0] rec_units;
  logic [31:0] ing_packets;
  logic [31:0] pb_base;
  logic [31:0] pb_count;
  logic [31:0] pb_units;
  logic        pb_done;
  logic [31:0] cpl_stray;

  rse_regs #(
    .NUM_DRIVES (NUM_DRIVES)
  ) u_regs (
    .apb_clk         (apb_clk),
    .apb_port_reset  (apb_port_reset),
    .apb_reset       (apb_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_clk        (aon_clk),
    .core_reset      (core_reset),
    .rec_enable      (rec_enable),
    .rec_base        (rec_base),
    .pb_enable       (pb_enable),
    .pb_base         (pb_base),
    .pb_count        (pb_count),
    .rec_busy        (rec_busy),
    .rec_units       (rec_units),
    .ing_packets     (ing_packets),
    .pb_busy         (pb_busy),
    .pb_done         (pb_done),
    .pb_units        (pb_units),
    .cpl_stray       (cpl_stray)
  );

  // --------------------------------------------------------------------------
  //  Playback path
  // --------------------------------------------------------------------------

  rse_playback #(
    .NUM_DRIVES (NUM_DRIVES)
  ) u_playback (
    .clk          (pb_clk),
    .port_reset   (core_port_reset),
    .reset        (core_reset),
    .pb_enable    (pb_enable),
    .pb_base      (pb_base),
    .pb_count     (pb_count),
    .pb_busy      (pb_busy),
    .pb_done      (pb_done),
    .pb_units     (pb_units),
    .cpl_stray    (cpl_stray),
    .rdq_valid    (rdq_valid),
    .rdq_drive    (rdq_drive),
    .rdq_unit     (rdq_unit),
    .rdq_tag      (rdq_tag),
    .rdq_ready    (rdq_ready),
    .cpl0_tdata   (cpl0_tdata),
    .cpl0_tvalid  (cpl0_tvalid),
    .cpl0_tlast   (cpl0_tlast),
    .cpl0_tid     (cpl0_tid),
    .cpl0_tready  (cpl0_tready),
    .cpl1_tdata   (cpl1_tdata),
    .cpl1_tvalid  (cpl1_tvalid),
    .cpl1_tlast   (cpl1_tlast),
    .cpl1_tid     (cpl1_tid),
    .cpl1_tready  (cpl1_tready),
    .pb_tdata     (pb_tdata),
    .pb_tvalid    (pb_tvalid),
    .pb_tlast     (pb_tlast),
    .pb_tready    (pb_tready)
  );

  // --------------------------------------------------------------------------
  //  Record path
  // --------------------------------------------------------------------------

  // record path begin
  assign ing_tready  = 1'b0;
  assign egr0_tdata  = '0;
  assign egr0_tvalid = 1'b0;
  assign egr0_tlast  = 1'b0;
  assign egr0_tdest  = '0;
  assign egr0_tuser  = '0;
  assign egr1_tdata  = '0;
  assign egr1_tvalid = 1'b0;
  assign egr1_tlast  = 1'b0;
  assign egr1_tdest  = '0;
  assign egr1_tuser  = '0;
  assign rec_busy    = 1'b0;
  assign rec_units   = '0;
  assign ing_packets = '0;
  // record path end

endmodule
