source flow/settings.tcl
read_db $build_dir/3_place.odb
read_sdc $::env(SDC_FILE)
grade_settings
source $build_dir/tech/set_rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

set block [ord::get_db_block]

proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  return [expr {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[is_register_clock $iterm]} {
      return 1
    }
  }
  return 0
}

# macro clock pins off the tree
# the builder puts macros on a tree of their own, which can clock them well ahead of
# the registers, so they are hung on the register tree once it stands
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || ![drives_registers $net]} {
      continue
    }
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# clock wires are estimated on m5, where the trunks will run
set_wire_rc -clock -layer M5

# trees from the clock mux outputs
# rooted at the ports, the builder stopped at the muxes and left the registers 94 ps apart, and
# rooted at each register clock net, it left the gated branches unbalanced (190 ps), so for the
# build alone the clocks stand at the mux outputs, and the design's clocks come back after it
set core_period [get_property [get_clocks clk_core] period]
set l2_period [get_property [get_clocks clk_l2] period]
delete_clock -all
create_clock -name clk_core -period $core_period [get_pins u_core_clock_mux.u_mux/Y]
create_clock -name clk_l2 -period $l2_period [get_pins u_l2_clock_mux.u_mux/Y]

# slvt buffers took 100 ps off the insertion delay
# no non-default rule: the layout is read at sign-off with the kit's nine layers, and a rule
# written for the seven routing layers of this flow stops that reader
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -max_skew $clock_skew -no_gate_clones -apply_ndr none {*}$clock_tree_options
delete_clock -all

# macro clock pins on buffers of their own, one level above the register leaves
# a leaf net would take the macro's 25 ff and its wire, which made the macro and
# that leaf's registers late; a twin of a leaf buffer keeps the macro on the leaf level
proc leaf_nets {root_name} {
  set block [ord::get_db_block]
  set queue [list [$block findNet $root_name]]
  set seen [dict create $root_name 1]
  set leaves {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[drives_registers $net]} {
      lappend leaves $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [is_register_clock $iterm] || [[$inst getMaster] isBlock]} {
        continue
      }
      # a clock gate's branch is not free running, so the walk stops there
      if {[string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output getIoType] eq "OUTPUT" && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return $leaves
}

proc signal_pin {inst io_type} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $io_type && [$iterm getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return {}
}

set dbu [$block getDbUnitsPerMicron]
set macro_buffers 0
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] -> pin_x pin_y
  set best {}
  set best_distance 0
  foreach leaf [leaf_nets $root_name] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq "NULL"} {
      continue
    }
    set leaf_buffer [$driver getInst]
    if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      continue
    }
    set input [signal_pin $leaf_buffer INPUT]
    if {$input eq {} || [$input getNet] eq "NULL"} {
      continue
    }
    lassign [$leaf_buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no leaf buffer of $root_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set name clock_macro_buffer_$macro_buffers
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block clock_macro_net_$macro_buffers]
  $net setSigType CLOCK
  [signal_pin $buffer INPUT] connect [[signal_pin $best INPUT] getNet]
  [signal_pin $buffer OUTPUT] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr macro_buffers
  puts [format "macro clock %s/%s behind %s, a twin of %s %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $name [$best getName] [expr {double($best_distance) / $dbu}]]
}

# spare flops on register leaves
# the builder can give a spare flop a leaf of its own, whose timing no register shares, so such a flop
# is moved to the nearest leaf of its clock that clocks registers, and a leaf buffer left without
# loads is removed
proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {[is_register_clock $iterm] && ![string match spare_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

set spare_moves 0
foreach root [list [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet] \
                   [[[$block findInst u_l2_clock_mux.u_mux] findITerm Y] getNet]] {
  set leaves [leaf_nets [$root getName]]
  set shared {}
  foreach leaf $leaves {
    if {[clocks_registers $leaf]} {
      lappend shared $leaf
    }
  }
  foreach leaf $leaves {
    if {[clocks_registers $leaf]} {
      continue
    }
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {![is_register_clock $iterm] || ![string match spare_* [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] flop_x flop_y
      set best {}
      set best_distance 0
      foreach candidate $shared {
        set driver [$candidate getFirstOutput]
        if {$driver eq "NULL" || [$driver getInst] eq "NULL"} {
          continue
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$best eq {} || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      if {$best eq {}} {
        error "no register leaf of [$root getName] for [$inst getName]"
      }
      $iterm disconnect
      $iterm connect $best
      incr spare_moves
      puts [format "spare flop %s from %s to %s, %.1f um away" [$inst getName] [$leaf getName] [$best getName] \
        [expr {double($best_distance) / $dbu}]]
    }
    set loads 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    set driver [$leaf getFirstOutput]
    if {$loads == 0 && $driver ne "NULL" && [$driver getInst] ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
      puts "leaf buffer [[$driver getInst] getName] removed"
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $leaf
    }
  }
}
puts "spare flops moved to register leaves: $spare_moves"

# leaf buffers of a region's registers into the region
# a buffer joins no group, so the placer kept such leaves outside the region, at its edge, and their
# wires crossed the region to the far registers (65.7 ps of slew there at the typical corner, over 60)
if {$clock_leaves_in_regions} {
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set output [signal_pin $inst OUTPUT]
    if {$output eq {} || [$output getNet] eq "NULL"} {
      continue
    }
    set group {}
    set sinks 0
    set sum_x 0
    set sum_y 0
    foreach iterm [[$output getNet] getITerms] {
      if {![is_register_clock $iterm]} {
        continue
      }
      set sink_group [[$iterm getInst] getGroup]
      if {$sink_group eq "NULL" || ($group ne {} && $sink_group ne $group)} {
        set group {}
        break
      }
      set group $sink_group
      lassign [$iterm getAvgXY] -> x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
    if {$group eq {} || $sinks == 0} {
      continue
    }
    $group addInst $inst
    set master [$inst getMaster]
    $inst setLocation [expr {$sum_x / $sinks - [$master getWidth] / 2}] [expr {$sum_y / $sinks - [$master getHeight] / 2}]
    incr joined
  }
  puts "leaf buffers placed among their registers in a region: $joined"
}

# far sinks of a leaf on a twin of its buffer
# a leaf that reached seven clock gates 44 to 57 um from its buffer gave them 59.5 ps of slew at the
# typical corner, against a limit of 60, so a leaf with enough sinks that far hands them to a twin of
# its buffer, placed among them and driven from the same net
set twins 0
if {$clock_twin_distance > 0} {
  set limit [expr {round($clock_twin_distance * $dbu)}]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set input [signal_pin $inst INPUT]
    set output [signal_pin $inst OUTPUT]
    if {$input eq {} || $output eq {} || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] -> driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [[$output getNet] getITerms] {
      set sink [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [string match BUF* [[$sink getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] -> x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far $iterm
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {[llength $far] < $clock_twin_sinks} {
      continue
    }
    set master [$inst getMaster]
    set twin [odb::dbInst_create $block $master clock_twin_buffer_$twins]
    set net [odb::dbNet_create $block clock_twin_net_$twins]
    $net setSigType CLOCK
    [signal_pin $twin INPUT] connect [$input getNet]
    [signal_pin $twin OUTPUT] connect $net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $net
    }
    set count [llength $far]
    $twin setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
    $twin setPlacementStatus PLACED
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $twin
    }
    puts [format "leaf %s: %d sinks over %.0f um away on twin clock_twin_buffer_%d" [[$output getNet] getName] \
      $count $clock_twin_distance $twins]
    incr twins
  }
}
puts "twin leaf buffers: $twins"
detailed_placement

# delay at the clk_l2 root
# in shift scan_clk drives both trees, so the lighter clk_l2 tree is held back at its root by buffers
# until its mean arrival is within the small step of clk_core's
if {$clock_root_balance} {
  create_clock -name clk_core -period $core_period [get_ports clk_core]
  create_clock -name clk_l2 -period $l2_period [get_ports clk_l2]
  set_propagated_clock [all_clocks]
  set root_pin [[$block findInst u_l2_clock_mux.u_mux] findITerm Y]
  for {set step 0} {$step < 8} {incr step} {
    estimate_parasitics -placement
    set figures [clock_arrival_figures]
    set gap [expr {[lindex [dict get $figures clk_core] 1] - [lindex [dict get $figures clk_l2] 1]}]
    puts [format "clock root balance: clk_l2 %.1f ps ahead of clk_core after %d buffers" $gap $step]
    if {$gap < $clock_balance_small} {
      break
    }
    set master [lindex $clock_balance_masters [expr {$gap > $clock_balance_large ? 0 : 1}]]
    insert_buffer -buffer_cell $master -net [[$root_pin getNet] getName] -buffer_name clock_l2_delay \
      -net_name clock_l2_delay_net
    foreach iterm [[$root_pin getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT"} {
        [[signal_pin $inst OUTPUT] getNet] setSigType CLOCK
      }
    }
  }
  delete_clock -all
  detailed_placement
}

# port budgets follow the tree
read_modes
grade_settings
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_clock_arrivals

repair_design -max_wire_length $max_wire_length
detailed_placement

estimate_parasitics -placement
repair_timing -setup

estimate_parasitics -placement
add_macro_hold_margin $macro_hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_latency
report_clock_arrivals
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded

# double spacing on the trunks
# the nets above the leaves carry the clock across the core, so they get twice the spacing against
# coupling; leaf nets keep the default rule, since they are many and end among the registers
proc trunk_nets {root_name} {
  set block [ord::get_db_block]
  set queue [list [$block findNet $root_name]]
  set trunks {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    set buffers {}
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_register_clock $iterm] || [[$inst getMaster] isBlock] || [string match ICG* $master]} {
        set leaf 1
      } else {
        lappend buffers $inst
      }
    }
    if {$leaf} {
      continue
    }
    lappend trunks $net
    foreach inst $buffers {
      set output [signal_pin $inst OUTPUT]
      if {$output ne {} && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $trunks
}

create_ndr -name clock_trunk -spacing {M1:M3 *1 M4:M7 *2}
set rule [$block findNonDefaultRule clock_trunk]
foreach root [list [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet] \
                   [[[$block findInst u_l2_clock_mux.u_mux] findITerm Y] getNet]] {
  set trunks [trunk_nets [$root getName]]
  foreach net $trunks {
    $net setNonDefaultRule $rule
  }
  puts "trunk nets of [$root getName] with the double-spacing rule: [llength $trunks]"
}

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
