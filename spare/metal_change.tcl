source flow/settings.tcl
read_db $::env(SPARE_CHANGE_START)
read_modes
grade_settings
source $build_dir/tech/set_rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
file mkdir $build_dir/reports

set block [ord::get_db_block]

proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $places]
}
set places_before [cell_places $block]

proc spare_change_connect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal change: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal change: no pin $inst_name/$pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }

  # dont-touch on a spare and on its tie net refuses any connection, so it is lifted for the change
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held_net [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held_net
  }
  set held_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held_net
  $inst setDoNotTouch $held_inst
}

# the change, with the wires of every net that it touches taken off
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental
source $::env(SPARE_CHANGE_TCL)
foreach net_name $spare_change_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "metal change: no net $net_name"
  }
  set held_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setDoNotTouch $held_net
}
global_route -end_incremental

detailed_route -output_drc $build_dir/reports/metal_change_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# no cell added, removed, resized, moved or turned
set places_after [cell_places $block]
if {$places_after ne $places_before} {
  set changed 0
  foreach before $places_before after $places_after {
    if {$before ne $after} {
      puts "metal change: $before became $after"
      if {[incr changed] > 9} {
        break
      }
    }
  }
  error "metal change: the cells changed"
}
puts "metal change: [llength $places_after] cells, as before"

# unrouted nets
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "metal change: unrouted nets: [lrange $unrouted 0 19]"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def

# the def without the trunks' non-default rule, as the final stage writes it
set def_in [open $build_dir/final.def r]
set def_out [open $build_dir/final.def.new w]
set in_rules 0
while {[gets $def_in line] >= 0} {
  if {[string match "NONDEFAULTRULES *" $line]} {
    set in_rules 1
  }
  if {$in_rules} {
    if {[string match "END NONDEFAULTRULES*" $line]} {
      set in_rules 0
    }
    continue
  }
  regsub { \+ NONDEFAULTRULE \S+} $line {} line
  puts $def_out $line
}
close $def_in
close $def_out
file rename -force $build_dir/final.def.new $build_dir/final.def

set physical_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical_masters [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical_masters] $build_dir/final.v

define_process_corner -ext_model_index 0 X
file delete $build_dir/final.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

set summary [open $build_dir/reports/final_summary.txt w]
puts $summary "extracted 1"
puts $summary "unrouted_nets 0"
close $summary
