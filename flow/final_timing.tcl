source flow/settings.tcl
read_db $build_dir/final.odb
source $build_dir/tech/set_rc.tcl

# both modes at both corners, on the extracted wires where extraction took the layout
if {[file exists $build_dir/final.spef]} {
  read_modes $build_dir/final.spef
} else {
  read_modes
  estimate_parasitics -global_routing
}
report_parasitic_annotation

set summary [open $build_dir/reports/final_summary.txt a]
puts $summary [format "setup_slack_ps %.2f" [worst_slack -max]]
puts $summary [format "hold_slack_ps %.2f" [worst_slack -min]]
close $summary

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
