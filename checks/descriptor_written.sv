`timescale 1ns/1ps

module descriptor_written #(
  parameter int CLIENTS = 5
) (
  input logic                  clk,
  input logic                  rst,
  input logic                  scan_en,
  input logic [CLIENTS-1:0]    allocate_grant,
  input logic [10:0]           allocate_index,
  input logic [CLIENTS-1:0]    write_valid,
  input logic [CLIENTS-1:0]    write_ready,
  input logic [CLIENTS*11-1:0] write_index,
  input logic                  delivery_read_valid,
  input logic [10:0]           delivery_read_index
);

  localparam int DESCRIPTORS = 2048;
  localparam int SHOWN = 20;

  bit      written [DESCRIPTORS];
  realtime allocated_at [DESCRIPTORS];
  int      allocated_by [DESCRIPTORS];
  longint  written_cycle [DESCRIPTORS];
  longint  cycle;
  longint  closest;
  longint  reads;
  longint  writes;
  longint  allocations;
  int      unwritten;
  int      failures;

  initial begin
    cycle = 0;
    closest = -1;
    reads = 0;
    writes = 0;
    allocations = 0;
    unwritten = 0;
    failures = 0;
    foreach (written[index]) begin
      written[index] = 1'b0;
      allocated_at[index] = 0;
      allocated_by[index] = -1;
      written_cycle[index] = 0;
    end
  end

  function automatic void fail(string text);
    failures++;
    if (failures <= SHOWN) begin
      $display("FAIL descriptor %s at %0.3f ns (failure %0d)", text, $realtime, failures);
    end
  endfunction

  // a queued write reaches delivery's reads from the next cycle on, through the bank or the
  // pool's forwarding, so a read checks the bits as they were before this edge
  always @(posedge clk) begin
    cycle++;
    if (rst !== 1'b0 || scan_en !== 1'b0) begin
      foreach (written[index]) begin
        written[index] <= 1'b0;
      end
    end else begin
      // delivery reads
      if (delivery_read_valid !== 1'b0) begin
        if (delivery_read_valid !== 1'b1 || $isunknown(delivery_read_index)) begin
          fail($sformatf("read by delivery with valid %b and index %b", delivery_read_valid, delivery_read_index));
        end else begin
          reads++;
          if (!written[delivery_read_index]) begin
            unwritten++;
            fail($sformatf("%0d read by delivery before it was written (allocated at %0.3f ns by client %0d)",
                           delivery_read_index, allocated_at[delivery_read_index],
                           allocated_by[delivery_read_index]));
          end else if (closest < 0 || cycle - written_cycle[delivery_read_index] < closest) begin
            closest = cycle - written_cycle[delivery_read_index];
          end
        end
      end

      // allocations clear the bit
      for (int client = 0; client < CLIENTS; client++) begin
        if (allocate_grant[client] !== 1'b0) begin
          if (allocate_grant[client] !== 1'b1 || $isunknown(allocate_index)) begin
            fail($sformatf("grant %b to client %0d with index %b", allocate_grant[client], client, allocate_index));
          end else begin
            allocations++;
            written[allocate_index] <= 1'b0;
            allocated_at[allocate_index] <= $realtime;
            allocated_by[allocate_index] <= client;
          end
        end
      end

      // accepted writes set it; they come after the clears, so a write wins in a shared cycle
      for (int client = 0; client < CLIENTS; client++) begin
        logic        take;
        logic [10:0] index;
        take = write_valid[client] & write_ready[client];
        index = write_index[client*11 +: 11];
        if (take !== 1'b0) begin
          if (take !== 1'b1 || $isunknown(index)) begin
            fail($sformatf("write by client %0d with handshake %b and index %b", client, take, index));
          end else begin
            writes++;
            written[index] <= 1'b1;
            written_cycle[index] <= cycle;
          end
        end
      end
    end
  end

  final begin
    $display("descriptor check: %0d reads checked, %0d writes, %0d allocations, %0d failures (%0d reads before a write), closest read %0d cycles after its write",
             reads, writes, allocations, failures, unwritten, closest);
    if (failures > 0) begin
      $error("descriptor check failed");
    end
  end

endmodule

bind descriptor_pool descriptor_written #(
  .CLIENTS (CLIENTS)
) u_descriptor_written (
  .clk                 (clk),
  .rst                 (rst),
  .scan_en             (scan_en),
  .allocate_grant      (allocate_grant),
  .allocate_index      (allocate_index),
  .write_valid         (write_valid),
  .write_ready         (write_ready),
  .write_index         (write_index),
  .delivery_read_valid (delivery_read_valid),
  .delivery_read_index (delivery_read_index)
);
