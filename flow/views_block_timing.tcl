source flow/views_corner.tcl
set mode $::env(VIEW_MODE)
set sdc_file [dict get [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]

read_db $::env(FLOW_BUILD)/final.odb
read_spef $spef_file
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc $sdc_file

# mean clock arrival of each clock's rising-edge registers, late and early
set handle [open $work_dir/block_${mode}_${corner}.txt w]
foreach clock [all_clocks] {
  set late {}
  set early {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set late_arrival [get_property $pin arrival_max_rise]
    set early_arrival [get_property $pin arrival_min_rise]
    if {$late_arrival eq "" || $early_arrival eq ""} {
      continue
    }
    lappend late $late_arrival
    lappend early $early_arrival
  }
  if {[llength $late] == 0} {
    error "no register arrival for [get_name $clock]"
  }
  set count [llength $late]
  set late_mean [expr {[tcl::mathop::+ {*}$late] / $count}]
  set early_mean [expr {[tcl::mathop::+ {*}$early] / $count}]
  puts $handle [format "arrival %s %d %.2f %.2f %.2f" [get_name $clock] $count $late_mean $early_mean \
    [expr {($late_mean + $early_mean) / 2}]]
}
close $handle

# port slacks without the credit for the clock path that a launching register shares with the reference
# register of the port budgets, which neither a plain budget nor a timing model can carry
# on the outputs that credit reaches tens of ps, so the plain budgets are the more pessimistic
set ::sta_crpr_enabled 0
write_port_slacks $work_dir/block_${mode}_${corner}.ports
report_worst_slack -max
report_worst_slack -min
