module rlc_clock_mux (
  input  logic clk_in,
  input  logic scan_clk,
  input  logic select,
  output logic clk_out
);

  // select is static in each mode, so no glitch-free switch is needed; kit
  // cells keep synthesis from adding a consensus term that case analysis
  // cannot block
  logic select_n;

  INVx2_ASAP7_75t_L u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (select),
    .A2 (scan_clk),
    .B1 (select_n),
    .B2 (clk_in),
    .Y  (clk_out)
  );

endmodule
