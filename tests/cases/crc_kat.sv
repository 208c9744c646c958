// =============================================================================
// crc_kat.sv          CRC known answers and ingest lane fingerprints
// =============================================================================

`timescale 1ns/1ps

module crc_kat;

  import dwm_crc_pkg::*;

  // Check values of the two CRCs over ASCII "123456789"
  localparam logic [63:0] KAT_CRC64  = 64'h995D_C9BB_DF19_39FA;
  localparam logic [31:0] KAT_CRC32C = 32'hE306_9283;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Bytewise reference
  // ---------------------------------------------------------------------------

  logic [7:0] message [0:511];

  function automatic logic [63:0] reference_crc64(input int count);
    logic [63:0] crc;
    crc = '1;
    for (int k = 0; k < count; k++) begin
      crc ^= {56'd0, message[k]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? (crc >> 1) ^ 64'hC96C_5795_D787_0F42 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] reference_crc32c(input int count);
    logic [31:0] crc;
    crc = '1;
    for (int k = 0; k < count; k++) begin
      crc ^= {24'd0, message[k]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'h82F6_3B78 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  localparam logic [8191:0] HEADER_MATRIX = crc32c_data_matrix(28);
  localparam logic [31:0]   HEADER_OFFSET = crc32c_data_offset(28);

  function automatic logic [31:0] header_crc(input logic [255:0] word);
    for (int j = 0; j < 32; j++) begin
      header_crc[j] = ^(word & HEADER_MATRIX[256*j +: 256]) ^ HEADER_OFFSET[j];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Lane under test
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         lane_valid = 1'b0;
  logic         lane_first = 1'b0;
  logic         lane_ready;
  logic [255:0] lane_data = '0;
  logic [23:0]  lane_handle = '0;
  logic         ingest_enable = 1'b0;
  logic [7:0]   slot_free_mask = '0;
  logic         dropped;
  logic         fp_valid;
  logic [63:0]  fp_value;
  logic [31:0]  fp_crc;
  logic [23:0]  fp_handle;
  logic [2:0]   fp_slot;
  logic         buf_rd_en = 1'b0;
  logic [2:0]   buf_rd_slot = '0;
  logic [3:0]   buf_rd_beat = '0;
  logic [255:0] buf_rd_data;

  ingest_lane dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .lane_valid     (lane_valid),
    .lane_first     (lane_first),
    .lane_ready     (lane_ready),
    .lane_data      (lane_data),
    .lane_handle    (lane_handle),
    .ingest_enable  (ingest_enable),
    .slot_free_mask (slot_free_mask),
    .dropped        (dropped),
    .fp_valid       (fp_valid),
    .fp_value       (fp_value),
    .fp_crc         (fp_crc),
    .fp_handle      (fp_handle),
    .fp_slot        (fp_slot),
    .buf_rd_en      (buf_rd_en),
    .buf_rd_slot    (buf_rd_slot),
    .buf_rd_beat    (buf_rd_beat),
    .buf_rd_data    (buf_rd_data)
  );

  always #0.5 clk = ~clk;

  // Cycle c runs from rising edge c to rising edge c + 1. Stimulus changes
  // and monitors sample at the falling edge, clear of the gated clocks.
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Fingerprint events and drop pulses
  int          event_count = 0;
  int          event_cycle;
  logic [63:0] event_value;
  logic [31:0] event_crc;
  logic [23:0] event_handle;
  logic [2:0]  event_slot;
  int          drop_count = 0;

  always @(negedge clk) begin
    if (fp_valid === 1'b1) begin
      event_count++;
      event_cycle  = cycle;
      event_value  = fp_value;
      event_crc    = fp_crc;
      event_handle = fp_handle;
      event_slot   = fp_slot;
    end
    if (dropped === 1'b1)
      drop_count++;
  end

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------

  logic [255:0] beats [0:15];
  logic [255:0] stored [0:7][0:15];
  int           last_cycle;

  task automatic make_segment();
    for (int b = 0; b < 16; b++) begin
      for (int w = 0; w < 8; w++) begin
        beats[b][32*w +: 32] = $urandom;
      end
    end
    for (int k = 0; k < 512; k++) begin
      message[k] = beats[k / 32][8 * (k % 32) +: 8];
    end
  endtask

  // Holds the beat until it is accepted; last_cycle is its accepting cycle
  task automatic send_beat(input bit first, input logic [255:0] data, input logic [23:0] handle);
    lane_valid  = 1'b1;
    lane_first  = first;
    lane_data   = data;
    lane_handle = handle;
    while (lane_ready !== 1'b1) begin
      @(negedge clk);
    end
    last_cycle = cycle;
    @(negedge clk);
    lane_valid = 1'b0;
    lane_first = 1'b0;
  endtask

  task automatic send_beats(input int count, input logic [23:0] handle);
    for (int b = 0; b < count; b++) begin
      send_beat(b == 0, beats[b], handle);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Sends a full segment and checks its event against the reference. Ready
  // is expected to stay high for all 16 beats and to be ready_after in the
  // cycle after the last one.
  task automatic check_segment(input logic [23:0] handle, input logic [2:0] slot, input bit ready_after,
                               input string name);
    int events_before;
    int first_cycle;
    events_before = event_count;
    make_segment();
    send_beat(1'b1, beats[0], handle);
    first_cycle = last_cycle;
    for (int b = 1; b < 16; b++) begin
      send_beat(1'b0, beats[b], handle);
    end
    check(last_cycle == first_cycle + 15, {name, " beats back to back"});
    check(lane_ready === ready_after, {name, " ready after the last beat"});
    for (int b = 0; b < 16; b++) begin
      stored[slot][b] = beats[b];
    end
    wait_cycles(4);
    check(event_count == events_before + 1, {name, " one event"});
    check(event_cycle == last_cycle + 3, {name, " event in cycle L+3"});
    check(event_value == reference_crc64(512), {name, " fingerprint"});
    check(event_crc == reference_crc32c(512), {name, " payload CRC"});
    check(event_handle == handle, {name, " handle"});
    check(event_slot == slot, {name, " slot"});
  endtask

  // Reads all 16 beats of a slot back to back, data two cycles later
  task automatic check_readback(input logic [2:0] slot);
    int errors;
    errors = 0;
    for (int i = 0; i < 18; i++) begin
      buf_rd_en   = (i < 16);
      buf_rd_slot = slot;
      buf_rd_beat = 4'(i);
      if (i >= 2 && buf_rd_data !== stored[slot][i - 2])
        errors++;
      @(negedge clk);
    end
    buf_rd_en = 1'b0;
    check(errors == 0, $sformatf("readback of slot %0d", slot));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [63:0] crc64;
    logic [31:0] crc32;
    string       text;

    // Package functions on the check string
    text  = "123456789";
    crc64 = '1;
    crc32 = '1;
    for (int k = 0; k < 9; k++) begin
      crc64 = crc64_byte(crc64, text[k]);
      crc32 = crc32c_byte(crc32, text[k]);
      message[k] = text[k];
    end
    $display("CRC-64/XZ(\"123456789\")  = %h", ~crc64);
    $display("CRC-32C(\"123456789\")    = %h", ~crc32);
    check(~crc64 == KAT_CRC64, "package CRC-64/XZ check value");
    check(~crc32 == KAT_CRC32C, "package CRC-32C check value");
    check(reference_crc64(9) == KAT_CRC64, "reference CRC-64/XZ check value");
    check(reference_crc32c(9) == KAT_CRC32C, "reference CRC-32C check value");

    // Beat function against 32 byte steps
    make_segment();
    crc64 = '1;
    for (int k = 0; k < 32; k++) begin
      crc64 = crc64_byte(crc64, message[k]);
    end
    check(crc64_beat('1, beats[0]) == crc64, "crc64_beat against byte steps");

    // Matrix form over a 28-byte prefix, as for a header
    make_segment();
    check(header_crc(beats[0]) == reference_crc32c(28), "CRC-32C matrix over 28 bytes");

    // Reset
    wait_cycles(4);
    rst = 1'b0;
    ingest_enable = 1'b1;
    wait_cycles(2);
    check(lane_ready === 1'b1, "ready after reset");
    check(fp_valid === 1'b0 && dropped === 1'b0, "event outputs known after reset");

    // Segments back to back, then after a gap
    check_segment(24'hA1B2C3, 3'd0, 1'b1, "segment 0");
    check_segment(24'h000001, 3'd1, 1'b1, "segment 1");
    wait_cycles(5);
    check_segment(24'hFFFFFF, 3'd2, 1'b1, "segment 2");
    check(drop_count == 0, "no drop for whole segments");

    // Beats without first while idle are taken and dropped
    make_segment();
    send_beat(1'b0, beats[3], 24'h123456);
    send_beat(1'b0, beats[4], 24'h123456);
    wait_cycles(5);
    check(event_count == 3, "idle beats make no event");
    check(drop_count == 0, "idle beats are not counted");

    // A first beat after five beats cuts the segment short and reuses slot 3
    make_segment();
    send_beats(5, 24'h0BAD00);
    check_segment(24'h00C0DE, 3'd3, 1'b1, "segment after cut");
    check(drop_count == 1, "cut segment counted once");

    check_readback(3'd0);
    check_readback(3'd3);

    // Fill slots 4 to 7, then ready falls with no slot left
    for (int s = 4; s < 8; s++) begin
      check_segment(24'(s), 3'(s), s < 7, $sformatf("segment in slot %0d", s));
    end
    check(lane_ready === 1'b0, "not ready with every slot taken");
    check_readback(3'd7);

    // Free slot 5 for one cycle, ready follows in the next
    slot_free_mask = 8'h20;
    @(negedge clk);
    slot_free_mask = 8'h00;
    check(lane_ready === 1'b1, "ready one cycle after a free");
    check_segment(24'h555555, 3'd5, 1'b0, "segment in freed slot");
    check(lane_ready === 1'b0, "not ready again");

    // With no other slot free, a first beat in place of beat 15 keeps ready
    slot_free_mask = 8'h40;
    @(negedge clk);
    slot_free_mask = 8'h00;
    make_segment();
    send_beats(15, 24'h0BAD01);
    check_segment(24'h666666, 3'd6, 1'b0, "segment cut at beat 15");
    check(drop_count == 2, "second cut segment counted");

    // Free every slot, then disable
    slot_free_mask = 8'hFF;
    @(negedge clk);
    slot_free_mask = 8'h00;
    ingest_enable  = 1'b0;
    @(negedge clk);
    check(lane_ready === 1'b0, "not ready while disabled");
    ingest_enable = 1'b1;
    @(negedge clk);
    check(lane_ready === 1'b1, "ready when enabled");
    check_segment(24'hABCDEF, 3'd0, 1'b1, "segment after frees");

    // Reset in mid-segment, then beats without first until the next first beat
    make_segment();
    send_beats(7, 24'h0BAD02);
    rst = 1'b1;
    wait_cycles(4);
    rst = 1'b0;
    wait_cycles(1);
    check(lane_ready === 1'b1, "ready after a reset in mid-segment");
    send_beat(1'b0, beats[7], 24'h0BAD02);
    send_beat(1'b0, beats[8], 24'h0BAD02);
    check_segment(24'h777777, 3'd0, 1'b1, "segment after reset");
    check(event_count == 12, "no event for the segment cut by reset");
    check(drop_count == 2, "reset cut is not counted");

    $display("crc_kat: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Guard against a hung handshake
  initial begin
    #20000;
    $display("FAIL timeout");
    $display("crc_kat: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
