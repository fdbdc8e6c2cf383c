module engine_follow
  import rlc_pkg::*;
#(
  parameter int ENGINES = 3
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [2:0]            state_n,
  input  logic                  reserve_n,
  input  logic                  reserve_next,
  input  logic                  rf_n,
  input  logic [10:0]           bearer_n,
  input  logic [9:0]            sn_n,
  input  logic [1:0]            mode_n,
  input  logic                  stop,
  input  logic                  index_waiting_n,
  input  logic [1:0]            index_count_n,
  input  logic                  pool_low_n,

  input  logic [ENGINES-1:0]    chains_valid,
  input  logic [ENGINES*11-1:0] chains_bearer,
  input  logic [ENGINES*10-1:0] chains_next,

  output logic                  reserve_d,
  output logic                  reason_d,
  output logic                  chain_valid,
  output logic [10:0]           chain_bearer,
  output logic [9:0]            chain_next
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_MODE = 3'd1;
  localparam logic [2:0] STATE_FINAL = 3'd5;

  // register outputs of the engine, which the layout offers inverted
  logic [2:0]  state;
  logic        reserve;
  logic        rf;
  logic [10:0] bearer;
  logic [9:0]  sn;
  logic [1:0]  mode;
  logic [1:0]  index_count;
  logic        allocate_reserve;
  logic        pool_low;

  assign state = ~state_n;
  assign reserve = ~reserve_n;
  assign rf = ~rf_n;
  assign bearer = ~bearer_n;
  assign sn = ~sn_n;
  assign mode = ~mode_n;
  assign index_count = ~index_count_n;
  assign allocate_reserve = reserve && !index_waiting_n && index_count == 2'd0;
  assign pool_low = ~pool_low_n;

  // follower check
  logic       follow_check;
  logic       follow_match;
  logic       follower_checked;
  logic       reserve_taken;
  logic [9:0] sn_next;

  assign follow_check = !follower_checked && state != STATE_IDLE && state != STATE_MODE;

  always_comb begin
    follow_match = 1'b0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (chains_valid[engine] && chains_bearer[engine*11 +: 11] == bearer && chains_next[engine*10 +: 10] == sn) begin
        follow_match = 1'b1;
      end
    end
  end

  // the reserve flag's old next state is kept apart from reset and decode, where the check never runs
  assign reserve_d = reserve_next || (follow_check && !rf && follow_match && !rst);

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE || state == STATE_MODE) begin
      follower_checked <= 1'b0;
    end else if (follow_check) begin
      follower_checked <= 1'b1;
    end
  end

  // an index granted from the reserve stays at the head of the queue when its pdu stops before a page
  // takes it, and the next pdu of the engine takes it without asking
  logic reserve_asked;
  logic head_reserved;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_asked <= 1'b0;
    end else begin
      reserve_asked <= allocate_reserve && pool_low;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || index_count == 2'd0) begin
      head_reserved <= 1'b0;
    end else if (reserve_asked) begin
      head_reserved <= 1'b1;
    end
  end

  // a pdu that takes a descriptor from the reserve is marked in its record, since its window may have
  // moved on by the time the reorder manager takes the record
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE || state == STATE_MODE) begin
      reserve_taken <= 1'b0;
    end else if (pool_low && (allocate_reserve || head_reserved)) begin
      reserve_taken <= 1'b1;
    end
  end

  assign reason_d = stop || reserve_taken;

  // chain entry
  assign sn_next = mode == MODE_UM5 ? {5'd0, sn[4:0] + 5'd1} : sn + 10'd1;

  // the entry is written in the cycle after the follower check, from the reserve flag that it set
  logic chain_write;
  logic chain_written;

  assign chain_write = follower_checked && !chain_written && !rf && !stop && reserve;

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE || state == STATE_MODE) begin
      chain_written <= 1'b0;
    end else if (follower_checked) begin
      chain_written <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_valid <= 1'b0;
    end else if (chain_write) begin
      chain_valid <= 1'b1;
    end else if (state == STATE_FINAL && stop && reserve && !rf) begin
      chain_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (chain_write) begin
      chain_bearer <= bearer;
      chain_next <= sn_next;
    end
  end

endmodule
