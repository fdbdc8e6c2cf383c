source flow/settings.tcl
read_db $build_dir/final.odb
source $build_dir/tech/set_rc.tcl
read_modes $build_dir/final.spef func
report_parasitic_annotation

# a chain's next link: bank read data to the bank address in one cycle
set banks u_descriptor_pool.g_bank*.u_bank.u_macro
set link_from [get_pins $banks/rd_out*]
set link_to [get_pins $banks/addr_in*]
set link_path [find_timing_paths -from $link_from -to $link_to -path_delay max -sort_by_slack]
if {[llength $link_path] != 1} {
  error "no path from the bank read data to a bank address"
}
set summary [open $build_dir/reports/link_path.txt w]
puts $summary [format "link_pins %d %d" [llength $link_from] [llength $link_to]]
puts $summary [format "link_slack_ps %.1f" [get_property [lindex $link_path 0] slack]]
puts $summary [format "design_slack_ps %.1f" [worst_slack -max]]
close $summary
report_checks -from $link_from -to $link_to -path_delay max -scenes func_slow -fields {fanout cap slew} -digits 1
