`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LEAD = 32;
  localparam int GAP = 32;
  localparam int MAX_STEPS = 8192;
  localparam real SCAN_PERIOD = 10.0;

  logic         clk_core = 0;
  logic         clk_l2 = 0;
  logic         scan_clk = 0;
  logic         rst_core_n = 0;
  logic         rst_l2_n = 0;
  logic         test_mode = 1;
  logic         scan_en = 1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  wire          mac_ready;
  wire  [3:0]   axi_awid;
  wire  [38:0]  axi_awaddr;
  wire  [7:0]   axi_awlen;
  wire  [2:0]   axi_awsize;
  wire  [1:0]   axi_awburst;
  wire          axi_awvalid;
  wire  [255:0] axi_wdata;
  wire  [31:0]  axi_wstrb;
  wire          axi_wlast;
  wire          axi_wvalid;
  wire          axi_bready;
  wire          pp_ready;
  wire          pdcp_valid;
  wire  [127:0] pdcp_data;

  // functional inputs rest while the chains shift
  rlc_ul dut (
    .clk_core    (clk_core),
    .clk_l2      (clk_l2),
    .scan_clk    (scan_clk),
    .rst_core_n  (rst_core_n),
    .rst_l2_n    (rst_l2_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mac_valid   (1'b0),
    .mac_ready   (mac_ready),
    .mac_data    (256'd0),
    .mac_sop     (1'b0),
    .mac_eop     (1'b0),
    .mac_bytes   (6'd0),
    .mac_kind    (1'b0),
    .mac_bearer  (11'd0),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (1'b0),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b0),
    .axi_bid     (4'd0),
    .axi_bresp   (2'd0),
    .axi_bvalid  (1'b0),
    .axi_bready  (axi_bready),
    .pp_valid    (1'b0),
    .pp_ready    (pp_ready),
    .pp_ptr      (32'd0),
    .pdcp_valid  (pdcp_valid),
    .pdcp_ready  (1'b0),
    .pdcp_data   (pdcp_data),
    .ms_tick     (1'b0)
  );

  // chain table
  int    length [CHAINS];
  string domain [CHAINS];
  int    errors;

  task automatic read_chains(string path);
    int    file;
    int    chain;
    int    count;
    int    size;
    int    fields;
    string line;
    string name;
    string first;
    string last;
    bit    seen [CHAINS];

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan shift: cannot read %s", path);
    void'($fgets(line, file));
    if (line.substr(0, 4) != "chain")
      $fatal(1, "scan shift: %s does not start with the chain header", path);
    count = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 2)
        continue;
      fields = $sscanf(line, "%d %s %d %s %s", chain, name, size, first, last);
      if (fields != 5 || chain < 0 || chain >= CHAINS || seen[chain] || size < 1)
        $fatal(1, "scan shift: bad chain line in %s: %s", path, line);
      seen[chain] = 1;
      length[chain] = size;
      domain[chain] = name;
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "scan shift: %s lists %0d chains, %0d expected", path, count, CHAINS);
  endtask

  // stimulus: zeros, a one-bit marker, zeros, then a sequence of each chain's own
  bit stimulus [CHAINS][MAX_STEPS];

  task automatic make_stimulus(int steps);
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state;
      state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      for (int step = 0; step < steps; step++) begin
        if (step < LEAD + GAP) begin
          stimulus[chain][step] = step == LEAD;
        end else begin
          stimulus[chain][step] = state[0];
          state = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
        end
      end
    end
  endtask

  // shift and compare
  logic observed [CHAINS][MAX_STEPS];

  task automatic shift(int steps);
    for (int step = 0; step < steps; step++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stimulus[chain][step];
      #(SCAN_PERIOD * 0.4);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][step] = scan_out[chain];
      #(SCAN_PERIOD * 0.1);
      scan_clk = 1;
      #(SCAN_PERIOD * 0.5);
      scan_clk = 0;
    end
  endtask

  task automatic check_chain(int chain, int steps);
    int  mismatches;
    int  marker;
    int  shown;
    bit  polarity;
    bit  expected;

    polarity = length[chain] % 2;
    mismatches = 0;
    shown = 0;
    for (int step = length[chain]; step < steps; step++) begin
      expected = stimulus[chain][step - length[chain]] ^ polarity;
      if (observed[chain][step] !== expected) begin
        mismatches++;
        if (shown < 4) begin
          $display("scan shift: chain %0d step %0d: scan_out %b, expected %b", chain, step,
                   observed[chain][step], expected);
          shown++;
        end
      end
    end

    // where the marker came out, as a hint to the real length
    marker = -1;
    for (int step = 0; step < steps && marker < 0; step++)
      if (observed[chain][step] === !polarity)
        marker = step;

    $display("scan shift: chain %2d %s length %4d polarity %s, %5d bits checked, %5d wrong, marker seen %s",
             chain, domain[chain], length[chain], polarity ? "inverted" : "true", steps - length[chain],
             mismatches, marker < 0 ? "never" : $sformatf("at length %0d", marker - LEAD));
    if (mismatches > 0) begin
      $error("scan shift: chain %0d does not shift as scan_chains.txt says", chain);
      errors++;
    end
  endtask

  initial begin
    string path;
    int    longest;
    int    steps;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan shift: +chains=FILE is needed");
    read_chains(path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = length[chain] > longest ? length[chain] : longest;
    steps = LEAD + GAP + 2 * longest;
    if (steps > MAX_STEPS)
      $fatal(1, "scan shift: a chain of %0d flops is longer than this bench allows", longest);

    make_stimulus(steps);
    #(SCAN_PERIOD);
    shift(steps);

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain, steps);
    if (errors == 0)
      $display("scan shift: PASS, %0d chains over %0d scan_clk cycles", CHAINS, steps);
    else
      $display("scan shift: FAIL, %0d of %0d chains wrong", errors, CHAINS);
    $finish;
  end

endmodule
