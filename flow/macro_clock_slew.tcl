set build_dir $::env(FLOW_BUILD)

# typical corner alone, where the clock slew limit is judged
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
read_db $build_dir/final.odb
source $build_dir/tech/set_rc.tcl
read_spef $build_dir/final.spef
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set report [open $build_dir/reports/macro_clock_slew.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property [get_property $pin liberty_port] is_clock]} {
      puts $report [format "pin %s %s" [get_full_name $pin] [get_property $pin slew_max]]
    }
  }
}
close $report
