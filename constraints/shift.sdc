# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 54 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# test_mode 1 puts scan_clk on both trees through the clock muxes and passes the reset pins around their synchronisers
set_case_analysis 1 [get_ports test_mode]
# scan_en 1 selects the SI pins of scan flops, holds the clock gates open and keeps the macro enables off
set_case_analysis 1 [get_ports scan_en]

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
set_load 5.0 [get_ports *]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# scan_clk: every port is driven and sampled by the tester, clocks aside
set scan_outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports -filter "direction == input && name !~ clk_* && name != scan_clk" *]
set_input_delay {*}$scan_outside -max 2500 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max 2500 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
