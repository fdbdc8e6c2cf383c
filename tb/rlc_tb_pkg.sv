package rlc_tb_pkg;

  typedef bit [7:0] bytes_t[$];
  typedef int int_q_t[$];

  localparam int UM5 = 0;
  localparam int UM10 = 1;
  localparam int AM = 2;

  localparam int BEARERS = 2048;
  localparam int MAX_PDU = 9600;
  localparam int DESCRIPTORS = 2048;
  localparam int RESERVE = 200;
  localparam int ENGINES = 3;

  // pdcp beat types
  localparam int T_PAGE = 1;
  localparam int T_RELEASE = 2;
  localparam int T_ABORT = 3;
  localparam int T_RESPONSE = 4;
  localparam int T_STATUS = 5;

  function automatic int modulo(int value, int base);
    int r;
    r = value % base;
    if (r < 0)
      r += base;
    return r;
  endfunction

  function automatic int sn_modulus(int mode);
    return (mode == UM5) ? 32 : 1024;
  endfunction

  // xorshift, identical in every simulator
  class rng;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E3779B97F4A7C15 ^ {32'h0, seed};
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // one packet for the mac driver
  class mac_packet;
    bit kind;
    int bearer;
    bytes_t bytes;
    int idle;
    bit axi_error;
    bit poisoned;
    int index;
    longint done_beat;

    function new();
      kind = 0;
      bearer = 0;
      idle = 0;
      axi_error = 0;
      poisoned = 0;
      index = 0;
      done_beat = 0;
    endfunction
  endclass

  // pdu header and pieces
  function automatic bytes_t build_pdu(int mode, int sn, int fi, int lis[$], const ref bytes_t data,
                                       input bit dc = 1, input bit rf = 0, input bit poll = 0,
                                       input bit lsf = 0, input int so = 0);
    bytes_t b;
    bit [9:0] s;
    bit e;
    bit [11:0] element;
    bit [11:0] previous;
    s = sn[9:0];
    e = lis.size() > 0;
    case (mode)
      UM5: b.push_back({fi[1:0], e, s[4:0]});
      UM10: begin
        b.push_back({3'b000, fi[1:0], e, s[9:8]});
        b.push_back(s[7:0]);
      end
      default: begin
        b.push_back({dc, rf, poll, fi[1:0], e, s[9:8]});
        b.push_back(s[7:0]);
        if (rf) begin
          b.push_back({lsf, so[14:8]});
          b.push_back(so[7:0]);
        end
      end
    endcase
    for (int k = 0; k < lis.size(); k++) begin
      element = {(k < lis.size() - 1) ? 1'b1 : 1'b0, lis[k][10:0]};
      if (k % 2 == 0) begin
        b.push_back(element[11:4]);
        previous = element;
        if (k == lis.size() - 1)
          b.push_back({element[3:0], 4'b0000});
      end else begin
        b.push_back({previous[3:0], element[11:8]});
        b.push_back(element[7:0]);
      end
    end
    foreach (data[i])
      b.push_back(data[i]);
    return b;
  endfunction

  // decoded pdu, as the receive rules see it
  class pdu_info;
    bit ok;
    int sn;
    int fi;
    bit dc;
    bit rf;
    bit poll;
    bit lsf;
    int so;
    bytes_t data;
    int lis[$];
    bit start_at[];
    bit end_at[];

    function new();
      ok = 0;
      sn = 0;
      fi = 0;
      dc = 0;
      rf = 0;
      poll = 0;
      lsf = 0;
      so = 0;
    endfunction
  endclass

  function automatic pdu_info parse_pdu(int mode, bytes_t b);
    pdu_info p;
    int header;
    int bit_position;
    bit e;
    int total;
    int length;
    int position;
    p = new;
    p.ok = 0;
    length = b.size();
    if (length > MAX_PDU || length < 1)
      return p;
    case (mode)
      UM5: begin
        p.fi = b[0][7:6];
        e = b[0][5];
        p.sn = b[0][4:0];
        header = 1;
        p.dc = 1;
      end
      UM10: begin
        if (length < 2)
          return p;
        p.fi = b[0][4:3];
        e = b[0][2];
        p.sn = {b[0][1:0], b[1]};
        header = 2;
        p.dc = 1;
      end
      default: begin
        if (length < 2)
          return p;
        p.dc = b[0][7];
        p.rf = b[0][6];
        p.poll = b[0][5];
        p.fi = b[0][4:3];
        e = b[0][2];
        p.sn = {b[0][1:0], b[1]};
        header = 2;
        if (!p.dc)
          return p;
        if (p.rf) begin
          if (length < 4)
            return p;
          p.lsf = b[2][7];
          p.so = {b[2][6:0], b[3]};
          header = 4;
        end else begin
          p.lsf = 1;
          p.so = 0;
        end
      end
    endcase
    bit_position = header * 8;
    while (e) begin
      bit [11:0] element;
      int byte_index;
      byte_index = bit_position / 8;
      if (byte_index + 1 >= length)
        return p;
      if (bit_position % 8 == 0)
        element = {b[byte_index], b[byte_index + 1][7:4]};
      else
        element = {b[byte_index][3:0], b[byte_index + 1]};
      e = element[11];
      p.lis.push_back(int'(element[10:0]));
      bit_position += 12;
      if (p.lis.size() > 127)
        return p;
    end
    header = (bit_position + 7) / 8;
    if (header >= length)
      return p;
    total = 0;
    foreach (p.lis[i]) begin
      if (p.lis[i] == 0)
        return p;
      total += p.lis[i];
    end
    if (total >= length - header)
      return p;
    if (p.so + length - header > MAX_PDU)
      return p;
    for (int i = header; i < length; i++)
      p.data.push_back(b[i]);
    p.start_at = new[p.data.size() + 1];
    p.end_at = new[p.data.size() + 1];
    position = 0;
    for (int i = 0; i <= p.lis.size(); i++) begin
      int piece;
      piece = (i < p.lis.size()) ? p.lis[i] : p.data.size() - position;
      p.start_at[position] = (i > 0) || !p.fi[1];
      position += piece;
      p.end_at[position] = (i < p.lis.size()) || !p.fi[0];
    end
    p.ok = 1;
    return p;
  endfunction

  // held data of one sn
  class sn_entry;
    int length;
    bit [7:0] data[];
    bit start_at[];
    bit end_at[];
    int range_start[$];
    int range_end[$];
    int lsf_end;
    int source;

    function new();
      length = 0;
      lsf_end = -1;
      source = -1;
    endfunction

    function void grow(int size);
      if (size > data.size()) begin
        data = new[size](data);
        start_at = new[size + 1](start_at);
        end_at = new[size + 1](end_at);
      end
    endfunction

    function bit complete();
      return lsf_end >= 0 && range_start.size() == 1 && range_start[0] == 0 && range_end[0] == lsf_end;
    endfunction
  endclass

  // expected output
  localparam int E_SDU = 0;
  localparam int E_ABORT = 1;

  class expect_item;
    int kind;
    bytes_t data;
    int sn_first;
    int sn_last;
    int cause;
    int source;
    bit optional;
    bit [127:0] beat;
    int group;

    function new();
      kind = E_SDU;
      sn_first = -1;
      sn_last = -1;
      cause = 0;
      source = -1;
      optional = 0;
      beat = '0;
      group = -1;
    endfunction
  endclass

  class bearer_state;
    bit configured;
    int mode;
    int t_reordering;
    int lower;
    int high;
    int x;
    int ms;
    bit timer_on;
    int timer_start;
    int delivered;
    sn_entry held[int];
    bit open;
    bytes_t sdu;
    int sdu_sn;
    int sdu_source;

    function void clear();
      lower = 0;
      high = 0;
      x = 0;
      ms = 0;
      timer_on = 0;
      timer_start = 0;
      delivered = 0;
      held.delete();
    endfunction
  endclass

  class scoreboard;
    // reporting
    int errors;
    int max_errors;
    int checked_sdus;
    int checked_aborts;
    int checked_responses;
    int checked_status;
    int page_beats;
    int release_beats;
    int release_by_reason[8];
    bit abort_sn_check;
    bit strict_order;

    // expected
    expect_item expected[BEARERS][$];
    expect_item control[$];

    // observed reassembly
    bit open[BEARERS];
    bytes_t sdu[BEARERS];
    int sdu_sn_first[BEARERS];
    int sdu_sn_last[BEARERS];

    // pages
    typedef bit [7:0] page_t[128];
    page_t memory[bit [31:0]];
    bit [127:0] written[bit [31:0]];
    int page_state[bit [31:0]];
    longint page_taken_cycle[bit [31:0]];
    int pages_taken;

    localparam int P_TAKEN = 0;
    localparam int P_WRITING = 1;
    localparam int P_DONE = 2;
    localparam int P_ERROR = 3;
    localparam int P_WRITTEN = 4;

    function new();
      errors = 0;
      max_errors = 20;
      checked_sdus = 0;
      checked_aborts = 0;
      checked_responses = 0;
      checked_status = 0;
      page_beats = 0;
      release_beats = 0;
      foreach (release_by_reason[i])
        release_by_reason[i] = 0;
      abort_sn_check = 1;
      strict_order = 0;
      pages_taken = 0;
      for (int b = 0; b < BEARERS; b++)
        open[b] = 0;
    endfunction

    function void error(string text);
      errors++;
      if (errors <= max_errors)
        $display("ERROR %0t: %s", $time, text);
    endfunction

    function void core_reset();
      for (int b = 0; b < BEARERS; b++) begin
        expected[b].delete();
        open[b] = 0;
        sdu[b].delete();
      end
      control.delete();
      memory.delete();
      written.delete();
      page_state.delete();
      page_taken_cycle.delete();
    endfunction

    function int pending_required();
      int n;
      n = 0;
      for (int b = 0; b < BEARERS; b++)
        for (int i = 0; i < expected[b].size(); i++)
          if (!expected[b][i].optional)
            n++;
      foreach (control[i])
        if (!control[i].optional)
          n++;
      return n;
    endfunction

    function void make_optional(int source);
      for (int b = 0; b < BEARERS; b++)
        for (int i = 0; i < expected[b].size(); i++)
          if (expected[b][i].source == source)
            expected[b][i].optional = 1;
    endfunction

    // page pointer taken
    function void take_page(bit [31:0] ptr, longint cycle);
      if (page_state.exists(ptr))
        error($sformatf("page %08h offered twice by the bench", ptr));
      page_state[ptr] = P_TAKEN;
      page_taken_cycle[ptr] = cycle;
      pages_taken++;
    endfunction

    function int pages_held();
      return page_state.num();
    endfunction

    function int pages_written_held();
      int n;
      n = 0;
      foreach (page_state[p])
        if (page_state[p] != P_TAKEN)
          n++;
      return n;
    endfunction

    function void leave_page(bit [31:0] ptr, string how);
      if (!page_state.exists(ptr)) begin
        error($sformatf("%s beat for page %08h that the block does not hold", how, ptr));
        return;
      end
      page_state.delete(ptr);
      page_taken_cycle.delete(ptr);
      memory.delete(ptr);
      written.delete(ptr);
    endfunction

    function void sdu_done(int bearer);
      expect_item item;
      while (expected[bearer].size() > 0) begin
        item = expected[bearer][0];
        if (item.kind == E_SDU && same(item.data, sdu[bearer])) begin
          if (item.sn_first >= 0 && (item.sn_first != sdu_sn_first[bearer] || item.sn_last != sdu_sn_last[bearer]))
            error($sformatf("bearer %0d sdu of %0d bytes: sn %0d..%0d on the page beats, expected %0d..%0d",
                            bearer, sdu[bearer].size(), sdu_sn_first[bearer], sdu_sn_last[bearer],
                            item.sn_first, item.sn_last));
          order_check(bearer, item);
          void'(expected[bearer].pop_front());
          checked_sdus++;
          return;
        end
        if (item.optional) begin
          void'(expected[bearer].pop_front());
          continue;
        end
        error($sformatf("bearer %0d: sdu of %0d bytes (sn %0d..%0d, first bytes %s) where %s was expected",
                        bearer, sdu[bearer].size(), sdu_sn_first[bearer], sdu_sn_last[bearer],
                        head_text(sdu[bearer]), describe(item)));
        void'(expected[bearer].pop_front());
        return;
      end
      error($sformatf("bearer %0d: unexpected sdu of %0d bytes (sn %0d..%0d, first bytes %s)", bearer,
                      sdu[bearer].size(), sdu_sn_first[bearer], sdu_sn_last[bearer], head_text(sdu[bearer])));
    endfunction

    function void abort_seen(int bearer, int sn);
      expect_item item;
      if (!open[bearer])
        error($sformatf("bearer %0d: abort beat (sn %0d) with no sdu open", bearer, sn));
      open[bearer] = 0;
      sdu[bearer].delete();
      while (expected[bearer].size() > 0) begin
        item = expected[bearer][0];
        if (item.kind == E_ABORT) begin
          if (abort_sn_check && item.sn_first >= 0 && item.sn_first != sn)
            error($sformatf("bearer %0d: abort for sn %0d, expected sn %0d", bearer, sn, item.sn_first));
          order_check(bearer, item);
          void'(expected[bearer].pop_front());
          checked_aborts++;
          return;
        end
        if (item.optional) begin
          void'(expected[bearer].pop_front());
          continue;
        end
        error($sformatf("bearer %0d: abort (sn %0d) where %s was expected", bearer, sn, describe(item)));
        void'(expected[bearer].pop_front());
        return;
      end
      error($sformatf("bearer %0d: unexpected abort (sn %0d)", bearer, sn));
    endfunction

    function void control_seen(bit [127:0] beat);
      int hit;
      int group;
      hit = -1;
      while (control.size() > 0 && control[0].optional && control[0].beat != beat)
        void'(control.pop_front());
      if (control.size() == 0) begin
        error($sformatf("unexpected beat %032h", beat));
        return;
      end
      group = control[0].group;
      for (int i = 0; i < control.size(); i++) begin
        if (i > 0 && (group < 0 || control[i].group != group))
          break;
        if (control[i].beat == beat) begin
          hit = i;
          break;
        end
      end
      if (hit < 0) begin
        error($sformatf("beat %032h where %032h was expected", beat, control[0].beat));
        void'(control.pop_front());
        return;
      end
      if (beat[127:124] == T_RESPONSE) begin
        checked_responses++;
        barrier(control[hit].cause, beat);
      end else begin
        checked_status++;
        if (strict_order)
          for (int i = 0; i < expected[beat[123:113]].size(); i++)
            if (!expected[beat[123:113]][i].optional && expected[beat[123:113]][i].cause < control[hit].cause) begin
              error($sformatf("status %032h left before %s", beat, describe(expected[beat[123:113]][i])));
              break;
            end
      end
      control.delete(hit);
    endfunction

    // with strict order, an entry also waits for earlier responses and its bearer's earlier status beats
    function void order_check(int bearer, expect_item item);
      if (!strict_order || item.optional)
        return;
      foreach (control[i])
        if (!control[i].optional && control[i].cause < item.cause &&
            (control[i].beat[127:124] == T_RESPONSE || control[i].beat[123:113] == bearer)) begin
          error($sformatf("bearer %0d: %s arrived before beat %032h", bearer, describe(item), control[i].beat));
          return;
        end
    endfunction

    // a response leaves after every beat caused by earlier packets
    function void barrier(int cause, bit [127:0] beat);
      for (int b = 0; b < BEARERS; b++)
        for (int i = 0; i < expected[b].size(); i++)
          if (!expected[b][i].optional && expected[b][i].cause < cause) begin
            error($sformatf("response %032h left before %s on bearer %0d", beat, describe(expected[b][i]), b));
            return;
          end
    endfunction

    function void check_end();
      int shown;
      shown = 0;
      for (int b = 0; b < BEARERS; b++)
        for (int i = 0; i < expected[b].size(); i++)
          if (!expected[b][i].optional) begin
            if (shown < 5)
              error($sformatf("bearer %0d: missing %s", b, describe(expected[b][i])));
            else
              errors++;
            shown++;
          end
      foreach (control[i])
        if (!control[i].optional)
          error($sformatf("missing beat %032h", control[i].beat));
    endfunction

    static function bit same(const ref bytes_t a, const ref bytes_t b);
      if (a.size() != b.size())
        return 0;
      foreach (a[i])
        if (a[i] != b[i])
          return 0;
      return 1;
    endfunction

    static function string head_text(const ref bytes_t a);
      string s;
      s = "";
      for (int i = 0; i < a.size() && i < 6; i++)
        s = {s, $sformatf("%02h", a[i])};
      return s;
    endfunction

    static function string describe(expect_item item);
      if (item.kind == E_SDU)
        return $sformatf("sdu of %0d bytes (sn %0d..%0d, first bytes %s)", item.data.size(), item.sn_first,
                         item.sn_last, head_text(item.data));
      return $sformatf("abort (sn %0d)", item.sn_first);
    endfunction
  endclass

  // receive rules of the specification
  class rlc_model;
    bearer_state state[BEARERS];
    int counters[4];
    int now;
    int event_index;
    int tick_group;
    bit share_tick_group;
    scoreboard board;
    int pdus;

    function new(scoreboard sb);
      board = sb;
      event_index = 0;
      tick_group = 0;
      share_tick_group = 0;
      pdus = 0;
      for (int b = 0; b < BEARERS; b++)
        state[b] = new;
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < BEARERS; b++) begin
        state[b].configured = 0;
        state[b].mode = 0;
        state[b].t_reordering = 0;
        state[b].open = 0;
        state[b].sdu.delete();
        state[b].clear();
      end
      foreach (counters[i])
        counters[i] = 0;
      now = 0;
    endfunction

    function void count(int which);
      if (counters[which] < 65535)
        counters[which]++;
    endfunction

    // outputs
    function void emit_sdu(int bearer, bearer_state s, int sn_last);
      expect_item item;
      item = new;
      item.kind = E_SDU;
      item.data = s.sdu;
      item.sn_first = s.sdu_sn;
      item.sn_last = sn_last;
      item.cause = event_index;
      item.source = s.sdu_source;
      board.expected[bearer].push_back(item);
      s.open = 0;
      s.sdu.delete();
    endfunction

    function void emit_abort(int bearer, bearer_state s, int sn);
      expect_item item;
      item = new;
      item.kind = E_ABORT;
      item.sn_first = sn;
      item.cause = event_index;
      item.source = s.sdu_source;
      board.expected[bearer].push_back(item);
      s.open = 0;
      s.sdu.delete();
    endfunction

    function void emit_control(bit [127:0] beat, int group);
      expect_item item;
      item = new;
      item.beat = beat;
      item.cause = event_index;
      item.group = group;
      board.control.push_back(item);
    endfunction

    function void emit_status(int bearer, bearer_state s, int reason, int group);
      bit [127:0] beat;
      beat = '0;
      beat[127:124] = T_STATUS;
      beat[123:113] = bearer;
      beat[103:100] = reason;
      beat[89:80] = s.lower;
      beat[79:70] = s.high;
      beat[69:60] = s.ms;
      emit_control(beat, group);
    endfunction

    // bytes [first, last) of an sn in byte order
    function void stream(int bearer, bearer_state s, int sn, sn_entry e, int first, int last);
      for (int p = first; p < last; p++) begin
        if (e.start_at[p]) begin
          if (s.open)
            emit_abort(bearer, s, sn);
          s.open = 1;
          s.sdu.delete();
          s.sdu_sn = sn;
          s.sdu_source = e.source;
        end
        if (s.open)
          s.sdu.push_back(e.data[p]);
        if (s.open && e.end_at[p + 1])
          emit_sdu(bearer, s, sn);
      end
    endfunction

    // in-sequence delivery of the lower-edge sn, from where its streaming stopped
    function void deliver(int bearer, bearer_state s, int sn);
      stream(bearer, s, sn, s.held[sn], s.delivered, s.held[sn].length);
      s.held.delete(sn);
      s.delivered = 0;
    endfunction

    function void skip(int bearer, bearer_state s, int sn);
      if (s.open)
        emit_abort(bearer, s, sn);
      s.held.delete(sn);
      s.delivered = 0;
    endfunction

    function void pass(int bearer, bearer_state s, int sn, bit need_complete);
      if (s.held.exists(sn) && (!need_complete || s.held[sn].complete()))
        deliver(bearer, s, sn);
      else
        skip(bearer, s, sn);
    endfunction

    // configuration packet
    function void configuration(int bearer, const ref bytes_t b);
      bit [127:0] beat;
      bearer_state s;
      int opcode;
      event_index++;
      s = state[bearer];
      opcode = b[0];
      beat = '0;
      beat[127:124] = T_RESPONSE;
      beat[123:113] = bearer;
      beat[111:104] = b[0];
      beat[103:96] = b[3];
      case (opcode)
        1: begin
          if (b[1] > AM)
            beat[95:94] = 2;
          else begin
            if (s.open)
              emit_abort(bearer, s, s.high);
            s.clear();
            s.configured = 1;
            s.mode = b[1];
            s.t_reordering = b[2];
          end
        end
        2: begin
          if (!s.configured)
            beat[95:94] = 1;
          else begin
            if (s.open)
              emit_abort(bearer, s, s.high);
            s.clear();
            s.configured = 0;
          end
        end
        3: begin
          if (!s.configured)
            beat[95:94] = 1;
          else
            reestablish(bearer, s);
        end
        4: begin
          if (!s.configured)
            beat[95:94] = 1;
          else begin
            beat[93:92] = s.mode;
            beat[89:80] = s.lower;
            beat[79:70] = s.high;
            beat[69:60] = (s.mode == AM) ? s.ms : s.lower;
          end
        end
        5: begin
          beat[63:48] = counters[0];
          beat[47:32] = counters[1];
          beat[31:16] = counters[2];
          beat[15:0] = counters[3];
          foreach (counters[i])
            counters[i] = 0;
        end
        default: beat[95:94] = 2;
      endcase
      emit_control(beat, -1);
    endfunction

    function void reestablish(int bearer, bearer_state s);
      int modulus;
      modulus = sn_modulus(s.mode);
      while (s.lower != s.high) begin
        pass(bearer, s, s.lower, s.mode == AM);
        s.lower = modulo(s.lower + 1, modulus);
      end
      if (s.open)
        emit_abort(bearer, s, s.lower);
      s.clear();
    endfunction

    // pdu packet
    function void pdu(int bearer, const ref bytes_t b, input bit axi_error, input int source);
      bearer_state s;
      pdu_info p;
      event_index++;
      pdus++;
      s = state[bearer];
      if (!s.configured) begin
        count(0);
        return;
      end
      p = parse_pdu(s.mode, b);
      if (!p.ok || axi_error) begin
        count(0);
        return;
      end
      if (s.mode == AM)
        am_receive(bearer, s, p, source);
      else
        um_receive(bearer, s, p, source);
    endfunction

    function sn_entry whole_entry(pdu_info p, int source);
      sn_entry e;
      e = new;
      e.length = p.data.size();
      e.grow(e.length);
      foreach (p.data[i])
        e.data[i] = p.data[i];
      for (int i = 0; i <= e.length; i++) begin
        e.start_at[i] = p.start_at[i];
        e.end_at[i] = p.end_at[i];
      end
      e.range_start.push_back(0);
      e.range_end.push_back(e.length);
      e.lsf_end = e.length;
      e.source = source;
      return e;
    endfunction

    function void um_receive(int bearer, bearer_state s, pdu_info p, int source);
      int modulus;
      int window;
      int base;
      int x;
      modulus = sn_modulus(s.mode);
      window = modulus / 2;
      base = modulo(s.high - window, modulus);
      x = p.sn % modulus;
      if (modulo(x - base, modulus) < modulo(s.lower - base, modulus)) begin
        count(2);
        return;
      end
      if (s.held.exists(x)) begin
        count(1);
        return;
      end
      s.held[x] = whole_entry(p, source);
      if (modulo(x - base, modulus) >= window) begin
        s.high = modulo(x + 1, modulus);
        base = modulo(s.high - window, modulus);
        while (modulo(s.lower - base, modulus) >= window) begin
          pass(bearer, s, s.lower, 0);
          s.lower = modulo(s.lower + 1, modulus);
        end
      end
      while (s.held.exists(s.lower)) begin
        deliver(bearer, s, s.lower);
        s.lower = modulo(s.lower + 1, modulus);
      end
      um_timer(s);
    endfunction

    function void um_timer(bearer_state s);
      int modulus;
      int window;
      int base;
      modulus = sn_modulus(s.mode);
      window = modulus / 2;
      base = modulo(s.high - window, modulus);
      if (s.timer_on) begin
        if (modulo(s.x - base, modulus) <= modulo(s.lower - base, modulus) ||
            (modulo(s.x - base, modulus) >= window && s.x != s.high))
          s.timer_on = 0;
      end
      if (!s.timer_on && s.lower != s.high) begin
        s.timer_on = 1;
        s.x = s.high;
        s.timer_start = now;
      end
    endfunction

    function void um_expire(int bearer, bearer_state s);
      int modulus;
      int window;
      int base;
      modulus = sn_modulus(s.mode);
      window = modulus / 2;
      base = modulo(s.high - window, modulus);
      while (modulo(s.lower - base, modulus) < modulo(s.x - base, modulus)) begin
        pass(bearer, s, s.lower, 0);
        s.lower = modulo(s.lower + 1, modulus);
      end
      while (s.held.exists(s.lower)) begin
        deliver(bearer, s, s.lower);
        s.lower = modulo(s.lower + 1, modulus);
      end
      s.timer_on = 0;
      if (s.lower != s.high) begin
        s.timer_on = 1;
        s.x = s.high;
        s.timer_start = now;
      end
    endfunction

    function bit held_complete(bearer_state s, int sn);
      return s.held.exists(sn) && s.held[sn].complete();
    endfunction

    function void am_receive(int bearer, bearer_state s, pdu_info p, int source);
      sn_entry e;
      int x;
      int first;
      int last;
      int cut_first;
      int cut_last;
      int starts[$];
      int ends[$];
      int sent;
      bit covered;
      bit run;
      x = p.sn;
      if (modulo(x - s.lower, 1024) >= 512) begin
        count(2);
        if (p.poll)
          emit_status(bearer, s, 2, -1);
        return;
      end
      if (!s.held.exists(x)) begin
        e = new;
        e.source = source;
      end else
        e = s.held[x];
      first = p.so;
      last = p.so + p.data.size();

      // bytes below the delivered offset of the lower edge count as held
      sent = (x == s.lower) ? s.delivered : 0;

      // no new byte
      covered = last <= sent;
      foreach (e.range_start[i])
        if (e.range_start[i] <= first && last <= e.range_end[i])
          covered = 1;
      if (covered) begin
        count(1);
        if (p.poll)
          emit_status(bearer, s, 2, -1);
        return;
      end

      // an end past the known one, or a known end below held bytes
      if ((e.lsf_end >= 0 && last > e.lsf_end) ||
          (p.lsf && e.range_end.size() > 0 && last < e.range_end[e.range_end.size() - 1])) begin
        count(3);
        return;
      end

      // trim the two ends only
      cut_first = (first < sent) ? sent : first;
      cut_last = last;
      foreach (e.range_start[i]) begin
        if (e.range_start[i] <= first && first < e.range_end[i])
          cut_first = e.range_end[i];
        if (e.range_start[i] < last && last <= e.range_end[i])
          cut_last = e.range_start[i];
      end

      // ranges after the merge; at the lower edge a range that starts at the delivered offset and
      // holds the new bytes is a run for pdcp, and takes none of the four
      foreach (e.range_start[i]) begin
        if (e.range_start[i] >= cut_first && e.range_end[i] <= cut_last)
          continue;
        starts.push_back(e.range_start[i]);
        ends.push_back(e.range_end[i]);
      end
      starts.push_back(cut_first);
      ends.push_back(cut_last);
      sort_ranges(starts, ends);
      run = x == s.lower && starts[0] == sent && cut_last <= ends[0];
      if (starts.size() - run > 4) begin
        count(3);
        return;
      end

      // commit
      e.grow(last);
      if (last > e.length)
        e.length = last;
      for (int i = first; i < last; i++)
        e.data[i] = p.data[i - first];
      for (int i = first; i <= last; i++) begin
        if (i < last && p.start_at[i - first])
          e.start_at[i] = 1;
        if (i > first && p.end_at[i - first])
          e.end_at[i] = 1;
      end
      if (p.lsf)
        e.lsf_end = last;
      s.held[x] = e;

      // a complete sn is delivered below; a run short of the end leaves now
      if (run && e.lsf_end == ends[0]) begin
        starts[0] = 0;
      end else if (run) begin
        stream(bearer, s, x, e, sent, ends[0]);
        s.delivered = ends[0];
        void'(starts.pop_front());
        void'(ends.pop_front());
      end
      e.range_start = starts;
      e.range_end = ends;
      if (starts.size() == 0)
        s.held.delete(x);

      // window
      if (modulo(x - s.lower, 1024) >= modulo(s.high - s.lower, 1024))
        s.high = modulo(x + 1, 1024);
      if (x == s.ms)
        while (held_complete(s, s.ms) && s.ms != modulo(s.lower + 512, 1024))
          s.ms = modulo(s.ms + 1, 1024);
      if (x == s.lower)
        while (held_complete(s, s.lower)) begin
          deliver(bearer, s, s.lower);
          s.lower = modulo(s.lower + 1, 1024);
        end
      if (modulo(s.ms - s.lower, 1024) >= 512)
        s.ms = s.lower;
      am_timer(s);
      if (p.poll)
        emit_status(bearer, s, 2, -1);
    endfunction

    // join touching or overlapping ranges, sorted by start
    function void sort_ranges(ref int starts[$], ref int ends[$]);
      int os[$];
      int oe[$];
      for (int i = 0; i < starts.size(); i++)
        for (int j = i + 1; j < starts.size(); j++)
          if (starts[j] < starts[i]) begin
            int t;
            t = starts[i];
            starts[i] = starts[j];
            starts[j] = t;
            t = ends[i];
            ends[i] = ends[j];
            ends[j] = t;
          end
      foreach (starts[i]) begin
        if (os.size() > 0 && starts[i] <= oe[oe.size() - 1]) begin
          if (ends[i] > oe[oe.size() - 1])
            oe[oe.size() - 1] = ends[i];
        end else begin
          os.push_back(starts[i]);
          oe.push_back(ends[i]);
        end
      end
      starts = os;
      ends = oe;
    endfunction

    function void am_timer(bearer_state s);
      if (s.timer_on) begin
        if (s.x == s.lower || (modulo(s.x - s.lower, 1024) >= 512 && s.x != modulo(s.lower + 512, 1024)))
          s.timer_on = 0;
      end
      if (!s.timer_on && s.high != s.lower) begin
        s.timer_on = 1;
        s.x = s.high;
        s.timer_start = now;
      end
    endfunction

    function void am_expire(int bearer, bearer_state s);
      s.ms = s.x;
      while (held_complete(s, s.ms))
        s.ms = modulo(s.ms + 1, 1024);
      s.timer_on = 0;
      if (modulo(s.high - s.lower, 1024) > modulo(s.ms - s.lower, 1024)) begin
        s.timer_on = 1;
        s.x = s.high;
        s.timer_start = now;
      end
      emit_status(bearer, s, 1, share_tick_group ? tick_group : -1);
    endfunction

    // status beats of one tick come in bearer order; two ticks inside one round of checks may mix
    function void tick();
      event_index++;
      if (!share_tick_group)
        tick_group++;
      now = (now + 1) % 256;
      for (int b = 0; b < BEARERS; b++) begin
        bearer_state s;
        s = state[b];
        if (s.configured && s.timer_on && modulo(now - s.timer_start, 256) >= s.t_reordering) begin
          if (s.mode == AM)
            am_expire(b, s);
          else
            um_expire(b, s);
        end
      end
    endfunction

    function bit any_timer();
      for (int b = 0; b < BEARERS; b++)
        if (state[b].configured && state[b].timer_on)
          return 1;
      return 0;
    endfunction
  endclass

  // sending side of one bearer
  class bearer_tx;
    int bearer;
    int mode;
    int next_sn;
    bytes_t current;
    int position;
    bit have_current;
    int sdu_min;
    int sdu_max;
    int big_percent;
    int forced[$];
    rng random;
    int sdus;
    // per sn, for retransmission and segments
    bytes_t sent_data[int];
    bit sent_start[int][];
    bit sent_end[int][];
    int sent_fi[int];

    function new(int bearer_number, int bearer_mode, rng r);
      bearer = bearer_number;
      mode = bearer_mode;
      random = r;
      sdu_min = 1;
      sdu_max = 300;
      big_percent = 5;
      next_sn = 0;
      position = 0;
      have_current = 0;
      sdus = 0;
    endfunction

    function void new_sdu();
      int length;
      if (forced.size() > 0)
        length = forced.pop_front();
      else if (random.chance(big_percent))
        length = random.range(600, 2047);
      else
        length = random.range(sdu_min, sdu_max);
      current.delete();
      for (int i = 0; i < length; i++)
        current.push_back(random.range(0, 255));
      // first bytes name the sdu, which helps reading a failure
      if (length >= 4) begin
        current[0] = bearer[10:3];
        current[1] = {bearer[2:0], sdus[4:0]};
        current[2] = sdus[12:5];
      end
      position = 0;
      have_current = 1;
      sdus++;
    endfunction

    // next pdu of the stream; data_length is a most
    function bytes_t next_pdu(int data_length, output int sn, input bit poll = 0, input int max_pieces = 128);
      bytes_t data;
      int lis[$];
      int fi;
      int remaining;
      bit first_starts;
      bit last_ends;
      bit starts[$];
      bit ends[$];
      int lengths[$];
      remaining = data_length;
      while (remaining > 0 && lengths.size() < max_pieces) begin
        int n;
        if (!have_current)
          new_sdu();
        n = current.size() - position;
        if (n > remaining)
          n = remaining;
        starts.push_back(position == 0);
        for (int i = 0; i < n; i++)
          data.push_back(current[position + i]);
        position += n;
        ends.push_back(position == current.size());
        if (position == current.size())
          have_current = 0;
        lengths.push_back(n);
        remaining -= n;
      end
      fi = {!starts[0], !ends[ends.size() - 1]};
      for (int i = 0; i < lengths.size() - 1; i++)
        lis.push_back(lengths[i]);
      sn = next_sn;
      next_sn = (next_sn + 1) % sn_modulus(mode);
      record(sn, data, lengths, starts, ends);
      return build_pdu(mode, sn, fi, lis, data, 1, 0, poll);
    endfunction

    function void record(int sn, const ref bytes_t data, input int lengths[$], input bit starts[$], input bit ends[$]);
      int position;
      bit s[];
      bit e[];
      s = new[data.size() + 1];
      e = new[data.size() + 1];
      position = 0;
      foreach (lengths[i]) begin
        s[position] = starts[i];
        position += lengths[i];
        e[position] = ends[i];
      end
      sent_data[sn] = data;
      sent_start[sn] = s;
      sent_end[sn] = e;
    endfunction

    // a copy of an earlier pdu, whole or as an am segment [first, last)
    function bytes_t again(int sn, int first = 0, int last = -1, input bit poll = 0);
      bytes_t data;
      int lis[$];
      int fi;
      int previous;
      if (last < 0)
        last = sent_data[sn].size();
      for (int i = first; i < last; i++)
        data.push_back(sent_data[sn][i]);
      fi = {!sent_start[sn][first], !sent_end[sn][last]};
      previous = first;
      for (int i = first + 1; i < last; i++)
        if (sent_start[sn][i]) begin
          lis.push_back(i - previous);
          previous = i;
        end
      if (mode != AM || (first == 0 && last == sent_data[sn].size()))
        return build_pdu(mode, sn, fi, lis, data, 1, 0, poll);
      return build_pdu(mode, sn, fi, lis, data, 1, 1, poll, last == sent_data[sn].size(), first);
    endfunction

    function int sent_length(int sn);
      return sent_data[sn].size();
    endfunction
  endclass

  function automatic bytes_t config_bytes(int opcode, int mode, int t_reordering, int tag);
    bytes_t b;
    b.push_back(opcode);
    b.push_back(mode);
    b.push_back(t_reordering);
    b.push_back(tag);
    for (int i = 0; i < 4; i++)
      b.push_back(0);
    return b;
  endfunction

endpackage
