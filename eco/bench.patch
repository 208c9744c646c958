# ======================================================================
#  bench.patch              rev B hooks and tests of the bench
# ======================================================================

--- a/tb/dwm_tb.sv
+++ b/tb/dwm_tb.sv
@@ -127,7 +127,7 @@
   localparam logic [11:0] ADDR_REF_FRAMES  = 12'h014;
   localparam logic [11:0] ADDR_CRC_ERRORS  = 12'h018;
   localparam logic [11:0] ADDR_DROPPED     = 12'h01C;
-  localparam logic [31:0] ID_VALUE         = 32'h4457_4D0A;
+  logic        [31:0] ID_VALUE           = 32'h4457_4D0B;
 
   localparam int LINK_DOWN     = 0;
   localparam int LINK_WAIT     = 1;
@@ -283,6 +283,8 @@
   longint            apb_reset_fall;
   longint            apb_reset_rise;
 
+`include "dwm_tb_revb.svh"
+
   // ==========================================================================
   // Random numbers and errors
   // ==========================================================================
@@ -419,6 +421,7 @@
   // Decides every segment up to index, in order, with the kind seen at a port
   function automatic decision decide_upto(int index, int hint_kind, logic [23:0] hint_ref, bit has_ref);
     decision result;
+    revb_bound(index);
     while (model.next_index <= index) begin
       result = model.decide_next(model.next_index == index ? hint_kind : 0, hint_ref,
                                  model.next_index == index && has_ref);
@@ -1361,8 +1364,10 @@
     apb_access(1, address, value, 0, rdata, error);
     if (error !== 1'b0)
       fail($sformatf("APB write to %h gave pslverr %b", address, error));
-    if (address[11:2] == ADDR_CTRL[11:2])
+    if (address[11:2] == ADDR_CTRL[11:2]) begin
       ctrl_dedup = value[0];
+      ctrl_written(value);
+    end
   endtask
 
   task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string name,
@@ -1387,7 +1392,7 @@
 
   task automatic check_registers();
     apb_expect(ADDR_ID,          ID_VALUE,            "ID",          0);
-    apb_expect(ADDR_CTRL,        {31'd0, ctrl_dedup}, "CTRL",        0);
+    apb_expect(ADDR_CTRL,        ctrl_value(),        "CTRL",        0);
     apb_expect(ADDR_STATUS,      32'h0000_0009,       "STATUS",      0);
     apb_expect(ADDR_DATA_FRAMES, model.data_frames,   "DATA_FRAMES", 0);
     apb_expect(ADDR_REF_FRAMES,  model.ref_frames,    "REF_FRAMES",  0);
@@ -1413,8 +1418,10 @@
   task automatic apb_reset_pulse(int length);
     @(negedge apb_clk);
     apb_rst_n = 1'b0;
+    apb_reset_started();
     repeat (length) @(negedge apb_clk);
     apb_rst_n = 1'b1;
+    apb_reset_ended();
   endtask
 
   function automatic bit traffic_ready();
@@ -1475,6 +1482,7 @@
         apb_rst_n = 1'b1;
       end
     join
+    clear_ack_rule();
     wait_up(3000);
   endtask
 
@@ -1504,6 +1512,7 @@
     if (run_over)
       return;
     run_over = 1;
+    revb_summary();
     $display("summary: test %s seed %0d, %0d cycles, %0d core resets, %0d decisions, %0d stale hits",
              test_name, seed, cycle, core_resets, model.next_index, model.stale_hits);
     if (errors == 0)
@@ -1569,6 +1578,7 @@
     if (percent < 99)
       fail($sformatf("sustained ingest %0d%% is below 99%%", percent));
     drain(5000);
+    short_reuse_phase();
     settle();
     check_registers();
   endtask
@@ -1768,6 +1778,10 @@
       if (model.pending.size() != 2 || model.pending[0].lane != 1 || model.pending[1].lane != 0
           || model.pending[1].last_edge != model.pending[0].last_edge + 1)
         fail("DR-2 setup not reached: the pair did not finish one cycle apart, lane 1 first");
+      if (ctrl_ack_rule) begin
+        held_pair_rule(round, twin);
+        continue;
+      end
       partner_send_credit(round == 0 ? 18 : 17);
       cycles(40);
       if (round == 1)
@@ -1883,10 +1897,14 @@
       end
       if (next_rc_index != 7)
         fail($sformatf("entry 1: %0d decisions before the credit of the repeat, expected 7", next_rc_index));
-      partner_send_credit(1);
-      cycles(40);
-      if (next_rc_index != 8 || model.decided[7].kind != KIND_REF)
-        fail("entry 1: the repeat did not decide as a reference on its one credit");
+      if (ctrl_ack_rule) begin
+        held_repeat_rule();
+      end else begin
+        partner_send_credit(1);
+        cycles(40);
+        if (next_rc_index != 8 || model.decided[7].kind != KIND_REF)
+          fail("entry 1: the repeat did not decide as a reference on its one credit");
+      end
       partner_hold_credits = 0;
       partner_send_credit(200);
       drain(6000);
@@ -2059,6 +2077,7 @@
         apb_expect(ADDR_ID, ID_VALUE, "ID right after APB reset", 1);
       end
     join
+    clear_ack_rule();
     wait_up(3000);
     drain(3000);
 
@@ -2079,7 +2098,7 @@
     traffic_burst(20);
     cycles(300);
     apb_reset_pulse(4);
-    apb_expect(ADDR_CTRL, 32'd1, "CTRL right after APB reset", 1);
+    apb_expect(ADDR_CTRL, ctrl_value(), "CTRL right after APB reset", 1);
     drain(8000);
 
     // Both together in mid-traffic, then overlapping
@@ -2152,7 +2171,7 @@
       cycles(offset);
       apb_reset_pulse(4);
       ctrl_dedup = 1;
-      apb_expect(ADDR_CTRL, 32'd1, "CTRL after APB reset", 1);
+      apb_expect(ADDR_CTRL, ctrl_value(), "CTRL after APB reset", 1);
       settle();
       model.dedup_enable = 1;
       twin = make_block(0, '0);
@@ -2368,9 +2387,9 @@
     settle();
     check_registers();
     apb_expect(ADDR_ID | 12'h3,   ID_VALUE, "ID with address bits 1:0 set",   0);
-    apb_expect(ADDR_CTRL | 12'h2, 32'd1,    "CTRL with address bits 1:0 set", 0);
+    apb_expect(ADDR_CTRL | 12'h2, ctrl_value(), "CTRL with address bits 1:0 set", 0);
     apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
-    apb_expect(ADDR_CTRL, 32'd1, "CTRL after writing all ones", 0);
+    apb_expect(ADDR_CTRL, ctrl_value(), "CTRL after writing all ones", 0);
     for (int k = 0; k < 6; k++) begin
       address = k == 0 ? ADDR_ID : (k == 1 ? ADDR_STATUS : 12'h010 + 12'(4 * (k - 2)));
       apb_access(1, address, 32'hA5A5_5A5A, 0, rdata, error);
@@ -2484,6 +2503,7 @@
       "link":       begin watchdog_limit = 100000;  test_link();       end
       "crcerror":   begin watchdog_limit = 100000;  test_crcerror();   end
       "apb":        begin watchdog_limit = 100000;  test_apb();        end
+      "ackrule":    begin watchdog_limit = 900000;  test_ackrule();    end
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     cycles(10);
--- /dev/null
+++ b/tb/dwm_tb_revb.svh
@@ -0,0 +1,820 @@
+// ============================================================================
+// dwm_tb_revb.svh     Rev B state, hooks and tests of the bench
+// ============================================================================
+
+  // ==========================================================================
+  // Rev B state
+  // ==========================================================================
+
+  import dwm_ack_rule_pkg::*;
+
+  ack_rule_judge    judge;
+  bit               revision_a;
+  bit               rule_cleared;
+  bit               tracing;
+  bit               ctrl_ack_rule;
+  dwm_model         judged_model;
+  int               forks_before;
+  int               most_states;
+  bit               states_lost;
+  longint unsigned  trace_link;
+  longint unsigned  trace_rc;
+  longint unsigned  trace_cpl;
+
+  // +revision=a runs the same bench on rev A, which has no ACK_RULE bit.
+  // +ack_rule=0 clears the bit at boot, so that a rev A run keeps its beats,
+  // and +trace prints a hash of the link, request and completion beats.
+  initial begin
+    string revision;
+    int    rule;
+    revision = "b";
+    rule     = 1;
+    void'($value$plusargs("revision=%s", revision));
+    void'($value$plusargs("ack_rule=%d", rule));
+    revision_a    = revision == "a";
+    rule_cleared  = rule == 0;
+    tracing       = $test$plusargs("trace");
+    ctrl_ack_rule = !revision_a;
+    trace_link    = 64'hCBF2_9CE4_8422_2325;
+    trace_rc      = 64'hCBF2_9CE4_8422_2325;
+    trace_cpl     = 64'hCBF2_9CE4_8422_2325;
+    if (revision_a)
+      ID_VALUE = 32'h4457_4D0A;
+    judge         = new();
+    judge.enabled = !revision_a;
+    rule_hook     = judge;
+  end
+
+  // ==========================================================================
+  // Acknowledgment history and port traces
+  // ==========================================================================
+
+  always @(negedge clk) begin
+    judge.record_ack(cycle, link_ack_index);
+    if (model != judged_model) begin
+      if (judged_model != null)
+        forks_before += judged_model.stale_forks;
+      judged_model = model;
+      judge.floor  = 0;
+    end
+    if (model.most_states > most_states)
+      most_states = model.most_states;
+    if (model.lost_states != 0 && !states_lost) begin
+      states_lost = 1;
+      fail($sformatf("model: more than %0d cache states open at once", MAX_STATES));
+    end
+    while (judge.violations.size() != 0)
+      fail(judge.violations.pop_front());
+  end
+
+  function automatic longint unsigned fold(longint unsigned hash, logic [255:0] value);
+    for (int k = 0; k < 8; k++)
+      hash = (hash ^ 64'(value[32*k +: 32])) * 64'h0000_0100_0000_01B3;
+    return hash;
+  endfunction
+
+  always @(posedge clk) begin
+    longint unsigned stamp;
+    stamp = longint'($time * 1000.0);
+    if (tracing && link_tx_valid === 1'b1)
+      trace_link = fold(trace_link ^ stamp, {link_tx_sof, link_tx_eof, link_tx_data[253:0]})
+                   ^ 64'(link_tx_data[255:254]);
+    if (tracing && rc_req_valid === 1'b1 && rc_req_ready)
+      trace_rc = fold(trace_rc ^ stamp, {206'd0, rc_req_op, rc_req_handle, rc_req_target});
+    if (tracing && cpl_valid === 1'b1)
+      trace_cpl = fold(trace_cpl ^ stamp, {229'd0, cpl_lane, cpl_dedup, cpl_error, cpl_handle});
+  end
+
+  // ==========================================================================
+  // Hooks
+  // ==========================================================================
+
+  // Latest cycle in which the decisions up to index can have been made
+  function automatic void revb_bound(int index);
+    longint seen;
+    seen = cycle;
+    if (rc_visible_edge.exists(index) && rc_visible_edge[index] < seen)
+      seen = rc_visible_edge[index];
+    judge.bound = seen - 2;
+  endfunction
+
+  function automatic logic [31:0] ctrl_value();
+    return {30'd0, ctrl_ack_rule, ctrl_dedup};
+  endfunction
+
+  function automatic void ctrl_written(logic [31:0] value);
+    if (revision_a)
+      return;
+    ctrl_ack_rule = value[1];
+    judge.ctrl_change(cycle - 2, cycle + CTRL_SETTLE, value[1]);
+  endfunction
+
+  function automatic void apb_reset_started();
+    if (!revision_a)
+      judge.ctrl_change(cycle, cycle + 100000, 1'b1);
+  endfunction
+
+  function automatic void apb_reset_ended();
+    ctrl_dedup = 1;
+    if (revision_a)
+      return;
+    ctrl_ack_rule = 1;
+    judge.changes[$].settled = cycle + CTRL_SETTLE;
+  endfunction
+
+  task automatic clear_ack_rule();
+    if (rule_cleared)
+      apb_write(ADDR_CTRL, 32'd1);
+  endtask
+
+  function automatic void revb_summary();
+    $display("rev %s: %0d cache matches sent in full, %0d references, %0d verdicts left to the port",
+             revision_a ? "A" : "B", model.converted_hits, model.ref_frames, judge.either_verdicts);
+    $display("rev %s: %0d data frames that may be converted stale hits, at most %0d cache states open",
+             revision_a ? "A" : "B", forks_before + model.stale_forks, most_states);
+    $display("rev %s: next - ack - 1 checked at %0d decisions, at most %0d (index %0d), %0d without a known ack",
+             revision_a ? "A" : "B", judge.span_checks, judge.widest_span, judge.widest_index,
+             judge.span_unknown);
+    if (tracing)
+      $display("trace link %h rc %h cpl %h", trace_link, trace_rc, trace_cpl);
+  endfunction
+
+  // ==========================================================================
+  // Short reuse
+  // ==========================================================================
+
+  // Hits repeat one of the last REUSE_SPAN data frames, which the partner
+  // may not have acknowledged yet
+  localparam int REUSE_SPAN   = 48;
+  localparam int SHORT_CYCLES = 6000;
+
+  function automatic data_block recent_block();
+    int first;
+    int start;
+    first = stored.size();
+    while (first > 0 && stored[first - 1].index >= model.next_index - REUSE_SPAN)
+      first--;
+    if (first == stored.size())
+      return null;
+    start = first + random_below(stored.size() - first);
+    for (int k = 0; k < stored.size() - first; k++)
+      if (model.is_cached(stored[first + (start - first + k) % (stored.size() - first)].block))
+        return stored[first + (start - first + k) % (stored.size() - first)].block;
+    return null;
+  endfunction
+
+  task automatic short_reuse_phase();
+    longint    start_edge;
+    longint    start_beats;
+    longint    total_beats;
+    int        converted_before;
+    int        refs_before;
+    int        converted;
+    int        hits;
+    int        position [2];
+    bit        want_hit;
+    data_block block;
+    if (revision_a || rule_cleared)
+      return;
+    start_edge       = cycle;
+    start_beats      = beats_accepted[0] + beats_accepted[1];
+    converted_before = model.converted_hits;
+    refs_before      = model.ref_frames;
+    position         = '{0, 0};
+    while (cycle < start_edge + SHORT_CYCLES) begin
+      for (int lane = 0; lane < 2; lane++)
+        if (sources[lane].items.size() == 0) begin
+          want_hit = lane == 0 ? 1'((5'b01101 >> (position[0] % 5)) & 1)
+                               : 1'((5'b01011 >> (position[1] % 5)) & 1);
+          position[lane]++;
+          block = want_hit ? recent_block() : null;
+          if (block == null)
+            block = make_block(0, '0);
+          queue_segment(lane, block, 0);
+        end
+      @(negedge clk);
+    end
+    total_beats = beats_accepted[0] + beats_accepted[1] - start_beats;
+    drain(8000);
+    converted = model.converted_hits - converted_before;
+    hits      = converted + model.ref_frames - refs_before;
+    $display("short reuse: %0d cache matches, %0d sent in full, %0d beats in %0d cycles",
+             hits, converted, total_beats, SHORT_CYCLES);
+    $display("FIGURE short_reuse_converted_pct %0d", hits == 0 ? 0 : (100 * converted) / hits);
+    $display("FIGURE short_reuse_ingest_pct %0d", int'((100 * total_beats) / (2 * SHORT_CYCLES)));
+    if (converted == 0)
+      fail("short reuse: no cache match was sent in full");
+  endtask
+
+  // ==========================================================================
+  // Held pair of the stalls test
+  // ==========================================================================
+
+  // With ACK_RULE set the younger of the pair matches the older's miss, as the
+  // older decision of its cycle in round 0 and as a window entry in round 1,
+  // and is sent in full. The older's entry stays, so a copy decided after the
+  // acknowledgment refers to lane 1's frame.
+  task automatic held_pair_rule(int round, data_block twin);
+    partner_send_credit(round == 0 ? 34 : 17);
+    cycles(40);
+    if (round == 1) begin
+      if (next_rc_index != 1)
+        fail("DR-2 with ACK_RULE: the younger decided on the credit of one data frame");
+      partner_send_credit(17);
+    end
+    drain(3000);
+    if (model.next_index != 2 || model.decided[0].kind != KIND_DATA || model.decided[0].segment.lane != 1
+        || model.decided[1].kind != KIND_DATA || !model.decided[1].converted)
+      fail("DR-2 with ACK_RULE: expected lane 1 sent in full and lane 0 sent in full on a match with it");
+    partner_send_credit(1);
+    queue_segment(0, twin, 0);
+    drain(3000);
+    expect_reference(2, 0, handle_of(0), "DR-2 with ACK_RULE, copy after the acknowledgment");
+  endtask
+
+  // With ACK_RULE set the held repeat still matches window entry 1, so it is
+  // sent in full and waits for the credit of a data frame
+  task automatic held_repeat_rule();
+    partner_send_credit(1);
+    cycles(40);
+    if (next_rc_index != 7)
+      fail("entry 1 with ACK_RULE: the repeat decided on one credit");
+    partner_send_credit(16);
+    cycles(40);
+    if (next_rc_index != 8 || model.decided[7].kind != KIND_DATA || !model.decided[7].converted)
+      fail("entry 1 with ACK_RULE: the repeat was not sent in full on a match with window entry 1");
+  endtask
+
+  // ==========================================================================
+  // Rule cases
+  // ==========================================================================
+
+  function automatic void expect_kind(int index, int kind, string what);
+    if (!model.decided.exists(index))
+      fail($sformatf("%s: index %0d not decided", what, index));
+    else if (model.decided[index].kind != kind)
+      fail($sformatf("%s: index %0d sent as kind %0d, expected %0d", what, index,
+                     model.decided[index].kind, kind));
+  endfunction
+
+  function automatic logic [23:0] handle_of(int index);
+    if (!model.decided.exists(index))
+      return 24'd0;
+    return model.decided[index].segment.handle;
+  endfunction
+
+  function automatic void expect_reference(int index, int original, logic [23:0] handle, string what);
+    expect_kind(index, KIND_REF, what);
+    if (model.decided.exists(index)
+        && (model.decided[index].ref_handle != handle || model.decided[index].ref_seq != original[15:0]))
+      fail($sformatf("%s: index %0d refers to %h/%h, expected the frame of index %0d (%h)", what, index,
+                     model.decided[index].ref_handle, model.decided[index].ref_seq, original, handle));
+  endfunction
+
+  // Waits until every queued segment has decided, without waiting for completions
+  task automatic wait_decided(int limit);
+    int waited;
+    waited = 0;
+    while (!(lanes_idle() && !lane_in_segment[0] && !lane_in_segment[1] && model.pending.size() == 0
+             && next_rc_index == model.next_index)) begin
+      @(negedge clk);
+      waited++;
+      if (waited > limit) begin
+        fail($sformatf("segments not decided in %0d cycles", limit));
+        return;
+      end
+    end
+  endtask
+
+  task automatic fresh_period(int grant);
+    partner_grant = grant;
+    core_reset_pulse(4);
+    wait_up(3000);
+  endtask
+
+  task automatic rule_set(bit value);
+    apb_write(ADDR_CTRL, {30'd0, value, 1'b1});
+    settle();
+  endtask
+
+  // Cache hit on an entry that the partner has not acknowledged
+  task automatic case_converted_hit();
+    data_block original;
+    data_block fills [3];
+    int        first;
+    fresh_period(17 + 16);
+    partner_hold_credits = 1;
+    partner_hold_acks    = 1;
+    original = make_block(1, place(1, 77, 301));
+    queue_segment(0, original, 0);
+    cycles(80);
+    first = next_rc_index - 1;
+    queue_segment(1, original, 0);
+    cycles(120);
+    if (next_rc_index != first + 1)
+      fail("converted hit: decided on 16 credits, a data frame costs 17");
+    partner_send_credit(1);
+    wait_decided(400);
+    expect_kind(first + 1, KIND_DATA, "converted hit");
+    if (model.decided.exists(first + 1) && !model.decided[first + 1].converted)
+      fail("converted hit: the model did not see a cache match");
+
+    // Five more copies fill the window if reservations were kept, then three
+    // keys take the free ways of the set, which a stray insert would have used
+    partner_send_credit(17 * 12);
+    for (int k = 0; k < 5; k++)
+      queue_segment(k % 2, original, 4 * k);
+    wait_decided(2000);
+    for (int k = 0; k < 5; k++)
+      expect_kind(first + 2 + k, KIND_DATA, "repeated converted hit");
+    for (int k = 0; k < 3; k++) begin
+      fills[k] = make_block(1, place(1, 77, 310 + k));
+      queue_segment(k % 2, fills[k], 0);
+    end
+    wait_decided(2000);
+
+    // Acknowledged now: the third copy refers to the original frame
+    partner_hold_acks    = 0;
+    partner_hold_credits = 0;
+    drain(6000);
+    queue_segment(0, original, 0);
+    for (int k = 0; k < 3; k++)
+      queue_segment(1, fills[k], 0);
+    drain(6000);
+    expect_reference(first + 10, first, handle_of(first), "third copy");
+    for (int k = 0; k < 3; k++)
+      expect_kind(first + 11 + k, KIND_REF, "set fill after converted hits");
+  endtask
+
+  // Window hit held by a credit stall while the partner acknowledges the entry
+  task automatic case_window_hit(bit rule);
+    data_block twin;
+    rule_set(rule);
+    fresh_period(17);
+    partner_hold_credits = 1;
+    partner_ack_latency  = 20;
+    twin = make_block(1, place(2, 40, 5 + rule));
+    aligned_pair(twin, twin, 1, 0);
+    cycles(200);
+    if (link_ack_index != 0 || next_rc_index != 1)
+      fail("window hit setup: the first copy is not decided and acknowledged");
+    partner_send_credit(1);
+    cycles(60);
+    if (rule) begin
+      if (next_rc_index != 1)
+        fail("window hit with ACK_RULE: decided on one credit");
+      partner_send_credit(16);
+      wait_decided(400);
+      expect_kind(1, KIND_DATA, "window hit with ACK_RULE");
+    end else begin
+      wait_decided(400);
+      expect_reference(1, 0, handle_of(0), "window hit with ACK_RULE cleared");
+    end
+    partner_hold_credits = 0;
+    partner_ack_latency  = 40;
+    partner_send_credit(200);
+    drain(6000);
+  endtask
+
+  // Equal segments decided in one cycle, the younger matching the older
+  task automatic case_same_cycle(int credit);
+    data_block twin;
+    fresh_period(0);
+    twin = make_block(0, '0);
+    aligned_pair(twin, twin, 1, 1);
+    cycles(60);
+    partner_send_credit(credit);
+    cycles(60);
+    if (next_rc_index != (credit >= 34 ? 2 : 1))
+      fail($sformatf("same-cycle match: %0d decisions on %0d credits", next_rc_index, credit));
+    partner_send_credit(34);
+    drain(6000);
+    expect_kind(0, KIND_DATA, "same-cycle match, older");
+    expect_kind(1, KIND_DATA, "same-cycle match, younger");
+  endtask
+
+  // The bit on its way through the crossing, and after resets
+  task automatic case_crossing();
+    data_block original;
+    int        index;
+    fresh_period(2048);
+    partner_hold_acks = 1;
+    original = make_block(0, '0);
+    queue_segment(0, original, 0);
+    wait_decided(400);
+    for (int round = 0; round < 4; round++) begin
+      apb_write(ADDR_CTRL, {30'd0, round[0], 1'b1});
+      index = model.next_index;
+      queue_segment(1, original, 36);
+      wait_decided(400);
+      expect_kind(index, round[0] ? KIND_DATA : KIND_REF, "unacknowledged hit 60 ns after a CTRL write");
+    end
+
+    // APB reset sets the bit again, a core reset keeps the APB value
+    rule_set(0);
+    apb_reset_pulse(4);
+    apb_expect(ADDR_CTRL, 32'd3, "CTRL after APB reset", 1);
+    settle();
+    index = model.next_index;
+    queue_segment(0, original, 0);
+    wait_decided(400);
+    expect_kind(index, KIND_DATA, "unacknowledged hit after APB reset");
+    partner_hold_acks = 0;
+    drain(6000);
+    for (int round = 0; round < 2; round++) begin
+      rule_set(round[0]);
+      fresh_period(2048);
+      partner_hold_acks = 1;
+      original = make_block(0, '0);
+      queue_segment(0, original, 0);
+      cycles(60);
+      queue_segment(1, original, 0);
+      wait_decided(400);
+      expect_kind(1, round[0] ? KIND_DATA : KIND_REF, "unacknowledged hit after a core reset");
+      partner_hold_acks = 0;
+      drain(6000);
+      apb_expect(ADDR_CTRL, ctrl_value(), "CTRL after a core reset", 0);
+    end
+    rule_set(1);
+  endtask
+
+  // CRC error report while converted hits are outstanding
+  task automatic case_crc_error();
+    data_block blocks [$];
+    int        target;
+    fresh_period(2048);
+    partner_ack_latency = 150;
+    for (int k = 0; k < 6; k++) begin
+      blocks.push_back(make_block(0, '0));
+      queue_segment(k % 2, blocks[k], 0);
+    end
+    drain(4000);
+    partner_hold_acks = 1;
+    for (int k = 0; k < 6; k++)
+      queue_segment(k % 2, make_block(0, '0), 0);
+    cycles(100);
+    for (int k = 0; k < 6; k++)
+      queue_segment(k % 2, k < 3 ? blocks[k] : model.decided[6 + k - 3].segment.block, 0);
+    wait_decided(1000);
+    for (int k = 0; k < 3; k++)
+      expect_kind(12 + k, KIND_REF, "acknowledged hit before the CRC error");
+    for (int k = 3; k < 6; k++)
+      expect_kind(12 + k, KIND_DATA, "unacknowledged hit before the CRC error");
+    target = partner_last_acked + 1;
+    inject_crc_error(target);
+    partner_hold_acks = 0;
+    drain(8000);
+
+    // After recovery the cache is empty, and nothing is outstanding
+    target = model.next_index;
+    queue_segment(0, blocks[0], 0);
+    cycles(80);
+    queue_segment(1, blocks[0], 0);
+    wait_decided(400);
+    expect_kind(target, KIND_DATA, "first copy after recovery");
+    expect_kind(target + 1, KIND_DATA, "unacknowledged copy after recovery");
+    drain(4000);
+    queue_segment(0, blocks[0], 0);
+    drain(4000);
+    expect_reference(target + 2, target, handle_of(target), "acknowledged copy after recovery");
+    partner_ack_latency = 40;
+  endtask
+
+  // ==========================================================================
+  // Rule edges
+  // ==========================================================================
+
+  function automatic string kind_name(int index);
+    if (!model.decided.exists(index))
+      return "held";
+    if (model.decided[index].kind == KIND_REF)
+      return "reference";
+    return model.decided[index].converted ? "data (cache match)" : "data";
+  endfunction
+
+  // Cache hit on the entry of index original, decided while ack is held
+  function automatic void expect_rule(int index, int original, logic [23:0] handle, logic [15:0] ack, bit full,
+                                      string what);
+    logic [15:0] distance;
+    distance = 16'(original) - ack - 16'd1;
+    if (full) begin
+      expect_kind(index, KIND_DATA, what);
+      if (model.decided.exists(index) && !model.decided[index].converted)
+        fail($sformatf("%s: index %0d is not a cache match", what, index));
+    end else begin
+      expect_reference(index, original, handle, what);
+    end
+    $display("rule edge: %s: s %h, ack %h, s - ack - 1 = %0d, index %0d sent as %s", what, 16'(original), ack,
+             distance, index, kind_name(index));
+  endfunction
+
+  // Pool hits until next_seq is index, every one acknowledged
+  task automatic fill_to(int index);
+    int count;
+    drain(8000);
+    count = index - model.next_index;
+    if (count < 0)
+      fail($sformatf("setup: next_seq is already past %0d", index));
+    for (int k = 0; k < count; k++)
+      queue_segment(k % 2, pool[k % pool.size()], 0);
+    drain(8000 + 40 * count);
+    if (model.next_index != index || link_ack_index != index - 1)
+      fail($sformatf("setup: next_seq %0d and ack %0d, expected %0d and %0d", model.next_index, link_ack_index,
+                     index, index - 1));
+  endtask
+
+  // Numbers across 2^16 and entries old enough to alias above ack. Only
+  // reference frames come between the entries and their hits, so that no
+  // entry is replaced.
+  task automatic case_wrap();
+    data_block   old_entry;
+    data_block   alias_entry;
+    data_block   wrap_entry;
+    data_block   last_entry;
+    data_block   edge_entry [4];
+    int          edge_index [4];
+    logic [23:0] edge_handle [4];
+    int          old_index;
+    int          alias_index;
+    int          wrap_index;
+    int          last_index;
+    int          index;
+    logic [23:0] old_handle;
+    logic [23:0] alias_handle;
+    logic [23:0] wrap_handle;
+    logic [23:0] last_handle;
+    fresh_period(2048);
+    engine_latency       = 8;
+    partner_ack_latency  = 40;
+    engine_ready_percent = 100;
+    old_entry   = make_block(0, '0);
+    alias_entry = make_block(0, '0);
+    queue_segment(0, old_entry, 0);
+    queue_segment(1, alias_entry, 0);
+    drain(4000);
+    old_index    = model.next_index - 2;
+    alias_index  = model.next_index - 1;
+    old_handle   = handle_of(old_index);
+    alias_handle = handle_of(alias_index);
+
+    // Entries 500 and 501 are hit with ack 0xFFF4, 1000 and 1001 with ack
+    // 0x01E8, so that each pair lies 511 and 512 above ack
+    gen_pool_size = 16;
+    run_until(300, 0, 0);
+    for (int k = 0; k < 4; k++) begin
+      if (k % 2 == 0)
+        fill_to(k == 0 ? 500 : 1000);
+      edge_entry[k] = make_block(1, place(3, 60 + k, 700 + k));
+      queue_segment(0, edge_entry[k], 0);
+      if (k % 2 == 1) begin
+        drain(4000);
+        for (int j = k - 1; j <= k; j++) begin
+          edge_index[j]  = model.next_index - 2 + j % 2;
+          edge_handle[j] = handle_of(edge_index[j]);
+          if (model.decided[edge_index[j]].segment.block != edge_entry[j])
+            fail($sformatf("wrap setup: edge entry %0d not at index %0d", j, edge_index[j]));
+        end
+      end
+    end
+
+    run_until(40000, 0, 0);
+    drain(4000);
+    index = model.next_index;
+    queue_segment(0, old_entry, 0);
+    drain(4000);
+    expect_reference(index, old_index, old_handle, "entry older than 32,768 frames");
+    $display("rule edge: entry older than 32,768 frames: s %h, index %0d sent as %s", 16'(old_index), index,
+             kind_name(index));
+
+    // ack 0xFFF4: 0x01F4 is 511 above it and 0x01F5 is 512 above it
+    run_until(65536 - 400, 0, 0);
+    fill_to(edge_index[0] + 65536 - 512 + 1);
+    partner_hold_acks = 1;
+    index = model.next_index;
+    queue_segment(0, edge_entry[0], 0);
+    queue_segment(0, edge_entry[1], 0);
+    wait_decided(400);
+    expect_rule(index, edge_index[0], edge_handle[0], 16'(link_ack_index), 1, "511 above ack across the wrap");
+    expect_rule(index + 1, edge_index[1], edge_handle[1], 16'(link_ack_index), 0, "512 above ack across the wrap");
+    partner_hold_acks = 0;
+
+    // ack 0xFFFF: the entry at 0xFFFF is acknowledged and the one at 0x0000
+    // is not, and the entry of index 1 aliases 1 above ack
+    fill_to(65535);
+    last_entry = make_block(0, '0);
+    queue_segment(0, last_entry, 0);
+    drain(4000);
+    last_index  = model.next_index - 1;
+    last_handle = handle_of(last_index);
+    partner_hold_acks = 1;
+    wrap_entry = make_block(0, '0);
+    queue_segment(0, wrap_entry, 0);
+    wait_decided(400);
+    cycles(100);
+    wrap_index  = model.next_index - 1;
+    wrap_handle = handle_of(wrap_index);
+    if (16'(link_ack_index) != 16'hFFFF || wrap_index != 65536)
+      fail($sformatf("wrap setup: ack %h and entry index %0d, expected ack FFFF and index 65536",
+                     16'(link_ack_index), wrap_index));
+    index = model.next_index;
+    queue_segment(0, wrap_entry, 0);
+    queue_segment(0, last_entry, 0);
+    queue_segment(0, alias_entry, 0);
+    wait_decided(400);
+    expect_rule(index, wrap_index, wrap_handle, 16'(link_ack_index), 1, "unacknowledged entry across the wrap");
+    expect_rule(index + 1, last_index, last_handle, 16'(link_ack_index), 0, "entry at ack across the wrap");
+    expect_rule(index + 2, alias_index, alias_handle, 16'(link_ack_index), 1,
+                "entry 65,536 frames old within 512 above ack");
+    partner_hold_acks = 0;
+    drain(6000);
+    index = model.next_index;
+    queue_segment(0, wrap_entry, 0);
+    queue_segment(1, alias_entry, 2);
+    drain(4000);
+    expect_reference(index, wrap_index, wrap_handle, "acknowledged entry across the wrap");
+    expect_reference(index + 1, alias_index, alias_handle, "aliasing entry once acknowledged");
+
+    // ack 0x01E8: 0x03E8 is 511 above it and 0x03E9 is 512 above it
+    fill_to(edge_index[2] + 65536 - 512 + 1);
+    partner_hold_acks = 1;
+    index = model.next_index;
+    queue_segment(0, edge_entry[2], 0);
+    queue_segment(0, edge_entry[3], 0);
+    wait_decided(400);
+    expect_rule(index, edge_index[2], edge_handle[2], 16'(link_ack_index), 1, "511 above ack");
+    expect_rule(index + 1, edge_index[3], edge_handle[3], 16'(link_ack_index), 0, "512 above ack");
+    partner_hold_acks = 0;
+    drain(6000);
+    gen_pool_size = 0;
+  endtask
+
+  // 511 frames above a held acknowledgment, the last of them a new entry.
+  // A hit on it lies 510 above ack with next - ack - 1 = 511, and the
+  // frames behind it wait for the 512-frame limit.
+  task automatic case_outstanding_edge();
+    data_block   anchor;
+    data_block   last_entry;
+    logic [23:0] anchor_handle;
+    logic [23:0] last_handle;
+    int          last_index;
+    int          index;
+    fresh_period(2048);
+    anchor = make_block(0, '0);
+    queue_segment(0, anchor, 0);
+    drain(4000);
+    anchor_handle = handle_of(0);
+    partner_hold_acks = 1;
+    for (int k = 0; k < 510; k++)
+      queue_segment(k % 2, anchor, 0);
+    wait_decided(20000);
+    last_entry = make_block(0, '0);
+    queue_segment(0, last_entry, 0);
+    wait_decided(400);
+    cycles(100);
+    last_index  = model.next_index - 1;
+    last_handle = handle_of(last_index);
+    if (link_ack_index != 0 || last_index != 511 || next_cpl_index != 1)
+      fail($sformatf("limit setup: ack %0d, entry index %0d, %0d released, expected 0, 511 and 1",
+                     link_ack_index, last_index, next_cpl_index));
+    index = model.next_index;
+    queue_segment(0, last_entry, 0);
+    wait_decided(400);
+    expect_rule(index, last_index, last_handle, 16'(link_ack_index), 1, "510 above ack with 511 outstanding");
+    queue_segment(0, anchor, 0);
+    queue_segment(1, anchor, 0);
+    cycles(300);
+    if (next_rc_index != index + 1)
+      fail($sformatf("limit: %0d decisions past the hit with 512 frames outstanding", next_rc_index - index - 1));
+    $display("rule edge: limit: %0d decided with ack %0d, %0d released, 2 held", model.next_index,
+             link_ack_index, next_cpl_index);
+    partner_hold_acks = 0;
+    drain(20000);
+    expect_reference(index + 1, 0, anchor_handle, "first frame after the limit");
+  endtask
+
+  // Both heads wait on an empty credit count, and one message then returns
+  // credit. The requests of a pair decided in one cycle leave in consecutive
+  // cycles, as do those of two single decisions, so the cycle is not checked.
+  task automatic pair_on_credit(data_block older, data_block younger, int credit, int first_kind,
+                                int second_kind, string what);
+    int index;
+    index = model.next_index;
+    aligned_pair(older, younger, 1, 0);
+    cycles(40);
+    if (next_rc_index != index || model.pending.size() != 2)
+      fail($sformatf("%s: the pair is not held by the credit count", what));
+    partner_send_credit(credit);
+    cycles(60);
+    if (second_kind < 0) begin
+      if (next_rc_index != index + 1)
+        fail($sformatf("%s: %0d decisions, expected the older alone", what, next_rc_index - index));
+    end else if (next_rc_index != index + 2) begin
+      fail($sformatf("%s: %0d decisions, expected both", what, next_rc_index - index));
+    end
+    expect_kind(index, first_kind, what);
+    if (second_kind >= 0)
+      expect_kind(index + 1, second_kind, what);
+    $display("pair on %0d credits: %s: %s, then %s, requests in cycles %0d and %0d", credit, what,
+             kind_name(index), kind_name(index + 1), rc_visible_edge.exists(index) ? rc_visible_edge[index] : -1,
+             rc_visible_edge.exists(index + 1) ? rc_visible_edge[index + 1] : -1);
+  endtask
+
+  // Pairs of cache hits held by a credit stall, on the entries at ack + 1,
+  // ack + 2 and ack
+  task automatic case_pair_credits();
+    data_block acked_entry;
+    data_block unacked_entry [2];
+    int        index;
+    fresh_period(3 * 17);
+    partner_hold_credits = 1;
+    acked_entry = make_block(0, '0);
+    queue_segment(0, acked_entry, 0);
+    wait_decided(400);
+    cycles(200);
+    partner_hold_acks = 1;
+    for (int k = 0; k < 2; k++) begin
+      unacked_entry[k] = make_block(0, '0);
+      queue_segment(0, unacked_entry[k], 0);
+    end
+    wait_decided(400);
+    cycles(100);
+    if (link_ack_index != 0 || model.next_index != 3)
+      fail($sformatf("pair setup: ack %0d and %0d decisions, expected 0 and 3", link_ack_index, model.next_index));
+
+    pair_on_credit(unacked_entry[0], acked_entry, 18, KIND_DATA, KIND_REF, "ack + 1 then ack");
+    index = model.next_index;
+    queue_segment(0, acked_entry, 0);
+    cycles(80);
+    if (next_rc_index != index)
+      fail("pair on 18 credits: a reference decided after the pair, so the pair took less than 18");
+    partner_send_credit(1);
+    cycles(60);
+    expect_kind(index, KIND_REF, "reference on the credit after the pair");
+    pair_on_credit(acked_entry, unacked_entry[0], 18, KIND_REF, KIND_DATA, "ack then ack + 1");
+    pair_on_credit(unacked_entry[0], unacked_entry[1], 34, KIND_DATA, KIND_DATA, "ack + 1 then ack + 2");
+
+    // 17 credits: the older goes alone, and the younger waits for its own
+    index = model.next_index;
+    pair_on_credit(unacked_entry[0], acked_entry, 17, KIND_DATA, -1, "ack + 1 then ack");
+    partner_send_credit(1);
+    cycles(60);
+    expect_kind(index + 1, KIND_REF, "younger of the split pair on one more credit");
+    index = model.next_index;
+    pair_on_credit(unacked_entry[0], unacked_entry[1], 17, KIND_DATA, -1, "ack + 1 then ack + 2");
+    partner_send_credit(16);
+    cycles(60);
+    if (next_rc_index != index + 1)
+      fail("split pair: the younger data frame decided on 16 credits");
+    partner_send_credit(1);
+    cycles(60);
+    expect_kind(index + 1, KIND_DATA, "younger of the split pair on 17 credits");
+    $display("pair on 17 credits: younger decided in cycle %0d after the rest of its credit",
+             rc_visible_edge.exists(index + 1) ? rc_visible_edge[index + 1] - 2 : -1);
+
+    // With 18 credits a wrong flag on head 1 only splits the pair, and the
+    // younger is then judged as head 0. On 34 credits the pair stays
+    // together and leaves 16.
+    pair_on_credit(unacked_entry[0], acked_entry, 34, KIND_DATA, KIND_REF, "ack + 1 then ack");
+    index = model.next_index;
+    queue_segment(0, unacked_entry[1], 0);
+    cycles(80);
+    if (next_rc_index != index)
+      fail("pair on 34 credits: a data frame decided on what the pair left, so it took less than 18");
+    partner_send_credit(1);
+    cycles(60);
+    expect_kind(index, KIND_DATA, "data frame on the credit after the pair");
+
+    partner_hold_acks    = 0;
+    partner_hold_credits = 0;
+    partner_send_credit(200);
+    drain(8000);
+  endtask
+
+  task automatic test_ackrule();
+    engine_ready_percent = 100;
+    partner_ack_latency  = 40;
+    boot();
+    settle();
+    apb_expect(ADDR_ID,   32'h4457_4D0B, "ID of rev B",    0);
+    apb_expect(ADDR_CTRL, 32'h0000_0003, "CTRL at reset",  0);
+    for (int value = 0; value < 4; value++) begin
+      apb_write(ADDR_CTRL, {30'h2AAA_AAAA, 2'(value)});
+      apb_expect(ADDR_CTRL, 32'(value), "CTRL read-back", 0);
+    end
+    rule_set(1);
+    model.dedup_enable = 1;
+
+    case_converted_hit();
+    case_window_hit(1);
+    case_window_hit(0);
+    rule_set(1);
+    case_same_cycle(34);
+    case_same_cycle(18);
+    case_pair_credits();
+    case_outstanding_edge();
+    case_crossing();
+    case_crc_error();
+    case_wrap();
+    settle();
+    check_registers();
+  endtask
