module reset_control (
  input  logic core_clock,
  input  logic l2_clock,
  input  logic rst_core_n,
  input  logic rst_l2_n,
  input  logic test_mode,
  input  logic init_done,
  output logic core_reset,
  output logic core_ingress_reset,
  output logic l2_ingress_stop,
  output logic l2_ingress_reset,
  output logic l2_pointer_clear,
  output logic l2_core_ready
);

  logic core_reset_sync;
  logic l2_reset_sync;

  rlc_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .reset_n   (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset_sync)
  );

  rlc_reset_sync u_l2_reset_sync (
    .clk       (l2_clock),
    .reset_n   (rst_l2_n),
    .test_mode (test_mode),
    .reset     (l2_reset_sync)
  );

  // core reset request into clk_l2
  logic core_reset_in_l2;

  rlc_sync #(.STAGES(2)) u_core_reset_to_l2 (
    .clk      (l2_clock),
    .data_in  (core_reset_sync),
    .data_out (core_reset_in_l2)
  );

  // core side acknowledgement into clk_l2
  logic core_ingress_reset_q;
  logic core_acknowledge;

  rlc_sync #(.STAGES(2)) u_core_acknowledge_to_l2 (
    .clk      (l2_clock),
    .data_in  (core_ingress_reset_q),
    .data_out (core_acknowledge)
  );

  // l2 side of the ingress reset: stop, wait until the core side is in
  // reset, clear the write pointer, and stay there while a request lasts.
  // the l2 reset holds the state in wait, so a netlist started from unknown
  // values leaves it known, and the pointer is cleared once the reset ends
  typedef enum logic [1:0] {
    L2_RUN,
    L2_WAIT,
    L2_CLEAR
  } l2_state_t;

  l2_state_t l2_state;
  logic      l2_request;

  assign l2_request = l2_reset_sync | core_reset_in_l2;

  // the busy flag crosses into clk_core, so it is a register of its own
  // rather than a decode of the state
  logic l2_busy_q;

  always_ff @(posedge l2_clock) begin
    if (l2_reset_sync) begin
      l2_state <= L2_WAIT;
      l2_busy_q <= 1'b1;
    end else begin
      case (l2_state)
        L2_WAIT: begin
          if (core_acknowledge) begin
            l2_state <= L2_CLEAR;
          end
          l2_busy_q <= 1'b1;
        end
        L2_CLEAR: begin
          if (!l2_request) begin
            l2_state <= L2_RUN;
          end
          l2_busy_q <= l2_request;
        end
        default: begin
          if (l2_request) begin
            l2_state <= L2_WAIT;
          end
          l2_busy_q <= l2_request;
        end
      endcase
    end
  end

  assign l2_ingress_stop = l2_request | (l2_state != L2_RUN);
  assign l2_ingress_reset = l2_busy_q;
  assign l2_pointer_clear = l2_state == L2_CLEAR;

  // the core side stays in reset until the l2 side runs again
  logic l2_busy_in_core;

  rlc_sync #(.STAGES(2)) u_l2_busy_to_core (
    .clk      (core_clock),
    .data_in  (l2_ingress_reset),
    .data_out (l2_busy_in_core)
  );

  logic core_reset_q;

  always_ff @(posedge core_clock) begin
    core_reset_q <= core_reset_sync;
    core_ingress_reset_q <= core_reset_sync | l2_busy_in_core;
  end

  assign core_reset = core_reset_q;
  assign core_ingress_reset = core_ingress_reset_q;

  // ready for traffic: both sides out of reset and the tables cleared
  logic core_ready_q;

  always_ff @(posedge core_clock) begin
    core_ready_q <= !core_ingress_reset_q && !core_reset_q && init_done;
  end

  rlc_sync #(.STAGES(2)) u_core_ready_to_l2 (
    .clk      (l2_clock),
    .data_in  (core_ready_q),
    .data_out (l2_core_ready)
  );

endmodule
