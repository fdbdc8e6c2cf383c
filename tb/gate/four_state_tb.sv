`timescale 1ns/1ps

module four_state_tb;

  localparam int POWER_UP_CYCLES = 14;

  real core_period;
  real l2_period;

  logic         clk_core = 0;
  logic         clk_l2 = 0;
  logic         rst_core_n = 0;
  logic         rst_l2_n = 0;
  logic         mac_valid = 0;
  logic         axi_awready = 0;
  logic         axi_wready = 0;
  logic         axi_bvalid = 0;
  logic         pp_valid = 0;
  logic [31:0]  pp_ptr = '0;
  logic         pdcp_ready = 0;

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

  rlc_ul dut (
    .clk_core    (clk_core),
    .clk_l2      (clk_l2),
    .scan_clk    (1'b0),
    .rst_core_n  (rst_core_n),
    .rst_l2_n    (rst_l2_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out),
    .mac_valid   (mac_valid),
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
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (4'd0),
    .axi_bresp   (2'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .pp_valid    (pp_valid),
    .pp_ready    (pp_ready),
    .pp_ptr      (pp_ptr),
    .pdcp_valid  (pdcp_valid),
    .pdcp_ready  (pdcp_ready),
    .pdcp_data   (pdcp_data),
    .ms_tick     (1'b0)
  );

  // clocks as in the block's own testbench
  initial begin
    core_period = 0.9042;
    void'($value$plusargs("period_ns=%f", core_period));
    l2_period = core_period * 2.0 * 1.0011;
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      forever #(l2_period / 2.0) clk_l2 = ~clk_l2;
    join_none
  end

  // idle peers: pages on offer, sinks ready, nothing from the mac
  longint pages_taken = 0;

  always @(posedge clk_core) begin
    if (pp_valid === 1'b1 && pp_ready === 1'b1) begin
      pages_taken++;
      pp_ptr <= 32'h0001_0000 + 32'(pages_taken);
    end
    pp_valid <= rst_core_n;
    axi_awready <= rst_core_n;
    axi_wready <= rst_core_n;
    pdcp_ready <= rst_core_n;
  end

  // output classes
  localparam int OUTPUTS = 16;

  typedef enum int {
    EVERY_CYCLE,
    WITH_AWVALID,
    WITH_WVALID,
    WITH_PDCP_VALID
  } rule_t;

  string  output_name [OUTPUTS];
  rule_t  output_rule [OUTPUTS];
  longint checked [OUTPUTS];
  longint unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit     known_at_end [OUTPUTS];

  function automatic bit is_unknown(int index);
    case (index)
      0:  return $isunknown(mac_ready);
      1:  return $isunknown(pp_ready);
      2:  return $isunknown(axi_awvalid);
      3:  return $isunknown(axi_wvalid);
      4:  return $isunknown(axi_bready);
      5:  return $isunknown(pdcp_valid);
      6:  return $isunknown(axi_awsize);
      7:  return $isunknown(axi_awburst);
      8:  return $isunknown(scan_out);
      9:  return $isunknown(axi_awid);
      10: return $isunknown(axi_awaddr);
      11: return $isunknown(axi_awlen);
      12: return $isunknown(axi_wdata);
      13: return $isunknown(axi_wstrb);
      14: return $isunknown(axi_wlast);
      default: return $isunknown(pdcp_data);
    endcase
  endfunction

  initial begin
    output_name = '{"mac_ready", "pp_ready", "axi_awvalid", "axi_wvalid", "axi_bready", "pdcp_valid",
                    "axi_awsize", "axi_awburst", "scan_out", "axi_awid", "axi_awaddr", "axi_awlen",
                    "axi_wdata", "axi_wstrb", "axi_wlast", "pdcp_data"};
    output_rule = '{EVERY_CYCLE, EVERY_CYCLE, EVERY_CYCLE, EVERY_CYCLE, EVERY_CYCLE, EVERY_CYCLE,
                    EVERY_CYCLE, EVERY_CYCLE, EVERY_CYCLE, WITH_AWVALID, WITH_AWVALID, WITH_AWVALID,
                    WITH_WVALID, WITH_WVALID, WITH_WVALID, WITH_PDCP_VALID};
  end

  function automatic bit applies(int index);
    case (output_rule[index])
      EVERY_CYCLE:  return 1;
      WITH_AWVALID: return axi_awvalid === 1'b1;
      WITH_WVALID:  return axi_wvalid === 1'b1;
      default:      return pdcp_valid === 1'b1;
    endcase
  endfunction

  task automatic sample(int index);
    if (!applies(index))
      return;
    checked[index]++;
    if (is_unknown(index)) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endtask

  function automatic string pad(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  // checks from the release of each reset, half a cycle after each edge
  bit core_released = 0;
  bit l2_released = 0;
  longint core_cycles = 0;
  longint l2_cycles = 0;

  always @(negedge clk_core)
    if (core_released) begin
      core_cycles++;
      for (int index = 1; index < OUTPUTS; index++)
        sample(index);
    end

  always @(negedge clk_l2)
    if (l2_released) begin
      l2_cycles++;
      sample(0);
    end

  initial begin
    longint cycles;
    int     errors;

    cycles = 5000;
    void'($value$plusargs("cycles=%d", cycles));

    // power-up reset as the block's testbench gives it
    repeat (POWER_UP_CYCLES) @(posedge clk_core);
    #(core_period * 0.37);
    rst_core_n = 1;
    fork
      @(negedge clk_core) core_released = 1;
    join_none
    #(l2_period * 0.21);
    rst_l2_n = 1;
    fork
      @(negedge clk_l2) l2_released = 1;
    join_none

    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);

    errors = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      known_at_end[index] = !is_unknown(index);
      $display("four state: %s %s %0d cycles checked, %0d unknown%s", pad(output_name[index], 12),
               pad(output_rule[index].name(), 15), checked[index], unknown[index],
               unknown[index] > 0 ? $sformatf(", first at %0.3f ns", first_unknown[index]) : "");
      if (unknown[index] > 0) begin
        $error("four state: %s unknown in %0d of %0d checked cycles", output_name[index], unknown[index],
               checked[index]);
        errors++;
      end
    end

    // the reset must have ended, or an output held in reset would pass
    if (mac_ready !== 1'b1) begin
      $error("four state: mac_ready not high %0d clk_core cycles after the resets", cycles);
      errors++;
    end

    $display("four state: %0d clk_core and %0d clk_l2 cycles after the resets, %0d pages taken", core_cycles,
             l2_cycles, pages_taken);
    for (int index = 0; index < OUTPUTS; index++)
      if (output_rule[index] != EVERY_CYCLE && !known_at_end[index])
        $display("four state: %s still unknown at the end, while its valid is low", output_name[index]);
    if (errors == 0)
      $display("four state: PASS");
    else
      $display("four state: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
