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
@@ -312,6 +313,7 @@
     logic [22:0]    tag    [1024][4];
     logic [23:0]    handle [1024][4];
     logic [15:0]    seq    [1024][4];
+    int             origin [1024][4];
     logic [1:0]     pointer [4];
     eviction_record evictions [$];
 
@@ -362,6 +364,7 @@
       tag[row][way]    = key;
       handle[row][way] = new_handle;
       seq[row][way]    = new_seq;
+      origin[row][way] = index;
       return way;
     endfunction
 
@@ -382,6 +385,19 @@
   // Decide stage
   // ==========================================================================
 
+  // Rev B turns some cache hits into data frames. The rule depends on the
+  // cycle of the decision, which the bench bounds, so it is judged outside.
+  localparam int RULE_REFERENCE = 0;
+  localparam int RULE_FULL      = 1;
+  localparam int RULE_EITHER    = 2;
+
+  virtual class decide_rule;
+    pure virtual function int verdict(decision result, logic [15:0] stored_seq, int origin);
+    pure virtual function void miss_seen(decision result, fingerprint_cache cache, int row);
+  endclass
+
+  decide_rule rule_hook;
+
   class dwm_model;
     fingerprint_cache cache;
     segment_record    pending [$];
@@ -394,6 +410,7 @@
     int               dropped;
     int               crc_errors;
     int               stale_hits;
+    int               converted_hits;
 
     function new(bit dedup);
       cache          = new();
@@ -429,7 +446,13 @@
         result.kind = KIND_DATA;
       end else begin
         way = cache.lookup(row, segment.block.tag());
-        if (way >= 0) begin
+        if (way >= 0 && rule_hook != null
+            && pick_full(rule_hook.verdict(result, cache.seq[row][way], cache.origin[row][way]),
+                         hint_kind)) begin
+          result.kind      = KIND_DATA;
+          result.converted = 1;
+          converted_hits++;
+        end else if (way >= 0) begin
           result.kind       = KIND_REF;
           result.ref_handle = cache.handle[row][way];
           result.ref_seq    = cache.seq[row][way];
@@ -437,6 +460,9 @@
           stale = null;
           if (hint_kind == KIND_REF && hint_has_ref)
             stale = cache.stale_match(row, segment.block.tag(), hint_ref_handle, next_index);
+          if (stale != null && rule_hook != null
+              && rule_hook.verdict(result, stale.seq, stale.evictor) == RULE_FULL)
+            stale = null;
           if (stale != null) begin
             result.kind       = KIND_REF;
             result.ref_handle = stale.handle;
@@ -446,6 +472,8 @@
             stale_hits++;
           end else begin
             result.kind = KIND_DATA;
+            if (rule_hook != null)
+              rule_hook.miss_seen(result, cache, row);
             void'(cache.insert(row, segment.block.tag(), segment.handle, next_index[15:0], next_index));
           end
         end
@@ -460,6 +488,10 @@
       return result;
     endfunction
 
+    function bit pick_full(int verdict, int hint_kind);
+      return verdict == RULE_FULL || (verdict == RULE_EITHER && hint_kind == KIND_DATA);
+    endfunction
+
     function bit is_cached(data_block block);
       return cache.lookup(block.bank() * 256 + block.set_index(), block.tag()) >= 0;
     endfunction
--- /dev/null
+++ b/tb/dwm_ack_rule.sv
@@ -0,0 +1,171 @@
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
+  // the acknowledgment of ACK messages up to D-3 and next_seq at D, which is
+  // the index of the decision or of the older one in the same cycle.
+  class ack_rule_judge extends decide_rule;
+    bit          enabled;
+    int          ack_index [HISTORY];
+    longint      recorded_from;
+    longint      recorded_upto;
+    rule_change  changes [$];
+    bit          rule_at_start;
+    longint      bound;
+    longint      floor;
+    int          either_verdicts;
+    int          stale_doubts;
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
+    static function bit unacked(logic [15:0] stored, logic [15:0] ack, logic [15:0] next);
+      logic [15:0] distance;
+      logic [15:0] range;
+      distance = stored - ack - 16'd1;
+      range    = next - ack - 16'd1;
+      return distance < range;
+    endfunction
+
+    // 1 or 0 when both values of next_seq agree, else 2
+    static function int unacked_either(logic [15:0] stored, logic [15:0] ack, int index);
+      bit older;
+      bit younger;
+      older   = unacked(stored, ack, index[15:0]);
+      younger = unacked(stored, ack, 16'(index - 1));
+      if (older == younger)
+        return int'(older);
+      return 2;
+    endfunction
+
+    virtual function int verdict(decision result, logic [15:0] stored_seq, int origin);
+      longint lo;
+      longint hi;
+      bit     can_be_on;
+      bit     can_be_off;
+      int     at_end;
+      int     at_start;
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
+      at_end   = ack_known(hi - ACK_TO_RULE)
+                 ? unacked_either(stored_seq, 16'(ack_index[(hi - ACK_TO_RULE) % HISTORY]), result.index)
+                 : 2;
+      at_start = ack_known(lo - ACK_TO_RULE)
+                 ? unacked_either(stored_seq, 16'(ack_index[(lo - ACK_TO_RULE) % HISTORY]), result.index)
+                 : 2;
+      if (at_end == 1)
+        when_on = RULE_FULL;
+      else if (at_start == 0 && result.index - origin > WINDOW_REACH)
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
+
+    // A lookup that read an entry before its eviction was written and
+    // converted it leaves the cache as it was. The port cannot tell this from
+    // a miss, which inserts, so the model keeps the insert and notes the case.
+    virtual function void miss_seen(decision result, fingerprint_cache cache, int row);
+      if (!enabled)
+        return;
+      foreach (cache.evictions[k])
+        if (cache.evictions[k].row == row && cache.evictions[k].tag == result.segment.block.tag()
+            && result.index - cache.evictions[k].evictor <= STALE_REACH
+            && verdict(result, cache.evictions[k].seq, cache.evictions[k].evictor) != RULE_REFERENCE) begin
+          stale_doubts++;
+          $display("note: index %0d may have converted a hit on the entry that index %0d replaced",
+                   result.index, cache.evictions[k].evictor);
+          return;
+        end
+    endfunction
+  endclass
+
+endpackage
