`timescale 1ns/1ps

module rlc_ul_tb;
  import rlc_tb_pkg::*;

  // clocks and resets
  logic clk_core;
  logic clk_l2;
  logic scan_clk;
  logic rst_core_n;
  logic rst_l2_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  real core_period;
  real l2_period;
  bit clocks_stopped;
  bit in_test;

  // ports
  logic [15:0]  scan_out;
  logic         mac_valid;
  logic         mac_ready;
  logic [255:0] mac_data;
  logic         mac_sop;
  logic         mac_eop;
  logic [5:0]   mac_bytes;
  logic         mac_kind;
  logic [10:0]  mac_bearer;
  logic [3:0]   axi_awid;
  logic [38:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic         pp_valid;
  logic         pp_ready;
  logic [31:0]  pp_ptr;
  logic         pdcp_valid;
  logic         pdcp_ready;
  logic [127:0] pdcp_data;
  logic         ms_tick;

  rlc_ul dut (
    .clk_core    (clk_core),
    .clk_l2      (clk_l2),
    .scan_clk    (scan_clk),
    .rst_core_n  (rst_core_n),
    .rst_l2_n    (rst_l2_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mac_valid   (mac_valid),
    .mac_ready   (mac_ready),
    .mac_data    (mac_data),
    .mac_sop     (mac_sop),
    .mac_eop     (mac_eop),
    .mac_bytes   (mac_bytes),
    .mac_kind    (mac_kind),
    .mac_bearer  (mac_bearer),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .pp_valid    (pp_valid),
    .pp_ready    (pp_ready),
    .pp_ptr      (pp_ptr),
    .pdcp_valid  (pdcp_valid),
    .pdcp_ready  (pdcp_ready),
    .pdcp_data   (pdcp_data),
    .ms_tick     (ms_tick)
  );

  // bench state
  scoreboard board;
  rlc_model model;
  rng random;
  rng jitter;
  string test_name;
  string case_list;
  int seed;
  bit use_model;
  bit finished;
  longint watchdog_base;
  longint core_cycle;
  longint l2_cycle;
  longint last_activity;
  realtime last_l2_edge;

  // knobs, set by each test
  int pdcp_ready_percent;
  bit pdcp_hold;
  int pp_percent;
  bit pp_hold;
  int aw_percent;
  int w_percent;
  int b_percent;
  int b_latency_min[16];
  int b_latency_max[16];
  int mac_bubble_percent;
  bit mac_garbage;
  int tick_wait;
  int quiet_cycles;

  // clocks
  initial begin
    real period_ns;
    clk_core = 0;
    clk_l2 = 0;
    scan_clk = 0;
    period_ns = 0.9042;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period = period_ns;
    // clk_l2 runs a little off twice the core period so the phase keeps sliding
    l2_period = period_ns * 2.0 * 1.0011;
    fork
      forever #(core_period / 2.0) clk_core = clocks_stopped ? 1'b0 : ~clk_core;
      forever #(l2_period / 2.0) clk_l2 = clocks_stopped ? 1'b0 : ~clk_l2;
    join_none
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_l2) begin
    l2_cycle <= l2_cycle + 1;
    last_l2_edge = $realtime;
  end

  // mac driver
  mac_packet mac_queue[$];
  mac_packet mac_current;
  mac_packet mac_recent[$];
  mac_packet resend_list[$];
  int mac_beat;
  int mac_gap;
  bit mac_busy;
  longint mac_beats_accepted;
  int packets_accepted;
  int packets_sent;
  int packets_finished;
  int packet_index;

  function automatic void drive_beat(mac_packet p, int beat);
    int count;
    int first;
    logic [255:0] data;
    first = beat * 32;
    count = p.bytes.size() - first;
    if (count > 32)
      count = 32;
    data = '0;
    for (int i = 0; i < 32; i++) begin
      if (i < count)
        data[8*i +: 8] = p.bytes[first + i];
      else if (mac_garbage)
        data[8*i +: 8] = 8'(jitter.range(0, 255));
    end
    mac_data <= data;
    mac_sop <= beat == 0;
    mac_eop <= first + count == p.bytes.size();
    mac_bytes <= 6'(count);
    if (beat == 0 || !mac_garbage) begin
      mac_kind <= p.kind;
      mac_bearer <= 11'(p.bearer);
    end else begin
      mac_kind <= 1'(jitter.range(0, 1));
      mac_bearer <= 11'(jitter.range(0, 2047));
    end
  endfunction

  int trace_bearer;

  function automatic void trace_packet(mac_packet p);
    pdu_info info;
    if (p.kind) begin
      $display("trace %0t: configuration %0d mode %0d timer %0d", $time, p.bytes[0], p.bytes[1], p.bytes[2]);
      return;
    end
    info = parse_pdu(model.state[p.bearer].mode, p.bytes);
    $display("trace %0t: pdu %0d bytes, sn %0d, fi %0d, rf %0d, lsf %0d, so %0d, poll %0d, %0d lis, data %0d, ok %0d, error %0d, state lower %0d high %0d",
             $time, p.bytes.size(), info.sn, info.fi, info.rf, info.lsf, info.so, info.poll, info.lis.size(),
             info.data.size(), info.ok, p.axi_error, model.state[p.bearer].lower, model.state[p.bearer].high);
  endfunction

  function automatic void packet_done(mac_packet p);
    packets_accepted++;
    packets_finished++;
    p.index = packet_index;
    p.done_beat = mac_beats_accepted;
    if (p.poisoned) begin
      resend_list.push_back(p);
      return;
    end
    if (!use_model)
      return;
    if (p.bearer == trace_bearer)
      trace_packet(p);
    if (p.kind)
      model.configuration(p.bearer, p.bytes);
    else
      model.pdu(p.bearer, p.bytes, p.axi_error, p.index);
    if (p.bearer == trace_bearer)
      $display("trace %0t: model lower %0d high %0d ms %0d timer %0d at %0d for %0d, now %0d", $time,
               model.state[p.bearer].lower, model.state[p.bearer].high, model.state[p.bearer].ms,
               model.state[p.bearer].timer_on, model.state[p.bearer].timer_start, model.state[p.bearer].x, model.now);
    mac_recent.push_back(p);
    if (mac_recent.size() > 80)
      void'(mac_recent.pop_front());
  endfunction

  always @(posedge clk_l2) begin
    // a beat taken at this edge
    if (mac_valid === 1'b1 && mac_ready === 1'b1) begin
      last_activity = core_cycle;
      mac_beats_accepted++;
      if (mac_current == null)
        board.error("mac beat accepted with no packet on the port");
      else begin
        if (!rst_core_n || !rst_l2_n)
          mac_current.poisoned = 1;
        mac_beat++;
        if (mac_beat * 32 >= mac_current.bytes.size()) begin
          packet_index++;
          mac_current.index = packet_index;
          packet_done(mac_current);
          mac_current = null;
        end
      end
    end

    // next beat; the mac shares rst_l2_n and offers nothing while it is low
    if (!rst_l2_n)
      mac_valid <= 0;
    else if (mac_current == null) begin
      if (mac_gap > 0) begin
        mac_gap--;
        mac_valid <= 0;
      end else if (mac_queue.size() > 0) begin
        mac_current = mac_queue[0];
        if (mac_current.idle > 0 && !mac_busy) begin
          mac_gap = mac_current.idle - 1;
          mac_busy = 1;
          mac_current = null;
          mac_valid <= 0;
        end else begin
          void'(mac_queue.pop_front());
          mac_busy = 0;
          mac_beat = 0;
          drive_beat(mac_current, 0);
          mac_valid <= 1;
        end
      end else
        mac_valid <= 0;
    end else if (mac_valid === 1'b1 && mac_ready !== 1'b1) begin
      // hold the beat
    end else if (mac_bubble_percent > 0 && jitter.chance(mac_bubble_percent)) begin
      mac_valid <= 0;
    end else begin
      drive_beat(mac_current, mac_beat);
      mac_valid <= 1;
    end
  end

  // a reset pin that falls cuts the packet on the port; the page source, pdcp and the noc share
  // rst_core_n, so they stop offering and taking at once
  always @(negedge rst_core_n) begin
    if (mac_current != null && mac_beat > 0)
      mac_current.poisoned = 1;
    pp_valid <= 0;
    pdcp_ready <= 0;
    axi_awready <= 0;
    axi_wready <= 0;
    axi_bvalid <= 0;
  end

  // the mac drops its valid at once with rst_l2_n, and gives up a packet it has begun
  bit resend_after_l2_reset;

  always @(negedge rst_l2_n) begin
    mac_valid <= 0;
    // taken at the pin's fall, because a packet may still end in the clk_l2 cycle before it
    if (resend_after_l2_reset && rst_core_n)
      collect_at_risk();
    if (mac_current != null && mac_beat > 0) begin
      mac_current.poisoned = 1;
      resend_list.push_back(mac_current);
      mac_current = null;
      packets_finished++;
    end
  end

  // page pointers
  bit [31:0] pointer_base;
  longint pointer_count;

  function automatic bit [31:0] pointer_value(longint k);
    return pointer_base + 32'(k) * 32'h9E3779B1;
  endfunction

  always @(posedge clk_core) begin
    if (pp_valid === 1'b1 && pp_ready === 1'b1) begin
      board.take_page(pp_ptr, core_cycle);
      last_activity = core_cycle;
      pointer_count++;
      pp_ptr <= pointer_value(pointer_count);
      pp_valid <= rst_core_n && !pp_hold && !in_test && jitter.chance(pp_percent);
    end else if (pp_valid !== 1'b1) begin
      pp_ptr <= pointer_value(pointer_count);
      pp_valid <= rst_core_n && !pp_hold && !in_test && jitter.chance(pp_percent);
    end
  end

  // axi slave
  typedef struct {
    int id;
    bit [31:0] page;
    int length;
    int beats;
  } burst_t;

  typedef struct {
    bit [31:0] page;
    int resp;
    longint due;
  } response_t;

  burst_t aw_pending[$];
  response_t b_pending[16][$];
  longint b_last_due[16];
  bit [63:0] error_markers[$];
  int axi_errors_sent;
  int bursts;
  bit [3:0] b_id_driven;

  function automatic int pick_response();
    int best;
    longint best_due;
    best = -1;
    for (int id = 0; id < 16; id++)
      if (b_pending[id].size() > 0 && b_pending[id][0].due <= core_cycle)
        if (best < 0 || b_pending[id][0].due < best_due) begin
          best = id;
          best_due = b_pending[id][0].due;
        end
    return best;
  endfunction

  function automatic int response_for(bit [31:0] page);
    bit [63:0] head;
    for (int i = 0; i < 8; i++)
      head[63 - 8*i -: 8] = board.memory.exists(page) ? board.memory[page][i] : 8'h00;
    foreach (error_markers[i])
      if (error_markers[i] == head) begin
        error_markers.delete(i);
        axi_errors_sent++;
        return jitter.chance(50) ? 2 : 3;
      end
    return jitter.chance(20) ? 1 : 0;
  endfunction

  // previous-cycle view for the stability rules
  logic         prev_awvalid;
  logic         prev_awready;
  logic [55:0]  prev_aw;
  logic         prev_wvalid;
  logic         prev_wready;
  logic [288:0] prev_w;
  logic         prev_pdcp_valid;
  logic         prev_pdcp_ready;
  logic [127:0] prev_pdcp_data;

  // reset observation
  int core_low_edges;
  int l2_low_edges;
  int core_low_l2_edges;
  longint core_release_cycle;
  bit core_flushed;

  always @(posedge clk_core) begin
    bit [31:0] page;
    int id;

    // core ports low from the second clk_core edge of rst_core_n; seen here one edge later
    core_low_edges = (rst_core_n || in_test) ? 0 : core_low_edges + 1;
    if (core_low_edges >= 3) begin
      if (pp_ready !== 1'b0)
        board.error("pp_ready not low during rst_core_n");
      if (axi_awvalid !== 1'b0)
        board.error("axi_awvalid not low during rst_core_n");
      if (axi_wvalid !== 1'b0)
        board.error("axi_wvalid not low during rst_core_n");
      if (axi_bready !== 1'b0)
        board.error("axi_bready not low during rst_core_n");
      if (pdcp_valid !== 1'b0)
        board.error("pdcp_valid not low during rst_core_n");
    end
    if (core_cycle > 4 && test_mode === 1'b0 && scan_out !== 16'h0000)
      board.error("scan_out not 0 in functional mode");

    // stability
    if (core_low_edges == 0 && rst_core_n && !in_test) begin
      if (prev_awvalid === 1'b1 && prev_awready !== 1'b1 &&
          (axi_awvalid !== 1'b1 || prev_aw !== {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}))
        board.error("aw changed before it was accepted");
      if (prev_wvalid === 1'b1 && prev_wready !== 1'b1 &&
          (axi_wvalid !== 1'b1 || prev_w !== {axi_wdata, axi_wstrb, axi_wlast}))
        board.error("w changed before it was accepted");
      if (prev_pdcp_valid === 1'b1 && prev_pdcp_ready !== 1'b1 &&
          (pdcp_valid !== 1'b1 || prev_pdcp_data !== pdcp_data))
        board.error("pdcp beat changed before it was accepted");
    end
    prev_awvalid = axi_awvalid;
    prev_awready = axi_awready;
    prev_aw = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
    prev_wvalid = axi_wvalid;
    prev_wready = axi_wready;
    prev_w = {axi_wdata, axi_wstrb, axi_wlast};
    prev_pdcp_valid = pdcp_valid;
    prev_pdcp_ready = pdcp_ready;
    prev_pdcp_data = pdcp_data;

    // aw
    if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
      burst_t burst;
      last_activity = core_cycle;
      bursts++;
      page = axi_awaddr[38:7];
      if (axi_awaddr[6:0] != 0)
        board.error($sformatf("awaddr %h is not a page start", axi_awaddr));
      if (axi_awlen > 3)
        board.error($sformatf("awlen %0d", axi_awlen));
      if (axi_awsize != 5)
        board.error($sformatf("awsize %0d", axi_awsize));
      if (axi_awburst != 1)
        board.error($sformatf("awburst %0d", axi_awburst));
      if (!board.page_state.exists(page))
        board.error($sformatf("burst to page %08h that the block does not hold", page));
      else if (board.page_state[page] == scoreboard::P_WRITING)
        board.error($sformatf("second burst to page %08h while the first is outstanding", page));
      else if (board.page_state[page] != scoreboard::P_TAKEN)
        board.error($sformatf("page %08h written twice", page));
      else
        board.page_state[page] = scoreboard::P_WRITING;
      burst.id = axi_awid;
      burst.page = page;
      burst.length = axi_awlen + 1;
      burst.beats = 0;
      aw_pending.push_back(burst);
    end

    // w
    if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
      last_activity = core_cycle;
      if (aw_pending.size() == 0)
        board.error("w beat ahead of its aw");
      else begin
        burst_t burst;
        int beat;
        bit seen_zero;
        burst = aw_pending[0];
        beat = burst.beats;
        page = burst.page;
        if (!board.memory.exists(page))
          board.memory[page] = '{default: 8'h00};
        if (!board.written.exists(page))
          board.written[page] = '0;
        seen_zero = 0;
        for (int lane = 0; lane < 32; lane++) begin
          if (axi_wstrb[lane]) begin
            if (seen_zero)
              board.error($sformatf("wstrb %h is not a run from lane 0", axi_wstrb));
            board.memory[page][32*beat + lane] = axi_wdata[8*lane +: 8];
            board.written[page][32*beat + lane] = 1;
          end else
            seen_zero = 1;
        end
        if (axi_wstrb == 0)
          board.error("w beat with no strobe");
        if (beat < burst.length - 1 && axi_wstrb != 32'hFFFFFFFF)
          board.error($sformatf("partial strobe %h on beat %0d of %0d", axi_wstrb, beat, burst.length));
        if (axi_wlast !== (beat == burst.length - 1))
          board.error($sformatf("wlast %b on beat %0d of a %0d-beat burst", axi_wlast, beat, burst.length));
        burst.beats++;
        aw_pending[0] = burst;
        if (burst.beats == burst.length) begin
          response_t response;
          longint due;
          void'(aw_pending.pop_front());
          id = burst.id;
          due = core_cycle + jitter.range(b_latency_min[id], b_latency_max[id]);
          if (due <= b_last_due[id])
            due = b_last_due[id] + 1;
          b_last_due[id] = due;
          response.page = page;
          response.resp = response_for(page);
          response.due = due;
          b_pending[id].push_back(response);
        end
      end
    end

    // b
    if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
      response_t response;
      last_activity = core_cycle;
      response = b_pending[b_id_driven].pop_front();
      if (board.page_state.exists(response.page) && board.page_state[response.page] == scoreboard::P_WRITING)
        board.page_state[response.page] = (response.resp >= 2) ? scoreboard::P_ERROR : scoreboard::P_DONE;
      axi_bvalid <= 0;
      id = -1;
    end else
      id = (axi_bvalid === 1'b1) ? 16 : -1;
    if (id < 0) begin
      id = (jitter.chance(b_percent) && !in_test) ? pick_response() : -1;
      if (id >= 0) begin
        axi_bvalid <= 1;
        axi_bid <= 4'(id);
        axi_bresp <= 2'(b_pending[id][0].resp);
        b_id_driven = 4'(id);
      end else
        axi_bvalid <= 0;
    end
    axi_awready <= rst_core_n && !in_test && jitter.chance(aw_percent);
    axi_wready <= rst_core_n && !in_test && jitter.chance(w_percent);

    // pdcp
    if (pdcp_valid === 1'b1 && pdcp_ready === 1'b1) begin
      last_activity = core_cycle;
      pdcp_beat(pdcp_data);
    end
    pdcp_ready <= rst_core_n && !pdcp_hold && !in_test && jitter.chance(pdcp_ready_percent);

    // forget what rst_core_n takes away
    if (!rst_core_n) begin
      aw_pending.delete();
      foreach (b_pending[i])
        b_pending[i].delete();
      axi_bvalid <= 0;
      if (!core_flushed) begin
        board.core_reset();
        if (use_model)
          model.reset();
        aw_pending.delete();
        resend_list.delete();
        mac_recent.delete();
        core_flushed = 1;
      end
    end else if (core_flushed) begin
      core_flushed = 0;
      core_release_cycle = in_test ? 0 : core_cycle;
    end
  end

  // pdcp beats
  bit file_control;
  bit check_drop_order;
  int interleaved;
  int last_page_bearer;
  int figure_pages;

  function automatic void pdcp_beat(bit [127:0] beat);
    int bearer;
    int sn;
    bit [31:0] ptr;
    bearer = beat[123:113];
    sn = beat[112:103];
    ptr = beat[31:0];
    if (bearer == trace_bearer)
      $display("trace %0t: beat %032h", $time, beat);
    case (int'(beat[127:124]))
      T_PAGE: begin
        int offset;
        int count;
        board.page_beats++;
        figure_pages++;
        offset = beat[100:94];
        count = beat[93:86];
        if (beat[85:32] != 0)
          board.error($sformatf("page beat %032h has bits set outside its fields", beat));
        if (count < 1 || count > 128 || offset + count > 128)
          board.error($sformatf("page beat %032h: offset %0d, %0d bytes", beat, offset, count));
        if (!board.page_state.exists(ptr)) begin
          board.error($sformatf("page beat for page %08h that the block does not hold", ptr));
          return;
        end
        case (board.page_state[ptr])
          scoreboard::P_TAKEN: board.error($sformatf("page %08h handed over but never written", ptr));
          scoreboard::P_WRITING: board.error($sformatf("page %08h handed over before its write response", ptr));
          scoreboard::P_ERROR: board.error($sformatf("page %08h handed over after an error response", ptr));
          default: ;
        endcase
        if (last_page_bearer >= 0 && last_page_bearer != bearer && board.open[last_page_bearer])
          interleaved++;
        last_page_bearer = bearer;
        if (beat[102]) begin
          if (board.open[bearer])
            board.error($sformatf("bearer %0d: page starts an sdu while one is open, with no abort", bearer));
          board.open[bearer] = 1;
          board.sdu[bearer].delete();
          board.sdu_sn_first[bearer] = sn;
        end else if (!board.open[bearer])
          board.error($sformatf("bearer %0d: page %08h continues an sdu that is not open", bearer, ptr));
        if (board.open[bearer]) begin
          for (int i = offset; i < offset + count && i < 128; i++) begin
            if (!board.written.exists(ptr) || !board.written[ptr][i])
              board.error($sformatf("page %08h byte %0d handed over but never written", ptr, i));
            board.sdu[bearer].push_back(board.memory.exists(ptr) ? board.memory[ptr][i] : 8'h00);
          end
          board.sdu_sn_last[bearer] = sn;
          if (beat[101]) begin
            board.sdu_done(bearer);
            board.open[bearer] = 0;
            board.sdu[bearer].delete();
          end
        end
        board.leave_page(ptr, "page");
      end
      T_RELEASE: begin
        int reason;
        board.release_beats++;
        reason = beat[103:100];
        if (beat[112:104] != 0 || beat[99:32] != 0)
          board.error($sformatf("release beat %032h has bits set outside its fields", beat));
        if (reason < 1 || reason > 7)
          board.error($sformatf("release beat %032h: reason %0d", beat, reason));
        else
          board.release_by_reason[reason]++;
        if (board.page_state.exists(ptr) && board.page_state[ptr] == scoreboard::P_WRITING)
          board.error($sformatf("page %08h released while its write is outstanding", ptr));
        board.leave_page(ptr, "release");
      end
      T_ABORT: begin
        if (beat[102:0] != 0)
          board.error($sformatf("abort beat %032h has bits set outside its fields", beat));
        board.abort_seen(bearer, sn);
      end
      T_RESPONSE, T_STATUS: begin
        if (check_drop_order && board.pages_written_held() > 0)
          board.error($sformatf("response %032h left while %0d written pages were still held", beat,
                                board.pages_written_held()));
        if (use_model || file_control)
          board.control_seen(beat);
      end
      default: board.error($sformatf("pdcp beat %032h of unknown type", beat));
    endcase
  endfunction

  // mac_ready against the resets, as sampled before this edge updates it
  always @(posedge clk_l2) begin
    l2_low_edges = (rst_l2_n || in_test) ? 0 : l2_low_edges + 1;
    core_low_l2_edges = (rst_core_n || in_test) ? 0 : core_low_l2_edges + 1;
    if (l2_low_edges >= 2 && mac_ready !== 1'b0)
      board.error("mac_ready not low after the first clk_l2 edge of rst_l2_n");
    if (core_low_l2_edges >= 5 && mac_ready !== 1'b0)
      board.error("mac_ready not low four clk_l2 edges into rst_core_n");
    if (mac_ready === 1'b1 && !in_test && core_release_cycle > 0 && core_cycle - core_release_cycle < 2048)
      board.error($sformatf("mac_ready high %0d clk_core cycles after rst_core_n rose, before the contexts can be cleared",
                            core_cycle - core_release_cycle));
  end

  // mac_ready comes from a register
  bit mac_ready_reported;

  always @(mac_ready)
    if (l2_cycle > 2 && !in_test && $realtime != last_l2_edge && !mac_ready_reported) begin
      board.error($sformatf("mac_ready changed between clk_l2 edges (rst_core_n %b, rst_l2_n %b)", rst_core_n, rst_l2_n));
      mac_ready_reported = 1;
    end

  always @(posedge rst_l2_n or posedge rst_core_n)
    mac_ready_reported = 0;

  // helpers for tests
  task automatic core_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  function automatic mac_packet new_packet(bit kind, int bearer, bytes_t bytes, int idle = 0);
    mac_packet p;
    p = new;
    p.kind = kind;
    p.bearer = bearer;
    p.bytes = bytes;
    p.idle = idle;
    return p;
  endfunction

  task automatic send(mac_packet p);
    packets_sent++;
    mac_queue.push_back(p);
  endtask

  task automatic send_pdu(int bearer, bytes_t bytes, int idle = 0);
    send(new_packet(0, bearer, bytes, idle));
  endtask

  task automatic send_config(int bearer, int opcode, int mode = 0, int t_reordering = 0, int idle = 0);
    send(new_packet(1, bearer, config_bytes(opcode, mode, t_reordering, random.range(0, 255)), idle));
  endtask

  // counted rather than read off the driver's queue and handle, which was seen to miss a packet on the port
  task automatic wait_sent();
    while (packets_finished < packets_sent)
      @(posedge clk_core);
  endtask

  // keep the queue short so the generator sees the model up to date
  task automatic wait_room(int depth = 2);
    while (mac_queue.size() >= depth)
      @(posedge clk_core);
  endtask

  task automatic wait_quiet(int limit = 200000);
    longint start;
    wait_sent();
    start = core_cycle;
    while (core_cycle - last_activity < quiet_cycles) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        board.error("block never went quiet");
        return;
      end
    end
  endtask

  task automatic wait_done(int limit = 100000);
    longint start;
    wait_quiet();
    start = core_cycle;
    while (board.pending_required() > 0 && core_cycle - start < limit)
      core_cycles(32);
    wait_quiet();
  endtask

  task automatic tick_now();
    @(posedge clk_core);
    ms_tick <= 1;
    @(posedge clk_core);
    ms_tick <= 0;
  endtask

  task automatic tick();
    wait_quiet();
    if (use_model)
      model.tick();
    if (trace_bearer >= 0)
      $display("trace %0t: tick", $time);
    tick_now();
    core_cycles(tick_wait);
    wait_quiet();
  endtask

  // enough ticks for t-Reordering of 4 ms to expire twice over
  task automatic drain_timers(int most = 12);
    for (int i = 0; i < most && model.any_timer(); i++)
      tick();
  endtask

  task automatic wait_mac_ready(int limit = 20000);
    longint start;
    start = core_cycle;
    while (mac_ready !== 1'b1 && core_cycle - start < limit)
      @(posedge clk_core);
    if (mac_ready !== 1'b1)
      board.error("mac_ready never rose");
  endtask

  // resets at their specified minimum lengths by default. a pin falls strictly between two edges
  // of its own clock, since a fall in the time step of an edge leaves their order to the simulator;
  // pulse_core_reset is always called on a clk_core edge
  localparam int CORE_RESET_CYCLES = 12;
  localparam int L2_RESET_CYCLES = 6;

  task automatic pulse_core_reset(int cycles = CORE_RESET_CYCLES);
    #(core_period * random.range(1, 98) / 100.0);
    rst_core_n = 0;
    #(core_period * cycles);
    #(core_period * random.range(0, 99) / 100.0);
    rst_core_n = 1;
  endtask

  task automatic pulse_l2_reset(int cycles = L2_RESET_CYCLES);
    @(posedge clk_l2);
    #(l2_period * random.range(1, 98) / 100.0);
    rst_l2_n = 0;
    #(l2_period * cycles);
    #(l2_period * random.range(0, 99) / 100.0);
    rst_l2_n = 1;
  endtask

  // packets that may still sit in the ingress when rst_l2_n falls, and those it cut

  function automatic bit response_pending(mac_packet p);
    foreach (board.control[i])
      if (board.control[i].beat[127:124] == T_RESPONSE && board.control[i].beat[123:113] == p.bearer &&
          board.control[i].beat[111:104] == p.bytes[0] && board.control[i].beat[103:96] == p.bytes[3])
        return 1;
    return 0;
  endfunction

  function automatic void collect_at_risk();
    foreach (mac_recent[i])
      if (mac_beats_accepted - mac_recent[i].done_beat <= 72) begin
        // a configuration packet whose response has left is past the ingress
        if (mac_recent[i].kind) begin
          if (response_pending(mac_recent[i]))
            board.error("bench: a configuration packet was in flight at a reset");
        end else
          resend_list.push_back(mac_recent[i]);
      end
    mac_recent.delete();
  endfunction

  task automatic resend_at_risk();
    while (resend_list.size() > 0) begin
      mac_packet p;
      p = resend_list.pop_front();
      if (!p.kind)
        send_pdu(p.bearer, p.bytes, 0);
    end
  endtask

  // bearers
  bearer_tx tx[int];
  int bearers[$];

  task automatic open_bearer(int bearer, int mode, int t_reordering = 2);
    tx[bearer] = new(bearer, mode, random);
    bearers.push_back(bearer);
    send_config(bearer, 1, mode, t_reordering);
  endtask

  function automatic int pick_bearer();
    return bearers[random.range(0, bearers.size() - 1)];
  endfunction

  // random traffic
  typedef struct {
    int bearer;
    bytes_t bytes;
    int hold;
  } delayed_t;

  delayed_t delayed[$];
  int lost[int][$];
  int loss_percent;
  int reorder_percent;
  int duplicate_percent;
  int segment_percent;
  int poll_percent;
  int error_percent;
  int data_min;
  int data_max;
  int idle_max;

  function automatic bit [63:0] add_marker(bearer_tx t, int data_length);
    bit [63:0] marker;
    if (!t.have_current)
      t.new_sdu();
    if (t.current.size() - t.position < 8 || data_length < 8)
      return 0;
    marker = random.next();
    for (int i = 0; i < 8; i++)
      t.current[t.position + i] = marker[63 - 8*i -: 8];
    return marker;
  endfunction

  task automatic retransmit(int bearer);
    bearer_tx t;
    int sn;
    int length;
    t = tx[bearer];
    sn = lost[bearer].pop_front();
    length = t.sent_length(sn);
    if (random.chance(segment_percent) && length >= 8) begin
      int cuts[$];
      int pieces;
      int order[$];
      pieces = random.range(2, 3);
      cuts.push_back(0);
      for (int i = 1; i < pieces; i++)
        cuts.push_back(random.range(cuts[i-1] + 1, length - (pieces - i)));
      cuts.push_back(length);
      for (int i = 0; i < pieces; i++)
        order.push_back(i);
      order.shuffle();
      foreach (order[k]) begin
        int first;
        int last;
        first = cuts[order[k]];
        last = cuts[order[k] + 1];
        // some overlap with the neighbours
        if (random.chance(30) && first > 0)
          first = random.range(cuts[order[k]] / 2, first);
        if (random.chance(30) && last < length)
          last = random.range(last, last + (length - last) / 2);
        send_pdu(bearer, t.again(sn, first, last), random.range(0, idle_max));
      end
    end else
      send_pdu(bearer, t.again(sn), random.range(0, idle_max));
  endtask

  task automatic random_step();
    int bearer;
    bearer_tx t;
    bytes_t bytes;
    int sn;
    int length;
    mac_packet p;
    bit poll;
    bit [63:0] marker;
    bearer = pick_bearer();
    t = tx[bearer];

    // delayed pdus come out
    for (int i = 0; i < delayed.size(); i++) begin
      if (delayed[i].bearer == bearer) begin
        delayed[i].hold--;
        if (delayed[i].hold <= 0) begin
          send_pdu(bearer, delayed[i].bytes, random.range(0, idle_max));
          delayed.delete(i);
          return;
        end
      end
    end

    // am retransmission
    if (t.mode == AM && lost.exists(bearer) && lost[bearer].size() > 0 && random.chance(25)) begin
      retransmit(bearer);
      return;
    end

    // duplicate of a recent sn
    if (random.chance(duplicate_percent) && t.sent_data.num() > 0) begin
      int back;
      back = random.range(1, (t.mode == UM5) ? 3 : 8);
      sn = modulo(t.next_sn - back, sn_modulus(t.mode));
      if (t.sent_data.exists(sn)) begin
        send_pdu(bearer, t.again(sn), random.range(0, idle_max));
        return;
      end
    end

    length = random.chance(5) ? random.range(data_max, 3 * data_max) : random.range(data_min, data_max);
    marker = 0;
    if (random.chance(error_percent))
      marker = add_marker(t, length);
    poll = t.mode == AM && random.chance(poll_percent);
    if (random.chance(loss_percent) && marker == 0) begin
      bytes = t.next_pdu(length, sn, 0);
      if (t.mode == AM)
        lost[bearer].push_back(sn);
      return;
    end
    if (random.chance(reorder_percent) && marker == 0) begin
      delayed_t d;
      d.bearer = bearer;
      d.bytes = t.next_pdu(length, sn, 0);
      d.hold = random.range(1, (t.mode == UM5) ? 3 : 6);
      delayed.push_back(d);
      return;
    end
    bytes = t.next_pdu(length, sn, poll);
    p = new_packet(0, bearer, bytes, random.range(0, idle_max));
    if (marker != 0) begin
      error_markers.push_back(marker);
      p.axi_error = 1;
      if (t.mode == AM)
        lost[bearer].push_back(sn);
    end
    send(p);
  endtask

  task automatic flush_channel();
    while (delayed.size() > 0) begin
      send_pdu(delayed[0].bearer, delayed[0].bytes, 0);
      delayed.delete(0);
    end
    foreach (lost[b])
      while (lost[b].size() > 0) begin
        segment_percent = 0;
        retransmit(b);
      end
  endtask

  task automatic random_traffic(int packets, int tick_every = 0);
    for (int i = 0; i < packets; i++) begin
      wait_room();
      random_step();
      if (tick_every > 0 && i % tick_every == tick_every - 1)
        tick();
    end
  endtask

  // setup of the usual mixed bearers
  task automatic open_mixed(int count, int first = 5, int t_reordering = 2);
    for (int i = 0; i < count; i++)
      open_bearer((first + 97 * i) % 2048, i % 3, t_reordering);
    wait_done();
  endtask

  task automatic default_knobs();
    pdcp_ready_percent = 100;
    pdcp_hold = 0;
    pp_percent = 100;
    pp_hold = 0;
    aw_percent = 100;
    w_percent = 100;
    b_percent = 100;
    for (int i = 0; i < 16; i++) begin
      b_latency_min[i] = 8;
      b_latency_max[i] = 30;
    end
    mac_bubble_percent = 0;
    mac_garbage = 1;
    // the timer checks are specified to end within about 10 us of the tick
    tick_wait = 11100;
    quiet_cycles = 300;
    loss_percent = 0;
    reorder_percent = 0;
    duplicate_percent = 0;
    segment_percent = 0;
    poll_percent = 0;
    error_percent = 0;
    data_min = 20;
    data_max = 300;
    idle_max = 2;
  endtask

  task automatic power_up();
    rst_core_n = 0;
    rst_l2_n = 0;
    core_cycles(CORE_RESET_CYCLES + 2);
    #(core_period * 0.37);
    rst_core_n = 1;
    #(l2_period * 0.21);
    rst_l2_n = 1;
    wait_mac_ready();
  endtask

  // test mode, with scan_clk at 100 MHz. a flush is longer than any chain of the scan-inserted
  // netlist (about 1,900 flops), whose scan flops invert
  localparam int SCAN_FLUSH = 4096;

  task automatic scan_pulses(int count);
    repeat (count) begin
      #5.0 scan_clk = 1;
      #5.0 scan_clk = 0;
    end
  endtask

  // the mode changes only while clk_core and clk_l2 are stopped
  task automatic change_mode(bit test, bit shift, bit clocks_after);
    clocks_stopped = 1;
    #(l2_period * 2.0);
    if (test)
      in_test = 1;
    test_mode = test;
    scan_en = shift;
    #(l2_period);
    clocks_stopped = !clocks_after;
    #(l2_period);
  endtask

  // from an idle block with mac_ready high, and back to it through a functional reset
  task automatic test_mode_checks();
    bit [15:0] zeros;
    bit [15:0] ones;
    bit [15:0] mixed;
    int pulses;
    if (mac_ready !== 1'b1)
      board.error("bench: test mode checks need mac_ready high");

    // clk_core and clk_l2 reach no register while test_mode is high
    change_mode(1, 0, 1);
    rst_core_n = 0;
    core_cycles(20);
    rst_core_n = 1;
    core_cycles(20);
    scan_pulses(4);
    if (mac_ready !== 1'b1)
      board.error("test mode: the block changed on clk_core or clk_l2 while scan_clk was still");

    // the reset pins bypass their synchronisers
    rst_l2_n = 0;
    scan_pulses(2);
    if (mac_ready !== 1'b0)
      board.error("test mode: mac_ready still high two scan_clk edges into rst_l2_n");
    rst_l2_n = 1;
    pulses = 0;
    while (mac_ready !== 1'b1 && pulses < 200) begin
      scan_pulses(1);
      pulses++;
    end
    if (mac_ready !== 1'b1)
      board.error("test mode: mac_ready stayed low after rst_l2_n");

    // each chain carries its input to its output after a flush, in either polarity
    rst_core_n = 0;
    rst_l2_n = 0;
    change_mode(1, 1, 0);
    scan_in = 16'h0000;
    scan_pulses(SCAN_FLUSH);
    zeros = scan_out;
    scan_in = 16'hFFFF;
    scan_pulses(SCAN_FLUSH);
    ones = scan_out;
    scan_in = 16'h36C9;
    scan_pulses(SCAN_FLUSH);
    mixed = scan_out;
    if ((zeros ^ ones) !== 16'hFFFF || (zeros ^ mixed) !== 16'h36C9)
      board.error($sformatf("scan chains: outputs %h, %h and %h after flushing 0000, ffff and 36c9", zeros, ones, mixed));
    scan_in = 16'h0000;

    // back to functional mode, in reset
    change_mode(0, 0, 1);
    in_test = 0;
    power_up();
  endtask

  // final checks and verdict
  int min_sdus;

  task automatic finish_run();
    check_part();
    $display("summary: %0d packets, %0d pages taken, %0d page beats, %0d release beats (%0d %0d %0d %0d %0d %0d %0d), %0d sdus, %0d aborts, %0d responses, %0d status beats checked, %0d interleavings, %0d core cycles",
             packets_accepted, board.pages_taken, board.page_beats, board.release_beats,
             board.release_by_reason[1], board.release_by_reason[2], board.release_by_reason[3],
             board.release_by_reason[4], board.release_by_reason[5], board.release_by_reason[6],
             board.release_by_reason[7], board.checked_sdus, board.checked_aborts,
             board.checked_responses, board.checked_status, interleaved, core_cycle);
    verdict();
  endtask

  // every expected beat seen and every written page gone
  task automatic check_part();
    wait_quiet();
    board.check_end();
    if (board.pages_written_held() > 0) begin
      int shown;
      int filed;
      filed = 0;
      if (use_model)
        for (int b = 0; b < BEARERS; b++)
          if (model.state[b].held.num() > 0) begin
            filed += model.state[b].held.num();
            $display("model bearer %0d (mode %0d) holds %0d sns, lower %0d high %0d timer %0d",
                     b, model.state[b].mode, model.state[b].held.num(), model.state[b].lower,
                     model.state[b].high, model.state[b].timer_on);
          end
      $display("%0d written pages still held, with %0d sns filed in the reference model", board.pages_written_held(), filed);
      shown = 0;
      foreach (board.page_state[p])
        if (board.page_state[p] != scoreboard::P_TAKEN && shown < 5) begin
          board.error($sformatf("page %08h was written but never left the block (state %0d, first bytes %02h%02h%02h)",
                                p, board.page_state[p], board.memory[p][0], board.memory[p][1], board.memory[p][2]));
          shown++;
        end
    end
    if (board.pages_held() > 64)
      board.error($sformatf("%0d pages taken and never used", board.pages_held()));
    if (board.checked_sdus < min_sdus)
      board.error($sformatf("only %0d sdus checked, at least %0d expected", board.checked_sdus, min_sdus));
  endtask

  task automatic verdict();
    finished = 1;
    if (board.errors > 0) begin
      $display("%0d errors", board.errors);
      $display("BENCH FAIL");
      $error("bench failed");
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  // end-of-run queries check the window state of every bearer
  task automatic query_all(bit counters = 1);
    foreach (bearers[i])
      send_config(bearers[i], 4);
    if (counters)
      send_config(0, 5);
  endtask

  // tests
  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "timers": test_timers();
      "config": test_config();
      "backpressure": test_backpressure();
      "axi_error": test_axi_error();
      "reset_core": test_reset_core();
      "reset_l2": test_reset_l2();
      "reset_both": test_reset_both();
      "review": test_review();
      "capacity": test_capacity();
      "cases": test_cases();
      default: board.error($sformatf("unknown test %s", test_name));
    endcase
    if (test_name != "cases" && $value$plusargs("cases=%s", case_list)) begin
      check_part();
      play_cases(case_list, 1);
    end
  endtask

  // pdu of complete sdus with the given lengths
  function automatic bytes_t whole_sdus(int bearer, int lengths[$], output int sn);
    bearer_tx t;
    int total;
    t = tx[bearer];
    if (t.have_current) begin
      int rest;
      rest = t.current.size() - t.position;
      void'(t.next_pdu(rest, sn));
    end
    total = 0;
    foreach (lengths[i]) begin
      t.forced.push_back(lengths[i]);
      total += lengths[i];
    end
    return t.next_pdu(total, sn, 0, lengths.size());
  endfunction

  // workload: 96-byte pdus of four sdus, every port ready
  task automatic test_workload();
    int pdus;
    int window_first;
    int window_last;
    longint start_cycle;
    longint end_cycle;
    int count;
    pdus = 1600;
    void'($value$plusargs("pdus=%d", pdus));
    window_first = pdus / 5;
    window_last = pdus - pdus / 5;
    for (int i = 0; i < 16; i++) begin
      b_latency_min[i] = 40;
      b_latency_max[i] = 80;
    end
    mac_garbage = 0;
    power_up();
    for (int i = 0; i < 64; i++)
      open_bearer((3 + 31 * i) % 2048, i % 3, 100);
    wait_done();
    count = figure_pages;
    fork
      begin
        while (figure_pages < count + 4 * window_first)
          @(posedge clk_core);
        start_cycle = core_cycle;
        while (figure_pages < count + 4 * window_last)
          @(posedge clk_core);
        end_cycle = core_cycle;
        $display("FIGURE window_cycles %0d", end_cycle - start_cycle);
        $display("FIGURE window_pdus %0d", window_last - window_first);
        if (end_cycle - start_cycle > 8 * (window_last - window_first))
          board.error($sformatf("workload took %0d clk_core cycles for %0d pdus, over 8 per pdu",
                                end_cycle - start_cycle, window_last - window_first));
      end
    join_none
    for (int i = 0; i < pdus; i++) begin
      int bearer;
      int header;
      int data;
      int lengths[$];
      int sn;
      bytes_t bytes;
      bearer = bearers[i % bearers.size()];
      header = (tx[bearer].mode == UM5) ? 6 : 7;
      data = 96 - header;
      lengths.push_back(random.range(12, 26));
      lengths.push_back(random.range(12, 26));
      lengths.push_back(random.range(12, 26));
      lengths.push_back(data - lengths[0] - lengths[1] - lengths[2]);
      bytes = whole_sdus(bearer, lengths, sn);
      if (bytes.size() != 96)
        board.error($sformatf("bench: workload pdu of %0d bytes", bytes.size()));
      wait_room(4);
      send_pdu(bearer, bytes, 0);
    end
    wait_done();
    min_sdus = 4 * pdus;
    query_all();
    wait_done();
  endtask

  task automatic random_knobs();
    loss_percent = 5;
    reorder_percent = 10;
    duplicate_percent = 5;
    segment_percent = 50;
    poll_percent = 5;
    data_min = 10;
    data_max = 300;
    idle_max = 3;
    mac_bubble_percent = 10;
  endtask

  task automatic end_traffic();
    flush_channel();
    wait_quiet();
    drain_timers();
    query_all();
    wait_done();
  endtask

  // random traffic in all three modes
  task automatic test_random();
    int packets;
    packets = 240;
    void'($value$plusargs("packets=%d", packets));
    random_knobs();
    power_up();
    open_mixed(12, 5, 2);
    random_traffic(packets, 100);
    end_traffic();
    min_sdus = packets / 2;
  endtask

  // t-Reordering, status beats and the tick counter
  task automatic test_timers();
    int sn;
    bytes_t bytes[$];
    bearer_tx t;
    power_up();
    open_bearer(40, UM10, 2);
    open_bearer(41, AM, 3);
    open_bearer(42, UM5, 1);
    open_bearer(43, AM, 2);
    wait_done();

    // um timeout skips a piece of an open sdu
    t = tx[40];
    t.forced = '{300, 40, 40};
    for (int i = 0; i < 4; i++)
      bytes.push_back(t.next_pdu(100, sn));
    send_pdu(40, bytes[0]);
    send_pdu(40, bytes[2]);
    send_pdu(40, bytes[3]);
    tick();
    tick();
    tick();

    // am expiry gives a status beat, the retransmission closes the gap
    t = tx[41];
    bytes.delete();
    for (int i = 0; i < 4; i++)
      bytes.push_back(t.next_pdu(80, sn));
    send_pdu(41, bytes[0]);
    send_pdu(41, bytes[2]);
    send_pdu(41, bytes[3]);
    for (int i = 0; i < 4; i++)
      tick();
    send_pdu(41, t.again(1));
    wait_done();

    // poll bit
    send_pdu(41, t.next_pdu(50, sn, 1));
    wait_done();

    // two ticks inside one timer check are both counted
    t = tx[43];
    bytes.delete();
    for (int i = 0; i < 2; i++)
      bytes.push_back(t.next_pdu(60, sn));
    send_pdu(43, bytes[1]);
    wait_quiet();
    model.tick_group++;
    model.share_tick_group = 1;
    model.tick();
    model.tick();
    model.share_tick_group = 0;
    tick_now();
    core_cycles(30);
    tick_now();
    core_cycles(2 * tick_wait);
    wait_quiet();
    send_pdu(43, t.again(0));
    wait_done();

    // um5 window pushed past a missing sn
    t = tx[42];
    for (int i = 0; i < 26; i++) begin
      bytes_t b;
      b = t.next_pdu(random.range(20, 90), sn);
      if (i != 4)
        send_pdu(42, b, random.range(0, 2));
    end
    wait_quiet();
    tick();
    tick();

    walk_overtake();

    // random traffic with ticks
    random_knobs();
    loss_percent = 8;
    random_traffic(120, 40);
    end_traffic();
    min_sdus = 60;
  endtask

  // sn 511 and then sn 1000 push two um windows past 489 missing sns each, which keeps walks in every
  // issue slot. records of other bearers must still take every other slot, so an in-order pdu of a
  // third bearer leaves within a few hundred cycles, against about 1,900 for the walks to end
  localparam int OVERTAKE_LIMIT = 600;

  task automatic walk_overtake();
    int lis[$];
    bytes_t data;
    longint start;
    send_config(44, 1, UM10, 2);
    send_config(45, 1, UM10, 2);
    send_config(46, 1, UM10, 2);
    wait_done();
    for (int i = 0; i < 60; i++)
      data.push_back(8'(random.range(0, 255)));
    send_pdu(44, build_pdu(UM10, 511, 0, lis, data), 0);
    send_pdu(45, build_pdu(UM10, 511, 0, lis, data), 0);
    wait_done();
    send_pdu(44, build_pdu(UM10, 1000, 0, lis, data), 0);
    send_pdu(45, build_pdu(UM10, 1000, 0, lis, data), 0);
    send_pdu(46, build_pdu(UM10, 0, 0, lis, data), 100);
    wait_sent();
    start = core_cycle;
    while (board.expected[46].size() > 0 && core_cycle - start < OVERTAKE_LIMIT)
      @(posedge clk_core);
    if (board.expected[46].size() > 0)
      board.error($sformatf("bearer 46: in-order pdu not delivered %0d cycles after its last beat, behind the walks of bearers 44 and 45",
                            OVERTAKE_LIMIT));
    else
      $display("walk overtake: bearer 46 delivered %0d cycles after its last beat", core_cycle - start);
    send_config(44, 2);
    send_config(45, 2);
    send_config(46, 2);
    wait_done();
  endtask

  // removes a bearer's pending traffic from the channel
  task automatic settle_bearer(int bearer);
    for (int i = delayed.size() - 1; i >= 0; i--)
      if (delayed[i].bearer == bearer) begin
        send_pdu(bearer, delayed[i].bytes, 0);
        delayed.delete(i);
      end
    if (lost.exists(bearer))
      while (lost[bearer].size() > 0)
        retransmit(bearer);
    wait_sent();
  endtask

  // configuration packets amid traffic
  task automatic test_config();
    int next_bearer;
    int sn;
    random_knobs();
    loss_percent = 3;
    reorder_percent = 5;
    segment_percent = 30;
    power_up();
    open_mixed(9, 100, 2);
    next_bearer = 1500;
    for (int round = 0; round < 12; round++) begin
      int bearer;
      random_traffic(25);
      send_config(pick_bearer(), 4);
      if (round % 3 == 0)
        send_config(0, 5);
      bearer = pick_bearer();
      case (round % 6)
        0: begin
          // a new bearer mid-traffic
          open_bearer(next_bearer, round % 3, 3);
          next_bearer++;
        end
        1: begin
          // release, pdus to the released bearer, set up again
          settle_bearer(bearer);
          if (!model.state[bearer].open && !tx[bearer].have_current) begin
            send_config(bearer, 2);
            send_pdu(bearer, tx[bearer].next_pdu(40, sn));
            send_config(bearer, 4);
            send_config(bearer, 1, tx[bearer].mode, 2);
            tx[bearer] = new(bearer, tx[bearer].mode, random);
          end
        end
        2, 4: begin
          // re-establishment with held sns
          settle_bearer(bearer);
          tx[bearer].next_pdu(60, sn);
          send_pdu(bearer, tx[bearer].next_pdu(60, sn));
          send_pdu(bearer, tx[bearer].next_pdu(60, sn));
          send_config(bearer, 3);
          tx[bearer] = new(bearer, tx[bearer].mode, random);
        end
        3: begin
          // mode change followed at once by a pdu of the new mode
          settle_bearer(bearer);
          if (!model.state[bearer].open) begin
            int mode;
            mode = (tx[bearer].mode + 1) % 3;
            send_config(bearer, 1, mode, 2);
            tx[bearer] = new(bearer, mode, random);
            send_pdu(bearer, tx[bearer].next_pdu(70, sn), 0);
          end
        end
        5: begin
          // release right after an in-order pdu
          int lengths[$];
          settle_bearer(bearer);
          if (!model.state[bearer].open) begin
            lengths = '{30, 40};
            send_pdu(bearer, whole_sdus(bearer, lengths, sn), 0);
            send_config(bearer, 2, 0, 0, 0);
            send_config(bearer, 1, tx[bearer].mode, 2);
            tx[bearer] = new(bearer, tx[bearer].mode, random);
          end
        end
      endcase
      send_config(bearer, 9);
      send_config(1999, 4);
      if (round % 4 == 3)
        tick();
    end
    end_traffic();
    min_sdus = 80;
  endtask

  // stalls on every output stream, and slow write responses
  task automatic test_backpressure();
    int sn;
    bearer_tx t;
    for (int i = 0; i < 16; i++) begin
      b_latency_min[i] = 10;
      b_latency_max[i] = 60;
    end
    b_latency_min[0] = 150;
    b_latency_max[0] = 150;
    power_up();
    open_mixed(9, 300, 2);
    open_bearer(60, UM5, 4);
    wait_done();

    // um5 in order at one pdu per 8 cycles, engine 0 answered 150 cycles late
    for (int i = 0; i < 64; i++) begin
      int lengths[$];
      lengths = '{20, 20, 20, 35};
      wait_room(3);
      send_pdu(60, whole_sdus(60, lengths, sn), 1);
    end
    wait_done();

    // um5 running 40 pdus while pdcp is stalled
    pdcp_hold = 1;
    for (int i = 0; i < 40; i++) begin
      int lengths[$];
      lengths = '{random.range(10, 60)};
      send_pdu(60, whole_sdus(60, lengths, sn), 0);
    end
    core_cycles(3000);
    pdcp_hold = 0;
    wait_done();

    // random traffic against stalls
    random_knobs();
    pdcp_ready_percent = 60;
    pp_percent = 50;
    aw_percent = 70;
    w_percent = 70;
    b_percent = 60;
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          core_cycles(1500);
          pdcp_hold = 1;
          core_cycles(500);
          pdcp_hold = 0;
          pp_hold = 1;
          core_cycles(200);
          pp_hold = 0;
        end
      end
      random_traffic(250, 80);
    join
    end_traffic();
    min_sdus = 300;
  endtask

  // error responses drop their pdus
  task automatic test_axi_error();
    random_knobs();
    duplicate_percent = 0;
    loss_percent = 0;
    error_percent = 8;
    for (int i = 0; i < 16; i++) begin
      b_latency_min[i] = 5;
      b_latency_max[i] = 40;
    end
    power_up();
    open_mixed(9, 700, 2);
    for (int i = 0; i < 6; i++) begin
      random_traffic(50);
      wait_quiet();
      foreach (lost[b])
        while (lost[b].size() > 0)
          retransmit(b);
      tick();
    end
    error_percent = 0;
    end_traffic();
    if (axi_errors_sent == 0 || board.release_by_reason[6] == 0)
      board.error($sformatf("%0d error responses sent, %0d pages released for them", axi_errors_sent,
                            board.release_by_reason[6]));
    min_sdus = 80;
  endtask

  // bearers of whole-sdu pdus for the reset runs
  task automatic reset_bearers();
    tx.delete();
    bearers.delete();
    delayed.delete();
    lost.delete();
    for (int i = 0; i < 4; i++)
      open_bearer(200 + 3 * i, UM10, 1);
    open_bearer(230, AM, 1);
    open_bearer(231, AM, 1);
    wait_done();
  endtask

  task automatic whole_traffic(int packets, int big_percent = 5);
    for (int i = 0; i < packets; i++) begin
      int bearer;
      int lengths[$];
      int sn;
      bearer = pick_bearer();
      lengths.push_back(random.chance(big_percent) ? random.range(600, 1500) : random.range(8, 200));
      if (random.chance(40))
        lengths.push_back(random.range(8, 200));
      wait_room();
      send_pdu(bearer, whole_sdus(bearer, lengths, sn), random.range(0, 2));
    end
  endtask

  // one pdu, then a reset some cycles after its beat was taken
  task automatic sweep_point(int delay, bit core, bit l2, ref mac_packet probe);
    int sn;
    int lengths[$];
    int accepted;
    lengths.push_back(random.range(4, 24));
    if (delay % 2)
      lengths.push_back(random.range(30, 50));
    wait_quiet();
    accepted = packets_accepted;
    probe = new_packet(0, bearers[0], whole_sdus(bearers[0], lengths, sn), 0);
    send(probe);
    while (mac_valid !== 1'b1 || mac_ready !== 1'b1)
      @(posedge clk_core);
    core_cycles(delay);
    fork
      if (core)
        pulse_core_reset();
      if (l2)
        pulse_l2_reset();
    join
  endtask

  task automatic after_core_reset();
    tx.delete();
    bearers.delete();
    delayed.delete();
    lost.delete();
    for (int i = 0; i < 4; i++)
      open_bearer(200 + 3 * i, UM10, 1);
    open_bearer(230, AM, 1);
    open_bearer(231, AM, 1);
  endtask

  // rst_core_n alone
  task automatic test_reset_core();
    mac_packet probe;
    for (int i = 0; i < 16; i++) begin
      b_latency_min[i] = 30;
      b_latency_max[i] = 90;
    end
    power_up();
    reset_bearers();

    // mid-traffic, with every input active in the first cycle after
    for (int k = 0; k < 3; k++) begin
      fork
        whole_traffic(60, 10);
        begin
          core_cycles(random.range(200, 700));
          pulse_core_reset();
          @(posedge clk_core);
          ms_tick <= 1;
          @(posedge clk_core);
          ms_tick <= 0;
        end
      join
      wait_sent();
      after_core_reset();
      whole_traffic(20);
      wait_done();
    end

    // each cycle of a beat's way into the core
    for (int delay = 0; delay < 14; delay++) begin
      sweep_point(delay, 1, 0, probe);
      after_core_reset();
      wait_done();
      whole_traffic(2);
      wait_done();
    end
    query_all(0);
    wait_done();
    min_sdus = 60;
  endtask

  // rst_l2_n alone
  task automatic test_reset_l2();
    mac_packet probe;
    int sn;
    resend_after_l2_reset = 1;
    power_up();
    reset_bearers();

    // mid-traffic, the mac either reset with it or carrying on
    for (int k = 0; k < 3; k++) begin
      fork
        whole_traffic(50, 10);
        begin
          core_cycles(random.range(150, 500));
          pulse_l2_reset();
        end
      join
      wait_sent();
      resend_at_risk();
      wait_done();
    end

    // cut in the middle of a 47-beat pdu
    begin
      int lengths[$];
      int start_beats;
      lengths = '{1500};
      wait_quiet();
      start_beats = mac_beats_accepted;
      send_pdu(bearers[1], whole_sdus(bearers[1], lengths, sn), 0);
      while (mac_beats_accepted < start_beats + 20)
        @(posedge clk_core);
      pulse_l2_reset();
      wait_sent();
      resend_at_risk();
      wait_done();
    end

    // each cycle of a beat's way into the core
    for (int delay = 0; delay < 12; delay++) begin
      sweep_point(delay, 0, 1, probe);
      wait_sent();
      resend_at_risk();
      wait_done();
    end
    query_all(0);
    wait_done();
    min_sdus = 60;
  endtask

  // both resets together
  task automatic test_reset_both();
    mac_packet probe;
    power_up();
    test_mode_checks();
    reset_bearers();
    for (int k = 0; k < 3; k++) begin
      fork
        whole_traffic(60, 10);
        begin
          core_cycles(random.range(200, 700));
          fork
            pulse_core_reset();
            pulse_l2_reset();
          join
        end
      join
      wait_sent();
      after_core_reset();
      whole_traffic(20);
      wait_done();
    end
    for (int delay = 0; delay < 10; delay++) begin
      sweep_point(delay, 1, 1, probe);
      after_core_reset();
      wait_done();
      whole_traffic(2);
      wait_done();
    end
    query_all(0);
    wait_done();
    min_sdus = 40;
  endtask

  // both ways of a directory set hold entries and are hit. the set is {bearer[4:0], bearer[10:5]} xor
  // sn, so sn s of bearer 24 shares a set with sn s ^ 1 of bearer 56
  task automatic directory_ways();
    bearer_tx a;
    bearer_tx b;
    bytes_t a_pdus[$];
    bytes_t b_pdus[$];
    int sn;
    open_bearer(24, UM10, 50);
    open_bearer(56, AM, 50);
    wait_done();
    a = tx[24];
    b = tx[56];
    for (int i = 0; i < 5; i++) begin
      a_pdus.push_back(a.next_pdu(random.range(40, 200), sn));
      b_pdus.push_back(b.next_pdu(random.range(40, 200), sn));
    end

    // a2 then b3 in one set, b2 then a3 in another, so each order of filing is hit
    send_pdu(24, a_pdus[2]);
    send_pdu(56, b.again(3, 0, 20));
    send_pdu(56, b.again(3, 20));
    send_pdu(56, b_pdus[3]);
    send_pdu(24, a_pdus[2]);
    send_pdu(56, b.again(2, 0, 30));
    send_pdu(24, a_pdus[3]);
    send_pdu(56, b.again(2, 30));
    send_pdu(24, a_pdus[3]);
    send_pdu(56, b.again(2, 10, 30));

    // the gaps fill and each walk passes both ways
    send_pdu(24, a_pdus[1]);
    send_pdu(24, a_pdus[4]);
    send_pdu(56, b_pdus[1]);
    send_pdu(56, b_pdus[4]);
    send_pdu(24, a_pdus[0]);
    send_pdu(56, b_pdus[0]);
    wait_done();
    send_config(24, 4);
    send_config(56, 4);
    send_config(0, 5);
    wait_done();
  endtask

  // a case for each review finding
  task automatic test_review();
    int sn;
    int other_sn;
    bearer_tx t;
    bytes_t b;
    bytes_t saved[$];
    power_up();
    open_bearer(10, UM10, 2);
    open_bearer(11, AM, 2);
    open_bearer(12, UM5, 2);
    open_bearer(14, UM10, 2);
    open_bearer(15, AM, 50);
    open_bearer(16, UM10, 2);
    open_bearer(17, UM10, 2);
    open_bearer(18, AM, 2);
    open_bearer(19, AM, 2);
    open_bearer(20, UM10, 2);
    wait_done();
    send_config(0, 5);
    directory_ways();

    // back-to-back records on one bearer, duplicates one to four records behind
    for (int k = 0; k <= 4; k++) begin
      for (int which = 10; which <= 11; which++) begin
        t = tx[which];
        b = t.next_pdu(random.range(30, 90), sn);
        send_pdu(which, b, 0);
        for (int j = 0; j < k; j++)
          send_pdu((k % 2) ? which : 12, tx[(k % 2) ? which : 12].next_pdu(random.range(20, 60), other_sn), 0);
        send_pdu(which, b, 0);
      end
    end
    wait_done();
    send_config(0, 5);

    // modes interleaved, and a mode change followed at once by a pdu
    for (int i = 0; i < 30; i++) begin
      int which;
      which = 10 + i % 3;
      send_pdu(which, tx[which].next_pdu(random.range(10, 200), sn), 0);
    end
    send_config(13, 1, UM10, 2);
    tx[13] = new(13, UM10, random);
    send_pdu(13, tx[13].next_pdu(50, sn), 0);
    send_config(13, 1, UM5, 2, 0);
    tx[13] = new(13, UM5, random);
    send_pdu(13, tx[13].next_pdu(50, sn), 0);
    send_pdu(13, tx[13].next_pdu(50, sn), 0);
    wait_done();
    send_config(0, 5);

    // one sdu over 17 pdus, then a timeout skipping a piece of an open sdu
    t = tx[14];
    t.forced = '{17 * 90, 300, 100};
    for (int i = 0; i < 17; i++)
      send_pdu(14, t.next_pdu(90, sn), 0);
    saved.delete();
    for (int i = 0; i < 4; i++)
      saved.push_back(t.next_pdu(100, sn));
    send_pdu(14, saved[0]);
    send_pdu(14, saved[2]);
    send_pdu(14, saved[3]);
    tick();
    tick();
    tick();

    // segments: a hole then its fill, the reverse order, a fifth range, a held range inside
    t = tx[15];
    t.forced = '{120, 80, 100, 300, 300, 300};
    for (int i = 0; i < 4; i++)
      void'(t.next_pdu(300, sn));
    send_pdu(15, t.again(0, 0, 100));
    send_pdu(15, t.again(0, 200, 300));
    send_pdu(15, t.again(0, 100, 300));
    send_pdu(15, t.again(1, 200, 300));
    send_pdu(15, t.again(1, 0, 100));
    send_pdu(15, t.again(1, 100, 200));
    send_pdu(15, t.again(2, 5, 10));
    send_pdu(15, t.again(2, 20, 30));
    send_pdu(15, t.again(2, 40, 50));
    send_pdu(15, t.again(2, 60, 70));
    send_pdu(15, t.again(2, 80, 90));
    send_pdu(15, t.again(2));
    send_pdu(15, t.again(3, 40, 60));
    send_pdu(15, t.again(3, 0, 100));
    send_pdu(15, t.again(3, 100, 300));
    send_pdu(15, t.again(3, 0, 300));
    wait_done();
    send_config(0, 5);

    // release right after an in-order pdu
    begin
      int lengths[$];
      lengths = '{25, 35};
      send_pdu(16, whole_sdus(16, lengths, sn), 0);
      send_config(16, 2, 0, 0, 0);
      send_pdu(16, tx[16].next_pdu(30, sn), 0);
      send_config(16, 4);
      send_config(16, 2);
      send_config(16, 3);
      send_config(16, 1, UM10, 2);
      tx[16] = new(16, UM10, random);
      send_pdu(16, tx[16].next_pdu(30, sn), 0);
    end
    wait_done();
    send_config(0, 5);

    // 9,600 and 9,601-byte pdus
    begin
      int lengths[$];
      lengths = '{2000, 2000, 2000, 2000, 1592};
      b = whole_sdus(17, lengths, sn);
      if (b.size() != 9600)
        board.error($sformatf("bench: %0d-byte pdu for the 9,600 case", b.size()));
      send_pdu(17, b);
      lengths = '{2000, 2000, 2000, 2000, 1593};
      b = whole_sdus(17, lengths, sn);
      if (b.size() != 9601)
        board.error($sformatf("bench: %0d-byte pdu for the 9,601 case", b.size()));
      send_pdu(17, b);
      lengths = '{40};
      send_pdu(17, whole_sdus(17, lengths, sn));
    end
    wait_done();
    send_config(0, 5);
    tick();
    tick();

    // 127 lis, 128 lis, 153 sdus of 60 bytes, one 9,408-byte sdu
    begin
      int lengths[$];
      t = tx[18];
      for (int i = 0; i < 128; i++)
        lengths.push_back(10);
      send_pdu(18, whole_sdus(18, lengths, sn));
      lengths.push_back(10);
      b = whole_sdus(18, lengths, sn);
      send_pdu(18, b);
      send_pdu(18, t.again(sn, 0, 640));
      send_pdu(18, t.again(sn, 640, 1290));
      lengths.delete();
      for (int i = 0; i < 153; i++)
        lengths.push_back(60);
      b = whole_sdus(18, lengths, sn);
      if (b.size() != 9410)
        board.error($sformatf("bench: %0d-byte pdu for the 153-sdu case", b.size()));
      send_pdu(18, b);
      send_pdu(18, t.again(sn, 0, 3060));
      send_pdu(18, t.again(sn, 3060, 6120));
      send_pdu(18, t.again(sn, 6120, 9180));
      lengths = '{9408};
      b = whole_sdus(18, lengths, sn);
      if (b.size() != 9410)
        board.error($sformatf("bench: %0d-byte pdu for the one-sdu case", b.size()));
      send_pdu(18, b);
    end
    wait_done();
    send_config(0, 5);

    // a waiting bearer gets sn 7 and sn 6 of 74 pages each, then sn 5
    begin
      int lengths[$];
      t = tx[19];
      for (int i = 0; i < 5; i++) begin
        lengths = '{random.range(10, 100)};
        send_pdu(19, whole_sdus(19, lengths, sn));
      end
      wait_done();
    send_config(0, 5);
      saved.delete();
      lengths = '{60};
      saved.push_back(whole_sdus(19, lengths, sn));
      lengths = '{9408};
      saved.push_back(whole_sdus(19, lengths, sn));
      saved.push_back(whole_sdus(19, lengths, sn));
      send_pdu(19, saved[2], 0);
      send_pdu(19, saved[1], 0);
      send_pdu(19, saved[0], 0);
    end
    wait_done();
    send_config(0, 5);

    // malformed pdus; their release beats come ahead of the next response
    begin
      int lis[$];
      bytes_t data;
      t = tx[20];
      for (int i = 0; i < 50; i++)
        data.push_back(random.range(0, 255));
      lis = '{0};
      send_pdu(20, build_pdu(UM10, t.next_sn, 0, lis, data));
      lis = '{50};
      send_pdu(20, build_pdu(UM10, t.next_sn, 0, lis, data));
      lis = '{20, 30};
      send_pdu(20, build_pdu(UM10, t.next_sn, 0, lis, data));
      lis.delete();
      send_pdu(11, build_pdu(AM, tx[11].next_sn, 0, lis, data, 0));
      send_pdu(21, build_pdu(UM10, 0, 0, lis, data));
      wait_done();
    send_config(0, 5);
      check_drop_order = 1;
      send_pdu(20, build_pdu(UM10, t.next_sn, 0, '{0}, data));
      send_config(20, 4, 0, 0, 0);
      wait_done();
    send_config(0, 5);
      check_drop_order = 0;
      send_config(21, 4);
      send_config(21, 2);
      send_config(21, 7);
      send_pdu(20, t.next_pdu(40, sn));
    end
    wait_done();
    send_config(0, 5);

    flush_channel();
    drain_timers();
    query_all();
    wait_done();
    send_config(0, 5);
    min_sdus = 300;
  endtask

  // the descriptor pool filled behind a missing am sn
  task automatic fill_pool(int fill, bytes_t first, ref bytes_t held[$]);
    int sn;
    held.delete();
    for (int i = 0; i <= fill; i++) begin
      int lengths[$];
      bytes_t b;
      lengths = '{100, 100, 100, 100};
      if (i == 0 && first.size() > 0)
        b = first;
      else
        b = whole_sdus(77, lengths, sn);
      held.push_back(b);
      if (i > 0) begin
        wait_room(3);
        send_pdu(77, b, 0);
      end
    end
    wait_quiet();
    $display("pool filled: %0d pages held, %0d pdus dropped so far", board.pages_held(), board.release_by_reason[1] / 4);
    if (board.release_by_reason[1] == 0)
      board.error("no pdu was dropped with the pool at its reserve");
  endtask

  task automatic test_capacity();
    int sn;
    int lengths[$];
    bytes_t lost;
    bytes_t big;
    bytes_t held[$];
    longint start_cycle;
    int start_pages;
    int filed_pages;
    int released;
    int fill;
    fill = 511;
    void'($value$plusargs("fill=%d", fill));
    power_up();
    open_bearer(77, AM, 200);
    open_bearer(78, UM10, 2);
    open_bearer(79, AM, 200);
    wait_done();

    // sn 0 of bearer 77 is dropped whole for its 152 lis, and the pool fills behind it
    for (int i = 0; i < 153; i++)
      lengths.push_back(60);
    lost = whole_sdus(77, lengths, sn);
    if (sn != 0 || lost.size() != 9410)
      board.error($sformatf("bench: sn %0d of %0d bytes for the 153-sdu case", sn, lost.size()));
    send_pdu(77, lost, 0);
    fill_pool(fill, lost, held);

    // out-of-order pdus stop at the reserve. the engines' indexes fetched ahead count as taken, and a
    // pdu of four pages refused near the end can leave three more free
    filed_pages = board.pages_written_held();
    if (filed_pages > DESCRIPTORS - RESERVE || filed_pages < DESCRIPTORS - RESERVE - 2 * ENGINES - 3)
      board.error($sformatf("out-of-order pdus hold %0d descriptors, expected %0d to %0d", filed_pages,
                            DESCRIPTORS - RESERVE - 2 * ENGINES - 3, DESCRIPTORS - RESERVE));

    // other bearers still run; each pdu is sent once its predecessor has passed the window, since
    // one that follows within about 32 cycles sees a stale lower edge and may be refused
    for (int i = 0; i < 20; i++) begin
      send_pdu(78, tx[78].next_pdu(random.range(20, 200), sn));
      wait_quiet();
    end

    // a lower-edge pdu of 200 pages (72 pieces of 129 bytes and 56 short ones) fits the reserve
    lengths.delete();
    for (int i = 0; i < 128; i++)
      lengths.push_back(i < 72 ? 129 : (i < 127 ? 2 : 9));
    big = whole_sdus(79, lengths, sn);
    if (big.size() != MAX_PDU)
      board.error($sformatf("bench: %0d-byte pdu for the 200-page case", big.size()));
    released = board.release_by_reason[1];
    start_pages = figure_pages;
    send_pdu(79, big, 0);
    wait_quiet();
    $display("lower-edge pdu of 200 pages: %0d page beats, %0d pages released", figure_pages - start_pages,
             board.release_by_reason[1] - released);
    if (board.release_by_reason[1] != released || board.expected[79].size() > 0)
      board.error($sformatf("lower-edge pdu of 200 pages at the reserve: %0d pages released, %0d sdus missing",
                            board.release_by_reason[1] - released, board.expected[79].size()));

    // sn 0 again as two segments of 78 and 76 pieces. each needs the reserve and streams at once; the
    // second waits until the first is through, so that its lookup sees the delivered offset
    released = board.release_by_reason[1];
    send_pdu(77, tx[77].again(0, 0, 4650), 0);
    wait_quiet();
    if (model.state[77].delivered != 4650)
      board.error($sformatf("bench: model delivered offset %0d after the first segment", model.state[77].delivered));
    start_pages = figure_pages;
    send_pdu(77, tx[77].again(0, 4650), 0);
    wait_sent();
    start_cycle = core_cycle;
    wait_quiet();
    $display("FIGURE drain_beats %0d", figure_pages - start_pages);
    $display("FIGURE drain_cycles %0d", last_activity - start_cycle);
    $display("window drained: %0d of %0d filed pages sent", filed_pages - board.pages_written_held(), filed_pages);
    if (board.release_by_reason[1] != released)
      board.error($sformatf("segments of the lower-edge sn refused: %0d pages released",
                            board.release_by_reason[1] - released));
    for (int i = 0; i < board.expected[77].size(); i++)
      if (board.expected[77][i].sn_first == 0) begin
        board.error("sn 0 of 153 sdus not delivered from its two segments");
        break;
      end
    if (figure_pages - start_pages < 4 * fill / 2)
      board.error($sformatf("the missing sn let only %0d page beats out", figure_pages - start_pages));

    // whatever was dropped is sent again
    for (int i = 1; i <= fill; i++) begin
      wait_room(3);
      send_pdu(77, held[i], 0);
    end
    wait_done();
    send_config(77, 4);
    send_config(79, 4);
    wait_done();
    min_sdus = 2000;
  endtask

  // cases written by the reference model
  logic [63:0] case_words [0:262143];
  int case_entries;

  task automatic load_expected(string name);
    int i;
    foreach (case_words[k])
      case_words[k] = 64'h0;
    $readmemh({"tests/cases/", name, ".out"}, case_words);
    i = 0;
    forever begin
      logic [63:0] w;
      w = case_words[i];
      case_entries++;
      case (w[63:56])
        8'hE1: begin
          expect_item item;
          int length;
          int bearer;
          item = new;
          item.kind = E_SDU;
          bearer = w[47:37];
          length = w[36:23];
          item.sn_first = -1;
          item.cause = case_entries;
          for (int k = 0; k < length; k++)
            item.data.push_back(case_words[i + 1 + k / 8][63 - 8 * (k % 8) -: 8]);
          board.expected[bearer].push_back(item);
          i += 1 + (length + 7) / 8;
        end
        8'hE2: begin
          expect_item item;
          item = new;
          item.kind = E_ABORT;
          item.sn_first = w[9:0];
          item.cause = case_entries;
          board.expected[w[47:37]].push_back(item);
          i++;
        end
        8'hE3, 8'hE4: begin
          expect_item item;
          item = new;
          item.beat = {case_words[i + 1], case_words[i + 2]};
          item.group = -1;
          item.cause = case_entries;
          board.control.push_back(item);
          i += 3;
        end
        8'hFF: break;
        default: begin
          board.error($sformatf("tests/cases/%s.out: word %0d is %h", name, i, w));
          break;
        end
      endcase
    end
  endtask

  task automatic stall_pdcp(int cycles);
    pdcp_hold = 1;
    core_cycles(cycles);
    pdcp_hold = 0;
  endtask

  task automatic play_stimulus(string name);
    int i;
    foreach (case_words[k])
      case_words[k] = 64'h0;
    $readmemh({"tests/cases/", name, ".in"}, case_words);
    i = 0;
    forever begin
      logic [63:0] w;
      w = case_words[i];
      case (w[63:56])
        8'hA5: begin
          int length;
          bytes_t bytes;
          length = w[36:23];
          for (int k = 0; k < length; k++)
            bytes.push_back(case_words[i + 1 + k / 8][63 - 8 * (k % 8) -: 8]);
          send(new_packet(w[48], w[47:37], bytes, w[22:7]));
          i += 1 + (length + 7) / 8;
        end
        8'hB1: begin
          wait_sent();
          core_cycles(w[31:0]);
          i++;
        end
        8'hC3: begin
          wait_sent();
          tick_now();
          i++;
        end
        8'hD1: begin
          wait_sent();
          fork
            stall_pdcp(w[31:0]);
          join_none
          i++;
        end
        8'hD2: begin
          b_latency_min[w[35:32]] = w[31:0];
          b_latency_max[w[35:32]] = w[31:0];
          i++;
        end
        8'hFF: break;
        default: begin
          board.error($sformatf("tests/cases/%s.in: word %0d is %h", name, i, w));
          break;
        end
      endcase
    end
  endtask

  // each case from its own reset, with its entries in the listed order
  task automatic play_cases(string list, bit reset_first);
    string names[$];
    string current;
    current = "";
    for (int i = 0; i < list.len(); i++) begin
      if (list[i] == ",") begin
        names.push_back(current);
        current = "";
      end else
        current = {current, list.substr(i, i)};
    end
    if (current != "")
      names.push_back(current);
    if (names.size() == 0)
      board.error("empty +cases= list");
    use_model = 0;
    file_control = 1;
    board.strict_order = 1;
    min_sdus = 0;
    foreach (names[n]) begin
      int sdus_before;
      if (reset_first || n > 0) begin
        pulse_core_reset();
        wait_mac_ready();
      end
      default_knobs();
      watchdog_base = core_cycle;
      $display("case %s", names[n]);
      sdus_before = board.checked_sdus;
      load_expected(names[n]);
      play_stimulus(names[n]);
      wait_done();
      check_part();
      if (board.checked_sdus == sdus_before)
        board.error($sformatf("case %s checked no sdu", names[n]));
    end
  endtask

  task automatic test_cases();
    if (!$value$plusargs("cases=%s", case_list))
      board.error("no +cases= list");
    power_up();
    play_cases(case_list, 0);
  endtask

  // watchdog
  initial begin
    longint limit;
    limit = 400000;
    void'($value$plusargs("watchdog=%d", limit));
    #1;
    while (core_cycle - watchdog_base <= limit)
      @(posedge clk_core);
    if (!finished) begin
      board.error($sformatf("watchdog: test %s still running after %0d clk_core cycles", test_name, limit));
      $display("at the watchdog: %0d packets queued, mac_valid %b, mac_ready %b, %0d pages held, %0d written, %0d expected items, last activity at cycle %0d",
               mac_queue.size(), mac_valid, mac_ready, board.pages_held(), board.pages_written_held(),
               board.pending_required(), last_activity);
      board.check_end();
      verdict();
    end
  end

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace_bearer = -1;
    void'($value$plusargs("trace=%d", trace_bearer));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    random = new(seed);
    jitter = new(seed + 7919);
    board = new;
    model = new(board);
    use_model = 1;
    file_control = 0;
    check_drop_order = 0;
    mac_ready_reported = 0;
    min_sdus = 1;
    core_cycle = 0;
    watchdog_base = 0;
    case_entries = 0;
    l2_cycle = 0;
    last_activity = 0;
    last_l2_edge = 0;
    mac_queue.delete();
    mac_current = null;
    mac_beat = 0;
    mac_gap = 0;
    mac_busy = 0;
    mac_beats_accepted = 0;
    packets_accepted = 0;
    packets_sent = 0;
    packets_finished = 0;
    packet_index = 0;
    pointer_base = 32'(random.next());
    pointer_count = 0;
    axi_errors_sent = 0;
    bursts = 0;
    foreach (b_last_due[i])
      b_last_due[i] = 0;
    core_low_edges = 0;
    l2_low_edges = 0;
    core_low_l2_edges = 0;
    core_release_cycle = 0;
    core_flushed = 0;
    interleaved = 0;
    last_page_bearer = -1;
    figure_pages = 0;
    finished = 0;
    resend_after_l2_reset = 0;
    prev_awvalid = 0;
    prev_wvalid = 0;
    prev_pdcp_valid = 0;
    default_knobs();
    rst_core_n = 0;
    rst_l2_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    clocks_stopped = 0;
    in_test = 0;
    mac_valid = 0;
    mac_data = '0;
    mac_sop = 0;
    mac_eop = 0;
    mac_bytes = 0;
    mac_kind = 0;
    mac_bearer = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bid = 0;
    axi_bresp = 0;
    b_id_driven = 0;
    pp_valid = 0;
    pp_ptr = 0;
    pdcp_ready = 0;
    ms_tick = 0;
    $display("test %s, seed %0d, clk_core %0.4f ns, clk_l2 %0.4f ns", test_name, seed, core_period, l2_period);
    run_test();
    finish_run();
  end

endmodule
