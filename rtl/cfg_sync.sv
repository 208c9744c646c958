// =============================================================================
// cfg_sync.sv         Core end of the configuration and status loop
// =============================================================================

module cfg_sync (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        loop_req,
  input  logic        loop_dedup_enable,
  output logic        loop_ack,

  output logic        dedup_enable,

  input  logic [31:0] data_count,
  input  logic [31:0] ref_count,
  input  logic        crc_error,
  input  logic        segment_dropped0,
  input  logic        segment_dropped1,
  input  logic        link_up,
  input  logic        clear_busy,
  input  logic        recovering,
  input  logic        rc_synced,

  output logic [3:0]  status_flags,
  output logic [31:0] data_frames,
  output logic [31:0] ref_frames,
  output logic [31:0] crc_errors,
  output logic [31:0] dropped
);

  // ---------------------------------------------------------------------------
  // Loop handshake
  // ---------------------------------------------------------------------------

  logic req_sync;
  logic loop_turn;

  sync_cell u_req_sync (
    .clk (clk),
    .d   (loop_req),
    .q   (req_sync)
  );

  assign loop_turn = req_sync != loop_ack;

  // The APB side holds its configuration bit stable while req differs from
  // ack, so it is captured here without a synchronizer. A core reset keeps
  // ack following req, because clearing it would make a turn that the APB
  // side has not asked for, and load the snapshot while it samples.
  always_ff @(posedge clk) begin
    if (rst) begin
      loop_ack     <= req_sync;
      dedup_enable <= 1'b1;
    end else if (loop_turn) begin
      loop_ack     <= !loop_ack;
      dedup_enable <= loop_dedup_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // Data and reference frames are counted in decide
  logic [1:0]  dropped_step;
  logic [31:0] crc_count;
  logic [31:0] dropped_count;
  logic        crc_clk;
  logic        dropped_clk;

  // The drop pulses come from the far lanes and are registered here first
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_step <= 2'd0;
    end else begin
      dropped_step <= 2'(segment_dropped0) + 2'(segment_dropped1);
    end
  end

  clock_gate u_crc_gate (
    .clk       (clk),
    .enable    (rst || crc_error),
    .scan_en   (scan_en),
    .gated_clk (crc_clk)
  );

  clock_gate u_dropped_gate (
    .clk       (clk),
    .enable    (rst || (dropped_step != 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (dropped_clk)
  );

  always_ff @(posedge crc_clk) begin
    if (rst) begin
      crc_count <= 32'd0;
    end else begin
      crc_count <= crc_count + 32'd1;
    end
  end

  always_ff @(posedge dropped_clk) begin
    if (rst) begin
      dropped_count <= 32'd0;
    end else begin
      dropped_count <= dropped_count + 32'(dropped_step);
    end
  end

  // ---------------------------------------------------------------------------
  // Status snapshot
  // ---------------------------------------------------------------------------

  // Loads go on in a core reset, so reads show the reset values and a
  // snapshot is loaded even when the APB side leaves reset first
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (loop_turn),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    status_flags <= {rc_synced, recovering, clear_busy, link_up};
    data_frames  <= data_count;
    ref_frames   <= ref_count;
    crc_errors   <= crc_count;
    dropped      <= dropped_count;
  end

endmodule
