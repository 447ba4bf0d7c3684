# ----------------------------------------------------------------------------
# kfp_lane_shift.sdc : lane constraints, scan shift mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 40.000 [get_ports clk]
set_clock_uncertainty -setup 0.250 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Mode pins
# Scan shift: test mode on, so resets come from the pin
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every register takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
if {![info exists ::env(KFP_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets on clk, 40% of the shift period
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 16.000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0.000  [all_inputs -no_clocks]
set_output_delay {*}$outside -max 16.000 [all_outputs]
set_output_delay {*}$outside -min 0.000  [all_outputs]
