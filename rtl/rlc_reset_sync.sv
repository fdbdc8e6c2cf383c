module rlc_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // the pin drives the reset directly in scan shift; the bypass is built
  // from a kit cell so that test_mode 0 blocks the pin in timing
  logic test_mode_n;
  logic stage_n;
  logic pin_reset;

  assign test_mode_n = !test_mode;
  assign stage_n = !stage[STAGES-1];
  assign pin_reset = !reset_n;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (test_mode_n),
    .B2 (stage_n),
    .Y  (reset)
  );

endmodule
