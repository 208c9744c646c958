// ============================================================================
// dwm_tb.sv           Self-checking testbench of dwm_top
// ============================================================================

`timescale 1ns/1ps

package dwm_bench_pkg;
  import dwm_model_pkg::*;

  localparam int ITEM_SEGMENT = 0;
  localparam int ITEM_CUT     = 1;
  localparam int ITEM_JUNK    = 2;

  class lane_item;
    int          kind;
    data_block   block;
    logic [23:0] handle;
    int          beats;
    int          gap_before;
    int          beat_gap_percent;
    bit          isolated;
  endclass

  class lane_source;
    lane_item items [$];
    lane_item current;
    int       beat;
    int       gap;
    bit       hold;
    int       generate_count;
  endclass

  class link_message;
    longint      due;
    int          index;
    logic [63:0] data;
    bit          stale;
  endclass

  class engine_ack;
    longint due;
    bit     sync;
  endclass

  class stored_block;
    data_block block;
    int        index;
  endclass
endpackage

module dwm_tb;
  import dwm_model_pkg::*;
  import dwm_bench_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         apb_clk     = 1'b0;
  logic         apb_rst_n   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [7:0]   scan_in     = 8'd0;
  wire  [7:0]   scan_out;

  logic         drive_valid  [2] = '{1'b0, 1'b0};
  logic         drive_first  [2] = '{1'b0, 1'b0};
  logic [255:0] drive_data   [2] = '{256'd0, 256'd0};
  logic [23:0]  drive_handle [2] = '{24'd0, 24'd0};

  wire          lane0_valid  = drive_valid[0];
  wire          lane0_first  = drive_first[0];
  wire [255:0]  lane0_data   = drive_data[0];
  wire [23:0]   lane0_handle = drive_handle[0];
  wire          lane0_ready;
  wire          lane1_valid  = drive_valid[1];
  wire          lane1_first  = drive_first[1];
  wire [255:0]  lane1_data   = drive_data[1];
  wire [23:0]   lane1_handle = drive_handle[1];
  wire          lane1_ready;

  wire          link_tx_valid;
  wire          link_tx_sof;
  wire          link_tx_eof;
  wire [255:0]  link_tx_data;
  logic         link_rx_valid = 1'b0;
  logic [63:0]  link_rx_data  = 64'd0;

  wire          rc_req_valid;
  logic         rc_req_ready  = 1'b0;
  wire [1:0]    rc_req_op;
  wire [23:0]   rc_req_handle;
  wire [23:0]   rc_req_target;
  logic         rc_ack_valid  = 1'b0;
  logic         rc_ack_sync   = 1'b0;

  wire          cpl_valid;
  wire          cpl_lane;
  wire          cpl_dedup;
  wire          cpl_error;
  wire [23:0]   cpl_handle;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = 12'd0;
  logic [31:0]  apb_pwdata  = 32'd0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  dwm_top dut (.*);

  wire lane_ready [2];
  assign lane_ready[0] = lane0_ready;
  assign lane_ready[1] = lane1_ready;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_DATA_FRAMES = 12'h010;
  localparam logic [11:0] ADDR_REF_FRAMES  = 12'h014;
  localparam logic [11:0] ADDR_CRC_ERRORS  = 12'h018;
  localparam logic [11:0] ADDR_DROPPED     = 12'h01C;
  localparam logic [31:0] ID_VALUE         = 32'h4457_4D0A;

  localparam int LINK_DOWN     = 0;
  localparam int LINK_WAIT     = 1;
  localparam int LINK_UP       = 2;
  localparam int LINK_RECOVERY = 3;

  localparam int HEADER_LATENCY   = 13;
  localparam int RC_LATENCY       = 9;
  localparam int FIRST_INIT       = 1029;
  localparam int INIT_RETRY       = 1029;
  localparam int REPLY_DEADLINE   = 1022;
  localparam int RECOVERY_INIT    = 265;
  localparam int MESSAGE_TO_CPL   = 4;
  localparam int READY_AFTER_UP   = 3;
  localparam int CLEAR_DONE       = 258;
  // Releases under traffic wait for decision writes to the completion store,
  // so only isolated completions are held to the exact cycle.
  localparam int CPL_BOUND_LOOSE  = 64;

  // ==========================================================================
  // Run state
  // ==========================================================================

  string            test_name;
  int               seed;
  real              period_ns;
  real              apb_phase_ns;
  longint unsigned  random_state;
  int               errors;
  bit               keep_going;
  int               error_countdown;
  bit               run_over;
  longint           cycle;
  longint           apb_cycle;
  longint           watchdog_limit;
  longint           last_progress;

  dwm_model          model;
  fingerprint_solver solver;
  bit                ctrl_dedup;

  // Core reset
  bit                checking;
  bit                core_low;
  longint            reset_fall_edge;
  longint            release_edge;
  int                core_resets;

  // Per-index records of one core reset period
  longint            rc_ack_edge     [int];
  longint            link_cover_edge [int];
  longint            rc_visible_edge [int];
  longint            eof_edge        [int];
  longint            cpl_edge        [int];
  int                next_rc_index;
  int                next_ack_index;
  int                next_cpl_index;
  int                next_frame_index;
  int                link_ack_index;
  int                max_outstanding;

  // Reference-count port
  bit                expect_sync;
  longint            sync_handshake_edge;
  bit                synced;
  longint            sync_ack_edge;
  bit                rc_held;
  logic [49:0]       rc_held_fields;

  // Link
  int                link_state;
  int                init_epoch;
  int                last_init_epoch;
  logic [15:0]       last_init_seq;
  longint            last_init_edge;
  longint            init_due_edge;
  longint            reply_edge;
  longint            ready_due_edge;
  bit                tx_in_payload;
  int                tx_beat;
  decision           tx_decision;

  // CRC error recovery
  bit                recovering;
  bit                error_taken;
  int                error_index;
  int                error_end;
  longint            error_edge;
  bit                recovery_reply;
  longint            resume_edge;
  longint            early_ready_edge;
  longint            early_decision_edge;

  // Lanes
  lane_source        sources         [2];
  longint            beats_accepted  [2];
  bit                lane_in_segment [2];
  int                lane_count      [2];
  segment_record     lane_segment    [2];
  logic [23:0]       next_handle;
  stored_block       stored [$];

  // Generator
  int                gen_hit_percent;
  int                gen_min_reuse;
  int                gen_gap_percent;
  int                gen_beat_gap_percent;
  int                gen_cut_percent;
  int                gen_junk_percent;
  bit                gen_pattern;
  int                gen_pattern_position [2];
  int                gen_space_banks;
  int                gen_space_sets;
  int                gen_space_tags;
  int                gen_pool_size;
  int                gen_pool_next;
  data_block         pool [$];
  block_family       family;
  int                gen_fresh_percent;
  int                family_next;

  // Partner
  link_message       ack_pending     [$];
  link_message       credit_pending  [$];
  link_message       special_pending [$];
  link_message       driven_message;
  int                partner_ack_latency;
  int                partner_credit_latency;
  int                partner_reply_latency;
  int                partner_grant;
  int                partner_drop_inits;
  bit                partner_hold_acks;
  bit                partner_hold_credits;
  bit                partner_errored;
  bit                partner_prefer_credit;
  longint            partner_available;
  int                partner_last_received;
  int                partner_last_acked;

  // Metadata engine
  engine_ack         engine_queue [$];
  int                engine_latency;
  int                engine_ready_percent;
  bit                engine_stop_ready;
  longint            engine_last_due;
  bit                engine_sync_early;
  bit                engine_sync_flush;
  bit                engine_early_own;

  // Long runs
  int                forgotten_index;

  // APB
  bit                apb_checking;
  bit                apb_low;
  longint            apb_reset_fall;
  longint            apb_reset_rise;

  // ==========================================================================
  // Random numbers and errors
  // ==========================================================================

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int k = 0; k < 8; k++)
      value[32*k +: 32] = random32();
    return value;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20 || keep_going)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
    if (error_countdown == 0 && !keep_going)
      error_countdown = 40;
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    period_ns = 1.0;
    seed      = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    keep_going = $test$plusargs("keep_going");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    apb_phase_ns = 0.1 + 0.01 * real'(random_below(80));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(apb_phase_ns);
        forever #5.0 apb_clk = ~apb_clk;
      end
    join_none
  end

  // ==========================================================================
  // Core reset periods
  // ==========================================================================

  function automatic bit in_reset_window(longint tick);
    if (core_low)
      return tick >= reset_fall_edge + 3;
    return tick <= release_edge;
  endfunction

  function automatic bit core_running(longint tick);
    return !core_low && tick > release_edge;
  endfunction

  function automatic void start_core_period();
    model = new(ctrl_dedup);
    rc_ack_edge.delete();
    link_cover_edge.delete();
    rc_visible_edge.delete();
    eof_edge.delete();
    cpl_edge.delete();
    next_rc_index       = 0;
    next_ack_index      = 0;
    next_cpl_index      = 0;
    next_frame_index    = 0;
    link_ack_index      = -1;
    expect_sync         = 1;
    sync_handshake_edge = 0;
    synced              = 0;
    sync_ack_edge       = 0;
    rc_held             = 0;
    engine_early_own    = 0;
    link_state          = LINK_DOWN;
    init_epoch          = 0;
    last_init_epoch     = -1;
    last_init_seq       = 16'd0;
    last_init_edge      = 0;
    init_due_edge       = 0;
    reply_edge          = 0;
    ready_due_edge      = 0;
    tx_in_payload       = 0;
    tx_decision         = null;
    recovering          = 0;
    error_taken         = 0;
    error_index         = -1;
    error_end           = -1;
    error_edge          = 0;
    recovery_reply      = 0;
    resume_edge         = 0;
    early_ready_edge    = 0;
    early_decision_edge = 0;
    lane_in_segment[0]  = 0;
    lane_in_segment[1]  = 0;
    forgotten_index     = 0;
  endfunction

  function automatic bit errored(int index);
    return error_taken && index >= error_index && (error_end < 0 || index < error_end);
  endfunction

  function automatic void on_decided(decision item);
    stored_block entry;
    if (item.stale_hit)
      note($sformatf("index %0d hits the entry of handle %h that index %0d replaced, accepted",
                     item.index, item.ref_handle, item.evictor));
    if (item.kind == KIND_DATA) begin
      entry       = new();
      entry.block = item.segment.block;
      entry.index = item.index;
      stored.push_back(entry);
    end
  endfunction

  // Decides every segment up to index, in order, with the kind seen at a port
  function automatic decision decide_upto(int index, int hint_kind, logic [23:0] hint_ref, bit has_ref);
    decision result;
    while (model.next_index <= index) begin
      result = model.decide_next(model.next_index == index ? hint_kind : 0, hint_ref,
                                 model.next_index == index && has_ref);
      if (result == null)
        return null;
      on_decided(result);
    end
    return model.decided[index];
  endfunction

  // First sight of a decision at a port, with the earliest cycle it allows
  function automatic void decision_seen(int index, longint tick, string port, int latency);
    longint earliest;
    if (error_end >= 0 && index >= error_end) begin
      if (recovering) begin
        if (early_decision_edge == 0)
          early_decision_edge = tick - latency;
      end else if (tick < resume_edge + latency)
        fail($sformatf("%s shows index %0d at cycle %0d, before decisions resumed at %0d",
                       port, index, tick, resume_edge));
    end
    if (index - next_cpl_index >= 512 + 3)
      fail($sformatf("%s shows index %0d with %0d completions released: over 512 outstanding",
                     port, index, next_cpl_index));
    if (index + 1 - next_cpl_index > max_outstanding)
      max_outstanding = index + 1 - next_cpl_index;
  endfunction

  // ==========================================================================
  // Segment data
  // ==========================================================================

  function automatic data_block make_block(bit crafted, logic [32:0] low_bits);
    data_block block;
    block = new();
    for (int k = 0; k < 16; k++)
      block.data[256*k +: 256] = random_beat();
    if (crafted)
      block.data = solver.adjust(block.data, ({random32(), random32()} & 64'hFFFF_FFFE_0000_0000)
                                             | {31'd0, low_bits});
    block.fingerprint = crc64_xz(block.data, 4096);
    block.payload_crc = crc32c(block.data, 4096);
    if (crafted && block.fingerprint[32:0] != low_bits)
      fail("fingerprint solver missed its target");
    return block;
  endfunction

  function automatic logic [32:0] place(int bank, int set_index, int tag);
    return {tag[22:0], set_index[7:0], bank[1:0]};
  endfunction

  // ==========================================================================
  // Lane sources
  // ==========================================================================

  function automatic lane_item segment_item(data_block block, int gap_before);
    lane_item item;
    item = new();
    item.kind             = ITEM_SEGMENT;
    item.block            = block;
    item.handle           = next_handle;
    item.beats            = 16;
    item.gap_before       = gap_before;
    item.beat_gap_percent = 0;
    next_handle           = next_handle + 24'd1;
    return item;
  endfunction

  function automatic void queue_segment(int lane, data_block block, int gap_before);
    sources[lane].items.push_back(segment_item(block, gap_before));
  endfunction

  function automatic void queue_cut(int lane, data_block block, int beats);
    lane_item item;
    item       = segment_item(block, 0);
    item.kind  = ITEM_CUT;
    item.beats = beats;
    sources[lane].items.push_back(item);
  endfunction

  function automatic void queue_junk(int lane, int beats);
    lane_item item;
    item       = new();
    item.kind  = ITEM_JUNK;
    item.beats = beats;
    sources[lane].items.push_back(item);
  endfunction

  function automatic data_block pick_hit();
    int eligible;
    int start;
    stored_block candidate;
    eligible = 0;
    while (eligible < stored.size() && stored[eligible].index <= model.next_index - gen_min_reuse)
      eligible++;
    if (eligible == 0)
      return null;
    start = random_below(eligible);
    for (int k = 0; k < 8; k++) begin
      candidate = stored[(start + k) % eligible];
      if (model.is_cached(candidate.block))
        return candidate.block;
    end
    return null;
  endfunction

  function automatic data_block generate_block(int lane);
    data_block block;
    bit        want_hit;
    if (gen_pool_size > 0) begin
      if (family != null && chance(gen_fresh_percent)) begin
        family_next++;
        return family.member(32'(family_next));
      end
      if (pool.size() < gen_pool_size) begin
        block = make_block(0, '0);
        pool.push_back(block);
        return block;
      end
      gen_pool_next++;
      return pool[gen_pool_next % gen_pool_size];
    end
    if (gen_space_banks > 0)
      return make_block(1, place(random_below(gen_space_banks), random_below(gen_space_sets) * 37,
                                 random_below(gen_space_tags) * 1009 + 5));
    if (gen_pattern) begin
      want_hit = lane == 0 ? 1'((5'b01101 >> (gen_pattern_position[0] % 5)) & 1)
                           : 1'((5'b01011 >> (gen_pattern_position[1] % 5)) & 1);
      gen_pattern_position[lane]++;
    end else
      want_hit = chance(gen_hit_percent);
    if (want_hit) begin
      block = pick_hit();
      if (block != null)
        return block;
    end
    return make_block(0, '0);
  endfunction

  function automatic void generate_item(int lane);
    lane_item item;
    if (gen_junk_percent > 0 && chance(gen_junk_percent))
      queue_junk(lane, 1 + random_below(3));
    if (gen_cut_percent > 0 && chance(gen_cut_percent))
      queue_cut(lane, make_block(0, '0), 1 + random_below(15));
    item = segment_item(generate_block(lane), chance(gen_gap_percent) ? 1 + random_below(20) : 0);
    item.beat_gap_percent = gen_beat_gap_percent;
    sources[lane].items.push_back(item);
    sources[lane].generate_count--;
  endfunction

  function automatic bit lanes_idle();
    for (int lane = 0; lane < 2; lane++)
      if (sources[lane].current != null || sources[lane].items.size() != 0
          || sources[lane].generate_count > 0)
        return 0;
    return 1;
  endfunction

  function automatic void stop_generators();
    sources[0].generate_count = 0;
    sources[1].generate_count = 0;
  endfunction

  // Drivers change inputs on the falling edge only
  always @(negedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_source source;
      lane_item   item;
      source = sources[lane];
      if (source.current == null && source.items.size() == 0 && source.generate_count > 0)
        generate_item(lane);
      if (source.current == null && source.items.size() != 0 && !source.hold) begin
        source.current = source.items.pop_front();
        source.beat    = 0;
        source.gap     = source.current.gap_before;
      end
      item = source.current;
      if (item == null || source.gap > 0 || source.hold) begin
        drive_valid[lane] <= 1'b0;
        drive_first[lane] <= 1'b0;
        if (source.gap > 0)
          source.gap--;
      end else begin
        drive_valid[lane] <= 1'b1;
        if (item.kind == ITEM_JUNK) begin
          drive_first[lane]  <= 1'b0;
          drive_data[lane]   <= random_beat();
          drive_handle[lane] <= 24'(random32());
        end else begin
          drive_first[lane]  <= source.beat == 0;
          drive_data[lane]   <= item.block.beat(source.beat);
          drive_handle[lane] <= source.beat == 0 ? item.handle : 24'(random32());
        end
      end
    end
  end

  // ==========================================================================
  // Lane monitors
  // ==========================================================================

  function automatic void lane_ready_check(int lane, longint tick);
    if (!checking)
      return;
    if (in_reset_window(tick)) begin
      if (lane_ready[lane] !== 1'b0)
        fail($sformatf("lane%0d_ready is %b in core reset", lane, lane_ready[lane]));
      return;
    end
    if (!core_running(tick))
      return;
    if (tick == ready_due_edge && tick >= release_edge + CLEAR_DONE && lane_ready[lane] !== 1'b1)
      fail($sformatf("lane%0d_ready is not 1 three cycles after the reply and the SYNC acknowledgment", lane));
    if (lane_ready[lane] !== 1'b1)
      return;
    if (tick < release_edge + CLEAR_DONE)
      fail($sformatf("lane%0d_ready is 1 in cycle %0d after reset, before the cache clear ended",
                     lane, tick - release_edge));
    else if (link_state == LINK_RECOVERY) begin
      if (tick >= error_edge + 2)
        fail($sformatf("lane%0d_ready is 1 in CRC error recovery", lane));
    end else if (link_state != LINK_UP)
      fail($sformatf("lane%0d_ready is 1 while the link is not up", lane));
    else if (tick < reply_edge + READY_AFTER_UP)
      fail($sformatf("lane%0d_ready is 1 %0d cycles after the reply", lane, tick - reply_edge));
    else if (!synced || tick < sync_ack_edge + READY_AFTER_UP)
      fail($sformatf("lane%0d_ready is 1 before the SYNC acknowledgment took effect", lane));
    else if (recovering) begin
      if (early_ready_edge == 0)
        early_ready_edge = tick;
    end else if (error_taken && tick <= resume_edge)
      fail($sformatf("lane%0d_ready is 1 at %0d, before decisions resumed at %0d", lane, tick, resume_edge));
  endfunction

  function automatic void lane_accept(int lane, longint tick);
    lane_source    source;
    lane_item      item;
    segment_record segment;
    source = sources[lane];
    item   = source.current;
    if (item == null) begin
      fail($sformatf("lane %0d accepted a beat that the bench never offered", lane));
      return;
    end
    beats_accepted[lane]++;
    last_progress = tick;

    // Lane rules
    if (checking && core_running(tick)) begin
      if (drive_first[lane]) begin
        if (lane_in_segment[lane])
          model.dropped++;
        segment          = new();
        segment.lane     = lane;
        segment.handle   = drive_handle[lane];
        segment.block    = item.block;
        segment.isolated = item.isolated;
        lane_segment[lane]    = segment;
        lane_in_segment[lane] = 1;
        lane_count[lane]      = 1;
      end else if (lane_in_segment[lane]) begin
        lane_count[lane]++;
        if (lane_count[lane] == 16) begin
          lane_segment[lane].last_edge = tick;
          model.segment_done(lane_segment[lane]);
          lane_in_segment[lane] = 0;
        end
      end
    end

    source.beat++;
    if (source.beat == item.beats)
      source.current = null;
    else
      source.gap = chance(item.beat_gap_percent) ? 1 + random_below(3) : 0;
  endfunction

  // ==========================================================================
  // Link partner
  // ==========================================================================

  function automatic link_message message(longint due, int index, logic [63:0] data, bit stale);
    link_message item;
    item       = new();
    item.due   = due;
    item.index = index;
    item.data  = data;
    item.stale = stale;
    return item;
  endfunction

  function automatic logic [63:0] ack_message(logic [15:0] seq);
    return {32'd0, seq, 12'd0, 4'd1};
  endfunction

  function automatic logic [63:0] credit_message(int beats);
    return {32'd0, beats[15:0], 12'd0, 4'd2};
  endfunction

  function automatic logic [63:0] crc_error_message(logic [15:0] seq);
    return {32'd0, seq, 12'd0, 4'd3};
  endfunction

  function automatic logic [63:0] reply_message(logic [7:0] epoch, int grant, logic [15:0] base);
    return {16'd0, base, grant[15:0], epoch, 4'd0, 4'd4};
  endfunction

  function automatic void partner_frame_received(decision frame, longint tick);
    if (partner_errored)
      return;
    partner_last_received = frame.index;
    ack_pending.push_back(message(tick + partner_ack_latency, frame.index, ack_message(frame.seq()), 0));
    credit_pending.push_back(message(tick + partner_credit_latency, -1,
                                     credit_message(frame.kind == KIND_DATA ? 17 : 1), 0));
  endfunction

  function automatic void partner_init_received(logic [15:0] next_seq, int epoch, longint tick);
    partner_errored = 0;
    ack_pending.delete();
    credit_pending.delete();
    if (partner_drop_inits > 0) begin
      partner_drop_inits--;
      note($sformatf("partner drops INIT epoch %0d", epoch));
      return;
    end
    special_pending.push_back(message(tick + partner_reply_latency, -2,
                                      reply_message(epoch[7:0], partner_grant, next_seq - 16'd1), 0));
  endfunction

  function automatic void inject_crc_error(int index);
    partner_errored = 1;
    ack_pending.delete();
    credit_pending.delete();
    special_pending.push_back(message(cycle, index, crc_error_message(index[15:0]), 0));
  endfunction

  // A message outside the partner's own protocol, which the core must ignore
  function automatic void partner_send_stale(logic [63:0] data);
    special_pending.push_back(message(cycle, -1, data, 1));
  endfunction

  function automatic void partner_send_ack(int index);
    special_pending.push_back(message(cycle, index, ack_message(index[15:0]), 0));
  endfunction

  // A report that the partner's own state does not follow, to test the range rule
  function automatic void partner_send_crc_error(int index);
    special_pending.push_back(message(cycle, index, crc_error_message(index[15:0]), 0));
  endfunction

  function automatic void partner_send_credit(int beats);
    special_pending.push_back(message(cycle, -1, credit_message(beats), 0));
  endfunction

  // One message a cycle: specials first, then ACK and CREDIT in turn
  function automatic link_message partner_pick(longint tick);
    link_message picked;
    int          total;
    picked = null;
    if (special_pending.size() != 0 && special_pending[0].due <= tick)
      return special_pending.pop_front();
    for (int turn = 0; turn < 2 && picked == null; turn++) begin
      if ((turn == 0) == partner_prefer_credit) begin
        if (!partner_hold_credits && credit_pending.size() != 0 && credit_pending[0].due <= tick) begin
          total = 0;
          while (credit_pending.size() != 0 && credit_pending[0].due <= tick && total < 60000) begin
            total += int'(credit_pending[0].data[31:16]);
            void'(credit_pending.pop_front());
          end
          picked = message(tick, -1, credit_message(total), 0);
        end
      end else if (!partner_hold_acks && ack_pending.size() != 0 && ack_pending[0].due <= tick) begin
        while (ack_pending.size() != 0 && ack_pending[0].due <= tick)
          picked = ack_pending.pop_front();
      end
    end
    if (picked != null)
      partner_prefer_credit = !partner_prefer_credit;
    return picked;
  endfunction

  always @(negedge clk) begin
    driven_message = partner_pick(cycle + 1);
    link_rx_valid <= driven_message != null;
    link_rx_data  <= driven_message != null ? driven_message.data : {random32(), random32()};
  end

  // What the core does with the message it samples at this edge
  function automatic void partner_delivered(link_message item, longint tick);
    logic [15:0] value;
    int          index;
    value = item.data[31:16];
    if (!checking || !core_running(tick))
      return;
    case (item.data[3:0])
      4'd1: begin
        if (link_state == LINK_UP && !item.stale && item.index > link_ack_index) begin
          for (int k = link_ack_index + 1; k <= item.index; k++)
            if (!link_cover_edge.exists(k))
              link_cover_edge[k] = tick;
          link_ack_index     = item.index;
          partner_last_acked = item.index;
        end
      end
      4'd2: begin
        if (link_state == LINK_UP)
          partner_available += value;
      end
      4'd3: begin
        index = item.index;
        if (link_state == LINK_UP && !recovering && !item.stale && index > link_ack_index
            && index < next_frame_index) begin
          error_taken         = 1;
          recovering          = 1;
          error_index         = index;
          error_end           = -1;
          error_edge          = tick;
          recovery_reply      = 0;
          early_ready_edge    = 0;
          early_decision_edge = 0;
          link_state          = LINK_RECOVERY;
          init_due_edge       = tick + RECOVERY_INIT;
          model.crc_errors++;
          for (int k = link_ack_index + 1; k < index; k++)
            if (!link_cover_edge.exists(k))
              link_cover_edge[k] = tick;
          link_ack_index = index - 1;
          note($sformatf("CRC error for index %0d taken", index));
        end
      end
      4'd4: begin
        if (link_state == LINK_WAIT && int'(item.data[15:8]) == last_init_epoch
            && item.index == -2 && !item.stale && tick <= last_init_edge + REPLY_DEADLINE) begin
          link_state        = LINK_UP;
          reply_edge        = tick;
          init_due_edge     = 0;
          partner_available = int'(item.data[31:16]);
          if (recovering) begin
            recovery_reply = 1;
            link_ack_index = error_end - 1;
          end else if (synced)
            ready_due_edge = tick + READY_AFTER_UP;
          note($sformatf("INIT reply epoch %0d taken, grant %0d", last_init_epoch, partner_available));
        end
      end
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Metadata engine
  // ==========================================================================

  // With engine_sync_early the engine acknowledges a SYNC in its handshake
  // cycle: an older SYNC still owed at the head of the queue, else this one.
  always @(negedge clk) begin
    bit        ready;
    bit        early;
    bit        owed;
    bit        due;
    engine_ack item;
    ready        = !engine_stop_ready && chance(engine_ready_percent);
    rc_req_ready <= ready;
    early        = engine_sync_early && ready && rc_req_valid === 1'b1 && rc_req_op === 2'd2;
    owed         = 0;
    if (engine_queue.size() != 0)
      owed = engine_queue[0].sync;
    if (early && !owed) begin
      item      = new();
      item.due  = cycle + 1;
      item.sync = 1;
      engine_queue.push_front(item);
      engine_early_own = 1;
    end
    due = 0;
    if (engine_queue.size() != 0)
      due = engine_queue[0].due <= cycle + 1 || early;
    if (due) begin
      rc_ack_valid <= 1'b1;
      rc_ack_sync  <= engine_queue[0].sync;
    end else begin
      rc_ack_valid <= 1'b0;
      rc_ack_sync  <= 1'(random32());
    end
  end

  function automatic void engine_push(bit sync, longint tick);
    engine_ack item;
    item     = new();
    item.due = tick + engine_latency;
    if (item.due <= engine_last_due)
      item.due = engine_last_due + 1;
    item.sync       = sync;
    engine_last_due = item.due;
    engine_queue.push_back(item);
  endfunction

  function automatic bit sync_handshake_now();
    return rc_req_valid === 1'b1 && rc_req_ready && rc_req_op === 2'd2;
  endfunction

  // A SYNC acknowledgment counts from the cycle of the SYNC handshake on
  function automatic void engine_delivered(longint tick);
    engine_ack item;
    item = engine_queue.pop_front();
    if (!checking || !core_running(tick))
      return;
    if (!synced) begin
      if (item.sync && (!expect_sync || sync_handshake_now())) begin
        synced        = 1;
        sync_ack_edge = tick;
        if (link_state == LINK_UP && !error_taken)
          ready_due_edge = tick + READY_AFTER_UP;
      end
      return;
    end
    if (item.sync)
      return;
    rc_ack_edge[next_ack_index] = tick;
    next_ack_index++;
  endfunction

  // ==========================================================================
  // Reference-count port checks
  // ==========================================================================

  function automatic void rc_check(longint tick);
    decision     expected;
    int          index;
    int          op;
    logic [49:0] fields;
    fields = {rc_req_op, rc_req_handle, rc_req_target};
    if (in_reset_window(tick)) begin
      if (rc_req_valid !== 1'b0)
        fail("rc_req_valid is 1 in core reset");
      rc_held = 0;
      return;
    end
    if (!core_running(tick)) begin
      rc_held = 0;
      return;
    end
    if (rc_held && (rc_req_valid !== 1'b1 || fields !== rc_held_fields))
      fail($sformatf("rc request dropped or changed before rc_req_ready: held %h, now valid %b %h",
                     rc_held_fields, rc_req_valid, fields));
    rc_held        = rc_req_valid === 1'b1 && !rc_req_ready;
    rc_held_fields = fields;
    if (expect_sync && tick == release_edge + 1 && rc_req_valid !== 1'b1)
      fail("no SYNC request in cycle 1 after the core reset");
    if (rc_req_valid !== 1'b1)
      return;
    last_progress = tick;

    if (expect_sync) begin
      if (rc_req_op !== 2'd2 || rc_req_handle !== 24'd0 || rc_req_target !== 24'd0)
        fail($sformatf("first rc request after reset: expected SYNC 0 0, got op %0d handle %h target %h",
                       rc_req_op, rc_req_handle, rc_req_target));
      if (rc_req_ready) begin
        expect_sync         = 0;
        sync_handshake_edge = tick;
        if (engine_sync_flush)
          engine_queue.delete();
        if (engine_early_own)
          engine_early_own = 0;
        else
          engine_push(1, tick);
      end
      return;
    end

    index = next_rc_index;
    if (rc_req_op === 2'd2) begin
      fail("a second SYNC request after one core reset");
      if (rc_req_ready)
        engine_push(1, tick);
      return;
    end
    if (!rc_visible_edge.exists(index)) begin
      rc_visible_edge[index] = tick;
      decision_seen(index, tick, "rc_req", 2);
    end
    if (!rc_req_ready)
      return;
    expected = decide_upto(index, rc_req_op == 2'd1 ? KIND_REF : KIND_DATA, rc_req_target, 1);
    next_rc_index++;
    engine_push(0, tick);
    if (expected == null) begin
      fail($sformatf("rc request %0d (op %0d handle %h) for a segment that never completed",
                     index, rc_req_op, rc_req_handle));
      return;
    end
    op = expected.rc_op();
    if (rc_req_op !== op[1:0] || rc_req_handle !== expected.segment.handle
        || rc_req_target !== expected.rc_target())
      fail($sformatf("rc request %0d: expected op %0d handle %h target %h, got op %0d handle %h target %h",
                     index, op, expected.segment.handle, expected.rc_target(),
                     rc_req_op, rc_req_handle, rc_req_target));
    if (expected.segment.isolated && rc_visible_edge[index] != expected.segment.last_edge + RC_LATENCY)
      fail($sformatf("isolated segment %0d: rc request %0d cycles after its last beat, expected %0d",
                     index, rc_visible_edge[index] - expected.segment.last_edge, RC_LATENCY));
  endfunction

  // ==========================================================================
  // Link checks
  // ==========================================================================

  function automatic string header_fields(beat_t header);
    return $sformatf("kind %0d lane %0d seq %h handle %h ref %h/%h crc %h hcrc %h rest %h",
                     header[3:0], header[4], header[23:8], header[47:24], header[71:48],
                     header[87:72], header[119:88], header[255:224], header[223:120]);
  endfunction

  // E as an index: the first index from S on whose seq matches
  function automatic int recovery_next_index(logic [15:0] next_seq);
    int candidate;
    candidate = error_index + int'(16'(next_seq - error_index[15:0]));
    if (candidate > model.next_index + model.pending.size())
      fail($sformatf("recovery INIT next_seq %h lies beyond the %0d segments completed",
                     next_seq, model.next_index + model.pending.size()));
    return candidate;
  endfunction

  function automatic void init_seen(longint tick);
    logic [15:0] next_seq;
    beat_t       expected;
    next_seq = link_tx_data[23:8];
    if (link_tx_eof !== 1'b1)
      fail("INIT frame without eof");
    if (tick != init_due_edge)
      fail($sformatf("INIT header at cycle %0d, expected at %0d", tick, init_due_edge));

    case (link_state)
      LINK_DOWN: begin
        if (next_seq != 16'd0)
          fail($sformatf("INIT after reset carries next_seq %h, expected 0", next_seq));
      end
      LINK_WAIT: begin
        if (next_seq != last_init_seq)
          fail($sformatf("retried INIT carries next_seq %h, the first carried %h", next_seq, last_init_seq));
      end
      LINK_RECOVERY: begin
        error_end = recovery_next_index(next_seq);
        if (error_end <= error_index)
          fail($sformatf("recovery INIT next_seq %h is not past the errored frame %0d", next_seq, error_index));
        if (error_end < next_frame_index || error_end < next_rc_index || error_end < next_cpl_index)
          fail($sformatf("recovery INIT next_seq %h is behind frames already seen", next_seq));
        model.clear_at_index = error_end;
        next_frame_index     = error_end;
        note($sformatf("recovery INIT: errored range [%0d, %0d)", error_index, error_end));
      end
      default:
        fail($sformatf("INIT frame (epoch %0d) while the link is up", link_tx_data[31:24]));
    endcase

    expected = init_header(next_seq, init_epoch[7:0]);
    if (link_tx_data !== expected)
      fail($sformatf("INIT header: expected %s, got %s", header_fields(expected), header_fields(link_tx_data)));
    if (link_state == LINK_RECOVERY) begin
      partner_last_received = error_end - 1;
      partner_last_acked    = error_end - 1;
    end else if (link_state == LINK_DOWN) begin
      partner_last_received = -1;
      partner_last_acked    = -1;
    end
    last_init_epoch = init_epoch;
    last_init_seq   = next_seq;
    last_init_edge  = tick;
    init_due_edge   = tick + INIT_RETRY;
    init_epoch      = (init_epoch + 1) % 256;
    link_state      = LINK_WAIT;
    partner_init_received(next_seq, last_init_epoch, tick);
  endfunction

  function automatic void frame_header_seen(longint tick);
    decision expected;
    int      index;
    int      kind;
    beat_t   header;
    index = next_frame_index;
    kind  = int'(link_tx_data[3:0]);
    if (kind != KIND_DATA && kind != KIND_REF) begin
      fail($sformatf("frame header of unknown kind %0d", kind));
      return;
    end
    if (link_state == LINK_RECOVERY && tick > error_edge + 6)
      fail($sformatf("frame %0d started %0d cycles after the CRC error report", index, tick - error_edge));
    if (link_state == LINK_WAIT || link_state == LINK_DOWN)
      fail($sformatf("frame %0d sent while the link is not up", index));
    decision_seen(index, tick, "link_tx", 6);
    expected = decide_upto(index, kind, link_tx_data[71:48], 1);
    if (expected == null) begin
      fail($sformatf("link_tx frame seq %h for a segment that never completed", link_tx_data[23:8]));
      return;
    end
    header = expected.header();
    if (link_tx_data !== header)
      fail($sformatf("header of index %0d: expected %s, got %s", index, header_fields(header),
                     header_fields(link_tx_data)));
    if (link_tx_eof !== (expected.kind == KIND_REF))
      fail($sformatf("header of index %0d: eof %b", index, link_tx_eof));

    // Timing at the port
    if (tick - expected.segment.last_edge < HEADER_LATENCY)
      fail($sformatf("header of index %0d only %0d cycles after its last beat", index,
                     tick - expected.segment.last_edge));
    if (expected.segment.isolated && tick - expected.segment.last_edge != HEADER_LATENCY)
      fail($sformatf("isolated segment %0d: header %0d cycles after its last beat, expected %0d",
                     index, tick - expected.segment.last_edge, HEADER_LATENCY));
    if (rc_visible_edge.exists(index) && eof_edge.exists(index - 1) && link_state == LINK_UP
        && rc_visible_edge[index] <= eof_edge[index - 1] - 3 && tick != eof_edge[index - 1] + 1)
      fail($sformatf("frame %0d was decided by cycle %0d but not sent back to back after the eof at %0d",
                     index, rc_visible_edge[index], eof_edge[index - 1]));

    next_frame_index++;
    if (expected.kind == KIND_REF) begin
      eof_edge[index] = tick;
      partner_frame_received(expected, tick);
    end else begin
      tx_in_payload = 1;
      tx_beat       = 0;
      tx_decision   = expected;
    end
  endfunction

  function automatic void link_check(longint tick);
    if (in_reset_window(tick)) begin
      if (link_tx_valid !== 1'b0)
        fail("link_tx_valid is 1 in core reset");
      if (link_tx_sof !== 1'b0 || link_tx_eof !== 1'b0)
        fail("link_tx_sof or link_tx_eof is 1 in core reset");
      return;
    end
    if (!core_running(tick))
      return;

    if (init_due_edge != 0 && tick > init_due_edge) begin
      fail($sformatf("no INIT header in cycle %0d (link state %0d)", init_due_edge, link_state));
      init_due_edge = 0;
    end

    if (link_tx_valid !== 1'b1) begin
      if (link_tx_sof !== 1'b0 || link_tx_eof !== 1'b0)
        fail("link_tx_sof or link_tx_eof is 1 without link_tx_valid");
      if (tx_in_payload) begin
        fail($sformatf("idle beat inside the data frame of index %0d at beat %0d", tx_decision.index, tx_beat));
        tx_in_payload = 0;
      end
      return;
    end
    last_progress = tick;

    // Partner buffer
    if (!(link_tx_sof === 1'b1 && link_tx_data[3:0] == 4'd3 && !tx_in_payload)) begin
      partner_available--;
      if (partner_available < 0 && link_state == LINK_UP) begin
        fail("link_tx sent a beat beyond the credits that the partner granted");
        partner_available = 0;
      end
    end

    if (tx_in_payload) begin
      if (link_tx_sof !== 1'b0)
        fail($sformatf("sof on data beat %0d of index %0d", tx_beat, tx_decision.index));
      if (link_tx_data !== tx_decision.segment.block.beat(tx_beat))
        fail($sformatf("data beat %0d of index %0d differs from the segment", tx_beat, tx_decision.index));
      if (link_tx_eof !== (tx_beat == 15))
        fail($sformatf("eof %b on data beat %0d of index %0d", link_tx_eof, tx_beat, tx_decision.index));
      tx_beat++;
      if (tx_beat == 16) begin
        tx_in_payload = 0;
        eof_edge[tx_decision.index] = tick;
        partner_frame_received(tx_decision, tick);
      end
      return;
    end

    if (link_tx_sof !== 1'b1) begin
      fail("link_tx beat without sof outside a frame");
      return;
    end
    if (link_tx_data[3:0] == 4'd3)
      init_seen(tick);
    else
      frame_header_seen(tick);
  endfunction

  // ==========================================================================
  // Completion checks
  // ==========================================================================

  function automatic void cpl_check(longint tick);
    decision expected;
    int      index;
    longint  condition;
    bit      want_error;
    if (in_reset_window(tick)) begin
      if (cpl_valid !== 1'b0)
        fail("cpl_valid is 1 in core reset");
      return;
    end
    if (!core_running(tick) || cpl_valid !== 1'b1)
      return;
    last_progress = tick;
    index    = next_cpl_index;
    expected = decide_upto(index, cpl_dedup ? KIND_REF : KIND_DATA, 24'd0, 0);
    next_cpl_index++;
    if (expected == null) begin
      fail($sformatf("completion %0d (handle %h) for a segment that never completed", index, cpl_handle));
      return;
    end
    want_error = errored(index);
    if (cpl_lane !== expected.segment.lane[0] || cpl_dedup !== (expected.kind == KIND_REF)
        || cpl_handle !== expected.segment.handle || cpl_error !== want_error)
      fail($sformatf("completion %0d: expected lane %0d dedup %0d handle %h error %0d, got %b %b %h %b",
                     index, expected.segment.lane, expected.kind == KIND_REF, expected.segment.handle,
                     want_error, cpl_lane, cpl_dedup, cpl_handle, cpl_error));

    // Release conditions, from the messages that completed them
    condition = 0;
    if (!rc_ack_edge.exists(index) || tick < rc_ack_edge[index] + MESSAGE_TO_CPL)
      fail($sformatf("completion %0d released without its rc acknowledgment four cycles earlier", index));
    else
      condition = rc_ack_edge[index] + MESSAGE_TO_CPL;
    if (want_error) begin
      if (tick < error_edge + MESSAGE_TO_CPL)
        fail($sformatf("errored completion %0d released before the report took effect", index));
      if (error_edge + MESSAGE_TO_CPL > condition)
        condition = error_edge + MESSAGE_TO_CPL;
    end else if (!link_cover_edge.exists(index) || tick < link_cover_edge[index] + MESSAGE_TO_CPL)
      fail($sformatf("completion %0d released before the partner's acknowledgment took effect", index));
    else if (link_cover_edge[index] + MESSAGE_TO_CPL > condition)
      condition = link_cover_edge[index] + MESSAGE_TO_CPL;
    if (cpl_edge.exists(index - 1) && cpl_edge[index - 1] + 1 > condition)
      condition = cpl_edge[index - 1] + 1;
    if (expected.segment.isolated && tick != condition)
      fail($sformatf("isolated completion %0d in cycle %0d, expected %0d", index, tick, condition));
    if (tick > condition + CPL_BOUND_LOOSE)
      fail($sformatf("completion %0d came %0d cycles after its last condition", index, tick - condition));
    cpl_edge[index] = tick;
  endfunction

  // Decisions resume at Z, the later of the last errored completion and reply + 3
  function automatic void recovery_end_check(longint tick);
    if (!recovering || !recovery_reply || error_end < 0 || next_cpl_index < error_end)
      return;
    recovering  = 0;
    resume_edge = cpl_edge.exists(error_end - 1) ? cpl_edge[error_end - 1] : tick;
    if (reply_edge + 3 > resume_edge)
      resume_edge = reply_edge + 3;
    if (early_ready_edge != 0 && early_ready_edge <= resume_edge)
      fail($sformatf("lane ready at %0d, before decisions resumed at %0d", early_ready_edge, resume_edge));
    if (early_decision_edge != 0 && early_decision_edge < resume_edge)
      fail($sformatf("a decision after recovery was seen at %0d, before it could resume at %0d",
                     early_decision_edge, resume_edge));
    note($sformatf("CRC error recovery ends, decisions resume in cycle %0d", resume_edge));
  endfunction

  // ==========================================================================
  // Per-cycle sampling
  // ==========================================================================

  always @(posedge clk) begin
    longint tick;
    cycle++;
    tick = cycle;

    if (rst_n === 1'b0 && !core_low) begin
      core_low        = 1;
      reset_fall_edge = tick;
      core_resets++;
      checking        = 1;
      start_core_period();
    end else if (rst_n === 1'b1 && core_low) begin
      core_low      = 0;
      release_edge  = tick + 2;
      init_due_edge = release_edge + FIRST_INIT;
    end

    // Inputs that the core samples at this edge
    if (link_rx_valid && driven_message != null)
      partner_delivered(driven_message, tick);
    if (rc_ack_valid)
      engine_delivered(tick);

    if (checking) begin
      rc_check(tick);
      link_check(tick);
      cpl_check(tick);
      recovery_end_check(tick);
    end
    for (int lane = 0; lane < 2; lane++) begin
      lane_ready_check(lane, tick);
      if (drive_valid[lane] && lane_ready[lane] === 1'b1)
        lane_accept(lane, tick);
    end

    // Watchdogs
    if (watchdog_limit != 0 && tick == watchdog_limit)
      fail($sformatf("watchdog: run reached %0d cycles", watchdog_limit));
    if (checking && tick - last_progress == 8000)
      fail("watchdog: no progress at any port for 8000 cycles");
    if (error_countdown > 0) begin
      error_countdown--;
      if (error_countdown == 0)
        finish_run();
    end
  end

  // ==========================================================================
  // APB
  // ==========================================================================

  always @(posedge apb_clk) begin
    apb_cycle++;
    if (apb_rst_n === 1'b0 && !apb_low) begin
      apb_checking   = 1;
      apb_low        = 1;
      apb_reset_fall = apb_cycle;
    end else if (apb_rst_n === 1'b1 && apb_low) begin
      apb_low        = 0;
      apb_reset_rise = apb_cycle;
    end
    if (apb_checking && apb_low && apb_cycle >= apb_reset_fall + 3 && apb_pready !== 1'b0)
      fail("apb_pready is 1 in APB reset");
    if (apb_checking && !apb_low && apb_cycle >= apb_reset_rise + 3 && apb_pready !== 1'b1)
      fail("apb_pready is 0 out of APB reset");
  end


  // Starts in the current APB cycle when now is set, else in the next one
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input bit now, output logic [31:0] rdata, output logic error);
    int waits;
    bit near_reset;
    if (!now)
      @(negedge apb_clk);
    near_reset = apb_low || apb_cycle <= apb_reset_rise + 4;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 40) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    if (waits > 0 && !near_reset)
      fail($sformatf("APB access to %h took %0d wait states", address, waits));
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'(random32());
    apb_paddr   = 12'(random32());
    apb_pwdata  = random32();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    logic        error;
    apb_access(1, address, value, 0, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("APB write to %h gave pslverr %b", address, error));
    if (address[11:2] == ADDR_CTRL[11:2])
      ctrl_dedup = value[0];
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string name,
                            input bit now);
    logic [31:0] rdata;
    logic        error;
    apb_access(0, address, 32'd0, now, rdata, error);
    if (error !== 1'b0 || rdata !== value)
      fail($sformatf("APB read of %s (%h): expected %h, got %h pslverr %b", name, address, value,
                     rdata, error));
  endtask

  task automatic apb_expect_unmapped(input logic [11:0] address, input bit write);
    logic [31:0] rdata;
    logic        error;
    apb_access(write, address, random32(), 0, rdata, error);
    if (error !== 1'b1)
      fail($sformatf("APB %s of unmapped %h: pslverr %b", write ? "write" : "read", address, error));
    if (!write && rdata !== 32'd0)
      fail($sformatf("APB read of unmapped %h returned %h", address, rdata));
  endtask

  task automatic check_registers();
    apb_expect(ADDR_ID,          ID_VALUE,            "ID",          0);
    apb_expect(ADDR_CTRL,        {31'd0, ctrl_dedup}, "CTRL",        0);
    apb_expect(ADDR_STATUS,      32'h0000_0009,       "STATUS",      0);
    apb_expect(ADDR_DATA_FRAMES, model.data_frames,   "DATA_FRAMES", 0);
    apb_expect(ADDR_REF_FRAMES,  model.ref_frames,    "REF_FRAMES",  0);
    apb_expect(ADDR_CRC_ERRORS,  model.crc_errors,    "CRC_ERRORS",  0);
    apb_expect(ADDR_DROPPED,     model.dropped,       "DROPPED",     0);
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic core_reset_pulse(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(int length);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (length) @(negedge apb_clk);
    apb_rst_n = 1'b1;
  endtask

  function automatic bit traffic_ready();
    return core_running(cycle) && link_state == LINK_UP && synced && !recovering
           && lane_ready[0] === 1'b1 && lane_ready[1] === 1'b1;
  endfunction

  task automatic wait_up(int limit);
    int waited;
    waited = 0;
    while (!traffic_ready()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("lanes not ready %0d cycles after reset", limit));
        return;
      end
    end
  endtask

  function automatic bit all_done();
    return lanes_idle() && !lane_in_segment[0] && !lane_in_segment[1]
           && model.pending.size() == 0 && next_cpl_index == model.next_index
           && next_rc_index == model.next_index && next_frame_index == model.next_index
           && !tx_in_payload && engine_queue.size() == 0 && link_state == LINK_UP && !recovering
           && !expect_sync;
  endfunction

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (!all_done()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no drain in %0d cycles: %0d undecided, %0d decided, rc %0d, frames %0d, cpl %0d",
                       limit, model.pending.size(), model.next_index, next_rc_index, next_frame_index,
                       next_cpl_index));
        return;
      end
    end
  endtask

  // Long enough for the status snapshot to follow the core
  task automatic settle();
    repeat (12) @(negedge apb_clk);
  endtask

  // Both resets are low from time 0 for exactly their minimum length
  task automatic boot();
    fork
      begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join
    wait_up(3000);
  endtask

  task automatic isolated_segments(int count);
    data_block block;
    lane_item  item;
    for (int k = 0; k < count; k++) begin
      if (k % 2 == 1 && stored.size() != 0 && model.is_cached(stored[$].block))
        block = stored[$].block;
      else
        block = make_block(0, '0);
      item          = segment_item(block, 0);
      item.isolated = 1;
      sources[k % 2].items.push_back(item);
      cycles(60);
      drain(2000);
      cycles(20);
    end
  endtask

  task automatic run_generator(int per_lane);
    sources[0].generate_count = per_lane;
    sources[1].generate_count = per_lane;
  endtask

  task automatic finish_run();
    if (run_over)
      return;
    run_over = 1;
    $display("summary: test %s seed %0d, %0d cycles, %0d core resets, %0d decisions, %0d stale hits",
             test_name, seed, cycle, core_resets, model.next_index, model.stale_hits);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    longint   start_edge;
    longint   start_beats;
    longint   total_beats;
    int       percent;
    lane_item first;
    lane_item second;
    engine_ready_percent = 100;
    boot();
    isolated_segments(6);

    // A hit and then a miss a few cycles apart, both at the fixed latencies.
    // At offset 3 the miss decides in the cycle after the hit's request is
    // handshaken.
    for (int offset = 1; offset <= 4; offset++) begin
      if (!model.is_cached(stored[$].block))
        fail("isolated pair setup: the last stored block is not cached");
      sources[0].hold = 1;
      sources[1].hold = 1;
      @(negedge clk);
      first           = segment_item(stored[$].block, 0);
      second          = segment_item(make_block(0, '0), offset);
      first.isolated  = 1;
      second.isolated = 1;
      sources[0].items.push_back(first);
      sources[1].items.push_back(second);
      sources[0].hold = 0;
      sources[1].hold = 0;
      cycles(60);
      drain(2000);
      cycles(20);
    end
    engine_ready_percent = 85;

    gen_pattern   = 1;
    gen_min_reuse = 256;
    run_generator(1000000);
    while (model.next_index < 256 + 64)
      cycles(100);
    cycles(500);
    start_edge  = cycle;
    start_beats = beats_accepted[0] + beats_accepted[1];
    cycles(8000);
    total_beats = beats_accepted[0] + beats_accepted[1] - start_beats;
    stop_generators();
    percent = int'((100 * total_beats) / (2 * (cycle - start_edge)));
    $display("workload: %0d beats in %0d cycles, %0d decisions, %0d data frames, %0d reference frames",
             total_beats, cycle - start_edge, model.next_index, model.data_frames, model.ref_frames);
    $display("FIGURE ingest_pct %0d", percent);
    if (percent < 99)
      fail($sformatf("sustained ingest %0d%% is below 99%%", percent));
    drain(5000);
    settle();
    check_registers();
  endtask

  // Two segments whose last beats are offset cycles apart, the earlier on lane early
  task automatic aligned_pair(data_block first_block, data_block second_block, int offset, int early);
    sources[0].hold = 1;
    sources[1].hold = 1;
    @(negedge clk);
    queue_segment(early, first_block, 0);
    queue_segment(1 - early, second_block, offset);
    sources[0].hold = 0;
    sources[1].hold = 0;
    cycles(40);
  endtask

  task automatic test_collisions();
    data_block first;
    data_block second;
    data_block filled [$];
    boot();

    // Same set in the same and in consecutive cycles
    for (int round = 0; round < 6; round++) begin
      int bank;
      int set_index;
      bank      = round % 4;
      set_index = 10 + round;
      first  = make_block(1, place(bank, set_index, 100 + round));
      second = make_block(1, place(bank, set_index, 200 + round));
      aligned_pair(first, second, 0, round % 2);
      aligned_pair(first, make_block(1, place(bank, set_index, 100 + round)), 0, 0);
      aligned_pair(second, second, 1, round % 2);
      aligned_pair(make_block(1, place(bank, set_index, 300 + round)),
                   make_block(1, place(bank, set_index, 300 + round)), 1, 1 - round % 2);
      aligned_pair(make_block(1, place(bank, set_index, 400 + round)),
                   make_block(1, place(bank, set_index, 500 + round)), 1, 0);
    end
    drain(3000);

    // Bank conflicts: one bank, other sets, both lanes together
    for (int round = 0; round < 8; round++)
      aligned_pair(make_block(1, place(round % 4, 40, 7)), make_block(1, place(round % 4, 41 + round, 7)),
                   round % 3 == 2 ? 1 : 0, round % 2);
    drain(3000);

    // Full sets and pointer victims, then lookups of every earlier entry
    for (int round = 0; round < 3; round++) begin
      filled.delete();
      for (int k = 0; k < 7; k++) begin
        filled.push_back(make_block(1, place(2, 90 + round, 600 + k)));
        queue_segment(k % 2, filled[k], 0);
      end
      cycles(60);
      for (int k = 0; k < 7; k++)
        queue_segment((k + 1) % 2, filled[k], random_below(3));
      drain(3000);
    end

    // Random traffic in a small space
    gen_space_banks      = 2;
    gen_space_sets       = 3;
    gen_space_tags       = 7;
    gen_gap_percent      = 30;
    gen_beat_gap_percent = 5;
    run_generator(200);
    drain(60000);
    settle();
    check_registers();
  endtask

  // Longest stale reference. Four bank 2 hits wait for credit while ten more
  // segments queue behind them. On release a miss in a full set starts beside
  // a bank 0 hit, and eight bank 2 hits follow. They take the bank in the
  // cycles that the miss's insert needs for its read and its write, and the
  // last of them reads the entry that the insert replaces.
  task automatic stale_reach_case();
    data_block fills [$];
    data_block other;
    data_block remote;
    data_block evictor;
    data_block order [$];
    decision   victim;
    decision   reuse;
    int        first;
    int        row;

    partner_grant = 0;
    core_reset_pulse(4);
    wait_up(3000);
    partner_hold_credits = 1;

    // Full set 2/130 with ways 0 to 3 in order, and the two hit targets
    for (int k = 0; k < 4; k++)
      fills.push_back(make_block(1, place(2, 130, 140 + k)));
    other   = make_block(1, place(2, 131, 150));
    remote  = make_block(1, place(0, 132, 151));
    evictor = make_block(1, place(2, 130, 152));
    for (int k = 0; k < 4; k++)
      queue_segment(k % 2, fills[k], 0);
    queue_segment(0, other, 0);
    queue_segment(1, remote, 0);
    partner_send_credit(6 * 17);
    drain(3000);

    // Lane 0 takes even positions and lane 1 odd ones, in lockstep
    for (int k = 0; k < 4; k++)
      order.push_back(other);
    order.push_back(evictor);
    order.push_back(remote);
    for (int k = 0; k < 7; k++)
      order.push_back(other);
    order.push_back(fills[0]);
    first = model.next_index;
    sources[0].hold = 1;
    sources[1].hold = 1;
    @(negedge clk);
    foreach (order[k])
      queue_segment(k % 2, order[k], 0);
    sources[0].hold = 0;
    sources[1].hold = 0;
    cycles(200);
    if (model.pending.size() != order.size() || next_rc_index != first)
      fail($sformatf("stale reach setup: %0d segments held and %0d decided, expected %0d and none",
                     model.pending.size(), next_rc_index - first, order.size()));
    partner_send_credit(400);
    drain(3000);
    partner_hold_credits = 0;

    victim = model.decided[first + 4];
    reuse  = model.decided[first + 13];
    if (victim.kind != KIND_DATA || reuse.kind != KIND_REF || !reuse.stale_hit
        || reuse.evictor != victim.index || reuse.index - reuse.evictor != STALE_REACH)
      fail($sformatf("stale reach: index %0d does not refer to the entry that index %0d replaced",
                     first + 13, first + 4));

    // One decision further the model must refuse the same reference
    row = fills[0].bank() * 256 + fills[0].set_index();
    if (model.cache.stale_match(row, fills[0].tag(), reuse.ref_handle, victim.index + STALE_REACH) == null
        || model.cache.stale_match(row, fills[0].tag(), reuse.ref_handle, victim.index + STALE_REACH + 1) != null)
      fail("stale reach: the model's reach is not exactly STALE_REACH decisions");
  endtask

  task automatic test_stalls();
    data_block repeated [$];
    data_block twin;
    data_block burst [$];
    data_block fills [$];
    data_block held;
    data_block leading;
    data_block trailing;
    bit        paired;

    // Credit and frame queue stalls: misses only, few credits
    partner_grant          = 64;
    partner_credit_latency = 300;
    gen_hit_percent        = 0;
    boot();
    run_generator(40);
    drain(20000);
    partner_credit_latency = 40;

    // Frame queue stall: misses only with ample credits, so the link is the limit
    partner_grant = 2048;
    core_reset_pulse(4);
    wait_up(3000);
    run_generator(30);
    drain(20000);

    // DR-1: a full window behind a credit stall, same-bank misses on both lanes
    for (int round = 0; round < 2; round++) begin
      partner_grant = 0;
      core_reset_pulse(4);
      wait_up(3000);
      for (int k = 0; k < 8; k++) begin
        queue_segment(0, make_block(1, place(0, 3 * k, 20 + k)), 0);
        queue_segment(1, make_block(1, place(round == 0 ? 1 : 0, 3 * k + 1, 40 + k)), 0);
      end
      cycles(400);
      if (next_rc_index != 0 || next_frame_index != 0)
        fail("decisions were made with no credit");
      for (int k = 0; k < 8; k++) begin
        partner_send_credit(35);
        cycles(50);
      end
      drain(6000);
    end

    // DR-2: lane 1 final at t, lane 0 with the same data at t+1, both held
    for (int round = 0; round < 2; round++) begin
      partner_grant = 0;
      core_reset_pulse(4);
      wait_up(3000);
      twin = make_block(0, '0);
      aligned_pair(twin, twin, 1, 1);
      cycles(60);
      if (model.pending.size() != 2 || model.pending[0].lane != 1 || model.pending[1].lane != 0
          || model.pending[1].last_edge != model.pending[0].last_edge + 1)
        fail("DR-2 setup not reached: the pair did not finish one cycle apart, lane 1 first");
      partner_send_credit(round == 0 ? 18 : 17);
      cycles(40);
      if (round == 1)
        partner_send_credit(1);
      drain(3000);
      if (model.next_index != 2 || model.decided[0].kind != KIND_DATA || model.decided[0].segment.lane != 1
          || model.decided[1].kind != KIND_REF)
        fail("DR-2: expected lane 1 sent in full and lane 0 as a reference to it");
    end

    // Four bank 3 misses fill the window, decided in two pairs whose sets
    // differ only in set bit 1, clear in the older of each pair in the first
    // round and set in the second. A lookup of window entry 3, then 1, is held
    // by the next credit stall while the inserts of the four are written.
    for (int round = 0; round < 2; round++) begin
      partner_grant = 0;
      core_reset_pulse(4);
      wait_up(3000);
      burst.delete();
      for (int k = 0; k < 2; k++) begin
        burst.push_back(make_block(1, place(3, 16 * k + 8 * round + 2 * round, 70 + k)));
        burst.push_back(make_block(1, place(3, 16 * k + 8 * round + 2 - 2 * round, 80 + k)));
        queue_segment(0, burst[2 * k], 0);
        queue_segment(1, burst[2 * k + 1], 0);
      end
      cycles(200);
      paired = model.pending.size() == 4;
      for (int k = 0; k < 4 && paired; k++)
        paired = model.pending[k].block == burst[k]
                 && model.pending[k].last_edge == model.pending[k - k % 2].last_edge;
      if (!paired)
        fail("window burst setup not reached: the four misses did not finish in pairs, lane 0 first");
      held = burst[3 - 2 * round];
      queue_segment(0, held, 0);
      cycles(60);
      partner_hold_credits = 1;
      partner_send_credit(4 * 17);
      cycles(150);
      if (next_rc_index != 4)
        fail($sformatf("window burst: %0d decisions with credit for the four misses only", next_rc_index));
      partner_hold_credits = 0;
      partner_send_credit(400);

      // Pointer eviction of way 0 in the set of the first younger miss
      fills.delete();
      for (int k = 0; k < 4; k++) begin
        fills.push_back(make_block(1, place(3, burst[1].set_index(), 90 + k)));
        queue_segment(0, fills[k], 0);
      end
      drain(6000);
      for (int k = 0; k < 4; k++)
        queue_segment(k % 2, fills[k], 0);
      for (int k = 0; k < 4; k++)
        if (k != 1)
          queue_segment(k % 2, burst[k], 0);
      drain(6000);
    end

    // Two misses in one set with set bit 1 clear, decided in one cycle, take
    // ways 0 and 1, so that repeats of both are references
    partner_grant = 0;
    core_reset_pulse(4);
    wait_up(3000);
    burst.delete();
    for (int k = 0; k < 2; k++) begin
      burst.push_back(make_block(1, place(3, 36, 100 + k)));
      queue_segment(k, burst[k], 0);
    end
    cycles(100);
    if (model.pending.size() != 2 || next_rc_index != 0)
      fail("same-set pair setup not reached: two misses held by the credit stall");
    partner_send_credit(2 * 17);
    drain(3000);
    for (int k = 0; k < 2; k++)
      queue_segment(k, burst[k], 0);
    drain(3000);
    if (model.next_index != 4 || model.decided[2].kind != KIND_REF || model.decided[3].kind != KIND_REF)
      fail("same-set pair: the repeats of a pair decided in one cycle are not both references");

    // Window entry 1 written while a repeat of it is held. Two bank 3 misses
    // take entries 0 and 1, and entry 1 is read only after entry 0 retires,
    // which admits the repeat as the third lookup in flight. The two lookups
    // ahead of it then decide alone, well before it, and entry 1 must stay in
    // the window for the repeat. Three misses first put the repeat at index 7
    // after the reset, where the two before it differ from it in one low bit.
    // The second round moves index 5 one cycle later, so that it decides at
    // an odd and at an even distance from the write of entry 1.
    for (int round = 0; round < 2; round++) begin
      partner_grant = 0;
      core_reset_pulse(4);
      wait_up(3000);
      partner_hold_credits = 1;
      for (int k = 0; k < 3; k++)
        queue_segment(k % 2, make_block(1, place(k, 50, 110 + k)), 0);
      cycles(60);
      partner_send_credit(3 * 17);
      cycles(60);
      leading  = make_block(1, place(3, 60, 120));
      trailing = make_block(1, place(3, 61, 121));
      queue_segment(0, leading, 0);
      queue_segment(1, trailing, 0);
      queue_segment(0, make_block(1, place(0, 62, 122)), 0);
      queue_segment(1, make_block(1, place(1, 63, 123)), 0);
      queue_segment(0, trailing, 0);
      cycles(120);
      if (next_rc_index != 3 || model.pending.size() != 5 || model.pending[4].block != trailing)
        fail("entry 1 setup not reached: three decisions and five held segments, the repeat last");
      partner_send_credit(2 * 17);
      cycles(40 + round);
      for (int k = 0; k < 2; k++) begin
        partner_send_credit(17);
        cycles(40);
      end
      if (next_rc_index != 7)
        fail($sformatf("entry 1: %0d decisions before the credit of the repeat, expected 7", next_rc_index));
      partner_send_credit(1);
      cycles(40);
      if (next_rc_index != 8 || model.decided[7].kind != KIND_REF)
        fail("entry 1: the repeat did not decide as a reference on its one credit");
      partner_hold_credits = 0;
      partner_send_credit(200);
      drain(6000);
    end

    // Neither kind of decision of the repeat inserts, so one more copy still
    // refers to the first frame of its data
    queue_segment(0, trailing, 0);
    drain(3000);
    if (model.next_index != 9 || model.decided[4].segment.block != trailing || model.decided[8].kind != KIND_REF
        || model.decided[8].ref_seq != 16'd4 || model.decided[8].ref_handle != model.decided[4].segment.handle)
      fail("entry 1: a later copy of the repeat does not refer to the first frame of its data");

    stale_reach_case();

    partner_grant = 2048;
    core_reset_pulse(4);
    wait_up(3000);

    // 512 outstanding: a slow metadata engine, then release
    for (int k = 0; k < 24; k++)
      repeated.push_back(make_block(0, '0));
    for (int k = 0; k < 24; k++)
      queue_segment(k % 2, repeated[k], 0);
    drain(3000);
    engine_latency  = 5000;
    max_outstanding = 0;
    for (int k = 0; k < 560; k++)
      queue_segment(k % 2, repeated[random_below(24)], 0);
    cycles(5200);
    note($sformatf("outstanding frames reached %0d", max_outstanding));
    if (max_outstanding < 510 || max_outstanding > 515)
      fail($sformatf("outstanding limit: at most %0d frames seen outstanding, expected 512", max_outstanding));
    engine_latency = 20;
    drain(20000);

    // rc queue full: the metadata engine takes nothing for a while
    engine_ready_percent = 100;
    for (int k = 0; k < 60; k++)
      queue_segment(k % 2, k % 3 == 0 ? make_block(0, '0) : repeated[random_below(24)], 0);
    cycles(30);
    engine_stop_ready = 1;
    cycles(600);
    engine_stop_ready = 0;
    drain(6000);
    settle();
    check_registers();
  endtask

  // Long runs drop the records of indices that every port has passed
  function automatic void forget_passed(int keep);
    int floor;
    floor = next_cpl_index;
    if (next_rc_index < floor)
      floor = next_rc_index;
    if (next_frame_index < floor)
      floor = next_frame_index;
    for (; forgotten_index < floor - keep; forgotten_index++) begin
      model.decided.delete(forgotten_index);
      rc_ack_edge.delete(forgotten_index);
      link_cover_edge.delete(forgotten_index);
      rc_visible_edge.delete(forgotten_index);
      eof_edge.delete(forgotten_index);
      cpl_edge.delete(forgotten_index);
    end
    while (stored.size() > keep)
      void'(stored.pop_front());
  endfunction

  task automatic run_until(int decisions, int data_frames, int ref_frames);
    run_generator(1000000);
    while (model.next_index < decisions || model.data_frames < data_frames
           || model.ref_frames < ref_frames) begin
      cycles(1000);
      forget_passed(1000);
    end
    stop_generators();
  endtask

  task automatic test_wrap();
    data_block late [$];
    data_block check;
    int        target;
    engine_latency      = 8;
    partner_ack_latency = 60;
    boot();

    // CRC error early in the run, so that its errored range comes round again
    gen_pool_size = 40;
    run_generator(30);
    cycles(300);
    partner_hold_acks = 1;
    cycles(2);
    target = partner_last_acked + 1;
    if (target > partner_last_received)
      fail("wrap setup: no frame outstanding for the CRC error report");
    inject_crc_error(target);
    partner_hold_acks = 0;
    drain(8000);

    // Half the segments new, so that both frame counters pass 2^16
    check  = make_block(0, '0);
    family = new(check);
    check  = family.member(32'h8000_1234);
    if (check.fingerprint != crc64_xz(check.data, 4096) || check.payload_crc != crc32c(check.data, 4096))
      fail("block family member CRCs differ from the full computation");
    gen_fresh_percent = 50;
    run_until(65400, 0, 0);
    drain(4000);

    // Entries stored just before the wrap and referenced after it
    for (int k = 0; k < 24; k++) begin
      late.push_back(make_block(0, '0));
      queue_segment(k % 2, late[k], 0);
    end
    gen_pool_size = 0;
    for (int k = 0; k < 300; k++)
      queue_segment(k % 2, k % 4 == 0 ? make_block(0, '0) : late[random_below(24)], 0);
    drain(8000);
    if (model.next_index <= 65536 + 50)
      fail($sformatf("sequence numbers did not pass 0xFFFF: %0d decisions", model.next_index));

    gen_pool_size = 40;
    run_until(0, 65536 + 200, 65536 + 200);
    drain(4000);
    if (error_end < 0 || model.next_index <= 65536 + error_end)
      fail("wrap setup: the errored range of the early report did not come round again");
    settle();
    check_registers();
  endtask

  task automatic traffic_burst(int per_lane);
    gen_hit_percent = 50;
    gen_min_reuse   = 0;
    gen_gap_percent = 10;
    run_generator(per_lane);
  endtask

  task automatic wait_mid_segment(int lane, int beat);
    int waited;
    waited = 0;
    while (!(lane_in_segment[lane] && lane_count[lane] == beat) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    @(negedge clk);
  endtask

  task automatic test_resets();
    data_block twin;
    engine_latency      = 60;
    partner_ack_latency = 120;

    // Seed 2 acknowledges every SYNC in its handshake cycle, from power-up on
    engine_sync_early = seed % 2 == 0;
    engine_sync_flush = engine_sync_early;

    // Both resets from the start state, with accesses right after release
    fork
      begin
        cycles(2);
        queue_segment(0, make_block(0, '0), 0);
      end
      begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        partner_send_stale(ack_message(16'h1234));
        engine_push(0, cycle - engine_latency);
      end
      begin
        repeat (4) @(negedge apb_clk);
        apb_rst_n = 1'b1;
        apb_expect(ADDR_ID, ID_VALUE, "ID right after APB reset", 1);
      end
    join
    wait_up(3000);
    drain(3000);

    // Core reset alone in mid-traffic and mid-segment, on each lane
    for (int round = 0; round < 4; round++) begin
      traffic_burst(20);
      cycles(200 + random_below(200));
      wait_mid_segment(round % 2, 3 + random_below(10));
      core_reset_pulse(4);
      stop_generators();
      partner_send_stale(ack_message(16'(random32())));
      wait_up(3000);
      traffic_burst(6);
      drain(8000);
    end

    // APB reset alone in mid-traffic
    traffic_burst(20);
    cycles(300);
    apb_reset_pulse(4);
    apb_expect(ADDR_CTRL, 32'd1, "CTRL right after APB reset", 1);
    drain(8000);

    // Both together in mid-traffic, then overlapping
    traffic_burst(20);
    cycles(250);
    wait_mid_segment(1, 5);
    fork
      core_reset_pulse(4);
      apb_reset_pulse(4);
    join
    stop_generators();
    apb_expect(ADDR_ID, ID_VALUE, "ID after both resets", 1);
    wait_up(3000);
    traffic_burst(4);
    cycles(100);
    fork
      apb_reset_pulse(4);
      begin
        cycles(25);
        core_reset_pulse(4);
      end
    join
    stop_generators();
    wait_up(3000);
    drain(8000);

    // Reads in a long core reset show its reset values within 60 ns
    settle();
    fork
      core_reset_pulse(300);
      begin
        cycles(100);
        apb_expect(ADDR_STATUS,      32'h0000_0002, "STATUS in core reset",      0);
        apb_expect(ADDR_DATA_FRAMES, 32'd0,         "DATA_FRAMES in core reset", 0);
      end
    join
    wait_up(3000);
    isolated_segments(2);

    // Core reset in each core cycle of the crossing loop, CTRL.DEDUP_EN = 0 held
    apb_write(ADDR_CTRL, 32'd0);
    settle();
    for (int offset = 0; offset < 40; offset++) begin
      @(posedge apb_clk);
      @(negedge clk);
      cycles(offset);
      rst_n = 1'b0;
      cycles(3);
      queue_segment(offset % 2, make_block(0, '0), 0);
      cycles(1);
      rst_n = 1'b1;
      partner_send_stale(ack_message(16'(random32())));
      engine_push(0, cycle - engine_latency);
      wait_up(3000);
      twin = make_block(0, '0);
      queue_segment(0, twin, 0);
      queue_segment(0, twin, 2);
      drain(3000);
      if (model.ref_frames != 0)
        fail($sformatf("core reset at offset %0d: CTRL.DEDUP_EN = 0 did not reach the core", offset));
    end

    // APB reset in each APB cycle of the loop: CTRL returns to 1
    for (int offset = 0; offset < 8; offset++) begin
      apb_write(ADDR_CTRL, 32'd0);
      settle();
      model.dedup_enable = 0;
      repeat (offset % 4) @(negedge apb_clk);
      cycles(offset);
      apb_reset_pulse(4);
      ctrl_dedup = 1;
      apb_expect(ADDR_CTRL, 32'd1, "CTRL after APB reset", 1);
      settle();
      model.dedup_enable = 1;
      twin = make_block(0, '0);
      queue_segment(1, twin, 0);
      queue_segment(1, twin, 2);
      drain(3000);
    end

    // Core reset with an older SYNC still owed, whose acknowledgment then
    // comes in the handshake cycle of the next SYNC. The next SYNC's own
    // acknowledgment comes long after the INIT_REPLY, so the lanes are late
    // if only that one is counted.
    engine_sync_flush = 1;
    for (int round = 0; round < 3; round++) begin
      engine_sync_early = 0;
      engine_latency    = 2500;
      core_reset_pulse(4);
      wait_sync_handshake(100);
      cycles(20 + random_below(60));
      engine_sync_early = 1;
      core_reset_pulse(4 + random_below(8));
      wait_up(2000);
      engine_sync_early = 0;
      engine_latency    = 60;
      traffic_burst(6);
      drain(8000);
    end
    settle();
    check_registers();
  endtask

  task automatic wait_sync_handshake(int limit);
    int waited;
    waited = 0;
    while (expect_sync || !core_running(cycle)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no SYNC handshake %0d cycles after reset", limit));
        return;
      end
    end
  endtask

  task automatic test_link();
    int race_index;
    partner_drop_inits = 1;
    partner_grant      = 120;
    boot();
    if (last_init_epoch != 1)
      fail($sformatf("link came up on INIT epoch %0d, expected the retry with epoch 1", last_init_epoch));

    // Late reply to the dropped epoch and a surplus reply, both with harmful values
    partner_send_stale(reply_message(8'd0, 4000, 16'h0100));
    cycles(20);
    partner_send_stale(reply_message(8'd1, 4000, 16'h0100));
    cycles(5);

    // Unknown types, an ACK out of range, a CRC error for a frame never sent
    for (int kind = 5; kind < 16; kind++)
      partner_send_stale(({random32(), random32()} & ~64'hF) | 64'(kind));
    partner_send_stale({random32(), random32()} & ~64'hF);
    partner_send_stale(ack_message(16'h4000));
    partner_send_stale(crc_error_message(16'h3000));

    gen_hit_percent = 20;
    gen_min_reuse   = 0;
    run_generator(60);
    cycles(400);

    // ACK of frame a, then a CRC error report for a in the next cycle: a is no longer outstanding
    partner_hold_acks = 1;
    cycles(40);
    race_index = partner_last_received;
    if (race_index <= link_ack_index)
      fail("link setup: no frame outstanding for the ACK and CRC_ERROR race");
    partner_send_ack(race_index);
    partner_send_crc_error(race_index);
    cycles(3);
    partner_hold_acks = 0;
    partner_send_stale(reply_message(8'd1, 4000, 16'h0100));
    partner_send_stale(ack_message(16'h8000));
    drain(20000);

    // INIT dropped twice after a core reset
    partner_drop_inits = 2;
    core_reset_pulse(4);
    wait_up(4000);
    if (last_init_epoch != 2)
      fail($sformatf("link came up on INIT epoch %0d, expected 2", last_init_epoch));
    run_generator(20);
    drain(8000);

    // Credit count saturates at 65,535 rather than wrapping to a few beats
    partner_grant = 0;
    core_reset_pulse(4);
    wait_up(4000);
    partner_send_credit(16'hFFFF);
    cycles(2);
    partner_send_credit(16);
    cycles(10);
    isolated_segments(2);
    gen_hit_percent = 0;
    run_generator(4);
    drain(8000);
    settle();
    check_registers();
  endtask

  task automatic wait_item_beat(int lane, data_block block, int beat);
    int waited;
    waited = 0;
    while (!(sources[lane].current != null && sources[lane].current.block == block
             && sources[lane].beat == beat) && waited < 6000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 6000)
      fail("crcerror setup: the duplicate segment never reached its last beat");
  endtask

  // Reports that name a released frame or one not yet decided are outside the
  // outstanding range. Each must be ignored while four frames are held
  // outstanding, which then complete without cpl_error.
  task automatic stray_reports();
    int released;
    int errored_start;
    int crc_errors;
    for (int k = 0; k < 6; k++)
      queue_segment(k % 2, make_block(0, '0), 0);
    drain(3000);
    released      = model.next_index - 1;
    errored_start = error_index;
    crc_errors    = model.crc_errors;
    if (next_cpl_index != model.next_index || link_ack_index != released || errored_start < 0)
      fail("stray report setup: the last frame is not released, or no errored range came before");

    partner_hold_acks = 1;
    for (int k = 0; k < 4; k++)
      queue_segment(k % 2, make_block(0, '0), 0);
    for (int waited = 0; waited < 3000 && (next_frame_index != released + 5 || tx_in_payload); waited += 10)
      cycles(10);
    if (next_frame_index != released + 5 || next_cpl_index != released + 1)
      fail("stray report setup: the four frames are not sent and held outstanding");

    // Released: the newest, an older one, and the first of the errored range
    partner_send_crc_error(released);
    partner_send_crc_error(released - 3);
    partner_send_crc_error(errored_start);

    // Not outstanding: next_seq itself and a number further on
    partner_send_crc_error(model.next_index);
    partner_send_crc_error(model.next_index + 7);
    cycles(20);
    if (model.crc_errors != crc_errors || recovering)
      fail("stray report: a report outside the outstanding range was taken");
    apb_expect(ADDR_STATUS, 32'h0000_0009, "STATUS after stray reports", 0);
    apb_expect(ADDR_CRC_ERRORS, crc_errors, "CRC_ERRORS after stray reports", 0);

    partner_hold_acks = 0;
    queue_segment(0, make_block(0, '0), 0);
    drain(3000);
    if (next_cpl_index != released + 6)
      fail("stray report: the frames held outstanding did not all complete");
    settle();
    check_registers();
  endtask

  task automatic test_crcerror();
    data_block old_blocks [$];
    int        target;
    int        matching;
    partner_ack_latency = 150;
    engine_latency      = 30;
    partner_grant       = 400;
    boot();
    for (int k = 0; k < 16; k++) begin
      old_blocks.push_back(make_block(0, '0));
      queue_segment(k % 2, old_blocks[k], 0);
    end
    drain(3000);

    // Report while duplicates are in the pipeline
    traffic_burst(30);
    cycles(300);
    stop_generators();
    queue_segment(0, old_blocks[3], 0);
    queue_segment(1, old_blocks[4], 0);
    wait_item_beat(1, old_blocks[4], 13);
    partner_hold_acks = 1;
    cycles(2);
    target = partner_last_acked + 1;
    if (target > partner_last_received)
      fail("crcerror setup: no frame outstanding at the partner");
    inject_crc_error(target);
    partner_hold_acks = 0;
    cycles(3);
    partner_send_stale(crc_error_message(16'(target + 1)));
    cycles(120);
    apb_expect(ADDR_STATUS, 32'h0000_000E, "STATUS in recovery", 0);
    drain(8000);
    queue_segment(0, old_blocks[5], 0);
    queue_segment(1, old_blocks[5], 3);
    drain(3000);

    // Report while matching lookups wait behind a credit stall
    partner_grant = 6 * 17;
    core_reset_pulse(4);
    wait_up(3000);
    partner_hold_credits = 1;
    partner_hold_acks    = 1;
    old_blocks.delete();
    for (int k = 0; k < 6; k++) begin
      old_blocks.push_back(make_block(0, '0));
      queue_segment(k % 2, old_blocks[k], 0);
    end
    cycles(200);
    for (int k = 0; k < 8; k++)
      queue_segment(k % 2, k < 6 ? old_blocks[5 - k] : make_block(0, '0), 0);
    cycles(200);
    matching = 0;
    foreach (model.pending[k])
      if (model.is_cached(model.pending[k].block))
        matching++;
    note($sformatf("%0d undecided segments match cache entries at the report", matching));
    if (matching == 0 || partner_last_received < 3)
      fail("crcerror setup: no matching lookup held, or too few frames at the partner");
    inject_crc_error(2);
    partner_hold_credits = 0;
    partner_hold_acks    = 0;
    drain(20000);
    settle();
    check_registers();
    stray_reports();
  endtask

  task automatic test_apb();
    logic [31:0] rdata;
    logic        error;
    logic [11:0] address;
    data_block   twin;
    int          frames_before;
    boot();

    // Reset values and address decode
    settle();
    check_registers();
    apb_expect(ADDR_ID | 12'h3,   ID_VALUE, "ID with address bits 1:0 set",   0);
    apb_expect(ADDR_CTRL | 12'h2, 32'd1,    "CTRL with address bits 1:0 set", 0);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    apb_expect(ADDR_CTRL, 32'd1, "CTRL after writing all ones", 0);
    for (int k = 0; k < 6; k++) begin
      address = k == 0 ? ADDR_ID : (k == 1 ? ADDR_STATUS : 12'h010 + 12'(4 * (k - 2)));
      apb_access(1, address, 32'hA5A5_5A5A, 0, rdata, error);
      if (error !== 1'b0)
        fail($sformatf("APB write to read-only %h gave pslverr %b", address, error));
    end
    apb_expect_unmapped(12'h00C, 0);
    apb_expect_unmapped(12'h020, 0);
    apb_expect_unmapped(12'h024, 1);
    apb_expect_unmapped(12'h040, 0);
    apb_expect_unmapped(12'h100, 1);
    apb_expect_unmapped(12'h800, 0);
    apb_expect_unmapped(12'hFFC, 0);
    apb_expect_unmapped(12'hFFF, 1);
    settle();
    check_registers();
    isolated_segments(4);

    // A first beat in place of the 16th cuts the segment at 15 beats
    for (int lane = 0; lane < 2; lane++) begin
      queue_cut(lane, make_block(0, '0), 15);
      queue_segment(lane, make_block(0, '0), 0);
    end
    drain(3000);

    // Traffic with cut segments and stray beats
    gen_hit_percent  = 50;
    gen_cut_percent  = 15;
    gen_junk_percent = 10;
    run_generator(40);
    drain(20000);
    gen_cut_percent  = 0;
    gen_junk_percent = 0;
    settle();
    check_registers();

    // DEDUP_EN = 0 sends every segment in full
    apb_write(ADDR_CTRL, 32'd0);
    settle();
    model.dedup_enable = 0;
    apb_expect(ADDR_CTRL, 32'd0, "CTRL after clearing DEDUP_EN", 0);
    twin = make_block(0, '0);
    for (int k = 0; k < 6; k++)
      queue_segment(k % 2, k < 2 ? twin : stored[random_below(stored.size())].block, 0);
    drain(3000);
    apb_write(ADDR_CTRL, 32'd1);
    settle();
    model.dedup_enable = 1;
    queue_segment(0, twin, 0);
    queue_segment(1, twin, 4);
    drain(3000);

    // Frames decided during an APB reset. Reads show 0 until the first turn and
    // current values after it, never the snapshot from before the reset.
    settle();
    frames_before = model.data_frames;
    fork
      apb_reset_pulse(40);
      begin
        cycles(40);
        for (int k = 0; k < 4; k++)
          queue_segment(k % 2, make_block(0, '0), 0);
        cycles(200);
      end
    join
    if (model.data_frames != frames_before + 4)
      fail("APB reset setup: the four frames were not decided during the reset");
    for (int k = 0; k < 6; k++) begin
      apb_access(0, ADDR_DATA_FRAMES, 32'd0, 1, rdata, error);
      if ((rdata !== 32'd0 || k == 5) && rdata !== model.data_frames)
        fail($sformatf("DATA_FRAMES read %0d after the APB reset: %0d, expected 0 or %0d",
                       k, rdata, model.data_frames));
    end
    drain(3000);
    settle();
    check_registers();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    for (int lane = 0; lane < 2; lane++)
      sources[lane] = new();
    solver                 = new();
    ctrl_dedup             = 1;
    model                  = new(1);
    partner_ack_latency    = 200;
    partner_credit_latency = 200;
    partner_reply_latency  = 16;
    partner_grant          = 2048;
    partner_last_received  = -1;
    partner_last_acked     = -1;
    engine_latency         = 40;
    engine_ready_percent   = 85;
    gen_hit_percent        = 60;
    #0;
    next_handle = 24'(random32());
    if (crc_self_test() != 0)
      fail("CRC known-answer checks failed");
    solver.build();
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":   begin watchdog_limit = 60000;   test_workload();   end
      "collisions": begin watchdog_limit = 150000;  test_collisions(); end
      "stalls":     begin watchdog_limit = 200000;  test_stalls();     end
      "wrap":       begin watchdog_limit = 1500000; test_wrap();       end
      "resets":     begin watchdog_limit = 200000;  test_resets();     end
      "link":       begin watchdog_limit = 100000;  test_link();       end
      "crcerror":   begin watchdog_limit = 100000;  test_crcerror();   end
      "apb":        begin watchdog_limit = 100000;  test_apb();        end
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(10);
    finish_run();
  end

endmodule
