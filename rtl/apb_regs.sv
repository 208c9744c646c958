// =============================================================================
// apb_regs.sv         APB register slave and APB end of loop
// =============================================================================

module apb_regs (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Address bits 1 and 0 are ignored, and CTRL holds one bit
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        loop_req,
  output logic        loop_dedup_enable,
  input  logic        loop_ack,

  input  logic [3:0]  status_flags,
  input  logic [31:0] data_frames,
  input  logic [31:0] ref_frames,
  input  logic [31:0] crc_errors,
  input  logic [31:0] dropped
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE = 32'h4457_4D0A;

  localparam logic [9:0] INDEX_ID          = 10'h000;
  localparam logic [9:0] INDEX_CTRL        = 10'h001;
  localparam logic [9:0] INDEX_STATUS      = 10'h002;
  localparam logic [9:0] INDEX_DATA_FRAMES = 10'h004;
  localparam logic [9:0] INDEX_REF_FRAMES  = 10'h005;
  localparam logic [9:0] INDEX_CRC_ERRORS  = 10'h006;
  localparam logic [9:0] INDEX_DROPPED     = 10'h007;

  logic [9:0]  index;
  logic        mapped;
  logic [31:0] read_value;

  logic        dedup_enable;
  logic [3:0]  status_copy;
  logic [31:0] data_frames_copy;
  logic [31:0] ref_frames_copy;
  logic [31:0] crc_errors_copy;
  logic [31:0] dropped_copy;

  assign index = apb_paddr[11:2];

  always_comb begin
    mapped     = 1'b1;
    read_value = 32'd0;
    case (index)
      INDEX_ID:          read_value = ID_VALUE;
      INDEX_CTRL:        read_value = {31'd0, dedup_enable};
      INDEX_STATUS:      read_value = {28'd0, status_copy};
      INDEX_DATA_FRAMES: read_value = data_frames_copy;
      INDEX_REF_FRAMES:  read_value = ref_frames_copy;
      INDEX_CRC_ERRORS:  read_value = crc_errors_copy;
      INDEX_DROPPED:     read_value = dropped_copy;
      default:           mapped     = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Bus access
  // ---------------------------------------------------------------------------

  // Read data and the error flag load in every selected cycle that does not
  // complete a transfer, so both are registered by the completing cycle.
  logic complete;
  logic read_load;
  logic read_clk;
  logic write_ctrl;

  assign complete   = apb_psel && apb_penable && apb_pready;
  assign read_load  = apb_psel && !complete;
  assign write_ctrl = complete && apb_pwrite && (index == INDEX_CTRL);

  clock_gate u_read_gate (
    .clk       (apb_clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    apb_prdata <= read_value;
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
      dedup_enable <= 1'b1;
    end else begin
      apb_pready <= 1'b1;
      if (read_load) begin
        apb_pslverr <= !mapped;
      end
      if (write_ctrl) begin
        dedup_enable <= apb_pwdata[0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration and status loop
  // ---------------------------------------------------------------------------

  logic ack_sync;
  logic loop_turn;
  logic primed;

  sync_cell u_ack_sync (
    .clk (apb_clk),
    .d   (loop_ack),
    .q   (ack_sync)
  );

  assign loop_turn = ack_sync == loop_req;

  // The first turn after reset only sends the configuration, because the
  // core has not yet loaded a snapshot for it.
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      loop_req          <= 1'b0;
      loop_dedup_enable <= 1'b1;
      primed            <= 1'b0;
    end else if (loop_turn) begin
      loop_req          <= !loop_req;
      loop_dedup_enable <= dedup_enable;
      primed            <= 1'b1;
    end
  end

  logic capture;
  logic capture_clk;

  assign capture = loop_turn && primed;

  clock_gate u_capture_gate (
    .clk       (apb_clk),
    .enable    (apb_rst || capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (apb_rst) begin
      status_copy      <= 4'd0;
      data_frames_copy <= 32'd0;
      ref_frames_copy  <= 32'd0;
      crc_errors_copy  <= 32'd0;
      dropped_copy     <= 32'd0;
    end else begin
      status_copy      <= status_flags;
      data_frames_copy <= data_frames;
      ref_frames_copy  <= ref_frames;
      crc_errors_copy  <= crc_errors;
      dropped_copy     <= dropped;
    end
  end

endmodule
