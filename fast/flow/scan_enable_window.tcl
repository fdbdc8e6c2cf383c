source flow/settings.tcl
read_db $build_dir/final.odb
source $build_dir/tech/set_rc.tcl

# shift mode at one corner a session
set corner $::env(SCAN_CORNER)
set liberty [dict get [dict create slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
set_mode shift
define_scene shift_$corner -mode shift -liberty $liberty
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
report_parasitic_annotation

# both modes hold scan_en constant, so its tree is timed in neither; the case is lifted after the
# constraints are read, because the port budgets are taken with it in place
unset_case_analysis [get_ports scan_en]

set se_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
if {[llength $se_pins] == 0} {
  error "no SE pin of a scan flop in the layout"
}

# latest and earliest arrival at every SE pin, with setup and hold slack
set figures [dict create]
foreach delay {max min} {
  set reached [dict create]
  set extreme_arrival [expr {$delay eq "max" ? -1e30 : 1e30}]
  set worst_slack 1e30
  set largest_margin -1e30
  foreach edge {-rise_to -fall_to} {
    foreach path_end [find_timing_paths -scenes shift_$corner -path_delay $delay $edge $se_pins \
                        -group_path_count [llength $se_pins] -endpoint_path_count 1] {
      if {[get_full_name [get_property $path_end startpoint]] ne "scan_en"} {
        continue
      }
      set pin [get_full_name [get_property $path_end endpoint]]
      dict set reached $pin 1
      set arrival [get_property $path_end arrival]
      set slack [get_property $path_end slack]
      set margin [sta::time_sta_ui [$path_end margin]]
      if {($delay eq "max" && $arrival > $extreme_arrival) || ($delay eq "min" && $arrival < $extreme_arrival)} {
        set extreme_arrival $arrival
        set extreme_pin $pin
      }
      if {$slack < $worst_slack} {
        set worst_slack $slack
        set worst_pin $pin
      }
      if {$margin > $largest_margin} {
        set largest_margin $margin
      }
    }
  }
  if {[dict size $reached] < [llength $se_pins]} {
    error "$delay paths from scan_en reach [dict size $reached] of [llength $se_pins] SE pins"
  }
  dict set figures $delay [list $extreme_arrival $extreme_pin $worst_slack $worst_pin $largest_margin]
}

set report [open $build_dir/reports/scan_enable_window_$corner.txt.new w]
puts $report [format "corner %s" $corner]
puts $report [format "se_pins %d" [llength $se_pins]]
puts $report [format "scan_clk_period_ps %.1f" [get_property [get_clocks scan_clk] period]]
lassign [dict get $figures max] arrival pin slack slack_pin margin
puts $report [format "latest_arrival_ps %.2f %s" $arrival $pin]
puts $report [format "setup_slack_ps %.2f %s" $slack $slack_pin]
puts $report [format "largest_se_setup_ps %.2f" $margin]
lassign [dict get $figures min] arrival pin slack slack_pin margin
puts $report [format "earliest_arrival_ps %.2f %s" $arrival $pin]
puts $report [format "hold_slack_ps %.2f %s" $slack $slack_pin]
puts $report [format "largest_se_hold_ps %.2f" $margin]
close $report
file rename -force $build_dir/reports/scan_enable_window_$corner.txt.new $build_dir/reports/scan_enable_window_$corner.txt
report_checks -scenes shift_$corner -path_delay min -to $se_pins -format full_clock_expanded -digits 2
