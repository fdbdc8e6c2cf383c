module axi_write_master #(
  parameter int ENGINES = 4
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 pp_valid,
  output logic                 pp_ready,
  input  logic [31:0]          pp_ptr,

  output logic [ENGINES-1:0]   pointer_valid,
  input  logic [ENGINES-1:0]   pointer_ready,
  output logic [31:0]          pointer,

  input  logic [ENGINES-1:0]   page_valid,
  output logic [ENGINES-1:0]   page_ready,
  input  logic [ENGINES*32-1:0] page_pointer,
  input  logic [ENGINES*2-1:0] page_beats,

  input  logic [ENGINES-1:0]   write_valid,
  output logic [ENGINES-1:0]   write_ready,
  input  logic [ENGINES*256-1:0] write_data,
  input  logic [ENGINES*32-1:0] write_strobe,
  input  logic [ENGINES-1:0]   write_last,

  output logic [ENGINES-1:0]   response_done,
  output logic [ENGINES-1:0]   response_error,

  output logic [3:0]           axi_awid,
  output logic [38:0]          axi_awaddr,
  output logic [7:0]           axi_awlen,
  output logic [2:0]           axi_awsize,
  output logic [1:0]           axi_awburst,
  output logic                 axi_awvalid,
  input  logic                 axi_awready,
  output logic [255:0]         axi_wdata,
  output logic [31:0]          axi_wstrb,
  output logic                 axi_wlast,
  output logic                 axi_wvalid,
  input  logic                 axi_wready,
  input  logic [3:0]           axi_bid,
  input  logic [1:0]           axi_bresp,
  input  logic                 axi_bvalid,
  output logic                 axi_bready
);

  localparam int POINTER_DEPTH = 8;
  localparam int ORDER_DEPTH = 8;

  // page pointer queue
  logic [31:0] pointer_entries [POINTER_DEPTH];
  logic [2:0]  pointer_write;
  logic [2:0]  pointer_read;
  logic [3:0]  pointer_count;
  logic [3:0]  pointer_count_next;
  logic        pointer_ready_q;
  logic        pointer_push;
  logic        pointer_pop;

  assign pp_ready = pointer_ready_q && !rst;
  assign pointer_push = pp_valid && pp_ready;
  assign pointer = pointer_entries[pointer_read];
  assign pointer_count_next = pointer_count + 4'(pointer_push) - 4'(pointer_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_write <= '0;
      pointer_read <= '0;
      pointer_count <= '0;
      pointer_ready_q <= 1'b0;
    end else begin
      if (pointer_push) begin
        pointer_write <= pointer_write + 3'd1;
      end
      if (pointer_pop) begin
        pointer_read <= pointer_read + 3'd1;
      end
      pointer_count <= pointer_count_next;
      pointer_ready_q <= pointer_count_next < 4'(POINTER_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (pointer_push) begin
      pointer_entries[pointer_write] <= pp_ptr;
    end
  end

  // pointer hand-out, round robin over the engines that ask
  logic [ENGINES-1:0] pointer_grant;
  logic [ENGINES-1:0] pointer_last;
  logic [ENGINES-1:0] pointer_after;

  assign pointer_after = pointer_ready & ~((pointer_last << 1) - 1'b1);

  always_comb begin
    pointer_grant = '0;
    for (int engine = ENGINES - 1; engine >= 0; engine--) begin
      if (pointer_ready[engine]) begin
        pointer_grant = '0;
        pointer_grant[engine] = 1'b1;
      end
    end
    if (|pointer_after) begin
      for (int engine = ENGINES - 1; engine >= 0; engine--) begin
        if (pointer_after[engine]) begin
          pointer_grant = '0;
          pointer_grant[engine] = 1'b1;
        end
      end
    end
  end

  assign pointer_valid = (pointer_count != 4'd0 && !rst) ? pointer_grant : '0;
  assign pointer_pop = |(pointer_valid & pointer_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_last <= '0;
    end else if (pointer_pop) begin
      pointer_last <= pointer_grant;
    end
  end

  // page arbitration, whole bursts
  logic [ENGINES-1:0] page_grant;
  logic [ENGINES-1:0] page_last;
  logic [2:0]         page_engine;
  logic               page_accept;
  logic               aw_space;
  logic [3:0]         order_count;

  logic [ENGINES-1:0] page_after;

  assign page_after = page_valid & ~((page_last << 1) - 1'b1);

  always_comb begin
    page_grant = '0;
    for (int engine = ENGINES - 1; engine >= 0; engine--) begin
      if (page_valid[engine]) begin
        page_grant = '0;
        page_grant[engine] = 1'b1;
      end
    end
    if (|page_after) begin
      for (int engine = ENGINES - 1; engine >= 0; engine--) begin
        if (page_after[engine]) begin
          page_grant = '0;
          page_grant[engine] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    page_engine = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (page_grant[engine]) begin
        page_engine = 3'(engine);
      end
    end
  end

  assign page_accept = |page_valid && aw_space && order_count < 4'(ORDER_DEPTH) && !rst;
  assign page_ready = page_accept ? page_grant : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      page_last <= '0;
    end else if (page_accept) begin
      page_last <= page_grant;
    end
  end

  // aw skid buffer, the main register drives the port
  logic        aw_main_valid;
  logic        aw_skid_valid;
  logic [2:0]  aw_skid_id;
  logic [31:0] aw_skid_pointer;
  logic [1:0]  aw_skid_beats;
  logic [2:0]  aw_main_id;
  logic [31:0] aw_main_pointer;
  logic [1:0]  aw_main_beats;
  logic        aw_take;

  assign aw_space = !aw_skid_valid;
  assign axi_awvalid = aw_main_valid && !rst;
  assign aw_take = axi_awvalid && axi_awready;
  assign axi_awid = {1'b0, aw_main_id};
  assign axi_awaddr = {aw_main_pointer, 7'd0};
  assign axi_awlen = {6'd0, aw_main_beats};
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_main_valid <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else begin
      if (!aw_main_valid || aw_take) begin
        aw_main_valid <= aw_skid_valid || page_accept;
      end
      if (aw_skid_valid) begin
        aw_skid_valid <= aw_main_valid && !aw_take;
      end else begin
        aw_skid_valid <= page_accept && aw_main_valid && !aw_take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!aw_main_valid || aw_take) begin
      if (aw_skid_valid) begin
        aw_main_id <= aw_skid_id;
        aw_main_pointer <= aw_skid_pointer;
        aw_main_beats <= aw_skid_beats;
      end else begin
        aw_main_id <= page_engine;
        aw_main_pointer <= page_pointer[page_engine*32 +: 32];
        aw_main_beats <= page_beats[page_engine*2 +: 2];
      end
    end
    if (!aw_skid_valid) begin
      aw_skid_id <= page_engine;
      aw_skid_pointer <= page_pointer[page_engine*32 +: 32];
      aw_skid_beats <= page_beats[page_engine*2 +: 2];
    end
  end

  // burst order for the w channel, pushed as a page is accepted
  logic [2:0] order_entries [ORDER_DEPTH];
  logic [2:0] order_write;
  logic [2:0] order_read;
  logic       order_valid;
  logic [2:0] order_head;
  logic       order_pop;

  assign order_valid = order_count != 4'd0;
  assign order_head = order_entries[order_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      if (page_accept) begin
        order_write <= order_write + 3'd1;
      end
      if (order_pop) begin
        order_read <= order_read + 3'd1;
      end
      order_count <= order_count + 4'(page_accept) - 4'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (page_accept) begin
      order_entries[order_write] <= page_engine;
    end
  end

  // w merge into a skid buffer
  logic         w_main_valid;
  logic         w_main_first;
  logic         w_skid_valid;
  logic         w_skid_first;
  logic [255:0] w_skid_data;
  logic [31:0]  w_skid_strobe;
  logic         w_skid_last;
  logic         w_input;
  logic         w_input_first;
  logic         w_take;
  logic [255:0] w_data;
  logic [31:0]  w_strobe;
  logic         w_last;

  always_comb begin
    w_data = '0;
    w_strobe = '0;
    w_last = 1'b0;
    write_ready = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (order_head == 3'(engine)) begin
        w_data = write_data[engine*256 +: 256];
        w_strobe = write_strobe[engine*32 +: 32];
        w_last = write_last[engine];
        write_ready[engine] = order_valid && !w_skid_valid && !rst;
      end
    end
  end

  assign w_input = |(write_valid & write_ready);
  assign order_pop = w_input && w_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_input_first <= 1'b1;
    end else if (w_input) begin
      w_input_first <= w_last;
    end
  end

  // a burst's first beat waits for its aw transfer
  logic [3:0] aw_credit;
  logic       w_allowed;

  assign w_allowed = !w_main_first || aw_credit != 4'd0;
  assign axi_wvalid = w_main_valid && w_allowed && !rst;
  assign w_take = axi_wvalid && axi_wready;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_credit <= '0;
    end else begin
      aw_credit <= aw_credit + 4'(aw_take) - 4'(w_take && w_main_first);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_main_valid <= 1'b0;
      w_skid_valid <= 1'b0;
    end else begin
      if (!w_main_valid || w_take) begin
        w_main_valid <= w_skid_valid || w_input;
      end
      if (w_skid_valid) begin
        w_skid_valid <= w_main_valid && !w_take;
      end else begin
        w_skid_valid <= w_input && w_main_valid && !w_take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!w_main_valid || w_take) begin
      if (w_skid_valid) begin
        axi_wdata <= w_skid_data;
        axi_wstrb <= w_skid_strobe;
        axi_wlast <= w_skid_last;
        w_main_first <= w_skid_first;
      end else begin
        axi_wdata <= w_data;
        axi_wstrb <= w_strobe;
        axi_wlast <= w_last;
        w_main_first <= w_input_first;
      end
    end
    if (!w_skid_valid) begin
      w_skid_data <= w_data;
      w_skid_strobe <= w_strobe;
      w_skid_last <= w_last;
      w_skid_first <= w_input_first;
    end
  end

  // write responses, counted per engine
  logic       b_valid;
  logic [3:0] b_id;
  logic       b_error;
  logic       bready_q;
  logic [11:0] outstanding [ENGINES];

  assign axi_bready = bready_q && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      bready_q <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      b_valid <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_id <= axi_bid;
    b_error <= axi_bresp[1];
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_response
    logic issue;
    logic retire;

    assign issue = page_accept && page_grant[engine];
    assign retire = b_valid && b_id == 4'(engine) && outstanding[engine] != 12'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        outstanding[engine] <= '0;
        response_done[engine] <= 1'b0;
        response_error[engine] <= 1'b0;
      end else begin
        outstanding[engine] <= outstanding[engine] + 12'(issue) - 12'(retire);
        response_done[engine] <= retire;
        response_error[engine] <= retire && b_error;
      end
    end
  end

endmodule
