// =============================================================================
// fp_result_queue.sv  Lookup results in order, with window matches
// =============================================================================

module fp_result_queue #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Results of the read cycle, older first
  input  logic                          enter0_valid,
  input  logic                          enter1_valid,
  input  logic [1:0][32:0]              enter_key,
  input  logic [1:0]                    enter_lane,
  input  logic [1:0][2:0]               enter_slot,
  input  logic [1:0]                    enter_hit,
  input  logic [3:0]                    bank_hit,
  input  logic [3:0][39:0]              bank_payload,
  input  logic [1:0][3:0]               enter_invalid,
  input  logic                          enter_discard,

  // Window
  input  logic                          window_clear,
  input  logic [WINDOW_DEPTH-1:0]       window_valid,
  input  logic [WINDOW_DEPTH-1:0][32:0] window_key,
  input  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] window_older,
  input  logic [WINDOW_DEPTH-1:0]       window_retire,
  input  logic                          miss0,
  input  logic                          miss1,
  input  logic [WINDOW_DEPTH-1:0]       alloc_select0,
  input  logic [WINDOW_DEPTH-1:0]       alloc_select1,

  input  logic                          decide0,
  input  logic                          decide1,

  // Decide stage inputs
  output logic [1:0]                    head_valid,
  output logic [1:0][32:0]              head_key,
  output logic [1:0]                    head_lane,
  output logic [1:0][2:0]               head_slot,
  output logic [1:0]                    head_cache_hit,
  output logic [1:0][39:0]              head_payload,
  output logic [1:0][3:0]               head_invalid,
  output logic [1:0]                    head_window_hit,
  output logic [1:0][WINDOW_DEPTH-1:0]  head_window_select,
  output logic                          head_older_match
);

  localparam int W          = WINDOW_DEPTH;
  localparam int DEPTH      = WINDOW_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Fields written once per result, and fields that follow the window: match
  // select, cache hit and invalid ways. The update also forms the window hit.
  localparam int FIXED_BITS = 33 + 1 + 3 + 40 + 1;
  localparam int STORE_BITS = W + 1 + 4;
  localparam int MATCH_BITS = W + 1 + 1 + 4;

  // Slot pointers are one-hot, so every slot select is an AND-OR
  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] slots, input int step);
    logic [DEPTH-1:0] rotated;

    for (int i = 0; i < DEPTH; i++) begin
      rotated[(i + step) % DEPTH] = slots[i];
    end
    return rotated;
  endfunction

  logic [DEPTH-1:0]      read_slot;
  logic [DEPTH-1:0]      write_slot;
  logic [COUNT_BITS-1:0] count;

  logic [FIXED_BITS-1:0] fixed_q [DEPTH];
  logic [STORE_BITS-1:0] match_q [DEPTH];
  logic [32:0]           entry_key [DEPTH];

  for (genvar j = 0; j < DEPTH; j++) begin : g_key
    assign entry_key[j] = fixed_q[j][FIXED_BITS-1 -: 33];
  end

  // ---------------------------------------------------------------------------
  // Head fields
  // ---------------------------------------------------------------------------

  // The fields below feed the window write, the victim and the referenced
  // entry, and are read through the slot mux. The flags that decide are kept
  // in their own registers further down.
  for (genvar h = 0; h < 2; h++) begin : g_head
    logic [DEPTH-1:0]      select;
    logic [FIXED_BITS-1:0] fixed_term [DEPTH];
    logic [STORE_BITS-1:0] match_term [DEPTH];
    logic [FIXED_BITS-1:0] fixed;
    logic [STORE_BITS-1:0] match;

    assign select = rotate(read_slot, h);

    for (genvar j = 0; j < DEPTH; j++) begin : g_term
      assign fixed_term[j] = {FIXED_BITS{select[j]}} & fixed_q[j];
      assign match_term[j] = {STORE_BITS{select[j]}} & match_q[j];
    end

    always_comb begin
      fixed = '0;
      match = '0;
      for (int j = 0; j < DEPTH; j++) begin
        fixed = fixed | fixed_term[j];
        match = match | match_term[j];
      end
    end

    assign head_key[h]           = fixed[FIXED_BITS-1 -: 33];
    assign head_payload[h]       = fixed[40:1];
    assign head_window_select[h] = match[STORE_BITS-1 -: W];
    assign head_invalid[h]       = match[3:0];
  end

  // ---------------------------------------------------------------------------
  // Window tracking
  // ---------------------------------------------------------------------------

  // Every queued result keeps its youngest window match current, so that the
  // decide cycle reads a register instead of comparing against the window.
  // Entries allocated by this cycle's decisions are the youngest of all.
  // Each result is updated for zero, one and two decisions from early terms,
  // and the decisions themselves only pick the outcome at the end of the cycle.
  logic [W-1:0] window_kept;

  assign window_kept = ~window_retire;

  function automatic logic [MATCH_BITS-1:0] track(input logic [W-1:0]          select,
                                                  input logic                  cache_hit,
                                                  input logic [3:0]            invalid,
                                                  input logic                  same0,
                                                  input logic                  same1,
                                                  input logic [W-1:0]          fill_select0,
                                                  input logic [W-1:0]          fill_select1,
                                                  input logic                  clear);
    logic [W-1:0] kept;
    logic [W-1:0] select_next;
    logic         hit_next;

    kept = select & window_kept;

    // Entries of one key share a bank and retire in window order, so the
    // youngest match is the last of them to retire.
    if (clear) begin
      select_next = '0;
    end else if (same1) begin
      select_next = fill_select1;
    end else if (same0) begin
      select_next = fill_select0;
    end else begin
      select_next = kept;
    end

    hit_next = !clear && (same0 || same1 || (|kept));
    return {select_next, hit_next, cache_hit && !clear, invalid | {4{clear}}};
  endfunction

  // ---------------------------------------------------------------------------
  // Entering results
  // ---------------------------------------------------------------------------

  logic [1:0][36:0]           enter_fields;
  logic [1:0][STORE_BITS-1:0] enter_match;
  logic [1:0]                 enter_same0;
  logic [1:0]                 enter_same1;
  logic [32:0]                tail_key;
  logic [1:0]                 enter_older_match;

  // With an empty queue the first result becomes head 0 and has no older
  logic [DEPTH-1:0] tail_slot;
  logic [32:0]      tail_term [DEPTH];

  assign tail_slot = rotate(write_slot, DEPTH - 1);

  for (genvar j = 0; j < DEPTH; j++) begin : g_tail
    assign tail_term[j] = {33{tail_slot[j]}} & entry_key[j];
  end

  always_comb begin
    tail_key = '0;
    for (int j = 0; j < DEPTH; j++) begin
      tail_key = tail_key | tail_term[j];
    end
  end

  assign enter_older_match[0] = enter_key[0] == tail_key;
  assign enter_older_match[1] = enter_key[1] == enter_key[0];

  for (genvar k = 0; k < 2; k++) begin : g_enter
    logic [W-1:0] window_match;
    logic [W-1:0] youngest;
    logic         cache_hit;
    logic [3:0]   invalid;

    for (genvar i = 0; i < W; i++) begin : g_window
      logic [W-1:0] younger;

      assign window_match[i] = window_valid[i] && (window_key[i] == enter_key[k]);

      for (genvar y = 0; y < W; y++) begin : g_younger
        assign younger[y] = window_older[y][i];
      end

      assign youngest[i] = window_match[i] && !(|(window_match & younger));
    end

    // A read that may have seen the cache before or during a clear counts as
    // a read of the empty cache.
    assign cache_hit = enter_hit[k] && !enter_discard;
    assign invalid   = enter_invalid[k] | {4{enter_discard}};

    assign enter_same0[k] = miss0 && (enter_key[k] == head_key[0]);
    assign enter_same1[k] = miss1 && (enter_key[k] == head_key[1]);
    assign enter_fields[k] = {enter_key[k], enter_lane[k], enter_slot[k]};
    assign enter_match[k] = {youngest, cache_hit, invalid};
  end

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0] enter_slot0;
  logic [DEPTH-1:0] enter_slot1;

  assign enter_slot0 = write_slot;
  assign enter_slot1 = rotate(write_slot, 1);

  // Tracked state of the entering results and of the stored ones after zero,
  // one and two decisions
  logic [1:0][MATCH_BITS-1:0] enter_stay;
  logic [1:0][MATCH_BITS-1:0] enter_after1;
  logic [1:0][MATCH_BITS-1:0] enter_after2;
  logic [MATCH_BITS-1:0]      old_stay [DEPTH];
  logic [MATCH_BITS-1:0]      old_after1 [DEPTH];
  logic [MATCH_BITS-1:0]      old_after2 [DEPTH];

  for (genvar k = 0; k < 2; k++) begin : g_enter_track
    logic [W-1:0] select;
    logic         cache_hit;
    logic [3:0]   invalid;

    assign select    = enter_match[k][STORE_BITS-1 -: W];
    assign cache_hit = enter_match[k][4];
    assign invalid   = enter_match[k][3:0];

    assign enter_stay[k]   = track(select, cache_hit, invalid, 1'b0, 1'b0,
                                   alloc_select0, alloc_select1, window_clear);
    assign enter_after1[k] = track(select, cache_hit, invalid, enter_same0[k], 1'b0,
                                   alloc_select0, alloc_select1, window_clear);
    assign enter_after2[k] = track(select, cache_hit, invalid, enter_same0[k], enter_same1[k],
                                   alloc_select0, alloc_select1, window_clear);
  end

  for (genvar j = 0; j < DEPTH; j++) begin : g_slot
    logic                  write0;
    logic                  write1;
    logic                  same0;
    logic                  same1;
    logic [W-1:0]          select;
    logic [STORE_BITS-1:0] stay;
    logic [STORE_BITS-1:0] after1;
    logic [STORE_BITS-1:0] after2;
    logic [STORE_BITS-1:0] match_next;
    logic [STORE_BITS-1:0] match_reg;
    logic [FIXED_BITS-1:0] fixed_reg;
    logic                  fixed_clk;

    assign write0 = enter0_valid && enter_slot0[j];
    assign write1 = enter1_valid && enter_slot1[j];
    assign same0  = miss0 && (entry_key[j] == head_key[0]);
    assign same1  = miss1 && (entry_key[j] == head_key[1]);
    assign select = match_q[j][STORE_BITS-1 -: W];

    assign old_stay[j]   = track(select, match_q[j][4], match_q[j][3:0], 1'b0, 1'b0,
                                 alloc_select0, alloc_select1, window_clear);
    assign old_after1[j] = track(select, match_q[j][4], match_q[j][3:0], same0, 1'b0,
                                 alloc_select0, alloc_select1, window_clear);
    assign old_after2[j] = track(select, match_q[j][4], match_q[j][3:0], same0, same1,
                                 alloc_select0, alloc_select1, window_clear);

    // The window hit is not stored, it follows from the select
    always_comb begin
      if (write0) begin
        stay   = {enter_stay[0][MATCH_BITS-1 -: W], enter_stay[0][4:0]};
        after1 = {enter_after1[0][MATCH_BITS-1 -: W], enter_after1[0][4:0]};
        after2 = {enter_after2[0][MATCH_BITS-1 -: W], enter_after2[0][4:0]};
      end else if (write1) begin
        stay   = {enter_stay[1][MATCH_BITS-1 -: W], enter_stay[1][4:0]};
        after1 = {enter_after1[1][MATCH_BITS-1 -: W], enter_after1[1][4:0]};
        after2 = {enter_after2[1][MATCH_BITS-1 -: W], enter_after2[1][4:0]};
      end else begin
        stay   = {old_stay[j][MATCH_BITS-1 -: W], old_stay[j][4:0]};
        after1 = {old_after1[j][MATCH_BITS-1 -: W], old_after1[j][4:0]};
        after2 = {old_after2[j][MATCH_BITS-1 -: W], old_after2[j][4:0]};
      end
    end

    always_comb begin
      if (decide1) begin
        match_next = after2;
      end else if (decide0) begin
        match_next = after1;
      end else begin
        match_next = stay;
      end
    end

    always_ff @(posedge clk) begin
      match_reg <= match_next;
    end

    clock_gate u_fixed_gate (
      .clk       (clk),
      .enable    (write0 || write1),
      .scan_en   (scan_en),
      .gated_clk (fixed_clk)
    );

    // The payload comes straight from the banks through a one-hot select,
    // which folds the bank and the port choice into one AND-OR on the
    // cache read path.
    logic [3:0]  payload_bank;
    logic [39:0] payload;

    for (genvar b = 0; b < 4; b++) begin : g_payload_bank
      assign payload_bank[b] = write0 ? (enter_key[0][1:0] == 2'(b)) : (enter_key[1][1:0] == 2'(b));
    end

    always_comb begin
      payload = '0;
      for (int b = 0; b < 4; b++) begin
        payload = payload | ({40{payload_bank[b]}} & bank_payload[b]);
      end
    end

    always_ff @(posedge fixed_clk) begin
      fixed_reg <= {write0 ? enter_fields[0] : enter_fields[1], payload,
                    write0 ? enter_older_match[0] : enter_older_match[1]};
    end

    assign match_q[j] = match_reg;
    assign fixed_q[j] = fixed_reg;
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  logic [1:0]            entered;
  logic [COUNT_BITS-1:0] count_stay;
  logic [COUNT_BITS-1:0] count_next;
  logic [DEPTH-1:0]      read_next;
  logic [DEPTH-1:0]      write_next;

  assign entered = {1'b0, enter0_valid} + {1'b0, enter1_valid};
  assign count_stay = count + COUNT_BITS'(entered);

  always_comb begin
    if (decide1) begin
      count_next = count_stay - COUNT_BITS'(2);
      read_next  = rotate(read_slot, 2);
    end else if (decide0) begin
      count_next = count_stay - COUNT_BITS'(1);
      read_next  = rotate(read_slot, 1);
    end else begin
      count_next = count_stay;
      read_next  = read_slot;
    end

    if (enter1_valid) begin
      write_next = rotate(write_slot, 2);
    end else if (enter0_valid) begin
      write_next = rotate(write_slot, 1);
    end else begin
      write_next = write_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot  <= DEPTH'(1);
      write_slot <= DEPTH'(1);
      count      <= '0;
    end else begin
      read_slot  <= read_next;
      write_slot <= write_next;
      count      <= count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Head flags
  // ---------------------------------------------------------------------------

  // Registered copies of the flags that the decision depends on, and of the
  // segment slot that indexes the segment table, for the results that will
  // be the heads after zero, one or two decisions. An entering result that
  // becomes a head is taken straight from the read stage, which keeps the
  // slot mux off the cache read path.
  localparam int FLAG_BITS = 1 + 1 + 1 + 1 + 3;

  logic [1:0]                valid_q;
  logic [1:0][FLAG_BITS-1:0] flags_q;

  logic [2:0][1:0]                valid_choice;
  logic [2:0][1:0][FLAG_BITS-1:0] flags_choice;

  for (genvar n = 0; n < 3; n++) begin : g_choice
    for (genvar h = 0; h < 2; h++) begin : g_head
      localparam int POSITION = n + h;

      logic [DEPTH-1:0]     slot;
      logic [FLAG_BITS-1:0] term [DEPTH];
      logic [FLAG_BITS-1:0] stored;
      logic [1:0]           enter_window_hit;
      logic [3:0]           hit_bank;
      logic                 enter_cache_hit;

      assign slot = rotate(read_slot, POSITION);

      // Window hit, cache hit, older match, lane and segment slot
      for (genvar j = 0; j < DEPTH; j++) begin : g_term
        logic [1:0] hits;

        if (n == 0) begin : g_stay
          assign hits = old_stay[j][5:4];
        end else if (n == 1) begin : g_after1
          assign hits = old_after1[j][5:4];
        end else begin : g_after2
          assign hits = old_after2[j][5:4];
        end

        assign term[j] = {FLAG_BITS{slot[j]}} & {hits, fixed_q[j][0], fixed_q[j][44:41]};
      end

      always_comb begin
        stored = '0;
        for (int j = 0; j < DEPTH; j++) begin
          stored = stored | term[j];
        end
      end

      for (genvar k = 0; k < 2; k++) begin : g_enter
        if (n == 0) begin : g_stay
          assign enter_window_hit[k] = enter_stay[k][5];
        end else if (n == 1) begin : g_after1
          assign enter_window_hit[k] = enter_after1[k][5];
        end else begin : g_after2
          assign enter_window_hit[k] = enter_after2[k][5];
        end
      end

      // The cache hit of an entering result comes straight from the banks
      // through a one-hot select, as the slot payload does.
      for (genvar b = 0; b < 4; b++) begin : g_hit_bank
        assign hit_bank[b] = !enter_discard && !window_clear
                             && ((count == COUNT_BITS'(POSITION)) ? (enter_key[0][1:0] == 2'(b))
                                                                    : (enter_key[1][1:0] == 2'(b)));
      end

      assign enter_cache_hit = |(hit_bank & bank_hit);

      always_comb begin
        if (count > COUNT_BITS'(POSITION)) begin
          flags_choice[n][h] = stored;
        end else if (count == COUNT_BITS'(POSITION)) begin
          flags_choice[n][h] = {enter_window_hit[0], enter_cache_hit, enter_older_match[0],
                                enter_lane[0], enter_slot[0]};
        end else begin
          flags_choice[n][h] = {enter_window_hit[1], enter_cache_hit, enter_older_match[1],
                                enter_lane[1], enter_slot[1]};
        end
      end

      assign valid_choice[n][h] = count_stay > COUNT_BITS'(POSITION);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 2'b00;
    end else if (decide1) begin
      valid_q <= valid_choice[2];
    end else if (decide0) begin
      valid_q <= valid_choice[1];
    end else begin
      valid_q <= valid_choice[0];
    end
  end

  always_ff @(posedge clk) begin
    if (decide1) begin
      flags_q <= flags_choice[2];
    end else if (decide0) begin
      flags_q <= flags_choice[1];
    end else begin
      flags_q <= flags_choice[0];
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_flags
    assign head_valid[h]      = valid_q[h];
    assign head_window_hit[h] = flags_q[h][6];
    assign head_cache_hit[h]  = flags_q[h][5];
    assign head_lane[h]       = flags_q[h][3];
    assign head_slot[h]       = flags_q[h][2:0];
  end

  assign head_older_match = flags_q[1][4];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (count_next <= COUNT_BITS'(DEPTH));
      assert (!decide0 || valid_q[0]);
      assert (!decide1 || (decide0 && valid_q[1]));
      assert (!enter1_valid || enter0_valid);
    end
  end

endmodule
