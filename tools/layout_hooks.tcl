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
# from the layout tool's estimate in a repair that may change nothing and
# is never saved: the count and the warning lines (RSZ-9971)
proc glitch_estimate {} {
  # Every net held, so that the repair cures none and names each one
  foreach net [[ord::get_db_block] getNets] {
    $net setDoNotTouch 1
  }
  utl::teeStringBegin
  repair_design
  set messages [utl::teeStringEnd]
  set flagged 0
  set lines {}
  foreach line [split $messages \n] {
    if {[regexp {RSZ-997[01]\]} $line]} {
      lappend lines [string trim $line]
    }
    if {[regexp {RSZ-9971\] Switching neighbours could flip ([0-9]+) net} $line -> count]} {
      incr flagged $count
    }
  }
  return [list $flagged $lines]
}
