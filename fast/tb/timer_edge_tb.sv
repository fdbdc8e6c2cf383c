`timescale 1ns / 1ps

module timer_edge_tb;
  import rlc_pkg::*;

  localparam int ENGINES = 4;
  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.452 clk = ~clk;

  logic               init_done;
  logic               idle;
  logic               swept_tick = 1'b0;
  logic               single_tick = 1'b0;
  wire                ms_tick = swept_tick || single_tick;
  logic               mode_valid;
  logic [2:0]         mode_engine;
  mode_answer_t       mode_answer;
  logic               lookup_ready;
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
  logic               descriptor_write_valid;
  logic [10:0]        descriptor_write_index;
  logic [127:0]       descriptor_write_data;
  logic               read_valid;
  logic [10:0]        read_index;
  logic [127:0]       read_data;
  logic               free_valid;
  logic [10:0]        free_index;
  logic               job_valid;
  job_t               job;
  logic [10:0]        pool_next = 11'd1900;

  reorder_manager #(
    .ENGINES (ENGINES)
  ) dut (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (1'b0),
    .ms_tick                (ms_tick),
    .init_done              (init_done),
    .idle                   (idle),
    .lookup_valid           (1'b0),
    .lookup_ready           (lookup_ready),
    .lookup_bearer          (11'd0),
    .lookup_engine          (3'd0),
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
    .allocate_grant         (allocate_request),
    .allocate_index         (pool_next),
    .descriptor_write_valid (descriptor_write_valid),
    .descriptor_write_ready (1'b1),
    .descriptor_write_index (descriptor_write_index),
    .descriptor_write_data  (descriptor_write_data),
    .read_valid             (read_valid),
    .read_ready             (1'b1),
    .read_index             (read_index),
    .read_data              (read_data),
    .free_valid             (free_valid),
    .free_index             (free_index),
    .free_count             (12'd1500),
    .job_valid              (job_valid),
    .job_ready              (1'b1),
    .job                    (job),
    .delivery_idle          (1'b1)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %0d: %s", cycle, what);
  endtask

  // descriptor pool model
  page_desc_t  descriptors [2048];

  always @(posedge clk) begin
    if (allocate_request) begin
      pool_next <= pool_next + 11'd1;
    end
    if (descriptor_write_valid) begin
      descriptors[descriptor_write_index] <= page_desc_t'(descriptor_write_data);
    end
    if (read_valid) begin
      read_data <= descriptors[read_index];
    end
  end

  // delivery model, each event stamped with the ticks seen so far
  localparam int EV_PAGE = 1;
  localparam int EV_RELEASE = 2;
  localparam int EV_ABORT = 3;
  localparam int EV_STATUS = 5;

  typedef struct {
    int kind;
    int bearer;
    int sn;
    int ptr;
    int reason;
    int tick;
  } event_t;

  event_t events [$];
  int     ticks_seen = 0;
  int     ptr_seen [int];

  task automatic deliver(input job_t work);
    event_t item;
    int     index;
    item = '{default: 0};
    item.bearer = int'(work.bearer);
    item.sn = int'(work.sn);
    item.tick = ticks_seen;
    if (work.kind == JOB_BEAT) begin
      item.kind = int'(work.beat[127:124]);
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
    for (int guard = 0; guard < 200; guard++) begin
      item.kind = work.kind == JOB_RELEASE ? EV_RELEASE : EV_PAGE;
      item.reason = work.kind == JOB_RELEASE ? int'(work.reason) : 0;
      item.ptr = int'(descriptors[index].ptr);
      ptr_seen[item.ptr] = ptr_seen.exists(item.ptr) ? ptr_seen[item.ptr] + 1 : 1;
      events.push_back(item);
      if (descriptors[index].chain_end) begin
        break;
      end
      index = int'(descriptors[index].next);
    end
  endtask

  always @(posedge clk) begin
    if (job_valid) begin
      deliver(job);
    end
  end

  function automatic int count_events(input int kind, input int bearer, input int sn);
    int total;
    total = 0;
    foreach (events[i]) begin
      if (events[i].kind == kind && events[i].bearer == bearer && (sn < 0 || events[i].sn == sn)) begin
        total++;
      end
    end
    return total;
  endfunction

  // one-page pdus written straight into the pool model
  int next_descriptor = 0;

  function automatic pdu_record_t make_pdu(input int bearer, input int sn, input logic [1:0] mode);
    pdu_record_t result;
    page_desc_t  page;
    page = '0;
    page.kind = DESC_PAGE;
    page.bytes = 8'd96;
    page.ptr = 32'(10000 + next_descriptor);
    page.sdu_first = 1'b1;
    page.sdu_last = 1'b1;
    page.chain_end = 1'b1;
    descriptors[next_descriptor] = page;
    result = '0;
    result.bearer = 11'(bearer);
    result.sn = 10'(sn);
    result.mode = mode;
    result.pieces = 8'd1;
    result.has_pages = 1'b1;
    result.so_end = 15'd96;
    result.head = 11'(next_descriptor);
    result.tail = 11'(next_descriptor);
    result.pages = 8'd1;
    next_descriptor++;
    return result;
  endfunction

  // records enter through the order fifo; the watched record arms the swept tick when it is offered
  pdu_record_t pending_records [$];
  int          engine_turn = 0;
  int          watch_bearer = -1;
  int          watch_sn = -1;
  bit          sweep_armed = 1'b0;
  int          sweep_offset = 0;
  int          latency = -1;
  int          offered_cycle = -1;
  int          swept_cycle = -1;

  always @(posedge clk) begin
    swept_tick <= cycle + 1 == swept_cycle;
    if (order_valid && order_ready) begin
      order_valid <= 1'b0;
      record_valid <= '0;
    end else if (!order_valid && pending_records.size() > 0) begin
      if (int'(pending_records[0].bearer) == watch_bearer && int'(pending_records[0].sn) == watch_sn) begin
        offered_cycle = cycle + 1;
        if (sweep_armed) begin
          swept_cycle = offered_cycle + latency + sweep_offset;
          sweep_armed = 1'b0;
        end
      end
      records[engine_turn] <= pending_records.pop_front();
      record_valid <= ENGINES'(1) << engine_turn;
      order_engine <= 3'(engine_turn);
      order_valid <= 1'b1;
      engine_turn <= (engine_turn + 1) % ENGINES;
    end
  end

  // r3 of the watched record, the count its timer takes, and the ticks the port sampled before it
  int r3_cycle = -1;
  int start_count = 0;
  int ticks_before = 0;
  int tick_cycle = -1;

  always @(posedge clk) begin
    if (ms_tick) begin
      ticks_seen++;
      if (ticks_seen == 1) begin
        tick_cycle = cycle;
      end
    end
    if (dut.r3_valid && dut.r3_op.kind == 3'd0 && int'(dut.r3_op.bearer) == watch_bearer
        && int'(dut.r3_op.sn) == watch_sn && r3_cycle < 0) begin
      r3_cycle = cycle;
      start_count = int'(dut.now);
      ticks_before = ticks_seen;
    end
  end

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    for (int i = 0; i < 200000 && quiet < 8; i++) begin
      @(posedge clk);
      quiet = (idle && !dut.scan_active && pending_records.size() == 0 && !order_valid && cycle > swept_cycle + 2)
              ? quiet + 1 : 0;
    end
    if (quiet < 8) begin
      fail("manager never became idle");
    end
  endtask

  task automatic configure(input int opcode, input int bearer, input logic [1:0] mode, input int reordering);
    @(posedge clk);
    config_valid <= 1'b1;
    config_opcode <= 8'(opcode);
    config_bearer <= 11'(bearer);
    config_mode <= mode;
    config_reordering <= 8'(reordering);
    config_tag <= 8'(bearer);
    do @(posedge clk); while (!config_ready);
    config_valid <= 1'b0;
    wait_idle();
  endtask

  task automatic tick();
    @(posedge clk);
    single_tick <= 1'b1;
    @(posedge clk);
    single_tick <= 1'b0;
  endtask

  task automatic send_and_wait(input pdu_record_t record);
    pending_records.push_back(record);
    wait_idle();
  endtask

  // sn 0 delivered, sn 2 filed behind the missing sn 1, the swept tick placed against sn 2's r3
  task automatic run_case(input string name, input logic [1:0] mode, input int reordering, input int offset,
                          input int bearer);
    int base_count;
    int counted;
    int expiry;
    bit am;
    am = mode == MODE_AM;
    configure(1, bearer, mode, reordering);
    send_and_wait(make_pdu(bearer, 0, mode));
    if (count_events(EV_PAGE, bearer, 0) != 1) begin
      fail($sformatf("%s offset %0d: sn 0 not delivered in order", name, offset));
    end

    base_count = int'(dut.now);
    ticks_seen = 0;
    tick_cycle = -1;
    r3_cycle = -1;
    watch_bearer = bearer;
    watch_sn = 2;
    sweep_offset = offset;
    sweep_armed = 1'b1;
    send_and_wait(make_pdu(bearer, 2, mode));
    if (r3_cycle - offered_cycle != latency) begin
      fail($sformatf("%s offset %0d: sn 2 reached r3 after %0d cycles, not %0d", name, offset,
                     r3_cycle - offered_cycle, latency));
    end
    if (tick_cycle - r3_cycle != offset || ticks_seen != 1) begin
      fail($sformatf("%s offset %0d: tick sampled %0d cycles from r3, %0d ticks", name, offset,
                     tick_cycle - r3_cycle, ticks_seen));
    end
    for (int n = 2; n <= reordering + 2; n++) begin
      tick();
      wait_idle();
    end

    expiry = -1;
    foreach (events[i]) begin
      if (expiry < 0 && events[i].bearer == bearer && (am ? events[i].kind == EV_STATUS && events[i].reason == 1
                                                          : events[i].kind == EV_PAGE && events[i].sn == 2)) begin
        expiry = events[i].tick;
      end
    end
    counted = (start_count - base_count) & 255;
    $display("case %s t=%0d offset=%0d expiry_tick=%0d counted=%0d", name, reordering, offset, expiry, counted);

    // a start that takes count c expires at the check after the tick that makes the count c + t, t-1 to t ms
    // later. Against the port's ticks that is t ticks, or t-1 when the count lags the port by a cycle.
    if (expiry != counted + reordering) begin
      fail($sformatf("%s t=%0d offset %0d: expired at tick %0d, start counted %0d ticks", name, reordering, offset,
                     expiry, counted));
    end
    if (expiry - ticks_before < reordering - 1 || expiry - ticks_before > reordering) begin
      fail($sformatf("%s t=%0d offset %0d: expired at tick %0d, %0d ticks before the start", name, reordering, offset,
                     expiry, ticks_before));
    end

    configure(2, bearer, mode, 0);
    if (count_events(EV_PAGE, bearer, 0) != 1 || count_events(EV_PAGE, bearer, 1) != 0
        || count_events(EV_RELEASE, bearer, 1) != 0
        || count_events(EV_PAGE, bearer, 2) + count_events(EV_RELEASE, bearer, 2) != 1
        || count_events(EV_PAGE, bearer, 2) != (am ? 0 : 1)) begin
      fail($sformatf("%s t=%0d offset %0d: sn 0 and 2 not delivered or released once", name, reordering, offset));
    end
    watch_bearer = -1;
  endtask

  initial begin
    string names [3] = '{"um5", "um10", "am"};
    logic [1:0] modes [3] = '{MODE_UM5, MODE_UM10, MODE_AM};
    int bearer;

    repeat (10) @(posedge clk);
    rst <= 1'b0;
    wait (init_done);
    repeat (4) @(posedge clk);

    // latency from offer to r3 of a filed sn, manager idle
    configure(1, 16, MODE_UM10, 5);
    send_and_wait(make_pdu(16, 0, MODE_UM10));
    r3_cycle = -1;
    watch_bearer = 16;
    watch_sn = 2;
    send_and_wait(make_pdu(16, 2, MODE_UM10));
    latency = r3_cycle - offered_cycle;
    $display("latency %0d", latency);
    if (r3_cycle < 0 || latency + FIRST_OFFSET < 1) begin
      fail($sformatf("latency %0d leaves no room for offset %0d", latency, FIRST_OFFSET));
      $fatal(1, "timer edge bench failed");
    end
    configure(2, 16, MODE_UM10, 0);

    // sweep
    bearer = 17;
    foreach (names[m]) begin
      for (int reordering = 1; reordering <= 2; reordering++) begin
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
          run_case(names[m], modes[m], reordering, offset, bearer);
          bearer++;
        end
      end
    end

    // every page of the run delivered or released once
    for (int d = 0; d < next_descriptor; d++) begin
      if (!ptr_seen.exists(10000 + d) || ptr_seen[10000 + d] != 1) begin
        fail($sformatf("page %0d seen %0d times", 10000 + d, ptr_seen.exists(10000 + d) ? ptr_seen[10000 + d] : 0));
      end
    end

    $display("%0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "timer edge bench failed");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #8000000;
    $fatal(1, "bench timeout");
  end

endmodule
