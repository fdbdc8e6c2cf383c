source flow/settings.tcl
read_db $build_dir/4_cts.odb
read_modes
grade_settings
source $build_dir/tech/set_rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
file mkdir $build_dir/reports

# global route
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_clock_arrivals
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# repair on global routes
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
repair_timing -setup
add_macro_hold_margin $macro_hold_margin
repair_timing -hold -hold_margin $hold_margin
# routed wires came out up to 5% over the slew limit, so a tenth is kept in hand
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_length
detailed_placement
check_placement
global_connect
global_route -end_incremental

estimate_parasitics -global_routing
report_design_area
report_clock_arrivals
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# antennas
# the technology LEF has no antenna rules, so this is expected to find nothing
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  error "antenna violations on global routes: $antenna_violations"
}

# detailed route
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
check_antennas

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
