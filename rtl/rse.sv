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
    .apb_rst_n       (apb_rst_n),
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
  localparam int CHANNEL_SIZE = (NUM_DRIVES + 1) / 2;

  logic                              rec_start;
  logic [NUM_DRIVES-1:0]             queue_slot_free;
  logic [NUM_DRIVES-1:0]             queue_parity_pending;
  logic [NUM_DRIVES-1:0]             queue_idle;
  logic [NUM_DRIVES-1:0]             queue_head_ready;
  logic [NUM_DRIVES-1:0][31:0]       queue_head_unit;
  logic [NUM_DRIVES-1:0]             queue_read_request0;
  logic [NUM_DRIVES-1:0]             queue_read_request1;
  logic [NUM_DRIVES-1:0]             queue_read_drop0;
  logic [NUM_DRIVES-1:0]             queue_read_drop1;
  logic [NUM_DRIVES-1:0]             queue_read_valid0;
  logic [NUM_DRIVES-1:0]             queue_read_valid1;
  logic [NUM_DRIVES-1:0][255:0]      queue_read_data;

  logic                              ingest_take;
  logic                              ingest_take_pending;
  logic [3:0]                        ingest_take_beat;
  logic [3:0]                        ingest_take_line;
  logic                              ingest_take_first;
  logic                              ingest_write_valid;
  logic [3:0]                        ingest_write_beat;
  logic [3:0]                        ingest_write_line;
  logic                              ingest_write_first;
  logic [NUM_DRIVES-1:0]             ingest_write_mask;
  logic [1:0]                        ingest_channel_valid;
  logic [NUM_DRIVES-1:0]             ingest_channel_select;
  logic [NUM_DRIVES-1:0]             ingest_channel_parity_select;
  logic [1:0]                        ingest_channel_open;
  logic [1:0][3:0]                   ingest_channel_beat;
  logic [1:0][255:0]                 ingest_channel_data;
  logic                              ingest_stripe_close;
  logic                              ingest_stripe_release;
  logic                              ingest_done;

  logic [1:0]                        drain_channel_valid;
  logic [NUM_DRIVES-1:0]             drain_channel_select;
  logic [1:0][3:0]                   drain_channel_beat;
  logic [1:0][255:0]                 drain_channel_data;
  logic [NUM_DRIVES-1:0]             drain_busy;
  logic [NUM_DRIVES-1:0]             drain_mask;
  logic                              drain_line_free;
  logic                              parity_idle;
  logic                              egress_idle;

  rse_ingest #(
    .NUM_DRIVES (NUM_DRIVES)
  ) u_ingest (
    .clk                   (rec_clk),
    .aon_clk               (aon_clk),
    .port_reset            (core_port_reset),
    .reset                 (core_reset),
    .rec_enable            (rec_enable),
    .rec_busy              (rec_busy),
    .rec_units             (rec_units),
    .ing_packets           (ing_packets),
    .start                 (rec_start),
    .ing_tdata             (ing_tdata),
    .ing_tvalid            (ing_tvalid),
    .ing_tlast             (ing_tlast),
    .ing_tready            (ing_tready),
    .slot_free             (queue_slot_free),
    .parity_pending        (queue_parity_pending),
    .drain_busy            (drain_busy),
    .queue_idle            (queue_idle),
    .line_free             (drain_line_free),
    .parity_idle           (parity_idle),
    .egress_idle           (egress_idle),
    .take                  (ingest_take),
    .take_pending          (ingest_take_pending),
    .take_beat             (ingest_take_beat),
    .take_line             (ingest_take_line),
    .take_first            (ingest_take_first),
    .write_valid           (ingest_write_valid),
    .write_beat            (ingest_write_beat),
    .write_line            (ingest_write_line),
    .write_first           (ingest_write_first),
    .write_mask            (ingest_write_mask),
    .channel_valid         (ingest_channel_valid),
    .channel_select        (ingest_channel_select),
    .channel_parity_select (ingest_channel_parity_select),
    .channel_open          (ingest_channel_open),
    .channel_beat          (ingest_channel_beat),
    .channel_data          (ingest_channel_data),
    .stripe_close          (ingest_stripe_close),
    .stripe_release        (ingest_stripe_release),
    .ingest_done           (ingest_done)
  );

  rse_parity #(
    .NUM_DRIVES (NUM_DRIVES)
  ) u_parity (
    .clk                  (rec_clk),
    .reset                (core_reset),
    .start                (rec_start),
    .take                 (ingest_take),
    .take_pending         (ingest_take_pending),
    .take_beat            (ingest_take_beat),
    .take_line            (ingest_take_line),
    .take_first           (ingest_take_first),
    .write_valid          (ingest_write_valid),
    .write_beat           (ingest_write_beat),
    .write_line           (ingest_write_line),
    .write_first          (ingest_write_first),
    .channel_data         (ingest_channel_data),
    .stripe_close         (ingest_stripe_close),
    .stripe_release       (ingest_stripe_release),
    .ingest_done          (ingest_done),
    .channel_drain_valid  (drain_channel_valid),
    .channel_drain_select (drain_channel_select),
    .channel_drain_beat   (drain_channel_beat),
    .channel_drain_data   (drain_channel_data),
    .drain_busy           (drain_busy),
    .drain_mask           (drain_mask),
    .line_free            (drain_line_free),
    .parity_idle          (parity_idle)
  );

  for (genvar drive = 0; drive < NUM_DRIVES; drive++) begin : g_queue
    localparam int CHANNEL = drive / CHANNEL_SIZE;

    rse_drive_queue u_queue (
      .clk            (rec_clk),
      .reset          (core_reset),
      .start          (rec_start),
      .rec_base       (rec_base),
      .ingest_valid   (ingest_channel_valid[CHANNEL]),
      .ingest_select  (ingest_channel_select[drive]),
      .ingest_open    (ingest_channel_open[CHANNEL]),
      .parity_select  (ingest_channel_parity_select[drive]),
      .ingest_beat    (ingest_channel_beat[CHANNEL]),
      .ingest_data    (ingest_channel_data[CHANNEL]),
      .drain_valid    (drain_channel_valid[CHANNEL]),
      .drain_select   (drain_channel_select[drive]),
      .drain_beat     (drain_channel_beat[CHANNEL]),
      .drain_data     (drain_channel_data[CHANNEL]),
      .read_request   ({queue_read_request1[drive], queue_read_request0[drive]}),
      .read_drop      ({queue_read_drop1[drive], queue_read_drop0[drive]}),
      .read_valid     ({queue_read_valid1[drive], queue_read_valid0[drive]}),
      .read_data      (queue_read_data[drive]),
      .slot_free      (queue_slot_free[drive]),
      .parity_pending (queue_parity_pending[drive]),
      .head_ready     (queue_head_ready[drive]),
      .head_unit      (queue_head_unit[drive]),
      .idle           (queue_idle[drive])
    );
  end

  rse_egress #(
    .NUM_DRIVES (NUM_DRIVES)
  ) u_egress (
    .clk           (rec_clk),
    .port_reset    (core_port_reset),
    .reset         (core_reset),
    .head_ready    (queue_head_ready),
    .head_unit     (queue_head_unit),
    .ingest_mask   (ingest_write_mask),
    .drain_mask    (drain_mask),
    .read_request0 (queue_read_request0),
    .read_request1 (queue_read_request1),
    .read_drop0    (queue_read_drop0),
    .read_drop1    (queue_read_drop1),
    .read_valid0   (queue_read_valid0),
    .read_valid1   (queue_read_valid1),
    .read_data     (queue_read_data),
    .egr0_tdata    (egr0_tdata),
    .egr0_tvalid   (egr0_tvalid),
    .egr0_tlast    (egr0_tlast),
    .egr0_tdest    (egr0_tdest),
    .egr0_tuser    (egr0_tuser),
    .egr0_tready   (egr0_tready),
    .egr1_tdata    (egr1_tdata),
    .egr1_tvalid   (egr1_tvalid),
    .egr1_tlast    (egr1_tlast),
    .egr1_tdest    (egr1_tdest),
    .egr1_tuser    (egr1_tuser),
    .egr1_tready   (egr1_tready),
    .egress_idle   (egress_idle)
  );
  // record path end

endmodule
