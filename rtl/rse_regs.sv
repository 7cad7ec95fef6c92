// ============================================================================
//  rse_regs.sv                     APB registers and clock crossing
// ============================================================================

module rse_regs #(
  parameter int NUM_DRIVES = 16
) (
  input  logic        apb_clk,
  input  logic        apb_port_reset,
  input  logic        apb_reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Bits [1:0] of the address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_clk,
  input  logic        apb_rst_n,
  output logic        rec_enable,
  output logic [31:0] rec_base,
  output logic        pb_enable,
  output logic [31:0] pb_base,
  output logic [31:0] pb_count,
  input  logic        rec_busy,
  input  logic [31:0] rec_units,
  input  logic [31:0] ing_packets,
  input  logic        pb_busy,
  input  logic        pb_done,
  input  logic [31:0] pb_units,
  input  logic [31:0] cpl_stray
);

  // --------------------------------------------------------------------------
  //  Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ID_OFFSET          = 12'h000;
  localparam logic [11:0] CTRL_OFFSET        = 12'h004;
  localparam logic [11:0] STATUS_OFFSET      = 12'h008;
  localparam logic [11:0] REC_BASE_OFFSET    = 12'h010;
  localparam logic [11:0] REC_UNITS_OFFSET   = 12'h014;
  localparam logic [11:0] ING_PACKETS_OFFSET = 12'h018;
  localparam logic [11:0] PB_BASE_OFFSET     = 12'h020;
  localparam logic [11:0] PB_COUNT_OFFSET    = 12'h024;
  localparam logic [11:0] PB_UNITS_OFFSET    = 12'h028;
  localparam logic [11:0] CPL_STRAY_OFFSET   = 12'h02C;

  localparam logic [31:0] ID_VALUE = {16'h5253, 8'h01, 8'(NUM_DRIVES)};

  typedef struct packed {
    logic        pb_done;
    logic        pb_busy;
    logic        rec_busy;
    logic [31:0] rec_units;
    logic [31:0] ing_packets;
    logic [31:0] pb_units;
    logic [31:0] cpl_stray;
  } status_t;

  // --------------------------------------------------------------------------
  //  APB transfers
  // --------------------------------------------------------------------------

  logic [11:0] offset;
  logic        respond;
  logic        write;
  logic        ctrl_rec_en;
  logic        ctrl_pb_en;
  status_t     status_copy;
  logic [31:0] read_data;
  logic        read_error;
  logic        write_error;

  assign offset = {apb_paddr[11:2], 2'b00};
  assign write  = apb_psel & apb_penable & apb_pready & apb_pwrite & ~apb_pslverr;

  // A transfer is answered in the cycle after its setup phase. One that was
  // presented during the reset is answered once the port reset has ended.
  assign respond = apb_psel & ~apb_pready;

  // Read data
  always_comb begin
    read_data  = '0;
    read_error = 1'b0;
    case (offset)
      ID_OFFSET:          read_data = ID_VALUE;
      CTRL_OFFSET:        read_data = {30'b0, ctrl_pb_en, ctrl_rec_en};
      STATUS_OFFSET:      read_data = {29'b0, status_copy.pb_done, status_copy.pb_busy, status_copy.rec_busy};
      REC_BASE_OFFSET:    read_data = rec_base;
      REC_UNITS_OFFSET:   read_data = status_copy.rec_units;
      ING_PACKETS_OFFSET: read_data = status_copy.ing_packets;
      PB_BASE_OFFSET:     read_data = pb_base;
      PB_COUNT_OFFSET:    read_data = pb_count;
      PB_UNITS_OFFSET:    read_data = status_copy.pb_units;
      CPL_STRAY_OFFSET:   read_data = status_copy.cpl_stray;
      default:            read_error = 1'b1;
    endcase
  end

  // Write refusals
  // A base or count register is frozen while its enable is set, because the
  // core reads it across the clock boundary with no synchronizer.
  always_comb begin
    case (offset)
      CTRL_OFFSET:     write_error = 1'b0;
      REC_BASE_OFFSET: write_error = ctrl_rec_en;
      PB_BASE_OFFSET:  write_error = ctrl_pb_en;
      PB_COUNT_OFFSET: write_error = ctrl_pb_en;
      default:         write_error = 1'b1;
    endcase
  end

  // Response
  always_ff @(posedge apb_clk) begin
    if (apb_port_reset) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= respond;
      apb_pslverr <= respond & (apb_pwrite ? write_error : read_error);
    end
  end

  always_ff @(posedge apb_clk) begin
    if (respond && !apb_pwrite) begin
      apb_prdata <= read_data;
    end
  end

  // --------------------------------------------------------------------------
  //  Configuration registers
  // --------------------------------------------------------------------------

  // The enables clear with the port reset, one apb_clk edge ahead of the
  // base and count registers. The core has then seen them fall before the
  // data that they guard changes.
  always_ff @(posedge apb_clk) begin
    if (apb_port_reset) begin
      ctrl_rec_en <= 1'b0;
      ctrl_pb_en  <= 1'b0;
    end else if (write && offset == CTRL_OFFSET) begin
      ctrl_rec_en <= apb_pwdata[0];
      ctrl_pb_en  <= apb_pwdata[1];
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      rec_base <= '0;
    end else if (write && offset == REC_BASE_OFFSET) begin
      rec_base <= apb_pwdata;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      pb_base <= '0;
    end else if (write && offset == PB_BASE_OFFSET) begin
      pb_base <= apb_pwdata;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      pb_count <= '0;
    end else if (write && offset == PB_COUNT_OFFSET) begin
      pb_count <= apb_pwdata;
    end
  end

  // --------------------------------------------------------------------------
  //  Configuration into core_clk
  // --------------------------------------------------------------------------

  // The enables cross through a synchronizer. rec_base, pb_base and
  // pb_count cross as held data with none, because APB refuses to change
  // them while their enable is set and the core copies them only when it
  // sees the enable rise. The next write can complete 20 ns after an enable
  // change at the earliest, far longer than the synchronizer delay.
  //
  // The synchronizer keeps following CTRL through a core reset. Cleared, it
  // would hand the core a fresh rise of an enable that stayed set, and the
  // core would start again on its own.
  logic [1:0] ctrl_seen;
  logic       apb_live;

  rse_sync #(
    .WIDTH (2)
  ) u_ctrl_sync (
    .clk   (core_clk),
    .reset (1'b0),
    .d     ({ctrl_pb_en, ctrl_rec_en}),
    .q     (ctrl_seen)
  );

  // The raw APB reset pin masks the enables, so that a core leaving reset
  // before the APB registers have been cleared never acts on their
  // power-up value.
  rse_sync u_apb_live_sync (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (apb_rst_n),
    .q     (apb_live)
  );

  assign rec_enable = ctrl_seen[0] & apb_live;
  assign pb_enable  = ctrl_seen[1] & apb_live;

  // --------------------------------------------------------------------------
  //  Status into apb_clk
  // --------------------------------------------------------------------------

  // Four-phase handshake on a snapshot that is not reset. APB raises
  // request, and the core loads the snapshot as it raises acknowledge. APB
  // copies the snapshot and drops request, and the core then drops
  // acknowledge. The snapshot holds from the rise of acknowledge until the
  // core has seen request fall, so the copy never catches it moving.
  //
  // The core half has no reset and only follows request, so a core reset
  // cannot cut an acknowledge that APB is about to act on. After an APB
  // reset it returns to idle within three core_clk cycles.
  logic    request;
  logic    request_seen;
  logic    acknowledge;
  logic    acknowledge_seen;
  status_t core_status;
  status_t snapshot;

  assign core_status = '{
    pb_done:     pb_done,
    pb_busy:     pb_busy,
    rec_busy:    rec_busy,
    rec_units:   rec_units,
    ing_packets: ing_packets,
    pb_units:    pb_units,
    cpl_stray:   cpl_stray
  };

  // Core side
  rse_sync u_request_sync (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge core_clk) begin
    acknowledge <= request_seen;
  end

  always_ff @(posedge core_clk) begin
    if (request_seen && !acknowledge) begin
      snapshot <= core_status;
    end
  end

  // APB side
  rse_sync u_acknowledge_sync (
    .clk   (apb_clk),
    .reset (apb_reset),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      request <= 1'b0;
    end else if (!request && !acknowledge_seen) begin
      request <= 1'b1;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // Status copies
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      status_copy <= '0;
    end else if (request && acknowledge_seen) begin
      status_copy <= snapshot;
    end
  end

endmodule
