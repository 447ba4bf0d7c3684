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
source flow/$design/clock.tcl

# The SRAMs' Liberty gives their outputs a capacitance limit of 6.4e-14 pF,
# which no wire meets. Their nets are held as they are, so that no repair
# puts a buffer between a macro and its capture register.
foreach inst [block_instances] {
  if {![string match RM_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

set placement_options {}
if {$timing_driven} {
  lappend placement_options -timing_driven
}
global_placement -density $place_density {*}$placement_options

# Chains are stitched by location once the flops have their places.
scan_stitch $scan_chains 20.0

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
estimate_parasitics -placement
set timing_report $results/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $timing_report
report_worst_slack -max -digits 3 >> $timing_report
report_tns -digits 3 >> $timing_report
report_design_area >> $timing_report
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

save_stage 3_place
write_verilog $results/3_place.v
