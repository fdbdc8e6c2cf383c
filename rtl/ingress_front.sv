module ingress_front (
  input  logic         clk,
  input  logic         stop,
  input  logic         rst,
  input  logic         pointer_clear,
  input  logic         core_ready,

  input  logic         mac_valid,
  output logic         mac_ready,
  input  logic [255:0] mac_data,
  input  logic         mac_sop,
  input  logic         mac_eop,
  input  logic [5:0]   mac_bytes,
  input  logic         mac_kind,
  input  logic [10:0]  mac_bearer,

  output logic         fifo_write,
  output logic [5:0]   fifo_write_address,
  output logic [319:0] fifo_write_data,
  output logic [6:0]   write_pointer_gray,
  input  logic [6:0]   read_pointer_gray
);

  // input register
  logic         ready_q;
  logic         input_valid;
  logic [255:0] input_data;
  logic         input_sop;
  logic         input_eop;
  logic [5:0]   input_bytes;
  logic         input_kind;
  logic [10:0]  input_bearer;
  logic         accept;

  assign mac_ready = ready_q;
  assign accept = mac_valid && ready_q;

  // a beat taken as the reset starts is discarded with the fifo
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_data <= mac_data;
      input_sop <= mac_sop;
      input_eop <= mac_eop;
      input_bytes <= mac_bytes;
      input_kind <= mac_kind;
      input_bearer <= mac_bearer;
    end
  end

  // fifo write
  logic [6:0] write_pointer;
  logic       write;

  assign write = input_valid && !rst;
  assign fifo_write = write;
  assign fifo_write_address = write_pointer[5:0];
  assign fifo_write_data = {44'd0, input_bearer, input_kind, input_bytes, input_eop, input_sop, input_data};

  // read pointer from the core side
  logic [6:0] read_pointer_gray_sync;
  logic [6:0] read_pointer;

  rlc_sync #(
    .WIDTH  (7),
    .STAGES (2)
  ) u_read_pointer_sync (
    .clk      (clk),
    .data_in  (read_pointer_gray),
    .data_out (read_pointer_gray_sync)
  );

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_gray
    assign read_pointer[bit_index] = ^(read_pointer_gray_sync >> bit_index);
  end

  // space counts the beat in the input register and the one accepted now
  logic [6:0] write_pointer_next;
  logic [6:0] used_next;

  assign write_pointer_next = write_pointer + 7'(write);
  assign used_next = write_pointer_next - read_pointer + 7'(accept);

  always_ff @(posedge clk) begin
    ready_q <= !stop && core_ready && used_next < 7'd64;
  end

  // the pointer holds through the reset until the core side is in reset too
  always_ff @(posedge clk) begin
    if (pointer_clear) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

endmodule
