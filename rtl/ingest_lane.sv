// =============================================================================
// ingest_lane.sv      Ingest port, segment slots, hash and buffer
// =============================================================================

module ingest_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Host port
  input  logic         lane_valid,
  input  logic         lane_first,
  output logic         lane_ready,
  input  logic [255:0] lane_data,
  input  logic [23:0]  lane_handle,

  // Control and status
  input  logic         ingest_enable,
  input  logic [7:0]   slot_free_mask,
  output logic         dropped,

  // Fingerprint event
  output logic         fp_valid,
  output logic [63:0]  fp_value,
  output logic [31:0]  fp_crc,
  output logic [23:0]  fp_handle,
  output logic [2:0]   fp_slot,

  // Buffer read
  input  logic         buf_rd_en,
  input  logic [2:0]   buf_rd_slot,
  input  logic [3:0]   buf_rd_beat,
  output logic [255:0] buf_rd_data
);

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  logic         ready_q;
  logic         accept;
  logic         in_valid_q;
  logic         in_first_q;
  logic [255:0] in_data_q;
  logic [23:0]  in_handle_q;
  logic         data_clk;
  logic         handle_clk;

  assign accept = lane_valid & ready_q;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= accept;
  end

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    in_first_q <= lane_first;
    in_data_q  <= lane_data;
  end

  clock_gate u_handle_gate (
    .clk       (clk),
    .enable    (accept & lane_first),
    .scan_en   (scan_en),
    .gated_clk (handle_clk)
  );

  always_ff @(posedge handle_clk) begin
    in_handle_q <= lane_handle;
  end

  // ---------------------------------------------------------------------------
  // Segment tracking
  // ---------------------------------------------------------------------------

  logic       inside_q;
  logic [3:0] beat_count_q;
  logic [2:0] seg_slot_q;
  logic [7:0] busy_q;

  logic       take;
  logic       cut;
  logic       allocate;
  logic       last_beat;
  logic [2:0] free_slot;
  logic [2:0] write_slot;
  logic [3:0] write_beat;
  logic       inside_next;
  logic [3:0] beat_count_next;
  logic [7:0] busy_next;

  // Lowest free slot
  always_comb begin
    free_slot = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (!busy_q[i])
        free_slot = 3'(i);
    end
  end

  // Beat classification
  assign take       = in_valid_q & (in_first_q | inside_q);
  assign cut        = in_valid_q & in_first_q & inside_q;
  assign allocate   = in_valid_q & in_first_q & ~inside_q;
  assign last_beat  = take & ~in_first_q & (beat_count_q == 4'd15);
  assign write_slot = allocate ? free_slot : seg_slot_q;
  assign write_beat = in_first_q ? 4'd0 : beat_count_q;

  // Next state
  always_comb begin
    inside_next     = inside_q;
    beat_count_next = beat_count_q;
    if (in_valid_q & in_first_q) begin
      inside_next     = 1'b1;
      beat_count_next = 4'd1;
    end else if (take) begin
      inside_next     = (beat_count_q != 4'd15);
      beat_count_next = beat_count_q + 4'd1;
    end
  end

  assign busy_next = (busy_q | ({7'd0, allocate} << free_slot)) & ~slot_free_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      inside_q     <= 1'b0;
      beat_count_q <= 4'd0;
      seg_slot_q   <= 3'd0;
      busy_q       <= 8'd0;
    end else begin
      inside_q     <= inside_next;
      beat_count_q <= beat_count_next;
      seg_slot_q   <= write_slot;
      busy_q       <= busy_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready and drop pulse
  // ---------------------------------------------------------------------------

  // The beat on the port in this cycle is not yet in the input register, so
  // its effect on the segment state is looked ahead here. Only a first beat
  // outside a segment needs a slot, and it cannot follow an allocating beat
  // directly, so one free slot after this cycle's frees is enough. The port
  // inputs arrive late, so the outcomes for no beat, a first beat and a
  // following beat are formed from registers and picked in the last gates.
  logic slot_left;
  logic ready_idle;
  logic ready_first;
  logic ready_follow;
  logic ready_next;
  logic dropped_q;

  assign slot_left    = ~&busy_next;
  // ingest_enable falls late on a CRC error report, so it is the last gate
  assign ready_idle   = inside_next | slot_left;
  assign ready_first  = 1'b1;
  assign ready_follow = (inside_next & (beat_count_next != 4'd15)) | slot_left;
  assign ready_next   = ingest_enable & (!accept ? ready_idle : lane_first ? ready_first : ready_follow);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q   <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      ready_q   <= ready_next;
      dropped_q <= cut;
    end
  end

  assign lane_ready = ready_q;
  assign dropped    = dropped_q;

  // ---------------------------------------------------------------------------
  // Hash
  // ---------------------------------------------------------------------------

  fp_hash u_hash (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .beat_valid (take),
    .beat_first (in_first_q),
    .beat_last  (last_beat),
    .beat_data  (in_data_q),
    .fp_valid   (fp_valid),
    .fp_value   (fp_value),
    .fp_crc     (fp_crc)
  );

  // Handle and slot of the finished segment. They load with the last beat,
  // one cycle before the hash state, because a new first beat may replace
  // the handle register in the next cycle.
  logic        event_clk;
  logic [23:0] fp_handle_q;
  logic [2:0]  fp_slot_q;

  clock_gate u_event_gate (
    .clk       (clk),
    .enable    (last_beat),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk) begin
    fp_handle_q <= in_handle_q;
    fp_slot_q   <= seg_slot_q;
  end

  assign fp_handle = fp_handle_q;
  assign fp_slot   = fp_slot_q;

  // ---------------------------------------------------------------------------
  // Segment buffer
  // ---------------------------------------------------------------------------

  seg_buffer u_buffer (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .wr_en   (take),
    .wr_slot (write_slot),
    .wr_beat (write_beat),
    .wr_data (in_data_q),
    .rd_en   (buf_rd_en),
    .rd_slot (buf_rd_slot),
    .rd_beat (buf_rd_beat),
    .rd_data (buf_rd_data)
  );

endmodule
