# ----------------------------------------------------------------------------
# place.tcl : global placement, scan chains, repair and timing
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
source flow/lib/scan.tcl

load_stage 2_3_pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The 512x64 SRAM's Liberty gives its outputs a capacitance limit of
# 6.4e-14 pF, which no wire meets. Their nets are held as they are, so that
# no repair puts a buffer between a bank and its capture register. The
# other shapes' limit of 0.064 pF is repaired like any other.
foreach inst [block_instances] {
  if {[lsearch -exact $held_output_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# A level may set cells and nets before the placer's own timing repair.
if {[file exists flow/$design/pre_place.tcl]} {
  source flow/$design/pre_place.tcl
}

# Spare groups stand FIXED before the placer runs, so that the logic
# places round them.
source flow/lib/spare_cells.tcl
source flow/$design/spare_cells.tcl

set placement_options {}
if {$timing_driven} {
  lappend placement_options -timing_driven
}
if {$routability_driven} {
  lappend placement_options -routability_driven
}
global_placement -density $place_density {*}$placement_options

# Chains are stitched by location once the flops have their places.
scan_stitch $scan_chains 20.0 $scan_enable_port

estimate_parasitics -placement
source flow/$design/eco.tcl
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
check_constrained

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
# The first part times every path as the flow does, with the test pins free.
# The second holds them at their functional values, as sign-off's
# functional mode does.
proc timing_section {report title} {
  set stream [open $report a]
  puts $stream "\n==== $title ====\n"
  close $stream
  report_worst_slack -max -digits 3 >> $report
  report_tns -digits 3 >> $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
}

estimate_parasitics -placement
set timing_report $results/place_timing.rpt
file delete $timing_report
timing_section $timing_report "all paths, test pins free"
set_case_analysis 0 [get_ports $test_ports]
timing_section $timing_report "functional mode, [join $test_ports " and "] at 0"
report_worst_slack -max -digits 3
report_tns -digits 3
unset_case_analysis [get_ports $test_ports]
report_design_area >> $timing_report
report_design_area

save_stage 3_place
write_verilog $results/3_place.v
