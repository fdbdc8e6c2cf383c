source flow/settings.tcl
read_db $build_dir/final.odb
source $build_dir/tech/set_rc.tcl

# shift mode alone, where scan_clk drives both trees
read_modes $build_dir/final.spef shift
report_parasitic_annotation
unset_timing_derate

set summary [open $build_dir/reports/clock_shift_summary.txt w]
dict for {name figures} [clock_arrival_figures] {
  lassign $figures count mean minimum maximum
  puts $summary [format "clock_%s_pins %d" $name $count]
  puts $summary [format "clock_%s_insertion_ps %.1f" $name $mean]
  puts $summary [format "clock_%s_skew_ps %.1f" $name [expr {$maximum - $minimum}]]
}
close $summary
report_clock_arrivals
