diff -ruN a/rtl/parse_engine.sv b/rtl/parse_engine.sv
--- a/rtl/parse_engine.sv
+++ b/rtl/parse_engine.sv
@@ -1,6 +1,8 @@
 module parse_engine
   import rlc_pkg::*;
-(
+#(
+  parameter int ENGINES = 4
+) (
   input  logic          clk,
   input  logic          rst,
   input  logic          ingress_reset,
@@ -48,7 +50,14 @@
 
   output logic          record_valid,
   input  logic          record_ready,
-  output pdu_record_t   record
+  output pdu_record_t   record,
+
+  output logic                 chain_valid,
+  output logic [10:0]          chain_bearer,
+  output logic [9:0]           chain_next,
+  input  logic [ENGINES-1:0]   chains_valid,
+  input  logic [ENGINES*11-1:0] chains_bearer,
+  input  logic [ENGINES*10-1:0] chains_next
 );
 
   localparam int RECORDS = 8;
@@ -241,11 +250,70 @@
     end
   end
 
+  // followers: a complete pdu whose sn is the next after an engine's chain entry of its bearer
+  logic       follow_check;
+  logic       follow_match;
+  logic       follower_checked;
+  logic       reserve_taken;
+  logic [9:0] sn_next;
+
+  assign follow_check = !follower_checked && state != STATE_IDLE && state != STATE_MODE;
+
+  always_comb begin
+    follow_match = 1'b0;
+    for (int engine = 0; engine < ENGINES; engine++) begin
+      if (chains_valid[engine] && chains_bearer[engine*11 +: 11] == bearer && chains_next[engine*10 +: 10] == sn) begin
+        follow_match = 1'b1;
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst || start_event) begin
       reserve <= 1'b0;
     end else if (decode) begin
       reserve <= mode_now.configured && decoded_sn == mode_now.lower && (!decoded_rf || decoded_reach);
+    end else if (follow_check && !rf && follow_match) begin
+      reserve <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (state == STATE_IDLE || state == STATE_MODE) begin
+      follower_checked <= 1'b0;
+    end else if (follow_check) begin
+      follower_checked <= 1'b1;
+    end
+  end
+
+  // an index granted from the reserve stays at the head of the queue when its pdu stops before a page
+  // takes it, and the next pdu of the engine takes it without asking
+  logic reserve_asked;
+  logic head_reserved;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      reserve_asked <= 1'b0;
+    end else begin
+      reserve_asked <= allocate_reserve && pool_low;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || index_count == 2'd0) begin
+      head_reserved <= 1'b0;
+    end else if (reserve_asked) begin
+      head_reserved <= 1'b1;
+    end
+  end
+
+  // a pdu that takes a descriptor from the reserve is marked in its record, since its window may have
+  // moved on by the time the reorder manager takes the record
+  always_ff @(posedge clk) begin
+    if (state == STATE_IDLE || state == STATE_MODE) begin
+      reserve_taken <= 1'b0;
+    end else if (pool_low && (allocate_reserve || head_reserved)) begin
+      reserve_taken <= 1'b1;
     end
   end
 
@@ -522,6 +590,40 @@
 
   assign stop = drop || cut;
 
+  // chain entry: the last complete pdu of this engine that may use the reserve
+  assign sn_next = mode == MODE_UM5 ? {5'd0, sn[4:0] + 5'd1} : sn + 10'd1;
+
+  // the entry is written in the cycle after the follower check, from the reserve flag that it set
+  logic chain_write;
+  logic chain_written;
+
+  assign chain_write = follower_checked && !chain_written && !rf && !stop && reserve;
+
+  always_ff @(posedge clk) begin
+    if (state == STATE_IDLE || state == STATE_MODE) begin
+      chain_written <= 1'b0;
+    end else if (follower_checked) begin
+      chain_written <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      chain_valid <= 1'b0;
+    end else if (chain_write) begin
+      chain_valid <= 1'b1;
+    end else if (state == STATE_FINAL && stop && reserve && !rf) begin
+      chain_valid <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (chain_write) begin
+      chain_bearer <= bearer;
+      chain_next <= sn_next;
+    end
+  end
+
   // queues of page pointers and descriptor indexes
   logic [31:0] pointers [2];
   logic [1:0]  pointer_count;
@@ -1071,7 +1173,7 @@
   always_comb begin
     record_new = '0;
     record_new.drop = stop;
-    record_new.drop_reason = drop ? REL_DROPPED : (cut ? REL_INGRESS_RESET : 4'd0);
+    record_new.drop_reason = drop ? REL_DROPPED : (cut ? REL_INGRESS_RESET : (reserve_taken ? REL_DROPPED : 4'd0));
     record_new.bearer = bearer;
     record_new.mode = mode;
     record_new.sn = sn;
diff -ruN a/rtl/reorder_manager.sv b/rtl/reorder_manager.sv
--- a/rtl/reorder_manager.sv
+++ b/rtl/reorder_manager.sv
@@ -754,6 +754,16 @@
     r3_partial <= r2_context.delivered != '0;
   end
 
+  // a follower that took reserve descriptors is dropped unless its sn is at the lower edge by now.
+  // the test is registered from r2, where the forwarded context already holds the walking flag and
+  // segment_busy already shows a slow path started by the record two cycles ahead
+  logic r3_follower_late;
+
+  always_ff @(posedge clk) begin
+    r3_follower_late <= !r2_op.record.drop && r2_op.record.drop_reason == REL_DROPPED
+                        && ((r2_op.sn ^ r2_context.lower) & r2_mask) != 10'd0 && !r2_context.walking && !segment_busy;
+  end
+
   // r3: receive rules, window update and directory decision
 
   logic        stash_set;
@@ -794,7 +804,10 @@
 
   pdu_record_t r3_record;
 
-  assign r3_record = r3_op.record;
+  always_comb begin
+    r3_record = r3_op.record;
+    r3_record.drop = r3_op.record.drop || r3_follower_late;
+  end
 
   always_comb begin
     context_t    c;
diff -ruN a/rtl/rlc_ul.sv b/rtl/rlc_ul.sv
--- a/rtl/rlc_ul.sv
+++ b/rtl/rlc_ul.sv
@@ -247,8 +247,15 @@
   logic [ENGINES-1:0]       record_ready;
   pdu_record_t              records [ENGINES];
 
+  // chain entries of in-sequence pdus, seen by every engine
+  logic [ENGINES-1:0]       chain_valid;
+  logic [ENGINES*11-1:0]    chain_bearer;
+  logic [ENGINES*10-1:0]    chain_next;
+
   for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
-    parse_engine u_engine (
+    parse_engine #(
+      .ENGINES (ENGINES)
+    ) u_engine (
       .clk                    (core_clock),
       .rst                    (core_reset),
       .ingress_reset          (core_ingress_reset),
@@ -287,7 +294,13 @@
       .descriptor_write_data  (descriptor_write_data[engine*128 +: 128]),
       .record_valid           (record_valid[engine]),
       .record_ready           (record_ready[engine]),
-      .record                 (records[engine])
+      .record                 (records[engine]),
+      .chain_valid            (chain_valid[engine]),
+      .chain_bearer           (chain_bearer[engine*11 +: 11]),
+      .chain_next             (chain_next[engine*10 +: 10]),
+      .chains_valid           (chain_valid),
+      .chains_bearer          (chain_bearer),
+      .chains_next            (chain_next)
     );
   end
 
