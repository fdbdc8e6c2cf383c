module parse_engine
  import rlc_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          ingress_reset,
  input  logic [2:0]    engine_id,

  output logic          idle,
  input  logic          start,
  input  logic          beat_valid,
  output logic          beat_ready,
  input  ingress_beat_t beat,

  input  logic          mode_valid,
  input  logic [2:0]    mode_engine,
  input  mode_answer_t  mode_answer,

  input  logic          pointer_valid,
  output logic          pointer_ready,
  input  logic [31:0]   pointer,

  output logic          page_valid,
  input  logic          page_ready,
  output logic [31:0]   page_pointer,
  output logic [1:0]    page_beats,

  output logic          write_valid,
  input  logic          write_ready,
  output logic [255:0]  write_data,
  output logic [31:0]   write_strobe,
  output logic          write_last,

  input  logic          response_done,
  input  logic          response_error,

  output logic          allocate_request,
  output logic          allocate_reserve,
  input  logic          allocate_grant,
  input  logic [10:0]   allocate_index,
  input  logic          pool_low,
  input  logic          pool_empty,

  output logic          descriptor_write_valid,
  input  logic          descriptor_write_ready,
  output logic [10:0]   descriptor_write_index,
  output logic [127:0]  descriptor_write_data,

  output logic          record_valid,
  input  logic          record_ready,
  output pdu_record_t   record
);

  localparam int RECORDS = 8;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_MODE,
    STATE_WALK,
    STATE_SETUP,
    STATE_OUTPUT,
    STATE_FINAL
  } state_t;

  state_t state;
  state_t state_next;
  logic   drop;
  logic [3:0] record_count;

  // receive
  logic [255:0] slots [4];
  logic [2:0]   beats_received;
  logic [2:0]   buffer_count;
  logic [13:0]  received;
  logic         eop_seen;
  logic         cut;
  logic         start_event;
  logic         accept;
  logic [5:0]   in_bytes;
  logic [13:0]  position;
  logic [7:0]   avail;

  assign idle = state == STATE_IDLE;
  assign start_event = idle && start && beat_valid;
  assign buffer_count = beats_received - position[7:5];

  always_comb begin
    case (state)
      STATE_IDLE:  beat_ready = 1'b1;
      STATE_FINAL: beat_ready = !eop_seen && !cut;
      default:     beat_ready = !eop_seen && !cut && buffer_count != 3'd4;
    endcase
  end

  assign accept = beat_valid && beat_ready && (!idle || start);
  assign in_bytes = accept ? beat.bytes : 6'd0;

  always_ff @(posedge clk) begin
    if (accept) begin
      slots[start_event ? 2'd0 : beats_received[1:0]] <= beat.data;
    end
  end

  logic [10:0] bearer;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_received <= '0;
      received <= '0;
      eop_seen <= 1'b0;
      cut <= 1'b0;
    end else if (start_event) begin
      beats_received <= 3'd1;
      received <= 14'(beat.bytes);
      eop_seen <= beat.eop;
      cut <= ingress_reset && !beat.eop;
    end else if (!idle) begin
      if (accept) begin
        beats_received <= beats_received + 3'd1;
        received <= received + 14'(beat.bytes);
        eop_seen <= eop_seen || beat.eop;
      end
      if (ingress_reset && !eop_seen && !(accept && beat.eop)) begin
        cut <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_event) begin
      bearer <= beat.bearer;
    end
  end

  // mode answer
  logic         mode_hit;
  logic         mode_known;
  mode_answer_t mode_held;
  mode_answer_t mode_now;
  logic         have_mode;

  assign mode_hit = mode_valid && mode_engine == engine_id;
  assign mode_now = mode_known ? mode_held : mode_answer;
  assign have_mode = mode_known || mode_hit;

  always_ff @(posedge clk) begin
    if (rst || start_event) begin
      mode_known <= 1'b0;
    end else if (!idle && mode_hit) begin
      mode_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!idle && mode_hit) begin
      mode_held <= mode_answer;
    end
  end

  // fixed header
  logic [7:0]  header_byte [4];
  logic [1:0]  decoded_fi;
  logic        decoded_extension;
  logic [9:0]  decoded_sn;
  logic        decoded_rf;
  logic        decoded_poll;
  logic        decoded_lsf;
  logic [14:0] decoded_so;
  logic [2:0]  decoded_length;
  logic        decoded_bad;
  logic        decoded_reach;

  for (genvar index = 0; index < 4; index++) begin : g_header_byte
    assign header_byte[index] = slots[0][8*index +: 8];
  end

  always_comb begin
    decoded_fi = header_byte[0][4:3];
    decoded_extension = header_byte[0][2];
    decoded_sn = {header_byte[0][1:0], header_byte[1]};
    decoded_rf = 1'b0;
    decoded_poll = 1'b0;
    decoded_lsf = 1'b0;
    decoded_so = '0;
    decoded_length = 3'd2;
    decoded_bad = !mode_now.configured;
    case (mode_now.mode)
      MODE_UM5: begin
        decoded_fi = header_byte[0][7:6];
        decoded_extension = header_byte[0][5];
        decoded_sn = {5'd0, header_byte[0][4:0]};
        decoded_length = 3'd1;
      end
      MODE_UM10: begin
      end
      MODE_AM: begin
        decoded_rf = header_byte[0][6];
        decoded_poll = header_byte[0][5];
        if (!header_byte[0][7]) begin
          decoded_bad = 1'b1;
        end
        if (header_byte[0][6]) begin
          decoded_lsf = header_byte[2][7];
          decoded_so = {header_byte[2][6:0], header_byte[3]};
          decoded_length = 3'd4;
        end
      end
      default: begin
        decoded_bad = 1'b1;
      end
    endcase
    if (received < 14'(decoded_length)) begin
      decoded_bad = 1'b1;
    end
  end

  // a segment at the lower edge may use the reserve when it reaches the bytes already delivered
  assign decoded_reach = {header_byte[2][6:0], header_byte[3]} <= {1'b0, mode_now.delivered};

  logic [1:0]  fi;
  logic [9:0]  sn;
  logic        rf;
  logic        poll;
  logic        lsf;
  logic [14:0] segment_offset;
  logic [1:0]  mode;
  logic        reserve;
  logic        decode;

  assign decode = state == STATE_MODE && have_mode;

  always_ff @(posedge clk) begin
    if (decode) begin
      fi <= decoded_fi;
      sn <= decoded_sn;
      rf <= decoded_rf;
      poll <= decoded_poll;
      lsf <= decoded_lsf;
      segment_offset <= decoded_so;
      mode <= mode_now.mode;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start_event) begin
      reserve <= 1'b0;
    end else if (decode) begin
      reserve <= mode_now.configured && decoded_sn == mode_now.lower && (!decoded_rf || decoded_reach);
    end
  end

  // byte rotator: bytes position..position+31 of the four-beat window
  logic [5:0] select_64;
  logic [3:0] select_32;
  logic [2:0] select_16;
  logic [2:0] select_8;
  logic [2:0] select_4;
  logic [2:0] select_2;
  logic [1:0] select_1;
  logic [7:0] window [128];
  logic [7:0] rotate_64 [95];
  logic [7:0] rotate_32 [63];
  logic [7:0] rotate_16 [47];
  logic [7:0] rotate_8 [39];
  logic [7:0] rotate_4 [35];
  logic [7:0] rotate_2 [33];
  logic [7:0] rotate_1 [32];
  logic [255:0] rotated;

  always_comb begin
    for (int index = 0; index < 128; index++) begin
      window[index] = slots[index / 32][8*(index % 32) +: 8];
    end
    for (int index = 0; index < 95; index++) begin
      rotate_64[index] = select_64[index / 16] ? window[(index + 64) % 128] : window[index];
    end
    for (int index = 0; index < 63; index++) begin
      rotate_32[index] = select_32[index / 16] ? rotate_64[index + 32] : rotate_64[index];
    end
    for (int index = 0; index < 47; index++) begin
      rotate_16[index] = select_16[index / 16] ? rotate_32[index + 16] : rotate_32[index];
    end
    for (int index = 0; index < 39; index++) begin
      rotate_8[index] = select_8[index / 16] ? rotate_16[index + 8] : rotate_16[index];
    end
    for (int index = 0; index < 35; index++) begin
      rotate_4[index] = select_4[index / 16] ? rotate_8[index + 4] : rotate_8[index];
    end
    for (int index = 0; index < 33; index++) begin
      rotate_2[index] = select_2[index / 16] ? rotate_4[index + 2] : rotate_4[index];
    end
    for (int index = 0; index < 32; index++) begin
      rotate_1[index] = select_1[index / 16] ? rotate_2[index + 1] : rotate_2[index];
      rotated[8*index +: 8] = rotate_1[index];
    end
  end

  // length indicator walk, two per cycle
  logic        walk_e1;
  logic [10:0] walk_li1;
  logic        walk_e2;
  logic [10:0] walk_li2;
  logic [7:0]  li_count;
  logic [7:0]  walk_count;
  logic        walk_step;
  logic        walk_bad;
  logic        walk_more;

  assign walk_e1 = rotated[7];
  assign walk_li1 = {rotated[6:0], rotated[15:12]};
  assign walk_e2 = rotated[11];
  assign walk_li2 = {rotated[10:8], rotated[23:16]};

  assign walk_step = state == STATE_WALK && !cut && !drop && avail >= 8'd3;
  assign walk_count = li_count + (walk_e1 ? 8'd2 : 8'd1);
  assign walk_bad = walk_li1 == 11'd0 || (walk_e1 && walk_li2 == 11'd0) || walk_count > 8'd127;
  assign walk_more = walk_e1 && walk_e2 && !walk_bad;

  always_ff @(posedge clk) begin
    if (rst || start_event) begin
      li_count <= '0;
    end else if (walk_step) begin
      li_count <= walk_count;
    end
  end

  // running offset: the pair's bytes are registered, the sum closes in one cycle
  logic [23:0] pair_bytes;
  logic        pair_valid;
  logic        pair_e1;
  logic [10:0] pair_li1;
  logic [10:0] pair_li2_masked;
  logic [14:0] sum_offset;
  logic [14:0] sum_first;
  logic [14:0] sum_second;
  logic [14:0] sum_bits;
  logic [14:0] sum_majority;
  logic [14:0] sum_carries;
  logic [14:0] offset_sum;
  logic [13:0] offset;
  logic        offset_overflow;
  logic [14:0] total_bits;
  logic [14:0] total_majority;
  logic [14:0] total_sum;
  logic [14:0] setup_total;

  always_ff @(posedge clk) begin
    if (rst || start_event) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= walk_step;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_step) begin
      pair_bytes <= rotated[23:0];
    end
  end

  assign pair_e1 = pair_bytes[7];
  assign pair_li1 = {pair_bytes[6:0], pair_bytes[15:12]};
  assign pair_li2_masked = pair_e1 ? {pair_bytes[10:8], pair_bytes[23:16]} : 11'd0;

  // carry-save stage, then one adder
  assign sum_offset = {1'b0, offset};
  assign sum_first = {4'd0, pair_li1};
  assign sum_second = {4'd0, pair_li2_masked};
  assign sum_bits = sum_offset ^ sum_first ^ sum_second;
  assign sum_majority = (sum_offset & sum_first) | (sum_offset & sum_second) | (sum_first & sum_second);
  assign sum_carries = {sum_majority[13:0], 1'b0};
  assign offset_sum = sum_bits + sum_carries;

  always_ff @(posedge clk) begin
    if (rst || start_event) begin
      offset <= '0;
      offset_overflow <= 1'b0;
    end else if (pair_valid) begin
      offset <= offset_sum[13:0];
      offset_overflow <= offset_overflow || offset_sum[14];
    end
  end

  // header plus offset, ready when setup checks it
  assign total_bits = sum_bits ^ sum_carries ^ {1'b0, position};
  assign total_majority = (sum_bits & sum_carries) | (sum_bits & {1'b0, position})
                          | (sum_carries & {1'b0, position});
  assign total_sum = total_bits + {total_majority[13:0], 1'b0};

  // position is 0 until decode and holds in setup, so the last update before setup leaves the sum
  always_ff @(posedge clk) begin
    if (decode) begin
      setup_total <= 15'(decoded_length);
    end else if (pair_valid) begin
      setup_total <= total_sum;
    end
  end

  // length store
  logic [10:0] lengths [127];
  logic [5:0]  pair;

  assign pair = li_count[6:1];

  always_ff @(posedge clk) begin
    if (walk_step) begin
      lengths[{pair, 1'b0}] <= walk_li1;
      // written even without e1, since the entry past the last length is never read
      if (pair != 6'd63) begin
        lengths[{pair, 1'b1}] <= walk_li2;
      end
    end
  end

  // next lengths, fetched ahead so pieces can follow each other every cycle
  logic [6:0]  fetch_index;
  logic        fetch;
  logic        fetched_valid;
  logic [10:0] fetched_length;
  logic [10:0] next_length [3];
  logic [1:0]  next_count;
  logic        next_pop;

  assign fetch = (state == STATE_WALK || state == STATE_SETUP || state == STATE_OUTPUT) && {1'b0, fetch_index} < li_count && 2'(fetched_valid) + next_count <= 2'd2;

  always_ff @(posedge clk) begin
    if (rst || start_event) begin
      fetch_index <= 7'd1;
      fetched_valid <= 1'b0;
      next_count <= '0;
    end else begin
      if (fetch) begin
        fetch_index <= fetch_index + 7'd1;
      end
      fetched_valid <= fetch;
      next_count <= next_count + 2'(fetched_valid) - 2'(next_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetched_length <= lengths[fetch_index];
    end
  end

  logic [1:0]  next_write;
  logic [1:0]  next_read;
  logic [10:0] next_head;

  assign next_head = next_length[next_read];

  always_ff @(posedge clk) begin
    if (rst || start_event) begin
      next_write <= '0;
      next_read <= '0;
    end else begin
      if (fetched_valid) begin
        next_write <= next_write == 2'd2 ? 2'd0 : next_write + 2'd1;
      end
      if (next_pop) begin
        next_read <= next_read == 2'd2 ? 2'd0 : next_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetched_valid) begin
      next_length[next_write] <= fetched_length;
    end
  end

  // drop conditions
  logic [14:0] header_and_sum;
  logic [14:0] segment_base;
  logic        setup_bad;
  logic [13:0] header_length;
  logic        setup;

  assign setup_bad = offset_overflow || (eop_seen && setup_total >= {1'b0, received});

  assign setup = state == STATE_SETUP && !pair_valid;

  always_ff @(posedge clk) begin
    if (setup) begin
      header_length <= position;
      header_and_sum <= setup_total;
      segment_base <= segment_offset - 15'(position);
    end
  end

  logic descriptor_refused;

  always_ff @(posedge clk) begin
    if (rst || start_event) begin
      drop <= 1'b0;
    end else if (!idle) begin
      if (decode && decoded_bad) begin
        drop <= 1'b1;
      end
      if (walk_step && walk_bad) begin
        drop <= 1'b1;
      end
      if (state == STATE_WALK && avail < 8'd3 && eop_seen) begin
        drop <= 1'b1;
      end
      if (setup && setup_bad) begin
        drop <= 1'b1;
      end
      if (state == STATE_OUTPUT && eop_seen && header_and_sum >= {1'b0, received}) begin
        drop <= 1'b1;
      end
      if (received > 14'(MAX_PDU_BYTES)) begin
        drop <= 1'b1;
      end
      if (descriptor_refused) begin
        drop <= 1'b1;
      end
    end
  end

  logic stop;

  assign stop = drop || cut;

  // queues of page pointers and descriptor indexes
  logic [31:0] pointers [2];
  logic [1:0]  pointer_count;
  logic        pointer_take;
  logic        pointer_use;
  logic [10:0] indexes [2];
  logic [1:0]  index_count;
  logic        index_use;

  assign pointer_ready = pointer_count != 2'd2 && !rst;
  assign pointer_take = pointer_valid && pointer_ready;
  assign allocate_request = (state == STATE_WALK || state == STATE_SETUP || state == STATE_OUTPUT) && !stop && index_count <= 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_count <= '0;
      index_count <= '0;
    end else begin
      pointer_count <= pointer_count + 2'(pointer_take) - 2'(pointer_use);
      index_count <= index_count + 2'(allocate_grant) - 2'(index_use);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (pointer_use) begin
        if (pointer_take && 2'(slot) == pointer_count - 2'd1) begin
          pointers[slot] <= pointer;
        end else if (slot < 1) begin
          pointers[slot] <= pointers[slot+1];
        end
      end else if (pointer_take && 2'(slot) == pointer_count) begin
        pointers[slot] <= pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (index_use) begin
        if (allocate_grant && 2'(slot) == index_count - 2'd1) begin
          indexes[slot] <= allocate_index;
        end else if (slot < 1) begin
          indexes[slot] <= indexes[slot+1];
        end
      end else if (allocate_grant && 2'(slot) == index_count) begin
        indexes[slot] <= allocate_index;
      end
    end
  end

  // output skid buffers
  logic page_skid_valid;
  logic write_skid_valid;
  logic descriptor_skid_valid;

  // page and beat generation
  logic        last_piece;
  logic        first_piece;
  logic        piece_fresh;
  logic [10:0] rem;
  logic [6:0]  lis_left;
  logic        page_open;
  logic        page_requested;
  logic        page_first;
  logic [13:0] page_start;
  logic [7:0]  page_rem;
  logic        page_ends_piece;
  logic        avail_le_room;
  logic        avail_ge_room;
  logic        rem_le_room;
  logic        avail_ge_rem;
  logic        piece_fits;
  logic [7:0]  room;
  logic [7:0]  want;
  logic        page_ready_to_go;
  logic        finished;
  logic        resources;
  logic        out_space;
  logic        length_stall;
  logic        generating;
  logic        request_now;
  logic        emit_unrequested;
  logic        emit_requested;
  logic        emit;
  logic [5:0]  want_bytes;
  logic [5:0]  rem_bytes;
  logic [5:0]  beat_bytes;
  logic        beat_last;
  logic        piece_done;
  logic        cancel;
  logic        pending_valid;
  logic [7:0]  page_length;

  // the piece end is known unless this is the last piece before its final beat
  assign room = page_open ? 8'd96 : 8'd128;
  assign avail_le_room = page_open ? avail <= 8'd96 : avail <= 8'd128;
  assign avail_ge_room = page_open ? avail >= 8'd96 : avail >= 8'd128;
  assign rem_le_room = page_open ? rem <= 11'd96 : rem <= 11'd128;
  assign avail_ge_rem = {3'd0, avail} >= rem;
  assign piece_fits = last_piece ? eop_seen && avail_le_room : rem_le_room;
  assign want = piece_fits ? (last_piece ? avail[7:0] : rem[7:0]) : room;
  assign page_ready_to_go = piece_fits ? last_piece || avail_ge_rem : avail_ge_room;
  assign finished = last_piece && eop_seen && avail == 8'd0 && !page_open;
  assign resources = pointer_count != 2'd0 && index_count != 2'd0 && !page_skid_valid && !(pending_valid && descriptor_skid_valid);
  assign out_space = !write_skid_valid;
  assign length_stall = lis_left != 7'd0 && next_count == 2'd0;
  assign generating = state == STATE_OUTPUT && !stop && !finished && !length_stall;

  assign request_now = generating && !page_requested && page_ready_to_go && resources && out_space;
  assign emit_unrequested = generating && !page_open && !page_ready_to_go && buffer_count == 3'd4 && !eop_seen && out_space;
  assign emit_requested = state == STATE_OUTPUT && page_requested && out_space && !length_stall;
  assign emit = request_now || emit_unrequested || emit_requested;

  // a pdu that the pool refuses is dropped rather than left waiting, so the ingress keeps moving
  logic index_wanted;
  logic index_waiting;

  assign index_wanted = generating && !page_requested && page_ready_to_go && index_count == 2'd0;
  assign descriptor_refused = index_wanted && (pool_empty || (pool_low && !reserve));

  // the reserve is asked for only by a page that waits for its index, since an index fetched ahead
  // would stay with the engine and could carry reserve into its next pdu
  always_ff @(posedge clk) begin
    if (rst) begin
      index_waiting <= 1'b0;
    end else begin
      index_waiting <= index_wanted;
    end
  end

  assign allocate_reserve = reserve && index_waiting && index_count == 2'd0;

  assign want_bytes = want > 8'd32 ? 6'd32 : want[5:0];
  assign rem_bytes = page_rem > 8'd32 ? 6'd32 : page_rem[5:0];

  always_comb begin
    if (request_now) begin
      beat_bytes = want_bytes;
      beat_last = want <= 8'd32;
      piece_done = want <= 8'd32 && piece_fits && !last_piece;
    end else if (emit_requested) begin
      beat_bytes = rem_bytes;
      beat_last = page_rem <= 8'd32;
      piece_done = page_rem <= 8'd32 && page_ends_piece;
    end else begin
      beat_bytes = 6'd32;
      beat_last = 1'b0;
      piece_done = 1'b0;
    end
  end

  assign cancel = state == STATE_OUTPUT && stop && page_open && !page_requested;
  assign page_length = (page_open ? 8'd32 : 8'd0) + want;

  assign pointer_use = request_now;
  assign index_use = request_now;
  assign next_pop = piece_done && lis_left != 7'd0;

  // position advance
  logic [5:0]  consumed;
  logic [6:0]  position_low;
  logic [7:0]  position_high;
  logic [13:0] position_next;

  always_comb begin
    consumed = '0;
    if (decode) begin
      consumed = 6'(decoded_length);
    end else if (walk_step) begin
      consumed = walk_e1 ? 6'd3 : 6'd2;
    end else if (emit) begin
      consumed = beat_bytes;
    end
  end

  // consumed comes late, so its carry only selects a high part summed ahead
  assign position_low = {1'b0, position[5:0]} + {1'b0, consumed};
  assign position_high = position[13:6] + 8'd1;
  assign position_next = {position_low[6] ? position_high : position[13:6], position_low[5:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      avail <= '0;
    end else if (start_event) begin
      position <= '0;
      avail <= 8'(beat.bytes);
    end else begin
      position <= position_next;
      avail <= avail + 8'(in_bytes) - 8'(consumed);
    end
  end

  // the rotator selects drive some 2,000 muxes, so each group of 16 bytes has its own copy of position
  always_ff @(posedge clk) begin
    if (rst || start_event) begin
      select_64 <= '0;
      select_32 <= '0;
      select_16 <= '0;
      select_8 <= '0;
      select_4 <= '0;
      select_2 <= '0;
      select_1 <= '0;
    end else begin
      select_64 <= {6{position_next[6]}};
      select_32 <= {4{position_next[5]}};
      select_16 <= {3{position_next[4]}};
      select_8 <= {3{position_next[3]}};
      select_4 <= {3{position_next[2]}};
      select_2 <= {3{position_next[1]}};
      select_1 <= {2{position_next[0]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start_event) begin
      page_open <= 1'b0;
      page_requested <= 1'b0;
    end else if (cancel) begin
      page_open <= 1'b0;
    end else if (emit) begin
      page_open <= !beat_last;
      page_requested <= !beat_last && (page_requested || request_now);
    end
  end

  always_ff @(posedge clk) begin
    if (request_now) begin
      page_rem <= want - 8'(beat_bytes);
      page_ends_piece <= piece_fits && !last_piece;
    end else if (emit) begin
      page_rem <= page_rem - 8'(beat_bytes);
    end
    if (emit && !page_open) begin
      page_start <= position;
      page_first <= piece_fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      rem <= lengths[0];
      lis_left <= li_count == 8'd0 ? 7'd0 : li_count[6:0] - 7'd1;
      last_piece <= li_count == 8'd0;
      first_piece <= 1'b1;
      piece_fresh <= 1'b1;
    end else if (emit) begin
      piece_fresh <= 1'b0;
      rem <= rem - 11'(beat_bytes);
      if (piece_done) begin
        first_piece <= 1'b0;
        piece_fresh <= 1'b1;
        if (lis_left != 7'd0) begin
          rem <= next_head;
          lis_left <= lis_left - 7'd1;
        end else begin
          last_piece <= 1'b1;
        end
      end
    end
  end

  // beat skid buffer, the main register drives the write port
  logic [255:0] write_skid_data;
  logic [31:0]  write_skid_strobe;
  logic         write_skid_last;
  logic [31:0]  beat_strobe;
  logic         write_take;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      beat_strobe[lane] = 6'(lane) < beat_bytes;
    end
  end

  assign write_take = write_valid && write_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_skid_valid <= 1'b0;
    end else if (cancel) begin
      write_skid_valid <= 1'b0;
      write_valid <= write_skid_valid && write_valid && !write_take;
    end else begin
      if (!write_valid || write_take) begin
        write_valid <= write_skid_valid || emit;
      end
      if (write_skid_valid) begin
        write_skid_valid <= write_valid && !write_take;
      end else begin
        write_skid_valid <= emit && write_valid && !write_take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!write_valid || write_take) begin
      if (write_skid_valid) begin
        write_data <= write_skid_data;
        write_strobe <= write_skid_strobe;
        write_last <= write_skid_last;
      end else begin
        write_data <= rotated;
        write_strobe <= beat_strobe;
        write_last <= beat_last;
      end
    end
    if (!write_skid_valid) begin
      write_skid_data <= rotated;
      write_skid_strobe <= beat_strobe;
      write_skid_last <= beat_last;
    end
  end

  // page requests
  logic [31:0] page_skid_pointer;
  logic [1:0]  page_skid_beats;
  logic [1:0]  request_beats;
  logic [7:0]  page_length_less;
  logic        page_take;

  assign page_length_less = page_length - 8'd1;
  assign request_beats = page_length_less[6:5];
  assign page_take = page_valid && page_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      page_valid <= 1'b0;
      page_skid_valid <= 1'b0;
    end else begin
      if (!page_valid || page_take) begin
        page_valid <= page_skid_valid || request_now;
      end
      if (page_skid_valid) begin
        page_skid_valid <= page_valid && !page_take;
      end else begin
        page_skid_valid <= request_now && page_valid && !page_take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!page_valid || page_take) begin
      if (page_skid_valid) begin
        page_pointer <= page_skid_pointer;
        page_beats <= page_skid_beats;
      end else begin
        page_pointer <= pointers[0];
        page_beats <= request_beats;
      end
    end
    if (!page_skid_valid) begin
      page_skid_pointer <= pointers[0];
      page_skid_beats <= request_beats;
    end
  end

  // page descriptors, each written once the next page's index is known
  logic [31:0] pending_pointer;
  logic [7:0]  pending_bytes;
  logic        pending_first;
  logic        pending_last;
  logic [14:0] pending_so;
  logic [10:0] pending_index;
  logic        request_first;
  logic        request_last;
  logic [14:0] request_so;
  logic [13:0] request_start;
  logic        finish;
  logic        final_write;
  logic        descriptor_push;
  page_desc_t  descriptor_new;
  logic [10:0] descriptor_new_index;
  logic [7:0]  pages;
  logic [10:0] chain_head;

  assign request_start = page_open ? page_start : position;
  assign request_first = (page_open ? page_first : piece_fresh) && (!first_piece || !fi[1]);
  assign request_last = piece_fits && (!last_piece || !fi[0]);
  assign request_so = segment_base + 15'(request_start);

  assign finish = state == STATE_FINAL && (eop_seen || cut) && !(pending_valid && descriptor_skid_valid) && record_count != 4'(RECORDS);
  assign final_write = finish && pending_valid;
  assign descriptor_push = (request_now && pending_valid) || final_write;

  always_comb begin
    descriptor_new = '0;
    descriptor_new.kind = DESC_PAGE;
    descriptor_new.so = pending_so;
    descriptor_new.next = final_write ? 11'd0 : indexes[0];
    descriptor_new.chain_end = final_write;
    descriptor_new.sdu_last = pending_last || (final_write && !stop && !fi[0]);
    descriptor_new.sdu_first = pending_first;
    descriptor_new.bytes = pending_bytes;
    descriptor_new.offset = '0;
    descriptor_new.ptr = pending_pointer;
    descriptor_new_index = pending_index;
  end

  always_ff @(posedge clk) begin
    if (rst || start_event) begin
      pending_valid <= 1'b0;
      pages <= '0;
    end else if (request_now) begin
      pending_valid <= 1'b1;
      pages <= pages + 8'd1;
    end else if (final_write) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_now) begin
      pending_pointer <= pointers[0];
      pending_bytes <= page_length;
      pending_first <= request_first;
      pending_last <= request_last;
      pending_so <= request_so;
      pending_index <= indexes[0];
      if (pages == 8'd0) begin
        chain_head <= indexes[0];
      end
    end
  end

  logic [10:0]  descriptor_skid_index;
  logic [127:0] descriptor_skid_data;
  logic         descriptor_take;

  assign descriptor_take = descriptor_write_valid && descriptor_write_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_write_valid <= 1'b0;
      descriptor_skid_valid <= 1'b0;
    end else begin
      if (!descriptor_write_valid || descriptor_take) begin
        descriptor_write_valid <= descriptor_skid_valid || descriptor_push;
      end
      if (descriptor_skid_valid) begin
        descriptor_skid_valid <= descriptor_write_valid && !descriptor_take;
      end else begin
        descriptor_skid_valid <= descriptor_push && descriptor_write_valid && !descriptor_take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!descriptor_write_valid || descriptor_take) begin
      if (descriptor_skid_valid) begin
        descriptor_write_index <= descriptor_skid_index;
        descriptor_write_data <= descriptor_skid_data;
      end else begin
        descriptor_write_index <= descriptor_new_index;
        descriptor_write_data <= descriptor_new;
      end
    end
    if (!descriptor_skid_valid) begin
      descriptor_skid_index <= descriptor_new_index;
      descriptor_skid_data <= descriptor_new;
    end
  end

  // page sequence numbers for write responses and descriptor writes
  logic [11:0] issued_count;
  logic [11:0] response_count;
  logic [11:0] written_count;
  logic        response_event;
  logic        current_error;

  logic        response_failed;
  logic        descriptor_taken;


  // responses and descriptor writes are counted a cycle late, which only delays a record
  always_ff @(posedge clk) begin
    if (rst) begin
      response_event <= 1'b0;
      response_failed <= 1'b0;
      descriptor_taken <= 1'b0;
    end else begin
      response_event <= response_done || response_error;
      response_failed <= response_error;
      descriptor_taken <= descriptor_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_count <= '0;
      response_count <= '0;
      written_count <= '0;
    end else begin
      if (request_now) begin
        issued_count <= issued_count + 12'd1;
      end
      if (response_event) begin
        response_count <= response_count + 12'd1;
      end
      if (descriptor_taken) begin
        written_count <= written_count + 12'd1;
      end
    end
  end

  // finished records
  pdu_record_t record_entries [RECORDS];
  logic [11:0] record_end [RECORDS];
  logic        record_error [RECORDS];
  logic [2:0]  record_head;
  logic [2:0]  record_tail;
  logic [RECORDS-1:0] record_hit;
  logic        error_queued;
  logic        error_current;
  pdu_record_t record_new;
  logic        record_pop;

  always_comb begin
    for (int entry = 0; entry < RECORDS; entry++) begin
      logic [11:0] distance;
      logic        present;
      distance = record_end[entry] - response_count;
      present = 3'(entry - 32'(record_head)) < 3'(record_count) || record_count == 4'(RECORDS);
      record_hit[entry] = present && distance != 12'd0 && distance <= {4'd0, record_entries[entry].pages};
    end
  end

  assign error_queued = response_failed && |record_hit;
  assign error_current = response_failed && !(|record_hit);

  always_ff @(posedge clk) begin
    if (rst || start_event) begin
      current_error <= 1'b0;
    end else if (error_current) begin
      current_error <= 1'b1;
    end
  end

  logic [14:0] so_end;

  always_ff @(posedge clk) begin
    so_end <= segment_offset + 15'(received) - 15'(header_length);
  end

  always_comb begin
    record_new = '0;
    record_new.drop = stop;
    record_new.drop_reason = drop ? REL_DROPPED : (cut ? REL_INGRESS_RESET : 4'd0);
    record_new.bearer = bearer;
    record_new.mode = mode;
    record_new.sn = sn;
    record_new.rf = rf;
    record_new.lsf = lsf;
    record_new.poll = poll;
    record_new.fi = fi;
    record_new.so_start = segment_offset;
    record_new.so_end = so_end;
    record_new.has_pages = pages != 8'd0;
    record_new.head = chain_head;
    record_new.tail = pending_index;
    record_new.pages = pages;
    record_new.pieces = li_count + 8'd1;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RECORDS; entry++) begin
      if (finish && record_tail == 3'(entry)) begin
        record_entries[entry] <= record_new;
        record_end[entry] <= issued_count;
        record_error[entry] <= current_error || error_current;
      end else if (error_queued && record_hit[entry]) begin
        record_error[entry] <= 1'b1;
      end
    end
  end

  // a record leaves once every page has its response and its descriptor
  logic [11:0] head_responses;
  logic [11:0] head_writes;
  logic        head_complete;

  // the head's end count is registered, so a record waits two cycles behind the one before it
  logic [11:0] head_end;
  logic        head_end_fresh;
  logic        head_ready;

  assign head_responses = head_end - response_count;
  assign head_writes = head_end - written_count;
  assign head_complete = (head_responses == 12'd0 || head_responses[11]) && (head_writes == 12'd0 || head_writes[11]);

  always_ff @(posedge clk) begin
    head_end <= record_end[record_head];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_end_fresh <= 1'b0;
      head_ready <= 1'b0;
    end else begin
      head_end_fresh <= record_count != 4'd0 && !record_pop;
      head_ready <= head_end_fresh && head_complete && !record_pop;
    end
  end

  assign record_valid = head_ready;
  assign record_pop = record_valid && record_ready;

  always_comb begin
    record = record_entries[record_head];
    if (record_error[record_head] && !record.drop) begin
      record.drop = 1'b1;
      record.drop_reason = REL_AXI_ERROR;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
    end else begin
      if (finish) begin
        record_tail <= record_tail + 3'd1;
      end
      if (record_pop) begin
        record_head <= record_head + 3'd1;
      end
      record_count <= record_count + 4'(finish) - 4'(record_pop);
    end
  end

  // control
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (start_event) begin
          state_next = STATE_MODE;
        end
      end
      STATE_MODE: begin
        if (decode) begin
          if (decoded_bad || cut) begin
            state_next = STATE_FINAL;
          end else if (decoded_extension) begin
            state_next = STATE_WALK;
          end else begin
            state_next = STATE_SETUP;
          end
        end
      end
      STATE_WALK: begin
        if (stop || (avail < 8'd3 && eop_seen) || (walk_step && walk_bad)) begin
          state_next = STATE_FINAL;
        end else if (walk_step && !walk_more) begin
          state_next = STATE_SETUP;
        end
      end
      STATE_SETUP: begin
        if (pair_valid) begin
          state_next = STATE_SETUP;
        end else if (stop || setup_bad) begin
          state_next = STATE_FINAL;
        end else begin
          state_next = STATE_OUTPUT;
        end
      end
      STATE_OUTPUT: begin
        if (finished || (stop && !page_requested) || (stop && emit_requested && beat_last)) begin
          state_next = STATE_FINAL;
        end
      end
      STATE_FINAL: begin
        if (finish) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

endmodule
