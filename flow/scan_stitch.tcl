set block [ord::get_db_block]

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_scan_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# clock domain of each register, traced forward from the clock ports
set domain_of [dict create]
foreach clock_port {clk_core clk_l2} {
  set queue [list [[$block findBTerm $clock_port] getNet]]
  set seen [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          dict set domain_of [$inst getName] $clock_port
        }
        continue
      }
      foreach output [$inst getITerms] {
        set net [$output getNet]
        if {[$output getIoType] eq "OUTPUT" && $net ne "NULL" && ![dict exists $seen [$net getName]]} {
          dict set seen [$net getName] 1
          lappend queue $net
        }
      }
    }
  }
}

# clock domains that reach a net through logic, stopping at registers, macros and ports
set net_domains [dict create]
proc source_domains {net} {
  global net_domains domain_of
  set name [$net getName]
  if {[dict exists $net_domains $name]} {
    return [dict get $net_domains $name]
  }
  dict set net_domains $name {}
  set domains {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      if {[dict exists $domain_of [$inst getName]]} {
        lappend domains [dict get $domain_of [$inst getName]]
      }
      continue
    }
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if {[$input getIoType] eq "INPUT" && $input_net ne "NULL" && [$input getSigType] eq "SIGNAL"} {
        set domains [concat $domains [source_domains $input_net]]
      }
    }
  }
  set domains [lsort -unique $domains]
  dict set net_domains $name $domains
  return $domains
}

# scan registers by domain; first stages of synchronisers may not end a chain
set registers [dict create clk_core {} clk_l2 {}]
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_register $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain_of $name]} {
    error "scan register $name has no clock from clk_core or clk_l2"
  }
  set domain [dict get $domain_of $name]
  lassign [$inst getLocation] x y
  dict lappend registers $domain [list $inst $x $y]
  foreach source [source_domains [[$inst findITerm D] getNet]] {
    if {$source ne $domain} {
      dict set first_stages $name 1
    }
  }
}

# a strip is walked north up its west half and back south down its east half
proc serpentine {entries} {
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set west [lsort -integer -index 2 [lrange $entries 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $entries $half end]]
  set order {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 0]
  }
  return $order
}

proc strips {entries count} {
  set entries [lsort -integer -index 1 $entries]
  set total [llength $entries]
  set result {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    lappend result [serpentine [lrange $entries $first $last]]
  }
  return $result
}

set core_chains 15
set chains [concat [list [serpentine [dict get $registers clk_l2]]] [strips [dict get $registers clk_core] $core_chains]]
set chain_domains [concat clk_l2 [lrepeat $core_chains clk_core]]

# scan ports in order along the south edge
set ports {}
for {set index 0} {$index < 16} {incr index} {
  set pin_box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  lappend ports [list $index [$pin_box xMin]]
}
set ports [lsort -integer -index 1 $ports]

set report [open $build_dir/scan_chains.txt w]
puts $report "chain domain length first last"
foreach chain $chains domain $chain_domains port $ports {
  set index [lindex $port 0]

  set last_index [expr {[llength $chain] - 1}]
  while {[dict exists $first_stages [[lindex $chain $last_index] getName]]} {
    incr last_index -1
  }
  set chain [concat [lreplace $chain $last_index $last_index] [list [lindex $chain $last_index]]]

  set scan_in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set output_gate_pin {}
  foreach iterm [$scan_in_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set output_gate_pin $iterm
    }
  }
  if {$output_gate_pin eq {}} {
    error "scan_in\[$index\] reaches no scan output gate"
  }

  set previous $scan_in_net
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  # scan_out stays gated by test_mode, now behind the chain
  $output_gate_pin disconnect
  $output_gate_pin connect $previous

  puts $report "$index $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
close $report
puts "scan stitch: [llength $chains] chains, [dict size $first_stages] synchroniser first stages kept off chain ends"
