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

# the def is read at sign-off against the kit's nine metal layers, and that reader refuses a
# non-default rule that names only this flow's seven, so the def carries the wires without the
# rule; the rule sets spacing alone, so the shapes are the same, and the database keeps it
set def_in [open $build_dir/final.def r]
set def_out [open $build_dir/final.def.new w]
set in_rules 0
set dropped 0
while {[gets $def_in line] >= 0} {
  if {[string match "NONDEFAULTRULES *" $line]} {
    set in_rules 1
  }
  if {$in_rules} {
    if {[string match "END NONDEFAULTRULES*" $line]} {
      set in_rules 0
    }
    continue
  }
  if {[regsub { \+ NONDEFAULTRULE \S+} $line {} line]} {
    incr dropped
  }
  puts $def_out $line
}
close $def_in
close $def_out
file rename -force $build_dir/final.def.new $build_dir/final.def
puts "non-default rule taken off $dropped nets of the def"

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
