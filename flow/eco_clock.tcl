source flow/settings.tcl
read_db $build_dir/5_route.odb
source $build_dir/tech/set_rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
file mkdir $build_dir/reports

# extracted arrivals, functional mode, no derates, as the final clock figures read them
read_modes $build_dir/5_route.spef func
grade_settings
unset_timing_derate
report_parasitic_annotation
report_clock_arrivals

set block [ord::get_db_block]
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# clock pins grouped by the buffer that drives them
proc clock_groups {clock} {
  set groups {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq {}} {
      continue
    }
    dict lappend groups [get_full_name [$driver instance]] $pin
  }
  return $groups
}

proc group_range {pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# how far a group lies outside the window around the mean
proc window_excess {range low high} {
  lassign $range earliest latest
  expr {max(0.0, $latest - $high) + max(0.0, $low - $earliest)}
}

# leaf sizing
# routing moves some leaf groups, mostly the small gated ones behind a root buffer of their own,
# to the ends of the spread; each leaf buffer outside the window is tried in the three clock
# buffer sizes on the extracted wires, and the size that brings its group nearest the window stays
set window 12.0
set resized {}
foreach clock_name {clk_core clk_l2} {
  set groups [clock_groups $clock_name]
  set all_pins [concat {*}[dict values $groups]]
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $all_pins { get_property $pin arrival_max_rise }]] / [llength $all_pins]}]
  set low [expr {$mean - $window}]
  set high [expr {$mean + $window}]
  dict for {driver pins} $groups {
    set cell [get_cells $driver]
    set original [get_property $cell ref_name]
    if {$original ni $clock_buffers} {
      continue
    }
    set range [group_range $pins]
    set best_excess [window_excess $range $low $high]
    if {$best_excess == 0.0} {
      continue
    }
    set best $original
    set before $range
    foreach master $clock_buffers {
      if {$master eq $original} {
        continue
      }
      replace_cell $cell $master
      set excess [window_excess [group_range $pins] $low $high]
      if {$excess < $best_excess - 0.5} {
        set best $master
        set best_excess $excess
      }
    }
    replace_cell $cell $best
    if {$best ne $original} {
      lappend resized $driver
      puts [format "clock leaf %s: %s to %s, %d pins, arrivals %.1f-%.1f ps become %.1f-%.1f ps (window %.1f-%.1f)" \
        $driver $original $best [llength $pins] {*}$before {*}[group_range $pins] $low $high]
    }
  }
}
puts "clock leaf buffers resized: [llength $resized]"
report_clock_arrivals

# subtree sizing
# where a whole branch lies outside the window, as a far corner may, the buffer at its top is tried in
# the three sizes, top down, so that one change moves the branch as a whole
proc subtree_names {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      set cell [$load getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$load getMTerm] getName] eq "CLK"} {
        lappend names "[$cell getName]/CLK"
      } elseif {[regexp {^(BUF|ICG)} $master]} {
        lappend names {*}[subtree_names $cell]
      }
    }
  }
  return $names
}

if {$clock_subtree_sizing} {
  set root [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]
  set arrival [dict create]
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    dict set arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]
  set low [expr {$mean - $window}]
  set high [expr {$mean + $window}]
  set queue [lmap iterm [$root getITerms] { $iterm getInst }]
  set subtree_resized {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} {
      continue
    }
    set names [lmap name [subtree_names $inst] { expr {[dict exists $arrival $name] ? $name : [continue]} }]
    if {[llength $names] > 0 && $master in $clock_buffers} {
      set times [lmap name $names { dict get $arrival $name }]
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      if {$earliest > $high || $latest < $low} {
        set pins [get_pins $names]
        set range [group_range $pins]
        set best_excess [window_excess $range $low $high]
        set cell [get_cells [$inst getName]]
        set best $master
        foreach other $clock_buffers {
          if {$other eq $master} {
            continue
          }
          replace_cell $cell $other
          set excess [window_excess [group_range $pins] $low $high]
          if {$excess < $best_excess - 0.5} {
            set best $other
            set best_excess $excess
          }
        }
        replace_cell $cell $best
        if {$best ne $master} {
          lappend subtree_resized [$inst getName]
          lappend resized [$inst getName]
          puts [format "clock branch %s: %s to %s, %d pins, arrivals %.1f-%.1f ps become %.1f-%.1f ps" \
            [$inst getName] $master $best [llength $pins] {*}$range {*}[group_range $pins]]
          continue
        }
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load getIoType] eq "INPUT"} {
            lappend queue [$load getInst]
          }
        }
      }
    }
  }
  puts "clock branch buffers resized: [llength $subtree_resized]"
  report_clock_arrivals
}

# legalise the resized buffers alone, every other cell held in place
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $resized} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# route the nets of the resized buffers again
global_route -start_incremental
foreach name $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/5_1_clock_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

write_db $build_dir/5_1_clock.odb
