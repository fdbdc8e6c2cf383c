# clocks
create_clock -name clk_core -period 813.8 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

create_clock -name clk_l2 -period 1808.4 [get_ports clk_l2]
set_clock_uncertainty -setup 54 [get_clocks clk_l2]
set_clock_uncertainty -hold 10 [get_clocks clk_l2]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# test_mode 0 puts clk_core and clk_l2 through the clock muxes and the reset synchronisers in the reset path
set_case_analysis 0 [get_ports test_mode]
# scan_en 0 selects the D pins of scan flops, lets clock gates follow their enables and frees the macro enables
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they take 10% either way in place of 5%
set macro_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [get_ports {mac_* axi_* pp_*}]
set_load 10.0 [get_ports {pdcp_* ms_tick}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# clk_l2: mac ingress, west edge
set l2_outside [at_mean_arrival clk_l2]
set mac_inputs [get_ports {mac_valid mac_data[*] mac_sop mac_eop mac_bytes[*] mac_kind mac_bearer[*]}]
set_input_delay {*}$l2_outside -max 810 $mac_inputs
set_input_delay {*}$l2_outside -min 0 $mac_inputs
set_output_delay {*}$l2_outside -max 810 [get_ports mac_ready]
set_output_delay {*}$l2_outside -min 0 [get_ports mac_ready]

# clk_core: axi write master and page pointers, east edge
set core_outside [at_mean_arrival clk_core]
set east_inputs [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid pp_valid pp_ptr[*]}]
set east_outputs [get_ports {axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid
                             axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready pp_ready}]
set_input_delay {*}$core_outside -max 400 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 400 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# clk_core: pdcp output and millisecond tick, north edge
set_input_delay {*}$core_outside -max 450 [get_ports pdcp_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pdcp_ready]
set_output_delay {*}$core_outside -max 450 [get_ports {pdcp_valid pdcp_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pdcp_valid pdcp_data[*]}]
set_input_delay {*}$core_outside -max 500 [get_ports ms_tick]
set_input_delay {*}$core_outside -min 0 [get_ports ms_tick]

# resets, south edge
# both pins assert asynchronously and reach only the clear pins of their synchronisers, so the delay is bounded, not clocked
set_max_delay -ignore_clock_latency 750 -from [get_ports {rst_core_n rst_l2_n}]
# removal at the first synchroniser stage has no outside edge to hold against
set_false_path -hold -from [get_ports {rst_core_n rst_l2_n}]

# scan inputs, south edge
# scan_in reaches only the SI pins of the first flop in each chain, which scan_en deselects here, so it is bounded, not clocked
set_max_delay -ignore_clock_latency 750 -from [get_ports scan_in[*]]
# no capture edge to hold against while scan_en is 0
set_false_path -hold -from [get_ports scan_in[*]]

# crossings between clk_l2 and clk_core
# only Gray pointers and reset or ready flags cross, each into a synchroniser, and 600 ps keeps the skew between pointer bits well under one clk_core cycle
set_max_delay -ignore_clock_latency 600 -from [get_clocks clk_l2] -to [get_clocks clk_core]
# the same bound for the read pointer and the reset and ready flags going the other way
set_max_delay -ignore_clock_latency 600 -from [get_clocks clk_core] -to [get_clocks clk_l2]
# the clocks are asynchronous, so no edge of one holds data for the other
set_false_path -hold -from [get_clocks clk_l2] -to [get_clocks clk_core]
# and the same from clk_core into clk_l2
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_l2]
