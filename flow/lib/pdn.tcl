# ----------------------------------------------------------------------------
# pdn.tcl : supply nets and power grid
# ----------------------------------------------------------------------------
source flow/lib/common.tcl

load_stage 2_2_scan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The SRAMs' supply pins carry a '!' and the array supply has its own pin,
# both on the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
source flow/$design/pdn.tcl
pdngen

check_supply_pins
save_stage 2_3_pdn
