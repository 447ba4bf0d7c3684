# ----------------------------------------------------------------------------
# control_nets.tcl : clock, reset, scan enable and test mode nets
# ----------------------------------------------------------------------------
# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# Nets from each seed net forward through buffers, inverters and, for
# clocks, clock gates
proc nets_forward {seeds {through_gates 0}} {
  set found [dict create]
  set queue $seeds
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set gate [expr {$through_gates && [string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]]
                      && [[$iterm getMTerm] getName] eq "CLK"}]
      if {![is_repeater $inst] && !$gate} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# Nets ahead of every asynchronous set or reset pin and every block's
# rst_n pin, back through buffers and inverters to the first other driver
proc reset_nets {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || !([string match {RESET_B} $pin] || [string match {SET_B} $pin]
                                        || ([[$inst getMaster] isBlock] && $pin eq "rst_n"))} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL" && ![dict exists $found [$net getName]]} {
        dict set found [$net getName] $net
        set driver [net_driver $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} {
          break
        }
        set net ""
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set net [$input getNet]
          }
        }
        if {$net eq ""} {
          break
        }
      }
    }
  }
  return [dict values $found]
}

proc port_nets {names} {
  set nets {}
  foreach name $names {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  return $nets
}

proc is_port_net {net} {
  return [expr {[llength [$net getBTerms]] > 0}]
}

proc ndr_name {net} {
  set rule [$net getNonDefaultRule]
  return [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
}

proc net_length {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {[llength $boxes] < 2} {
    return 0.0
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [um [expr {($x1 - $x0) + ($y1 - $y0)}]]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
proc control_net_classes {} {
  set classes [dict create]
  dict set classes clocks    [nets_forward [port_nets $::clock_ports] 1]
  dict set classes resets    [reset_nets]
  dict set classes scan_en   [nets_forward [port_nets scan_en]]
  dict set classes test_mode [nets_forward [port_nets test_mode]]
  return $classes
}

# ----------------------------------------------------------------------------
# Coupled nets after routing
# ----------------------------------------------------------------------------
# Clock, scan enable and test mode nets whose largest coupling to one
# neighbour is at least the given share of their capacitance, pins
# included, on extracted wires. A net on a port of the level is the inner
# end of a net that the level above drives, and its share is judged there,
# with that level's wire and driver.
proc coupled_control_nets {share} {
  extract_coupled_parasitics
  set flagged {}
  dict for {class nets} [control_net_classes] {
    if {$class eq "resets"} {
      continue
    }
    foreach net $nets {
      if {[is_port_net $net]} {
        continue
      }
      lassign [net_coupling [$net getName]] total coupled largest neighbour
      if {$total > 0 && $largest / $total >= $share} {
        lappend flagged [list $net $class [format %.3f [expr {$largest / $total}]] $neighbour]
      }
    }
  }
  return $flagged
}

# Each such net gets double spacing and is routed again.
proc space_coupled_control_nets {share} {
  set flagged [coupled_control_nets $share]
  foreach entry $flagged {
    lassign $entry net class value neighbour
    puts "control_nets: $class net [$net getName] couples [format %.0f [expr {100 * $value}]]% of its capacitance to $neighbour"
  }
  if {[llength $flagged] == 0} {
    puts "control_nets: no control net couples $share of its capacitance to one neighbour"
    return 0
  }
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule control_space] eq "NULL"} {
    create_ndr -name control_space -spacing *2 -width *1
  }
  global_route -start_incremental
  foreach entry $flagged {
    set net [lindex $entry 0]
    assign_ndr -ndr control_space -net [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer -verbose 1
  puts "control_nets: [llength $flagged] nets spaced and routed again"
  return [llength $flagged]
}
