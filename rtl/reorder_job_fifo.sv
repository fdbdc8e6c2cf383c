module reorder_job_fifo #(
  parameter int WIDTH = 67
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_job,
  output logic             job_valid,
  input  logic             job_ready,
  output logic [WIDTH-1:0] job,
  output logic [3:0]       count
);

  localparam int DEPTH = 6;

  logic [WIDTH-1:0] entries [DEPTH];
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic       pop;

  assign job_valid = count != 4'd0;
  assign job = entries[read_pointer];
  assign pop = job_valid && job_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      if (push && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !push) begin
        count <= count - 4'd1;
      end
    end
  end

  // storage needs no reset
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_job;
    end
  end

endmodule
