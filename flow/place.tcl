source flow/settings.tcl
read_db $build_dir/2_2_pdn.odb
read_sdc $::env(SDC_FILE)
grade_settings
source $build_dir/tech/set_rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

global_placement -timing_driven -density 0.62
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

grade_spares
source flow/scan_stitch.tcl

# a buffer at every port that switches, scan ports included once the chains stand
buffer_ports -inputs -outputs

# scan_out is constant in functional timing, so it is buffered by name
foreach port [get_ports scan_out*] {
  set net [get_nets -of_objects $port]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_L -net [get_full_name $net] \
      -buffer_name scan_out_buffer -net_name scan_out_net
  }
}

# scan_en is held constant in functional timing, which leaves it out of repair; free it to get a buffer tree
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports scan_en]
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full_clock_expanded

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
