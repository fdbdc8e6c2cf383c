source flow/views_corner.tcl
set mode $::env(VIEW_MODE)

read_verilog $views_dir/$top.v
link_design $top
read_spef $spef_file
report_parasitic_annotation

puts "sdc read begins"
read_sdc $::env(VIEW_SDC)
puts "sdc read ends"

set setup_report $::env(VIEW_REPORT)
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report

# this timer also lists ends that only set_max_delay bounds, so each listed end is judged again by its slack
set unconstrained 0
set handle [open $setup_report]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set port [get_ports -quiet $name]
  set object [expr {$port ne "" ? $port : [get_pins -quiet $name]}]
  if {$object ne "" && [get_property $object slack_max] ne "INF"} {
    puts "end $name: bounded by a path delay"
    continue
  }
  puts "end $name: unconstrained"
  incr unconstrained
}
close $handle
puts "sdc check $mode: $unconstrained unconstrained ends"
