module rlc_clock_mux (
  input  logic clk_in,
  input  logic scan_clk,
  input  logic select,
  output logic clk_out
);

  // select is static in each mode, so no glitch-free switch is needed
  assign clk_out = select ? scan_clk : clk_in;

endmodule
