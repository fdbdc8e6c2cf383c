source flow/settings.tcl
read_db $build_dir/final.odb
source $build_dir/tech/set_rc.tcl

# functional mode alone, since with both modes loaded a register's arrival is the later of its two clocks
if {[file exists $build_dir/final.spef]} {
  read_modes $build_dir/final.spef func
} else {
  read_modes {} func
  estimate_parasitics -global_routing
}
report_parasitic_annotation

# insertion and spread without the 5% derates of the constraints, as sign-off's clock figures read them
unset_timing_derate

set summary [open $build_dir/reports/clock_summary.txt w]
dict for {name figures} [clock_arrival_figures] {
  lassign $figures count mean minimum maximum
  puts $summary [format "clock_%s_pins %d" $name $count]
  puts $summary [format "clock_%s_insertion_ps %.1f" $name $mean]
  puts $summary [format "clock_%s_skew_ps %.1f" $name [expr {$maximum - $minimum}]]
}
close $summary
report_clock_arrivals
report_clock_skew
