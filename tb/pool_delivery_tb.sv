module pool_delivery_tb;
  import rlc_pkg::*;

  localparam int CLIENTS = 3;
  localparam int MANAGER = CLIENTS - 1;
  localparam int CYCLE_LIMIT = 200000;

  logic clk = 1'b0;
  logic rst;

  always #5 clk = ~clk;

  // pool ports
  logic [CLIENTS-1:0]     allocate_request;
  logic [CLIENTS-1:0]     allocate_reserve;
  logic [CLIENTS-1:0]     allocate_grant;
  logic [10:0]            allocate_index;
  logic [CLIENTS-1:0]     write_valid;
  logic [CLIENTS-1:0]     write_ready;
  logic [CLIENTS*11-1:0]  write_index;
  logic [CLIENTS*128-1:0] write_data;
  logic                   manager_read_valid;
  logic                   manager_read_ready;
  logic [10:0]            manager_read_index;
  logic [127:0]           manager_read_data;
  logic                   manager_free_valid;
  logic [10:0]            manager_free_index;
  logic [11:0]            free_count;
  logic                   pool_low;
  logic                   pool_empty;

  // delivery ports
  logic         job_valid;
  logic         job_ready;
  job_t         job;
  logic         read_valid;
  logic [10:0]  read_index;
  logic [127:0] read_data;
  logic         delivery_free_valid;
  logic [10:0]  delivery_free_index;
  logic         idle;
  logic         pdcp_valid;
  logic         pdcp_ready;
  logic [127:0] pdcp_data;

  descriptor_pool #(
    .CLIENTS (CLIENTS)
  ) u_pool (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .allocate_request    (allocate_request),
    .allocate_reserve    (allocate_reserve),
    .allocate_grant      (allocate_grant),
    .allocate_index      (allocate_index),
    .write_valid         (write_valid),
    .write_ready         (write_ready),
    .write_index         (write_index),
    .write_data          (write_data),
    .delivery_read_valid (read_valid),
    .delivery_read_index (read_index),
    .delivery_read_data  (read_data),
    .manager_read_valid  (manager_read_valid),
    .manager_read_ready  (manager_read_ready),
    .manager_read_index  (manager_read_index),
    .manager_read_data   (manager_read_data),
    .free_valid          ({manager_free_valid, delivery_free_valid}),
    .free_index          ({manager_free_index, delivery_free_index}),
    .free_count          (free_count),
    .pool_low            (pool_low),
    .pool_empty          (pool_empty)
  );

  delivery u_delivery (
    .clk        (clk),
    .rst        (rst),
    .job_valid  (job_valid),
    .job_ready  (job_ready),
    .job        (job),
    .read_valid (read_valid),
    .read_index (read_index),
    .read_data  (read_data),
    .free_valid (delivery_free_valid),
    .free_index (delivery_free_index),
    .idle       (idle),
    .pdcp_valid (pdcp_valid),
    .pdcp_ready (pdcp_ready),
    .pdcp_data  (pdcp_data)
  );

  // reference state
  int           errors = 0;
  int           checks = 0;
  longint       cycle = 0;
  bit           allocated [DESCRIPTORS];
  int           model_free_count;
  int           frees_last_cycle;
  logic [127:0] expected_beats [$];
  int           expected_frees [$];
  longint       beat_cycles [$];
  job_t         job_queue [$];
  int           ready_mode = 0;
  bit           strict_banks = 1'b0;
  int           last_grant_bank = -1;
  longint       last_grant_cycle = -10;
  bit           previous_stalled = 1'b0;
  int           forward_uses = 0;
  int           low_cycles = 0;
  int           empty_cycles = 0;
  logic [10:0]  forced_index;
  logic [127:0] previous_data;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic expect_equal(input longint actual, input longint wanted, input string what);
    checks++;
    if (actual != wanted) begin
      fail($sformatf("%s is %0d, expected %0d", what, actual, wanted));
    end
  endtask

  // beats as the port contract defines them
  function automatic logic [127:0] page_beat(input int bearer, input int sn, input page_desc_t page);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = BEAT_PAGE;
    beat[123:113] = 11'(bearer);
    beat[112:103] = 10'(sn);
    beat[102] = page.sdu_first;
    beat[101] = page.sdu_last;
    beat[100:94] = page.offset;
    beat[93:86] = page.bytes;
    beat[31:0] = page.ptr;
    return beat;
  endfunction

  function automatic logic [127:0] release_beat(input int bearer, input logic [3:0] reason, input logic [31:0] ptr);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = BEAT_RELEASE;
    beat[123:113] = 11'(bearer);
    beat[103:100] = reason;
    beat[31:0] = ptr;
    return beat;
  endfunction

  function automatic logic [127:0] abort_beat(input int bearer, input int sn);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = BEAT_ABORT;
    beat[123:113] = 11'(bearer);
    beat[112:103] = 10'(sn);
    return beat;
  endfunction

  function automatic page_desc_t random_page();
    page_desc_t page;
    page.kind = DESC_PAGE;
    page.spare = 50'({$urandom, $urandom});
    page.so = 15'($urandom);
    page.next = 11'($urandom);
    page.chain_end = 1'b0;
    page.sdu_last = 1'($urandom);
    page.sdu_first = 1'($urandom);
    page.bytes = 8'(1 + $urandom_range(127));
    page.offset = 7'($urandom);
    page.ptr = $urandom;
    return page;
  endfunction

  // monitors sample before the edge updates
  always @(posedge clk) begin
    int grants;
    int frees;
    cycle++;
    if (rst) begin
      frees_last_cycle = 0;
      previous_stalled = 1'b0;
      checks++;
      if (pdcp_valid || job_ready || allocate_grant != '0 || write_ready != '0 || manager_read_ready) begin
        fail("a port offers or accepts a transfer in reset");
      end
    end else begin
      checks++;
      if ($isunknown({allocate_grant, write_ready, manager_read_ready, free_count, pool_low, pool_empty, job_ready,
                      read_valid, delivery_free_valid, idle, pdcp_valid})) begin
        fail("control output unknown");
      end
      if (u_pool.forward_select != 2'b00) begin
        forward_uses++;
      end
      expect_equal(free_count, model_free_count, "free_count");
      expect_equal(pool_low, free_count <= DESC_RESERVE, "pool_low");
      expect_equal(pool_empty, free_count == 0, "pool_empty");
      low_cycles += int'(pool_low);
      empty_cycles += int'(pool_empty);

      grants = 0;
      for (int client = 0; client < CLIENTS; client++) begin
        if (allocate_grant[client]) begin
          grants++;
          if (!allocate_request[client]) begin
            fail($sformatf("grant to client %0d without request", client));
          end
          if (!allocate_reserve[client] && free_count <= DESC_RESERVE) begin
            fail($sformatf("grant without reserve at free_count %0d", free_count));
          end
          if (allocated[allocate_index]) begin
            fail($sformatf("descriptor %0d granted twice", allocate_index));
          end
          allocated[allocate_index] = 1'b1;
          if (last_grant_bank == int'(allocate_index[10:8]) && (strict_banks || last_grant_cycle == cycle - 1)) begin
            fail($sformatf("consecutive grants in bank %0d", last_grant_bank));
          end
          last_grant_bank = int'(allocate_index[10:8]);
          last_grant_cycle = cycle;
        end
      end
      if (grants > 1) begin
        fail("more than one grant in a cycle");
      end

      frees = 0;
      if (delivery_free_valid) begin
        frees++;
        if (expected_frees.size() == 0) begin
          fail($sformatf("unexpected free of %0d", delivery_free_index));
        end else begin
          expect_equal(delivery_free_index, expected_frees.pop_front(), "freed descriptor");
        end
        if (!allocated[delivery_free_index]) begin
          fail($sformatf("free of free descriptor %0d", delivery_free_index));
        end
        allocated[delivery_free_index] = 1'b0;
      end
      if (manager_free_valid) begin
        frees++;
        if (!allocated[manager_free_index]) begin
          fail($sformatf("free of free descriptor %0d", manager_free_index));
        end
        allocated[manager_free_index] = 1'b0;
      end
      model_free_count = model_free_count - grants + frees_last_cycle;
      frees_last_cycle = frees;

      if (previous_stalled) begin
        checks++;
        if (!pdcp_valid || pdcp_data != previous_data) begin
          fail("pdcp beat changed while stalled");
        end
      end
      previous_stalled = pdcp_valid && !pdcp_ready;
      previous_data = pdcp_data;
      if (pdcp_valid && pdcp_ready) begin
        beat_cycles.push_back(cycle);
        if (expected_beats.size() == 0) begin
          fail($sformatf("unexpected beat %h", pdcp_data));
        end else begin
          logic [127:0] wanted;
          wanted = expected_beats.pop_front();
          checks++;
          if (pdcp_data != wanted) begin
            fail($sformatf("beat %h, expected %h", pdcp_data, wanted));
          end
        end
      end
    end
  end

  always @(negedge clk) begin
    case (ready_mode)
      0: pdcp_ready = 1'b1;
      1: pdcp_ready = 1'($urandom);
      default: pdcp_ready = ($urandom_range(3) == 0);
    endcase
  end

  initial begin
    #(CYCLE_LIMIT * 10);
    $fatal(1, "timeout");
  end

  // drivers change inputs at the falling edge
  task automatic allocate(input int client, input bit reserve, output int index);
    @(negedge clk);
    allocate_request[client] = 1'b1;
    allocate_reserve[client] = reserve;
    #1;
    while (!allocate_grant[client]) begin
      @(negedge clk);
      #1;
    end
    index = int'(allocate_index);
    @(negedge clk);
    allocate_request[client] = 1'b0;
    allocate_reserve[client] = 1'b0;
  endtask

  task automatic write_descriptor(input int client, input int index, input logic [127:0] data);
    @(negedge clk);
    write_valid[client] = 1'b1;
    write_index[client*11 +: 11] = 11'(index);
    write_data[client*128 +: 128] = data;
    #1;
    while (!write_ready[client]) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    write_valid[client] = 1'b0;
  endtask

  task automatic manager_read(input int index, output logic [127:0] data);
    @(negedge clk);
    manager_read_valid = 1'b1;
    manager_read_index = 11'(index);
    #1;
    while (!manager_read_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    manager_read_valid = 1'b0;
    #1;
    data = manager_read_data;
  endtask

  task automatic manager_free(input int index);
    @(negedge clk);
    manager_free_valid = 1'b1;
    manager_free_index = 11'(index);
    @(negedge clk);
    manager_free_valid = 1'b0;
  endtask

  // job driver, one job at a time in queue order
  initial begin
    job_valid = 1'b0;
    job = '0;
    forever begin
      @(negedge clk);
      if (job_queue.size() != 0 && !rst) begin
        job_valid = 1'b1;
        job = job_queue[0];
        #1;
        while (!job_ready) begin
          @(negedge clk);
          #1;
        end
        void'(job_queue.pop_front());
      end else begin
        job_valid = 1'b0;
      end
    end
  end

  // allocate, link and write one chain
  task automatic build_chain(input int client, input bit reserve, input int pages,
                             output int indices [$], output page_desc_t descriptors [$]);
    int index;
    int order [$];
    indices = {};
    descriptors = {};
    for (int page = 0; page < pages; page++) begin
      allocate(client, reserve, index);
      indices.push_back(index);
      descriptors.push_back(random_page());
    end
    for (int page = 0; page < pages; page++) begin
      if (page == pages - 1) begin
        descriptors[page].chain_end = 1'b1;
      end else begin
        descriptors[page].next = 11'(indices[page+1]);
      end
      order.push_back(page);
    end
    order.shuffle();
    foreach (order[position]) begin
      write_descriptor(client, indices[order[position]], descriptors[order[position]]);
    end
  endtask

  // queue a job and what it must produce, in one step
  task automatic queue_chain_job(input logic [2:0] kind, input int bearer, input int sn, input logic [3:0] reason,
                                 input bit abort_first, input bit orphan_head,
                                 input int indices [$], input page_desc_t descriptors [$]);
    job_t work;
    bit orphan;
    work = '0;
    work.kind = kind;
    work.bearer = 11'(bearer);
    work.sn = 10'(sn);
    work.reason = reason;
    work.abort_first = abort_first;
    work.orphan_head = orphan_head;
    work.head = 11'(indices[0]);
    work.beat = {$urandom, $urandom, $urandom, $urandom};
    if (kind == JOB_STREAM && abort_first) begin
      expected_beats.push_back(abort_beat(bearer, sn));
    end
    orphan = (kind == JOB_STREAM) && orphan_head;
    foreach (descriptors[page]) begin
      if (kind == JOB_RELEASE) begin
        expected_beats.push_back(release_beat(bearer, reason, descriptors[page].ptr));
      end else if (orphan && !descriptors[page].sdu_first) begin
        expected_beats.push_back(release_beat(bearer, REL_ORPHAN, descriptors[page].ptr));
      end else begin
        orphan = 1'b0;
        expected_beats.push_back(page_beat(bearer, sn, descriptors[page]));
      end
      expected_frees.push_back(indices[page]);
    end
    job_queue.push_back(work);
  endtask

  task automatic queue_beat_job(input logic [127:0] beat);
    job_t work;
    work = '0;
    work.kind = JOB_BEAT;
    work.bearer = 11'($urandom);
    work.head = 11'($urandom);
    work.abort_first = 1'($urandom);
    work.beat = beat;
    expected_beats.push_back(beat);
    job_queue.push_back(work);
  endtask

  task automatic wait_drained(input string what);
    int waited;
    waited = 0;
    while (!(expected_beats.size() == 0 && job_queue.size() == 0 && idle && !job_valid) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    repeat (3) @(negedge clk);
    checks++;
    if (expected_beats.size() != 0 || !idle || expected_frees.size() != 0) begin
      fail($sformatf("%s: not drained, %0d beats and %0d frees missing, idle %0d",
                     what, expected_beats.size(), expected_frees.size(), idle));
    end
  endtask

  task automatic apply_reset();
    @(negedge clk);
    rst = 1'b1;
    allocate_request = '0;
    allocate_reserve = '0;
    write_valid = '0;
    manager_read_valid = 1'b0;
    manager_free_valid = 1'b0;
    repeat (8) @(negedge clk);
    expected_beats = {};
    expected_frees = {};
    job_queue = {};
    foreach (allocated[index]) begin
      allocated[index] = 1'b0;
    end
    model_free_count = DESCRIPTORS;
    last_grant_bank = -1;
    rst = 1'b0;
  endtask

  task automatic pick_in_bank(input int bank, input int count, ref int pool [$], output int chosen [$]);
    chosen = {};
    for (int position = 0; position < pool.size() && chosen.size() < count; position++) begin
      if (pool[position] / 256 == bank) begin
        chosen.push_back(pool[position]);
        pool.delete(position);
        position--;
      end
    end
  endtask

  // tests
  task automatic test_basic();
    int indices [$];
    page_desc_t descriptors [$];
    ready_mode = 0;
    build_chain(0, 1'b0, 5, indices, descriptors);
    queue_chain_job(JOB_STREAM, 17, 300, 4'd0, 1'b0, 1'b0, indices, descriptors);
    wait_drained("basic chain");
  endtask

  task automatic test_throughput();
    int indices [$];
    page_desc_t descriptors [$];
    int second [$];
    page_desc_t second_descriptors [$];
    int single [10];
    page_desc_t single_descriptors [10];
    ready_mode = 0;
    build_chain(0, 1'b0, 40, indices, descriptors);
    beat_cycles = {};
    queue_chain_job(JOB_STREAM, 5, 9, 4'd0, 1'b1, 1'b0, indices, descriptors);
    wait_drained("long chain");
    expect_equal(beat_cycles.size(), 41, "long chain beats");
    expect_equal(beat_cycles[40] - beat_cycles[0], 40, "long chain span in cycles");

    build_chain(0, 1'b0, 3, indices, descriptors);
    build_chain(1, 1'b0, 2, second, second_descriptors);
    beat_cycles = {};
    queue_chain_job(JOB_STREAM, 6, 10, 4'd0, 1'b0, 1'b0, indices, descriptors);
    queue_chain_job(JOB_RELEASE, 6, 11, REL_DUPLICATE, 1'b0, 1'b0, second, second_descriptors);
    wait_drained("back-to-back chains");
    expect_equal(beat_cycles.size(), 5, "back-to-back beats");
    expect_equal(beat_cycles[4] - beat_cycles[0], 4, "back-to-back span in cycles");

    for (int chain = 0; chain < 10; chain++) begin
      build_chain(chain % 2, 1'b0, 1, indices, descriptors);
      single[chain] = indices[0];
      single_descriptors[chain] = descriptors[0];
    end
    beat_cycles = {};
    for (int chain = 0; chain < 10; chain++) begin
      queue_chain_job(JOB_STREAM, chain, chain, 4'd0, 1'b0, 1'b0, {single[chain]}, {single_descriptors[chain]});
    end
    wait_drained("single-page chains");
    expect_equal(beat_cycles.size(), 10, "single-page beats");
    checks++;
    if (beat_cycles[9] - beat_cycles[0] > 18) begin
      fail($sformatf("ten single-page chains took %0d cycles", beat_cycles[9] - beat_cycles[0]));
    end
  endtask

  task automatic test_orphan_abort();
    int indices [$];
    page_desc_t descriptors [$];
    ready_mode = 1;
    build_chain(1, 1'b0, 6, indices, descriptors);
    descriptors[0].sdu_first = 1'b0;
    descriptors[1].sdu_first = 1'b0;
    descriptors[2].sdu_first = 1'b1;
    descriptors[3].sdu_first = 1'b0;
    for (int page = 0; page < 4; page++) begin
      write_descriptor(1, indices[page], descriptors[page]);
    end
    queue_chain_job(JOB_STREAM, 2047, 1023, 4'd0, 1'b1, 1'b1, indices, descriptors);
    queue_beat_job({BEAT_STATUS, 11'd3, 113'h1234});
    build_chain(0, 1'b0, 3, indices, descriptors);
    foreach (descriptors[page]) begin
      descriptors[page].sdu_first = 1'b0;
      write_descriptor(0, indices[page], descriptors[page]);
    end
    queue_chain_job(JOB_STREAM, 1, 2, 4'd0, 1'b0, 1'b1, indices, descriptors);
    build_chain(0, 1'b0, 4, indices, descriptors);
    queue_chain_job(JOB_RELEASE, 4, 0, REL_CLEARED, 1'b1, 1'b1, indices, descriptors);
    queue_beat_job({BEAT_RESPONSE, 124'h0abc});
    wait_drained("orphan, abort, release and beat jobs");
  endtask

  task automatic test_manager_read();
    int index;
    logic [127:0] data;
    logic [127:0] written;
    ready_mode = 0;
    allocate(MANAGER, 1'b1, index);
    for (int round = 0; round < 8; round++) begin
      written = {$urandom, $urandom, $urandom, $urandom};
      write_descriptor(MANAGER, index, written);
      manager_read(index, data);
      checks++;
      if (data != written) begin
        fail($sformatf("manager read %h, expected %h", data, written));
      end
    end

    // a read in the cycle of a write's acceptance sees the old data, the next cycle waits
    written = {$urandom, $urandom, $urandom, $urandom};
    @(negedge clk);
    write_valid[MANAGER] = 1'b1;
    write_index[MANAGER*11 +: 11] = 11'(index);
    write_data[MANAGER*128 +: 128] = written;
    manager_read_valid = 1'b1;
    manager_read_index = 11'(index);
    #1;
    checks++;
    if (!write_ready[MANAGER] || !manager_read_ready) begin
      fail("write and read not both taken");
    end
    @(negedge clk);
    write_valid[MANAGER] = 1'b0;
    #1;
    checks++;
    if (manager_read_data != data) begin
      fail($sformatf("read beside a write gave %h, expected the old %h", manager_read_data, data));
    end
    if (manager_read_ready) begin
      fail("read taken while a write to its bank is queued");
    end
    while (!manager_read_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    manager_read_valid = 1'b0;
    #1;
    checks++;
    if (manager_read_data != written) begin
      fail($sformatf("read after a write gave %h, expected %h", manager_read_data, written));
    end
    manager_free(index);
    repeat (3) @(negedge clk);
  endtask

  // delivery reads a descriptor whose write is still queued behind its own bank
  task automatic test_forwarding();
    int indices [$];
    int chain [$];
    page_desc_t descriptors [$];
    page_desc_t updated;
    int index;
    int waited;
    ready_mode = 0;
    for (int page = 0; page < 40; page++) begin
      allocate(0, 1'b0, index);
      indices.push_back(index);
    end
    pick_in_bank(int'(indices[0] / 256), 4, indices, chain);
    expect_equal(chain.size(), 4, "descriptors in one bank");
    for (int page = 0; page < 4; page++) begin
      descriptors.push_back(random_page());
      if (page == 3) begin
        descriptors[page].chain_end = 1'b1;
      end else begin
        descriptors[page].next = 11'(chain[page+1]);
      end
      write_descriptor(0, chain[page], descriptors[page]);
    end
    updated = descriptors[3];
    updated.ptr = ~updated.ptr;
    updated.bytes = 8'd128;
    descriptors[3] = updated;
    queue_chain_job(JOB_STREAM, 77, 5, 4'd0, 1'b0, 1'b0, chain, descriptors);

    @(negedge clk);
    #1;
    waited = 0;
    while (!(read_valid && int'(read_index) == chain[0]) && waited < 100) begin
      @(negedge clk);
      #1;
      waited++;
    end
    // two writes of the same descriptor queue up, the newer one must win
    write_valid[1] = 1'b1;
    write_index[11 +: 11] = 11'(chain[3]);
    write_data[128 +: 128] = ~updated;
    #1;
    checks++;
    if (!write_ready[1]) begin
      fail("first queued write not taken at once");
    end
    @(negedge clk);
    write_data[128 +: 128] = updated;
    #1;
    checks++;
    if (!write_ready[1]) begin
      fail("second queued write not taken at once");
    end
    @(negedge clk);
    write_valid[1] = 1'b0;
    wait_drained("forwarded descriptor");
    checks++;
    if (forward_uses == 0) begin
      fail("queued write was never forwarded");
    end
    foreach (indices[position]) begin
      manager_free(indices[position]);
    end
    repeat (3) @(negedge clk);
  endtask

  task automatic test_allocation_rate();
    int granted [$];
    longint first_cycle;
    ready_mode = 0;
    strict_banks = 1'b1;
    @(negedge clk);
    allocate_request[0] = 1'b1;
    first_cycle = cycle;
    while (granted.size() < 400) begin
      #1;
      if (allocate_grant[0]) begin
        granted.push_back(int'(allocate_index));
      end
      @(negedge clk);
    end
    allocate_request[0] = 1'b0;
    strict_banks = 1'b0;
    checks++;
    if (cycle - first_cycle > 420) begin
      fail($sformatf("400 allocations took %0d cycles", cycle - first_cycle));
    end
    foreach (granted[position]) begin
      manager_free(granted[position]);
    end
    repeat (3) @(negedge clk);
    expect_equal(free_count, DESCRIPTORS, "free_count after returning all");
  endtask

  task automatic test_reserve();
    int granted [$];
    int quiet;
    ready_mode = 0;
    @(negedge clk);
    allocate_request[0] = 1'b1;
    quiet = 0;
    while (quiet < 12) begin
      #1;
      if (allocate_grant[0]) begin
        granted.push_back(int'(allocate_index));
        quiet = 0;
      end else begin
        quiet++;
      end
      @(negedge clk);
    end
    expect_equal(free_count, DESC_RESERVE, "free_count where plain requests stop");
    expect_equal(granted.size(), DESCRIPTORS - DESC_RESERVE, "plain grants");

    allocate_request[MANAGER] = 1'b1;
    allocate_reserve[MANAGER] = 1'b1;
    quiet = 0;
    while (quiet < 12) begin
      #1;
      if (allocate_grant[MANAGER]) begin
        granted.push_back(int'(allocate_index));
        quiet = 0;
      end else begin
        quiet++;
      end
      @(negedge clk);
    end
    allocate_request = '0;
    allocate_reserve = '0;
    expect_equal(free_count, 0, "free_count with the reserve spent");
    expect_equal(granted.size(), DESCRIPTORS, "all grants");

    return_both_ports(granted);
  endtask

  // the even half goes back through the delivery free port, driven by force, while
  // the manager port returns the odd half
  task automatic return_both_ports(input int granted [$]);
    int even [$];
    int odd [$];
    foreach (granted[position]) begin
      if (position % 2 == 0) begin
        even.push_back(granted[position]);
        expected_frees.push_back(granted[position]);
      end else begin
        odd.push_back(granted[position]);
      end
    end
    fork
      begin
        @(negedge clk);
        forced_index = 11'(even[0]);
        force u_delivery.free_valid = 1'b1;
        force u_delivery.free_index = forced_index;
        for (int position = 1; position < even.size(); position++) begin
          @(negedge clk);
          forced_index = 11'(even[position]);
        end
        @(negedge clk);
        force u_delivery.free_valid = 1'b0;
        @(negedge clk);
        release u_delivery.free_valid;
        release u_delivery.free_index;
      end
      begin
        foreach (odd[position]) begin
          manager_free(odd[position]);
        end
      end
    join
    repeat (3) @(negedge clk);
    expect_equal(expected_frees.size(), 0, "frees left over");
    expect_equal(free_count, DESCRIPTORS, "free_count after all returned");
  endtask

  // a full pool refilled through one free port at a time: every bank must offer its
  // returned descriptor again, whichever port returned it
  task automatic test_refill();
    int granted [$];
    int returned [$];
    int index;
    int guard;
    ready_mode = 0;
    @(negedge clk);
    allocate_request[MANAGER] = 1'b1;
    allocate_reserve[MANAGER] = 1'b1;
    guard = 0;
    while (granted.size() < DESCRIPTORS && guard < 3 * DESCRIPTORS) begin
      #1;
      if (allocate_grant[MANAGER]) begin
        granted.push_back(int'(allocate_index));
      end
      guard++;
      @(negedge clk);
    end
    allocate_request = '0;
    allocate_reserve = '0;
    expect_equal(granted.size(), DESCRIPTORS, "grants while emptying the pool");
    repeat (2) @(negedge clk);
    expect_equal(free_count, 0, "free_count with the pool emptied");

    for (int port = 0; port < 2; port++) begin
      returned.delete();
      for (int bank = 0; bank < 8; bank++) begin
        returned.push_back(256 * bank + 17 + 90 * port);
      end
      if (port == 0) begin
        foreach (returned[position]) begin
          expected_frees.push_back(returned[position]);
        end
        @(negedge clk);
        forced_index = 11'(returned[0]);
        force u_delivery.free_valid = 1'b1;
        force u_delivery.free_index = forced_index;
        for (int position = 1; position < returned.size(); position++) begin
          @(negedge clk);
          forced_index = 11'(returned[position]);
        end
        @(negedge clk);
        force u_delivery.free_valid = 1'b0;
        @(negedge clk);
        release u_delivery.free_valid;
        release u_delivery.free_index;
      end else begin
        foreach (returned[position]) begin
          manager_free(returned[position]);
        end
      end
      repeat (3) @(negedge clk);
      expect_equal(free_count, 8, "free_count after returning one descriptor a bank");

      @(negedge clk);
      allocate_request[0] = 1'b1;
      allocate_reserve[0] = 1'b1;
      guard = 0;
      while (returned.size() != 0 && guard < 40) begin
        #1;
        if (allocate_grant[0]) begin
          index = int'(allocate_index);
          foreach (returned[position]) begin
            if (returned[position] == index) begin
              returned.delete(position);
              break;
            end
          end
        end
        guard++;
        @(negedge clk);
      end
      allocate_request = '0;
      allocate_reserve = '0;
      expect_equal(returned.size(), 0, $sformatf("descriptors returned on free port %0d and not offered again", port));
    end

    return_both_ports(granted);
  endtask

  task automatic builder(input int client, input int chains);
    int indices [$];
    page_desc_t descriptors [$];
    int roll;
    for (int chain = 0; chain < chains; chain++) begin
      build_chain(client, $urandom_range(3) == 0, 1 + $urandom_range(7), indices, descriptors);
      roll = $urandom_range(9);
      if (roll == 0) begin
        queue_beat_job({$urandom, $urandom, $urandom, $urandom});
      end
      if (roll < 3) begin
        queue_chain_job(JOB_RELEASE, $urandom_range(2047), $urandom_range(1023), 4'(1 + $urandom_range(6)),
                        1'b0, 1'b0, indices, descriptors);
      end else begin
        queue_chain_job(JOB_STREAM, $urandom_range(2047), $urandom_range(1023), 4'd0,
                        $urandom_range(4) == 0, $urandom_range(3) == 0, indices, descriptors);
      end
      repeat ($urandom_range(3)) @(negedge clk);
    end
  endtask

  task automatic manager_worker(input int rounds);
    int index;
    logic [127:0] data;
    logic [127:0] written;
    allocate(MANAGER, 1'b1, index);
    for (int round = 0; round < rounds; round++) begin
      written = {$urandom, $urandom, $urandom, $urandom};
      write_descriptor(MANAGER, index, written);
      repeat ($urandom_range(1)) @(negedge clk);
      manager_read(index, data);
      checks++;
      if (data != written) begin
        fail($sformatf("manager read %h, expected %h", data, written));
      end
    end
    manager_free(index);
  endtask

  task automatic test_random(input int mode, input int chains);
    ready_mode = mode;
    fork
      builder(0, chains);
      builder(1, chains);
      manager_worker(chains / 2);
    join
    wait_drained($sformatf("random traffic, ready mode %0d", mode));
    expect_equal(free_count, DESCRIPTORS, "free_count after random traffic");
  endtask

  task automatic test_reset_mid_traffic();
    int indices [$];
    page_desc_t descriptors [$];
    int index;
    ready_mode = 1;
    build_chain(0, 1'b0, 30, indices, descriptors);
    queue_chain_job(JOB_STREAM, 9, 9, 4'd0, 1'b0, 1'b0, indices, descriptors);
    repeat (12) @(negedge clk);
    apply_reset();
    #1;
    expect_equal(free_count, DESCRIPTORS, "free_count after reset");
    checks++;
    if (pdcp_valid || !idle || !job_ready) begin
      fail("delivery not empty after reset");
    end

    // first cycle after reset
    ready_mode = 0;
    allocate(1, 1'b0, index);
    build_chain(1, 1'b0, 3, indices, descriptors);
    queue_chain_job(JOB_STREAM, 3, 3, 4'd0, 1'b0, 1'b0, indices, descriptors);
    wait_drained("chain after reset");
    manager_free(index);
    repeat (3) @(negedge clk);
    expect_equal(free_count, DESCRIPTORS, "free_count at the end");
  endtask

  initial begin
    rst = 1'b1;
    allocate_request = '0;
    allocate_reserve = '0;
    write_valid = '0;
    write_index = '0;
    write_data = '0;
    manager_read_valid = 1'b0;
    manager_read_index = '0;
    manager_free_valid = 1'b0;
    manager_free_index = '0;
    model_free_count = DESCRIPTORS;
    frees_last_cycle = 0;
    apply_reset();
    @(negedge clk);
    expect_equal(free_count, DESCRIPTORS, "free_count after reset");
    checks++;
    if (!idle || pdcp_valid) begin
      fail("delivery not idle after reset");
    end

    test_basic();
    test_throughput();
    test_orphan_abort();
    test_manager_read();
    test_forwarding();
    test_allocation_rate();
    test_reserve();
    test_refill();
    test_random(0, 60);
    test_random(1, 60);
    test_random(2, 40);
    test_reset_mid_traffic();

    checks++;
    if (low_cycles == 0 || empty_cycles == 0) begin
      fail($sformatf("pool_low seen in %0d cycles, pool_empty in %0d", low_cycles, empty_cycles));
    end
    $display("pool_delivery_tb: %0d checks, %0d errors, %0d cycles", checks, errors, cycle);
    if (errors != 0 || checks < 1000) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
