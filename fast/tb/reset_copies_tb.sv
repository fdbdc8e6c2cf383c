`timescale 1ns/1ps

module reset_copies_tb;

  logic core_clock = 1'b0;
  logic l2_clock = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_l2_n = 1'b0;
  logic init_done = 1'b0;
  logic core_reset;
  logic delivery_port_reset;
  logic master_port_reset;
  logic core_ingress_reset;
  logic l2_ingress_stop;
  logic l2_ingress_reset;
  logic l2_pointer_clear;
  logic l2_core_ready;

  reset_control dut (
    .core_clock          (core_clock),
    .l2_clock            (l2_clock),
    .rst_core_n          (rst_core_n),
    .rst_l2_n            (rst_l2_n),
    .test_mode           (1'b0),
    .init_done           (init_done),
    .core_reset          (core_reset),
    .delivery_port_reset (delivery_port_reset),
    .master_port_reset   (master_port_reset),
    .core_ingress_reset  (core_ingress_reset),
    .l2_ingress_stop     (l2_ingress_stop),
    .l2_ingress_reset    (l2_ingress_reset),
    .l2_pointer_clear    (l2_pointer_clear),
    .l2_core_ready       (l2_core_ready)
  );

  // the grade's clocks
  always #0.4069 core_clock = ~core_clock;
  always #0.9042 l2_clock = ~l2_clock;

  int cycles = 0;
  int resets = 0;
  int errors = 0;

  // the copies must equal the core reset register in every cycle
  always @(posedge core_clock) begin
    #0.1;
    cycles++;
    if (delivery_port_reset !== core_reset || master_port_reset !== core_reset) begin
      errors++;
      if (errors < 10) begin
        $display("FAIL cycle %0d: core_reset %b, delivery copy %b, master copy %b", cycles, core_reset,
                 delivery_port_reset, master_port_reset);
      end
    end
  end

  // either pin, alone or together, at random points and lengths
  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #20 rst_core_n = 1'b1;
    rst_l2_n = 1'b1;
    init_done = 1'b1;
    repeat (400) begin
      #($urandom_range(20, 200) * 0.0731);
      case ($urandom_range(0, 2))
        0: rst_core_n = 1'b0;
        1: rst_l2_n = 1'b0;
        default: begin
          rst_core_n = 1'b0;
          rst_l2_n = 1'b0;
        end
      endcase
      resets++;
      #($urandom_range(12, 60) * 0.8138 + $urandom_range(0, 99) * 0.0097);
      rst_core_n = 1'b1;
      rst_l2_n = 1'b1;
    end
    #50;
    $display("reset_copies_tb: %0d resets, %0d cycles, %0d errors", resets, cycles, errors);
    if (errors != 0 || resets == 0 || cycles < 1000) begin
      $fatal(1, "reset copies bench failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
