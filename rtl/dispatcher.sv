module dispatcher
  import rlc_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               ingress_reset,

  input  logic               beat_valid,
  output logic               beat_ready,
  input  ingress_beat_t      beat,

  input  logic [ENGINES-1:0] engine_idle,
  output logic [ENGINES-1:0] engine_start,
  output logic [ENGINES-1:0] engine_beat_valid,
  input  logic [ENGINES-1:0] engine_beat_ready,
  output ingress_beat_t      engine_beat,

  output logic               lookup_valid,
  input  logic               lookup_ready,
  output logic [10:0]        lookup_bearer,
  output logic [2:0]         lookup_engine,

  output logic               order_valid,
  input  logic               order_ready,
  output logic [2:0]         order_engine,

  output logic               config_valid,
  input  logic               config_ready,
  output logic [7:0]         config_opcode,
  output logic [1:0]         config_mode,
  output logic [7:0]         config_reordering,
  output logic [7:0]         config_tag,
  output logic [10:0]        config_bearer,
  input  logic               reorder_idle
);

  localparam int ORDER_DEPTH = 32;

  // order fifo
  logic [2:0] order_entries [ORDER_DEPTH];
  logic [4:0] order_write;
  logic [4:0] order_read;
  logic [5:0] order_count;
  logic       order_push;
  logic       order_pop;
  logic [2:0] order_push_engine;

  assign order_valid = order_count != 6'd0;
  assign order_engine = order_entries[order_read];
  assign order_pop = order_valid && order_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_write <= order_write + 5'd1;
      end
      if (order_pop) begin
        order_read <= order_read + 5'd1;
      end
      order_count <= order_count + 6'(order_push) - 6'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_entries[order_write] <= order_push_engine;
    end
  end

  // engine choice: lowest idle engine not started in the last cycle
  logic [ENGINES-1:0] available;
  logic [ENGINES-1:0] choice;
  logic [2:0]         choice_engine;
  logic               any_available;

  assign available = engine_idle & ~engine_start;
  assign any_available = |available;

  always_comb begin
    choice = '0;
    choice_engine = '0;
    for (int engine = ENGINES - 1; engine >= 0; engine--) begin
      if (available[engine]) begin
        choice = '0;
        choice[engine] = 1'b1;
        choice_engine = 3'(engine);
      end
    end
  end

  // packet state
  logic               streaming;
  logic [ENGINES-1:0] target;
  logic               output_free;
  logic               lookup_free;
  logic               all_idle;
  logic               dispatch;
  logic               forward;
  logic               take_config;
  logic               discard;

  assign output_free = !(|engine_beat_valid) || |(engine_beat_valid & engine_beat_ready);
  assign lookup_free = !lookup_valid || lookup_ready;
  assign all_idle = &engine_idle && !(|engine_start) && !(|engine_beat_valid);

  always_comb begin
    dispatch = 1'b0;
    forward = 1'b0;
    take_config = 1'b0;
    discard = 1'b0;
    if (beat_valid && !ingress_reset) begin
      if (streaming) begin
        forward = output_free;
      end else if (!beat.sop) begin
        discard = 1'b1;
      end else if (!beat.kind) begin
        dispatch = output_free && any_available && lookup_free && order_count < 6'(ORDER_DEPTH);
      end else begin
        take_config = !config_valid && all_idle && !order_valid && reorder_idle && !lookup_valid;
      end
    end
  end

  assign beat_ready = dispatch || forward || take_config || discard;
  assign order_push = dispatch;
  assign order_push_engine = choice_engine;

  always_ff @(posedge clk) begin
    if (rst || ingress_reset) begin
      streaming <= 1'b0;
      target <= '0;
    end else if (dispatch) begin
      streaming <= !beat.eop;
      target <= choice;
    end else if (forward && beat.eop) begin
      streaming <= 1'b0;
    end
  end

  // engine beat register
  always_ff @(posedge clk) begin
    if (rst || ingress_reset) begin
      engine_beat_valid <= '0;
      engine_start <= '0;
    end else if (dispatch) begin
      engine_beat_valid <= choice;
      engine_start <= choice;
    end else if (forward) begin
      engine_beat_valid <= target;
      engine_start <= '0;
    end else if (output_free) begin
      engine_beat_valid <= '0;
      engine_start <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch || forward) begin
      engine_beat <= beat;
    end
  end

  // mode lookup, kept through an ingress reset because the engine waits for its answer
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else if (dispatch) begin
      lookup_valid <= 1'b1;
    end else if (lookup_ready) begin
      lookup_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      lookup_bearer <= beat.bearer;
      lookup_engine <= choice_engine;
    end
  end

  // configuration packet
  always_ff @(posedge clk) begin
    if (rst) begin
      config_valid <= 1'b0;
    end else if (take_config) begin
      config_valid <= 1'b1;
    end else if (config_ready) begin
      config_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_config) begin
      config_opcode <= beat.data[7:0];
      config_mode <= beat.data[9:8];
      config_reordering <= beat.data[23:16];
      config_tag <= beat.data[31:24];
      config_bearer <= beat.bearer;
    end
  end

endmodule
