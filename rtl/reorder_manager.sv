module reorder_manager
  import rlc_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               ms_tick,
  output logic               init_done,
  output logic               idle,

  input  logic               lookup_valid,
  output logic               lookup_ready,
  input  logic [10:0]        lookup_bearer,
  input  logic [2:0]         lookup_engine,
  output logic               mode_valid,
  output logic [2:0]         mode_engine,
  output mode_answer_t       mode_answer,

  input  logic               order_valid,
  output logic               order_ready,
  input  logic [2:0]         order_engine,
  input  logic [ENGINES-1:0] record_valid,
  output logic [ENGINES-1:0] record_ready,
  input  pdu_record_t        records [ENGINES],

  input  logic               config_valid,
  output logic               config_ready,
  input  logic [7:0]         config_opcode,
  input  logic [1:0]         config_mode,
  input  logic [7:0]         config_reordering,
  input  logic [7:0]         config_tag,
  input  logic [10:0]        config_bearer,

  output logic               allocate_request,
  output logic               allocate_reserve,
  input  logic               allocate_grant,
  input  logic [10:0]        allocate_index,
  output logic               descriptor_write_valid,
  input  logic               descriptor_write_ready,
  output logic [10:0]        descriptor_write_index,
  output logic [127:0]       descriptor_write_data,
  output logic               read_valid,
  input  logic               read_ready,
  output logic [10:0]        read_index,
  input  logic [127:0]       read_data,
  output logic               free_valid,
  output logic [10:0]        free_index,
  input  logic [11:0]        free_count,

  output logic               job_valid,
  input  logic               job_ready,
  output job_t               job,
  input  logic               delivery_idle
);

  localparam int WALKS = 4;
  localparam int STASH = 4;
  localparam int JOB_DEPTH = 6;

  localparam logic [2:0] OP_PDU = 3'd0;
  localparam logic [2:0] OP_LOOKUP = 3'd1;
  localparam logic [2:0] OP_STEP = 3'd2;
  localparam logic [2:0] OP_TIMER = 3'd3;
  localparam logic [2:0] OP_CONFIG = 3'd4;
  localparam logic [2:0] OP_FINISH = 3'd5;

  localparam logic [2:0] WALK_ADVANCE = 3'd0;
  localparam logic [2:0] WALK_MS = 3'd1;
  localparam logic [2:0] WALK_EXPIRY = 3'd2;
  localparam logic [2:0] WALK_REESTABLISH = 3'd3;
  localparam logic [2:0] WALK_CLEAR = 3'd4;

  localparam logic [2:0] SEGMENT_DUPLICATE = 3'd0;
  localparam logic [2:0] SEGMENT_DROPPED = 3'd1;
  localparam logic [2:0] SEGMENT_FILED = 3'd2;
  localparam logic [2:0] SEGMENT_COMPLETE = 3'd3;
  localparam logic [2:0] SEGMENT_STREAMED = 3'd4;
  localparam logic [2:0] SEGMENT_REFUSED = 3'd5;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_NOT_SET_UP = 2'd1;
  localparam logic [1:0] STATUS_UNKNOWN = 2'd2;

  typedef struct packed {
    logic        configured;
    logic [1:0]  mode;
    logic [7:0]  reordering;
    logic [9:0]  lower;
    logic [9:0]  high;
    logic [9:0]  timer_sn;
    logic [9:0]  ms;
    logic        running;
    logic [7:0]  timer_start;
    logic        open;
    logic        walking;
    logic [13:0] delivered;
    logic [1:0]  spare;
  } context_t;

  typedef struct packed {
    logic        valid;
    logic [10:0] bearer;
    logic [9:0]  sn;
    logic [10:0] head;
    logic        segmented;
    logic        complete;
    logic [1:0]  fi;
    logic        multi;
    logic        spare;
  } entry_t;

  typedef struct packed {
    logic [10:0] bearer;
    logic [2:0]  kind;
    logic [9:0]  sn;
    logic [9:0]  target;
  } walk_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic [10:0] bearer;
    logic [9:0]  sn;
    logic [10:0] set;
    logic [2:0]  walk;
    logic [9:0]  target;
    logic [2:0]  engine;
    logic [2:0]  outcome;
    logic [10:0] result_head;
    pdu_record_t record;
  } op_t;

  // a queued job holds only what cannot be rebuilt at the fifo output
  typedef struct packed {
    logic [1:0]  kind;
    logic [10:0] bearer;
    logic [1:0]  beat_type;
    logic        counters;
    logic [52:0] payload;
  } queued_job_t;

  localparam int QUEUED_BITS = $bits(queued_job_t);

  function automatic logic [10:0] directory_set(input logic [10:0] bearer, input logic [9:0] sn);
    return {bearer[4:0], bearer[10:5]} ^ {1'b0, sn};
  endfunction

  function automatic logic [9:0] window_size(input logic [1:0] mode);
    return (mode == MODE_UM5) ? 10'd16 : 10'd512;
  endfunction

  function automatic logic [9:0] sn_mask(input logic [1:0] mode);
    return (mode == MODE_UM5) ? 10'h01f : 10'h3ff;
  endfunction

  function automatic queued_job_t chain_job(input logic [2:0] kind, input logic [10:0] bearer,
                                           input logic [9:0] sn, input logic [10:0] head,
                                           input logic [3:0] reason, input logic abort_first,
                                           input logic orphan_head);
    queued_job_t result;
    result = '0;
    result.kind = kind[1:0];
    result.bearer = bearer;
    result.payload[26:0] = {sn, head, reason, abort_first, orphan_head};
    return result;
  endfunction

  function automatic queued_job_t stream_job(input logic [10:0] bearer, input logic [9:0] sn,
                                             input logic [10:0] head, input logic continues, input logic open);
    return chain_job(JOB_STREAM, bearer, sn, head, 4'd0, open && !continues, !open && continues);
  endfunction

  // a lone continuing piece with no open sdu is released whole, so nothing stays open
  function automatic logic open_after(input logic [1:0] fi, input logic multi, input logic open);
    return fi[0] && !(!open && fi[1] && !multi);
  endfunction

  function automatic queued_job_t release_job(input logic [10:0] bearer, input logic [9:0] sn,
                                              input logic [10:0] head, input logic [3:0] reason);
    return chain_job(JOB_RELEASE, bearer, sn, head, reason, 1'b0, 1'b0);
  endfunction

  // bits 127:113 are rebuilt from the type and the bearer, and bits 59:0 are 0 or the counters
  function automatic queued_job_t beat_job(input logic [10:0] bearer, input logic [127:0] beat);
    queued_job_t result;
    result = '0;
    result.kind = JOB_BEAT[1:0];
    result.bearer = bearer;
    result.beat_type = 2'(beat[127:124] - BEAT_ABORT);
    result.payload = beat[112:60];
    return result;
  endfunction

  function automatic job_t unpack_job(input queued_job_t queued, input logic [63:0] counters);
    job_t result;
    result = '0;
    result.kind = {1'b0, queued.kind};
    result.bearer = queued.bearer;
    if (queued.kind == JOB_BEAT[1:0]) begin
      result.beat[127:124] = BEAT_ABORT + 4'(queued.beat_type);
      result.beat[123:113] = queued.bearer;
      result.beat[112:60] = queued.payload;
      if (queued.counters) begin
        result.beat[63:0] = counters;
      end
    end else begin
      {result.sn, result.head, result.reason, result.abort_first, result.orphan_head} = queued.payload[26:0];
    end
    return result;
  endfunction

  function automatic logic [127:0] abort_beat(input logic [10:0] bearer, input logic [9:0] sn);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = BEAT_ABORT;
    beat[123:113] = bearer;
    beat[112:103] = sn;
    return beat;
  endfunction

  function automatic logic [127:0] status_beat(input logic [10:0] bearer, input logic [3:0] reason,
                                               input logic [9:0] lower, input logic [9:0] high,
                                               input logic [9:0] ms);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = BEAT_STATUS;
    beat[123:113] = bearer;
    beat[103:100] = reason;
    beat[89:80] = lower;
    beat[79:70] = high;
    beat[69:60] = ms;
    return beat;
  endfunction

  function automatic logic [127:0] response_beat(input logic [10:0] bearer, input logic [7:0] opcode,
                                                 input logic [7:0] tag, input logic [1:0] status);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = BEAT_RESPONSE;
    beat[123:113] = bearer;
    beat[111:104] = opcode;
    beat[103:96] = tag;
    beat[95:94] = status;
    return beat;
  endfunction

  // initialisation

  logic [10:0] init_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_address <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_address <= init_address + 11'd1;
      if (init_address == 11'h7ff) begin
        init_done <= 1'b1;
      end
    end
  end

  // pipeline registers
  logic     r1_valid;
  logic     r2_valid;
  logic     r3_valid;
  logic     r4_valid;
  op_t      r1_op;
  op_t      r2_op;
  op_t      r3_op;

  // input buffers
  logic        record_buffer_valid;
  pdu_record_t record_buffer;
  logic        lookup_buffer_valid;
  logic [10:0] lookup_buffer_bearer;
  logic [2:0]  lookup_buffer_engine;

  // configuration held until its response
  logic        config_active;
  logic        config_issued;
  logic [7:0]  held_opcode;
  logic [1:0]  held_mode;
  logic [7:0]  held_reordering;
  logic [7:0]  held_tag;
  logic [10:0] held_bearer;

  // walk queue
  walk_t       walk_entry [WALKS];
  logic [WALKS-1:0] walk_used;
  logic [1:0]  walk_read;
  logic [1:0]  walk_write;
  logic [2:0]  walk_count;

  // retry queue
  pdu_record_t retry_entry [2];
  logic        retry_read;
  logic        retry_write;
  logic [1:0]  retry_count;

  // timers
  logic [7:0]  now;
  logic        scan_active;
  logic        scan_again;
  logic [10:0] scan_bearer;

  // stash
  entry_t      stash [STASH];

  // jobs
  logic [3:0]  job_count;
  queued_job_t stage_job [2];
  logic [1:0]  stage_valid;

  // segment path
  logic        segment_busy;
  logic        finish_valid;
  logic        finish_taken;
  pdu_record_t finish_record;
  logic [2:0]  finish_outcome;
  logic [10:0] finish_head;
  // read at r3 of the finish record, since the segment path holds them until its next start
  logic [13:0] finish_delivered;
  logic        finish_first;
  logic        finish_last;
  logic        finish_inner;
  logic        finish_kept;
  logic        segment_job_valid;
  job_t        segment_job;
  logic        segment_job_taken;

  // record and lookup buffers

  logic take_record;
  logic take_lookup;
  logic take_step;
  logic take_retry;
  logic take_timer;
  logic take_config;
  logic take_finish;
  logic issue;
  op_t  issue_op;

  logic        order_record_valid;
  pdu_record_t order_record;

  always_comb begin
    order_record_valid = 1'b0;
    order_record = records[0];
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (order_engine == 3'(engine)) begin
        order_record_valid = record_valid[engine];
        order_record = records[engine];
      end
    end
  end

  assign order_ready = init_done && !record_buffer_valid && order_valid && order_record_valid;

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      record_ready[engine] = order_ready && (order_engine == 3'(engine));
    end
  end

  assign lookup_ready = init_done && !lookup_buffer_valid;
  assign config_ready = init_done && !config_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_buffer_valid <= 1'b0;
      lookup_buffer_valid <= 1'b0;
    end else begin
      if (order_ready) begin
        record_buffer_valid <= 1'b1;
      end else if (take_record) begin
        record_buffer_valid <= 1'b0;
      end
      if (lookup_valid && lookup_ready) begin
        lookup_buffer_valid <= 1'b1;
      end else if (take_lookup) begin
        lookup_buffer_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_ready) begin
      record_buffer <= order_record;
    end
    if (lookup_valid && lookup_ready) begin
      lookup_buffer_bearer <= lookup_bearer;
      lookup_buffer_engine <= lookup_engine;
    end
    if (config_valid && config_ready) begin
      held_opcode <= config_opcode;
      held_mode <= config_mode;
      held_reordering <= config_reordering;
      held_tag <= config_tag;
      held_bearer <= config_bearer;
    end
  end

  // r0: selection

  logic       issue_slot;
  logic [4:0] jobs_committed;
  logic       job_room;
  logic       walk_room;
  logic       pipeline_empty;
  logic       last_was_step;
  logic       record_busy;
  logic       retry_busy;
  logic       timer_busy;
  pdu_record_t retry_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_slot <= 1'b0;
    end else begin
      issue_slot <= !issue_slot;
    end
  end

  function automatic logic emits_jobs(input logic valid, input logic [2:0] kind);
    return valid && kind != OP_LOOKUP && kind != OP_TIMER;
  endfunction

  // two jobs at most per record, reserved at issue so that a full fifo never loses one
  // records issue every second cycle, so in an issue slot r1 and r3 are empty and only r2 is in flight
  assign jobs_committed = 5'(job_count) + 5'(stage_valid[0]) + 5'(stage_valid[1])
                          + (emits_jobs(r2_valid, r2_op.kind) ? 5'd2 : 5'd0);
  assign job_room = jobs_committed <= 5'(JOB_DEPTH - 2);
  assign walk_room = (walk_count + 3'(r2_valid)) < 3'(WALKS);
  assign pipeline_empty = !r1_valid && !r2_valid && !r3_valid && !r4_valid && stage_valid == 2'b00;
  assign retry_head = retry_entry[retry_read];

  // bearers with a walk queued or a step in flight, formed the cycle before each issue slot; a walk that
  // r3 pushes in that cycle is added in the slot
  logic record_queued;
  logic retry_queued;
  logic timer_queued;
  logic record_after_r3;
  logic retry_after_r3;
  logic timer_after_r3;
  logic walk_pushed;

  assign record_busy = record_queued || (record_after_r3 && walk_pushed);
  assign retry_busy = retry_queued || (retry_after_r3 && walk_pushed);
  assign timer_busy = timer_queued || (timer_after_r3 && walk_pushed);

  always_comb begin
    logic config_pending;
    logic config_ok;
    logic retry_ok;
    logic step_ok;
    logic lookup_ok;
    logic record_ok;
    logic timer_ok;

    take_record = 1'b0;
    take_lookup = 1'b0;
    take_step = 1'b0;
    take_retry = 1'b0;
    take_timer = 1'b0;
    take_config = 1'b0;
    take_finish = 1'b0;

    config_pending = config_active && !config_issued;
    config_ok = config_pending && pipeline_empty && walk_count == 3'd0 && retry_count == 2'd0 && job_count == 4'd0;
    retry_ok = retry_count != 2'd0 && !retry_busy && walk_room && job_room;
    step_ok = walk_count != 3'd0 && job_room;
    // a configuration's walk rewrites the mode, so answers wait for its end
    lookup_ok = lookup_buffer_valid && !config_active;
    record_ok = record_buffer_valid && retry_count == 2'd0 && !record_busy && walk_room && job_room
                && !config_pending;
    timer_ok = scan_active && !timer_busy && walk_room && !config_pending;

    if (init_done && issue_slot) begin
      if (segment_busy) begin
        take_finish = finish_valid && job_room && walk_room;
      end else if (config_ok) begin
        take_config = 1'b1;
      end else if (retry_ok) begin
        take_retry = 1'b1;
      end else if (step_ok && !last_was_step) begin
        take_step = 1'b1;
      end else if (lookup_ok) begin
        take_lookup = 1'b1;
      end else if (record_ok) begin
        take_record = 1'b1;
      end else if (step_ok) begin
        take_step = 1'b1;
      end else if (timer_ok) begin
        take_timer = 1'b1;
      end
    end
  end

  assign issue = take_record || take_lookup || take_step || take_retry || take_timer || take_config || take_finish;
  assign finish_taken = take_finish;

  // registers alone pick the record and the step that may issue, and their sets are formed ahead of the
  // choice, so the late take signals only select kind, bearer, sn and set
  logic        take_pdu;
  pdu_record_t issue_record;
  walk_t       issue_step;
  logic [10:0] record_set;
  logic [10:0] step_set;

  assign take_pdu = take_record || take_retry || take_finish;
  assign issue_record = segment_busy ? finish_record : ((retry_count != 2'd0) ? retry_head : record_buffer);
  assign issue_step = walk_entry[walk_read];
  assign record_set = directory_set(issue_record.bearer, issue_record.sn);
  assign step_set = directory_set(issue_step.bearer, issue_step.sn);

  always_comb begin
    issue_op = '0;
    issue_op.record = issue_record;
    issue_op.outcome = finish_outcome;
    issue_op.result_head = finish_head;
    issue_op.walk = issue_step.kind;
    issue_op.target = issue_step.target;
    issue_op.engine = lookup_buffer_engine;

    issue_op.kind = ({3{take_pdu}} & (segment_busy ? OP_FINISH : OP_PDU))
                    | ({3{take_step}} & OP_STEP)
                    | ({3{take_lookup}} & OP_LOOKUP)
                    | ({3{take_timer}} & OP_TIMER)
                    | ({3{take_config}} & OP_CONFIG);
    issue_op.bearer = ({11{take_pdu}} & issue_record.bearer)
                      | ({11{take_step}} & issue_step.bearer)
                      | ({11{take_lookup}} & lookup_buffer_bearer)
                      | ({11{take_timer}} & scan_bearer)
                      | ({11{take_config}} & held_bearer);
    issue_op.sn = ({10{take_pdu}} & issue_record.sn)
                  | ({10{take_step}} & issue_step.sn);
    issue_op.set = ({11{take_pdu}} & record_set)
                   | ({11{take_step}} & step_set)
                   | ({11{take_lookup}} & directory_set(lookup_buffer_bearer, 10'd0))
                   | ({11{take_timer}} & directory_set(scan_bearer, 10'd0))
                   | ({11{take_config}} & directory_set(held_bearer, 10'd0));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_was_step <= 1'b0;
    end else if (issue) begin
      last_was_step <= take_step;
    end
  end

  // macros: reads in r1, writes in r4, never in the same cycle
  // the addresses and r1 load in every issue slot, since the macros and r1 ignore them without an issue

  context_t    context_write_data;
  entry_t      way_write_data [2];
  logic        memory_enable;
  logic        memory_write;
  logic [10:0] context_address;
  logic [10:0] directory_address;
  logic [77:0] context_read;
  logic [38:0] way_read [2];

  context_t    context_next;
  entry_t      way_next [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else if (!init_done) begin
      memory_enable <= 1'b1;
      memory_write <= 1'b1;
    end else if (issue) begin
      memory_enable <= 1'b1;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= r3_valid;
      memory_write <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !init_done) begin
      context_address <= init_address;
      directory_address <= init_address;
    end else if (issue_slot) begin
      context_address <= issue_op.bearer;
      directory_address <= issue_op.set;
    end else if (r3_valid) begin
      context_address <= r3_op.bearer;
      directory_address <= r3_op.set;
    end
  end

  // the write data stays until the next r3, so it doubles as the write-done register
  always_ff @(posedge clk) begin
    if (rst || !init_done) begin
      context_write_data <= '0;
      way_write_data[0] <= '0;
      way_write_data[1] <= '0;
    end else if (r3_valid) begin
      context_write_data <= context_next;
      way_write_data[0] <= way_next[0];
      way_write_data[1] <= way_next[1];
    end
  end

  sram_2048x39_wrap u_context_low (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (context_address),
    .write_data (context_write_data[38:0]),
    .read_data  (context_read[38:0]),
    .scan_en    (scan_en)
  );

  sram_2048x39_wrap u_context_high (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (context_address),
    .write_data (context_write_data[77:39]),
    .read_data  (context_read[77:39]),
    .scan_en    (scan_en)
  );

  sram_2048x39_wrap u_way0 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (directory_address),
    .write_data (way_write_data[0]),
    .read_data  (way_read[0]),
    .scan_en    (scan_en)
  );

  sram_2048x39_wrap u_way1 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (directory_address),
    .write_data (way_write_data[1]),
    .read_data  (way_read[1]),
    .scan_en    (scan_en)
  );

  // r1: address compare against the record in r3, whose result is written next cycle

  logic [9:0] r2_sn_next;
  logic [9:0] r2_base;
  logic       r2_forward_context;
  logic       r2_forward_directory;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
    end else begin
      r1_valid <= issue;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_slot) begin
      r1_op <= issue_op;
    end
    r2_op <= r1_op;
    r2_sn_next <= r1_op.sn + 10'd1;
    r2_base <= r1_op.sn + 10'd1 - window_size(r1_op.record.mode);
    r2_forward_context <= r3_valid && r3_op.bearer == r1_op.bearer;
    r2_forward_directory <= r3_valid && r3_op.set == r1_op.set;
  end

  // r2: forwarding mux after the macro read, tag match, modular differences

  context_t    r2_context;
  entry_t      r2_way [2];
  logic [9:0]  r2_mask;
  logic [9:0]  r2_sn_high;
  logic [1:0]  r2_hit;
  logic [STASH-1:0] r2_stash_hit;

  context_t    r3_context;
  entry_t      r3_way [2];
  logic [1:0]  r3_hit;
  logic        r3_stash_hit;
  logic [1:0]  r3_stash_index;
  logic [9:0]  r3_sn_next;
  logic [9:0]  r3_base;
  logic [9:0]  r3_sn_lower;
  logic        r3_above_high;
  logic [9:0]  r3_span;
  logic [9:0]  r3_sn_ms;
  logic [9:0]  r3_next_high;
  logic [9:0]  r3_high_sn;
  logic [9:0]  r3_high_next;
  logic [9:0]  r3_x_sn;
  logic [9:0]  r3_x_next;
  logic [9:0]  r3_x_lower;
  logic [9:0]  r3_ms_lower;
  logic [9:0]  r3_target_sn;
  logic [9:0]  r3_push_lower;
  logic [7:0]  r3_elapsed;
  logic        r3_partial;

  assign r2_context = r2_forward_context ? context_write_data : context_t'(context_read);
  assign r2_way[0] = r2_forward_directory ? way_write_data[0] : entry_t'(way_read[0]);
  assign r2_way[1] = r2_forward_directory ? way_write_data[1] : entry_t'(way_read[1]);
  assign r2_mask = sn_mask(r2_context.mode);
  assign r2_sn_high = (r2_op.sn - r2_context.high) & r2_mask;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      r2_hit[way] = r2_way[way].valid && r2_way[way].bearer == r2_op.bearer && r2_way[way].sn == r2_op.sn;
    end
    for (int i = 0; i < STASH; i++) begin
      r2_stash_hit[i] = stash[i].valid && stash[i].bearer == r2_op.bearer && stash[i].sn == r2_op.sn;
    end
  end

  always_ff @(posedge clk) begin
    r3_op <= r2_op;
    r3_context <= r2_context;
    r3_way[0] <= r2_way[0];
    r3_way[1] <= r2_way[1];
    r3_hit <= r2_hit;
    r3_stash_hit <= |r2_stash_hit;
    r3_stash_index <= r2_stash_hit[1] ? 2'd1 : r2_stash_hit[2] ? 2'd2 : r2_stash_hit[3] ? 2'd3 : 2'd0;
    r3_sn_next <= r2_sn_next & r2_mask;
    r3_base <= r2_base & r2_mask;
    r3_sn_lower <= (r2_op.sn - r2_context.lower) & r2_mask;
    r3_above_high <= r2_sn_high >= window_size(r2_context.mode);
    r3_span <= (r2_context.high - r2_context.lower) & r2_mask;
    r3_sn_ms <= (r2_op.sn - r2_context.ms) & r2_mask;
    r3_next_high <= (r2_sn_next - r2_context.high) & r2_mask;
    r3_high_sn <= (r2_context.high - r2_op.sn) & r2_mask;
    r3_high_next <= (r2_context.high - r2_sn_next) & r2_mask;
    r3_x_sn <= (r2_context.timer_sn - r2_op.sn) & r2_mask;
    r3_x_next <= (r2_context.timer_sn - r2_sn_next) & r2_mask;
    r3_x_lower <= (r2_context.timer_sn - r2_context.lower) & r2_mask;
    r3_ms_lower <= (r2_context.ms - r2_context.lower) & r2_mask;
    r3_target_sn <= (r2_op.target - r2_op.sn) & r2_mask;
    r3_push_lower <= (r2_base - r2_context.lower) & r2_mask;
    r3_elapsed <= now - r2_context.timer_start;
    r3_partial <= r2_context.delivered != '0;
  end

  // r3: receive rules, window update and directory decision

  logic        stash_set;
  logic [1:0]  stash_set_index;
  entry_t      stash_set_value;
  logic        stash_clear;
  logic [1:0]  stash_clear_index;
  logic        walk_push;
  walk_t       walk_push_value;
  logic        retry_push;
  queued_job_t job_first;
  logic        job_first_valid;
  queued_job_t job_second;
  logic        job_second_valid;
  logic        count_dropped;
  logic        count_duplicate;
  logic        count_outside;
  logic        count_segment;
  logic        counters_clear;
  logic        answer_valid;
  logic        segment_start;
  logic        segment_release;
  logic [10:0] segment_head;
  logic        segment_complete;
  logic        segment_lower_edge;
  logic        segment_room;
  logic        stream_open;
  logic        config_complete;
  logic        expiry_start;
  logic        expiry_done;
  logic [1:0]  expiry_issue;
  logic [1:0]  expiry_serve;
  logic [15:0] counter_dropped;
  logic [15:0] counter_duplicate;
  logic [15:0] counter_outside;
  logic [15:0] counter_segment;
  logic [63:0] counter_snapshot;

  pdu_record_t r3_record;

  assign r3_record = r3_op.record;

  always_comb begin
    context_t    c;
    logic [10:0] entry_head;
    logic        entry_segmented;
    logic        entry_complete;
    logic [1:0]  entry_fi;
    logic        entry_multi;
    entry_t      store_value;
    logic [9:0]  window;
    logic        hit;
    logic        at_high;
    logic        next_at_high;
    logic        at_lower;
    logic        at_ms;
    logic        in_span;
    logic        um_inside;
    logic        am_inside;
    logic        ge_high;
    logic        skip_needed;
    logic        expired;
    logic        keep_here;
    logic        keep_next;
    logic        keep_lower;
    logic        below_target;
    logic        whole_segment;
    logic        slot_free;
    logic        stash_free;
    logic [1:0]  stash_free_index;
    logic        remove_entry;
    logic        store_entry;
    logic        status_request;
    logic [3:0]  status_reason;
    logic [1:0]  new_fi;
    logic        new_multi;
    logic        segment_eof;
    logic        timer_settle;
    logic        window_empty;
    logic        walk_start;
    logic [2:0]  walk_kind;
    logic [9:0]  walk_sn;
    logic [9:0]  walk_target;
    logic        step_continue;
    logic        step_end;
    logic        step_advanced;
    logic        step_hold;
    logic [127:0] answer;

    c = r3_context;
    window = window_size(c.mode);

    hit = r3_hit[0] || r3_hit[1] || r3_stash_hit;
    store_value = r3_hit[0] ? r3_way[0] : (r3_hit[1] ? r3_way[1] : stash[r3_stash_index]);
    entry_head = store_value.head;
    entry_segmented = store_value.segmented;
    entry_complete = store_value.complete;
    entry_fi = store_value.fi;
    entry_multi = store_value.multi;
    slot_free = !r3_way[0].valid || !r3_way[1].valid;
    stash_free = 1'b0;
    stash_free_index = 2'd0;
    for (int i = STASH - 1; i >= 0; i--) begin
      if (!stash[i].valid) begin
        stash_free = 1'b1;
        stash_free_index = 2'(i);
      end
    end

    at_high = r3_high_sn == 10'd0;
    next_at_high = r3_next_high == 10'd0;
    at_lower = r3_sn_lower == 10'd0;
    at_ms = r3_sn_ms == 10'd0;
    in_span = r3_sn_lower < r3_span;
    um_inside = r3_above_high;
    am_inside = !r3_sn_lower[9];
    ge_high = r3_sn_lower >= r3_span;
    skip_needed = r3_push_lower != 10'd0 && r3_push_lower <= window;
    expired = r3_elapsed >= c.reordering;
    keep_here = c.running && r3_x_sn != 10'd0 && r3_x_sn <= r3_high_sn;
    keep_next = c.running && r3_x_next != 10'd0 && r3_x_next <= r3_high_next;
    keep_lower = c.running && r3_x_lower != 10'd0 && r3_x_lower <= r3_span;
    // the target lies at most a window ahead, so a larger difference means the walk has passed it
    below_target = r3_target_sn != 10'd0 && r3_target_sn <= window;
    whole_segment = r3_record.so_start == '0 && r3_record.lsf;
    segment_eof = !r3_record.rf || r3_record.lsf;

    context_next = c;
    way_next[0] = r3_way[0];
    way_next[1] = r3_way[1];
    stash_set = 1'b0;
    stash_set_index = 2'd0;
    stash_set_value = '0;
    stash_clear = 1'b0;
    stash_clear_index = r3_stash_index;
    walk_push = 1'b0;
    walk_push_value = '0;
    retry_push = 1'b0;
    job_first = '0;
    job_first_valid = 1'b0;
    job_second = '0;
    job_second_valid = 1'b0;
    count_dropped = 1'b0;
    count_duplicate = 1'b0;
    count_outside = 1'b0;
    count_segment = 1'b0;
    counters_clear = 1'b0;
    answer_valid = 1'b0;
    segment_start = 1'b0;
    segment_release = 1'b0;
    segment_head = entry_head;
    segment_complete = entry_complete;
    segment_lower_edge = at_lower;
    segment_room = slot_free || (at_lower && stash_free);
    config_complete = 1'b0;

    remove_entry = 1'b0;
    store_entry = 1'b0;
    store_value = '0;
    store_value.valid = 1'b1;
    store_value.bearer = r3_op.bearer;
    store_value.sn = r3_op.sn;
    status_request = 1'b0;
    status_reason = 4'd2;
    timer_settle = 1'b0;
    window_empty = 1'b0;
    walk_start = 1'b0;
    walk_kind = WALK_ADVANCE;
    walk_sn = r3_sn_next;
    walk_target = r3_sn_next;
    step_continue = 1'b0;
    step_end = 1'b0;
    step_advanced = 1'b0;
    step_hold = 1'b0;
    answer = '0;
    expiry_start = 1'b0;
    expiry_done = 1'b0;

    // accumulated framing of a segmented sn
    new_fi[1] = (r3_record.so_start == '0) ? r3_record.fi[1] : (hit && entry_fi[1]);
    new_fi[0] = segment_eof ? r3_record.fi[0] : (hit && entry_fi[0]);
    new_multi = (hit && entry_multi) || r3_record.pieces > 8'd1 || (r3_record.so_start != '0 && !r3_record.fi[1])
                || (!segment_eof && !r3_record.fi[0]);

    // open sdu after a chain streamed from the segment path, from its first and last pages; a chain that
    // starts inside an sdu with none open is released up to its first sdu start, and whole without one
    stream_open = !finish_last && !(!c.open && !finish_first && !finish_inner);

    if (r3_valid) begin
      case (r3_op.kind)

        OP_LOOKUP: begin
          answer_valid = 1'b1;
        end

        OP_PDU: begin
          if (!r3_record.drop && (c.walking || segment_busy)) begin
            retry_push = 1'b1;
          end else if (r3_record.drop || !c.configured || c.mode != r3_record.mode) begin
            count_dropped = 1'b1;
            if (r3_record.has_pages) begin
              job_first = release_job(r3_record.bearer, r3_record.sn, r3_record.head,
                                      (r3_record.drop && r3_record.drop_reason != 4'd0) ? r3_record.drop_reason : REL_DROPPED);
              job_first_valid = 1'b1;
            end
          end else if (c.mode != MODE_AM) begin
            // unacknowledged mode
            if (um_inside && !in_span) begin
              count_outside = 1'b1;
              job_first = release_job(r3_record.bearer, r3_record.sn, r3_record.head, REL_OUTSIDE);
              job_first_valid = 1'b1;
            end else if (um_inside && hit) begin
              count_duplicate = 1'b1;
              job_first = release_job(r3_record.bearer, r3_record.sn, r3_record.head, REL_DUPLICATE);
              job_first_valid = 1'b1;
            end else if (at_lower) begin
              job_first = stream_job(r3_record.bearer, r3_record.sn, r3_record.head, r3_record.fi[1], c.open);
              job_first_valid = 1'b1;
              context_next.open = open_after(r3_record.fi, r3_record.pieces > 8'd1, c.open);
              context_next.lower = r3_sn_next;
              if (!um_inside) begin
                context_next.high = r3_sn_next;
              end
              if (!um_inside || next_at_high) begin
                timer_settle = 1'b1;
                window_empty = 1'b1;
              end else begin
                walk_start = 1'b1;
              end
            end else if (slot_free) begin
              store_entry = 1'b1;
              store_value.head = r3_record.head;
              store_value.complete = 1'b1;
              store_value.fi = r3_record.fi;
              store_value.multi = r3_record.pieces > 8'd1;
              if (!um_inside) begin
                context_next.high = r3_sn_next;
              end
              if (!um_inside && skip_needed) begin
                walk_start = 1'b1;
                walk_sn = c.lower;
                walk_target = r3_base;
              end else begin
                timer_settle = 1'b1;
              end
            end else begin
              count_dropped = 1'b1;
              job_first = release_job(r3_record.bearer, r3_record.sn, r3_record.head, REL_DROPPED);
              job_first_valid = 1'b1;
            end
          end else begin
            // acknowledged mode
            status_request = r3_record.poll;
            if (!am_inside) begin
              count_outside = 1'b1;
              job_first = release_job(r3_record.bearer, r3_record.sn, r3_record.head, REL_OUTSIDE);
              job_first_valid = 1'b1;
            end else if (hit || (r3_record.rf && !whole_segment) || (at_lower && r3_partial)) begin
              // the lower-edge sn needs no entry when its bytes stream, so the segment path checks the room
              if (hit || slot_free || at_lower) begin
                // the status beat follows the segment path's finish record
                status_request = 1'b0;
                segment_start = 1'b1;
              end else begin
                count_dropped = 1'b1;
                job_first = release_job(r3_record.bearer, r3_record.sn, r3_record.head, REL_DROPPED);
                job_first_valid = 1'b1;
              end
            end else if (at_lower) begin
              job_first = stream_job(r3_record.bearer, r3_record.sn, r3_record.head, r3_record.fi[1], c.open);
              job_first_valid = 1'b1;
              context_next.open = open_after(r3_record.fi, r3_record.pieces > 8'd1, c.open);
              context_next.lower = r3_sn_next;
              if (at_ms) begin
                context_next.ms = r3_sn_next;
              end
              if (ge_high) begin
                context_next.high = r3_sn_next;
              end
              if (ge_high || next_at_high) begin
                timer_settle = 1'b1;
                window_empty = 1'b1;
              end else begin
                walk_start = 1'b1;
              end
            end else if (slot_free) begin
              store_entry = 1'b1;
              store_value.head = r3_record.head;
              store_value.complete = 1'b1;
              store_value.fi = r3_record.fi;
              store_value.multi = r3_record.pieces > 8'd1;
              if (ge_high) begin
                context_next.high = r3_sn_next;
              end
              if (at_ms) begin
                context_next.ms = r3_sn_next;
              end
              if (at_ms && !ge_high && !next_at_high) begin
                walk_start = 1'b1;
                walk_kind = WALK_MS;
              end else begin
                timer_settle = 1'b1;
              end
            end else begin
              count_dropped = 1'b1;
              job_first = release_job(r3_record.bearer, r3_record.sn, r3_record.head, REL_DROPPED);
              job_first_valid = 1'b1;
            end
          end
        end

        OP_FINISH: begin
          // a dropped segment gives no status beat
          status_request = r3_record.poll && r3_op.outcome != SEGMENT_DROPPED && r3_op.outcome != SEGMENT_REFUSED;
          case (r3_op.outcome)
            SEGMENT_DUPLICATE: begin
              count_duplicate = 1'b1;
            end
            SEGMENT_DROPPED: begin
              count_segment = 1'b1;
            end
            SEGMENT_REFUSED: begin
              count_dropped = 1'b1;
            end
            SEGMENT_STREAMED: begin
              if (ge_high) begin
                context_next.high = r3_sn_next;
              end
              job_first = stream_job(r3_record.bearer, r3_record.sn, r3_op.result_head, !finish_first, c.open);
              job_first_valid = 1'b1;
              context_next.open = stream_open;
              context_next.delivered = finish_delivered;
              remove_entry = hit && !finish_kept;
              timer_settle = 1'b1;
            end
            SEGMENT_FILED: begin
              store_entry = 1'b1;
              store_value.head = r3_op.result_head;
              store_value.segmented = 1'b1;
              store_value.fi = new_fi;
              store_value.multi = new_multi;
              if (ge_high) begin
                context_next.high = r3_sn_next;
              end
              timer_settle = 1'b1;
            end
            SEGMENT_COMPLETE: begin
              if (ge_high) begin
                context_next.high = r3_sn_next;
              end
              if (at_lower) begin
                job_first = stream_job(r3_record.bearer, r3_record.sn, r3_op.result_head, !finish_first, c.open);
                job_first_valid = 1'b1;
                context_next.open = stream_open;
                context_next.delivered = '0;
                remove_entry = hit;
                context_next.lower = r3_sn_next;
                if (at_ms) begin
                  context_next.ms = r3_sn_next;
                end
                if (ge_high || next_at_high) begin
                  timer_settle = 1'b1;
                  window_empty = 1'b1;
                end else begin
                  walk_start = 1'b1;
                end
              end else begin
                store_entry = 1'b1;
                store_value.head = r3_op.result_head;
                store_value.complete = 1'b1;
                store_value.fi = new_fi;
                store_value.multi = new_multi;
                if (at_ms) begin
                  context_next.ms = r3_sn_next;
                end
                if (at_ms && !ge_high && !next_at_high) begin
                  walk_start = 1'b1;
                  walk_kind = WALK_MS;
                end else begin
                  timer_settle = 1'b1;
                end
              end
            end
            default: begin
            end
          endcase
        end

        OP_STEP: begin
          case (r3_op.walk)
            WALK_ADVANCE: begin
              if (at_high) begin
                step_end = 1'b1;
              end else if (hit && entry_complete) begin
                job_first = stream_job(r3_op.bearer, r3_op.sn, entry_head, entry_fi[1], c.open);
                job_first_valid = 1'b1;
                context_next.open = open_after(entry_fi, entry_multi, c.open);
                remove_entry = 1'b1;
                step_advanced = 1'b1;
              end else if (below_target) begin
                if (c.open) begin
                  job_first = beat_job(r3_op.bearer, abort_beat(r3_op.bearer, r3_op.sn));
                  job_first_valid = 1'b1;
                end
                context_next.open = 1'b0;
                step_advanced = 1'b1;
              end else begin
                step_end = 1'b1;
              end
              if (step_advanced) begin
                context_next.lower = r3_sn_next;
                context_next.delivered = '0;
                if (at_ms) begin
                  context_next.ms = r3_sn_next;
                end
                step_continue = !next_at_high;
                step_end = next_at_high;
              end
              if (step_end) begin
                context_next.walking = 1'b0;
                if (step_advanced ? next_at_high : at_high) begin
                  context_next.running = 1'b0;
                end else if (!(step_advanced ? keep_next : keep_here)) begin
                  context_next.running = 1'b1;
                  context_next.timer_sn = c.high;
                  context_next.timer_start = now;
                end
              end
            end

            WALK_MS, WALK_EXPIRY: begin
              if (!at_high && hit && entry_complete) begin
                step_advanced = 1'b1;
                context_next.ms = r3_sn_next;
                step_continue = !next_at_high;
                step_end = next_at_high;
              end else begin
                step_end = 1'b1;
              end

              // expiry walks end in the order of their tickets, so status beats of one tick keep bearer order
              if (step_end && r3_op.walk == WALK_EXPIRY && r3_op.target[1:0] != expiry_serve) begin
                step_end = 1'b0;
                step_continue = 1'b1;
                step_hold = !step_advanced;
              end
              if (step_end && r3_op.walk == WALK_EXPIRY) begin
                expiry_done = 1'b1;
              end

              if (step_end) begin
                context_next.walking = 1'b0;
                if (r3_op.walk == WALK_EXPIRY) begin
                  context_next.running = !(step_advanced ? next_at_high : at_high);
                  context_next.timer_sn = c.high;
                  context_next.timer_start = now;
                  job_second = beat_job(r3_op.bearer, status_beat(r3_op.bearer, 4'd1, c.lower, c.high,
                                                                   context_next.ms));
                  job_second_valid = 1'b1;
                end else if (r3_span == 10'd0) begin
                  context_next.running = 1'b0;
                end else if (!keep_lower) begin
                  context_next.running = 1'b1;
                  context_next.timer_sn = c.high;
                  context_next.timer_start = now;
                end
              end
            end

            default: begin
              // re-establishment and clearing walk every sn up to the upper edge
              if (at_high) begin
                if (c.open) begin
                  job_first = beat_job(r3_op.bearer, abort_beat(r3_op.bearer, r3_op.sn));
                  job_first_valid = 1'b1;
                end
                context_next = c;
                context_next.lower = '0;
                context_next.high = '0;
                context_next.ms = '0;
                context_next.timer_sn = '0;
                context_next.running = 1'b0;
                context_next.open = 1'b0;
                context_next.walking = 1'b0;
                context_next.delivered = '0;
                if (r3_op.walk == WALK_CLEAR) begin
                  context_next = '0;
                  if (held_opcode == OP_SETUP) begin
                    context_next.configured = 1'b1;
                    context_next.mode = held_mode;
                    context_next.reordering = held_reordering;
                  end
                end
                job_second = beat_job(r3_op.bearer, response_beat(r3_op.bearer, held_opcode, held_tag,
                                                                  STATUS_DONE));
                job_second_valid = 1'b1;
                config_complete = 1'b1;
              end else begin
                if (hit) begin
                  remove_entry = 1'b1;
                  if (entry_segmented && !entry_complete) begin
                    segment_release = 1'b1;
                  end else if (r3_op.walk == WALK_REESTABLISH) begin
                    job_first = stream_job(r3_op.bearer, r3_op.sn, entry_head, entry_fi[1], c.open);
                    job_first_valid = 1'b1;
                    context_next.open = open_after(entry_fi, entry_multi, c.open);
                  end else begin
                    job_first = release_job(r3_op.bearer, r3_op.sn, entry_head, REL_CLEARED);
                    job_first_valid = 1'b1;
                  end
                end
                if (r3_op.walk == WALK_REESTABLISH && !(hit && entry_complete) && c.open) begin
                  job_first = beat_job(r3_op.bearer, abort_beat(r3_op.bearer, r3_op.sn));
                  job_first_valid = 1'b1;
                  context_next.open = 1'b0;
                end
                context_next.lower = r3_sn_next;
                step_continue = 1'b1;
              end
            end
          endcase
          if (step_continue) begin
            walk_push = 1'b1;
            walk_push_value.bearer = r3_op.bearer;
            walk_push_value.kind = r3_op.walk;
            walk_push_value.sn = step_hold ? r3_op.sn : r3_sn_next;
            walk_push_value.target = r3_op.target;
          end
        end

        OP_TIMER: begin
          if (c.configured && c.running && expired) begin
            context_next.running = 1'b0;
            walk_start = 1'b1;
            if (c.mode == MODE_AM) begin
              walk_kind = WALK_EXPIRY;
              walk_sn = (r3_x_lower > r3_ms_lower) ? c.timer_sn : c.ms;
              walk_target = {8'd0, expiry_issue};
              expiry_start = 1'b1;
              context_next.ms = walk_sn;
            end else begin
              walk_sn = c.lower;
              walk_target = c.timer_sn;
            end
          end
        end

        OP_CONFIG: begin
          case (held_opcode)
            OP_SETUP: begin
              if (c.configured) begin
                walk_start = 1'b1;
                walk_kind = WALK_CLEAR;
                walk_sn = c.lower;
              end else begin
                context_next = '0;
                context_next.configured = 1'b1;
                context_next.mode = held_mode;
                context_next.reordering = held_reordering;
                job_second = beat_job(r3_op.bearer, response_beat(r3_op.bearer, held_opcode, held_tag,
                                                                  STATUS_DONE));
                job_second_valid = 1'b1;
                config_complete = 1'b1;
              end
            end
            OP_RELEASE, OP_REESTABLISH: begin
              if (c.configured) begin
                walk_start = 1'b1;
                walk_kind = (held_opcode == OP_RELEASE) ? WALK_CLEAR : WALK_REESTABLISH;
                walk_sn = c.lower;
              end else begin
                job_second = beat_job(r3_op.bearer, response_beat(r3_op.bearer, held_opcode, held_tag,
                                                                  STATUS_NOT_SET_UP));
                job_second_valid = 1'b1;
                config_complete = 1'b1;
              end
            end
            OP_QUERY: begin
              answer = response_beat(r3_op.bearer, held_opcode, held_tag,
                                     c.configured ? STATUS_DONE : STATUS_NOT_SET_UP);
              if (c.configured) begin
                answer[93:92] = c.mode;
                answer[89:80] = c.lower;
                answer[79:70] = c.high;
                answer[69:60] = (c.mode == MODE_AM) ? c.ms : c.lower;
              end
              job_second = beat_job(r3_op.bearer, answer);
              job_second_valid = 1'b1;
              config_complete = 1'b1;
            end
            OP_COUNTERS: begin
              job_second = beat_job(r3_op.bearer, response_beat(r3_op.bearer, held_opcode, held_tag,
                                                                STATUS_DONE));
              job_second.counters = 1'b1;
              job_second_valid = 1'b1;
              counters_clear = 1'b1;
              config_complete = 1'b1;
            end
            default: begin
              job_second = beat_job(r3_op.bearer, response_beat(r3_op.bearer, held_opcode, held_tag,
                                                                STATUS_UNKNOWN));
              job_second_valid = 1'b1;
              config_complete = 1'b1;
            end
          endcase
        end

        default: begin
        end
      endcase
    end

    // t-reordering after an update that starts no walk
    if (timer_settle) begin
      if (window_empty) begin
        context_next.running = 1'b0;
      end else if (!c.running) begin
        context_next.running = 1'b1;
        context_next.timer_sn = context_next.high;
        context_next.timer_start = now;
      end
    end

    if (walk_start) begin
      context_next.walking = 1'b1;
      walk_push = 1'b1;
      walk_push_value.bearer = r3_op.bearer;
      walk_push_value.kind = walk_kind;
      walk_push_value.sn = walk_sn;
      walk_push_value.target = walk_target;
    end

    // directory update
    if (remove_entry) begin
      if (r3_hit[0]) begin
        way_next[0].valid = 1'b0;
      end else if (r3_hit[1]) begin
        way_next[1].valid = 1'b0;
      end else begin
        stash_clear = 1'b1;
      end
    end
    if (store_entry) begin
      if (r3_hit[0] || (!hit && !r3_way[0].valid)) begin
        way_next[0] = store_value;
      end else if (r3_hit[1] || (!hit && !r3_way[1].valid)) begin
        way_next[1] = store_value;
      end else begin
        stash_set = 1'b1;
        stash_set_index = hit ? r3_stash_index : stash_free_index;
        stash_set_value = store_value;
      end
    end

    if (status_request) begin
      job_second = beat_job(r3_op.bearer, status_beat(r3_op.bearer, status_reason, context_next.lower,
                                                       context_next.high, context_next.ms));
      job_second_valid = 1'b1;
    end
  end

  // r3 results into flops

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < STASH; i++) begin
        stash[i] <= '0;
      end
    end else begin
      if (stash_clear) begin
        stash[stash_clear_index].valid <= 1'b0;
      end
      if (stash_set) begin
        stash[stash_set_index] <= stash_set_value;
      end
    end
  end

  // walk queue
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_used <= '0;
      walk_read <= '0;
      walk_write <= '0;
      walk_count <= '0;
    end else begin
      if (take_step) begin
        walk_used[walk_read] <= 1'b0;
        walk_read <= walk_read + 2'd1;
      end
      if (walk_push) begin
        walk_used[walk_write] <= 1'b1;
        walk_write <= walk_write + 2'd1;
      end
      walk_count <= walk_count + 3'(walk_push) - 3'(take_step);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_push) begin
      walk_entry[walk_write] <= walk_push_value;
    end
  end

  // busy flags for the next cycle, which no issue can precede; r1 and r2 move on to r2 and r3
  function automatic logic walk_ahead(input logic [10:0] bearer, input walk_t entries [WALKS],
                                      input logic [WALKS-1:0] used, input logic r1_step,
                                      input logic [10:0] r1_bearer, input logic r2_step,
                                      input logic [10:0] r2_bearer);
    logic found;
    found = (r1_step && r1_bearer == bearer) || (r2_step && r2_bearer == bearer);
    for (int i = 0; i < WALKS; i++) begin
      found |= used[i] && entries[i].bearer == bearer;
    end
    return found;
  endfunction

  logic              r1_step;
  logic              r2_step;
  logic [10:0]       next_retry_bearer;
  logic [ENGINES:0]  candidate_queued;
  logic [ENGINES:0]  candidate_after_r3;
  logic              next_record_queued;
  logic              next_record_after_r3;
  logic              next_retry_queued;
  logic              next_timer_queued;

  assign r1_step = r1_valid && r1_op.kind == OP_STEP;
  assign r2_step = r2_valid && r2_op.kind == OP_STEP;
  assign next_retry_bearer = (retry_push && retry_write == retry_read) ? r3_op.bearer : retry_head.bearer;

  // the record buffer and each engine's record are compared apart, so the order fifo only picks a result
  always_comb begin
    candidate_queued[ENGINES] = walk_ahead(record_buffer.bearer, walk_entry, walk_used, r1_step, r1_op.bearer,
                                           r2_step, r2_op.bearer);
    candidate_after_r3[ENGINES] = r3_valid && r3_op.bearer == record_buffer.bearer;
    for (int engine = 0; engine < ENGINES; engine++) begin
      candidate_queued[engine] = walk_ahead(records[engine].bearer, walk_entry, walk_used, r1_step, r1_op.bearer,
                                            r2_step, r2_op.bearer);
      candidate_after_r3[engine] = r3_valid && r3_op.bearer == records[engine].bearer;
    end
    next_record_queued = candidate_queued[ENGINES];
    next_record_after_r3 = candidate_after_r3[ENGINES];
    if (order_ready) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (order_engine == 3'(engine)) begin
          next_record_queued = candidate_queued[engine];
          next_record_after_r3 = candidate_after_r3[engine];
        end
      end
    end
  end

  always_comb begin
    next_retry_queued = walk_ahead(next_retry_bearer, walk_entry, walk_used, r1_step, r1_op.bearer, r2_step,
                                   r2_op.bearer);
    next_timer_queued = 1'b0;
    for (int i = 0; i < WALKS; i++) begin
      if (walk_used[i] && walk_entry[i].bearer == scan_bearer) begin
        next_timer_queued = 1'b1;
      end
    end

    // a timer check also waits for any record of its bearer that may still start a walk
    if (r1_valid && r1_op.kind != OP_LOOKUP) begin
      next_timer_queued |= r1_op.bearer == scan_bearer;
    end
    if (r2_valid && r2_op.kind != OP_LOOKUP) begin
      next_timer_queued |= r2_op.bearer == scan_bearer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_pushed <= 1'b0;
    end else begin
      walk_pushed <= walk_push;
    end
  end

  always_ff @(posedge clk) begin
    record_queued <= next_record_queued;
    retry_queued <= next_retry_queued;
    timer_queued <= next_timer_queued;
    record_after_r3 <= next_record_after_r3;
    retry_after_r3 <= r3_valid && r3_op.bearer == next_retry_bearer;
    timer_after_r3 <= r3_valid && r3_op.bearer == scan_bearer;
  end

  // retry queue
  always_ff @(posedge clk) begin
    if (rst) begin
      retry_read <= 1'b0;
      retry_write <= 1'b0;
      retry_count <= '0;
    end else begin
      if (take_retry) begin
        retry_read <= !retry_read;
      end
      if (retry_push) begin
        retry_write <= !retry_write;
      end
      retry_count <= retry_count + 2'(retry_push) - 2'(take_retry);
    end
  end

  always_ff @(posedge clk) begin
    if (retry_push) begin
      retry_entry[retry_write] <= r3_record;
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      config_active <= 1'b0;
      config_issued <= 1'b0;
    end else begin
      if (config_valid && config_ready) begin
        config_active <= 1'b1;
        config_issued <= 1'b0;
      end else if (config_complete) begin
        config_active <= 1'b0;
      end
      if (take_config) begin
        config_issued <= 1'b1;
      end
    end
  end

  // drop counters
  function automatic logic [15:0] saturating_increment(input logic [15:0] value, input logic bump);
    return (bump && value != 16'hffff) ? value + 16'd1 : value;
  endfunction

  always_ff @(posedge clk) begin
    if (rst || counters_clear) begin
      counter_dropped <= '0;
      counter_duplicate <= '0;
      counter_outside <= '0;
      counter_segment <= '0;
    end else begin
      counter_dropped <= saturating_increment(counter_dropped, count_dropped);
      counter_duplicate <= saturating_increment(counter_duplicate, count_duplicate);
      counter_outside <= saturating_increment(counter_outside, count_outside);
      counter_segment <= saturating_increment(counter_segment, count_segment);
    end
  end

  // mode answers
  always_ff @(posedge clk) begin
    if (rst) begin
      mode_valid <= 1'b0;
    end else begin
      mode_valid <= answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      mode_engine <= r3_op.engine;
      mode_answer.configured <= r3_context.configured;
      mode_answer.mode <= r3_context.mode;
      mode_answer.lower <= r3_context.lower;
      mode_answer.delivered <= r3_context.delivered;
    end
  end

  // expiry tickets
  always_ff @(posedge clk) begin
    if (rst) begin
      expiry_issue <= '0;
      expiry_serve <= '0;
    end else begin
      if (expiry_start) begin
        expiry_issue <= expiry_issue + 2'd1;
      end
      if (expiry_done) begin
        expiry_serve <= expiry_serve + 2'd1;
      end
    end
  end

  // timer scan, one bearer per free slot
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
      scan_active <= 1'b0;
      scan_again <= 1'b0;
      scan_bearer <= '0;
    end else begin
      if (ms_tick) begin
        now <= now + 8'd1;
      end
      if (take_timer) begin
        scan_bearer <= scan_bearer + 11'd1;
      end
      if (take_timer && scan_bearer == 11'h7ff) begin
        scan_active <= scan_again || ms_tick;
        scan_again <= 1'b0;
      end else if (ms_tick) begin
        scan_active <= 1'b1;
        scan_again <= scan_active;
      end
    end
  end

  // r4: jobs staged for the job fifo, one per cycle

  queued_job_t job_push_data;
  queued_job_t job_head;
  logic        job_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 2'b00;
    end else if (r3_valid) begin
      stage_valid[0] <= job_first_valid || job_second_valid;
      stage_valid[1] <= job_first_valid && job_second_valid;
    end else begin
      stage_valid[0] <= stage_valid[1];
      stage_valid[1] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (r3_valid) begin
      stage_job[0] <= job_first_valid ? job_first : job_second;
      stage_job[1] <= job_second;
    end else begin
      stage_job[0] <= stage_job[1];
    end
  end

  assign segment_job_taken = !stage_valid[0] && segment_job_valid && job_count < 4'(JOB_DEPTH);
  assign job_push = stage_valid[0] || segment_job_taken;
  assign job_push_data = stage_valid[0] ? stage_job[0]
                         : release_job(segment_job.bearer, segment_job.sn, segment_job.head, segment_job.reason);

  reorder_job_fifo #(
    .WIDTH (QUEUED_BITS)
  ) u_job_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (job_push),
    .push_job  (job_push_data),
    .job_valid (job_valid),
    .job_ready (job_ready),
    .job       (job_head),
    .count     (job_count)
  );

  // a configuration waits for an empty fifo, so one snapshot serves the queued counters response
  always_ff @(posedge clk) begin
    if (counters_clear) begin
      counter_snapshot <= {counter_dropped, counter_duplicate, counter_outside, counter_segment};
    end
  end

  assign job = unpack_job(job_head, counter_snapshot);

  // segment path

  reorder_segment u_segment (
    .clk                    (clk),
    .rst                    (rst),
    .start                  (segment_start),
    .release_entry          (segment_release),
    .record                 (r3_record),
    .bearer                 (r3_op.bearer),
    .sn                     (r3_op.sn),
    .entry_exists           (r3_hit[0] || r3_hit[1] || r3_stash_hit),
    .entry_complete         (segment_complete),
    .entry_head             (segment_head),
    .lower_edge             (segment_lower_edge),
    .delivered              (r3_context.delivered),
    .open                   (r3_context.open),
    .entry_room             (segment_room),
    .pipeline_empty         (pipeline_empty),
    .busy                   (segment_busy),
    .finish_valid           (finish_valid),
    .finish_taken           (finish_taken),
    .finish_record          (finish_record),
    .finish_outcome         (finish_outcome),
    .finish_head            (finish_head),
    .finish_delivered       (finish_delivered),
    .finish_first           (finish_first),
    .finish_last            (finish_last),
    .finish_inner           (finish_inner),
    .finish_kept            (finish_kept),
    .job_valid              (segment_job_valid),
    .job_taken              (segment_job_taken),
    .job                    (segment_job),
    .allocate_request       (allocate_request),
    .allocate_reserve       (allocate_reserve),
    .allocate_grant         (allocate_grant),
    .allocate_index         (allocate_index),
    .write_valid            (descriptor_write_valid),
    .write_ready            (descriptor_write_ready),
    .write_index            (descriptor_write_index),
    .write_data             (descriptor_write_data),
    .read_valid             (read_valid),
    .read_ready             (read_ready),
    .read_index             (read_index),
    .read_data              (read_data),
    .free_valid             (free_valid),
    .free_index             (free_index),
    .free_count             (free_count)
  );

  // idle

  assign idle = init_done && pipeline_empty && walk_count == 3'd0 && retry_count == 2'd0 && !segment_busy
                && !record_buffer_valid && !order_valid && !lookup_buffer_valid && !config_active
                && job_count == 4'd0 && delivery_idle;

endmodule
