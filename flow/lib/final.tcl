# ----------------------------------------------------------------------------
# final.tcl : routed design, extracted timing and hand-off files
# ----------------------------------------------------------------------------
source flow/lib/common.tcl

load_stage 5_2_route {slow fast} 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
check_port_buffers $clock_ports
set antennas [check_antennas -report_file $reports/6_final_antennas.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations left after routing"
}
report_design_area

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v
write_sdc $results/final.sdc

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------
extract_for_timing
report_stage_timing 6_final
