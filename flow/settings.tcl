set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)
set top $::env(TOP)

# slow corner for setup, fast for hold
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# functional and shift modes, each at both corners, for the steps after the clock tree
# scenes and parasitics stand before the constraints, since port budgets are read off the clock arrivals
proc read_modes {{spef {}} {modes {func shift}}} {
  set sdc_files [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
  foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::env(LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
  # one file for every scene: read with -corner, it left some scenes without wires
  if {$spef ne {}} {
    read_spef $spef
  }
  set ::clock_tree_built 1
  foreach mode $modes {
    read_sdc -mode $mode [dict get $sdc_files $mode]
  }
  set_mode [lindex $modes 0]
}

# a grade's own settings, read by each stage once its design and constraints are in
proc grade_settings {} {
  if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    uplevel #0 [list source $::env(GRADE_SETTINGS)]
  }
}

# a grade's own floorplan additions, read once the macros stand
proc grade_floorplan {} {
  if {[info exists ::env(GRADE_FLOORPLAN)] && $::env(GRADE_FLOORPLAN) ne ""} {
    uplevel #0 [list source $::env(GRADE_FLOORPLAN)]
  }
}

# a grade's spare stage, read after global placement and before the chains are stitched
proc grade_spares {} {
  if {[info exists ::env(GRADE_SPARES)] && $::env(GRADE_SPARES) ne ""} {
    uplevel #0 [list source $::env(GRADE_SPARES)]
  }
}

# skew limit of the clock tree builder, in ps; within it the builder may skew registers on purpose
set clock_skew 30
set clock_tree_options {}

# buffers at the clk_l2 root, none for the releases: the first master while clk_l2 leads clk_core by more
# than the large step, the second down to the small step, in ps
set clock_root_balance 0
set clock_balance_masters {BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL}
set clock_balance_large 12.0
set clock_balance_small 5.0

# leaf buffers whose registers all stand in one placement region join that region, none for the releases
set clock_leaves_in_regions 0

# a leaf with at least this many sinks further than this distance (um) from its buffer hands them to a
# twin of the buffer placed among them; a distance of 0 for the releases, which keeps every leaf whole
set clock_twin_distance 0
set clock_twin_sinks 4

# the eco stage sizes clock leaves from extracted arrivals, and with this set whole branches too
set clock_subtree_sizing 0

# steps of the spread pass, none for the releases: each step tries the buffer of the earliest or the
# latest clock group in the listed masters, small ones for groups of one or two pins, then the buffers
# of the levels above it, and keeps the one that narrows the whole spread without a pin slew over the bound
set clock_spread_steps 0
set clock_spread_levels 0
set clock_spread_masters {}
set clock_spread_small_masters {}
set clock_spread_slew 45.0

# longest unbuffered wire, in um
# sign-off reads the slew that a long wire adds at its far loads, which this flow's timer leaves out:
# a buffer driving 130 um read 132 ps here and 332 ps there, over the library's 320 ps limit
set max_wire_length 80

# routing and wire estimates
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set routing_adjustment 0.25
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# hold margins for repair, in ps
# the macros' inputs want 50 ps of hold from a typical view alone, and their pins
# crowd one edge where routing detours, so they are padded further than registers
set hold_margin 5
set macro_hold_margin 20
# a pin's uncertainty replaces the clock's 10 ps, so that is added back
proc add_macro_hold_margin {margin} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend masters [[$inst getMaster] getName]
    }
  }
  foreach master [lsort -unique $masters] {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        set_clock_uncertainty -hold [expr {$margin + 10}] $pin
      }
    }
  }
}

# register clock arrivals per clock: late, worst corner
proc clock_arrival_figures {} {
  set figures {}
  foreach clock [get_clocks *] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set figures [get_name $clock] [list [llength $arrivals] $mean \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  return $figures
}

proc report_clock_arrivals {} {
  dict for {name figures} [clock_arrival_figures] {
    lassign $figures count mean minimum maximum
    puts [format "clock arrivals %s: %d pins, mean %.1f, min %.1f, max %.1f, spread %.1f" $name \
      $count $mean $minimum $maximum [expr {$maximum - $minimum}]]
  }
}
