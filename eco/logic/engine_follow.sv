module engine_follow
  import rlc_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic [2:0] state_n,
  input  logic       reserve_n,
  input  logic       reserve_next,
  input  logic       rf_n,
  input  logic       drop_n,
  input  logic       cut_n,
  input  logic       index_waiting_n,
  input  logic [1:0] index_count_n,
  input  logic       pool_low_n,
  input  logic       follow_match,

  output logic       follow_check,
  output logic       chain_write,
  output logic       reserve_d,
  output logic       reason_d
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_MODE = 3'd1;

  // register outputs of the engine, which the layout offers inverted
  logic [2:0] state;
  logic       reserve;
  logic       rf;
  logic [1:0] index_count;
  logic       allocate_reserve;
  logic       pool_low;

  assign state = ~state_n;
  assign reserve = ~reserve_n;
  assign rf = ~rf_n;
  assign index_count = ~index_count_n;
  assign allocate_reserve = reserve && !index_waiting_n && index_count == 2'd0;
  assign pool_low = ~pool_low_n;

  // the record's drop flag, taken from the engine's own registers rather than the long net to the record queue
  logic stop;

  assign stop = !drop_n || !cut_n;

  // follower check
  logic follower_checked;
  logic reserve_taken;

  assign follow_check = !follower_checked && state != STATE_IDLE && state != STATE_MODE;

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
    if (rst || index_count == 2'd0 || !pool_low) begin
      head_reserved <= 1'b0;
    end else if (reserve_asked) begin
      head_reserved <= 1'b1;
    end
  end

  // a pdu that takes a descriptor from the reserve is marked in its record
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE || state == STATE_MODE) begin
      reserve_taken <= 1'b0;
    end else if (pool_low && (allocate_reserve || head_reserved)) begin
      reserve_taken <= 1'b1;
    end
  end

  assign reason_d = stop || reserve_taken;

  // table entry in the cycle after the check
  logic chain_written;

  assign chain_write = follower_checked && !chain_written && !rf && !stop && reserve;

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE || state == STATE_MODE) begin
      chain_written <= 1'b0;
    end else if (follower_checked) begin
      chain_written <= 1'b1;
    end
  end

endmodule
