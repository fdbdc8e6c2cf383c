`timescale 1ns / 1ps

module reorder_tb;
  import rlc_pkg::*;

  localparam int ENGINES = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.452 clk = ~clk;

  logic               init_done;
  logic               idle;
  logic               ms_tick = 1'b0;
  logic               lookup_valid = 1'b0;
  logic               lookup_ready;
  logic [10:0]        lookup_bearer = '0;
  logic [2:0]         lookup_engine = '0;
  logic               mode_valid;
  logic [2:0]         mode_engine;
  mode_answer_t       mode_answer;
  logic               order_valid = 1'b0;
  logic               order_ready;
  logic [2:0]         order_engine = '0;
  logic [ENGINES-1:0] record_valid = '0;
  logic [ENGINES-1:0] record_ready;
  pdu_record_t        records [ENGINES];
  logic               config_valid = 1'b0;
  logic               config_ready;
  logic [7:0]         config_opcode = '0;
  logic [1:0]         config_mode = '0;
  logic [7:0]         config_reordering = '0;
  logic [7:0]         config_tag = '0;
  logic [10:0]        config_bearer = '0;
  logic               allocate_request;
  logic               allocate_reserve;
  logic               allocate_grant;
  logic [10:0]        allocate_index;
  logic               descriptor_write_valid;
  logic               descriptor_write_ready;
  logic [10:0]        descriptor_write_index;
  logic [127:0]       descriptor_write_data;
  logic               read_valid;
  logic               read_ready;
  logic [10:0]        read_index;
  logic [127:0]       read_data;
  logic               free_valid;
  logic [10:0]        free_index;
  logic [11:0]        free_count = 12'd1500;
  logic               job_valid;
  logic               job_ready = 1'b1;
  job_t               job;

  reorder_manager #(
    .ENGINES (ENGINES)
  ) dut (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (1'b0),
    .ms_tick                (ms_tick),
    .init_done              (init_done),
    .idle                   (idle),
    .lookup_valid           (lookup_valid),
    .lookup_ready           (lookup_ready),
    .lookup_bearer          (lookup_bearer),
    .lookup_engine          (lookup_engine),
    .mode_valid             (mode_valid),
    .mode_engine            (mode_engine),
    .mode_answer            (mode_answer),
    .order_valid            (order_valid),
    .order_ready            (order_ready),
    .order_engine           (order_engine),
    .record_valid           (record_valid),
    .record_ready           (record_ready),
    .records                (records),
    .config_valid           (config_valid),
    .config_ready           (config_ready),
    .config_opcode          (config_opcode),
    .config_mode            (config_mode),
    .config_reordering      (config_reordering),
    .config_tag             (config_tag),
    .config_bearer          (config_bearer),
    .allocate_request       (allocate_request),
    .allocate_reserve       (allocate_reserve),
    .allocate_grant         (allocate_grant),
    .allocate_index         (allocate_index),
    .descriptor_write_valid (descriptor_write_valid),
    .descriptor_write_ready (descriptor_write_ready),
    .descriptor_write_index (descriptor_write_index),
    .descriptor_write_data  (descriptor_write_data),
    .read_valid             (read_valid),
    .read_ready             (read_ready),
    .read_index             (read_index),
    .read_data              (read_data),
    .free_valid             (free_valid),
    .free_index             (free_index),
    .free_count             (free_count),
    .job_valid              (job_valid),
    .job_ready              (job_ready),
    .job                    (job),
    .delivery_idle          (1'b1)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %0d: %s", cycle, what);
    end else begin
      $display("ok   %s", what);
    end
  endtask

  // descriptor pool model
  page_desc_t  descriptors [2048];
  logic [10:0] pool_next = 11'd1900;
  int          freed = 0;

  assign allocate_grant = allocate_request;
  assign allocate_index = pool_next;
  assign descriptor_write_ready = 1'b1;
  assign read_ready = 1'b1;

  int allocations = 0;
  int reserve_requests = 0;

  always @(posedge clk) begin
    if (allocate_request) begin
      pool_next <= pool_next + 11'd1;
      allocations++;
    end
    if (allocate_request && allocate_reserve) begin
      reserve_requests++;
    end
    if (descriptor_write_valid) begin
      descriptors[descriptor_write_index] <= page_desc_t'(descriptor_write_data);
    end
    if (read_valid) begin
      read_data <= descriptors[read_index];
    end
    if (free_valid) begin
      freed++;
    end
  end

  // delivery model: expands each job into port events at once
  typedef struct {
    int kind;
    int bearer;
    int sn;
    int ptr;
    int reason;
    int so;
    int bytes;
    bit first;
    bit last;
    logic [127:0] beat;
  } event_t;

  localparam int EV_PAGE = 1;
  localparam int EV_RELEASE = 2;
  localparam int EV_ABORT = 3;
  localparam int EV_RESPONSE = 4;
  localparam int EV_STATUS = 5;

  event_t events [$];

  task automatic deliver(input job_t work);
    event_t item;
    int     index;
    bit     orphan;
    item = '{default: 0};
    item.bearer = int'(work.bearer);
    item.sn = int'(work.sn);
    if (work.kind == JOB_BEAT) begin
      item.kind = int'(work.beat[127:124]);
      item.beat = work.beat;
      item.bearer = int'(work.beat[123:113]);
      item.sn = int'(work.beat[112:103]);
      item.reason = int'(work.beat[103:100]);
      events.push_back(item);
      return;
    end
    if (work.kind == JOB_STREAM && work.abort_first) begin
      item.kind = EV_ABORT;
      events.push_back(item);
    end
    index = int'(work.head);
    orphan = work.kind == JOB_STREAM && work.orphan_head;
    for (int guard = 0; guard < 200; guard++) begin
      page_desc_t page;
      page = descriptors[index];
      if (orphan && page.sdu_first) begin
        orphan = 1'b0;
      end
      item.kind = (work.kind == JOB_RELEASE || orphan) ? EV_RELEASE : EV_PAGE;
      item.reason = work.kind == JOB_RELEASE ? int'(work.reason) : (orphan ? 5 : 0);
      item.ptr = int'(page.ptr);
      item.so = int'(page.so);
      item.bytes = int'(page.bytes);
      item.first = page.sdu_first;
      item.last = page.sdu_last;
      events.push_back(item);
      if (page.chain_end) begin
        break;
      end
      index = int'(page.next);
    end
  endtask

  always @(posedge clk) begin
    if (job_valid && job_ready) begin
      deliver(job);
    end
  end

  // engine side: page chains written straight into the pool model
  int next_descriptor = 0;

  task automatic make_chain(input int so_start, input int total, input bit starts_sdu, input bit ends_sdu,
                            output logic [10:0] head, output logic [10:0] tail, output int pages);
    int offset;
    int count;
    offset = 0;
    pages = (total + 127) / 128;
    head = 11'(next_descriptor);
    for (int i = 0; i < pages; i++) begin
      page_desc_t page;
      count = (total - offset > 128) ? 128 : total - offset;
      page = '0;
      page.kind = DESC_PAGE;
      page.so = 15'(so_start + offset);
      page.bytes = 8'(count);
      page.offset = '0;
      page.ptr = 32'(10000 + next_descriptor);
      page.sdu_first = (i == 0) && starts_sdu;
      page.sdu_last = (i == pages - 1) && ends_sdu;
      page.chain_end = i == pages - 1;
      page.next = 11'(next_descriptor + 1);
      descriptors[next_descriptor] = page;
      tail = 11'(next_descriptor);
      next_descriptor++;
      offset += count;
    end
  endtask

  function automatic pdu_record_t blank_record(input int bearer, input int sn, input logic [1:0] mode);
    pdu_record_t result;
    result = '0;
    result.bearer = 11'(bearer);
    result.sn = 10'(sn);
    result.mode = mode;
    result.pieces = 8'd1;
    result.has_pages = 1'b1;
    return result;
  endfunction

  task automatic make_pdu(input int bearer, input int sn, input logic [1:0] mode, input logic [1:0] fi,
                          input int bytes, output pdu_record_t result);
    int pages;
    result = blank_record(bearer, sn, mode);
    result.fi = fi;
    result.so_end = 15'(bytes);
    make_chain(0, bytes, !fi[1], !fi[0], result.head, result.tail, pages);
    result.pages = 8'(pages);
  endtask

  task automatic make_segment(input int bearer, input int sn, input int so_start, input int so_end,
                              input bit last, input logic [1:0] fi, output pdu_record_t result);
    int pages;
    result = blank_record(bearer, sn, MODE_AM);
    result.rf = 1'b1;
    result.lsf = last;
    result.fi = fi;
    result.so_start = 15'(so_start);
    result.so_end = 15'(so_end);
    make_chain(so_start, so_end - so_start, !fi[1], !fi[0], result.head, result.tail, pages);
    result.pages = 8'(pages);
  endtask

  // records enter through the order fifo, engines in turn
  pdu_record_t pending_records [$];
  int          engine_turn = 0;

  always @(posedge clk) begin
    if (order_valid && order_ready) begin
      order_valid <= 1'b0;
      record_valid <= '0;
    end else if (!order_valid && pending_records.size() > 0) begin
      records[engine_turn] <= pending_records.pop_front();
      record_valid <= ENGINES'(1) << engine_turn;
      order_engine <= 3'(engine_turn);
      order_valid <= 1'b1;
      engine_turn <= (engine_turn + 1) % ENGINES;
    end
  end

  task automatic send(input pdu_record_t value);
    pending_records.push_back(value);
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    for (int i = 0; i < 200000 && quiet < 8; i++) begin
      @(posedge clk);
      quiet = (idle && pending_records.size() == 0 && !order_valid) ? quiet + 1 : 0;
    end
    if (quiet < 8) begin
      errors++;
      $display("FAIL %0d: manager never became idle", cycle);
    end
  endtask

  task automatic configure(input int opcode, input int bearer, input logic [1:0] mode, input int reordering,
                           input int tag);
    @(posedge clk);
    config_valid <= 1'b1;
    config_opcode <= 8'(opcode);
    config_bearer <= 11'(bearer);
    config_mode <= mode;
    config_reordering <= 8'(reordering);
    config_tag <= 8'(tag);
    do @(posedge clk); while (!config_ready);
    config_valid <= 1'b0;
    wait_idle();
  endtask

  task automatic tick();
    @(posedge clk);
    ms_tick <= 1'b1;
    @(posedge clk);
    ms_tick <= 1'b0;
  endtask

  task automatic lookup(input int bearer, input int engine, output mode_answer_t answer);
    @(posedge clk);
    lookup_valid <= 1'b1;
    lookup_bearer <= 11'(bearer);
    lookup_engine <= 3'(engine);
    do @(posedge clk); while (!lookup_ready);
    lookup_valid <= 1'b0;
    while (!mode_valid || mode_engine != 3'(engine)) @(posedge clk);
    answer = mode_answer;
  endtask

  function automatic int bytes_of(input int kind, input int bearer, input int sn);
    int total;
    total = 0;
    foreach (events[i]) begin
      if (events[i].kind == kind && events[i].bearer == bearer && (sn < 0 || events[i].sn == sn)) begin
        total += events[i].bytes;
      end
    end
    return total;
  endfunction

  // pages of a bearer follow on in byte order from the given offset
  function automatic bit contiguous(input int bearer, input int sn, input int from);
    int next;
    next = from;
    foreach (events[i]) begin
      if (events[i].kind == EV_PAGE && events[i].bearer == bearer && events[i].sn == sn) begin
        if (events[i].so != next) begin
          return 1'b0;
        end
        next += events[i].bytes;
      end
    end
    return 1'b1;
  endfunction

  // event queries
  function automatic int count_events(input int kind, input int bearer, input int sn);
    int total;
    total = 0;
    foreach (events[i]) begin
      if (events[i].kind == kind && (bearer < 0 || events[i].bearer == bearer) && (sn < 0 || events[i].sn == sn)) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic string page_order(input int bearer);
    string text;
    text = "";
    foreach (events[i]) begin
      if (events[i].bearer == bearer && events[i].kind == EV_PAGE) begin
        text = {text, $sformatf("%0d ", events[i].sn)};
      end
    end
    return text;
  endfunction

  function automatic event_t last_of(input int kind);
    event_t result;
    result = '{default: 0};
    foreach (events[i]) begin
      if (events[i].kind == kind) begin
        result = events[i];
      end
    end
    return result;
  endfunction

  // r3 arrivals of records, to measure the same-bearer spacing
  int r3_cycles [$];
  int r3_bearers [$];

  always @(posedge clk) begin
    if (dut.r3_valid && dut.r3_op.kind == 3'd0) begin
      r3_cycles.push_back(cycle);
      r3_bearers.push_back(int'(dut.r3_op.bearer));
    end
  end

  initial begin
    pdu_record_t  record;
    mode_answer_t answer;
    event_t       item;
    int           bytes;
    int           spacing;
    int           taken;
    int           returned;

    repeat (10) @(posedge clk);
    rst <= 1'b0;
    wait (init_done);
    check(dut.init_address == 11'd0, "initialisation cleared 2048 addresses");
    repeat (4) @(posedge clk);

    // set up
    configure(1, 5, MODE_UM10, 3, 11);
    item = last_of(EV_RESPONSE);
    check(item.bearer == 5 && item.beat[111:104] == 8'd1 && item.beat[103:96] == 8'd11 && item.beat[95:94] == 2'd0,
          "set up bearer 5 answered with its tag and status done");
    configure(1, 6, MODE_UM5, 2, 12);
    configure(1, 7, MODE_AM, 4, 13);
    for (int b = 20; b < 24; b++) begin
      configure(1, b, MODE_UM10, 50, 20 + b);
    end
    check(count_events(EV_RESPONSE, -1, -1) == 7 && events.size() == 7, "one response per configuration packet");

    // mode lookup
    @(posedge clk);
    lookup_valid <= 1'b1;
    lookup_bearer <= 11'd7;
    lookup_engine <= 3'd2;
    do @(posedge clk); while (!lookup_ready);
    lookup_valid <= 1'b0;
    while (!mode_valid) @(posedge clk);
    check(mode_engine == 3'd2 && mode_answer.configured && mode_answer.mode == MODE_AM && mode_answer.lower == 10'd0,
          "mode lookup answers engine 2 with AM, lower edge 0");

    // in-order pdus
    events.delete();
    for (int sn = 0; sn < 3; sn++) begin
      make_pdu(5, sn, MODE_UM10, 2'b00, 96, record);
      send(record);
    end
    wait_idle();
    check(page_order(5) == "0 1 2 ", $sformatf("in-order pdus streamed in order (%s)", page_order(5)));
    check(count_events(EV_RELEASE, 5, -1) == 0, "in-order pdus release nothing");

    // gap, then fill
    events.delete();
    make_pdu(5, 4, MODE_UM10, 2'b00, 96, record);
    send(record);
    make_pdu(5, 5, MODE_UM10, 2'b00, 200, record);
    send(record);
    wait_idle();
    check(count_events(EV_PAGE, 5, -1) == 0, "pdus behind a gap are held");
    check(dut.counter_dropped == 16'd0, "nothing dropped while filing");
    make_pdu(5, 3, MODE_UM10, 2'b00, 96, record);
    send(record);
    wait_idle();
    check(page_order(5) == "3 4 5 5 ", $sformatf("gap fill delivers 3, 4, 5 in order (%s)", page_order(5)));

    // duplicates one to four records behind the original
    for (int behind = 1; behind <= 4; behind++) begin
      int sn_filed;
      int sn_lower;
      events.delete();
      sn_lower = 6 + (behind - 1) * 2;
      sn_filed = sn_lower + 1;
      // the filed sn and its duplicate, with other bearers between them
      make_pdu(5, sn_filed, MODE_UM10, 2'b00, 96, record);
      send(record);
      for (int other = 0; other < behind - 1; other++) begin
        make_pdu(20 + other, behind, MODE_UM10, 2'b00, 64, record);
        send(record);
      end
      make_pdu(5, sn_filed, MODE_UM10, 2'b00, 96, record);
      send(record);
      wait_idle();
      check(count_events(EV_PAGE, 5, sn_filed) == 0 && count_events(EV_RELEASE, 5, sn_filed) == 1,
            $sformatf("duplicate %0d behind a filed sn is released once", behind));
      check(last_of(EV_RELEASE).reason == 2, "its release reason is duplicate");
      make_pdu(5, sn_lower, MODE_UM10, 2'b00, 96, record);
      send(record);
      for (int other = 0; other < behind - 1; other++) begin
        make_pdu(20 + other, behind + 10, MODE_UM10, 2'b00, 64, record);
        send(record);
      end
      make_pdu(5, sn_lower, MODE_UM10, 2'b00, 96, record);
      send(record);
      wait_idle();
      check(count_events(EV_PAGE, 5, sn_lower) == 1 && count_events(EV_PAGE, 5, sn_filed) == 1,
            $sformatf("in-order sn and filed sn streamed once with a duplicate %0d behind", behind));
      check(count_events(EV_RELEASE, 5, sn_lower) == 1, "the late duplicate of a delivered sn is released");
    end
    check(dut.counter_duplicate == 16'd4 && dut.counter_outside == 16'd4,
          $sformatf("duplicate and outside counters (%0d, %0d)", dut.counter_duplicate, dut.counter_outside));

    // back-to-back records of one bearer
    events.delete();
    r3_cycles.delete();
    r3_bearers.delete();
    for (int sn = 14; sn < 20; sn++) begin
      make_pdu(5, sn, MODE_UM10, 2'b00, 96, record);
      send(record);
    end
    wait_idle();
    check(page_order(5) == "14 15 16 17 18 19 ", $sformatf("back-to-back records stream in order (%s)", page_order(5)));
    spacing = 0;
    for (int i = 1; i < r3_cycles.size(); i++) begin
      if (r3_cycles[i] - r3_cycles[i - 1] > spacing) begin
        spacing = r3_cycles[i] - r3_cycles[i - 1];
      end
    end
    check(r3_cycles.size() == 6 && spacing <= 4,
          $sformatf("a second record of the bearer reaches r3 within %0d cycles", spacing));

    // delivery stalled: a full job fifo holds issue and loses nothing
    events.delete();
    job_ready <= 1'b0;
    for (int sn = 0; sn < 12; sn++) begin
      make_pdu(23, sn, MODE_UM10, 2'b00, 96, record);
      send(record);
    end
    repeat (300) @(posedge clk);
    check(dut.job_count == 4'd5 && pending_records.size() > 0 && !dut.r1_valid && !dut.r3_valid,
          "stalled delivery holds issue with room kept for two jobs per record");
    job_ready <= 1'b1;
    wait_idle();
    check(page_order(23) == "0 1 2 3 4 5 6 7 8 9 10 11 ",
          $sformatf("every record streamed once after the stall (%s)", page_order(23)));

    // um t-reordering expiry skips the missing sn
    events.delete();
    make_pdu(6, 0, MODE_UM5, 2'b01, 96, record);
    send(record);
    make_pdu(6, 2, MODE_UM5, 2'b10, 96, record);
    send(record);
    make_pdu(6, 3, MODE_UM5, 2'b00, 96, record);
    send(record);
    wait_idle();
    check(page_order(6) == "0 ", "um5 sn 0 streamed, 2 and 3 held behind the gap");
    for (int t = 0; t < 4; t++) begin
      tick();
      wait_idle();
    end
    check(page_order(6) == "0 3 ", $sformatf("expiry skipped sn 1, released orphan sn 2, delivered 3 (%s)", page_order(6)));
    check(count_events(EV_ABORT, 6, 1) == 1, "abort beat for the open sdu at the skipped sn 1");
    check(count_events(EV_RELEASE, 6, 2) == 1, "the continuing piece of sn 2 is released as an orphan");
    foreach (events[i]) begin
      if (events[i].kind == EV_RELEASE && events[i].sn == 2) begin
        check(events[i].reason == 5, "orphan release reason 5");
      end
    end

    // am segment pair at the lower edge, each streamed as it arrives
    events.delete();
    taken = allocations;
    returned = freed;
    make_segment(7, 0, 0, 100, 1'b0, 2'b00, record);
    send(record);
    wait_idle();
    check(count_events(EV_PAGE, 7, 0) == 1 && bytes_of(EV_PAGE, 7, 0) == 100, "first am segment streamed at once");
    make_segment(7, 0, 100, 200, 1'b1, 2'b00, record);
    send(record);
    wait_idle();
    bytes = bytes_of(EV_PAGE, 7, 0);
    check(count_events(EV_PAGE, 7, 0) == 2 && bytes == 200, $sformatf("segment pair streams 200 bytes (%0d)", bytes));
    check(allocations == taken && freed == returned, "streaming takes no range or heads descriptor");

    // overlapping segments: [0,100) and [200,300) with lsf, then [100,300)
    events.delete();
    make_segment(7, 1, 0, 100, 1'b0, 2'b00, record);
    send(record);
    make_segment(7, 1, 200, 300, 1'b1, 2'b00, record);
    send(record);
    make_segment(7, 1, 100, 300, 1'b1, 2'b00, record);
    send(record);
    wait_idle();
    bytes = 0;
    spacing = 0;
    foreach (events[i]) begin
      if (events[i].kind == EV_PAGE && events[i].bearer == 7 && events[i].sn == 1) begin
        check(events[i].so == bytes, $sformatf("page at so %0d follows on", events[i].so));
        bytes += events[i].bytes;
      end
      if (events[i].kind == EV_RELEASE && events[i].bearer == 7) begin
        spacing++;
      end
    end
    check(bytes == 300, $sformatf("overlap trimmed, 300 bytes delivered once (%0d)", bytes));
    check(spacing == 1, "the cut page is released");

    // am poll gives a status beat
    events.delete();
    make_pdu(7, 2, MODE_AM, 2'b00, 96, record);
    record.poll = 1'b1;
    send(record);
    wait_idle();
    item = last_of(EV_STATUS);
    check(item.bearer == 7 && item.reason == 2 && item.beat[89:80] == 10'd3 && item.beat[79:70] == 10'd3,
          "poll status beat with lower 3 and high 3");

    // streaming of the lower-edge sn of bearer 8: a partial sdu, a gap, the join, a trim, a duplicate
    configure(1, 8, MODE_AM, 10, 30);
    events.delete();
    taken = allocations;
    returned = freed;
    make_segment(8, 0, 0, 150, 1'b0, 2'b01, record);
    send(record);
    wait_idle();
    check(count_events(EV_PAGE, 8, 0) == 2 && bytes_of(EV_PAGE, 8, 0) == 150 && contiguous(8, 0, 0),
          $sformatf("segment [0,150) with an open sdu streamed at once (%0d bytes)", bytes_of(EV_PAGE, 8, 0)));
    check(events[0].first && !events[1].last, "the streamed part keeps its sdu flags");
    check(allocations == taken, "the streamed segment takes no descriptor");
    lookup(8, 1, answer);
    check(answer.lower == 10'd0 && answer.delivered == 14'd150,
          $sformatf("lookup gives lower 0, delivered 150 (%0d, %0d)", answer.lower, answer.delivered));

    events.delete();
    make_segment(8, 0, 300, 400, 1'b0, 2'b11, record);
    send(record);
    wait_idle();
    check(events.size() == 0, "segment [300,400) leaving a gap is filed");
    check(allocations == taken + 2, "filing takes a range and a heads descriptor");

    events.delete();
    make_segment(8, 0, 100, 300, 1'b0, 2'b11, record);
    send(record);
    wait_idle();
    check(bytes_of(EV_PAGE, 8, 0) == 250 && contiguous(8, 0, 150),
          $sformatf("segment [100,300) trimmed at 150 and joined with [300,400) (%0d bytes)", bytes_of(EV_PAGE, 8, 0)));
    check(count_events(EV_RELEASE, 8, 0) == 0, "the cut page keeps its other bytes");
    check(freed == returned + 2, "the joined range gives back its range and heads descriptors");
    lookup(8, 2, answer);
    check(answer.lower == 10'd0 && answer.delivered == 14'd400,
          $sformatf("lookup gives lower 0, delivered 400 (%0d, %0d)", answer.lower, answer.delivered));

    events.delete();
    make_segment(8, 0, 50, 120, 1'b0, 2'b11, record);
    send(record);
    wait_idle();
    check(count_events(EV_PAGE, 8, -1) == 0 && count_events(EV_RELEASE, 8, 0) == 1 && last_of(EV_RELEASE).reason == 2,
          "segment inside the delivered bytes released as a duplicate");

    events.delete();
    make_segment(8, 0, 400, 500, 1'b1, 2'b10, record);
    send(record);
    wait_idle();
    check(bytes_of(EV_PAGE, 8, 0) == 100 && contiguous(8, 0, 400) && count_events(EV_RELEASE, 8, 0) == 0
          && events[events.size() - 1].last, "last segment streams and ends the sdu");
    lookup(8, 3, answer);
    check(answer.lower == 10'd1 && answer.delivered == 14'd0,
          $sformatf("complete sn moves the lower edge to 1 with nothing delivered (%0d, %0d)", answer.lower,
                    answer.delivered));

    // a whole pdu over streamed and filed bytes of sn 1
    events.delete();
    make_segment(8, 1, 0, 60, 1'b0, 2'b01, record);
    send(record);
    make_segment(8, 1, 100, 140, 1'b0, 2'b00, record);
    send(record);
    make_pdu(8, 1, MODE_AM, 2'b00, 200, record);
    send(record);
    wait_idle();
    check(bytes_of(EV_PAGE, 8, 1) == 200 && contiguous(8, 1, 0), "whole pdu completes a partly delivered sn once");
    lookup(8, 0, answer);
    check(answer.lower == 10'd2 && answer.delivered == 14'd0, "lower edge at 2 after the whole pdu");

    // re-establishment with an sdu streamed in part
    events.delete();
    make_segment(8, 2, 0, 90, 1'b0, 2'b01, record);
    send(record);
    make_pdu(8, 4, MODE_AM, 2'b00, 64, record);
    send(record);
    wait_idle();
    check(bytes_of(EV_PAGE, 8, 2) == 90, "sn 2 streamed in part");
    configure(3, 8, MODE_AM, 0, 31);
    check(count_events(EV_ABORT, 8, 2) == 1, "re-establishment aborts the open sdu at sn 2");
    check(count_events(EV_PAGE, 8, 4) == 1, "re-establishment delivers the filed sn 4");
    lookup(8, 1, answer);
    check(answer.lower == 10'd0 && answer.delivered == 14'd0, "re-establishment restarts at 0 with nothing delivered");

    // release with an sdu streamed in part, then a new set up
    events.delete();
    make_segment(8, 0, 0, 70, 1'b0, 2'b01, record);
    send(record);
    wait_idle();
    configure(2, 8, MODE_AM, 0, 32);
    check(count_events(EV_ABORT, 8, 1) == 1, "release aborts the open sdu at VR(H)");
    configure(1, 8, MODE_AM, 10, 33);
    lookup(8, 2, answer);
    check(answer.configured && answer.lower == 10'd0 && answer.delivered == 14'd0, "set up starts with nothing delivered");

    // a part that continues an sdu while none is open
    events.delete();
    make_segment(8, 0, 0, 100, 1'b0, 2'b00, record);
    send(record);
    make_segment(8, 0, 100, 200, 1'b0, 2'b10, record);
    send(record);
    wait_idle();
    check(bytes_of(EV_PAGE, 8, 0) == 100 && count_events(EV_RELEASE, 8, 0) == 1 && last_of(EV_RELEASE).reason == 5,
          "a streamed part that starts inside a closed sdu is released as an orphan");
    lookup(8, 0, answer);
    check(answer.lower == 10'd0 && answer.delivered == 14'd200, "the orphan part counts as delivered");
    check(reserve_requests == 0, "the manager never asks for the reserve");

    // query
    events.delete();
    configure(4, 5, MODE_UM5, 0, 99);
    item = last_of(EV_RESPONSE);
    check(item.beat[95:94] == 2'd0 && item.beat[93:92] == MODE_UM10 && item.beat[89:80] == 10'd20
          && item.beat[79:70] == 10'd20 && item.beat[103:96] == 8'd99,
          $sformatf("query of bearer 5 gives UM10, lower 20, high 20 (%0d, %0d)", item.beat[89:80], item.beat[79:70]));
    configure(4, 9, MODE_UM5, 0, 98);
    check(last_of(EV_RESPONSE).beat[95:94] == 2'd1, "query of a bearer not set up answers status 1");

    // re-establish with a held sn, then counters
    events.delete();
    make_pdu(5, 22, MODE_UM10, 2'b00, 96, record);
    send(record);
    wait_idle();
    configure(3, 5, MODE_UM10, 0, 7);
    check(page_order(5) == "22 ", "re-establishment delivers the held sn");
    configure(4, 5, MODE_UM5, 0, 6);
    check(last_of(EV_RESPONSE).beat[89:70] == 20'd0, "window restarts at 0");
    configure(5, 0, MODE_UM5, 0, 5);
    item = last_of(EV_RESPONSE);
    check(item.beat[47:32] == 16'd5 && item.beat[31:16] == 16'd4,
          $sformatf("counters report 5 duplicates and 4 outside (%0d, %0d)", item.beat[47:32], item.beat[31:16]));
    configure(5, 0, MODE_UM5, 0, 4);
    check(last_of(EV_RESPONSE).beat[63:0] == 64'd0, "counters cleared after reading");

    // release with a held sn
    events.delete();
    make_pdu(5, 3, MODE_UM10, 2'b00, 96, record);
    send(record);
    wait_idle();
    configure(2, 5, MODE_UM10, 0, 3);
    check(count_events(EV_RELEASE, 5, 3) == 1 && last_of(EV_RELEASE).reason == 4, "release clears the held sn");
    make_pdu(5, 0, MODE_UM10, 2'b00, 96, record);
    send(record);
    wait_idle();
    check(count_events(EV_PAGE, 5, -1) == 0 && count_events(EV_RELEASE, 5, 0) == 1,
          "pdu of a released bearer is dropped");

    $display("%0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "reorder bench failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "bench timeout");
  end

endmodule
