# allocation state of the descriptor pool in the north-west corner
# left to placement, the free map spread along the channels between the macros in some runs (a search
# path 122 ps over the period); the region holds its registers together, with the logic between them
set allocation_patterns {
  u_descriptor_pool.free_map* u_descriptor_pool.candidate_* u_descriptor_pool.map_changed*
  u_descriptor_pool.bank_pointer* u_descriptor_pool.allocate_pointer* u_descriptor_pool.free_count_q*
  u_descriptor_pool.pool_low_q* u_descriptor_pool.pool_empty_q* u_descriptor_pool.free_valid_q*
  u_descriptor_pool.free_index_q*
}
set allocation_box [list $core_left 140.0 56.0 $core_top]

proc is_register {inst} {
  regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]
}

# logic enclosed by the group joins it, round by round: a cell whose inputs all come from the group, or
# whose outputs all go into it. a region keeps other cells out, so logic left outside would pull every
# net of the map across its edge. nets of many pins (reset, scan enable) are left out of the test
set coupling_fanout 16

proc add_enclosed_logic {group members} {
  set in_group [dict create]
  foreach inst $members {
    dict set in_group [$inst getName] 1
  }
  set frontier $members
  set added 0
  while {[llength $frontier] > 0} {
    set candidates [dict create]
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $::coupling_fanout} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {![dict exists $in_group [$cell getName]] && ![[$cell getMaster] isBlock] && ![is_register $cell]} {
            dict set candidates [$cell getName] $cell
          }
        }
      }
    }
    set frontier {}
    dict for {name cell} $candidates {
      set inputs 0
      set inputs_inside 0
      set loads 0
      set loads_inside 0
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $::coupling_fanout} {
          continue
        }
        if {[$iterm isInputSignal]} {
          incr inputs
          set driver [$net getFirstOutput]
          if {$driver ne "NULL" && [dict exists $in_group [[$driver getInst] getName]]} {
            incr inputs_inside
          }
        } elseif {[$iterm isOutputSignal]} {
          foreach other [$net getITerms] {
            if {[$other getInst] eq $cell} {
              continue
            }
            incr loads
            if {[dict exists $in_group [[$other getInst] getName]]} {
              incr loads_inside
            }
          }
          incr loads [llength [$net getBTerms]]
        }
      }
      if {($inputs > 0 && $inputs_inside == $inputs) || ($loads > 0 && $loads_inside == $loads)} {
        lappend frontier $cell
      }
    }
    foreach cell $frontier {
      dict set in_group [$cell getName] 1
      $group addInst $cell
      incr added
    }
  }
  return $added
}

set region [odb::dbRegion_create $block allocation_region]
$region setRegionType INCLUSIVE
lassign $allocation_box x1 y1 x2 y2
odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
  [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
set group [odb::dbGroup_create $region allocation_group]
set members {}
foreach inst [$block getInsts] {
  foreach pattern $allocation_patterns {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      lappend members $inst
      break
    }
  }
}
set logic [add_enclosed_logic $group $members]
puts [format "allocation region %.1f %.1f %.1f %.1f: %d registers, %d logic cells" {*}$allocation_box \
  [llength $members] $logic]

# pins of release 1.1, which are those of release 1.0, shape for shape
# the placer of the pins orders them by the netlist it is given, so the grade's own netlist moved 828 of
# them; the shapes are read from a table written from release 1.0's final DEF
set pin_table [open [file join [file dirname [info script]] release_pins.txt]]
set kept 0
while {[gets $pin_table line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line name layer_name x1 y1 x2 y2 status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "release pin $name is no port of the grade"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus $status
  incr kept
}
close $pin_table
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$kept != $signal_ports} {
  error "the release pin table holds $kept pins, the grade has $signal_ports signal ports"
}
puts "release pins kept: $kept"
