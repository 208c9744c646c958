// =============================================================================
// cpl_unit.sv         Completion records and in-order release
// =============================================================================

module cpl_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        record0_valid,
  input  logic [8:0]  record0_seq,
  input  logic        record0_lane,
  input  logic        record0_dedup,
  input  logic [23:0] record0_handle,
  input  logic        record1_valid,
  input  logic [8:0]  record1_seq,
  input  logic        record1_lane,
  input  logic        record1_dedup,
  input  logic [23:0] record1_handle,

  input  logic        rc_ack,
  input  logic [15:0] ack_seq,
  input  logic        ack_load,
  input  logic [15:0] ack_base,
  input  logic        ack_before,
  input  logic        error_valid_next,
  input  logic [15:0] error_start,
  input  logic [15:0] error_end_next,
  output logic [15:0] release_seq,

  output logic        cpl_valid,
  output logic        cpl_lane,
  output logic        cpl_dedup,
  output logic        cpl_error,
  output logic [23:0] cpl_handle
);

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  // The records arrive from the push register in decide, one cycle after
  // the decision, and are written in that cycle.
  logic [1:0]  record_valid;
  logic [25:0] record0_data;
  logic [25:0] record1_data;

  assign record_valid = {record1_valid, record0_valid};
  assign record0_data = {record0_dedup, record0_lane, record0_handle};
  assign record1_data = {record1_dedup, record1_lane, record1_handle};

  // ---------------------------------------------------------------------------
  // Release rule
  // ---------------------------------------------------------------------------

  logic [1:0] macro_write;
  logic       write_conflict;
  logic       read_go;
  logic       rc_acked;
  logic       covered;
  logic       in_error;

  for (genvar m = 0; m < 2; m++) begin : g_write
    assign macro_write[m] = (record_valid[0] && (record0_seq[0] == 1'(m)))
                            || (record_valid[1] && (record1_seq[0] == 1'(m)));
  end

  // The three conditions are flags for the current release_seq, registered
  // from the next-state values, so that the macro enables start from flops.
  assign write_conflict = macro_write[release_seq[0]];
  assign read_go        = rc_acked && (covered || in_error) && !write_conflict;

  // The sequence number after a release is kept in its own register, so the
  // flags below need no incrementer.
  logic        release_clk;
  logic [15:0] release_after;
  logic [15:0] release_second;

  clock_gate u_release_gate (
    .clk       (clk),
    .enable    (rst || read_go),
    .scan_en   (scan_en),
    .gated_clk (release_clk)
  );

  always_ff @(posedge release_clk) begin
    if (rst) begin
      release_seq    <= 16'd0;
      release_after  <= 16'd1;
      release_second <= 16'd2;
    end else begin
      release_seq    <= release_after;
      release_after  <= release_second;
      release_second <= release_second + 16'd1;
    end
  end

  // rc acknowledgments counted ahead of release_seq, modulo 1024. At most
  // 512 frames are outstanding, so ten bits suffice.
  logic [9:0] rc_pending;
  logic       rc_pending_clk;
  logic       rc_acked_next;

  always_comb begin
    case ({rc_ack, read_go})
      2'b10:   rc_acked_next = rc_pending != 10'h3FF;
      2'b01:   rc_acked_next = rc_pending != 10'd1;
      default: rc_acked_next = rc_pending != 10'd0;
    endcase
  end

  clock_gate u_rc_pending_gate (
    .clk       (clk),
    .enable    (rst || (rc_ack != read_go)),
    .scan_en   (scan_en),
    .gated_clk (rc_pending_clk)
  );

  always_ff @(posedge rc_pending_clk) begin
    if (rst) begin
      rc_pending <= 10'd0;
    end else if (rc_ack) begin
      rc_pending <= rc_pending + 10'd1;
    end else begin
      rc_pending <= rc_pending - 10'd1;
    end
  end

  // Partner ack coverage, from the sign of ack - release_seq. ack_load
  // settles late, so it only picks among four precomputed signs. A CRC
  // error report loads its base minus one, which is compared as the base
  // against the next sequence number.
  function automatic logic covers(input logic [15:0] ack, input logic [15:0] frame);
    return 16'(ack - frame) < 16'h8000;
  endfunction

  logic covered_next;

  always_comb begin
    case ({ack_load, read_go})
      2'b00:   covered_next = covers(ack_seq, release_seq);
      2'b01:   covered_next = covers(ack_seq, release_after);
      2'b10:   covered_next = ack_before ? covers(ack_base, release_after)
                                         : covers(ack_base, release_seq);
      default: covered_next = ack_before ? covers(ack_base, release_second)
                                         : covers(ack_base, release_after);
    endcase
  end

  // Errored range. A range is taken only while release_seq is at or before
  // its start S, and release_seq then steps through it one record at a time,
  // so equality with S and with the end replaces the range compare.
  // error_start is loaded only while the link is up, when the range is not
  // valid, so its current value is the next one whenever the next range is
  // valid.
  logic error_stay;
  logic error_step;
  logic in_error_next;

  assign error_stay    = (release_seq == error_start)
                         || (in_error && (release_seq != error_end_next));
  assign error_step    = (release_after == error_start)
                         || (in_error && (release_after != error_end_next));
  assign in_error_next = error_valid_next && (read_go ? error_step : error_stay);

  always_ff @(posedge clk) begin
    if (rst) begin
      rc_acked <= 1'b0;
      covered  <= 1'b0;
      in_error <= 1'b0;
    end else begin
      rc_acked <= rc_acked_next;
      covered  <= covered_next;
      in_error <= in_error_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion macros
  // ---------------------------------------------------------------------------

  // Entry seq[8:0] lives in macro seq[0] at word seq[8:1]. Bits 33 to 26
  // are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] macro_rdata [2];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic        write_second;
    logic        read_here;
    logic [7:0]  address;
    logic [33:0] wdata;

    assign write_second = record_valid[1] && (record1_seq[0] == 1'(m));
    assign read_here    = read_go && (release_seq[0] == 1'(m));
    assign address      = !macro_write[m] ? release_seq[8:1]
                          : write_second ? record1_seq[8:1] : record0_seq[8:1];
    assign wdata        = {8'd0, write_second ? record1_data : record0_data};

    sram_cpl u_sram (
      .clk   (clk),
      .ce    (macro_write[m] || read_here),
      .we    (macro_write[m]),
      .addr  (address),
      .wdata (wdata),
      .rdata (macro_rdata[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Completion port
  // ---------------------------------------------------------------------------

  logic        read_pending;
  logic        read_macro;
  logic        read_error;
  logic [25:0] read_data;
  logic        handle_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_macro <= release_seq[0];
      read_error <= in_error;
    end
  end

  assign read_data = read_macro ? macro_rdata[1][25:0] : macro_rdata[0][25:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid <= 1'b0;
      cpl_lane  <= 1'b0;
      cpl_dedup <= 1'b0;
      cpl_error <= 1'b0;
    end else begin
      cpl_valid <= read_pending;
      if (read_pending) begin
        cpl_lane  <= read_data[24];
        cpl_dedup <= read_data[25];
        cpl_error <= read_error;
      end
    end
  end

  clock_gate u_handle_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (handle_clk)
  );

  always_ff @(posedge handle_clk) begin
    cpl_handle <= read_data[23:0];
  end

endmodule
