module descriptor_pool
  import rlc_pkg::*;
#(
  parameter int CLIENTS = 5
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [CLIENTS-1:0]     allocate_request,
  input  logic [CLIENTS-1:0]     allocate_reserve,
  output logic [CLIENTS-1:0]     allocate_grant,
  output logic [10:0]            allocate_index,

  input  logic [CLIENTS-1:0]     write_valid,
  output logic [CLIENTS-1:0]     write_ready,
  input  logic [CLIENTS*11-1:0]  write_index,
  input  logic [CLIENTS*128-1:0] write_data,

  input  logic                   delivery_read_valid,
  input  logic [10:0]            delivery_read_index,
  output logic [127:0]           delivery_read_data,

  input  logic                   manager_read_valid,
  output logic                   manager_read_ready,
  input  logic [10:0]            manager_read_index,
  output logic [127:0]           manager_read_data,

  input  logic [1:0]             free_valid,
  input  logic [21:0]            free_index,
  output logic [11:0]            free_count,
  output logic                   pool_low,
  output logic                   pool_empty
);

  // descriptor index = bank * 256 + row
  localparam int BANKS = 8;
  localparam int ROWS = 256;
  localparam int CLIENT_BITS = 3;

  // lowest set bit of a bank's free map: lowest word with a free bit, then its lowest bit
  function automatic logic [8:0] first_free(input logic [ROWS-1:0] map);
    logic [15:0] word_free;
    logic [15:0] word;
    logic [3:0]  word_code;
    logic [3:0]  bit_code;
    for (int index = 0; index < 16; index++) begin
      word_free[index] = |map[16*index +: 16];
    end
    word_code = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (word_free[index]) begin
        word_code = 4'(index);
      end
    end
    word = map[16*word_code +: 16];
    bit_code = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (word[index]) begin
        bit_code = 4'(index);
      end
    end
    return {|word_free, word_code, bit_code};
  endfunction

  // free map and per-bank candidates
  logic [ROWS-1:0] free_map [BANKS];
  logic [BANKS-1:0] map_changed;
  logic [BANKS-1:0] candidate_valid;
  logic [7:0]       candidate_row [BANKS];
  logic [11:0]      free_count_q;
  logic             pool_low_q;
  logic             pool_empty_q;
  logic [2:0]       bank_pointer;
  logic [CLIENT_BITS-1:0] allocate_pointer;

  logic [1:0]  free_valid_q;
  logic [10:0] free_index_q [2];

  // allocation
  logic [BANKS-1:0]   bank_pick;
  logic [2:0]         bank_code;
  logic               offer_valid;
  logic               above_reserve;
  logic [CLIENTS-1:0] allocate_eligible;
  logic [CLIENTS-1:0] client_pick;
  logic [CLIENT_BITS-1:0] client_code;
  logic               allocate_taken;

  always_comb begin
    bank_pick = '0;
    bank_code = 3'd0;
    offer_valid = 1'b0;
    for (int step = 0; step < BANKS; step++) begin
      logic [2:0] bank;
      bank = bank_pointer + 3'(step);
      if (!offer_valid && candidate_valid[bank]) begin
        offer_valid = 1'b1;
        bank_pick[bank] = 1'b1;
        bank_code = bank;
      end
    end
  end

  always_comb begin
    allocate_index = 11'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      allocate_index = allocate_index | ({11{bank_pick[bank]}} & {3'(bank), candidate_row[bank]});
    end
  end

  assign above_reserve = !pool_low_q;
  assign allocate_eligible = allocate_request & (allocate_reserve | {CLIENTS{above_reserve}});

  // round robin: lowest eligible client at or above the pointer, else lowest
  always_comb begin
    client_pick = '0;
    client_code = '0;
    for (int client = CLIENTS - 1; client >= 0; client--) begin
      if (allocate_eligible[client]) begin
        client_pick = '0;
        client_pick[client] = 1'b1;
        client_code = CLIENT_BITS'(client);
      end
    end
    for (int client = CLIENTS - 1; client >= 0; client--) begin
      if (allocate_eligible[client] && CLIENT_BITS'(client) >= allocate_pointer) begin
        client_pick = '0;
        client_pick[client] = 1'b1;
        client_code = CLIENT_BITS'(client);
      end
    end
  end

  assign allocate_grant = (offer_valid && !rst) ? client_pick : '0;
  assign allocate_taken = |allocate_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_pointer <= 3'd0;
      allocate_pointer <= '0;
    end else if (allocate_taken) begin
      bank_pointer <= bank_code + 3'd1;
      if (client_code == CLIENT_BITS'(CLIENTS - 1)) begin
        allocate_pointer <= '0;
      end else begin
        allocate_pointer <= client_code + CLIENT_BITS'(1);
      end
    end
  end

  // free ports are registered before they reach the map
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid_q <= 2'b00;
    end else begin
      free_valid_q <= free_valid;
    end
    free_index_q[0] <= free_index[10:0];
    free_index_q[1] <= free_index[21:11];
  end

  // map updates
  logic [ROWS-1:0] clear_map [BANKS];
  logic [ROWS-1:0] set_map [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      clear_map[bank] = '0;
      set_map[bank] = '0;
      if (allocate_taken && bank_pick[bank]) begin
        clear_map[bank][candidate_row[bank]] = 1'b1;
      end
      for (int port = 0; port < 2; port++) begin
        if (free_valid_q[port] && free_index_q[port][10:8] == 3'(bank)) begin
          set_map[bank][free_index_q[port][7:0]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rst) begin
        free_map[bank] <= '1;
        map_changed[bank] <= 1'b1;
      end else begin
        free_map[bank] <= (free_map[bank] & ~clear_map[bank]) | set_map[bank];
        map_changed[bank] <= (allocate_taken && bank_pick[bank])
                             || (free_valid_q[0] && free_index_q[0][10:8] == 3'(bank))
                             || (free_valid_q[1] && free_index_q[1][10:8] == 3'(bank));
      end
    end
  end

  // a granted candidate sits out one cycle while its bit clears. a bank is searched again
  // only in the cycle after its map changed, since an unchanged map gives the candidate
  // already held, and skipping that search keeps simulation fast.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rst) begin
        candidate_valid[bank] <= 1'b0;
      end else if (allocate_taken && bank_pick[bank]) begin
        candidate_valid[bank] <= 1'b0;
      end else if (map_changed[bank]) begin
        {candidate_valid[bank], candidate_row[bank]} <= first_free(free_map[bank]);
      end
    end
  end

  // the frees are known early, the allocation late, so both outcomes are compared ahead
  logic [11:0] free_count_freed;
  logic        low_kept;
  logic        low_taken;
  logic        empty_kept;
  logic        empty_taken;

  assign free_count_freed = free_count_q + 12'(free_valid_q[0]) + 12'(free_valid_q[1]);
  assign low_kept = free_count_freed <= 12'(DESC_RESERVE);
  assign low_taken = free_count_freed <= 12'(DESC_RESERVE + 1);
  assign empty_kept = free_count_freed == 12'd0;
  assign empty_taken = free_count_freed == 12'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count_q <= 12'(DESCRIPTORS);
      pool_low_q <= 1'b0;
      pool_empty_q <= 1'b0;
    end else begin
      free_count_q <= free_count_freed - 12'(allocate_taken);
      pool_low_q <= allocate_taken ? low_taken : low_kept;
      pool_empty_q <= allocate_taken ? empty_taken : empty_kept;
    end
  end

  assign free_count = free_count_q;
  assign pool_low = pool_low_q;
  assign pool_empty = pool_empty_q;

  // writes wait in a two-entry queue, so write_ready never depends on the delivery index
  logic [CLIENTS-1:0]     write_pick;
  logic [CLIENT_BITS-1:0] write_code;
  logic [CLIENT_BITS-1:0] write_pointer;
  logic [10:0]            write_pick_index;
  logic [127:0]           write_pick_data;
  logic                   write_accept;

  logic [1:0]   queue_valid;
  logic [10:0]  queue_index [2];
  logic [127:0] queue_data [2];
  logic         queue_head;
  logic         queue_tail;
  logic         queue_space;
  logic [BANKS-1:0] queue_bank;

  always_comb begin
    write_pick = '0;
    write_code = '0;
    for (int client = CLIENTS - 1; client >= 0; client--) begin
      if (write_valid[client]) begin
        write_pick = '0;
        write_pick[client] = 1'b1;
        write_code = CLIENT_BITS'(client);
      end
    end
    for (int client = CLIENTS - 1; client >= 0; client--) begin
      if (write_valid[client] && CLIENT_BITS'(client) >= write_pointer) begin
        write_pick = '0;
        write_pick[client] = 1'b1;
        write_code = CLIENT_BITS'(client);
      end
    end
  end

  always_comb begin
    write_pick_index = 11'd0;
    write_pick_data = 128'd0;
    for (int client = 0; client < CLIENTS; client++) begin
      write_pick_index = write_pick_index | ({11{write_pick[client]}} & write_index[client*11 +: 11]);
      write_pick_data = write_pick_data | ({128{write_pick[client]}} & write_data[client*128 +: 128]);
    end
  end

  assign queue_space = !queue_valid[queue_tail] && !rst;
  assign write_ready = queue_space ? write_pick : '0;
  assign write_accept = queue_space && (write_pick != '0);

  always_comb begin
    queue_bank = '0;
    for (int slot = 0; slot < 2; slot++) begin
      if (queue_valid[slot]) begin
        queue_bank[queue_index[slot][10:8]] = 1'b1;
      end
    end
  end

  // bank access
  logic [BANKS-1:0] delivery_hit;
  logic [BANKS-1:0] head_here;
  logic [BANKS-1:0] manager_want;
  logic [BANKS-1:0] manager_here;
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [7:0]       bank_address [BANKS];
  logic [7:0]       early_address [BANKS];
  logic [127:0]     bank_read_data [BANKS];
  logic             head_valid;
  logic [10:0]      head_index;
  logic [127:0]     head_data;
  logic             head_commit;
  logic [1:0]       forward_match;
  logic [1:0]       forward_take;

  assign head_valid = queue_valid[queue_head];
  assign head_index = queue_index[queue_head];
  assign head_data = queue_data[queue_head];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      delivery_hit[bank] = delivery_read_valid && delivery_read_index[10:8] == 3'(bank);
      head_here[bank] = head_valid && head_index[10:8] == 3'(bank);
      manager_want[bank] = manager_read_valid && manager_read_index[10:8] == 3'(bank) && !queue_bank[bank];
      manager_here[bank] = manager_want[bank] && !delivery_hit[bank];
    end
  end

  // delivery_hit arrives late (read data, next link, index), so it only steers the last mux
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      early_address[bank] = head_here[bank] ? head_index[7:0] : manager_read_index[7:0];
      bank_address[bank] = delivery_hit[bank] ? delivery_read_index[7:0] : early_address[bank];
      bank_enable[bank] = delivery_hit[bank] | head_here[bank] | manager_want[bank];
      bank_write[bank] = head_here[bank] & ~delivery_hit[bank];
    end
  end

  assign head_commit = |bank_write;

  // late: follows the delivery index from the macro outputs
  assign manager_read_ready = !rst && !queue_bank[manager_read_index[10:8]] && !delivery_hit[manager_read_index[10:8]];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_256x128_wrap u_bank (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (head_data),
      .read_data  (bank_read_data[bank]),
      .scan_en    (scan_en)
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 2'b00;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      write_pointer <= '0;
    end else begin
      if (write_accept) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= !queue_tail;
        if (write_code == CLIENT_BITS'(CLIENTS - 1)) begin
          write_pointer <= '0;
        end else begin
          write_pointer <= write_code + CLIENT_BITS'(1);
        end
      end
      if (head_commit) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= !queue_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept) begin
      queue_index[queue_tail] <= write_pick_index;
      queue_data[queue_tail] <= write_pick_data;
    end
  end

  // delivery reads of a queued descriptor take the newest queued data
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      forward_match[slot] = delivery_read_valid && queue_valid[slot] && queue_index[slot] == delivery_read_index;
    end
    forward_take[0] = forward_match[0] && (queue_head || !forward_match[1]);
    forward_take[1] = forward_match[1] && (!queue_head || !forward_match[0]);
  end

  // read data one cycle later, selected by registered one-hot
  logic [BANKS-1:0] delivery_select;
  logic [1:0]       forward_select;
  logic [BANKS-1:0] manager_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      delivery_select <= '0;
      forward_select <= 2'b00;
      manager_select <= '0;
    end else begin
      delivery_select <= (forward_match != 2'b00) ? '0 : delivery_hit;
      forward_select <= forward_take;
      manager_select <= manager_here;
    end
  end

  always_comb begin
    delivery_read_data = 128'd0;
    manager_read_data = 128'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      delivery_read_data = delivery_read_data | ({128{delivery_select[bank]}} & bank_read_data[bank]);
      manager_read_data = manager_read_data | ({128{manager_select[bank]}} & bank_read_data[bank]);
    end
    for (int slot = 0; slot < 2; slot++) begin
      delivery_read_data = delivery_read_data | ({128{forward_select[slot]}} & queue_data[slot]);
    end
  end

endmodule
