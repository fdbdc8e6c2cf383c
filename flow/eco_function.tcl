source flow/settings.tcl
read_db $::env(ECO_START)
source $build_dir/tech/set_rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
file mkdir $build_dir/reports

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PLAN)

# fillers are taken out, and those that no new cell covers are put back where they were
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
set held {}
set start_places {}
foreach inst [$block getInsts] {
  lappend held $inst
  dict set start_places [$inst getId] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts "eco: [llength $held] cells kept, [llength $fillers] fillers taken out"

# new nets and cells at their planned places
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}
foreach cell $eco_cells {
  lassign $cell name master_name x y
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc moved_release_cells {stage} {
  set moved {}
  foreach inst $::held {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {$now ne [dict get $::start_places [$inst getId]]} {
      lappend moved [$inst getName]
    }
  }
  puts "eco: after $stage, [llength $moved] release cells changed master or place [lrange $moved 0 9]"
  return $moved
}

proc eco_pin {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name/$pin"
  }
  return $iterm
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# the netlist change
set rerouted {}
foreach item $eco_disconnects {
  lassign $item name pin
  set iterm [eco_pin $name $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend rerouted [$net getName]
  }
  $iterm disconnect
}
foreach item $eco_connections {
  lassign $item name pin net_name
  [eco_pin $name $pin] connect [eco_net $net_name]
}

# clock and scan enable of each new flop from the nearest ungated register
foreach item $eco_clocks {
  lassign $item name clock enable reference
  [eco_pin $name CLK] connect [eco_net $clock]
  [eco_pin $name SE] connect [eco_net $enable]
  lappend rerouted $clock $enable
}

# each engine's new flops form one stretch of a chain, ahead of a register near them
foreach item $eco_scan {
  lassign $item chain after order
  set input [eco_pin $after SI]
  set previous [$input getNet]
  lappend rerouted [$previous getName]
  $input disconnect
  foreach name $order {
    [eco_pin $name SI] connect $previous
    set previous [[eco_pin $name QN] getNet]
  }
  $input connect $previous
  puts "eco: chain $chain takes [llength $order] flops ahead of $after"
}
global_connect

# legalise the new cells alone, with room around each, since the new logic gathers where its loads meet
set new_cells {}
foreach cell $eco_cells {
  lappend new_cells [lindex $cell 0]
}
set_placement_padding -instances [get_cells $new_cells] -left 2 -right 2

set locked {}
foreach inst $held {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
moved_release_cells "first legalisation"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -instances [get_cells $new_cells] -left 0 -right 0
check_placement -verbose

# the new logic crosses between engines, so its nets are buffered and its cells sized on the
# placement, every cell and net of the release held as it is
read_modes
set kept_cells {}
foreach inst $held {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP}} {
    lappend kept_cells [$inst getName]
  }
}
# release nets that now reach new cells may be buffered too, so that the new loads can be split off
set free_nets [lsort -unique [concat $eco_nets $eco_touched]]
set kept_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [lsearch -sorted $free_nets [$net getName]] < 0} {
    lappend kept_nets [$net getName]
  }
}
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]
estimate_parasitics -placement
set_dont_use $dont_use_cells
repair_design -max_wire_length $max_wire_length
moved_release_cells "repair_design"
repair_timing -setup -setup_margin 30 -skip_pin_swap
# the repair may shift a release cell by a site while it sizes its neighbours: put every one back
foreach name [moved_release_cells "repair_timing"] {
  set inst [$block findInst $name]
  lassign [dict get $start_places [$inst getId]] master_name x y
  if {[[$inst getMaster] getName] ne $master_name} {
    $inst swapMaster [$db findMaster $master_name]
  }
  $inst setLocation $x $y
}
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay max -fields {slew cap fanout} -digits 1
unset_dont_touch [get_cells $kept_cells]
unset_dont_touch [get_nets $kept_nets]
set added_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getId]]} {
    lappend added_cells [$inst getName]
  }
}
set_placement_padding -instances [get_cells $added_cells] -left 2 -right 2
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
moved_release_cells "second legalisation"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -instances [get_cells $added_cells] -left 0 -right 0
check_placement -verbose

# route the new and changed nets
set rerouted [lsort -unique [concat $rerouted $eco_touched]]
global_route -start_incremental
set destroyed 0
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental
puts "eco: [llength $eco_cells] cells added, $destroyed routed nets taken up again"
detailed_route -output_drc $build_dir/reports/5_1_eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# routed repair of the new logic by the tool setup's hook, every release cell and net held as it is
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]
source $::env(ECO_FUNCTION_REPAIR_HOOK)
unset_dont_touch [get_cells $kept_cells]
unset_dont_touch [get_nets $kept_nets]
# the placer's repair can still shift or resize a release cell: put each back and route its nets again
set restored_cells [moved_release_cells "routed repair"]
if {[llength $restored_cells] > 0} {
  set renets {}
  foreach name $restored_cells {
    set inst [$block findInst $name]
    lassign [dict get $start_places [$inst getId]] master_name x y
    if {[[$inst getMaster] getName] ne $master_name} {
      $inst swapMaster [$db findMaster $master_name]
    }
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        lappend renets $net
      }
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -start_incremental
  foreach net [lsort -unique $renets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/5_1_eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  if {[llength [moved_release_cells "put back"]] > 0} {
    error "eco: release cells changed after they were put back"
  }
}
report_worst_slack -max
report_worst_slack -min

# fillers back outside the new cells, and new fillers in the gaps that are left
set kept_ids {}
foreach inst $held {
  dict set kept_ids [$inst getId] 1
}
set covered {}
set added 0
set changed {}
foreach inst [$block getInsts] {
  if {[dict exists $kept_ids [$inst getId]]} {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {$now eq [dict get $start_places [$inst getId]]} {
      continue
    }
    lappend changed "[$inst getName] [dict get $start_places [$inst getId]] -> $now"
  } else {
    incr added
  }
  set box [$inst getBBox]
  dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
puts "eco: [llength $changed] release cells changed master or place"
foreach line [lrange $changed 0 19] {
  puts "  $line"
}
set restored 0
set dropped_fillers {}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $covered $y]} {
    foreach span [dict get $covered $y] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  } else {
    lappend dropped_fillers $name
  }
}
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set new_fillers 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    incr new_fillers
  }
}
global_connect
check_placement -verbose
puts "eco: $added cells added, $restored fillers put back, [llength $dropped_fillers] under new cells, $new_fillers new fillers"

set summary [open $build_dir/reports/eco_function.txt w]
puts $summary "logic_cells_added $added"
puts $summary "fillers_removed [llength $dropped_fillers]"
puts $summary "fillers_added $new_fillers"
puts $summary "nets_new [llength $eco_nets]"
puts $summary "nets_rerouted $destroyed"
close $summary

write_db $build_dir/5_1_eco.odb
