// =============================================================================
// decide.sv           Decide stage, window, sequence and credits
// =============================================================================

module decide #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Segment data of the fingerprint events
  input  logic                          lane0_fp_valid,
  input  logic [2:0]                    lane0_fp_slot,
  input  logic [23:0]                   lane0_fp_handle,
  input  logic [31:0]                   lane0_fp_crc,
  input  logic                          lane1_fp_valid,
  input  logic [2:0]                    lane1_fp_slot,
  input  logic [23:0]                   lane1_fp_handle,
  input  logic [31:0]                   lane1_fp_crc,

  // Lookup results, older first
  input  logic [1:0]                    head_valid,
  input  logic [1:0][32:0]              head_key,
  input  logic [1:0]                    head_lane,
  input  logic [1:0][2:0]               head_slot,
  input  logic [1:0]                    head_cache_hit,
  input  logic [1:0][39:0]              head_payload,
  input  logic [1:0][3:0]               head_invalid,
  input  logic [1:0]                    head_window_hit,
  input  logic [1:0][WINDOW_DEPTH-1:0]  head_window_select,
  input  logic                          head_older_match,
  input  logic                          clear_busy,

  // Window
  input  logic [WINDOW_DEPTH-1:0]       window_retire,
  output logic                          decide0,
  output logic                          decide1,
  output logic                          miss0,
  output logic                          miss1,
  output logic [WINDOW_DEPTH-1:0]       alloc_select0,
  output logic [WINDOW_DEPTH-1:0]       alloc_select1,
  output logic [WINDOW_DEPTH-1:0]       window_valid,
  output logic [WINDOW_DEPTH-1:0][32:0] window_key,
  output logic [WINDOW_DEPTH-1:0][1:0]  window_way,
  output logic [WINDOW_DEPTH-1:0][39:0] window_entry,

  // Link state
  input  logic                          link_up,
  input  logic                          recovering,
  input  logic                          crc_error,
  input  logic                          decide_enable,
  input  logic [15:0]                   ack_seq,
  input  logic                          credit_add,
  input  logic                          credit_load,
  input  logic [15:0]                   credit_count,

  // Other units
  input  logic                          rc_synced,
  // At most 512 frames are outstanding, so ten bits of release_seq suffice
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                   release_seq,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]                    frame_room,
  input  logic [2:0]                    rc_room,
  input  logic                          dedup_enable,

  // Registered pushes to link_tx, rc_port and cpl_unit, older first
  output logic                          push0_valid,
  output logic                          push0_kind,
  output logic [1:0]                    push0_op,
  output logic                          push0_lane,
  output logic [2:0]                    push0_slot,
  output logic [15:0]                   push0_seq,
  output logic [23:0]                   push0_handle,
  output logic [23:0]                   push0_target,
  output logic [23:0]                   push0_ref_handle,
  output logic [15:0]                   push0_ref_seq,
  output logic [31:0]                   push0_crc,
  output logic                          push1_valid,
  output logic                          push1_kind,
  output logic [1:0]                    push1_op,
  output logic                          push1_lane,
  output logic [2:0]                    push1_slot,
  output logic [15:0]                   push1_seq,
  output logic [23:0]                   push1_handle,
  output logic [23:0]                   push1_target,
  output logic [23:0]                   push1_ref_handle,
  output logic [15:0]                   push1_ref_seq,
  output logic [31:0]                   push1_crc,

  output logic [7:0]                    slot_free0,
  output logic [7:0]                    slot_free1,
  output logic [15:0]                   next_seq,
  output logic [15:0]                   seq_plus1,
  output logic [15:0]                   seq_plus2,
  output logic                          ingest_enable,
  output logic [31:0]                   data_frames,
  output logic [31:0]                   ref_frames
);

  localparam int W = WINDOW_DEPTH;

  // ---------------------------------------------------------------------------
  // Segment table
  // ---------------------------------------------------------------------------

  logic [1:0][23:0] segment_handle;
  logic [1:0][31:0] segment_crc;

  decide_segment_table u_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_valid  ({lane1_fp_valid, lane0_fp_valid}),
    .write_slot   ({lane1_fp_slot, lane0_fp_slot}),
    .write_handle ({lane1_fp_handle, lane0_fp_handle}),
    .write_crc    ({lane1_fp_crc, lane0_fp_crc}),
    .read_lane    (head_lane),
    .read_slot    (head_slot),
    .read_handle  (segment_handle),
    .read_crc     (segment_crc)
  );

  // ---------------------------------------------------------------------------
  // Sequence numbers
  // ---------------------------------------------------------------------------

  // next_seq + 1 and next_seq + 2 are registers of their own, so decide1
  // only selects between flops. With one adder behind the select, synthesis
  // made decide1 the carry-in and rippled it through the low byte.
  logic [15:0] seq_plus3;
  logic [15:0] seq_plus4;
  logic        seq_clk;

  // seq_plus4 is formed from seq_plus1 so that the two sums share no operand
  assign seq_plus3 = seq_plus2 + 16'd1;
  assign seq_plus4 = seq_plus1 + 16'd3;

  clock_gate u_seq_gate (
    .clk       (clk),
    .enable    (rst || decide0),
    .scan_en   (scan_en),
    .gated_clk (seq_clk)
  );

  always_ff @(posedge seq_clk) begin
    if (rst) begin
      next_seq  <= 16'd0;
      seq_plus1 <= 16'd1;
      seq_plus2 <= 16'd2;
    end else begin
      next_seq  <= decide1 ? seq_plus2 : seq_plus1;
      seq_plus1 <= decide1 ? seq_plus3 : seq_plus2;
      seq_plus2 <= decide1 ? seq_plus4 : seq_plus3;
    end
  end

  // The partner's acknowledgment is held beside next_seq for the acknowledgment
  // compare of revision B. Nothing reads it in revision A, so it is kept
  // through synthesis explicitly.
  (* keep = "true" *)
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] ack_seq_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    ack_seq_q <= ack_seq;
  end

  // ---------------------------------------------------------------------------
  // Outstanding limit
  // ---------------------------------------------------------------------------

  // next_seq - release_seq lies in 0..512, so ten bits decide it, and equality
  // with next_seq - 512 or next_seq - 511 replaces a subtract and compare
  logic full_512;
  logic full_511;

  assign full_512 = release_seq[9:0] == {~next_seq[9], next_seq[8:0]};
  assign full_511 = full_512 || (release_seq[9:0] == {~seq_plus1[9], seq_plus1[8:0]});

  // ---------------------------------------------------------------------------
  // Match
  // ---------------------------------------------------------------------------

  // Priority: the older decision of this cycle, the youngest window entry,
  // then the registered cache read.
  logic hit0;
  logic hit1;
  logic older_hit1;

  assign hit0       = dedup_enable && (head_window_hit[0] || head_cache_hit[0]);
  assign older_hit1 = dedup_enable && head_older_match && !hit0;
  assign hit1       = older_hit1 || (dedup_enable && (head_window_hit[1] || head_cache_hit[1]));

  // ---------------------------------------------------------------------------
  // Stall
  // ---------------------------------------------------------------------------

  logic has_1;
  logic has_2;
  logic has_17;
  logic has_18;
  logic has_34;
  logic go;
  logic credit_ok0;
  logic credit_ok1;

  // The queues hold the pushes of the previous cycle only from the next
  // cycle on. Their room flags are given for none, one and two more entries,
  // and the push register picks one.
  // The push valids are copied here in inverted form, so that synthesis
  // does not merge the copies with the outgoing ones, which placement pulls
  // toward the queues.
  logic idle0;
  logic idle1;
  logic frame_ok;
  logic rc_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle0 <= 1'b1;
      idle1 <= 1'b1;
    end else begin
      idle0 <= !decide0;
      idle1 <= !decide1;
    end
  end

  assign frame_ok = !idle1 ? frame_room[2] : (!idle0 ? frame_room[1] : frame_room[0]);
  assign rc_ok    = !idle1 ? rc_room[2] : (!idle0 ? rc_room[1] : rc_room[0]);

  // decide_enable is link_up without recovery or a report, in one flop
  assign go = decide_enable && !clear_busy && frame_ok && rc_ok;

  assign credit_ok0 = hit0 ? has_1 : has_17;
  assign credit_ok1 = (hit0 && hit1) ? has_2 : ((hit0 || hit1) ? has_18 : has_34);

  // The younger decides only beside the older, with resources for both
  assign decide0 = head_valid[0] && go && !full_512 && credit_ok0;
  assign decide1 = decide0 && head_valid[1] && !full_511 && credit_ok1;

  // A miss enters the window only if it decides. The window users get miss0
  // and miss1 early and the decisions last, as the final select.
  logic alloc0;
  logic alloc1;

  assign miss0  = dedup_enable && !hit0;
  assign miss1  = dedup_enable && !hit1;
  assign alloc0 = decide0 && miss0;
  assign alloc1 = decide1 && miss1;

  decide_credit u_credit (
    .clk          (clk),
    .rst          (rst),
    .credit_add   (credit_add),
    .credit_load  (credit_load),
    .credit_count (credit_count),
    .decide0      (decide0),
    .decide1      (decide1),
    .hit0         (hit0),
    .hit1         (hit1),
    .has_1        (has_1),
    .has_2        (has_2),
    .has_17       (has_17),
    .has_18       (has_18),
    .has_34       (has_34)
  );

  // ---------------------------------------------------------------------------
  // Referenced entry
  // ---------------------------------------------------------------------------

  logic [1:0][39:0] window_payload;
  logic [39:0]      reference0;
  logic [39:0]      reference1;

  for (genvar k = 0; k < 2; k++) begin : g_payload
    logic [39:0] masked [W];
    logic [39:0] payload;

    for (genvar i = 0; i < W; i++) begin : g_entry
      assign masked[i] = {40{head_window_select[k][i]}} & window_entry[i];
    end

    always_comb begin
      payload = '0;
      for (int i = 0; i < W; i++) begin
        payload = payload | masked[i];
      end
    end

    assign window_payload[k] = payload;
  end

  always_comb begin
    if (head_window_hit[0]) begin
      reference0 = window_payload[0];
    end else begin
      reference0 = head_payload[0];
    end
  end

  // A match on the older decision of the cycle is resolved after the push
  // register, to keep hit0 off the payload selects
  always_comb begin
    if (head_window_hit[1]) begin
      reference1 = window_payload[1];
    end else begin
      reference1 = head_payload[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Victim way
  // ---------------------------------------------------------------------------

  // A miss takes the lowest way that is invalid in its read and not claimed
  // by a window entry or the older decision of the same set, else the bank's
  // rotating pointer.
  logic [1:0][3:0] claimed;
  logic [3:0]      open0;
  logic [3:0]      open1;
  logic [3:0]      victim0_onehot;
  logic [1:0]      victim0;
  logic [1:0]      victim1;
  logic            pointer0;
  logic            pointer1;
  logic            same_set;
  logic            same_bank;
  logic [1:0]      bank0;
  logic [1:0]      bank1;
  logic [1:0]      pointer [4];

  assign bank0     = head_key[0][1:0];
  assign bank1     = head_key[1][1:0];
  assign same_set  = head_key[0][9:0] == head_key[1][9:0];
  assign same_bank = bank0 == bank1;

  for (genvar k = 0; k < 2; k++) begin : g_claim
    logic [3:0] term [W];
    logic [3:0] claim;

    for (genvar i = 0; i < W; i++) begin : g_entry
      logic same;

      assign same    = window_valid[i] && (window_key[i][9:0] == head_key[k][9:0]);
      assign term[i] = {4{same}} & (4'd1 << window_way[i]);
    end

    always_comb begin
      claim = '0;
      for (int i = 0; i < W; i++) begin
        claim = claim | term[i];
      end
    end

    assign claimed[k] = claim;
  end

  function automatic logic [1:0] lowest_way(input logic [2:0] ways);
    if (ways[0]) begin
      return 2'd0;
    end else if (ways[1]) begin
      return 2'd1;
    end else if (ways[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  assign open0          = head_invalid[0] & ~claimed[0];
  assign pointer0       = open0 == 4'd0;
  assign victim0        = pointer0 ? pointer[bank0] : lowest_way(open0[2:0]);
  assign victim0_onehot = 4'd1 << victim0;

  assign open1    = head_invalid[1] & ~claimed[1]
                    & ~(victim0_onehot & {4{same_set && dedup_enable && !hit0}});
  assign pointer1 = open1 == 4'd0;

  // Two pointer victims of one bank in a cycle take p and p + 1
  always_comb begin
    if (!pointer1) begin
      victim1 = lowest_way(open1[2:0]);
    end else if (pointer0 && same_bank && !hit0) begin
      victim1 = pointer[bank1] + 2'd1;
    end else begin
      victim1 = pointer[bank1];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_pointer
    logic [1:0] step;
    logic [1:0] pointer_q;

    assign step = {1'b0, alloc0 && pointer0 && (bank0 == 2'(b))}
                  + {1'b0, alloc1 && pointer1 && (bank1 == 2'(b))};

    always_ff @(posedge clk) begin
      if (rst) begin
        pointer_q <= 2'd0;
      end else begin
        pointer_q <= pointer_q + step;
      end
    end

    assign pointer[b] = pointer_q;
  end

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------

  decide_window #(
    .WINDOW_DEPTH (W)
  ) u_window (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear        (crc_error),
    .retire       (window_retire),
    .write0_valid (head_valid[0]),
    .write0_key   (head_key[0]),
    .write0_way   (victim0),
    .write0_entry ({segment_handle[0], next_seq}),
    .write1_valid (head_valid[1]),
    .write1_key   (head_key[1]),
    .write1_way   (victim1),
    .write1_entry ({segment_handle[1], seq_plus1}),
    .alloc0       (alloc0),
    .alloc1       (alloc1),
    .valid        (window_valid),
    .key          (window_key),
    .way          (window_way),
    .entry        (window_entry),
    .select0      (alloc_select0),
    .select1      (alloc_select1)
  );

  // ---------------------------------------------------------------------------
  // Push register
  // ---------------------------------------------------------------------------

  // The pushes are registered here and written into the far queues one cycle
  // later. link_tx and rc_port bypass this register into their issue and
  // output stages, so no port latency moves.
  logic push0_clk;
  logic push1_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      push0_valid <= 1'b0;
      push1_valid <= 1'b0;
    end else begin
      push0_valid <= decide0;
      push1_valid <= decide1;
    end
  end

  clock_gate u_push0_gate (
    .clk       (clk),
    .enable    (head_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (push0_clk)
  );

  clock_gate u_push1_gate (
    .clk       (clk),
    .enable    (head_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (push1_clk)
  );

  // The payload of a match is stored as read, and the kind picks it after
  // the register, so the hit flags drive only the kind bits here.
  logic [39:0] push0_reference;
  logic [39:0] push1_reference;
  logic [39:0] push1_match;
  logic        push1_older;

  always_ff @(posedge push0_clk) begin
    push0_kind      <= hit0;
    push0_lane      <= head_lane[0];
    push0_slot      <= head_slot[0];
    push0_seq       <= next_seq;
    push0_handle    <= segment_handle[0];
    push0_reference <= reference0;
    push0_crc       <= segment_crc[0];
  end

  always_ff @(posedge push1_clk) begin
    push1_kind      <= hit1;
    push1_older     <= older_hit1;
    push1_lane      <= head_lane[1];
    push1_slot      <= head_slot[1];
    push1_seq       <= seq_plus1;
    push1_handle    <= segment_handle[1];
    push1_reference <= reference1;
    push1_crc       <= segment_crc[1];
  end

  assign push1_match = push1_older ? {push0_handle, push0_seq} : push1_reference;

  assign push0_op         = {1'b0, push0_kind};
  assign push0_target     = push0_kind ? push0_reference[39:16] : push0_handle;
  assign push0_ref_handle = push0_kind ? push0_reference[39:16] : 24'd0;
  assign push0_ref_seq    = push0_kind ? push0_reference[15:0] : 16'd0;

  assign push1_op         = {1'b0, push1_kind};
  assign push1_target     = push1_kind ? push1_match[39:16] : push1_handle;
  assign push1_ref_handle = push1_kind ? push1_match[39:16] : 24'd0;
  assign push1_ref_seq    = push1_kind ? push1_match[15:0] : 16'd0;

  // ---------------------------------------------------------------------------
  // Slot frees of hits
  // ---------------------------------------------------------------------------

  logic [1:0] free_hit;

  assign free_hit[0] = decide0 && hit0;
  assign free_hit[1] = decide1 && hit1;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free0 <= 8'd0;
      slot_free1 <= 8'd0;
    end else begin
      slot_free0 <= ({8{free_hit[0] && !head_lane[0]}} & (8'd1 << head_slot[0]))
                    | ({8{free_hit[1] && !head_lane[1]}} & (8'd1 << head_slot[1]));
      slot_free1 <= ({8{free_hit[0] && head_lane[0]}} & (8'd1 << head_slot[0]))
                    | ({8{free_hit[1] && head_lane[1]}} & (8'd1 << head_slot[1]));
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // Frames are counted one cycle after their decision, off the decide path
  logic [1:0] count_data;
  logic [1:0] count_ref;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_data <= 2'd0;
      count_ref  <= 2'd0;
    end else begin
      count_data <= {1'b0, decide0 && !hit0} + {1'b0, decide1 && !hit1};
      count_ref  <= {1'b0, free_hit[0]} + {1'b0, free_hit[1]};
    end
  end

  decide_frame_counter u_data_count (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .increment (count_data),
    .count     (data_frames)
  );

  decide_frame_counter u_ref_count (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .increment (count_ref),
    .count     (ref_frames)
  );

  // Every term is a register, so the lanes see the enable in the cycle after
  // the link state changes.
  assign ingest_enable = link_up && !clear_busy && rc_synced && !recovering;

endmodule
