diff -ruN a/tb/rlc_ul_tb.sv b/tb/rlc_ul_tb.sv
--- a/tb/rlc_ul_tb.sv
+++ b/tb/rlc_ul_tb.sv
@@ -581,6 +581,8 @@
   int interleaved;
   int last_page_bearer;
   int figure_pages;
+  bit [127:0] counters_beat;
+  int counters_read;
 
   function automatic void pdcp_beat(bit [127:0] beat);
     int bearer;
@@ -659,6 +661,10 @@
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
@@ -1220,6 +1226,7 @@
       "reset_both": test_reset_both();
       "review": test_review();
       "capacity": test_capacity();
+      "followers": test_followers();
       "cases": test_cases();
       default: board.error($sformatf("unknown test %s", test_name));
     endcase
@@ -2215,6 +2222,369 @@
     min_sdus = 2000;
   endtask
 
+  // in-sequence um traffic while out-of-order pdus hold the pool at its reserve
+  localparam int BACKLOG_BEARER = 80;
+  localparam int FOLLOWER_BEARER = 90;
+  localparam int FOLLOWERS = 10;
+
+  int backlog_pages;
+  int backlog_pages_other;
+  int backlog_sent;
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
+    int other;
+    first = pages_tagged(77);
+    second = pages_tagged(BACKLOG_BEARER);
+    other = board.pages_written_held() - first - second;
+    if (first != backlog_pages || second != backlog_pages_other || other != filed)
+      board.error($sformatf("followers %s: %0d, %0d and %0d pages held for bearers 77, %0d and the rest, expected %0d, %0d and %0d",
+                            phase, first, second, other, BACKLOG_BEARER, backlog_pages, backlog_pages_other, filed));
+    if (board.pages_written_held() > DESCRIPTORS - RESERVE)
+      board.error($sformatf("followers %s: %0d pages filed, more than the pool less its reserve", phase,
+                            board.pages_written_held()));
+  endtask
+
+  // set up again, which also releases what the bearer holds. sdus still expected were reported as
+  // missing by the check of the burst that sent them, and are forgotten so the next burst starts clean
+  task automatic restart_follower();
+    board.expected[FOLLOWER_BEARER].delete();
+    send_config(FOLLOWER_BEARER, 1, UM5, 200);
+    tx[FOLLOWER_BEARER] = new(FOLLOWER_BEARER, UM5, random);
+    wait_quiet();
+  endtask
+
+  // back to back, with zero to two backlog pdus after each when interleaved
+  task automatic follower_burst(string phase, int pdus, bit interleave);
+    int sent;
+    int filed;
+    int refused;
+    int dropped;
+    int missing;
+    restart_follower();
+    sent = backlog_sent;
+    for (int i = 0; i < pdus; i++) begin
+      send_pdu(FOLLOWER_BEARER, mixed_pdu(FOLLOWER_BEARER, i), 0);
+      if (interleave)
+        repeat (i % 3)
+          backlog_pdu();
+    end
+    wait_quiet();
+    filed = pages_tagged(BACKLOG_BEARER) - backlog_pages_other;
+    refused = backlog_sent - sent - filed;
+    backlog_pages_other += filed;
+    missing = missing_sdus(FOLLOWER_BEARER);
+    read_counters(phase, refused, dropped);
+    $display("followers %s: %0d pdus of bearer %0d, %0d dropped, %0d sdus missing (counter %0d, %0d of %0d backlog pdus refused)",
+             phase, pdus, FOLLOWER_BEARER, dropped - refused, missing, dropped, refused, backlog_sent - sent);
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
+    list = "long,li_zero,axi_error,duplicate";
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
+    wait_done();
+
+    // backlog behind sn 0 of bearer 77, which is dropped for its 152 lis
+    for (int i = 0; i < 153; i++)
+      lengths.push_back(60);
+    lost = whole_sdus(77, lengths, sn);
+    send_pdu(77, lost, 0);
+    fill_pool(fill, lost, held);
+    backlog_pages = pages_tagged(77);
+    if (backlog_pages != board.pages_written_held() || backlog_pages % 4 != 0)
+      board.error($sformatf("followers: %0d pages held, %0d of them for bearer 77", board.pages_written_held(),
+                            backlog_pages));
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
+    foreach (variants[i])
+      follower_variant(variants[i]);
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
@@ -2438,6 +2808,7 @@
     interleaved = 0;
     last_page_bearer = -1;
     figure_pages = 0;
+    counters_read = 0;
     finished = 0;
     resend_after_l2_reset = 0;
     prev_awvalid = 0;
