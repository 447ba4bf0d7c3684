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

# A planted case may change the loaded stage first.
if {[info exists ::env(CONTROL_PREPARE)] && $::env(CONTROL_PREPARE) ne ""} {
  source $::env(CONTROL_PREPARE)
}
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
set over_share 0
dict for {class nets} $classes {
  set rows {}
  foreach net $nets {
    set name [expr {[is_port_net $net] ? "[$net getName] (port)" : [$net getName]}]
    set row [list [string map {" " _} $name] [format %.1f [net_length $net]] [ndr_name $net]]
    if {$routed} {
      lassign [net_coupling [$net getName]] total coupled largest neighbour
      set share [expr {$total > 0 ? $coupled / $total : 0.0}]
      set single [expr {$total > 0 ? $largest / $total : 0.0}]
      lappend row [format %.2f $total] [format %.3f $share] [format %.3f $single] $neighbour
      if {$class ne "resets" && ![is_port_net $net] && $single >= $control_coupling_share} {
        incr over_share
      }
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
set counts [lmap class {clocks resets scan_en test_mode} {format "%d %s" [llength [dict get $classes $class]] $class}]
puts "control_nets: $design at $stage, [join $counts {, }] nets; $flagged flagged by the glitch estimate"
if {$routed} {
  puts "control_nets: $over_share clock, scan_en and test_mode nets couple $control_coupling_share or more of their capacitance to one neighbour"
}
if {$flagged > 0} {
  error "control_nets: FAIL, $flagged nets flagged by the glitch estimate at $stage"
}
if {$over_share > 0} {
  error "control_nets: FAIL, $over_share nets couple $control_coupling_share or more of their capacitance to one neighbour at $stage"
}
