# ----------------------------------------------------------------------------
# check_view_sdc.tcl : one level's hand-off views timed alone
# ----------------------------------------------------------------------------
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_LEVEL)

# The SPEF is read after the constraints, because a load set after the
# parasitics are reduced is not seen.
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set_cmd_units -time ns
report_parasitic_annotation -report_unannotated

# Constraint coverage. The timer also names an input, output or endpoint
# that only a set_max_delay bounds, as the asynchronous resets are, so one
# that shows a timed path counts as bounded.
set findings $::env(CHECK_FINDINGS)
check_setup -verbose > $findings
set stream [open $findings]
set kind ""
foreach line [split [read $stream] \n] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.+?)\.$} $line -> kind]} continue
  set name [string trim $line]
  if {$name eq ""} continue
  set objects [get_ports -quiet $name]
  if {![llength $objects]} {
    set objects [get_pins -quiet $name]
  }
  set paths {}
  if {[llength $objects] && [regexp {^input ports? missing} $kind]} {
    set paths [find_timing_paths -from $objects]
  } elseif {[llength $objects] && [regexp {^(output ports? missing|unconstrained endpoints?$)} $kind]} {
    set paths [find_timing_paths -to $objects]
  }
  if {[llength $paths]} {
    puts "CHECK bounded $name [format %.3f [get_property [lindex $paths 0] slack]]"
  } else {
    puts "CHECK unconstrained $name ($kind)"
  }
}
close $stream

# Clocks and worst slacks
foreach clock [all_clocks] {
  puts "CHECK period [get_name $clock] [get_property $clock period]"
}
report_worst_slack -max -digits 6
report_worst_slack -min -digits 6

# Worst paths for the record
report_checks -path_delay max -digits 3 -format full_clock_expanded
report_checks -path_delay min -digits 3 -format full_clock_expanded
puts "CHECK end"
