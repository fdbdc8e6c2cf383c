package rlc_pkg;

  localparam int BEARER_BITS = 11;
  localparam int SN_BITS = 10;
  localparam int SO_BITS = 15;
  localparam int LEN_BITS = 14;
  localparam int PTR_BITS = 32;
  localparam int DESC_BITS = 11;
  localparam int PAGE_BYTES = 128;
  localparam int MAX_PDU_BYTES = 9600;
  localparam int MAX_LIS = 127;
  localparam int DESCRIPTORS = 2048;
  localparam int DESC_RESERVE = 200;

  // bearer modes
  localparam logic [1:0] MODE_UM5 = 2'd0;
  localparam logic [1:0] MODE_UM10 = 2'd1;
  localparam logic [1:0] MODE_AM = 2'd2;

  // pdcp beat types
  localparam logic [3:0] BEAT_PAGE = 4'd1;
  localparam logic [3:0] BEAT_RELEASE = 4'd2;
  localparam logic [3:0] BEAT_ABORT = 4'd3;
  localparam logic [3:0] BEAT_RESPONSE = 4'd4;
  localparam logic [3:0] BEAT_STATUS = 4'd5;

  // release reasons
  localparam logic [3:0] REL_DROPPED = 4'd1;
  localparam logic [3:0] REL_DUPLICATE = 4'd2;
  localparam logic [3:0] REL_OUTSIDE = 4'd3;
  localparam logic [3:0] REL_CLEARED = 4'd4;
  localparam logic [3:0] REL_ORPHAN = 4'd5;
  localparam logic [3:0] REL_AXI_ERROR = 4'd6;
  localparam logic [3:0] REL_INGRESS_RESET = 4'd7;

  // configuration opcodes
  localparam logic [7:0] OP_SETUP = 8'd1;
  localparam logic [7:0] OP_RELEASE = 8'd2;
  localparam logic [7:0] OP_REESTABLISH = 8'd3;
  localparam logic [7:0] OP_QUERY = 8'd4;
  localparam logic [7:0] OP_COUNTERS = 8'd5;

  // one beat from the ingress fifo
  typedef struct packed {
    logic [255:0] data;
    logic sop;
    logic eop;
    logic [5:0] bytes;
    logic kind;
    logic [BEARER_BITS-1:0] bearer;
  } ingress_beat_t;

  // page descriptor, as written by an engine and read by delivery
  typedef struct packed {
    logic [1:0] kind;
    logic [49:0] spare;
    logic [SO_BITS-1:0] so;
    logic [DESC_BITS-1:0] next;
    logic chain_end;
    logic sdu_last;
    logic sdu_first;
    logic [7:0] bytes;
    logic [6:0] offset;
    logic [PTR_BITS-1:0] ptr;
  } page_desc_t;

  localparam logic [1:0] DESC_PAGE = 2'd0;
  localparam logic [1:0] DESC_RANGES = 2'd1;
  localparam logic [1:0] DESC_HEADS = 2'd2;

  // record from an engine to the reorder manager, one per pdu
  typedef struct packed {
    logic drop;
    logic [3:0] drop_reason;
    logic [BEARER_BITS-1:0] bearer;
    logic [1:0] mode;
    logic [SN_BITS-1:0] sn;
    logic rf;
    logic lsf;
    logic poll;
    logic [1:0] fi;
    logic [SO_BITS-1:0] so_start;
    logic [SO_BITS-1:0] so_end;
    logic has_pages;
    logic [DESC_BITS-1:0] head;
    logic [DESC_BITS-1:0] tail;
    logic [7:0] pages;
    logic [7:0] pieces;
  } pdu_record_t;

  // answer of a mode lookup, broadcast to the engines
  typedef struct packed {
    logic configured;
    logic [1:0] mode;
    logic [SN_BITS-1:0] lower;
    logic [LEN_BITS-1:0] delivered;
  } mode_answer_t;

  // work for delivery, one per chain or beat
  localparam logic [2:0] JOB_STREAM = 3'd0;
  localparam logic [2:0] JOB_RELEASE = 3'd1;
  localparam logic [2:0] JOB_BEAT = 3'd2;

  typedef struct packed {
    logic [2:0] kind;
    logic [BEARER_BITS-1:0] bearer;
    logic [SN_BITS-1:0] sn;
    logic [3:0] reason;
    logic abort_first;
    logic orphan_head;
    logic [DESC_BITS-1:0] head;
    logic [127:0] beat;
  } job_t;

endpackage
