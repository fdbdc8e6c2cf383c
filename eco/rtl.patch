diff -ruN a/rtl/follower_table.sv b/rtl/follower_table.sv
--- a/rtl/follower_table.sv
+++ b/rtl/follower_table.sv
@@ -0,0 +1,85 @@
+module follower_table
+  import rlc_pkg::*;
+#(
+  parameter int ENGINES = 4,
+  parameter int ENTRIES = 8
+) (
+  input  logic                  clk,
+  input  logic                  rst,
+
+  input  logic [ENGINES-1:0]    check,
+  input  logic [ENGINES-1:0]    write,
+  input  logic [ENGINES*11-1:0] bearer,
+  input  logic [ENGINES*10-1:0] sn,
+  input  logic [ENGINES*2-1:0]  mode,
+  output logic                  match
+);
+
+  localparam int POINTER_BITS = $clog2(ENTRIES);
+
+  logic [ENTRIES-1:0]      entry_valid;
+  logic [10:0]             entry_bearer [ENTRIES];
+  logic [9:0]              entry_next [ENTRIES];
+  logic [POINTER_BITS-1:0] write_pointer;
+
+  // mode answers reach the engines at most one every second cycle, so at most one engine checks and
+  // one writes in a cycle
+  logic [10:0] check_bearer;
+  logic [9:0]  check_sn;
+  logic        write_any;
+  logic [10:0] write_bearer;
+  logic [9:0]  write_sn;
+  logic [1:0]  write_mode;
+  logic [9:0]  write_next;
+
+  always_comb begin
+    check_bearer = '0;
+    check_sn = '0;
+    write_any = 1'b0;
+    write_bearer = '0;
+    write_sn = '0;
+    write_mode = '0;
+    for (int engine = ENGINES - 1; engine >= 0; engine--) begin
+      if (check[engine]) begin
+        check_bearer = bearer[engine*11 +: 11];
+        check_sn = sn[engine*10 +: 10];
+      end
+      if (write[engine]) begin
+        write_any = 1'b1;
+        write_bearer = bearer[engine*11 +: 11];
+        write_sn = sn[engine*10 +: 10];
+        write_mode = mode[engine*2 +: 2];
+      end
+    end
+  end
+
+  always_comb begin
+    match = 1'b0;
+    for (int entry = 0; entry < ENTRIES; entry++) begin
+      if (entry_valid[entry] && entry_bearer[entry] == check_bearer && entry_next[entry] == check_sn) begin
+        match = 1'b1;
+      end
+    end
+  end
+
+  // entries are written in turn, so each holds one of the last complete pdus that may use the reserve
+  assign write_next = write_mode == MODE_UM5 ? {5'd0, write_sn[4:0] + 5'd1} : write_sn + 10'd1;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      entry_valid <= '0;
+      write_pointer <= '0;
+    end else if (write_any) begin
+      entry_valid[write_pointer] <= 1'b1;
+      write_pointer <= write_pointer + 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (write_any) begin
+      entry_bearer[write_pointer] <= write_bearer;
+      entry_next[write_pointer] <= write_next;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/parse_engine.sv b/rtl/parse_engine.sv
--- a/rtl/parse_engine.sv
+++ b/rtl/parse_engine.sv
@@ -48,7 +48,14 @@
 
   output logic          record_valid,
   input  logic          record_ready,
-  output pdu_record_t   record
+  output pdu_record_t   record,
+
+  output logic          follow_check,
+  input  logic          follow_match,
+  output logic          chain_write,
+  output logic [10:0]   pdu_bearer,
+  output logic [9:0]    pdu_sn,
+  output logic [1:0]    pdu_mode
 );
 
   localparam int RECORDS = 8;
@@ -241,11 +248,61 @@
     end
   end
 
+  // followers: a complete pdu whose sn is the next after an entry of the follower table
+  logic follower_checked;
+  logic reserve_taken;
+
+  assign follow_check = !follower_checked && state != STATE_IDLE && state != STATE_MODE;
+  assign pdu_bearer = bearer;
+  assign pdu_sn = sn;
+  assign pdu_mode = mode;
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
+    if (rst || index_count == 2'd0 || !pool_low) begin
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
 
@@ -522,6 +579,19 @@
 
   assign stop = drop || cut;
 
+  // the table entry is written in the cycle after the follower check, from the reserve flag that it set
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
   // queues of page pointers and descriptor indexes
   logic [31:0] pointers [2];
   logic [1:0]  pointer_count;
@@ -1071,7 +1141,7 @@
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
@@ -247,6 +247,14 @@
   logic [ENGINES-1:0]       record_ready;
   pdu_record_t              records [ENGINES];
 
+  // follower table of the engines
+  logic [ENGINES-1:0]       follow_check;
+  logic                     follow_match;
+  logic [ENGINES-1:0]       chain_write;
+  logic [ENGINES*11-1:0]    pdu_bearer;
+  logic [ENGINES*10-1:0]    pdu_sn;
+  logic [ENGINES*2-1:0]     pdu_mode;
+
   for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
     parse_engine u_engine (
       .clk                    (core_clock),
@@ -287,10 +295,29 @@
       .descriptor_write_data  (descriptor_write_data[engine*128 +: 128]),
       .record_valid           (record_valid[engine]),
       .record_ready           (record_ready[engine]),
-      .record                 (records[engine])
+      .record                 (records[engine]),
+      .follow_check           (follow_check[engine]),
+      .follow_match           (follow_match),
+      .chain_write            (chain_write[engine]),
+      .pdu_bearer             (pdu_bearer[engine*11 +: 11]),
+      .pdu_sn                 (pdu_sn[engine*10 +: 10]),
+      .pdu_mode               (pdu_mode[engine*2 +: 2])
     );
   end
 
+  follower_table #(
+    .ENGINES (ENGINES)
+  ) u_follower_table (
+    .clk    (core_clock),
+    .rst    (core_reset),
+    .check  (follow_check),
+    .write  (chain_write),
+    .bearer (pdu_bearer),
+    .sn     (pdu_sn),
+    .mode   (pdu_mode),
+    .match  (follow_match)
+  );
+
   axi_write_master #(
     .ENGINES (ENGINES)
   ) u_axi_write_master (
