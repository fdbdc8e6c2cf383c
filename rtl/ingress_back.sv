module ingress_back
  import rlc_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  output logic          fifo_read,
  output logic [5:0]    fifo_read_address,
  input  logic [319:0]  fifo_read_data,
  input  logic [6:0]    write_pointer_gray,
  output logic [6:0]    read_pointer_gray,

  output logic          beat_valid,
  input  logic          beat_ready,
  output ingress_beat_t beat
);

  // write pointer from the mac side
  logic [6:0] write_pointer_gray_sync;

  rlc_sync #(
    .WIDTH  (7),
    .STAGES (2)
  ) u_write_pointer_sync (
    .clk      (clk),
    .data_in  (write_pointer_gray),
    .data_out (write_pointer_gray_sync)
  );

  // read pointer
  logic [6:0] read_pointer;
  logic [6:0] read_pointer_next;
  logic       empty;

  assign empty = read_pointer_gray == write_pointer_gray_sync;
  assign read_pointer_next = read_pointer + 7'd1;
  assign fifo_read_address = read_pointer[5:0];

  // the macro output holds its word until the next read, so it serves as a stage
  logic macro_valid;
  logic output_valid;
  logic output_load;

  assign output_load = macro_valid && (!output_valid || beat_ready);
  assign fifo_read = !empty && !rst && (!macro_valid || output_load);
  assign beat_valid = output_valid && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      macro_valid <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      if (fifo_read) begin
        read_pointer <= read_pointer_next;
        read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      if (fifo_read) begin
        macro_valid <= 1'b1;
      end else if (output_load) begin
        macro_valid <= 1'b0;
      end
      if (output_load) begin
        output_valid <= 1'b1;
      end else if (beat_ready) begin
        output_valid <= 1'b0;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (output_load) begin
      beat.data <= fifo_read_data[255:0];
      beat.sop <= fifo_read_data[256];
      beat.eop <= fifo_read_data[257];
      beat.bytes <= fifo_read_data[263:258];
      beat.kind <= fifo_read_data[264];
      beat.bearer <= fifo_read_data[275:265];
    end
  end

endmodule
