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

# spread pass
# the window of the sizing above leaves groups at both ends, among them macro clock pins behind twins;
# here the group that holds the earliest or the latest pin is tried in each listed master, then the
# buffers above it, and a change stays where the whole spread narrows, or where it stays as wide
# and the group leaves the end, so that the next group at that end comes next
proc spread_ends {pins} {
  set low {}
  set high {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$low eq {} || $arrival < [lindex $low 0]} {
      set low [list $arrival $pin]
    }
    if {$high eq {} || $arrival > [lindex $high 0]} {
      set high [list $arrival $pin]
    }
  }
  list {*}$low {*}$high
}

proc group_slew {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]
}

# how far a group stands from the end it holds: higher is better
proc end_distance {pins end} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  if {$end eq "low"} {
    return [tcl::mathfunc::min {*}$arrivals]
  }
  expr {-[tcl::mathfunc::max {*}$arrivals]}
}

# tries a buffer in each master no wider than its own, which then keeps its place; returns the
# master kept and the spread it leaves
proc spread_try {cell pins end masters all_pins slew_bound} {
  set original [get_property $cell ref_name]
  set width [[[ord::get_db] findMaster $original] getWidth]
  lassign [spread_ends $all_pins] low - high -
  set best $original
  set best_spread [expr {$high - $low}]
  set best_distance [end_distance $pins $end]
  foreach master $masters {
    if {$master eq $original || [[[ord::get_db] findMaster $master] getWidth] > $width} {
      continue
    }
    replace_cell $cell $master
    lassign [spread_ends $all_pins] try_low - try_high -
    set spread [expr {$try_high - $try_low}]
    set distance [end_distance $pins $end]
    if {[group_slew $pins] > $slew_bound} {
      continue
    }
    if {$spread < $best_spread - 0.2 || ($spread < $best_spread + 0.05 && $distance > $best_distance + 0.5)} {
      set best $master
      set best_spread $spread
      set best_distance $distance
    }
  }
  replace_cell $cell $best
  list $best $best_spread
}

if {$clock_spread_steps > 0} {
  set groups [clock_groups clk_core]
  set all_pins [concat {*}[dict values $groups]]
  set owner [dict create]
  dict for {driver pins} $groups {
    foreach pin $pins {
      dict set owner [get_full_name $pin] $driver
    }
  }
  set stuck {}
  set spread_resized {}
  lassign [spread_ends $all_pins] low low_pin high high_pin
  puts [format "spread pass: clk_core %.1f-%.1f ps, spread %.1f ps" $low $high [expr {$high - $low}]]
  for {set step 0} {$step < $clock_spread_steps} {incr step} {
    set moved 0
    foreach end {low high} end_pin [list $low_pin $high_pin] {
      set driver [dict get $owner [get_full_name $end_pin]]
      set pins [dict get $groups $driver]
      set masters $clock_spread_masters
      if {[llength $pins] <= 2} {
        set masters [concat $clock_spread_small_masters $masters]
      }
      # the group's own buffer, then the buffer that feeds it
      set candidates [list $driver $masters]
      set inst $driver
      for {set level 0} {$level < $clock_spread_levels} {incr level} {
        set ref [get_property [get_cells $inst] ref_name]
        if {[string match BUF* $ref]} {
          set input [get_pins $inst/A]
        } elseif {[string match ICG* $ref]} {
          set input [get_pins $inst/CLK]
        } else {
          break
        }
        set source [lindex [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0]
        if {$source eq {}} {
          break
        }
        set inst [get_full_name [$source instance]]
        lappend candidates $inst $clock_spread_masters
      }
      foreach {candidate candidate_masters} $candidates {
        if {$candidate in $stuck} {
          continue
        }
        set cell [get_cells $candidate]
        set original [get_property $cell ref_name]
        if {$original ni $candidate_masters} {
          lappend stuck $candidate
          puts [format "spread step %d: %s %s, not a listed master" $step $candidate $original]
          continue
        }
        set slew_bound [expr {max($clock_spread_slew, [group_slew $pins])}]
        set before [expr {$high - $low}]
        lassign [spread_try $cell $pins $end $candidate_masters $all_pins $slew_bound] best best_spread
        if {$best eq $original} {
          lappend stuck $candidate
          puts [format "spread step %d: %s %s, kept: no listed master moves the %s end" $step $candidate $original $end]
          continue
        }
        if {$candidate ni $resized} {
          lappend resized $candidate
        }
        lappend spread_resized $candidate
        puts [format "spread step %d: %s %s to %s for a group of %d pins at the %s end, spread %.1f ps becomes %.1f ps" \
          $step $candidate $original $best [llength $pins] $end $before $best_spread]
        set moved 1
        break
      }
      if {$moved} {
        break
      }
    }
    if {!$moved} {
      break
    }
    lassign [spread_ends $all_pins] low low_pin high high_pin
  }
  puts [format "spread pass: %d changes, clk_core %.1f-%.1f ps, spread %.1f ps" [llength $spread_resized] \
    $low $high [expr {$high - $low}]]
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
