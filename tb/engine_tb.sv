module engine_tb;
  import rlc_pkg::*;

  localparam int MODE_LATENCY = 7;
  localparam int RESPONSE_LATENCY = 20;
  localparam int BUDGET = 32;
  localparam int MAX_PDUS = 64;
  localparam int MAX_PAGES = 8192;
  localparam int STORE_BYTES = 1 << 18;
  localparam logic [31:0] POINTER_BASE = 32'h0001_0000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // engine ports
  logic          ingress_reset = 1'b0;
  logic          idle;
  logic          start = 1'b0;
  logic          beat_valid = 1'b0;
  logic          beat_ready;
  ingress_beat_t beat = '0;
  logic          mode_valid = 1'b0;
  logic [2:0]    mode_engine = 3'd2;
  mode_answer_t  mode_answer = '0;
  logic          pointer_valid;
  logic          pointer_ready;
  logic [31:0]   pointer;
  logic          page_valid;
  logic          page_ready;
  logic [31:0]   page_pointer;
  logic [1:0]    page_beats;
  logic          write_valid;
  logic          write_ready;
  logic [255:0]  write_data;
  logic [31:0]   write_strobe;
  logic          write_last;
  logic          response_done = 1'b0;
  logic          response_error = 1'b0;
  logic          allocate_request;
  logic          allocate_reserve;
  logic          allocate_grant;
  logic [10:0]   allocate_index = '0;
  logic          pool_low = 1'b0;
  logic          pool_empty = 1'b0;
  logic          descriptor_write_valid;
  logic          descriptor_write_ready;
  logic [10:0]   descriptor_write_index;
  logic [127:0]  descriptor_write_data;
  logic          record_valid;
  logic          record_ready = 1'b1;
  pdu_record_t   record;

  parse_engine u_engine (
    .clk                    (clk),
    .rst                    (rst),
    .ingress_reset          (ingress_reset),
    .engine_id              (3'd2),
    .idle                   (idle),
    .start                  (start),
    .beat_valid             (beat_valid),
    .beat_ready             (beat_ready),
    .beat                   (beat),
    .mode_valid             (mode_valid),
    .mode_engine            (mode_engine),
    .mode_answer            (mode_answer),
    .pointer_valid          (pointer_valid),
    .pointer_ready          (pointer_ready),
    .pointer                (pointer),
    .page_valid             (page_valid),
    .page_ready             (page_ready),
    .page_pointer           (page_pointer),
    .page_beats             (page_beats),
    .write_valid            (write_valid),
    .write_ready            (write_ready),
    .write_data             (write_data),
    .write_strobe           (write_strobe),
    .write_last             (write_last),
    .response_done          (response_done),
    .response_error         (response_error),
    .allocate_request       (allocate_request),
    .allocate_reserve       (allocate_reserve),
    .allocate_grant         (allocate_grant),
    .allocate_index         (allocate_index),
    .pool_low               (pool_low),
    .pool_empty             (pool_empty),
    .descriptor_write_valid (descriptor_write_valid),
    .descriptor_write_ready (descriptor_write_ready),
    .descriptor_write_index (descriptor_write_index),
    .descriptor_write_data  (descriptor_write_data),
    .record_valid           (record_valid),
    .record_ready           (record_ready),
    .record                 (record)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // pdu store and what each pdu must give
  byte unsigned store [STORE_BYTES];
  int  store_used = 0;
  int  pdu_start [MAX_PDUS];
  int  pdu_length [MAX_PDUS];
  int  pdu_header [MAX_PDUS];
  int  pdu_pieces [MAX_PDUS];
  int  pdu_piece_length [MAX_PDUS][129];
  bit  pdu_configured [MAX_PDUS];
  int  pdu_mode [MAX_PDUS];
  int  pdu_sn [MAX_PDUS];
  int  pdu_fi [MAX_PDUS];
  bit  pdu_poll [MAX_PDUS];
  bit  pdu_rf [MAX_PDUS];
  bit  pdu_lsf [MAX_PDUS];
  int  pdu_so [MAX_PDUS];
  int  pdu_reason [MAX_PDUS];
  int  pdu_lower [MAX_PDUS];
  bit  pdu_refused [MAX_PDUS];
  int  pdu_count = 0;
  int  build_lengths [200];

  function automatic int build_pdu(input int mode, input int sn, input int fi, input bit poll,
                                   input bit rf, input bit lsf, input int so, input bit data_pdu,
                                   input int lis, input int data_length);
    int seq;
    int at;
    int sum;
    seq = pdu_count;
    pdu_count++;
    at = store_used;
    pdu_start[seq] = at;
    case (mode)
      0: begin
        store[at] = 8'((fi << 6) | (int'(lis > 0) << 5) | (sn & 31));
        at += 1;
      end
      1: begin
        store[at] = 8'((fi << 3) | (int'(lis > 0) << 2) | ((sn >> 8) & 3));
        store[at+1] = 8'(sn);
        at += 2;
      end
      default: begin
        store[at] = 8'((int'(data_pdu) << 7) | (int'(rf) << 6) | (int'(poll) << 5) | (fi << 3) | (int'(lis > 0) << 2) | ((sn >> 8) & 3));
        store[at+1] = 8'(sn);
        at += 2;
        if (rf) begin
          store[at] = 8'((int'(lsf) << 7) | ((so >> 8) & 127));
          store[at+1] = 8'(so);
          at += 2;
        end
      end
    endcase
    for (int index = 0; index < lis; index += 2) begin
      int first;
      int second;
      bit more_first;
      bit more_second;
      first = build_lengths[index];
      more_first = index + 1 < lis;
      if (more_first) begin
        second = build_lengths[index+1];
        more_second = index + 2 < lis;
        store[at] = 8'((int'(more_first) << 7) | (first >> 4));
        store[at+1] = 8'(((first & 15) << 4) | (int'(more_second) << 3) | (second >> 8));
        store[at+2] = 8'(second);
        at += 3;
      end else begin
        store[at] = 8'(first >> 4);
        store[at+1] = 8'((first & 15) << 4);
        at += 2;
      end
    end
    pdu_header[seq] = at - pdu_start[seq];
    for (int index = 0; index < data_length; index++) begin
      store[at] = 8'($urandom);
      at++;
    end
    pdu_length[seq] = at - pdu_start[seq];
    store_used = at;
    sum = 0;
    pdu_pieces[seq] = lis + 1;
    for (int index = 0; index < lis && index < 128; index++) begin
      pdu_piece_length[seq][index] = build_lengths[index];
      sum += build_lengths[index];
    end
    if (lis < 128) begin
      pdu_piece_length[seq][lis] = data_length - sum;
    end
    pdu_configured[seq] = 1'b1;
    pdu_mode[seq] = mode;
    pdu_sn[seq] = sn;
    pdu_fi[seq] = fi;
    pdu_poll[seq] = mode == 2 && poll;
    pdu_rf[seq] = mode == 2 && rf;
    pdu_lsf[seq] = mode == 2 && rf && lsf;
    pdu_so[seq] = (mode == 2 && rf) ? so : 0;
    pdu_reason[seq] = 0;
    pdu_lower[seq] = sn;
    pdu_refused[seq] = 1'b0;
    return seq;
  endfunction

  // mac side: one beat per cycle while the engine is ready
  int  starts [MAX_PDUS];
  int  ready_again [MAX_PDUS];
  int  current_pdu = -1;
  int  mode_due = -1;
  bit  mode_pending = 1'b0;

  task automatic send_pdu(input int seq, input int cut_after);
    int beats;
    beats = (pdu_length[seq] + 31) / 32;
    do begin
      @(posedge clk);
    end while (!idle);
    for (int index = 0; index < beats; index++) begin
      ingress_beat_t next;
      int bytes;
      if (index == cut_after) begin
        break;
      end
      bytes = pdu_length[seq] - 32 * index;
      if (bytes > 32) begin
        bytes = 32;
      end
      next = '0;
      for (int lane = 0; lane < bytes; lane++) begin
        next.data[8*lane +: 8] = store[pdu_start[seq] + 32*index + lane];
      end
      next.sop = index == 0;
      next.eop = index == beats - 1;
      next.bytes = 6'(bytes);
      next.kind = 1'b0;
      next.bearer = 11'(100 + seq);
      beat <= next;
      beat_valid <= 1'b1;
      start <= index == 0;
      do begin
        @(posedge clk);
      end while (!beat_ready);
    end
    beat_valid <= 1'b0;
    start <= 1'b0;
  endtask

  always @(posedge clk) begin
    if (start && beat_valid && idle) begin
      current_pdu <= current_pdu + 1;
      starts[current_pdu + 1] <= cycle;
      mode_due <= cycle + MODE_LATENCY - 1;
      mode_pending <= 1'b1;
    end
    mode_valid <= 1'b0;
    if (mode_pending && cycle == mode_due) begin
      mode_valid <= 1'b1;
      mode_answer.configured <= pdu_configured[current_pdu];
      mode_answer.mode <= 2'(pdu_mode[current_pdu]);
      mode_answer.lower <= 10'(pdu_lower[current_pdu]);
      mode_pending <= 1'b0;
    end
    if (idle && current_pdu >= 0 && ready_again[current_pdu] == 0) begin
      ready_again[current_pdu] <= cycle;
    end
  end

  // page source and descriptor pool stand-ins
  int pointers_given = 0;
  int descriptors_given = 0;

  assign pointer_valid = pointer_ready;
  assign pointer = POINTER_BASE + 32'(pointers_given);
  // the pool refuses plain requests at its reserve and every request when empty, and
  // grant_every spaces the grants as arbitration among engines would
  int grant_every = 1;

  assign allocate_grant = allocate_request && !pool_empty && (allocate_reserve || !pool_low) && cycle % grant_every == 0;
  assign descriptor_write_ready = 1'b1;

  always @(posedge clk) begin
    if (pointer_valid && pointer_ready) begin
      pointers_given <= pointers_given + 1;
    end
    if (allocate_grant) begin
      descriptors_given <= descriptors_given + 1;
      allocate_index <= allocate_index + 11'd1;
    end
  end

  // axi stand-in: page memory, bursts in order, responses after a delay
  byte unsigned page_memory [MAX_PAGES][128];
  bit   page_responded [MAX_PAGES];
  int   burst_pointer [$];
  int   burst_beats [$];
  int   burst_beat = 0;
  int   response_due [$];
  int   response_page [$];
  int   pages_issued = 0;
  int   error_pdu = -1;
  bit   error_pending = 1'b0;
  page_desc_t descriptors [2048];
  bit   descriptor_written [2048];

  assign page_ready = 1'b1;
  assign write_ready = burst_pointer.size() != 0;

  always @(posedge clk) begin
    if (page_valid && page_ready) begin
      burst_pointer.push_back(int'(page_pointer - POINTER_BASE));
      burst_beats.push_back(int'(page_beats) + 1);
      pages_issued <= pages_issued + 1;
    end
    if (write_valid && write_ready) begin
      int page;
      page = burst_pointer[0];
      for (int lane = 0; lane < 32; lane++) begin
        if (write_strobe[lane]) begin
          page_memory[page][32*burst_beat + lane] = write_data[8*lane +: 8];
        end
        if (lane > 0 && write_strobe[lane] && !write_strobe[lane-1]) begin
          fail("strobe not contiguous from lane 0");
        end
      end
      if (write_last != (burst_beat == burst_beats[0] - 1)) begin
        fail($sformatf("write_last wrong on beat %0d of %0d", burst_beat, burst_beats[0]));
      end
      if (write_last) begin
        response_due.push_back(cycle + RESPONSE_LATENCY);
        response_page.push_back(page);
        void'(burst_pointer.pop_front());
        void'(burst_beats.pop_front());
        burst_beat = 0;
      end else begin
        burst_beat = burst_beat + 1;
      end
    end
    response_done <= 1'b0;
    response_error <= 1'b0;
    if (response_due.size() != 0 && response_due[0] <= cycle) begin
      response_done <= 1'b1;
      page_responded[response_page[0]] = 1'b1;
      if (error_pending && current_pdu == error_pdu) begin
        response_error <= 1'b1;
        error_pending = 1'b0;
      end
      void'(response_due.pop_front());
      void'(response_page.pop_front());
    end
    if (descriptor_write_valid && descriptor_write_ready) begin
      descriptors[descriptor_write_index] = descriptor_write_data;
      descriptor_written[descriptor_write_index] = 1'b1;
    end
  end

  // record checks
  int records_seen = 0;
  int pages_in_records = 0;

  task automatic check_record(input int seq, input pdu_record_t got);
    int index;
    int pages;
    int data_offset;
    int data_at;
    if (got.drop != (pdu_reason[seq] != 0) || (got.drop && got.drop_reason != 4'(pdu_reason[seq]))) begin
      fail($sformatf("pdu %0d: drop %0d reason %0d, expected reason %0d", seq, got.drop, got.drop_reason, pdu_reason[seq]));
    end
    if (got.bearer != 11'(100 + seq)) begin
      fail($sformatf("pdu %0d: bearer %0d", seq, got.bearer));
    end
    if (pdu_reason[seq] == 0 || pdu_reason[seq] == 6) begin
      if (got.sn != 10'(pdu_sn[seq]) || got.fi != 2'(pdu_fi[seq]) || got.poll != pdu_poll[seq] ||
          got.rf != pdu_rf[seq] || got.lsf != pdu_lsf[seq] || got.mode != 2'(pdu_mode[seq]) ||
          got.so_start != 15'(pdu_so[seq]) ||
          got.so_end != 15'(pdu_so[seq] + pdu_length[seq] - pdu_header[seq]) ||
          got.pieces != 8'(pdu_pieces[seq])) begin
        fail($sformatf("pdu %0d: header fields sn %0d fi %0d poll %0d rf %0d lsf %0d so %0d..%0d pieces %0d",
                       seq, got.sn, got.fi, got.poll, got.rf, got.lsf, got.so_start, got.so_end, got.pieces));
      end
    end
    if (got.has_pages != (got.pages != 0)) begin
      fail($sformatf("pdu %0d: has_pages %0d with %0d pages", seq, got.has_pages, got.pages));
    end
    pages = 0;
    index = got.head;
    data_offset = 0;
    for (int piece = 0; got.has_pages && piece < pdu_pieces[seq]; piece++) begin
      int left;
      bit opening;
      left = pdu_piece_length[seq][piece];
      opening = 1'b1;
      while (left > 0) begin
        page_desc_t page;
        int chunk;
        int page_number;
        chunk = left > 128 ? 128 : left;
        page = descriptors[index];
        page_number = int'(page.ptr - POINTER_BASE);
        if (!descriptor_written[index]) begin
          fail($sformatf("pdu %0d: record left before descriptor %0d was written", seq, index));
        end
        if (!page_responded[page_number]) begin
          fail($sformatf("pdu %0d: record left before page %0d had its response", seq, page_number));
        end
        pages++;
        if (pdu_reason[seq] == 0 || pdu_reason[seq] == 6) begin
          data_at = pdu_start[seq] + pdu_header[seq] + data_offset;
          if (page.bytes != 8'(chunk) || page.offset != 0 || page.kind != DESC_PAGE ||
              page.so != 15'(pdu_so[seq] + data_offset) ||
              page.sdu_first != (opening && (piece > 0 || pdu_fi[seq] < 2)) ||
              page.sdu_last != (left == chunk && (piece < pdu_pieces[seq] - 1 || pdu_fi[seq] % 2 == 0))) begin
            fail($sformatf("pdu %0d piece %0d: descriptor bytes %0d so %0d first %0d last %0d, expected %0d bytes at %0d",
                           seq, piece, page.bytes, page.so, page.sdu_first, page.sdu_last, chunk, data_offset));
          end
          for (int offset = 0; offset < chunk; offset++) begin
            if (page_memory[page_number][offset] != store[data_at + offset]) begin
              fail($sformatf("pdu %0d piece %0d: byte %0d of page %0d differs", seq, piece, offset, page_number));
              break;
            end
          end
        end
        left -= chunk;
        data_offset += chunk;
        opening = 1'b0;
        if (index == got.tail) begin
          if (!page.chain_end) begin
            fail($sformatf("pdu %0d: tail without chain_end", seq));
          end
          break;
        end
        if (page.chain_end) begin
          fail($sformatf("pdu %0d: chain_end before the tail", seq));
          break;
        end
        index = page.next;
      end
      if (index == got.tail && pages == got.pages) begin
        break;
      end
    end
    if (pages != got.pages) begin
      fail($sformatf("pdu %0d: chain holds %0d pages, record says %0d", seq, pages, got.pages));
    end
    if ((pdu_reason[seq] == 0 || pdu_reason[seq] == 6) && got.pages == 0) begin
      fail($sformatf("pdu %0d: no pages", seq));
    end
    if ((pdu_reason[seq] == 1) && !pdu_refused[seq] && got.pages != 0 && pdu_length[seq] < 9600) begin
      fail($sformatf("pdu %0d: dropped before its pages but holds %0d", seq, got.pages));
    end
    if (pdu_refused[seq] && got.pages >= pdu_pieces[seq]) begin
      fail($sformatf("pdu %0d: refused by the pool but wrote all %0d pages", seq, got.pages));
    end
    pages_in_records += got.pages;
  endtask

  always @(posedge clk) begin
    if (record_valid && record_ready) begin
      check_record(records_seen, record);
      records_seen <= records_seen + 1;
    end
  end

  // workload pdu: 96 bytes with four pieces
  function automatic int workload_pdu(input int mode);
    int data_length;
    int header;
    int left;
    header = 7;
    data_length = 96 - header;
    left = data_length;
    for (int index = 0; index < 3; index++) begin
      build_lengths[index] = 1 + $urandom_range(0, left - (4 - index) - 1 > 44 ? 44 : left - (4 - index) - 1);
      left -= build_lengths[index];
    end
    return build_pdu(mode, $urandom_range(0, 1023), $urandom_range(0, 3), 1'b0, 1'b0, 1'b0, 0, 1'b1, 3, data_length);
  endfunction

  task automatic wait_records(input int count);
    int guard;
    guard = 0;
    while (records_seen < count && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (records_seen < count) begin
      fail($sformatf("only %0d of %0d records came out", records_seen, count));
    end
  endtask

  int workload_first;
  int workload_last;
  int worst;
  int total;
  int seq;

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // throughput on back-to-back workload pdus
    workload_first = pdu_count;
    for (int index = 0; index < 16; index++) begin
      seq = workload_pdu(index % 2 == 0 ? 1 : 2);
      send_pdu(seq, -1);
    end
    workload_last = pdu_count - 1;
    wait_records(pdu_count);
    worst = 0;
    total = 0;
    for (int index = workload_first; index <= workload_last; index++) begin
      int cycles;
      cycles = ready_again[index] - starts[index];
      total += cycles;
      if (cycles > worst) begin
        worst = cycles;
      end
    end
    $display("engine cycles per 96-byte pdu of four pieces: worst %0d, mean %0.2f (mode answer after %0d cycles)",
             worst, real'(total) / real'(workload_last - workload_first + 1), MODE_LATENCY);
    if (worst > BUDGET) begin
      fail($sformatf("engine took %0d cycles, budget %0d", worst, BUDGET));
    end

    // header forms
    build_lengths[0] = 10;
    build_lengths[1] = 33;
    seq = build_pdu(0, 21, 3, 1'b0, 1'b0, 1'b0, 0, 1'b1, 2, 80);
    send_pdu(seq, -1);
    build_lengths[0] = 200;
    seq = build_pdu(2, 700, 2, 1'b1, 1'b1, 1'b1, 1234, 1'b1, 1, 300);
    send_pdu(seq, -1);
    seq = build_pdu(1, 5, 1, 1'b0, 1'b0, 1'b0, 0, 1'b1, 0, 1000);
    send_pdu(seq, -1);
    for (int index = 0; index < 4; index++) begin
      build_lengths[index] = 2000 + 7 * index;
    end
    seq = build_pdu(2, 9, 0, 1'b0, 1'b0, 1'b0, 0, 1'b1, 4, 9600 - 8);
    send_pdu(seq, -1);
    wait_records(pdu_count);

    // drops
    seq = build_pdu(1, 7, 0, 1'b0, 1'b0, 1'b0, 0, 1'b1, 0, 50);
    pdu_configured[seq] = 1'b0;
    pdu_reason[seq] = 1;
    send_pdu(seq, -1);
    seq = build_pdu(2, 8, 0, 1'b0, 1'b0, 1'b0, 0, 1'b0, 0, 50);
    pdu_reason[seq] = 1;
    send_pdu(seq, -1);
    build_lengths[0] = 10;
    build_lengths[1] = 0;
    seq = build_pdu(1, 9, 0, 1'b0, 1'b0, 1'b0, 0, 1'b1, 2, 50);
    pdu_reason[seq] = 1;
    send_pdu(seq, -1);
    build_lengths[0] = 30;
    build_lengths[1] = 20;
    seq = build_pdu(1, 10, 0, 1'b0, 1'b0, 1'b0, 0, 1'b1, 2, 50);
    pdu_reason[seq] = 1;
    send_pdu(seq, -1);
    for (int index = 0; index < 128; index++) begin
      build_lengths[index] = 1;
    end
    seq = build_pdu(1, 11, 0, 1'b0, 1'b0, 1'b0, 0, 1'b1, 128, 200);
    pdu_reason[seq] = 1;
    send_pdu(seq, -1);
    seq = build_pdu(1, 12, 0, 1'b0, 1'b0, 1'b0, 0, 1'b1, 0, 9600 - 1);
    pdu_reason[seq] = 1;
    send_pdu(seq, -1);
    wait_records(pdu_count);

    // write error on a page
    build_lengths[0] = 40;
    seq = build_pdu(2, 13, 0, 1'b0, 1'b0, 1'b0, 0, 1'b1, 1, 90);
    pdu_reason[seq] = 6;
    error_pdu = seq;
    error_pending = 1'b1;
    send_pdu(seq, -1);
    wait_records(pdu_count);

    // ingress reset in the middle of a pdu
    seq = build_pdu(1, 14, 0, 1'b0, 1'b0, 1'b0, 0, 1'b1, 0, 600);
    pdu_reason[seq] = 7;
    send_pdu(seq, 5);
    ingress_reset <= 1'b1;
    repeat (3) @(posedge clk);
    ingress_reset <= 1'b0;
    seq = workload_pdu(1);
    send_pdu(seq, -1);
    wait_records(pdu_count);

    // pool at its reserve: a plain pdu is dropped with the pages it wrote, a lower-edge pdu goes on
    pool_low <= 1'b1;
    grant_every = 16;
    for (int index = 0; index < 3; index++) begin
      build_lengths[index] = 100;
    end
    seq = build_pdu(1, 20, 0, 1'b0, 1'b0, 1'b0, 0, 1'b1, 3, 400);
    pdu_lower[seq] = 19;
    pdu_reason[seq] = 1;
    pdu_refused[seq] = 1'b1;
    send_pdu(seq, -1);
    seq = build_pdu(2, 21, 0, 1'b0, 1'b0, 1'b0, 0, 1'b1, 3, 400);
    pdu_lower[seq] = 21;
    send_pdu(seq, -1);
    seq = build_pdu(1, 22, 0, 1'b0, 1'b0, 1'b0, 0, 1'b1, 3, 400);
    pdu_lower[seq] = 19;
    pdu_reason[seq] = 1;
    pdu_refused[seq] = 1'b1;
    send_pdu(seq, -1);

    // pool empty: even a lower-edge pdu is dropped
    pool_empty <= 1'b1;
    seq = build_pdu(2, 23, 0, 1'b0, 1'b0, 1'b0, 0, 1'b1, 3, 400);
    pdu_lower[seq] = 23;
    pdu_reason[seq] = 1;
    pdu_refused[seq] = 1'b1;
    send_pdu(seq, -1);
    wait_records(pdu_count);
    pool_low <= 1'b0;
    pool_empty <= 1'b0;
    grant_every = 1;

    // a refused pdu never waits for the pool
    for (int index = seq - 3; index <= seq; index++) begin
      if (pdu_refused[index] && ready_again[index] - starts[index] > 2 * BUDGET) begin
        fail($sformatf("pdu %0d: engine busy %0d cycles with the pool at its reserve", index, ready_again[index] - starts[index]));
      end
    end
    seq = workload_pdu(1);
    send_pdu(seq, -1);
    wait_records(pdu_count);

    repeat (50) @(posedge clk);
    if (pages_in_records != pages_issued) begin
      fail($sformatf("%0d pages written, %0d passed on in records", pages_issued, pages_in_records));
    end
    if (errors == 0) begin
      $display("PASS engine_tb: %0d pdus, %0d pages", records_seen, pages_issued);
    end else begin
      $display("FAIL engine_tb: %0d errors", errors);
      $fatal(1, "engine_tb failed");
    end
    $finish;
  end

  initial begin
    #400000;
    $fatal(1, "engine_tb timed out");
  end

endmodule
