# spare stage: spare cells in clusters, after global placement and before the scan chains are stitched
# gates and ties keep dont_touch and fixed places; flops stay free of dont_touch, which the tree builder
# refuses, and join the chains and the clock trees like every register
source $::env(GRADE_SPARE_PLAN)

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

proc spare_net {name} {
  set net [$::spare_block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::spare_block $name]
  }
  return $net
}

proc spare_is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# roots of the two clocks, the mux outputs, where the tree builder starts
set spare_clock_nets [dict create \
  clk_core [[[$spare_block findInst u_core_clock_mux.u_mux] findITerm Y] getNet] \
  clk_l2 [[[$spare_block findInst u_l2_clock_mux.u_mux] findITerm Y] getNet]]

# clock of a register: its clock net traced back through clock gates and buffers to a mux output
proc spare_clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
    dict for {clock root} $::spare_clock_nets {
      if {[$root getName] eq [$net getName]} {
        return $clock
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "spare stage: no clock found for [$inst getName]"
}

# scan enable net of the registers
set spare_scan_enable NULL
foreach inst [$spare_block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set spare_scan_enable [[$inst findITerm SE] getNet]
    break
  }
}
if {$spare_scan_enable eq "NULL"} {
  error "spare stage: no scan register with a scan enable"
}

# rows by their y, for the cluster's first placement
set spare_rows_by_y {}
foreach row [$spare_block getRows] {
  lassign [$row getOrigin] row_x row_y
  lappend spare_rows_by_y [list $row_y [$row getOrient] [[$row getSite] getWidth] [[$row getSite] getHeight]]
}
set spare_rows_by_y [lsort -integer -index 0 -unique $spare_rows_by_y]

# registers of a unit, as {x y inst}
proc spare_unit_registers {prefixes} {
  set points {}
  foreach inst [$::spare_block getInsts] {
    if {![spare_is_register $inst]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend points [list {*}[$inst getLocation] $inst]
        break
      }
    }
  }
  if {[llength $points] == 0} {
    error "spare stage: no register begins with $prefixes"
  }
  return $points
}

# the point of a group nearest to the median of its places
proc spare_medoid {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set middle [expr {[llength $xs] / 2}]
  set median_x [lindex $xs $middle]
  set median_y [lindex $ys $middle]
  set best {}
  set best_distance {}
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $median_x) + abs($y - $median_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

proc spare_nearest {point centres} {
  lassign $point x y
  set best 0
  set best_distance {}
  set index 0
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# anchors of a unit's clusters: k-medians over its registers in Manhattan distance, started from the
# medoid and then each time the register farthest from every anchor so far; every anchor is a register
proc spare_anchors {points count} {
  set centres [list [spare_medoid $points]]
  while {[llength $centres] < $count} {
    set farthest {}
    set farthest_distance -1
    foreach point $points {
      set distance [lindex [spare_nearest $point $centres] 1]
      if {$distance > $farthest_distance} {
        set farthest $point
        set farthest_distance $distance
      }
    }
    lappend centres $farthest
  }
  for {set round 0} {$round < $::spare_rounds} {incr round} {
    set groups [dict create]
    foreach point $points {
      dict lappend groups [lindex [spare_nearest $point $centres] 0] $point
    }
    set moved {}
    set index 0
    foreach centre $centres {
      lappend moved [expr {[dict exists $groups $index] ? [spare_medoid [dict get $groups $index]] : $centre}]
      incr index
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return $centres
}

# cells of a cluster in placement order: a tie ahead of the gates whose inputs it takes
proc spare_cluster_cells {cluster clock} {
  set cells {}
  set tie_index 0
  set tie_load $::spare_tie_fanout
  foreach {master_name count} $::spare_mix {
    set master [$::spare_db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare stage: no master $master_name"
    }
    regexp {^([A-Za-z0-9]+)_ASAP7} $master_name -> kind
    set kind [string tolower $kind]
    for {set index 0} {$index < $count} {incr index} {
      set inputs {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK SE SI}} {
          lappend inputs [$mterm getName]
        }
      }
      if {$tie_load + [llength $inputs] > $::spare_tie_fanout} {
        set tie_name spare_${cluster}_tie_$tie_index
        lappend cells [list $tie_name $::spare_tie_master tie {} {}]
        set tie_net spare_${cluster}_tie_net_$tie_index
        incr tie_index
        set tie_load 0
      }
      incr tie_load [llength $inputs]
      set flop_clock [expr {[string match SDF* $master_name] ? $clock : {}}]
      lappend cells [list spare_${cluster}_${kind}_$index $master_name $tie_net $inputs $flop_clock]
    }
  }
  return $cells
}

file mkdir $build_dir/reports
set spare_report [open $build_dir/reports/spares.txt w]
puts $spare_report "cluster cell master x_um y_um anchor_x_um anchor_y_um"
set spare_cells {}
set spare_ties {}
set spare_tie_nets {}
set spare_flops {}
set spare_letters {a b c d e f g h i j k l m n o p q r s t u v w x y z}
set spare_anchor_list {}
foreach {unit prefixes count} $spare_clusters {
  set registers [spare_unit_registers $prefixes]
  foreach anchor [spare_anchors $registers $count] letter [lrange $spare_letters 0 [expr {$count - 1}]] {
    lappend spare_anchor_list [list $unit$letter $anchor [spare_clock_of [lindex $anchor 2]] [llength $registers]]
  }
}

foreach entry $spare_anchor_list {
  lassign $entry cluster anchor clock registers
  lassign $anchor anchor_x anchor_y anchor_inst

  # a cluster inside a region joins its group, which would keep it out otherwise
  set group [$anchor_inst getGroup]
  set cells [spare_cluster_cells $cluster $clock]

  # first places: the rows around the anchor, the cluster's width shared evenly over them
  set total_width 0
  foreach cell $cells {
    incr total_width [[$spare_db findMaster [lindex $cell 1]] getWidth]
  }
  set row_index 0
  foreach row $spare_rows_by_y {
    if {[lindex $row 0] <= $anchor_y} {
      set anchor_row $row_index
    }
    incr row_index
  }
  set first_row [expr {max(0, min([llength $spare_rows_by_y] - $spare_rows, $anchor_row - $spare_rows / 2))}]
  set row_width [expr {$total_width / $spare_rows + 1}]
  set left [expr {$anchor_x - $row_width / 2}]
  set row_offset 0
  set x $left

  foreach cell $cells {
    lassign $cell name master_name tie_net inputs cell_clock
    set master [$spare_db findMaster $master_name]
    set inst [odb::dbInst_create $spare_block $master $name]
    if {$inst eq "NULL"} {
      error "spare stage: could not create $name"
    }
    if {$x - $left >= $row_width} {
      incr row_offset
      set x $left
    }
    lassign [lindex $spare_rows_by_y [expr {$first_row + $row_offset}]] row_y row_orient site_width
    set x [expr {($x / $site_width) * $site_width}]
    $inst setOrient $row_orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    lappend spare_cells $inst
    if {$group ne "NULL"} {
      $group addInst $inst
    }

    if {$master_name eq $spare_tie_master} {
      lappend spare_ties $inst
      set net [spare_net spare_${cluster}_tie_net_[regsub {^.*_} $name {}]]
      [$inst findITerm L] connect $net
      lappend spare_tie_nets $net
      continue
    }
    foreach pin $inputs {
      [$inst findITerm $pin] connect [spare_net $tie_net]
    }
    if {$cell_clock ne {}} {
      lappend spare_flops $inst
      [$inst findITerm CLK] connect [dict get $spare_clock_nets $cell_clock]
      [$inst findITerm SE] connect $spare_scan_enable
      # an output net of its own, which the stitch takes on to the next register of the chain
      [$inst findITerm QN] connect [spare_net ${name}_qn]
    }
  }
  puts "spare stage: cluster $cluster on $clock, [llength $cells] cells, anchor ([expr {double($anchor_x) / $spare_dbu}], [expr {double($anchor_y) / $spare_dbu}]) um, in a unit of $registers registers"
  dict set spare_anchors $cluster [list $anchor_x $anchor_y]
}
global_connect

# legal places for all, then the spares stay
detailed_placement
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
  if {$inst ni $spare_flops} {
    $inst setDoNotTouch 1
  }
}
foreach net $spare_tie_nets {
  $net setDoNotTouch 1
}

set spare_moved 0
foreach inst $spare_cells {
  regexp {^spare_([a-z0-9]+)_} [$inst getName] -> cluster
  lassign [$inst getLocation] x y
  lassign [dict get $spare_anchors $cluster] anchor_x anchor_y
  set spare_moved [expr {max($spare_moved, abs($x - $anchor_x) + abs($y - $anchor_y))}]
  puts $spare_report [format "%s %s %s %.3f %.3f %.3f %.3f" $cluster [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $spare_dbu}] [expr {double($y) / $spare_dbu}] \
    [expr {double($anchor_x) / $spare_dbu}] [expr {double($anchor_y) / $spare_dbu}]]
}
close $spare_report
puts [format "spare stage: %d cells (%d flops, %d ties), farthest %.1f um from its anchor" [llength $spare_cells] \
  [llength $spare_flops] [llength $spare_ties] [expr {double($spare_moved) / $spare_dbu}]]
