# ----------------------------------------------------------------------------
# kfp_lane_func.sdc : lane constraints, functional mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 8.000 [get_ports clk]
set_clock_uncertainty -setup 0.250 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Mode pins
# Sign-off holds the test pins at their functional values. The flow runs
# without SIGNOFF_MODE and leaves them free, so that it also repairs the
# scan shift paths for hold.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Functional mode: scan test off
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: scan shift off
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Timing views are written with KFP_VIEWS set, because a driving cell on the
# clock port would be counted into every arc of the view.
if {![info exists ::env(KFP_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets on clk (timing constraints, section 3)
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Core reset from the top's synchroniser
set_input_delay  {*}$outside -max 3.000 [get_ports rst_n]
set_input_delay  {*}$outside -min 0.000 [get_ports rst_n]

# The stream inputs hold against data up to 0.1 ns ahead of the mean clock
# edge. In release 1.0 the top's launch registers were clocked 0.08 ns ahead
# of the lanes' mean and their data reached a lane 0.09 ns after it, and the
# top's tree is rebuilt for 8.0 ns.

# Sub-ray records from dispatch
set_input_delay  {*}$outside -max 5.250 [get_ports ray_data*]
set_input_delay  {*}$outside -min -0.100 [get_ports ray_data*]
set_output_delay {*}$outside -max 5.650 [get_ports ray_ready]
set_output_delay {*}$outside -min 0.000 [get_ports ray_ready]

# Image words from image_router
set_input_delay  {*}$outside -max 5.250 [get_ports {img_first img_data*}]
set_input_delay  {*}$outside -min -0.100 [get_ports {img_first img_data*}]
set_output_delay {*}$outside -max 4.650 [get_ports img_ready]
set_output_delay {*}$outside -min 0.000 [get_ports img_ready]

# Clock-gate enable from raw ray_valid and img_valid
# These two also feed the lane clock gate, whose clock arrives ahead of the
# registers' mean, so they get an earlier budget than the rest of the stream.
set_input_delay  {*}$outside -max 4.250 [get_ports {ray_valid img_valid}]
set_input_delay  {*}$outside -min -0.100 [get_ports {ray_valid img_valid}]

# Counts to collect
set_input_delay  {*}$outside -max 5.250 [get_ports cnt_ready]
set_input_delay  {*}$outside -min -0.100 [get_ports cnt_ready]
set_output_delay {*}$outside -max 5.200 [get_ports {cnt_valid cnt_data*}]
set_output_delay {*}$outside -min 0.000 [get_ports {cnt_valid cnt_data*}]

# Test pins
set_input_delay  {*}$outside -max 3.200 [get_ports {test_mode scan_en scan_in*}]
set_input_delay  {*}$outside -min 0.000 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max 3.200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.000 [get_ports scan_out*]
