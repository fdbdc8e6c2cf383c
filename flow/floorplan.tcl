source flow/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops first, since the outline counts the scan-inserted netlist
source flow/scan_swap.tcl

# outline
set stdcell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set stdcell_area [expr {$stdcell_area + $area}]
  }
}

set core_margin 1.08

# outline fixed at RTL freeze, from 66% of that netlist's cells and macros after the scan swap
# (14,160 um2 of cells, 25,954 um2 of macros) at a width of 1.25 times the height
set core_width 275.724
set core_height 220.590
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilisation %.2f%%" \
  $stdcell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($stdcell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $build_dir/tech/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# macros by master and hierarchy
proc find_macros {master_name hierarchy} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "*$hierarchy*" [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# macro pins on the m4 and m5 tracks, moved away from the edge that a group is flush with
proc place_on_tracks {name orientation x y x_direction y_direction} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set track_offset [expr {round(0.012 * $dbu)}]
  set track_pitch [expr {round(0.048 * $dbu)}]
  place_macro -macro_name $name -orientation $orientation -location [list $x $y] -exact
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      break
    }
  }
  set shift {}
  foreach centre [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] \
      direction [list $x_direction $y_direction] {
    set remainder [expr {($centre - $track_offset) % $track_pitch}]
    if {$remainder == 0} {
      lappend shift 0
    } elseif {$direction > 0} {
      lappend shift [expr {$track_pitch - $remainder}]
    } else {
      lappend shift [expr {-$remainder}]
    }
  }
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] origin_x origin_y
  $inst setLocation [expr {$origin_x + [lindex $shift 0]}] [expr {$origin_y + [lindex $shift 1]}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set channel 16.0

# macros never abut: a supply rail ends 48 nm inside a macro's edge, too near the next one's obstruction
set macro_gap 1.0

# descriptor banks: a 2 x 2 grid of face-to-face pairs standing north-south
set bank_macros [find_macros fakeram_256x128 u_descriptor_pool]
if {[llength $bank_macros] != 8} {
  error "expected 8 descriptor banks, found [llength $bank_macros]"
}
lassign [master_size fakeram_256x128] bank_width bank_height
set bank_rows [list [lrange $bank_macros 0 3] [lrange $bank_macros 4 7]]
set row_top $core_top
foreach row $bank_rows {
  set cursor $core_right
  foreach {east_bank west_bank} [lreverse $row] {
    set box [place_on_tracks $east_bank R0 [expr {$cursor - $bank_width}] [expr {$row_top - $bank_height}] -1 -1]
    set box [place_on_tracks $west_bank MY [expr {[lindex $box 0] - $channel - $bank_width}] [lindex $box 1] -1 -1]
    set cursor [expr {[lindex $box 0] - $macro_gap}]
  }
  set row_top [expr {[lindex $box 1] - $macro_gap}]
}
set bank_left [expr {$cursor + $macro_gap}]
set bank_bottom [expr {$row_top + $macro_gap}]

# context and directory: face-to-face pairs standing north-south, backed onto the banks
# lying east-west put their m4 pins on a horizontal edge inside the m4 obstruction,
# where the router found no legal way in
set table_macros [find_macros fakeram7_2048x39 u_reorder_manager]
if {[llength $table_macros] != 4} {
  error "expected 4 context and directory macros, found [llength $table_macros]"
}
lassign [master_size fakeram7_2048x39] table_width table_height
set cursor [expr {$bank_left - $macro_gap}]
foreach {east_table west_table} [lreverse $table_macros] {
  set box [place_on_tracks $east_table R0 [expr {$cursor - $table_width}] [expr {$core_top - $table_height}] -1 -1]
  set box [place_on_tracks $west_table MY [expr {[lindex $box 0] - $channel - $table_width}] [lindex $box 1] -1 -1]
  set cursor [expr {[lindex $box 0] - $macro_gap}]
}

# ingress fifos: a face-to-face pair of columns behind the input register strip
set fifo_macros [find_macros fakeregfile_64x64 g_fifo]
if {[llength $fifo_macros] != 5} {
  error "expected 5 ingress fifo macros, found [llength $fifo_macros]"
}
lassign [master_size fakeregfile_64x64] fifo_width fifo_height
set input_strip 15.0
set fifo_offset 10.0
set cursor [expr {$core_bottom + $fifo_offset}]
foreach fifo [lrange $fifo_macros 0 2] {
  set box [place_on_tracks $fifo MY [expr {$core_left + $input_strip}] $cursor 1 1]
  set cursor [expr {[lindex $box 3] + $macro_gap}]
}
set fifo_top [lindex $box 3]
set east_column_left [expr {[lindex $box 2] + $channel}]
set cursor [expr {$core_bottom + $fifo_offset}]
foreach fifo [lrange $fifo_macros 3 end] {
  set box [place_on_tracks $fifo R0 $east_column_left $cursor 1 1]
  set cursor [expr {[lindex $box 3] + $macro_gap}]
}

# narrow gaps blocked for placement
set macro_halo 2.0
set minimum_gap 14.0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# a blocked gap gets no rows either, so that no tap lands in it
proc block_gap {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left [expr {round($x1 * $dbu)}]
  set bottom [expr {round($y1 * $dbu)}]
  set right [expr {round($x2 * $dbu)}]
  set top [expr {round($y2 * $dbu)}]
  odb::dbBlockage_create $block $left $bottom $right $top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $top || [$box yMax] <= $bottom || [$box xMin] >= $right || [$box xMax] <= $left} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left_sites [expr {($left - [$box xMin]) / $site_width}]
    set right_start [expr {[$box xMin] + (($right - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {([$box xMax] - $right_start) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $left_sites $site_width
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start [$box yMin] $orient HORIZONTAL $right_sites $site_width
    }
    odb::dbRow_destroy $row
  }
}

set gap_count 0
foreach box $macro_boxes {
  lassign $box left bottom right top
  foreach {gap x1 y1 x2 y2} [list \
      [expr {$left - $core_left}] $core_left $bottom $left $top \
      [expr {$core_right - $right}] $right $bottom $core_right $top \
      [expr {$bottom - $core_bottom}] $left $core_bottom $right $bottom \
      [expr {$core_top - $top}] $left $top $right $core_top] {
    if {$gap > 0.001 && $gap < $minimum_gap} {
      block_gap $x1 $y1 $x2 $y2
      incr gap_count
    }
  }
  foreach other $macro_boxes {
    lassign $other other_left other_bottom other_right other_top
    set overlap_bottom [expr {max($bottom, $other_bottom)}]
    set overlap_top [expr {min($top, $other_top)}]
    set gap [expr {$other_left - $right}]
    if {$overlap_top > $overlap_bottom && $gap > 0.001 && $gap < $minimum_gap} {
      block_gap $right $overlap_bottom $other_left $overlap_top
      incr gap_count
    }
    set overlap_left [expr {max($left, $other_left)}]
    set overlap_right [expr {min($right, $other_right)}]
    set gap [expr {$other_bottom - $top}]
    if {$overlap_right > $overlap_left && $gap > 0.001 && $gap < $minimum_gap} {
      block_gap $overlap_left $top $overlap_right $other_bottom
      incr gap_count
    }
  }
}
puts "blocked gaps: $gap_count"

# rows and taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo


# pins by edge
set_io_pin_constraint -pin_names [get_ports mac_*] \
  -region left:$core_bottom-$fifo_top
set_io_pin_constraint -pin_names [get_ports {axi_* pp_*}] \
  -region right:$core_bottom-[expr {$bank_bottom - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports {pdcp_* ms_tick}] \
  -region top:$bank_left-$core_right
# clocks in the middle of the south edge, since a tree fed from a corner took 130 um more trunk
set clock_pins_left [expr {($core_left + $core_right) / 2 - 6}]
set clock_pins_right [expr {$clock_pins_left + 12}]
set_io_pin_constraint -pin_names [get_ports {clk_core clk_l2 scan_clk test_mode}] \
  -region bottom:$clock_pins_left-$clock_pins_right
set_io_pin_constraint -pin_names [get_ports {rst_core_n rst_l2_n scan_en scan_in* scan_out*}] \
  -region bottom:$core_left-$core_right
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

grade_floorplan

write_db $build_dir/2_1_floorplan.odb
write_def $build_dir/2_1_floorplan.def
