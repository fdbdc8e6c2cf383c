set build_dir $::env(FLOW_BUILD)
set work_dir $::env(IR_ESTIMATE_DIR)

# typical corner, where sign-off takes the workload's power
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $build_dir/final.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the drop takes the layer and via resistances of the database, which holds the kit's values
foreach layer [[ord::get_db_tech] getLayers] {
  set below [$layer getLowerLayer]
  set wired [expr {[$layer getType] eq "ROUTING" ||
    ([$layer getType] eq "CUT" && $below ne "NULL" && [$below getType] eq "ROUTING")}]
  if {$wired && [$layer getResistance] <= 0} {
    error "layer [$layer getName] has no resistance"
  }
}

# workload activity of the power run, in transitions a second, which -density takes per time unit of the library
set time_unit [sta::unit_scale time]
set activity [dict create]
set file [open $work_dir/activity.tsv r]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name density duty
  dict set activity $name [list [expr {$density * $time_unit}] $duty]
}
close $file

set annotated 0
set pins [get_pins -hierarchical *]
foreach pin $pins {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density $density -duty $duty
    incr annotated
  }
}
foreach port [all_inputs -no_clocks] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
set share [expr {100.0 * $annotated / [llength $pins]}]
puts [format "activity: %d of %d pins from the workload (%.1f%%)" $annotated [llength $pins] $share]
# far fewer means the power run was of another netlist
if {$share < 95.0} {
  error "the workload gives the activity of only [format %.1f $share]% of the pins"
}
report_power

# macro power of each setting, in mW
set macro_power [dict create]
set file [open $work_dir/macro_power.tsv r]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell liberty_mw grid_mw workload_mw
  dict set macro_power $name [dict create grid $grid_mw workload $workload_mw]
}
close $file

# the database escapes the brackets of flattened names, and the power run does not
set macro_names [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $macro_power $name]} {
      error "no power figure for macro $name"
    }
    dict set macro_names $name [$inst getName]
  }
}
dict for {name figures} $macro_power {
  if {![dict exists $macro_names $name]} {
    error "the power run names macro $name, which the layout lacks"
  }
}

# sources on the block pins of each supply net, on their highest layer, in squares of the pin's width
set supply_nets $::env(IR_ESTIMATE_NETS)
# supply of the typical libraries
set supply_volts 0.7
foreach net_name $supply_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no supply net $net_name"
  }
  set volts [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply_volts}]
  set_pdnsim_net_voltage -net $net_name -voltage $volts

  set boxes {}
  set top_level 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        lappend boxes [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set top_level [expr {max($top_level, $level)}]
      }
    }
  }
  set sources [open $work_dir/$net_name.vsrc w]
  set count 0
  foreach box $boxes {
    lassign $box level x0 y0 x1 y1
    if {$level != $top_level} {
      continue
    }
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set vertical [expr {$y1 - $y0 > $x1 - $x0}]
    set start [expr {($vertical ? $y0 : $x0) + $width / 2.0}]
    set stop [expr {($vertical ? $y1 : $x1) - $width / 2.0}]
    for {set along $start} {$along <= $stop} {set along [expr {$along + $width}]} {
      set x [expr {$vertical ? ($x0 + $x1) / 2.0 : $along}]
      set y [expr {$vertical ? $along : ($y0 + $y1) / 2.0}]
      puts $sources [format "%.4f, %.4f, %.4f, %.3f" [expr {$x / $dbu}] [expr {$y / $dbu}] \
        [expr {double($width) / $dbu}] $volts]
      incr count
    }
  }
  close $sources
  if {$count == 0} {
    error "net $net_name has no block pin to feed it"
  }
  puts "sources: $net_name, $count on routing level $top_level"
}

# the macros at sign-off's grid figure, then at their own workload figures
# set_pdnsim_inst_power replaces the power that the analysis computes for an instance with a fixed figure
foreach setting {grid workload} {
  dict for {name figures} $macro_power {
    set_pdnsim_inst_power -inst [dict get $macro_names $name] -power [expr {[dict get $figures $setting] * 1e-3}]
  }
  foreach net_name $supply_nets {
    puts "ir_estimate setting $setting net $net_name"
    analyze_power_grid -net $net_name -vsrc $work_dir/$net_name.vsrc
  }
}
