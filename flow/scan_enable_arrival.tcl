source flow/settings.tcl
read_db $build_dir/final.odb
source $build_dir/tech/set_rc.tcl

# shift mode at the slow corner only
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
report_parasitic_annotation

# both modes hold scan_en constant, so its tree is timed in neither
# the case is lifted after the constraints are read, because the port budgets are taken with it in place
unset_case_analysis [get_ports scan_en]

set se_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
if {[llength $se_pins] == 0} {
  error "no SE pin of a scan flop in the layout"
}

# worst rising and falling path into every SE pin
set reached {}
set latest_arrival -1e30
set worst_slack 1e30
set largest_setup -1e30
foreach edge {-rise_to -fall_to} {
  foreach path_end [find_timing_paths -scenes shift_slow -path_delay max $edge $se_pins \
                      -group_path_count [llength $se_pins] -endpoint_path_count 1] {
    if {[get_full_name [get_property $path_end startpoint]] ne "scan_en"} {
      continue
    }
    set pin [get_full_name [get_property $path_end endpoint]]
    dict set reached $pin 1
    set arrival [get_property $path_end arrival]
    set slack [get_property $path_end slack]
    set setup [sta::time_sta_ui [$path_end margin]]
    if {$arrival > $latest_arrival} {
      set latest_arrival $arrival
      set latest_pin $pin
      set latest_edge $edge
    }
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst_pin $pin
    }
    if {$setup > $largest_setup} {
      set largest_setup $setup
      set setup_pin $pin
    }
  }
}
if {[dict size $reached] == 0} {
  error "no path from scan_en reaches an SE pin"
}
if {[dict size $reached] < [llength $se_pins]} {
  error "scan_en reaches [dict size $reached] of [llength $se_pins] SE pins"
}

# the input delay is read off the path, as the constraints give it against the reference register
with_output_to_variable latest_path {
  report_checks -scenes shift_slow -path_delay max $latest_edge $latest_pin -format full_clock_expanded -digits 2
}
if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+input external delay} $latest_path -> input_delay port_time]} {
  error "no input delay on scan_en in the shift constraints"
}
regexp {[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+scan_en \(in\)} $latest_path -> port_arrival

# margins at the scan_clk period and, as if it captured, at the clk_core period
set scan_period [get_property [get_clocks scan_clk] period]
set func_sdc [open $::env(SDC_FILE)]
set func_text [read $func_sdc]
close $func_sdc
if {![regexp {create_clock -name clk_core -period ([0-9.]+)} $func_text -> core_period]} {
  error "no clk_core period in $::env(SDC_FILE)"
}
set core_margin [expr {$worst_slack - ($scan_period - $core_period)}]

set report [open $build_dir/reports/scan_enable_arrival.txt.new w]
puts $report [format "se_pins %d" [llength $se_pins]]
puts $report [format "se_pins_reached %d" [dict size $reached]]
puts $report [format "scan_en_input_delay_ps %.2f" $input_delay]
puts $report [format "scan_en_port_arrival_ps %.2f" $port_arrival]
puts $report [format "latest_arrival_ps %.2f %s" $latest_arrival $latest_pin]
puts $report [format "latest_tree_delay_ps %.2f" [expr {$latest_arrival - $port_time}]]
puts $report [format "largest_se_setup_ps %.2f %s" $largest_setup $setup_pin]
puts $report [format "worst_slack_scan_clk_ps %.2f %s" $worst_slack $worst_pin]
puts $report [format "scan_clk_period_ps %.1f" $scan_period]
puts $report [format "margin_clk_core_ps %.2f" $core_margin]
puts $report [format "clk_core_period_ps %.1f" $core_period]
puts $report ""
puts $report $latest_path
close $report
file rename -force $build_dir/reports/scan_enable_arrival.txt.new $build_dir/reports/scan_enable_arrival.txt

puts $latest_path
report_checks -scenes shift_slow -path_delay max -to $se_pins -group_path_count 5 -format end
