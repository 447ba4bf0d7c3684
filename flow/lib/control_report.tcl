# ----------------------------------------------------------------------------
# control_report.tcl : coupling and glitch estimate of control nets
# ----------------------------------------------------------------------------
# A glitch on a clock, an asynchronous reset, scan enable or test mode
# changes state. This session reads a saved stage, lists those nets by
# query, prints each one's coupling against its own capacitance and the
# glitch estimate of the nets ahead of set and reset pins, and saves
# nothing.
source flow/lib/common.tcl
source flow/lib/control_nets.tcl

set stage $::env(CONTROL_STAGE)
set report $::env(CONTROL_REPORT)
load_stage $stage {slow fast} 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set classes [control_net_classes]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Couplings need extracted wires, so a stage before detailed routing gives
# the glitch estimate alone.
set routed [expr {$stage eq "5_2_route" || $stage eq "final"}]
if {$routed} {
  extract_coupled_parasitics
} else {
  source flow/$design/route.tcl
  global_route
  estimate_parasitics -global_routing
}

set stream [open $report w]
puts $stream "control nets of $design at $stage"
dict for {class nets} $classes {
  set rows {}
  foreach net $nets {
    set row [list [$net getName] [format %.1f [net_length $net]] [ndr_name $net]]
    if {$routed} {
      lassign [net_coupling [$net getName]] total coupled largest neighbour
      set share [expr {$total > 0 ? $coupled / $total : 0.0}]
      set single [expr {$total > 0 ? $largest / $total : 0.0}]
      lappend row [format %.2f $total] [format %.3f $share] [format %.3f $single] $neighbour
    }
    lappend rows $row
  }
  puts $stream "\n== $class: [llength $rows] nets"
  if {$routed} {
    set rows [lsort -real -decreasing -index 5 $rows]
    puts $stream [format "%-48s %9s %-10s %9s %7s %7s %s" net length_um rule total_fF share single neighbour]
  } else {
    set rows [lsort -real -decreasing -index 1 $rows]
    puts $stream [format "%-48s %9s %-10s" net length_um rule]
  }
  foreach row $rows {
    if {$routed} {
      puts $stream [format "%-48s %9s %-10s %9s %7s %7s %s" {*}$row]
    } else {
      puts $stream [format "%-48s %9s %-10s" {*}$row]
    }
  }
}

# ----------------------------------------------------------------------------
# Glitch estimate
# ----------------------------------------------------------------------------
# The estimate comes from a repair run in this session only, which is never
# saved.
lassign [glitch_estimate] flagged lines
puts $stream "\n== glitch estimate: $flagged nets flagged"
foreach line $lines {
  puts $stream $line
}
close $stream
puts "control_nets: $design at $stage, [llength [dict get $classes clocks]] clock, [llength [dict get $classes resets]] reset, [llength [dict get $classes scan_en]] scan_en and [llength [dict get $classes test_mode]] test_mode nets, $flagged flagged by the glitch estimate"
if {$flagged > 0} {
  error "control_nets: $flagged nets flagged by the glitch estimate at $stage"
}
