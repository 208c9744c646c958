# ======================================================================
#  rtl.patch                decide rule, CTRL.ACK_RULE and ID
# ======================================================================

--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -10,7 +10,7 @@
   input  logic        apb_psel,
   input  logic        apb_penable,
   input  logic        apb_pwrite,
-  // Address bits 1 and 0 are ignored, and CTRL holds one bit
+  // Address bits 1 and 0 are ignored, and CTRL holds two bits
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [11:0] apb_paddr,
   input  logic [31:0] apb_pwdata,
@@ -21,6 +21,7 @@
 
   output logic        loop_req,
   output logic        loop_dedup_enable,
+  output logic        loop_ack_rule,
   input  logic        loop_ack,
 
   input  logic [3:0]  status_flags,
@@ -34,7 +35,7 @@
   // Register map
   // ---------------------------------------------------------------------------
 
-  localparam logic [31:0] ID_VALUE = 32'h4457_4D0A;
+  localparam logic [31:0] ID_VALUE = 32'h4457_4D0B;
 
   localparam logic [9:0] INDEX_ID          = 10'h000;
   localparam logic [9:0] INDEX_CTRL        = 10'h001;
@@ -49,6 +50,7 @@
   logic [31:0] read_value;
 
   logic        dedup_enable;
+  logic        ack_rule;
   logic [3:0]  status_copy;
   logic [31:0] data_frames_copy;
   logic [31:0] ref_frames_copy;
@@ -62,7 +64,7 @@
     read_value = 32'd0;
     case (index)
       INDEX_ID:          read_value = ID_VALUE;
-      INDEX_CTRL:        read_value = {31'd0, dedup_enable};
+      INDEX_CTRL:        read_value = {30'd0, ack_rule, dedup_enable};
       INDEX_STATUS:      read_value = {28'd0, status_copy};
       INDEX_DATA_FRAMES: read_value = data_frames_copy;
       INDEX_REF_FRAMES:  read_value = ref_frames_copy;
@@ -103,6 +105,7 @@
       apb_pready   <= 1'b0;
       apb_pslverr  <= 1'b0;
       dedup_enable <= 1'b1;
+      ack_rule     <= 1'b1;
     end else begin
       apb_pready <= 1'b1;
       if (read_load) begin
@@ -110,6 +113,7 @@
       end
       if (write_ctrl) begin
         dedup_enable <= apb_pwdata[0];
+        ack_rule     <= apb_pwdata[1];
       end
     end
   end
@@ -136,10 +140,12 @@
     if (apb_rst) begin
       loop_req          <= 1'b0;
       loop_dedup_enable <= 1'b1;
+      loop_ack_rule     <= 1'b1;
       primed            <= 1'b0;
     end else if (loop_turn) begin
       loop_req          <= !loop_req;
       loop_dedup_enable <= dedup_enable;
+      loop_ack_rule     <= ack_rule;
       primed            <= 1'b1;
     end
   end
--- a/rtl/cfg_sync.sv
+++ b/rtl/cfg_sync.sv
@@ -9,9 +9,11 @@
 
   input  logic        loop_req,
   input  logic        loop_dedup_enable,
+  input  logic        loop_ack_rule,
   output logic        loop_ack,
 
   output logic        dedup_enable,
+  output logic        ack_rule,
 
   input  logic [31:0] data_count,
   input  logic [31:0] ref_count,
@@ -45,17 +47,19 @@
 
   assign loop_turn = req_sync != loop_ack;
 
-  // The APB side holds its configuration bit stable while req differs from
-  // ack, so it is captured here without a synchronizer. A core reset keeps
+  // The APB side holds its configuration bits stable while req differs from
+  // ack, so they are captured here without a synchronizer. A core reset keeps
   // ack following req, because clearing it would make a turn that the APB
   // side has not asked for, and load the snapshot while it samples.
   always_ff @(posedge clk) begin
     if (rst) begin
       loop_ack     <= req_sync;
       dedup_enable <= 1'b1;
+      ack_rule     <= 1'b1;
     end else if (loop_turn) begin
       loop_ack     <= !loop_ack;
       dedup_enable <= loop_dedup_enable;
+      ack_rule     <= loop_ack_rule;
     end
   end
 
--- a/rtl/decide.sv
+++ b/rtl/decide.sv
@@ -30,6 +30,7 @@
   input  logic [1:0]                    head_window_hit,
   input  logic [1:0][WINDOW_DEPTH-1:0]  head_window_select,
   input  logic                          head_older_match,
+  input  logic [1:0]                    head_unacked,
   input  logic                          clear_busy,
 
   // Window
@@ -51,6 +52,7 @@
   input  logic                          crc_error,
   input  logic                          decide_enable,
   input  logic [15:0]                   ack_seq,
+  output logic [15:0]                   ack_seq_q,
   input  logic                          credit_add,
   input  logic                          credit_load,
   input  logic [15:0]                   credit_count,
@@ -64,6 +66,7 @@
   input  logic [2:0]                    frame_room,
   input  logic [2:0]                    rc_room,
   input  logic                          dedup_enable,
+  input  logic                          ack_rule,
 
   // Registered pushes to link_tx, rc_port and cpl_unit, older first
   output logic                          push0_valid,
@@ -155,14 +158,8 @@
     end
   end
 
-  // The partner's acknowledgment is held beside next_seq for the acknowledgment
-  // compare of revision B. Nothing reads it in revision A, so it is kept
-  // through synthesis explicitly.
-  (* keep = "true" *)
-  /* verilator lint_off UNUSEDSIGNAL */
-  logic [15:0] ack_seq_q;
-  /* verilator lint_on UNUSEDSIGNAL */
-
+  // The partner's acknowledgment is held beside next_seq, and the result
+  // queue judges its stored numbers against it
   always_ff @(posedge clk) begin
     ack_seq_q <= ack_seq;
   end
@@ -184,14 +181,28 @@
   // ---------------------------------------------------------------------------
 
   // Priority: the older decision of this cycle, the youngest window entry,
-  // then the registered cache read.
+  // then the registered cache read. A match is a hit for the window and the
+  // cache, and hit0 and hit1 give the frame kind.
+  logic match0;
+  logic match1;
+  logic older_hit1;
+
+  assign match0     = dedup_enable && (head_window_hit[0] || head_cache_hit[0]);
+  assign older_hit1 = dedup_enable && head_older_match && !match0;
+  assign match1     = older_hit1 || (dedup_enable && (head_window_hit[1] || head_cache_hit[1]));
+
+  // ---------------------------------------------------------------------------
+  // Acknowledgment rule
+  // ---------------------------------------------------------------------------
+
+  // head_unacked comes from the result queue's slot registers, so the rule
+  // adds no compare to the decide cycle. Window and same-cycle matches are
+  // always sent in full.
   logic hit0;
   logic hit1;
-  logic older_hit1;
 
-  assign hit0       = dedup_enable && (head_window_hit[0] || head_cache_hit[0]);
-  assign older_hit1 = dedup_enable && head_older_match && !hit0;
-  assign hit1       = older_hit1 || (dedup_enable && (head_window_hit[1] || head_cache_hit[1]));
+  assign hit0 = match0 && !(ack_rule && (head_window_hit[0] || head_unacked[0]));
+  assign hit1 = match1 && !(ack_rule && (older_hit1 || head_window_hit[1] || head_unacked[1]));
 
   // ---------------------------------------------------------------------------
   // Stall
@@ -245,8 +256,8 @@
   logic alloc0;
   logic alloc1;
 
-  assign miss0  = dedup_enable && !hit0;
-  assign miss1  = dedup_enable && !hit1;
+  assign miss0  = dedup_enable && !match0;
+  assign miss1  = dedup_enable && !match1;
   assign alloc0 = decide0 && miss0;
   assign alloc1 = decide1 && miss1;
 
@@ -375,14 +386,14 @@
   assign victim0_onehot = 4'd1 << victim0;
 
   assign open1    = head_invalid[1] & ~claimed[1]
-                    & ~(victim0_onehot & {4{same_set && dedup_enable && !hit0}});
+                    & ~(victim0_onehot & {4{same_set && miss0}});
   assign pointer1 = open1 == 4'd0;
 
   // Two pointer victims of one bank in a cycle take p and p + 1
   always_comb begin
     if (!pointer1) begin
       victim1 = lowest_way(open1[2:0]);
-    end else if (pointer0 && same_bank && !hit0) begin
+    end else if (pointer0 && same_bank && !match0) begin
       victim1 = pointer[bank1] + 2'd1;
     end else begin
       victim1 = pointer[bank1];
--- a/rtl/dwm_top.sv
+++ b/rtl/dwm_top.sv
@@ -110,6 +110,8 @@
   logic [1:0]           head_window_hit;
   logic [1:0][W-1:0]    head_window_select;
   logic                 head_older_match;
+  logic [1:0]           head_unacked;
+  logic [15:0]          ack_seq_reg;
 
   logic                 push0_valid;
   logic                 push0_kind;
@@ -174,6 +176,8 @@
   logic                 loop_ack;
   logic                 loop_dedup_enable;
   logic                 dedup_enable;
+  logic                 loop_ack_rule;
+  logic                 ack_rule;
   logic [3:0]           status_flags;
   logic [31:0]          data_frames;
   logic [31:0]          ref_frames;
@@ -266,6 +270,7 @@
     .clear_busy         (clear_busy),
     .decide0            (decide0),
     .decide1            (decide1),
+    .ack_seq_reg        (ack_seq_reg),
     .miss0              (miss0),
     .miss1              (miss1),
     .alloc_select0      (alloc_select0),
@@ -284,7 +289,8 @@
     .head_invalid       (head_invalid),
     .head_window_hit    (head_window_hit),
     .head_window_select (head_window_select),
-    .head_older_match   (head_older_match)
+    .head_older_match   (head_older_match),
+    .head_unacked       (head_unacked)
   );
 
   // ---------------------------------------------------------------------------
@@ -315,6 +321,7 @@
     .head_window_hit    (head_window_hit),
     .head_window_select (head_window_select),
     .head_older_match   (head_older_match),
+    .head_unacked       (head_unacked),
     .clear_busy         (clear_busy),
     .window_retire      (window_retire),
     .decide0            (decide0),
@@ -332,6 +339,7 @@
     .crc_error          (crc_error),
     .decide_enable      (decide_enable),
     .ack_seq            (ack_seq),
+    .ack_seq_q          (ack_seq_reg),
     .credit_add         (credit_add),
     .credit_load        (credit_load),
     .credit_count       (credit_count),
@@ -340,6 +348,7 @@
     .frame_room         (frame_room),
     .rc_room            (rc_room),
     .dedup_enable       (dedup_enable),
+    .ack_rule           (ack_rule),
     .push0_valid        (push0_valid),
     .push0_kind         (push0_kind),
     .push0_op           (push0_op),
@@ -531,6 +540,7 @@
     .apb_pslverr       (apb_pslverr),
     .loop_req          (loop_req),
     .loop_dedup_enable (loop_dedup_enable),
+    .loop_ack_rule     (loop_ack_rule),
     .loop_ack          (loop_ack),
     .status_flags      (status_flags),
     .data_frames       (data_frames),
@@ -545,8 +555,10 @@
     .scan_en           (scan_en),
     .loop_req          (loop_req),
     .loop_dedup_enable (loop_dedup_enable),
+    .loop_ack_rule     (loop_ack_rule),
     .loop_ack          (loop_ack),
     .dedup_enable      (dedup_enable),
+    .ack_rule          (ack_rule),
     .data_count        (data_count),
     .ref_count         (ref_count),
     .crc_error         (crc_error),
--- a/rtl/fp_cache.sv
+++ b/rtl/fp_cache.sv
@@ -27,6 +27,7 @@
   // Decisions and window
   input  logic                          decide0,
   input  logic                          decide1,
+  input  logic [15:0]                   ack_seq_reg,
   input  logic                          miss0,
   input  logic                          miss1,
   input  logic [WINDOW_DEPTH-1:0]       alloc_select0,
@@ -47,7 +48,8 @@
   output logic [1:0][3:0]               head_invalid,
   output logic [1:0]                    head_window_hit,
   output logic [1:0][WINDOW_DEPTH-1:0]  head_window_select,
-  output logic                          head_older_match
+  output logic                          head_older_match,
+  output logic [1:0]                    head_unacked
 );
 
   localparam int W          = WINDOW_DEPTH;
@@ -414,6 +416,7 @@
     .alloc_select1      (alloc_select1),
     .decide0            (decide0),
     .decide1            (decide1),
+    .ack_seq_reg        (ack_seq_reg),
     .head_valid         (head_valid),
     .head_key           (head_key),
     .head_lane          (head_lane),
@@ -423,7 +426,8 @@
     .head_invalid       (head_invalid),
     .head_window_hit    (head_window_hit),
     .head_window_select (head_window_select),
-    .head_older_match   (head_older_match)
+    .head_older_match   (head_older_match),
+    .head_unacked       (head_unacked)
   );
 
   always_ff @(posedge clk) begin
--- a/rtl/fp_result_queue.sv
+++ b/rtl/fp_result_queue.sv
@@ -34,6 +34,7 @@
 
   input  logic                          decide0,
   input  logic                          decide1,
+  input  logic [15:0]                   ack_seq_reg,
 
   // Decide stage inputs
   output logic [1:0]                    head_valid,
@@ -45,7 +46,8 @@
   output logic [1:0][3:0]               head_invalid,
   output logic [1:0]                    head_window_hit,
   output logic [1:0][WINDOW_DEPTH-1:0]  head_window_select,
-  output logic                          head_older_match
+  output logic                          head_older_match,
+  output logic [1:0]                    head_unacked
 );
 
   localparam int W          = WINDOW_DEPTH;
@@ -117,6 +119,28 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Unacknowledged entries
+  // ---------------------------------------------------------------------------
+
+  // Each slot judges its own stored number s against the registered
+  // acknowledgment, and the heads take the flags through the read pointer.
+  // s is unacknowledged when (s - ack - 1) mod 2^16 < 512, which holds every
+  // number between the acknowledgment and next_seq because at most 512
+  // frames are outstanding.
+  logic [DEPTH-1:0] unacked;
+
+  for (genvar j = 0; j < DEPTH; j++) begin : g_unacked
+    logic [15:0] distance;
+
+    assign distance   = fixed_q[j][16:1] - ack_seq_reg - 16'd1;
+    assign unacked[j] = distance[15:9] == 7'd0;
+  end
+
+  for (genvar h = 0; h < 2; h++) begin : g_head_unacked
+    assign head_unacked[h] = |(rotate(read_slot, h) & unacked);
+  end
+
+  // ---------------------------------------------------------------------------
   // Window tracking
   // ---------------------------------------------------------------------------
 
