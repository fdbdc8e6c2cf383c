module reorder_segment
  import rlc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic         release_entry,
  input  pdu_record_t  record,
  input  logic [10:0]  bearer,
  input  logic [9:0]   sn,
  input  logic         entry_exists,
  input  logic         entry_complete,
  input  logic [10:0]  entry_head,
  input  logic         lower_edge,
  input  logic [13:0]  delivered,
  input  logic         open,
  input  logic         entry_room,
  input  logic         pipeline_empty,
  output logic         busy,

  output logic         finish_valid,
  input  logic         finish_taken,
  output pdu_record_t  finish_record,
  output logic [2:0]   finish_outcome,
  output logic [10:0]  finish_head,
  output logic [13:0]  finish_delivered,
  output logic         finish_first,
  output logic         finish_last,
  output logic         finish_inner,
  output logic         finish_kept,

  output logic         job_valid,
  input  logic         job_taken,
  output job_t         job,

  output logic         allocate_request,
  output logic         allocate_reserve,
  input  logic         allocate_grant,
  input  logic [10:0]  allocate_index,
  output logic         write_valid,
  input  logic         write_ready,
  output logic [10:0]  write_index,
  output logic [127:0] write_data,
  output logic         read_valid,
  input  logic         read_ready,
  output logic [10:0]  read_index,
  input  logic [127:0] read_data,
  output logic         free_valid,
  output logic [10:0]  free_index,
  input  logic [11:0]  free_count
);

  localparam logic [2:0] SEGMENT_DUPLICATE = 3'd0;
  localparam logic [2:0] SEGMENT_DROPPED = 3'd1;
  localparam logic [2:0] SEGMENT_FILED = 3'd2;
  localparam logic [2:0] SEGMENT_COMPLETE = 3'd3;
  localparam logic [2:0] SEGMENT_STREAMED = 3'd4;
  localparam logic [2:0] SEGMENT_REFUSED = 3'd5;

  localparam int RANGES = 4;

  typedef enum logic [5:0] {
    IDLE,
    DRAIN,
    READ_RANGES,
    RANGES_DATA,
    READ_HEADS,
    HEADS_DATA,
    CLASSIFY,
    DECIDE,
    CHOOSE,
    WALK_READ,
    WALK_DATA,
    WALK_FRONT,
    WALK_BACK,
    WALK_WRITE,
    MEASURE,
    CUT_READ,
    CUT_DATA,
    CUT_WRITE,
    RELEASES,
    LEFT_READ,
    LEFT_DATA,
    LEFT_WRITE,
    RIGHT_READ,
    RIGHT_DATA,
    RIGHT_WRITE,
    MERGE,
    ALLOCATE_RANGES,
    ALLOCATE_HEADS,
    WRITE_RANGES,
    WRITE_HEADS,
    FREE_RANGES,
    FREE_HEADS,
    FREE_REFUSED,
    STREAM_HEAD,
    STREAM_HEAD_DATA,
    STREAM_TAIL,
    STREAM_TAIL_DATA,
    STREAM_CHECK,
    INNER_READ,
    INNER_DATA,
    INNER_CHECK,
    FINISH
  } state_t;

  state_t state;
  state_t after_releases;

  // request
  pdu_record_t request;
  logic [10:0] job_bearer;
  logic [9:0]  job_sn;
  logic        release_mode;
  logic        exists;
  logic        measure;
  logic        at_edge;
  logic        open_before;
  logic        room;
  logic [13:0] base;
  logic [10:0] ranges_index;
  logic [10:0] heads_index;
  logic [13:0] segment_start;
  logic [13:0] segment_end;
  logic        segment_last;

  // held ranges
  logic [13:0] range_start [RANGES];
  logic [13:0] range_end [RANGES];
  logic [10:0] range_head [RANGES];
  logic [10:0] range_tail [RANGES];
  logic        lsf_seen;
  logic [RANGES-1:0] range_valid;
  logic        contradicts;
  logic        contradicts_next;

  // classification
  logic [13:0] trim_start;
  logic [13:0] trim_end;
  logic [RANGES-1:0] covered;
  logic        left_valid;
  logic [1:0]  left_index;
  logic        right_valid;
  logic [1:0]  right_index;
  logic [2:0]  kept_count;
  logic        joined_at_base;
  logic        stream_out;
  logic        file_next;
  logic [10:0] stream_tail;

  // chain walk
  logic [10:0] current;
  // page descriptor without its kind and spare bits, which are 0 on every page
  typedef struct packed {
    logic [SO_BITS-1:0]   so;
    logic [DESC_BITS-1:0] next;
    logic                 chain_end;
    logic                 sdu_last;
    logic                 sdu_first;
    logic [7:0]           bytes;
    logic [6:0]           offset;
    logic [PTR_BITS-1:0]  ptr;
  } page_t;

  function automatic page_t page_of(input logic [127:0] word);
    page_desc_t descriptor;
    page_t result;
    descriptor = page_desc_t'(word);
    result.so = descriptor.so;
    result.next = descriptor.next;
    result.chain_end = descriptor.chain_end;
    result.sdu_last = descriptor.sdu_last;
    result.sdu_first = descriptor.sdu_first;
    result.bytes = descriptor.bytes;
    result.offset = descriptor.offset;
    result.ptr = descriptor.ptr;
    return result;
  endfunction

  function automatic logic [127:0] word_of(input page_t value);
    page_desc_t descriptor;
    descriptor = '0;
    descriptor.kind = DESC_PAGE;
    descriptor.so = value.so;
    descriptor.next = value.next;
    descriptor.chain_end = value.chain_end;
    descriptor.sdu_last = value.sdu_last;
    descriptor.sdu_first = value.sdu_first;
    descriptor.bytes = value.bytes;
    descriptor.offset = value.offset;
    descriptor.ptr = value.ptr;
    return descriptor;
  endfunction

  page_t       page;
  logic        page_modified;
  logic        front_done;
  logic        walk_done;
  logic        cut_any;
  logic [10:0] cut_last;
  logic [10:0] remainder;
  logic [10:0] new_head;
  logic [10:0] new_tail;

  // releases: whole chain, cut front, cut remainder, covered ranges
  logic [6:0]  pending;
  logic [3:0]  whole_reason;

  logic [15:0] page_end;

  assign busy = state != IDLE;
  assign finish_record = request;
  assign finish_valid = state == FINISH;
  assign page_end = 16'(page.so) + 16'(page.bytes);

  for (genvar i = 0; i < RANGES; i++) begin : g_valid
    assign range_valid[i] = range_start[i] != range_end[i];
  end

  function automatic logic [127:0] ranges_word(input logic last_seen, input logic [10:0] link,
                                               input logic [13:0] starts [RANGES],
                                               input logic [13:0] ends [RANGES]);
    logic [127:0] word;
    word = '0;
    word[127:126] = DESC_RANGES;
    word[125] = last_seen;
    word[124:114] = link;
    for (int i = 0; i < RANGES; i++) begin
      word[i*28 +: 28] = {starts[i], ends[i]};
    end
    return word;
  endfunction

  function automatic logic [127:0] heads_word(input logic [10:0] heads [RANGES],
                                              input logic [10:0] tails [RANGES]);
    logic [127:0] word;
    word = '0;
    word[127:126] = DESC_HEADS;
    for (int i = 0; i < RANGES; i++) begin
      word[i*22 +: 22] = {heads[i], tails[i]};
    end
    return word;
  endfunction

  // merged list, evaluated in MERGE
  logic [13:0] merged_start [RANGES];
  logic [13:0] merged_end [RANGES];
  logic [10:0] merged_head [RANGES];
  logic [10:0] merged_tail [RANGES];
  logic [13:0] join_start;
  logic [13:0] join_end;
  logic [10:0] join_head;
  logic [10:0] join_tail;
  logic        complete;

  always_comb begin
    logic placed;
    join_start = left_valid ? range_start[left_index] : trim_start;
    join_end = right_valid ? range_end[right_index] : trim_end;
    join_head = left_valid ? range_head[left_index] : new_head;
    join_tail = right_valid ? range_tail[right_index] : new_tail;
    // a streamed range leaves the list
    placed = stream_out;
    for (int i = 0; i < RANGES; i++) begin
      logic keep;
      keep = range_valid[i] && !covered[i] && !(left_valid && left_index == 2'(i))
             && !(right_valid && right_index == 2'(i));
      merged_start[i] = keep ? range_start[i] : '0;
      merged_end[i] = keep ? range_end[i] : '0;
      merged_head[i] = keep ? range_head[i] : '0;
      merged_tail[i] = keep ? range_tail[i] : '0;
      if (!keep && !placed) begin
        placed = 1'b1;
        merged_start[i] = join_start;
        merged_end[i] = join_end;
        merged_head[i] = join_head;
        merged_tail[i] = join_tail;
      end
    end
    complete = kept_count == 3'd0 && joined_at_base && (lsf_seen || segment_last);
  end

  // classification against the held ranges
  logic [13:0] classify_start;
  logic [13:0] classify_end;
  logic [RANGES-1:0] classify_covered;
  logic        classify_left;
  logic [1:0]  classify_left_index;
  logic        classify_right;
  logic [1:0]  classify_right_index;
  logic [2:0]  classify_kept;
  logic        classify_at_base;

  // bytes below the delivered offset of the lower-edge sn have left, so they trim like a held range
  always_comb begin
    classify_start = segment_start;
    classify_end = segment_end;
    for (int i = 0; i < RANGES; i++) begin
      if (range_valid[i] && range_start[i] <= segment_start && segment_start < range_end[i]) begin
        classify_start = range_end[i];
      end
      if (range_valid[i] && range_start[i] < segment_end && segment_end <= range_end[i]) begin
        classify_end = range_start[i];
      end
    end
    if (segment_start < base) begin
      classify_start = base;
    end
  end

  always_comb begin
    classify_left = 1'b0;
    classify_left_index = 2'd0;
    classify_right = 1'b0;
    classify_right_index = 2'd0;
    classify_kept = 3'd0;
    classify_at_base = trim_start == base;
    for (int i = 0; i < RANGES; i++) begin
      classify_covered[i] = range_valid[i] && trim_start <= range_start[i] && range_end[i] <= trim_end;
      if (range_valid[i] && range_end[i] == trim_start) begin
        classify_left = 1'b1;
        classify_left_index = 2'(i);
        classify_at_base = range_start[i] == base;
      end
      if (range_valid[i] && range_start[i] == trim_end) begin
        classify_right = 1'b1;
        classify_right_index = 2'(i);
      end
    end
    for (int i = 0; i < RANGES; i++) begin
      if (range_valid[i] && !classify_covered[i] && !(classify_left && classify_left_index == 2'(i))
          && !(classify_right && classify_right_index == 2'(i))) begin
        classify_kept = classify_kept + 3'd1;
      end
    end
  end

  // a segment may neither pass a known end nor give an end below a held byte
  always_comb begin
    logic reaches;
    logic passed;
    reaches = 1'b0;
    passed = 1'b0;
    for (int i = 0; i < RANGES; i++) begin
      reaches |= range_valid[i] && range_end[i] >= segment_end;
      passed |= range_valid[i] && range_end[i] > segment_end;
    end
    passed |= base > segment_end;
    contradicts_next = (lsf_seen && !reaches) || (segment_last && passed);
  end

  // a new sn that neither streams nor completes needs an entry and its two descriptors
  assign file_next = !exists && !stream_out && !complete;

  function automatic logic trimmed();
    return trim_start != segment_start || trim_end != segment_end;
  endfunction

  // the pool grants a request without the reserve flag only above the reserve
  logic pool_refused;

  assign pool_refused = !allocate_grant && free_count <= 12'(DESC_RESERVE);

  function automatic logic walk_done_next();
    return trim_end == segment_end || page_end >= 16'(trim_end);
  endfunction

  function automatic logic back_cut();
    return trim_end != segment_end && page_end >= 16'(trim_end)
           && (page_end > 16'(trim_end) || !page.chain_end);
  endfunction

  // pending release jobs, lowest bit first
  logic [2:0]  release_pick;
  logic [10:0] release_head;
  logic [3:0]  release_reason;

  always_comb begin
    release_pick = 3'd0;
    for (int i = 6; i >= 0; i--) begin
      if (pending[i]) begin
        release_pick = 3'(i);
      end
    end
    release_reason = release_mode ? REL_CLEARED : REL_DUPLICATE;
    case (release_pick)
      3'd0: begin
        release_head = request.head;
        release_reason = whole_reason;
      end
      3'd1: release_head = request.head;
      3'd2: release_head = remainder;
      default: release_head = range_head[2'(release_pick - 3'd3)];
    endcase
    job = '0;
    job.kind = JOB_RELEASE;
    job.bearer = job_bearer;
    job.sn = job_sn;
    job.head = release_head;
    job.reason = release_reason;
  end

  assign job_valid = state == RELEASES && pending != '0;

  // pool ports
  always_comb begin
    read_valid = 1'b0;
    read_index = current;
    write_valid = 1'b0;
    write_index = current;
    write_data = word_of(page);
    allocate_request = 1'b0;
    allocate_reserve = 1'b0;
    free_valid = 1'b0;
    free_index = ranges_index;
    case (state)
      READ_RANGES: begin
        read_valid = 1'b1;
        read_index = ranges_index;
      end
      READ_HEADS: begin
        read_valid = 1'b1;
        read_index = heads_index;
      end
      WALK_READ: begin
        read_valid = 1'b1;
      end
      LEFT_READ: begin
        read_valid = left_valid;
        read_index = range_tail[left_index];
      end
      RIGHT_READ: begin
        read_valid = right_valid;
        read_index = new_tail;
      end
      WALK_WRITE, LEFT_WRITE, RIGHT_WRITE: begin
        write_valid = 1'b1;
      end
      CUT_READ: begin
        read_valid = cut_any;
        read_index = cut_last;
      end
      STREAM_HEAD: begin
        read_valid = 1'b1;
        read_index = finish_head;
      end
      STREAM_TAIL: begin
        read_valid = 1'b1;
        read_index = stream_tail;
      end
      INNER_READ: begin
        read_valid = 1'b1;
      end
      CUT_WRITE: begin
        write_valid = 1'b1;
        write_index = cut_last;
      end
      ALLOCATE_RANGES, ALLOCATE_HEADS: begin
        allocate_request = 1'b1;
      end
      WRITE_RANGES: begin
        write_valid = 1'b1;
        write_index = ranges_index;
        write_data = ranges_word(lsf_seen || segment_last, heads_index, merged_start, merged_end);
      end
      WRITE_HEADS: begin
        write_valid = 1'b1;
        write_index = heads_index;
        write_data = heads_word(merged_head, merged_tail);
      end
      FREE_RANGES: begin
        free_valid = 1'b1;
      end
      FREE_HEADS: begin
        free_valid = 1'b1;
        free_index = heads_index;
      end
      FREE_REFUSED: begin
        free_valid = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start || release_entry) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (pipeline_empty) begin
            state <= measure ? WALK_READ : (exists ? READ_RANGES : CLASSIFY);
          end
        end
        READ_RANGES: begin
          if (read_ready) begin
            state <= RANGES_DATA;
          end
        end
        RANGES_DATA: begin
          state <= READ_HEADS;
        end
        READ_HEADS: begin
          if (read_ready) begin
            state <= HEADS_DATA;
          end
        end
        HEADS_DATA: begin
          if (release_mode) begin
            state <= RELEASES;
            after_releases <= FREE_RANGES;
          end else begin
            state <= CLASSIFY;
          end
        end
        CLASSIFY: begin
          state <= DECIDE;
        end
        DECIDE: begin
          state <= CHOOSE;
        end
        CHOOSE: begin
          if (trim_start >= trim_end) begin
            state <= RELEASES;
            after_releases <= FINISH;
          end else if (contradicts || (kept_count >= 3'(RANGES) && !stream_out) || (file_next && !room)) begin
            state <= RELEASES;
            after_releases <= FINISH;
          end else if (file_next) begin
            state <= ALLOCATE_RANGES;
          end else if (trimmed()) begin
            state <= WALK_READ;
          end else begin
            state <= RELEASES;
            after_releases <= LEFT_READ;
          end
        end
        WALK_READ: begin
          if (read_ready) begin
            state <= WALK_DATA;
          end
        end
        WALK_DATA: begin
          state <= measure ? MEASURE : WALK_FRONT;
        end
        MEASURE: begin
          if (page.chain_end) begin
            state <= RELEASES;
            after_releases <= FINISH;
          end else begin
            state <= WALK_READ;
          end
        end
        WALK_FRONT: begin
          if (!front_done && page_end <= 16'(trim_start)) begin
            state <= WALK_READ;
          end else begin
            state <= WALK_BACK;
          end
        end
        WALK_BACK: begin
          if (walk_done_next()) begin
            state <= (page_modified || back_cut()) ? WALK_WRITE : CUT_READ;
          end else begin
            state <= page_modified ? WALK_WRITE : WALK_READ;
          end
        end
        WALK_WRITE: begin
          if (write_ready) begin
            state <= walk_done ? CUT_READ : WALK_READ;
          end
        end
        CUT_READ: begin
          if (!cut_any) begin
            state <= RELEASES;
            after_releases <= LEFT_READ;
          end else if (read_ready) begin
            state <= CUT_DATA;
          end
        end
        CUT_DATA: begin
          state <= CUT_WRITE;
        end
        CUT_WRITE: begin
          if (write_ready) begin
            state <= RELEASES;
            after_releases <= LEFT_READ;
          end
        end
        RELEASES: begin
          if (pending == '0 || (job_taken && (pending & (pending - 7'd1)) == '0)) begin
            state <= after_releases;
          end
        end
        LEFT_READ: begin
          if (!left_valid) begin
            state <= RIGHT_READ;
          end else if (read_ready) begin
            state <= LEFT_DATA;
          end
        end
        LEFT_DATA: begin
          state <= LEFT_WRITE;
        end
        LEFT_WRITE: begin
          if (write_ready) begin
            state <= RIGHT_READ;
          end
        end
        RIGHT_READ: begin
          if (!right_valid) begin
            state <= MERGE;
          end else if (read_ready) begin
            state <= RIGHT_DATA;
          end
        end
        RIGHT_DATA: begin
          state <= RIGHT_WRITE;
        end
        RIGHT_WRITE: begin
          if (write_ready) begin
            state <= MERGE;
          end
        end
        MERGE: begin
          if (stream_out) begin
            state <= !exists ? STREAM_HEAD : ((kept_count == 3'd0) ? FREE_RANGES : WRITE_RANGES);
          end else if (complete) begin
            state <= exists ? FREE_RANGES : FINISH;
          end else begin
            state <= WRITE_RANGES;
          end
        end
        // a new entry takes its descriptors before any page is touched, so a refusal leaves the chain whole
        ALLOCATE_RANGES: begin
          if (allocate_grant) begin
            state <= ALLOCATE_HEADS;
          end else if (pool_refused) begin
            state <= RELEASES;
            after_releases <= FINISH;
          end
        end
        ALLOCATE_HEADS: begin
          if (allocate_grant) begin
            if (trimmed()) begin
              state <= WALK_READ;
            end else begin
              state <= RELEASES;
              after_releases <= LEFT_READ;
            end
          end else if (pool_refused) begin
            state <= FREE_REFUSED;
          end
        end
        FREE_REFUSED: begin
          state <= RELEASES;
          after_releases <= FINISH;
        end
        WRITE_RANGES: begin
          if (write_ready) begin
            state <= WRITE_HEADS;
          end
        end
        WRITE_HEADS: begin
          if (write_ready) begin
            state <= stream_out ? STREAM_HEAD : FINISH;
          end
        end
        FREE_RANGES: begin
          state <= FREE_HEADS;
        end
        FREE_HEADS: begin
          state <= release_mode ? IDLE : (stream_out ? STREAM_HEAD : FINISH);
        end
        STREAM_HEAD: begin
          if (read_ready) begin
            state <= STREAM_HEAD_DATA;
          end
        end
        STREAM_HEAD_DATA: begin
          state <= STREAM_TAIL;
        end
        STREAM_TAIL: begin
          if (read_ready) begin
            state <= STREAM_TAIL_DATA;
          end
        end
        STREAM_TAIL_DATA: begin
          state <= STREAM_CHECK;
        end
        STREAM_CHECK: begin
          // only a chain that starts inside an sdu with none open needs its inner starts
          if (!open_before && !finish_first && !finish_last && !page.chain_end) begin
            state <= INNER_READ;
          end else begin
            state <= FINISH;
          end
        end
        INNER_READ: begin
          if (read_ready) begin
            state <= INNER_DATA;
          end
        end
        INNER_DATA: begin
          state <= INNER_CHECK;
        end
        INNER_CHECK: begin
          if (finish_inner || page.chain_end) begin
            state <= FINISH;
          end else begin
            state <= INNER_READ;
          end
        end
        FINISH: begin
          if (finish_taken) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        request <= record;
        job_bearer <= bearer;
        job_sn <= sn;
        release_mode <= release_entry;
        exists <= entry_exists;
        measure <= entry_exists && entry_complete;
        at_edge <= lower_edge;
        open_before <= open;
        room <= entry_room;
        base <= lower_edge ? delivered : 14'd0;
        ranges_index <= entry_head;
        segment_start <= record.rf ? record.so_start[13:0] : 14'd0;
        segment_end <= record.so_end[13:0];
        segment_last <= !record.rf || record.lsf;
        lsf_seen <= 1'b0;
        for (int i = 0; i < RANGES; i++) begin
          range_start[i] <= '0;
          range_end[i] <= '0;
          range_head[i] <= '0;
          range_tail[i] <= '0;
        end
        covered <= '0;
        left_valid <= 1'b0;
        right_valid <= 1'b0;
        stream_out <= 1'b0;
        pending <= '0;
        whole_reason <= REL_DUPLICATE;
        front_done <= 1'b0;
        walk_done <= 1'b0;
        page_modified <= 1'b0;
        cut_any <= 1'b0;
        new_head <= record.head;
        new_tail <= record.tail;
        current <= (entry_exists && entry_complete) ? entry_head : record.head;
      end
      RANGES_DATA: begin
        lsf_seen <= read_data[125];
        heads_index <= read_data[124:114];
        for (int i = 0; i < RANGES; i++) begin
          range_start[i] <= read_data[i*28+14 +: 14];
          range_end[i] <= read_data[i*28 +: 14];
        end
      end
      HEADS_DATA: begin
        for (int i = 0; i < RANGES; i++) begin
          range_head[i] <= read_data[i*22+11 +: 11];
          range_tail[i] <= read_data[i*22 +: 11];
        end
        if (release_mode) begin
          for (int i = 0; i < RANGES; i++) begin
            pending[3+i] <= range_valid[i];
          end
        end
      end
      CLASSIFY: begin
        trim_start <= classify_start;
        trim_end <= classify_end;
        contradicts <= contradicts_next;
      end
      DECIDE: begin
        covered <= classify_covered;
        left_valid <= classify_left;
        left_index <= classify_left_index;
        right_valid <= classify_right;
        right_index <= classify_right_index;
        kept_count <= classify_kept;
        // at the lower edge, a joined range that starts at the delivered offset always streams
        joined_at_base <= classify_at_base;
        stream_out <= at_edge && classify_at_base;
        front_done <= trim_start == segment_start;
      end
      CHOOSE: begin
        if (trim_start >= trim_end) begin
          pending <= 7'b0000001;
          whole_reason <= REL_DUPLICATE;
          finish_outcome <= SEGMENT_DUPLICATE;
        end else if (contradicts || (kept_count >= 3'(RANGES) && !stream_out)) begin
          pending <= 7'b0000001;
          whole_reason <= REL_DROPPED;
          finish_outcome <= SEGMENT_DROPPED;
        end else if (file_next && !room) begin
          pending <= 7'b0000001;
          whole_reason <= REL_DROPPED;
          finish_outcome <= SEGMENT_REFUSED;
        end else begin
          pending <= {covered, 3'b000};
        end
      end
      WALK_DATA: begin
        page <= page_of(read_data);
      end
      MEASURE: begin
        current <= page.next;
        if (page.chain_end) begin
          pending <= 7'b0000001;
          if (16'(segment_end) > page_end) begin
            whole_reason <= REL_DROPPED;
            finish_outcome <= SEGMENT_DROPPED;
          end else begin
            whole_reason <= REL_DUPLICATE;
            finish_outcome <= SEGMENT_DUPLICATE;
          end
        end
      end
      WALK_FRONT: begin
        if (!front_done) begin
          if (page_end <= 16'(trim_start)) begin
            cut_any <= 1'b1;
            cut_last <= current;
            current <= page.next;
          end else begin
            if (15'(trim_start) > page.so) begin
              page.offset <= page.offset + 7'(15'(trim_start) - page.so);
              page.bytes <= page.bytes - 8'(15'(trim_start) - page.so);
              page.so <= 15'(trim_start);
              page.sdu_first <= 1'b0;
              page_modified <= 1'b1;
            end
            new_head <= current;
            front_done <= 1'b1;
          end
        end
      end
      WALK_BACK: begin
        walk_done <= walk_done_next();
        if (walk_done_next() && trim_end != segment_end) begin
          new_tail <= current;
          if (page_end > 16'(trim_end)) begin
            page.bytes <= 8'(16'(trim_end) - 16'(page.so));
            page.sdu_last <= 1'b0;
          end
          if (!page.chain_end) begin
            remainder <= page.next;
            pending[2] <= 1'b1;
          end
          page.chain_end <= 1'b1;
        end
        if (!walk_done_next() && !page_modified) begin
          current <= page.next;
        end
      end
      WALK_WRITE: begin
        if (write_ready) begin
          page_modified <= 1'b0;
          if (!walk_done) begin
            current <= page.next;
          end
        end
      end
      CUT_DATA: begin
        page <= page_of(read_data);
        page.chain_end <= 1'b1;
      end
      CUT_WRITE: begin
        pending[1] <= 1'b1;
      end
      RELEASES: begin
        if (job_taken) begin
          pending[release_pick] <= 1'b0;
        end
      end
      LEFT_READ: begin
        current <= range_tail[left_index];
      end
      LEFT_DATA: begin
        page <= page_of(read_data);
        page.next <= new_head;
        page.chain_end <= 1'b0;
      end
      RIGHT_READ: begin
        current <= new_tail;
      end
      RIGHT_DATA: begin
        page <= page_of(read_data);
        page.next <= right_valid ? range_head[right_index] : '0;
        page.chain_end <= 1'b0;
      end
      MERGE: begin
        if (complete) begin
          finish_outcome <= SEGMENT_COMPLETE;
        end else begin
          finish_outcome <= stream_out ? SEGMENT_STREAMED : SEGMENT_FILED;
        end
        finish_head <= (complete || stream_out) ? join_head : ranges_index;
        finish_delivered <= join_end;
        finish_kept <= kept_count != 3'd0;
        finish_inner <= 1'b0;
        stream_tail <= join_tail;
      end
      ALLOCATE_RANGES: begin
        if (allocate_grant) begin
          ranges_index <= allocate_index;
        end
        if (pool_refused) begin
          pending <= 7'b0000001;
          whole_reason <= REL_DROPPED;
          finish_outcome <= SEGMENT_REFUSED;
        end
      end
      ALLOCATE_HEADS: begin
        if (allocate_grant) begin
          heads_index <= allocate_index;
        end
        if (pool_refused) begin
          pending <= 7'b0000001;
          whole_reason <= REL_DROPPED;
          finish_outcome <= SEGMENT_REFUSED;
        end
      end
      STREAM_HEAD_DATA: begin
        page <= page_of(read_data);
        current <= page_of(read_data).next;
        finish_first <= page_of(read_data).sdu_first;
      end
      STREAM_TAIL_DATA: begin
        finish_last <= page_of(read_data).sdu_last;
      end
      INNER_DATA: begin
        page <= page_of(read_data);
        current <= page_of(read_data).next;
        finish_inner <= page_of(read_data).sdu_first;
      end
      default: begin
      end
    endcase
  end

endmodule
