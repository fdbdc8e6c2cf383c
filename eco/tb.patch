diff -ruN a/tb/rlc_tb_pkg.sv b/tb/rlc_tb_pkg.sv
--- a/tb/rlc_tb_pkg.sv
+++ b/tb/rlc_tb_pkg.sv
@@ -69,6 +69,8 @@
     bytes_t bytes;
     int idle;
     bit axi_error;
+    // dropped by the block for a cause that depends on timing, which the model cannot see
+    bit drop;
     bit poisoned;
     int index;
     longint done_beat;
@@ -78,6 +80,7 @@
       bearer = 0;
       idle = 0;
       axi_error = 0;
+      drop = 0;
       poisoned = 0;
       index = 0;
       done_beat = 0;
diff -ruN a/tb/rlc_ul_tb.sv b/tb/rlc_ul_tb.sv
--- a/tb/rlc_ul_tb.sv
+++ b/tb/rlc_ul_tb.sv
@@ -117,6 +117,8 @@
   bit pp_hold;
   int aw_percent;
   int w_percent;
+  // beats that w may still take, -1 for no limit
+  int w_budget;
   int b_percent;
   int b_latency_min[16];
   int b_latency_max[16];
@@ -222,7 +224,7 @@
     if (p.kind)
       model.configuration(p.bearer, p.bytes);
     else
-      model.pdu(p.bearer, p.bytes, p.axi_error, p.index);
+      model.pdu(p.bearer, p.bytes, p.axi_error || p.drop, p.index);
     if (p.bearer == trace_bearer)
       $display("trace %0t: model lower %0d high %0d ms %0d timer %0d at %0d for %0d, now %0d", $time,
                model.state[p.bearer].lower, model.state[p.bearer].high, model.state[p.bearer].ms,
@@ -356,6 +358,49 @@
   int bursts;
   bit [3:0] b_id_driven;
 
+  // pages of chosen pdus, followed from their burst to the beat that lets them go
+  typedef struct {
+    string name;
+    bit [63:0] head;
+    bit [31:0] page;
+    bit written;
+    int engine;
+    int held;
+    int fate;
+  } watch_t;
+
+  localparam int FATE_HELD = -1;
+  localparam int FATE_DELIVERED = 0;
+
+  watch_t watched[$];
+  int held_at_burst[bit [31:0]];
+
+  function automatic bit [63:0] page_head(bit [31:0] page);
+    bit [63:0] head;
+    for (int i = 0; i < 8; i++)
+      head[63 - 8*i -: 8] = board.memory.exists(page) ? board.memory[page][i] : 8'h00;
+    return head;
+  endfunction
+
+  function automatic void watch_written(bit [31:0] page, int engine);
+    bit [63:0] head;
+    head = page_head(page);
+    foreach (watched[i])
+      if (!watched[i].written && watched[i].head == head) begin
+        watched[i].written = 1;
+        watched[i].page = page;
+        watched[i].engine = engine;
+        watched[i].held = held_at_burst.exists(page) ? held_at_burst[page] : -1;
+        return;
+      end
+  endfunction
+
+  function automatic void watch_left(bit [31:0] page, int fate);
+    foreach (watched[i])
+      if (watched[i].written && watched[i].page == page && watched[i].fate == FATE_HELD)
+        watched[i].fate = fate;
+  endfunction
+
   function automatic int pick_response();
     int best;
     longint best_due;
@@ -371,8 +416,7 @@
 
   function automatic int response_for(bit [31:0] page);
     bit [63:0] head;
-    for (int i = 0; i < 8; i++)
-      head[63 - 8*i -: 8] = board.memory.exists(page) ? board.memory[page][i] : 8'h00;
+    head = page_head(page);
     foreach (error_markers[i])
       if (error_markers[i] == head) begin
         error_markers.delete(i);
@@ -465,6 +509,8 @@
         board.error($sformatf("page %08h written twice", page));
       else
         board.page_state[page] = scoreboard::P_WRITING;
+      if (watched.size() > 0)
+        held_at_burst[page] = board.pages_written_held();
       burst.id = axi_awid;
       burst.page = page;
       burst.length = axi_awlen + 1;
@@ -475,6 +521,8 @@
     // w
     if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
       last_activity = core_cycle;
+      if (w_budget > 0)
+        w_budget--;
       if (aw_pending.size() == 0)
         board.error("w beat ahead of its aw");
       else begin
@@ -511,6 +559,8 @@
           longint due;
           void'(aw_pending.pop_front());
           id = burst.id;
+          if (watched.size() > 0)
+            watch_written(page, id);
           due = core_cycle + jitter.range(b_latency_min[id], b_latency_max[id]);
           if (due <= b_last_due[id])
             due = b_last_due[id] + 1;
@@ -545,7 +595,7 @@
         axi_bvalid <= 0;
     end
     axi_awready <= rst_core_n && !in_test && jitter.chance(aw_percent);
-    axi_wready <= rst_core_n && !in_test && jitter.chance(w_percent);
+    axi_wready <= rst_core_n && !in_test && w_budget != 0 && jitter.chance(w_percent);
 
     // pdcp
     if (pdcp_valid === 1'b1 && pdcp_ready === 1'b1) begin
@@ -581,6 +631,8 @@
   int interleaved;
   int last_page_bearer;
   int figure_pages;
+  bit [127:0] counters_beat;
+  int counters_read;
 
   function automatic void pdcp_beat(bit [127:0] beat);
     int bearer;
@@ -637,6 +689,7 @@
             board.sdu[bearer].delete();
           end
         end
+        watch_left(ptr, FATE_DELIVERED);
         board.leave_page(ptr, "page");
       end
       T_RELEASE: begin
@@ -651,6 +704,7 @@
           board.release_by_reason[reason]++;
         if (board.page_state.exists(ptr) && board.page_state[ptr] == scoreboard::P_WRITING)
           board.error($sformatf("page %08h released while its write is outstanding", ptr));
+        watch_left(ptr, reason);
         board.leave_page(ptr, "release");
       end
       T_ABORT: begin
@@ -659,6 +713,10 @@
         board.abort_seen(bearer, sn);
       end
       T_RESPONSE, T_STATUS: begin
+        if (beat[127:124] == T_RESPONSE && beat[111:104] == 5) begin
+          counters_beat = beat;
+          counters_read++;
+        end
         if (check_drop_order && board.pages_written_held() > 0)
           board.error($sformatf("response %032h left while %0d written pages were still held", beat,
                                 board.pages_written_held()));
@@ -1030,6 +1088,7 @@
     pp_hold = 0;
     aw_percent = 100;
     w_percent = 100;
+    w_budget = -1;
     b_percent = 100;
     for (int i = 0; i < 16; i++) begin
       b_latency_min[i] = 8;
@@ -1220,6 +1279,7 @@
       "reset_both": test_reset_both();
       "review": test_review();
       "capacity": test_capacity();
+      "followers": test_followers();
       "cases": test_cases();
       default: board.error($sformatf("unknown test %s", test_name));
     endcase
@@ -2215,6 +2275,863 @@
     min_sdus = 2000;
   endtask
 
+  // in-sequence um traffic while out-of-order pdus hold the pool at its reserve
+  localparam int BACKLOG_BEARER = 80;
+  localparam int FOLLOWER_BEARER = 90;
+  localparam int FOLLOWERS = 10;
+  localparam int FOLLOWER_UM10 = 93;
+  localparam int FOLLOWER_AM = 94;
+
+  // bearers of the reserve cases, and two spares whose parked pages free exactly one or three descriptors
+  localparam int PUSH_AM = 81;
+  localparam int PUSH_UM = 91;
+  localparam int PUSH_FILED = 3;
+  localparam int CUT_AM = 82;
+  localparam int EDGE_UM10 = 92;
+  localparam int SPLIT_AM = 83;
+  localparam int SPARE_ONE = 100;
+  localparam int SPARE_THREE = 101;
+
+  int backlog_pages;
+  int backlog_pages_other;
+  int backlog_sent;
+  int parked;
+
+  // written pages held whose first bytes carry the tag that the transmitter puts on a bearer's sdus
+  function automatic int pages_tagged(int bearer);
+    int n;
+    n = 0;
+    foreach (board.page_state[p])
+      if (board.page_state[p] != scoreboard::P_TAKEN && board.memory.exists(p) &&
+          board.memory[p][0] == 8'(bearer >> 3) && board.memory[p][1][7:5] == 3'(bearer))
+        n++;
+    return n;
+  endfunction
+
+  function automatic int missing_sdus(int bearer);
+    int n;
+    n = 0;
+    foreach (board.expected[bearer][i])
+      if (!board.expected[bearer][i].optional)
+        n++;
+    return n;
+  endfunction
+
+  // sizes from a one-byte sdu to multi-page ones
+  function automatic bytes_t mixed_pdu(int bearer, int index);
+    int kinds[8];
+    int lengths[$];
+    int sn;
+    kinds = '{0, 1, 2, 0, 3, 5, 0, 4};
+    case (kinds[index % 8])
+      0: lengths = '{random.range(4, 40)};
+      1: lengths = '{random.range(1, 3)};
+      2: begin
+        lengths = '{random.range(12, 26), random.range(12, 26), random.range(12, 26)};
+        lengths.push_back(90 - lengths[0] - lengths[1] - lengths[2]);
+      end
+      3: lengths = '{random.range(130, 300), random.range(20, 200)};
+      4: lengths = '{random.range(700, 1200)};
+      default:
+        for (int i = 0; i < 8; i++)
+          lengths.push_back(random.range(4, 20));
+    endcase
+    return whole_sdus(bearer, lengths, sn);
+  endfunction
+
+  task automatic backlog_pdu();
+    int lengths[$];
+    int sn;
+    lengths = '{random.range(20, 120)};
+    send_pdu(BACKLOG_BEARER, whole_sdus(BACKLOG_BEARER, lengths, sn), 0);
+    backlog_sent++;
+  endtask
+
+  // the counters opcode, against the model's count plus the drops that only the bench knows of
+  task automatic read_counters(string phase, int extra, output int dropped);
+    int expected;
+    int reads;
+    wait_quiet();
+    model.counters[0] += extra;
+    expected = model.counters[0];
+    reads = counters_read;
+    send_config(0, 5);
+    wait_quiet();
+    dropped = counters_beat[63:48];
+    if (counters_read != reads + 1)
+      board.error($sformatf("followers %s: no response to the counters opcode", phase));
+    else if (dropped != expected)
+      board.error($sformatf("followers %s: pdus-dropped counter %0d, expected %0d", phase, dropped, expected));
+  endtask
+
+  // the backlog is where it was, and nothing else is filed beyond the given pages
+  task automatic held_check(string phase, int filed);
+    int first;
+    int second;
+    int spare;
+    int other;
+    first = pages_tagged(77);
+    second = pages_tagged(BACKLOG_BEARER);
+    spare = pages_tagged(SPARE_ONE) + pages_tagged(SPARE_THREE) + pages_tagged(PUSH_AM) + pages_tagged(PUSH_UM);
+    other = board.pages_written_held() - first - second - spare;
+    if (first != backlog_pages || second != backlog_pages_other || spare != parked || other != filed)
+      board.error($sformatf("followers %s: %0d, %0d, %0d and %0d pages held for bearers 77, %0d, the parked pages and the rest, expected %0d, %0d, %0d and %0d",
+                            phase, first, second, spare, other, BACKLOG_BEARER, backlog_pages, backlog_pages_other,
+                            parked, filed));
+    if (board.pages_written_held() > DESCRIPTORS - RESERVE)
+      board.error($sformatf("followers %s: %0d pages filed, more than the pool less its reserve", phase,
+                            board.pages_written_held()));
+  endtask
+
+  // set up again, which also releases what the bearer holds. sdus still expected were reported as
+  // missing by the check of the burst that sent them, and are forgotten so the next burst starts clean
+  task automatic restart_follower(int bearer = FOLLOWER_BEARER);
+    int mode;
+    mode = tx[bearer].mode;
+    board.expected[bearer].delete();
+    send_config(bearer, 1, mode, 200);
+    tx[bearer] = new(bearer, mode, random);
+    wait_quiet();
+  endtask
+
+  // back to back, with zero to two backlog pdus after each when interleaved
+  task automatic follower_burst(string phase, int pdus, bit interleave, int bearer = FOLLOWER_BEARER);
+    int sent;
+    int filed;
+    int refused;
+    int dropped;
+    int missing;
+    restart_follower(bearer);
+    sent = backlog_sent;
+    for (int i = 0; i < pdus; i++) begin
+      send_pdu(bearer, mixed_pdu(bearer, i), 0);
+      if (interleave)
+        repeat (i % 3)
+          backlog_pdu();
+    end
+    wait_quiet();
+    filed = pages_tagged(BACKLOG_BEARER) - backlog_pages_other;
+    refused = backlog_sent - sent - filed;
+    backlog_pages_other += filed;
+    missing = missing_sdus(bearer);
+    read_counters(phase, refused, dropped);
+    $display("followers %s: %0d pdus of bearer %0d, %0d dropped, %0d sdus missing (counter %0d, %0d of %0d backlog pdus refused)",
+             phase, pdus, bearer, dropped - refused, missing, dropped, refused, backlog_sent - sent);
+    if (dropped != refused || missing > 0)
+      board.error($sformatf("followers %s: %0d in-sequence pdus dropped, %0d sdus missing", phase, dropped - refused,
+                            missing));
+    held_check(phase, 0);
+  endtask
+
+  // a predecessor that is dropped after all, with single-page followers behind it
+  task automatic follower_variant(string name);
+    mac_packet predecessor;
+    bytes_t bad;
+    int lengths[$];
+    int sn;
+    int level;
+    int released[8];
+    int errors_sent;
+    int filed;
+    int dropped;
+    int extra;
+    int expected;
+    restart_follower();
+    level = board.pages_written_held();
+    released = board.release_by_reason;
+    errors_sent = axi_errors_sent;
+
+    // lead pdus, delivered as usual. the last takes one page, which the duplicate copies
+    if (name != "reset") begin
+      send_pdu(FOLLOWER_BEARER, mixed_pdu(FOLLOWER_BEARER, 2), 0);
+      send_pdu(FOLLOWER_BEARER, mixed_pdu(FOLLOWER_BEARER, 3), 0);
+      send_pdu(FOLLOWER_BEARER, mixed_pdu(FOLLOWER_BEARER, 0), 0);
+    end
+
+    case (name)
+      "long": begin
+        lengths = '{MAX_PDU + 100};
+        bad = whole_sdus(FOLLOWER_BEARER, lengths, sn);
+      end
+      "li_zero": begin
+        lengths = '{30, 40};
+        bad = whole_sdus(FOLLOWER_BEARER, lengths, sn);
+        bad[1][6:0] = 0;
+        bad[2][7:4] = 0;
+      end
+      "axi_error": begin
+        bit [63:0] marker;
+        lengths = '{60};
+        bad = whole_sdus(FOLLOWER_BEARER, lengths, sn);
+        for (int i = 0; i < 8; i++)
+          marker[63 - 8*i -: 8] = bad[1 + i];
+        error_markers.push_back(marker);
+      end
+      "reset": begin
+        for (int i = 0; i < 20; i++)
+          lengths.push_back(100);
+        bad = whole_sdus(FOLLOWER_BEARER, lengths, sn);
+      end
+      "duplicate":
+        bad = tx[FOLLOWER_BEARER].again(modulo(tx[FOLLOWER_BEARER].next_sn - 1, 32));
+      default: begin
+        board.error($sformatf("unknown variant %s", name));
+        return;
+      end
+    endcase
+    predecessor = new_packet(0, FOLLOWER_BEARER, bad, 0);
+    predecessor.axi_error = name == "axi_error";
+    send(predecessor);
+    for (int i = 0; i < FOLLOWERS; i++) begin
+      lengths = '{random.range(10, 100)};
+      send_pdu(FOLLOWER_BEARER, whole_sdus(FOLLOWER_BEARER, lengths, sn), 0);
+    end
+
+    // rst_l2_n well inside the 64-beat predecessor, while an engine takes it
+    if (name == "reset") begin
+      for (int k = 0; k < 20000 && (mac_current != predecessor || mac_beat < 30); k++)
+        @(posedge clk_core);
+      if (mac_current != predecessor)
+        board.error("followers reset: the predecessor never reached its 30th beat");
+      pulse_l2_reset();
+      resend_list.delete();
+    end
+    wait_quiet();
+
+    // what the predecessor did
+    case (name)
+      "long":
+        if (board.release_by_reason[1] == released[1])
+          board.error("followers long: no page of the long pdu released");
+      "axi_error":
+        if (axi_errors_sent != errors_sent + 1 || board.release_by_reason[6] != released[6] + 1)
+          board.error($sformatf("followers axi_error: %0d error responses, %0d pages released for them",
+                                axi_errors_sent - errors_sent, board.release_by_reason[6] - released[6]));
+      "reset":
+        if (board.release_by_reason[7] == released[7])
+          board.error("followers reset: the ingress reset cut no page of the predecessor");
+      default: ;
+    endcase
+
+    // a follower is dropped, or filed outside the reserve. the duplicate is dropped as a follower
+    // (reason 1) or discarded as outside the window (reason 3), and its followers are delivered
+    filed = board.pages_written_held() - level;
+    if (name == "duplicate") begin
+      int first;
+      int third;
+      first = board.release_by_reason[1] - released[1];
+      third = board.release_by_reason[3] - released[3];
+      if (first + third != 1 || filed != 0)
+        board.error($sformatf("followers duplicate: %0d and %0d pages released with reasons 1 and 3, %0d filed",
+                              first, third, filed));
+      if (first == 1) begin
+        model.counters[2]--;
+        extra = 1;
+      end else
+        extra = 0;
+      expected = extra;
+    end else begin
+      if (filed < 0 || filed > FOLLOWERS)
+        board.error($sformatf("followers %s: %0d pages filed by %0d followers", name, filed, FOLLOWERS));
+      extra = FOLLOWERS - filed + (name == "reset");
+      expected = 1 + FOLLOWERS - filed;
+    end
+    if (missing_sdus(FOLLOWER_BEARER) > 0)
+      board.error($sformatf("followers %s: %0d sdus missing", name, missing_sdus(FOLLOWER_BEARER)));
+    held_check(name, filed);
+    read_counters(name, extra, dropped);
+    $display("followers %s: %0d followers, %0d filed, %0d pdus dropped (expected %0d)", name, FOLLOWERS, filed,
+             dropped, expected);
+    if (dropped != expected)
+      board.error($sformatf("followers %s: %0d pdus dropped, expected %0d", name, dropped, expected));
+
+    // set up again: the filed followers go with reason 4 and the pool is back at its level
+    released = board.release_by_reason;
+    restart_follower();
+    if (board.release_by_reason[4] - released[4] != filed)
+      board.error($sformatf("followers %s: %0d pages released by set up, %0d were filed", name,
+                            board.release_by_reason[4] - released[4], filed));
+    if (board.pages_written_held() != level)
+      board.error($sformatf("followers %s: %0d pages held after set up, %0d before the predecessor", name,
+                            board.pages_written_held(), level));
+    held_check(name, 0);
+  endtask
+
+  // the reserve cases. each starts with the pool at its reserve and no index fetched ahead, frees
+  // one or three descriptors by setting up a spare again, and runs its pdus with slow write responses
+  // so that every record reaches the reorder manager after the lookups of the pdus behind it
+
+  bytes_t push_big;
+  bit push_done;
+
+  function automatic void watch_pdu(string name, bytes_t data, int lengths[$]);
+    int start;
+    int page;
+    int pieces[$];
+    pieces = lengths;
+    start = 0;
+    foreach (lengths[i])
+      start += lengths[i];
+    if (start < data.size())
+      pieces.push_back(data.size() - start);
+    start = 0;
+    page = 0;
+    foreach (pieces[i]) begin
+      for (int offset = 0; offset < pieces[i]; offset += 128) begin
+        watch_t entry;
+        entry.name = $sformatf("%s page %0d", name, page);
+        page++;
+        entry.head = '0;
+        for (int k = 0; k < 8 && offset + k < pieces[i]; k++)
+          entry.head[63 - 8*k -: 8] = data[start + offset + k];
+        entry.page = '0;
+        entry.written = 0;
+        entry.engine = -1;
+        entry.held = -1;
+        entry.fate = FATE_HELD;
+        watched.push_back(entry);
+      end
+      start += pieces[i];
+    end
+  endfunction
+
+  function automatic string fate_text(int fate);
+    if (fate == FATE_HELD)
+      return "held";
+    if (fate == FATE_DELIVERED)
+      return "delivered";
+    return $sformatf("released with reason %0d", fate);
+  endfunction
+
+  // pages written and held when each burst was accepted, that page included
+  function automatic void watch_report(string phase);
+    foreach (watched[i])
+      if (watched[i].written)
+        $display("followers %s: %s written by engine %0d with %0d pages held, %s", phase, watched[i].name,
+                 watched[i].engine, watched[i].held, fate_text(watched[i].fate));
+      else
+        $display("followers %s: %s never written", phase, watched[i].name);
+  endfunction
+
+  function automatic int watch_find(string name);
+    foreach (watched[i])
+      if (watched[i].name == name)
+        return i;
+    return -1;
+  endfunction
+
+  task automatic slow_responses(bit slow);
+    for (int i = 0; i < 16; i++) begin
+      b_latency_min[i] = slow ? 150 : 8;
+      b_latency_max[i] = slow ? 200 : 30;
+    end
+  endtask
+
+  // a spare files single pages behind its sn 0, which never comes
+  task automatic spare_park(int spare, int pages);
+    int lengths[$];
+    int sn;
+    lengths = '{random.range(20, 100)};
+    void'(whole_sdus(spare, lengths, sn));
+    for (int i = 0; i < pages; i++) begin
+      lengths = '{random.range(20, 100)};
+      send_pdu(spare, whole_sdus(spare, lengths, sn), 0);
+      wait_quiet();
+    end
+    if (pages_tagged(spare) != pages)
+      board.error($sformatf("followers: spare bearer %0d holds %0d pages, %0d parked", spare, pages_tagged(spare), pages));
+  endtask
+
+  // single backlog pages, one at a time, so each goes to engine 0 and uses what it fetched ahead. with
+  // the pool less its reserve filed, no engine can hold an index fetched ahead
+  task automatic settle_pool(string phase, output int refused);
+    int sent;
+    int start_pages;
+    int filed;
+    sent = backlog_sent;
+    start_pages = pages_tagged(BACKLOG_BEARER);
+    for (int i = 0; i < 12 && board.pages_written_held() < DESCRIPTORS - RESERVE; i++) begin
+      backlog_pdu();
+      wait_quiet();
+    end
+    filed = pages_tagged(BACKLOG_BEARER) - start_pages;
+    backlog_pages_other += filed;
+    refused = backlog_sent - sent - filed;
+    if (board.pages_written_held() != DESCRIPTORS - RESERVE)
+      board.error($sformatf("followers %s: %0d pages filed after %0d backlog pdus, not the pool less its reserve",
+                            phase, board.pages_written_held(), backlog_sent - sent));
+  endtask
+
+  task automatic reserve_begin(string phase, int spare, int pages);
+    int refused;
+    int released;
+    int dropped;
+    settle_pool(phase, refused);
+    held_check(phase, 0);
+    read_counters({phase, " start"}, refused, dropped);
+    released = board.release_by_reason[4];
+    restart_follower(spare);
+    parked -= pages;
+    if (board.release_by_reason[4] - released != pages || board.pages_written_held() != DESCRIPTORS - RESERVE - pages)
+      board.error($sformatf("followers %s: set up of spare bearer %0d released %0d pages and left %0d held", phase,
+                            spare, board.release_by_reason[4] - released, board.pages_written_held()));
+    $display("followers %s: %0d pages held, %0d descriptors free with no index fetched ahead", phase,
+             board.pages_written_held(), DESCRIPTORS - board.pages_written_held());
+    watched.delete();
+    held_at_burst.delete();
+  endtask
+
+  task automatic reserve_end(string phase, int spare, int pages);
+    int refused;
+    watched.delete();
+    held_at_burst.delete();
+    spare_park(spare, pages);
+    parked += pages;
+    settle_pool(phase, refused);
+    model.counters[0] += refused;
+    held_check({phase, " end"}, 0);
+  endtask
+
+  // a window push files a lower-edge pdu: um sn 20 pushes the window past sn 0, whose lookup gave the
+  // lower edge. sn 0 took a reserve descriptor and must be dropped, so that sn 0 of the am bearer,
+  // 200 pages, still fits the reserve and drains the window. sn 10, parked with the spares, holds
+  // vr(uh) at 11, since from vr(uh) 0 the window takes sn 20 as outside it
+  task automatic push_case();
+    string phase;
+    bytes_t twenty;
+    bytes_t zero;
+    mac_packet late;
+    int lengths[$];
+    int sn;
+    int released;
+    int dropped;
+    int beats;
+    int first;
+    int second;
+    phase = "window_push";
+    if (push_done) begin
+      board.error("followers: window_push runs once, since it drains bearer 81");
+      return;
+    end
+    push_done = 1;
+    reserve_begin(phase, SPARE_ONE, 1);
+
+    lengths = '{random.range(30, 100)};
+    tx[PUSH_UM].next_sn = 20;
+    twenty = whole_sdus(PUSH_UM, lengths, sn);
+    watch_pdu("um sn 20", tx[PUSH_UM].sent_data[20], lengths);
+    lengths = '{random.range(30, 100)};
+    tx[PUSH_UM].next_sn = 0;
+    zero = whole_sdus(PUSH_UM, lengths, sn);
+    watch_pdu("um sn 0", tx[PUSH_UM].sent_data[0], lengths);
+    released = board.release_by_reason[1];
+    slow_responses(1);
+    send_pdu(PUSH_UM, twenty, 0);
+    late = new_packet(0, PUSH_UM, zero, 0);
+    late.drop = 1;
+    send(late);
+    wait_quiet();
+    slow_responses(0);
+    watch_report(phase);
+
+    // sn 20 is filed with vr(ur) 5 and vr(uh) 21, sns 0 to 4 are skipped, and sn 0 goes with reason 1
+    $display("followers %s: model of bearer %0d after sn 20 and the dropped sn 0: vr(ur) %0d, vr(uh) %0d, %0d sns held",
+             phase, PUSH_UM, model.state[PUSH_UM].lower, model.state[PUSH_UM].high, model.state[PUSH_UM].held.num());
+    if (model.state[PUSH_UM].lower != 5 || model.state[PUSH_UM].high != 21 || model.state[PUSH_UM].held.num() != 2)
+      board.error($sformatf("followers %s: bench model gives vr(ur) %0d and vr(uh) %0d with %0d sns held, not 5, 21 and 2",
+                            phase, model.state[PUSH_UM].lower, model.state[PUSH_UM].high,
+                            model.state[PUSH_UM].held.num()));
+    first = watch_find("um sn 20 page 0");
+    second = watch_find("um sn 0 page 0");
+    if (!watched[first].written || watched[first].fate != FATE_HELD)
+      board.error($sformatf("followers %s: um sn 20 not filed", phase));
+    if (!watched[second].written || watched[second].fate != 1)
+      board.error($sformatf("followers %s: um sn 0 %s, where a page released with reason 1 was expected", phase,
+                            watched[second].written ? fate_text(watched[second].fate) : "never written"));
+    else if (watched[second].engine == watched[first].engine)
+      board.error($sformatf("followers %s: both sns in engine %0d", phase, watched[first].engine));
+    if (board.release_by_reason[1] - released != 1)
+      board.error($sformatf("followers %s: %0d pages released with reason 1, expected 1", phase,
+                            board.release_by_reason[1] - released));
+    parked++;
+    held_check(phase, 0);
+    send_config(PUSH_UM, 4);
+    read_counters(phase, 0, dropped);
+    if (dropped != 1)
+      board.error($sformatf("followers %s: %0d pdus dropped, expected 1", phase, dropped));
+
+    // sn 0 of the am bearer, taken whole into the reserve, delivers the sns parked behind it
+    released = board.release_by_reason[1];
+    beats = figure_pages;
+    send_pdu(PUSH_AM, push_big, 0);
+    wait_quiet();
+    parked -= PUSH_FILED;
+    $display("followers %s: sn 0 of bearer %0d, 200 pages: %0d page beats, %0d pages released, vr(r) %0d", phase,
+             PUSH_AM, figure_pages - beats, board.release_by_reason[1] - released, model.state[PUSH_AM].lower);
+    if (board.release_by_reason[1] != released || figure_pages - beats != 200 + PUSH_FILED ||
+        missing_sdus(PUSH_AM) > 0 || model.state[PUSH_AM].lower != PUSH_FILED + 1)
+      board.error($sformatf("followers %s: sn 0 of 200 pages refused or the window not drained (%0d pages released, %0d page beats, %0d sdus missing)",
+                            phase, board.release_by_reason[1] - released, figure_pages - beats, missing_sdus(PUSH_AM)));
+    held_check(phase, 0);
+    send_config(PUSH_AM, 4);
+    read_counters(phase, 0, dropped);
+    if (dropped != 0)
+      board.error($sformatf("followers %s: %0d pdus dropped by sn 0 of 200 pages", phase, dropped));
+
+    restart_follower(PUSH_UM);
+    parked -= 2;
+    reserve_end(phase, SPARE_ONE, 1);
+  endtask
+
+  // the lower-edge predecessor turns out bad (no byte for its last piece) while it is still writing a
+  // page, and its follower in another engine takes a reserve descriptor. both are dropped, nothing is
+  // filed, and the retransmissions are delivered
+  task automatic cut_case();
+    string phase;
+    bytes_t data;
+    bytes_t bad;
+    bytes_t one;
+    mac_packet late;
+    int lengths[$];
+    int lis[$];
+    int sn;
+    int released;
+    int dropped;
+    int level;
+    int written;
+    int follower;
+    phase = "cut_predecessor";
+    restart_follower(CUT_AM);
+    lengths = '{40, 170, 60};
+    void'(whole_sdus(CUT_AM, lengths, sn));
+    for (int i = 0; i < 210; i++)
+      data.push_back(tx[CUT_AM].sent_data[0][i]);
+    lis = '{40, 170};
+    bad = build_pdu(AM, 0, 0, lis, data);
+    lengths = '{random.range(30, 100)};
+    one = whole_sdus(CUT_AM, lengths, sn);
+    reserve_begin(phase, SPARE_ONE, 1);
+
+    level = board.pages_written_held();
+    watch_pdu("am sn 0", data, lis);
+    watch_pdu("am sn 1", tx[CUT_AM].sent_data[1], lengths);
+    released = board.release_by_reason[1];
+    slow_responses(1);
+
+    // w is held, so sn 0 stops two beats into the page of its second piece and is still in its engine
+    // when its last beat shows the lis bad and sn 1 decodes
+    w_budget = 0;
+    send_pdu(CUT_AM, bad, 0);
+    late = new_packet(0, CUT_AM, one, 0);
+    late.drop = 1;
+    send(late);
+    wait_sent();
+    core_cycles(200);
+    w_budget = -1;
+    wait_quiet();
+    slow_responses(0);
+    watch_report(phase);
+
+    written = 0;
+    for (int i = 0; i < 3; i++)
+      if (watched[i].written) begin
+        written++;
+        if (watched[i].fate != 1)
+          board.error($sformatf("followers %s: %s %s, expected released with reason 1", phase, watched[i].name,
+                                fate_text(watched[i].fate)));
+      end
+    follower = watch_find("am sn 1 page 0");
+    if (written == 0)
+      board.error($sformatf("followers %s: sn 0 wrote no page before it was dropped", phase));
+    if (!watched[follower].written || watched[follower].fate != 1)
+      board.error($sformatf("followers %s: sn 1 %s, where a page released with reason 1 was expected", phase,
+                            watched[follower].written ? fate_text(watched[follower].fate) : "never written"));
+    else if (watched[follower].engine == watched[0].engine)
+      board.error($sformatf("followers %s: sn 0 and sn 1 both in engine %0d", phase, watched[0].engine));
+    if (board.release_by_reason[1] - released != written + 1 || board.pages_written_held() != level)
+      board.error($sformatf("followers %s: %0d pages released with reason 1, expected %0d, and %0d held, %0d before",
+                            phase, board.release_by_reason[1] - released, written + 1, board.pages_written_held(),
+                            level));
+    send_config(CUT_AM, 4);
+    read_counters(phase, 0, dropped);
+    if (dropped != 2)
+      board.error($sformatf("followers %s: %0d pdus dropped, expected 2", phase, dropped));
+
+    // both again, delivered in order
+    send_pdu(CUT_AM, tx[CUT_AM].again(0), 0);
+    send_pdu(CUT_AM, tx[CUT_AM].again(1), 0);
+    wait_quiet();
+    if (missing_sdus(CUT_AM) > 0 || model.state[CUT_AM].lower != 2 || board.pages_written_held() != level)
+      board.error($sformatf("followers %s: retransmissions leave %0d sdus missing, vr(r) %0d, %0d pages held",
+                            phase, missing_sdus(CUT_AM), model.state[CUT_AM].lower, board.pages_written_held()));
+    read_counters({phase, " again"}, 0, dropped);
+    reserve_end(phase, SPARE_ONE, 1);
+  endtask
+
+  // um 10-bit bearer at vr(ur) 5: sn 5 takes the last descriptor above the reserve, sn 6 follows it in
+  // another engine from the reserve, and both are delivered
+  task automatic edge_case();
+    string phase;
+    bytes_t five;
+    bytes_t six;
+    int lengths[$];
+    int sn;
+    int released;
+    int dropped;
+    int level;
+    int first;
+    int second;
+    phase = "edge_um10";
+    restart_follower(EDGE_UM10);
+    for (int i = 0; i < 5; i++) begin
+      lengths = '{random.range(20, 100)};
+      send_pdu(EDGE_UM10, whole_sdus(EDGE_UM10, lengths, sn), 0);
+      wait_quiet();
+    end
+    reserve_begin(phase, SPARE_ONE, 1);
+
+    level = board.pages_written_held();
+    lengths = '{random.range(30, 100)};
+    five = whole_sdus(EDGE_UM10, lengths, sn);
+    watch_pdu("um10 sn 5", tx[EDGE_UM10].sent_data[5], lengths);
+    lengths = '{random.range(30, 100)};
+    six = whole_sdus(EDGE_UM10, lengths, sn);
+    watch_pdu("um10 sn 6", tx[EDGE_UM10].sent_data[6], lengths);
+    released = board.release_by_reason[1];
+    slow_responses(1);
+    send_pdu(EDGE_UM10, five, 0);
+    send_pdu(EDGE_UM10, six, 0);
+    wait_quiet();
+    slow_responses(0);
+    watch_report(phase);
+
+    first = watch_find("um10 sn 5 page 0");
+    second = watch_find("um10 sn 6 page 0");
+    if (watched[first].fate != FATE_DELIVERED || watched[second].fate != FATE_DELIVERED)
+      board.error($sformatf("followers %s: sn 5 %s and sn 6 %s, both must be delivered", phase,
+                            watched[first].written ? fate_text(watched[first].fate) : "never written",
+                            watched[second].written ? fate_text(watched[second].fate) : "never written"));
+    else if (watched[first].engine == watched[second].engine)
+      board.error($sformatf("followers %s: sn 5 and sn 6 both in engine %0d", phase, watched[first].engine));
+    if (board.release_by_reason[1] != released || missing_sdus(EDGE_UM10) > 0 || model.state[EDGE_UM10].lower != 7 ||
+        board.pages_written_held() != level)
+      board.error($sformatf("followers %s: %0d pages released with reason 1, %0d sdus missing, vr(ur) %0d, %0d pages held",
+                            phase, board.release_by_reason[1] - released, missing_sdus(EDGE_UM10),
+                            model.state[EDGE_UM10].lower, board.pages_written_held()));
+    send_config(EDGE_UM10, 4);
+    read_counters(phase, 0, dropped);
+    if (dropped != 0)
+      board.error($sformatf("followers %s: %0d pdus dropped, expected none", phase, dropped));
+    reserve_end(phase, SPARE_ONE, 1);
+  endtask
+
+  // sn 1 of two pages follows a lower-edge sn 0 that is cut in its walk (128 lis) before any page. the
+  // cut pdu's engine fetches two indexes ahead during the walk, so of the three freed descriptors
+  // sn 1's first page takes the last above the reserve and its second page one from the reserve
+  task automatic split_case();
+    string phase;
+    bytes_t data;
+    bytes_t bad;
+    bytes_t one;
+    mac_packet late;
+    int lengths[$];
+    int lis[$];
+    int sn;
+    int released;
+    int dropped;
+    int level;
+    phase = "split_follower";
+    restart_follower(SPLIT_AM);
+    lengths = '{random.range(20, 100)};
+    void'(whole_sdus(SPLIT_AM, lengths, sn));
+    for (int i = 0; i < 10; i++)
+      data.push_back(tx[SPLIT_AM].sent_data[0][i]);
+    for (int i = 0; i < 128; i++)
+      lis.push_back(1);
+    bad = build_pdu(AM, 0, 0, lis, data);
+    lengths = '{200};
+    one = whole_sdus(SPLIT_AM, lengths, sn);
+    reserve_begin(phase, SPARE_THREE, 3);
+
+    level = board.pages_written_held();
+    watch_pdu("am sn 1", tx[SPLIT_AM].sent_data[1], lengths);
+    released = board.release_by_reason[1];
+    slow_responses(1);
+    send_pdu(SPLIT_AM, bad, 0);
+    late = new_packet(0, SPLIT_AM, one, 0);
+    late.drop = 1;
+    send(late);
+    wait_quiet();
+    slow_responses(0);
+    watch_report(phase);
+
+    foreach (watched[i])
+      if (!watched[i].written || watched[i].fate != 1)
+        board.error($sformatf("followers %s: %s %s, expected released with reason 1", phase, watched[i].name,
+                              watched[i].written ? fate_text(watched[i].fate) : "never written"));
+    if (board.release_by_reason[1] - released != 2 || board.pages_written_held() != level)
+      board.error($sformatf("followers %s: %0d pages released with reason 1, expected 2, and %0d held, %0d before",
+                            phase, board.release_by_reason[1] - released, board.pages_written_held(), level));
+    send_config(SPLIT_AM, 4);
+    read_counters(phase, 0, dropped);
+    if (dropped != 2)
+      board.error($sformatf("followers %s: %0d pdus dropped, expected 2", phase, dropped));
+
+    send_pdu(SPLIT_AM, tx[SPLIT_AM].again(0), 0);
+    send_pdu(SPLIT_AM, tx[SPLIT_AM].again(1), 0);
+    wait_quiet();
+    if (missing_sdus(SPLIT_AM) > 0 || model.state[SPLIT_AM].lower != 2 || board.pages_written_held() != level)
+      board.error($sformatf("followers %s: retransmissions leave %0d sdus missing, vr(r) %0d, %0d pages held",
+                            phase, missing_sdus(SPLIT_AM), model.state[SPLIT_AM].lower, board.pages_written_held()));
+    read_counters({phase, " again"}, 0, dropped);
+    reserve_end(phase, SPARE_THREE, 3);
+  endtask
+
+  task automatic test_followers();
+    string variants[$];
+    string list;
+    string current;
+    bytes_t lost;
+    bytes_t big;
+    bytes_t held[$];
+    bytes_t first;
+    int lengths[$];
+    int sn;
+    int fill;
+    int refused;
+    int released;
+    int dropped;
+    push_done = 0;
+    list = "long,li_zero,axi_error,duplicate,reset,window_push,cut_predecessor,edge_um10,split_follower";
+    void'($value$plusargs("variant=%s", list));
+    current = "";
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        if (current != "" && current != "none")
+          variants.push_back(current);
+        current = "";
+      end else
+        current = {current, list.substr(i, i)};
+    fill = 511;
+    power_up();
+    open_bearer(77, AM, 200);
+    open_bearer(79, AM, 200);
+    open_bearer(BACKLOG_BEARER, AM, 200);
+    open_bearer(FOLLOWER_BEARER, UM5, 200);
+    open_bearer(FOLLOWER_UM10, UM10, 200);
+    open_bearer(FOLLOWER_AM, AM, 200);
+    open_bearer(PUSH_AM, AM, 200);
+    open_bearer(PUSH_UM, UM5, 200);
+    open_bearer(CUT_AM, AM, 200);
+    open_bearer(EDGE_UM10, UM10, 200);
+    open_bearer(SPLIT_AM, AM, 200);
+    open_bearer(SPARE_ONE, UM10, 200);
+    open_bearer(SPARE_THREE, UM10, 200);
+    wait_done();
+
+    // parked ahead of the fill: the spares, single pages behind sn 0 of bearer 81, 200 pages, and sn 10
+    // of bearer 91
+    spare_park(SPARE_ONE, 1);
+    spare_park(SPARE_THREE, 3);
+    lengths = '{random.range(20, 100)};
+    tx[PUSH_UM].next_sn = 10;
+    send_pdu(PUSH_UM, whole_sdus(PUSH_UM, lengths, sn), 0);
+    lengths.delete();
+    for (int i = 0; i < 128; i++)
+      lengths.push_back(i < 72 ? 129 : (i < 127 ? 2 : 9));
+    push_big = whole_sdus(PUSH_AM, lengths, sn);
+    for (int i = 0; i < PUSH_FILED; i++) begin
+      lengths = '{random.range(20, 100)};
+      send_pdu(PUSH_AM, whole_sdus(PUSH_AM, lengths, sn), 0);
+    end
+    wait_quiet();
+    parked = 5 + PUSH_FILED;
+    if (pages_tagged(PUSH_AM) != PUSH_FILED || pages_tagged(PUSH_UM) != 1)
+      board.error($sformatf("followers: bearers %0d and %0d hold %0d and %0d pages, %0d and 1 parked", PUSH_AM, PUSH_UM,
+                            pages_tagged(PUSH_AM), pages_tagged(PUSH_UM), PUSH_FILED));
+
+    // backlog behind sn 0 of bearer 77, which is dropped for its 152 lis
+    lengths.delete();
+    for (int i = 0; i < 153; i++)
+      lengths.push_back(60);
+    lost = whole_sdus(77, lengths, sn);
+    send_pdu(77, lost, 0);
+    fill_pool(fill, lost, held);
+    backlog_pages = pages_tagged(77);
+    if (backlog_pages + parked != board.pages_written_held() || backlog_pages % 4 != 0)
+      board.error($sformatf("followers: %0d pages held, %0d of them for bearer 77 and %0d parked",
+                            board.pages_written_held(), backlog_pages, parked));
+    refused = fill - backlog_pages / 4;
+
+    // single pages behind sn 0 of bearer 80 take what is left above the reserve
+    lengths = '{50};
+    first = whole_sdus(BACKLOG_BEARER, lengths, sn);
+    backlog_sent = 0;
+    for (int i = 0; i < 16; i++)
+      backlog_pdu();
+    wait_quiet();
+    backlog_pages_other = pages_tagged(BACKLOG_BEARER);
+    if (backlog_pages_other == backlog_sent)
+      board.error("followers: no backlog pdu of bearer 80 refused, so the pool is not at its reserve");
+    refused += backlog_sent - backlog_pages_other;
+    read_counters("fill", refused, dropped);
+    $display("followers fill: %0d pages for bearer 77 and %0d for bearer %0d, %0d pdus dropped", backlog_pages,
+             backlog_pages_other, BACKLOG_BEARER, dropped);
+
+    follower_burst("alone", 40, 0);
+    follower_burst("interleaved", 40, 1);
+    follower_burst("alone um10", 40, 0, FOLLOWER_UM10);
+    follower_burst("alone am", 40, 0, FOLLOWER_AM);
+    foreach (variants[i])
+      case (variants[i])
+        "window_push": push_case();
+        "cut_predecessor": cut_case();
+        "edge_um10": edge_case();
+        "split_follower": split_case();
+        default: follower_variant(variants[i]);
+      endcase
+    follower_burst("after", 24, 0);
+
+    // a lower-edge pdu of 200 pages still finds the whole reserve
+    lengths.delete();
+    for (int i = 0; i < 128; i++)
+      lengths.push_back(i < 72 ? 129 : (i < 127 ? 2 : 9));
+    big = whole_sdus(79, lengths, sn);
+    released = board.release_by_reason[1];
+    send_pdu(79, big, 0);
+    wait_quiet();
+    if (board.release_by_reason[1] != released || missing_sdus(79) > 0)
+      board.error($sformatf("followers: lower-edge pdu of 200 pages after the followers: %0d pages released, %0d sdus missing",
+                            board.release_by_reason[1] - released, missing_sdus(79)));
+    held_check("end", 0);
+
+    // the spares and what bearer 81 still holds go with a set up
+    send_config(SPARE_ONE, 1, UM10, 200);
+    send_config(SPARE_THREE, 1, UM10, 200);
+    send_config(PUSH_AM, 1, AM, 200);
+    send_config(PUSH_UM, 1, UM5, 200);
+
+    // the backlog leaves: sn 0 of bearer 77 as two segments and its refused pdus again, then all of
+    // bearer 80 again ahead of its sn 0
+    send_pdu(77, tx[77].again(0, 0, 4650), 0);
+    wait_quiet();
+    send_pdu(77, tx[77].again(0, 4650), 0);
+    wait_quiet();
+    for (int i = 1; i <= fill; i++) begin
+      wait_room(3);
+      send_pdu(77, held[i], 0);
+    end
+    for (int i = 1; i <= backlog_sent; i++) begin
+      wait_room(3);
+      send_pdu(BACKLOG_BEARER, tx[BACKLOG_BEARER].again(i), 0);
+    end
+    send_pdu(BACKLOG_BEARER, first, 0);
+    wait_done();
+    query_all(0);
+    wait_quiet();
+    min_sdus = 2500;
+  endtask
+
   // cases written by the reference model
   logic [63:0] case_words [0:262143];
   int case_entries;
@@ -2438,6 +3355,7 @@
     interleaved = 0;
     last_page_bearer = -1;
     figure_pages = 0;
+    counters_read = 0;
     finished = 0;
     resend_after_l2_reset = 0;
     prev_awvalid = 0;
