source flow/settings.tcl
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $build_dir/tech/set_rc.tcl

set block [ord::get_db_block]

# fill
# fillers only, in both thresholds: decap cells placed after routing can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# unrouted nets
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "unrouted nets: [llength $unrouted]"
if {[llength $unrouted] > 0} {
  error "unrouted nets: [lrange $unrouted 0 19]"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def

# netlist without fillers and taps
set physical_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical_masters [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical_masters] $build_dir/final.v

# timing on extracted wires, after the database is written since extraction drops the router's patches
# a layout with opens or shorts is refused, and is then timed on its global routes
define_process_corner -ext_model_index 0 X
set extracted 1
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "extraction refused, timing on global routes: $message"
  estimate_parasitics -global_routing
  set extracted 0
} else {
  write_spef $build_dir/final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
  }
}
# summary for the project's result check
file mkdir $build_dir/reports
set summary [open $build_dir/reports/final_summary.txt w]
puts $summary "extracted $extracted"
puts $summary "unrouted_nets [llength $unrouted]"
puts $summary [format "setup_slack_ps %.2f" [worst_slack -max]]
puts $summary [format "hold_slack_ps %.2f" [worst_slack -min]]
close $summary

report_clock_arrivals
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
