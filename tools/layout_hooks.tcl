# ----------------------------------------------------------------------------
# layout_hooks.tcl : layout tool commands that the flow calls
# ----------------------------------------------------------------------------

# Extraction for the timer, with the kit's nominal rules
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::kit(platform_dir)/rcx_patterns.rules -for_timing
}

# Repair on extracted wires, routing the changed nets again after each round
proc repair_on_extraction {setup_margin hold_margin} {
  set extraction [list -ext_model_file $::kit(platform_dir)/rcx_patterns.rules]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extraction
}

# Extraction that keeps each coupling to its neighbour
proc extract_coupled_parasitics {} {
  extract_parasitics -ext_model_file $::kit(platform_dir)/rcx_patterns.rules -for_timing -pairs
}

# Capacitance of one net with its pins, its coupled part and its largest
# coupling to one neighbour in fF, from the extraction
proc net_coupling {name} {
  utl::teeStringBegin
  report_net_couplings -digits 3 $name
  set messages [utl::teeStringEnd]
  if {![regexp {Net [^:]+: ([0-9.]+) fF, coupled ([0-9.]+)} $messages -> total coupled]} {
    error "net_coupling: no couplings for $name"
  }
  utl::teeStringBegin
  report_net -digits 5 $name
  set pins [utl::teeStringEnd]
  if {![regexp {Pin capacitance: ([0-9.]+)(?:-([0-9.]+))?} $pins -> pin_pf late_pf]} {
    error "net_coupling: no pin capacitance for $name"
  }
  if {$late_pf ne ""} {
    set pin_pf $late_pf
  }
  set total [expr {$total + 1000.0 * $pin_pf}]
  set largest 0.0
  set neighbour "-"
  foreach line [lrange [split $messages \n] 1 end] {
    if {[regexp {^\s+(\S+) ([0-9.]+)$} $line -> other value] && $value > $largest} {
      set largest $value
      set neighbour $other
    }
  }
  return [list $total $coupled $largest $neighbour]
}

# Nets ahead of set and reset pins that switching neighbours could flip,
# from the layout tool's estimate in repairs that are never saved. With
# every net held, a repair cures none and its warning (RSZ-9971) names the
# worst net left; that net is then freed, so that the next repair cures it
# and names the next. Returns the count and one line per net.
proc glitch_estimate {{rounds 50}} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    $net setDoNotTouch 1
  }
  set flagged {}
  for {set round 0} {$round < $rounds} {incr round} {
    utl::teeStringBegin
    repair_design
    set messages [utl::teeStringEnd]
    if {![regexp {RSZ-9971\] Switching neighbours could flip ([0-9]+) net\(s\)[^:]*: (\S+) may move by ([0-9.]+) of the supply} \
          $messages -> count name share]} {
      return [list [llength $flagged] $flagged]
    }
    lappend flagged "$name [format %.2f $share] of the supply, $count left before its repair"
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "glitch_estimate: no net $name"
    }
    $net setDoNotTouch 0
  }
  error "glitch_estimate: still naming nets after $rounds rounds"
}

# Metal fill on one layer, held at the supply by a via under or over each
# piece, for timing estimates in sessions that are never saved. Each piece
# keeps space from other metal and is at most width by length. The pieces
# land as fill shapes on the supply nets' special wires. Returns the
# density that the tool reports for the layer.
proc supply_fill {layer density space width length} {
  return [tied_fill -layer $layer -density $density -spaces [list $space] -max_width $width \
    -max_length $length -via_pitch [expr {min($width, $length) / 2.0}]]
}
