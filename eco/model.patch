# ======================================================================
#  model.patch              acknowledgment rule of the model
# ======================================================================

--- a/tb/dwm_model.sv
+++ b/tb/dwm_model.sv
@@ -274,6 +274,7 @@
     logic [15:0]   ref_seq;
     bit            stale_hit;
     int            evictor;
+    bit            converted;
 
     function logic [15:0] seq();
       return index[15:0];
@@ -308,17 +309,19 @@
   endclass
 
   class fingerprint_cache;
-    bit             valid  [1024][4];
-    logic [22:0]    tag    [1024][4];
-    logic [23:0]    handle [1024][4];
-    logic [15:0]    seq    [1024][4];
-    logic [1:0]     pointer [4];
-    eviction_record evictions [$];
+    bit              valid  [1024][4];
+    logic [22:0]     tag    [1024][4];
+    logic [23:0]     handle [1024][4];
+    logic [15:0]     seq    [1024][4];
+    int              origin [1024][4];
+    logic [1:0]      pointer [4];
+    eviction_record  evictions [$];
+    longint unsigned digest;
 
     function new();
-      clear();
       foreach (pointer[b])
         pointer[b] = 2'd0;
+      clear();
     endfunction
 
     // A recovery clear keeps the rotating pointers, a case the specification leaves open
@@ -326,6 +329,9 @@
       foreach (valid[r, w])
         valid[r][w] = 1'b0;
       evictions.delete();
+      digest = 0;
+      foreach (pointer[b])
+        digest ^= pointer_digest(b);
     endfunction
 
     function int lookup(int row, logic [22:0] key);
@@ -347,7 +353,9 @@
           way = w;
       if (way < 0) begin
         way           = int'(pointer[bank]);
+        digest       ^= pointer_digest(bank) ^ entry_digest(row, way);
         pointer[bank] = pointer[bank] + 2'd1;
+        digest       ^= pointer_digest(bank);
         gone          = new();
         gone.row     = row;
         gone.tag     = tag[row][way];
@@ -362,6 +370,8 @@
       tag[row][way]    = key;
       handle[row][way] = new_handle;
       seq[row][way]    = new_seq;
+      origin[row][way] = index;
+      digest          ^= entry_digest(row, way);
       return way;
     endfunction
 
@@ -376,14 +386,116 @@
           found = evictions[i];
       return found;
     endfunction
+
+    // Latest replaced entry of this key that a lookup at index can still read
+    function eviction_record stale_entry(int row, logic [22:0] key, int index);
+      eviction_record found;
+      found = null;
+      foreach (evictions[i])
+        if (evictions[i].row == row && evictions[i].tag == key
+            && index - evictions[i].evictor <= STALE_REACH)
+          found = evictions[i];
+      return found;
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Copies and comparison
+    // ------------------------------------------------------------------------
+
+    static function longint unsigned mix(longint unsigned value);
+      value = (value ^ (value >> 31)) * 64'h7FB5_D329_728E_A185;
+      value = (value ^ (value >> 27)) * 64'h81DA_DEF4_BC2D_D44D;
+      return value ^ (value >> 33);
+    endfunction
+
+    function longint unsigned entry_digest(int row, int way);
+      return mix(mix({29'd0, 10'(row), 2'(way), tag[row][way]}) ^ {24'd0, handle[row][way], seq[row][way]});
+    endfunction
+
+    function longint unsigned pointer_digest(int bank);
+      return mix({56'h5A5A_5A5A_5A5A_5A, 6'(bank), pointer[bank]});
+    endfunction
+
+    function fingerprint_cache copy();
+      fingerprint_cache twin;
+      twin           = new();
+      twin.valid     = valid;
+      twin.tag       = tag;
+      twin.handle    = handle;
+      twin.seq       = seq;
+      twin.origin    = origin;
+      twin.pointer   = pointer;
+      twin.evictions = evictions;
+      twin.digest    = digest;
+      return twin;
+    endfunction
+
+    // Equal for every later lookup from index on
+    function bit same(fingerprint_cache other, int index);
+      eviction_record mine [$];
+      eviction_record theirs [$];
+      if (digest != other.digest || pointer != other.pointer)
+        return 0;
+      foreach (valid[r, w])
+        if (valid[r][w] != other.valid[r][w]
+            || (valid[r][w] && (tag[r][w] != other.tag[r][w] || handle[r][w] != other.handle[r][w]
+                                || seq[r][w] != other.seq[r][w] || origin[r][w] != other.origin[r][w])))
+          return 0;
+      mine   = evictions.find(gone) with (index - gone.evictor <= STALE_REACH);
+      theirs = other.evictions.find(gone) with (index - gone.evictor <= STALE_REACH);
+      if (mine.size() != theirs.size())
+        return 0;
+      foreach (mine[k])
+        if (mine[k].row != theirs[k].row || mine[k].tag != theirs[k].tag || mine[k].handle != theirs[k].handle
+            || mine[k].seq != theirs[k].seq || mine[k].evictor != theirs[k].evictor)
+          return 0;
+      return 1;
+    endfunction
   endclass
 
   // ==========================================================================
   // Decide stage
   // ==========================================================================
 
+  // Rev B turns some cache hits into data frames. The rule depends on the
+  // cycle of the decision, which the bench bounds, so it is judged outside.
+  localparam int RULE_REFERENCE = 0;
+  localparam int RULE_FULL      = 1;
+  localparam int RULE_EITHER    = 2;
+
+  // Cache states that the ports have not yet told apart
+  localparam int MAX_STATES = 1024;
+
+  virtual class decide_rule;
+    pure virtual function int verdict(decision result, logic [15:0] stored_seq, int origin);
+    pure virtual function bit read_before_write(decision result, int evictor);
+    pure virtual function void record_decision(decision result);
+  endclass
+
+  decide_rule rule_hook;
+
+  // One outcome that a cache state allows, and the state it leaves
+  class outcome;
+    fingerprint_cache state;
+    int               kind;
+    logic [23:0]      ref_handle;
+    logic [15:0]      ref_seq;
+    bit               stale_hit;
+    int               evictor;
+    bit               converted;
+    bit               inserts;
+
+    function new(fingerprint_cache state, int kind);
+      this.state = state;
+      this.kind  = kind;
+      ref_handle = 24'd0;
+      ref_seq    = 16'd0;
+    endfunction
+  endclass
+
   class dwm_model;
     fingerprint_cache cache;
+    fingerprint_cache alternatives [$];
     segment_record    pending [$];
     decision          decided [int];
     int               next_index;
@@ -394,12 +506,17 @@
     int               dropped;
     int               crc_errors;
     int               stale_hits;
+    int               converted_hits;
+    int               stale_forks;
+    int               most_states;
+    int               lost_states;
 
     function new(bit dedup);
       cache          = new();
       next_index     = 0;
       clear_at_index = -1;
       dedup_enable   = dedup;
+      most_states    = 1;
     endfunction
 
     function void segment_done(segment_record segment);
@@ -410,56 +527,181 @@
     // final. The hint (kind and referenced handle seen at a port) only picks
     // between outcomes that both follow the rules, never overrides them.
     function decision decide_next(int hint_kind, logic [23:0] hint_ref_handle, bit hint_has_ref);
-      decision        result;
-      segment_record  segment;
-      eviction_record stale;
-      int             row;
-      int             way;
+      decision       result;
+      segment_record segment;
+      outcome        choices [$];
+      int            row;
       if (pending.size() == 0)
         return null;
       segment = pending.pop_front();
       result  = new();
       result.index   = next_index;
       result.segment = segment;
-      if (next_index == clear_at_index)
+      if (next_index == clear_at_index) begin
         cache.clear();
+        foreach (alternatives[k])
+          alternatives[k].clear();
+      end
       row = segment.block.bank() * 256 + segment.block.set_index();
 
       if (!dedup_enable) begin
         result.kind = KIND_DATA;
       end else begin
-        way = cache.lookup(row, segment.block.tag());
-        if (way >= 0) begin
-          result.kind       = KIND_REF;
-          result.ref_handle = cache.handle[row][way];
-          result.ref_seq    = cache.seq[row][way];
-        end else begin
-          stale = null;
-          if (hint_kind == KIND_REF && hint_has_ref)
-            stale = cache.stale_match(row, segment.block.tag(), hint_ref_handle, next_index);
-          if (stale != null) begin
-            result.kind       = KIND_REF;
-            result.ref_handle = stale.handle;
-            result.ref_seq    = stale.seq;
-            result.stale_hit  = 1;
-            result.evictor    = stale.evictor;
-            stale_hits++;
-          end else begin
-            result.kind = KIND_DATA;
-            void'(cache.insert(row, segment.block.tag(), segment.handle, next_index[15:0], next_index));
-          end
-        end
+        allowed(cache, result, row, hint_kind, hint_ref_handle, hint_has_ref, choices);
+        foreach (alternatives[k])
+          allowed(alternatives[k], result, row, hint_kind, hint_ref_handle, hint_has_ref, choices);
+        settle(choices, result, row, hint_kind, hint_ref_handle, hint_has_ref);
       end
 
       if (result.kind == KIND_DATA)
         data_frames++;
       else
         ref_frames++;
+      if (result.converted)
+        converted_hits++;
+      if (result.stale_hit)
+        stale_hits++;
       decided[next_index] = result;
+      if (rule_hook != null)
+        rule_hook.record_decision(result);
       next_index++;
+      merge_states();
       return result;
     endfunction
 
+    // ------------------------------------------------------------------------
+    // Outcomes of one cache state
+    // ------------------------------------------------------------------------
+
+    // A lookup that read the set before an older miss replaced the matching
+    // entry can find it, and rev B may then send it in full without an insert.
+    // The ports show the same data frame as for a miss, which inserts, so the
+    // state forks and later decisions on the bank keep the branch they allow.
+    function void allowed(fingerprint_cache state, decision result, int row, int hint_kind,
+                          logic [23:0] hint_ref_handle, bit hint_has_ref, ref outcome choices [$]);
+      outcome         choice;
+      eviction_record stale;
+      int             way;
+      logic [22:0]    key;
+      key = result.segment.block.tag();
+      way = state.lookup(row, key);
+      if (way >= 0) begin
+        if (rule_hook != null
+            && pick_full(rule_hook.verdict(result, state.seq[row][way], state.origin[row][way]), hint_kind)) begin
+          choice           = new(state, KIND_DATA);
+          choice.converted = 1;
+        end else begin
+          choice            = new(state, KIND_REF);
+          choice.ref_handle = state.handle[row][way];
+          choice.ref_seq    = state.seq[row][way];
+        end
+        choices.push_back(choice);
+        return;
+      end
+
+      stale = null;
+      if (hint_kind == KIND_REF && hint_has_ref)
+        stale = state.stale_match(row, key, hint_ref_handle, next_index);
+      if (stale != null && rule_hook != null && rule_hook.verdict(result, stale.seq, stale.evictor) == RULE_FULL)
+        stale = null;
+      if (stale != null) begin
+        choice            = new(state, KIND_REF);
+        choice.ref_handle = stale.handle;
+        choice.ref_seq    = stale.seq;
+        choice.stale_hit  = 1;
+        choice.evictor    = stale.evictor;
+        choices.push_back(choice);
+        return;
+      end
+
+      choice         = new(state, KIND_DATA);
+      choice.inserts = 1;
+      choices.push_back(choice);
+      stale = state.stale_entry(row, key, next_index);
+      if (stale != null && rule_hook != null && hint_kind != KIND_REF
+          && rule_hook.read_before_write(result, stale.evictor)
+          && rule_hook.verdict(result, stale.seq, stale.evictor) != RULE_REFERENCE) begin
+        choice           = new(state.copy(), KIND_DATA);
+        choice.converted = 1;
+        choice.evictor   = stale.evictor;
+        choices.push_back(choice);
+      end
+    endfunction
+
+    function bit agrees(outcome choice, int hint_kind, logic [23:0] hint_ref_handle, bit hint_has_ref);
+      return choice.kind == hint_kind
+             && (choice.kind != KIND_REF || !hint_has_ref || choice.ref_handle == hint_ref_handle);
+    endfunction
+
+    // Keeps the outcomes that agree with the port, else those of the first
+    // state, and carries their states on
+    function void settle(outcome choices [$], decision result, int row, int hint_kind,
+                         logic [23:0] hint_ref_handle, bit hint_has_ref);
+      outcome kept [$];
+      outcome first;
+      int     inserting;
+      first = choices[0];
+      foreach (choices[k])
+        if (agrees(choices[k], hint_kind, hint_ref_handle, hint_has_ref)) begin
+          first = choices[k];
+          break;
+        end
+      inserting = 0;
+      foreach (choices[k])
+        if (choices[k].kind == first.kind && choices[k].ref_handle == first.ref_handle) begin
+          kept.push_back(choices[k]);
+          inserting += choices[k].inserts;
+        end
+      if (inserting != 0 && inserting != kept.size())
+        stale_forks++;
+
+      result.kind       = first.kind;
+      result.ref_handle = first.ref_handle;
+      result.ref_seq    = first.ref_seq;
+      result.stale_hit  = first.stale_hit;
+      result.evictor    = first.evictor;
+      result.converted  = first.converted;
+
+      alternatives.delete();
+      foreach (kept[k]) begin
+        if (kept[k].inserts)
+          void'(kept[k].state.insert(row, result.segment.block.tag(), result.segment.handle,
+                                     next_index[15:0], next_index));
+        if (k == 0)
+          cache = kept[k].state;
+        else
+          alternatives.push_back(kept[k].state);
+      end
+    endfunction
+
+    // Drops states that no later lookup can tell apart, and keeps at most MAX_STATES
+    function void merge_states();
+      fingerprint_cache states [$];
+      bit               known;
+      if (alternatives.size() == 0)
+        return;
+      states.push_back(cache);
+      foreach (alternatives[k]) begin
+        known = 0;
+        foreach (states[j])
+          if (!known && states[j].same(alternatives[k], next_index))
+            known = 1;
+        if (!known)
+          states.push_back(alternatives[k]);
+      end
+      if (states.size() > MAX_STATES) begin
+        lost_states += states.size() - MAX_STATES;
+        states = states[0:MAX_STATES - 1];
+      end
+      if (states.size() > most_states)
+        most_states = states.size();
+      alternatives = states[1:$];
+    endfunction
+
+    function bit pick_full(int verdict, int hint_kind);
+      return verdict == RULE_FULL || (verdict == RULE_EITHER && hint_kind == KIND_DATA);
+    endfunction
+
     function bit is_cached(data_block block);
       return cache.lookup(block.bank() * 256 + block.set_index(), block.tag()) >= 0;
     endfunction
--- /dev/null
+++ b/tb/dwm_ack_rule.sv
@@ -0,0 +1,253 @@
+// ============================================================================
+// dwm_ack_rule.sv     Rev B acknowledgment rule of the model
+// ============================================================================
+
+`timescale 1ns/1ps
+
+package dwm_ack_rule_pkg;
+  import dwm_model_pkg::*;
+
+  localparam int HISTORY       = 65536;
+  localparam int DECIDE_AFTER  = 7;
+  localparam int ACK_TO_RULE   = 3;
+  localparam int WINDOW_REACH  = 32;
+
+  // A stored number s is unacknowledged when (s - ack - 1) mod 2^16 lies
+  // below UNACKED_SPAN. The outstanding limit keeps next - ack - 1 within
+  // OUTSTANDING_SPAN, so that every unacknowledged number is inside the span.
+  localparam int UNACKED_SPAN     = 512;
+  localparam int OUTSTANDING_SPAN = 512;
+
+  // An insert registers its write address 3 cycles after its decision D or
+  // after the write of the insert ahead of it in the bank, one cycle later for
+  // every lookup that takes the bank first. At most three inserts wait ahead
+  // and nine lookups start behind a miss before its write, so D+21 at most.
+  localparam int INSERT_CYCLES = 3;
+  localparam int INSERTS_AHEAD = 3;
+  localparam int LOOKUPS_FIRST = 9;
+  localparam int WRITE_REACH   = INSERT_CYCLES * (INSERTS_AHEAD + 1) + LOOKUPS_FIRST;
+
+  // A lookup registers its bank address from F+1 = L+4 on
+  localparam int LOOKUP_AFTER  = 4;
+
+  // A CTRL write or an APB reset reaches the core within 60 ns, 100 cycles
+  // with margin at the bench's period
+  localparam int CTRL_SETTLE   = 100;
+
+  class rule_change;
+    longint from;
+    longint settled;
+    bit     value;
+  endclass
+
+  // The bench bounds the cycle D of each decision: from 7 cycles after its
+  // last beat to 2 cycles before the first port that shows it. The rule uses
+  // the acknowledgment of the messages up to D-3, so a verdict holds only
+  // when every acknowledgment in that span gives it.
+  class ack_rule_judge extends decide_rule;
+    bit          enabled;
+    int          ack_index [HISTORY];
+    longint      recorded_from;
+    longint      recorded_upto;
+    rule_change  changes [$];
+    bit          rule_at_start;
+    longint      bound;
+    longint      floor;
+    longint      latest [HISTORY];
+    longint      last_edge [HISTORY];
+    int          bank [HISTORY];
+    bit          full [HISTORY];
+    int          either_verdicts;
+    int          span_checks;
+    int          span_unknown;
+    int          widest_span;
+    int          widest_index;
+    string       violations [$];
+
+    function new();
+      enabled       = 1;
+      rule_at_start = 1;
+      recorded_from = -1;
+      recorded_upto = -1;
+    endfunction
+
+    // Acknowledged index after the messages sampled at tick
+    function void record_ack(longint tick, int index);
+      ack_index[tick % HISTORY] = index;
+      if (recorded_from < 0)
+        recorded_from = tick;
+      recorded_upto = tick;
+    endfunction
+
+    function bit ack_known(longint tick);
+      return recorded_from >= 0 && tick >= recorded_from && tick <= recorded_upto
+             && tick > recorded_upto - HISTORY;
+    endfunction
+
+    function void ctrl_change(longint from, longint settled, bit value);
+      rule_change change;
+      change       = new();
+      change.from  = from;
+      change.settled = settled;
+      change.value = value;
+      changes.push_back(change);
+    endfunction
+
+    // Values that the rule can take in cycles lo to hi
+    function void rule_values(longint lo, longint hi, output bit can_be_on, output bit can_be_off);
+      bit current;
+      current    = rule_at_start;
+      can_be_on  = 0;
+      can_be_off = 0;
+      foreach (changes[k]) begin
+        if (changes[k].from > hi)
+          break;
+        if (changes[k].settled > lo) begin
+          if (current)
+            can_be_on = 1;
+          else
+            can_be_off = 1;
+        end
+        current = changes[k].value;
+      end
+      if (current)
+        can_be_on = 1;
+      else
+        can_be_off = 1;
+    endfunction
+
+    static function bit unacked(logic [15:0] stored, logic [15:0] ack);
+      logic [15:0] distance;
+      distance = stored - ack - 16'd1;
+      return distance < 16'(UNACKED_SPAN);
+    endfunction
+
+    // 1 or 0 when every acknowledgment of ticks first to last agrees, else 2
+    function int unacked_over(logic [15:0] stored, longint first, longint last);
+      bit seen_unacked;
+      bit seen_acked;
+      int previous;
+      if (!ack_known(first) || !ack_known(last))
+        return 2;
+      seen_unacked = 0;
+      seen_acked   = 0;
+      previous     = ack_index[first % HISTORY] + 1;
+      for (longint tick = first; tick <= last; tick++) begin
+        if (ack_index[tick % HISTORY] == previous)
+          continue;
+        previous = ack_index[tick % HISTORY];
+        if (unacked(stored, 16'(previous)))
+          seen_unacked = 1;
+        else
+          seen_acked = 1;
+        if (seen_unacked && seen_acked)
+          return 2;
+      end
+      return seen_unacked ? 1 : 0;
+    endfunction
+
+    // next - ack - 1 <= 512 at every decision. The acknowledgment only rises
+    // within a core period, so the one of the latest cycle the decision can
+    // have taken is the most favourable, and a miss there is a miss at D.
+    function void check_span(decision result, longint hi);
+      logic [15:0] span;
+      longint      tick;
+      tick = hi - ACK_TO_RULE;
+      if (!ack_known(tick)) begin
+        span_unknown++;
+        return;
+      end
+      span = 16'(result.index - ack_index[tick % HISTORY] - 1);
+      span_checks++;
+      if (int'(span) > widest_span) begin
+        widest_span  = int'(span);
+        widest_index = result.index;
+      end
+      if (int'(span) > OUTSTANDING_SPAN)
+        violations.push_back($sformatf(
+          "model: decision %0d (seq %h) with ack %h by cycle %0d: next - ack - 1 = %0d, over %0d",
+          result.index, result.index[15:0], 16'(ack_index[tick % HISTORY]), hi, span, OUTSTANDING_SPAN));
+    endfunction
+
+    // Latest cycle, bank and kind of each decision, for the inserts it makes
+    virtual function void record_decision(decision result);
+      longint lo;
+      int     slot;
+      slot            = result.index % HISTORY;
+      lo              = result.segment.last_edge + DECIDE_AFTER;
+      latest[slot]    = bound < lo ? lo : bound;
+      last_edge[slot] = result.segment.last_edge;
+      bank[slot]      = result.segment.block.bank();
+      full[slot]      = result.kind == KIND_DATA;
+      check_span(result, latest[slot]);
+    endfunction
+
+    // A lookup reads the replaced entry only when it registers its bank
+    // address before the evicting insert registers its write address. The
+    // write is bounded by the data frames of the bank that may still wait
+    // ahead of it and by the lookups decided between the two.
+    virtual function bit read_before_write(decision result, int evictor);
+      longint write;
+      longint start;
+      int     ahead;
+      int     taken;
+      int     counted;
+      ahead = 0;
+      for (int k = evictor - 1; k >= 0 && k > evictor - 64 && ahead < INSERTS_AHEAD; k--)
+        if (bank[k % HISTORY] == bank[evictor % HISTORY] && full[k % HISTORY]
+            && latest[k % HISTORY] + WRITE_REACH > latest[evictor % HISTORY])
+          ahead++;
+      start   = latest[evictor % HISTORY] + INSERT_CYCLES * (ahead + 1);
+      write   = start;
+      counted = -1;
+      taken   = 0;
+      while (taken != counted) begin
+        counted = taken;
+        taken   = 0;
+        for (int k = evictor + 1; k < result.index; k++)
+          if (bank[k % HISTORY] == bank[evictor % HISTORY] && last_edge[k % HISTORY] + LOOKUP_AFTER <= write)
+            taken++;
+        if (taken > LOOKUPS_FIRST)
+          taken = LOOKUPS_FIRST;
+        write = start + taken;
+      end
+      return result.segment.last_edge + LOOKUP_AFTER < write;
+    endfunction
+
+    virtual function int verdict(decision result, logic [15:0] stored_seq, int origin);
+      longint lo;
+      longint hi;
+      bit     can_be_on;
+      bit     can_be_off;
+      int     judged;
+      int     when_on;
+      if (!enabled)
+        return RULE_REFERENCE;
+      lo = result.segment.last_edge + DECIDE_AFTER;
+      if (lo < floor)
+        lo = floor;
+      hi = bound;
+      if (hi < lo)
+        hi = lo;
+      floor = lo;
+      rule_values(lo, hi, can_be_on, can_be_off);
+      if (!can_be_on)
+        return RULE_REFERENCE;
+
+      judged = unacked_over(stored_seq, lo - ACK_TO_RULE, hi - ACK_TO_RULE);
+      if (judged == 1)
+        when_on = RULE_FULL;
+      else if (judged == 0 && result.index - origin > WINDOW_REACH)
+        when_on = RULE_REFERENCE;
+      else
+        when_on = RULE_EITHER;
+
+      if (can_be_off && when_on != RULE_REFERENCE)
+        when_on = RULE_EITHER;
+      if (when_on == RULE_EITHER)
+        either_verdicts++;
+      return when_on;
+    endfunction
+  endclass
+
+endpackage
