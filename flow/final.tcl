source flow/settings.tcl
read_db $build_dir/5_1_eco.odb
read_modes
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

# extraction, after the database is written since extraction drops the router's patches
# a layout with opens or shorts is refused, and is then timed on its global routes
define_process_corner -ext_model_index 0 X
set extracted 1
file delete $build_dir/final.spef
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "extraction refused, timing on global routes: $message"
  set extracted 0
} else {
  write_spef $build_dir/final.spef
}

# summary for the project's result check, completed by the timing session
file mkdir $build_dir/reports
set summary [open $build_dir/reports/final_summary.txt w]
puts $summary "extracted $extracted"
puts $summary "unrouted_nets [llength $unrouted]"
close $summary
