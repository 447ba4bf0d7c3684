# ----------------------------------------------------------------------------
# kfp_top_func.sdc : top constraints, functional mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks clk and hclk
# ----------------------------------------------------------------------------
create_clock -name clk  -period 8.000  [get_ports clk]
create_clock -name hclk -period 20.000 [get_ports hclk]
set_clock_uncertainty -setup 0.250 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Mode pins
# Functional mode: reset synchronisers in use, scan test off
set_case_analysis 0 [get_ports test_mode]
# Sign-off holds scan_en at its functional value too. The flow runs without
# SIGNOFF_MODE and leaves it free, so that it also repairs the scan shift
# paths for hold. test_mode stays held in the flow as well, since its only
# paths, the reset bypass into the lanes, belong to the shift mode, which
# the flow times with its own constraints.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Functional mode: scan shift off
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Timing views are written with KFP_VIEWS set, because a driving cell on a
# clock port would be counted into every arc of the view.
if {![info exists ::env(KFP_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Crossings between hclk and clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Each crossing is a two-register synchroniser
# or a holding register that a synchronised request qualifies, so its delay
# is bounded by one core period, latency aside, to keep the held address and
# data ahead of the request. Hold has no meaning between the two clocks.
set_max_delay -ignore_clock_latency 8.000 -from [get_clocks hclk] -to [get_clocks clk]
# Acknowledge and read data back to the bus side, bounded in the same way
set_max_delay -ignore_clock_latency 8.000 -from [get_clocks clk] -to [get_clocks hclk]
# No hold check from the bus clock into the core clock
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# No hold check from the core clock into the bus clock
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and hresetn are asserted asynchronously and released through the
# synchronisers, so only their delay to the synchroniser registers is bounded.
set_max_delay -ignore_clock_latency 8.000 -from [get_ports {rst_n hresetn}]
# No hold check on the asynchronous reset pins
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# LOR stream, north edge
set_input_delay  {*}$outside -max 3.400 [get_ports {lor_valid lor_data*}]
set_input_delay  {*}$outside -min 0.000 [get_ports {lor_valid lor_data*}]
set_output_delay {*}$outside -max 3.400 [get_ports lor_ready]
set_output_delay {*}$outside -min 0.000 [get_ports lor_ready]

# Image load, east edge
set_input_delay  {*}$outside -max 4.300 [get_ports {img_valid img_first img_data*}]
set_input_delay  {*}$outside -min 0.000 [get_ports {img_valid img_first img_data*}]
set_output_delay {*}$outside -max 4.300 [get_ports img_ready]
set_output_delay {*}$outside -min 0.000 [get_ports img_ready]

# Counts, south edge
set_input_delay  {*}$outside -max 3.800 [get_ports cnt_ready]
set_input_delay  {*}$outside -min 0.000 [get_ports cnt_ready]
set_output_delay {*}$outside -max 3.800 [get_ports {cnt_valid cnt_data*}]
set_output_delay {*}$outside -min 0.000 [get_ports {cnt_valid cnt_data*}]

# Test pins
set_input_delay  {*}$outside -max 3.200 [get_ports {test_mode scan_en scan_in*}]
set_input_delay  {*}$outside -min 0.000 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max 3.200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.000 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Port budgets on hclk
# ----------------------------------------------------------------------------
set outside [at_mean_arrival hclk]

# AHB-Lite slave, north edge
set ahb_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay  {*}$outside -max 8.000 $ahb_inputs
set_input_delay  {*}$outside -min 0.000 $ahb_inputs
set_output_delay {*}$outside -max 8.000 $ahb_outputs
set_output_delay {*}$outside -min 0.000 $ahb_outputs
