module rlc_ul
  import rlc_pkg::*;
#(
  parameter int ENGINES = 3
) (
  input  logic         clk_core,
  input  logic         clk_l2,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_l2_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         mac_valid,
  output logic         mac_ready,
  input  logic [255:0] mac_data,
  input  logic         mac_sop,
  input  logic         mac_eop,
  input  logic [5:0]   mac_bytes,
  input  logic         mac_kind,
  input  logic [10:0]  mac_bearer,

  output logic [3:0]   axi_awid,
  output logic [38:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  input  logic         pp_valid,
  output logic         pp_ready,
  input  logic [31:0]  pp_ptr,

  output logic         pdcp_valid,
  input  logic         pdcp_ready,
  output logic [127:0] pdcp_data,
  input  logic         ms_tick
);

  localparam int ENGINE_BITS = 3;
  localparam int FIFO_BITS = 320;

  // clocks
  logic core_clock;
  logic l2_clock;

  rlc_clock_mux u_core_clock_mux (
    .clk_in   (clk_core),
    .scan_clk (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clock)
  );

  rlc_clock_mux u_l2_clock_mux (
    .clk_in   (clk_l2),
    .scan_clk (scan_clk),
    .select   (test_mode),
    .clk_out  (l2_clock)
  );

  // resets
  logic core_reset;
  logic core_ingress_reset;
  logic l2_ingress_stop;
  logic l2_ingress_reset;
  logic l2_pointer_clear;
  logic l2_core_ready;
  logic init_done;

  reset_control u_reset_control (
    .core_clock         (core_clock),
    .l2_clock           (l2_clock),
    .rst_core_n         (rst_core_n),
    .rst_l2_n           (rst_l2_n),
    .test_mode          (test_mode),
    .init_done          (init_done),
    .core_reset         (core_reset),
    .core_ingress_reset (core_ingress_reset),
    .l2_ingress_stop    (l2_ingress_stop),
    .l2_ingress_reset   (l2_ingress_reset),
    .l2_pointer_clear   (l2_pointer_clear),
    .l2_core_ready      (l2_core_ready)
  );

  // ingress fifo
  logic                 fifo_write;
  logic [5:0]           fifo_write_address;
  logic [FIFO_BITS-1:0] fifo_write_data;
  logic                 fifo_read;
  logic [5:0]           fifo_read_address;
  logic [FIFO_BITS-1:0] fifo_read_data;
  logic [6:0]           write_pointer_gray;
  logic [6:0]           read_pointer_gray;

  ingress_front u_ingress_front (
    .clk                (l2_clock),
    .stop               (l2_ingress_stop),
    .rst                (l2_ingress_reset),
    .pointer_clear      (l2_pointer_clear),
    .core_ready         (l2_core_ready),
    .mac_valid          (mac_valid),
    .mac_ready          (mac_ready),
    .mac_data           (mac_data),
    .mac_sop            (mac_sop),
    .mac_eop            (mac_eop),
    .mac_bytes          (mac_bytes),
    .mac_kind           (mac_kind),
    .mac_bearer         (mac_bearer),
    .fifo_write         (fifo_write),
    .fifo_write_address (fifo_write_address),
    .fifo_write_data    (fifo_write_data),
    .write_pointer_gray (write_pointer_gray),
    .read_pointer_gray  (read_pointer_gray)
  );

  for (genvar bank = 0; bank < 5; bank++) begin : g_fifo
    regfile_64x64_wrap u_ram (
      .write_clock   (l2_clock),
      .write_enable  (fifo_write),
      .write_address (fifo_write_address),
      .write_data    (fifo_write_data[bank*64 +: 64]),
      .read_clock    (core_clock),
      .read_enable   (fifo_read),
      .read_address  (fifo_read_address),
      .read_data     (fifo_read_data[bank*64 +: 64]),
      .scan_en       (scan_en)
    );
  end

  logic          ingress_valid;
  logic          ingress_ready;
  ingress_beat_t ingress_beat;

  ingress_back u_ingress_back (
    .clk                (core_clock),
    .rst                (core_ingress_reset),
    .fifo_read          (fifo_read),
    .fifo_read_address  (fifo_read_address),
    .fifo_read_data     (fifo_read_data),
    .write_pointer_gray (write_pointer_gray),
    .read_pointer_gray  (read_pointer_gray),
    .beat_valid         (ingress_valid),
    .beat_ready         (ingress_ready),
    .beat               (ingress_beat)
  );

  // dispatch
  logic [ENGINES-1:0]     engine_idle;
  logic [ENGINES-1:0]     engine_start;
  logic [ENGINES-1:0]     engine_beat_valid;
  logic [ENGINES-1:0]     engine_beat_ready;
  ingress_beat_t          engine_beat;
  logic                   lookup_valid;
  logic                   lookup_ready;
  logic [10:0]            lookup_bearer;
  logic [ENGINE_BITS-1:0] lookup_engine;
  logic                   order_valid;
  logic                   order_ready;
  logic [ENGINE_BITS-1:0] order_engine;
  logic                   config_valid;
  logic                   config_ready;
  logic [7:0]             config_opcode;
  logic [1:0]             config_mode;
  logic [7:0]             config_reordering;
  logic [7:0]             config_tag;
  logic [10:0]            config_bearer;
  logic                   reorder_idle;

  dispatcher #(
    .ENGINES (ENGINES)
  ) u_dispatcher (
    .clk               (core_clock),
    .rst               (core_reset),
    .ingress_reset     (core_ingress_reset),
    .beat_valid        (ingress_valid),
    .beat_ready        (ingress_ready),
    .beat              (ingress_beat),
    .engine_idle       (engine_idle),
    .engine_start      (engine_start),
    .engine_beat_valid (engine_beat_valid),
    .engine_beat_ready (engine_beat_ready),
    .engine_beat       (engine_beat),
    .lookup_valid      (lookup_valid),
    .lookup_ready      (lookup_ready),
    .lookup_bearer     (lookup_bearer),
    .lookup_engine     (lookup_engine),
    .order_valid       (order_valid),
    .order_ready       (order_ready),
    .order_engine      (order_engine),
    .config_valid      (config_valid),
    .config_ready      (config_ready),
    .config_opcode     (config_opcode),
    .config_mode       (config_mode),
    .config_reordering (config_reordering),
    .config_tag        (config_tag),
    .config_bearer     (config_bearer),
    .reorder_idle      (reorder_idle)
  );

  // engines
  logic                   mode_valid;
  logic [ENGINE_BITS-1:0] mode_engine;
  mode_answer_t           mode_answer;

  logic [ENGINES-1:0]       pointer_valid;
  logic [ENGINES-1:0]       pointer_ready;
  logic [31:0]              pointer;
  logic [ENGINES-1:0]       page_valid;
  logic [ENGINES-1:0]       page_ready;
  logic [ENGINES*32-1:0]    page_pointer;
  logic [ENGINES*2-1:0]     page_beats;
  logic [ENGINES-1:0]       write_valid;
  logic [ENGINES-1:0]       write_ready;
  logic [ENGINES*256-1:0]   write_data;
  logic [ENGINES*32-1:0]    write_strobe;
  logic [ENGINES-1:0]       write_last;
  logic [ENGINES-1:0]       response_done;
  logic [ENGINES-1:0]       response_error;

  // descriptor pool clients: engines first, the reorder manager last
  localparam int CLIENTS = ENGINES + 1;
  logic [CLIENTS-1:0]           allocate_request;
  logic [CLIENTS-1:0]           allocate_reserve;
  logic [CLIENTS-1:0]           allocate_grant;
  logic [10:0]                  allocate_index;
  logic [CLIENTS-1:0]           descriptor_write_valid;
  logic [CLIENTS-1:0]           descriptor_write_ready;
  logic [CLIENTS*11-1:0]        descriptor_write_index;
  logic [CLIENTS*128-1:0]       descriptor_write_data;

  logic                     pool_low;
  logic                     pool_empty;

  logic [ENGINES-1:0]       record_valid;
  logic [ENGINES-1:0]       record_ready;
  pdu_record_t              records [ENGINES];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    parse_engine u_engine (
      .clk                    (core_clock),
      .rst                    (core_reset),
      .ingress_reset          (core_ingress_reset),
      .engine_id              (ENGINE_BITS'(engine)),
      .idle                   (engine_idle[engine]),
      .start                  (engine_start[engine]),
      .beat_valid             (engine_beat_valid[engine]),
      .beat_ready             (engine_beat_ready[engine]),
      .beat                   (engine_beat),
      .mode_valid             (mode_valid),
      .mode_engine            (mode_engine),
      .mode_answer            (mode_answer),
      .pointer_valid          (pointer_valid[engine]),
      .pointer_ready          (pointer_ready[engine]),
      .pointer                (pointer),
      .page_valid             (page_valid[engine]),
      .page_ready             (page_ready[engine]),
      .page_pointer           (page_pointer[engine*32 +: 32]),
      .page_beats             (page_beats[engine*2 +: 2]),
      .write_valid            (write_valid[engine]),
      .write_ready            (write_ready[engine]),
      .write_data             (write_data[engine*256 +: 256]),
      .write_strobe           (write_strobe[engine*32 +: 32]),
      .write_last             (write_last[engine]),
      .response_done          (response_done[engine]),
      .response_error         (response_error[engine]),
      .allocate_request       (allocate_request[engine]),
      .allocate_reserve       (allocate_reserve[engine]),
      .allocate_grant         (allocate_grant[engine]),
      .allocate_index         (allocate_index),
      .pool_low               (pool_low),
      .pool_empty             (pool_empty),
      .descriptor_write_valid (descriptor_write_valid[engine]),
      .descriptor_write_ready (descriptor_write_ready[engine]),
      .descriptor_write_index (descriptor_write_index[engine*11 +: 11]),
      .descriptor_write_data  (descriptor_write_data[engine*128 +: 128]),
      .record_valid           (record_valid[engine]),
      .record_ready           (record_ready[engine]),
      .record                 (records[engine])
    );
  end

  axi_write_master #(
    .ENGINES (ENGINES)
  ) u_axi_write_master (
    .clk            (core_clock),
    .rst            (core_reset),
    .pp_valid       (pp_valid),
    .pp_ready       (pp_ready),
    .pp_ptr         (pp_ptr),
    .pointer_valid  (pointer_valid),
    .pointer_ready  (pointer_ready),
    .pointer        (pointer),
    .page_valid     (page_valid),
    .page_ready     (page_ready),
    .page_pointer   (page_pointer),
    .page_beats     (page_beats),
    .write_valid    (write_valid),
    .write_ready    (write_ready),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_last     (write_last),
    .response_done  (response_done),
    .response_error (response_error),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready)
  );

  // descriptor pool
  logic          delivery_read_valid;
  logic [10:0]   delivery_read_index;
  logic [127:0]  delivery_read_data;
  logic          manager_read_valid;
  logic          manager_read_ready;
  logic [10:0]   manager_read_index;
  logic [127:0]  manager_read_data;
  logic [1:0]    free_valid;
  logic [21:0]   free_index;
  logic [11:0]   free_count;

  descriptor_pool #(
    .CLIENTS (CLIENTS)
  ) u_descriptor_pool (
    .clk                    (core_clock),
    .rst                    (core_reset),
    .scan_en                (scan_en),
    .allocate_request       (allocate_request),
    .allocate_reserve       (allocate_reserve),
    .allocate_grant         (allocate_grant),
    .allocate_index         (allocate_index),
    .write_valid            (descriptor_write_valid),
    .write_ready            (descriptor_write_ready),
    .write_index            (descriptor_write_index),
    .write_data             (descriptor_write_data),
    .delivery_read_valid    (delivery_read_valid),
    .delivery_read_index    (delivery_read_index),
    .delivery_read_data     (delivery_read_data),
    .manager_read_valid     (manager_read_valid),
    .manager_read_ready     (manager_read_ready),
    .manager_read_index     (manager_read_index),
    .manager_read_data      (manager_read_data),
    .free_valid             (free_valid),
    .free_index             (free_index),
    .free_count             (free_count),
    .pool_low               (pool_low),
    .pool_empty             (pool_empty)
  );

  // reorder manager
  logic    job_valid;
  logic    job_ready;
  job_t    job;
  logic    delivery_idle;

  reorder_manager #(
    .ENGINES (ENGINES)
  ) u_reorder_manager (
    .clk                    (core_clock),
    .rst                    (core_reset),
    .scan_en                (scan_en),
    .ms_tick                (ms_tick),
    .init_done              (init_done),
    .idle                   (reorder_idle),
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
    .allocate_request       (allocate_request[ENGINES]),
    .allocate_reserve       (allocate_reserve[ENGINES]),
    .allocate_grant         (allocate_grant[ENGINES]),
    .allocate_index         (allocate_index),
    .descriptor_write_valid (descriptor_write_valid[ENGINES]),
    .descriptor_write_ready (descriptor_write_ready[ENGINES]),
    .descriptor_write_index (descriptor_write_index[ENGINES*11 +: 11]),
    .descriptor_write_data  (descriptor_write_data[ENGINES*128 +: 128]),
    .read_valid             (manager_read_valid),
    .read_ready             (manager_read_ready),
    .read_index             (manager_read_index),
    .read_data              (manager_read_data),
    .free_valid             (free_valid[1]),
    .free_index             (free_index[21:11]),
    .free_count             (free_count),
    .job_valid              (job_valid),
    .job_ready              (job_ready),
    .job                    (job),
    .delivery_idle          (delivery_idle)
  );

  // delivery
  delivery u_delivery (
    .clk         (core_clock),
    .rst         (core_reset),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job         (job),
    .read_valid  (delivery_read_valid),
    .read_index  (delivery_read_index),
    .read_data   (delivery_read_data),
    .free_valid  (free_valid[0]),
    .free_index  (free_index[10:0]),
    .idle        (delivery_idle),
    .pdcp_valid  (pdcp_valid),
    .pdcp_ready  (pdcp_ready),
    .pdcp_data   (pdcp_data)
  );

  // scan outputs stay constant in functional mode; the chains are stitched in layout
  assign scan_out = {16{test_mode}} & scan_in;

endmodule
