set views_dir $::env(VIEWS_DIR)
set work_dir $views_dir/work
set top $::env(TOP)

# one corner a session, so that no view mixes the slow and fast delays
set corner $::env(VIEW_CORNER)
if {$corner eq "slow"} {
  set liberty_files $::env(LIB_FILES)
  set spef_file $views_dir/${top}_max.spef
} elseif {$corner eq "fast"} {
  set liberty_files $::env(FAST_LIB_FILES)
  set spef_file $views_dir/${top}_min.spef
} else {
  error "VIEW_CORNER is slow or fast, not '$corner'"
}
foreach lib $liberty_files {
  read_liberty $lib
}

# worst setup and hold slack of the paths through each port, clocks aside
proc write_port_slacks {path} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set handle [open $path w]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[dict exists $clock_ports $name]} {
      continue
    }
    puts $handle [format "port %s %s %s %s" $name [get_property $port direction] \
      [get_property $port slack_max] [get_property $port slack_min]]
  }
  close $handle
}
