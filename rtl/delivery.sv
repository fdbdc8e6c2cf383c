module delivery
  import rlc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         job_valid,
  output logic         job_ready,
  input  job_t         job,

  output logic         read_valid,
  output logic [10:0]  read_index,
  input  logic [127:0] read_data,

  output logic         free_valid,
  output logic [10:0]  free_index,

  output logic         idle,

  output logic         pdcp_valid,
  input  logic         pdcp_ready,
  output logic [127:0] pdcp_data
);

  localparam int DEPTH = 4;

  // waiting job
  logic pending_valid;
  job_t pending;
  logic pending_chain;
  logic pending_abort;

  assign pending_chain = pending.kind == JOB_STREAM || pending.kind == JOB_RELEASE;
  assign pending_abort = pending.kind == JOB_STREAM && pending.abort_first;
  assign job_ready = !pending_valid && !rst;

  // chain being read
  logic                   chain_release;
  logic [BEARER_BITS-1:0] chain_bearer;
  logic [SN_BITS-1:0]     chain_sn;
  logic [3:0]             chain_reason;
  logic                   chain_orphan;
  logic                   reading;
  logic                   resume;
  logic [DESC_BITS-1:0]   resume_index;

  // one slot per cycle (a read or a direct beat), each becomes one beat a cycle later
  logic         slot_valid;
  logic [127:0] direct_beat;

  // output ring and register
  logic [127:0] ring [DEPTH];
  logic [1:0]   ring_write_pointer;
  logic [1:0]   ring_read_pointer;
  logic [2:0]   ring_count;
  logic         out_valid;
  logic [127:0] out_data;
  logic         space;

  // issue
  page_desc_t descriptor;
  logic       follow;
  logic       chain_busy;
  logic       start;
  logic       start_chain;
  logic       send_abort;
  logic       send_beat;
  logic       stall_follow;

  assign descriptor = page_desc_t'(read_data);
  // a slot is issued only when its beat, due next cycle, has a ring entry
  assign space = (ring_count + 3'(slot_valid)) < 3'(DEPTH);

  assign follow = reading && !descriptor.chain_end;
  assign chain_busy = follow || resume;
  assign start = !chain_busy && pending_valid && space;
  assign start_chain = start && pending_chain && !pending_abort;
  assign send_abort = start && pending_abort;
  assign send_beat = start && !pending_chain;
  assign stall_follow = follow && !space;

  assign read_valid = (follow && space) || (resume && space) || start_chain;

  // the next link goes straight back to the bank address
  always_comb begin
    if (reading) begin
      read_index = descriptor.chain_end ? pending.head : descriptor.next;
    end else if (resume) begin
      read_index = resume_index;
    end else begin
      read_index = pending.head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (job_valid && job_ready) begin
      pending_valid <= 1'b1;
    end else if (start_chain || send_beat) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      pending <= job;
    end else if (send_abort) begin
      pending.abort_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      resume <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      reading <= read_valid;
      resume <= stall_follow || (resume && !space);
      slot_valid <= read_valid || send_abort || send_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (stall_follow) begin
      resume_index <= descriptor.next;
    end
  end

  always_ff @(posedge clk) begin
    if (start_chain) begin
      chain_release <= pending.kind == JOB_RELEASE;
      chain_bearer <= pending.bearer;
      chain_sn <= pending.sn;
      chain_reason <= pending.reason;
      chain_orphan <= pending.kind == JOB_STREAM && pending.orphan_head;
    end else if (reading) begin
      chain_orphan <= chain_orphan && !descriptor.sdu_first;
    end
  end

  always_ff @(posedge clk) begin
    if (send_beat) begin
      direct_beat <= pending.beat;
    end else if (send_abort) begin
      direct_beat <= {BEAT_ABORT, pending.bearer, pending.sn, 103'd0};
    end
  end

  // free each descriptor once it has been read
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= read_valid;
    end
    free_index <= read_index;
  end

  // beat of the descriptor read last cycle
  logic         release_page;
  logic [3:0]   release_reason;
  logic [127:0] page_beat;
  logic [127:0] release_beat;
  logic [127:0] push_data;

  assign release_page = chain_release || (chain_orphan && !descriptor.sdu_first);
  assign release_reason = chain_release ? chain_reason : REL_ORPHAN;
  assign page_beat = {BEAT_PAGE, chain_bearer, chain_sn, descriptor.sdu_first, descriptor.sdu_last,
                      descriptor.offset, descriptor.bytes, 54'd0, descriptor.ptr};
  assign release_beat = {BEAT_RELEASE, chain_bearer, 9'd0, release_reason, 68'd0, descriptor.ptr};

  always_comb begin
    if (!reading) begin
      push_data = direct_beat;
    end else if (release_page) begin
      push_data = release_beat;
    end else begin
      push_data = page_beat;
    end
  end

  // output ring
  logic       ring_filled;
  logic       ring_pop;
  logic [2:0] count_hold;
  logic [2:0] count_pop;

  // pdcp_ready arrives late, so it only selects between precomputed values
  assign ring_filled = ring_count != 3'd0;
  assign ring_pop = ring_filled && (!out_valid || pdcp_ready);
  assign count_hold = ring_count + 3'(slot_valid);
  assign count_pop = count_hold - 3'd1;

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      ring[ring_write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_write_pointer <= 2'd0;
      ring_read_pointer <= 2'd0;
      ring_count <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      if (slot_valid) begin
        ring_write_pointer <= ring_write_pointer + 2'd1;
      end
      if (ring_pop) begin
        ring_read_pointer <= ring_read_pointer + 2'd1;
        ring_count <= count_pop;
      end else begin
        ring_count <= count_hold;
      end
      out_valid <= ring_filled || (out_valid && !pdcp_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (ring_pop) begin
      out_data <= ring[ring_read_pointer];
    end
  end

  // gated by rst so that the port is quiet from the first edge of a core reset
  assign pdcp_valid = out_valid && !rst;
  assign pdcp_data = out_data;

  assign idle = !pending_valid && !slot_valid && !resume && ring_count == 3'd0 && !out_valid && !free_valid;

endmodule
