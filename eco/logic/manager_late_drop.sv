module manager_late_drop
  import rlc_pkg::*;
(
  input  logic       clk,
  input  logic       r2_drop_n,
  input  logic [3:0] r2_reason_n,
  input  logic [9:0] r2_sn_n,
  input  logic [9:0] lower_next,
  input  logic [1:0] mode_next,
  input  logic       walking_next,
  input  logic [5:0] segment_state_n,
  input  logic       r3_drop_n,
  output logic       r3_drop_n_after
);

  logic [9:0] mask;
  logic       r3_follower_late;

  assign mask = mode_next == MODE_UM5 ? 10'h01f : 10'h3ff;

  // a follower that took reserve descriptors is dropped unless its sn is at the lower edge by now
  always_ff @(posedge clk) begin
    r3_follower_late <= r2_drop_n && r2_reason_n == 4'b1110 && ((~r2_sn_n ^ lower_next) & mask) != 10'd0
                        && !walking_next && segment_state_n == 6'h3f;
  end

  assign r3_drop_n_after = r3_drop_n && !r3_follower_late;

endmodule
