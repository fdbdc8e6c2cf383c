source flow/settings.tcl
read_db $::env(PATHS_DB)
if {[info exists ::env(PATHS_CLOCKS_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $build_dir/tech/set_rc.tcl
estimate_parasitics -placement

# one line an endpoint: slack, start and end with their kinds, worst first
proc point_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {[string match fake* $ref]} {
    return macro
  }
  if {[string match ICG* $ref]} {
    return gate
  }
  return register
}

set out [open $::env(PATHS_FILE) w]
puts $out "slack_ps\tstart_kind\tstart\tend_kind\tend"
foreach path [find_timing_paths -path_delay max -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts $out [format "%.2f\t%s\t%s\t%s\t%s" [get_property $path slack] [point_kind $start] [get_full_name $start] \
    [point_kind $end] [get_full_name $end]]
}
close $out
