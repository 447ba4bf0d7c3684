# ----------------------------------------------------------------------------
# kfp_top_shift.sdc : top constraints, scan shift mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks clk and hclk
# ----------------------------------------------------------------------------
# The tester drives both clock pins from one 25 MHz source in shift, and each
# chain stays in one clock domain, so the two clocks are timed together here.
create_clock -name clk  -period 40.000 [get_ports clk]
create_clock -name hclk -period 40.000 [get_ports hclk]
set_clock_uncertainty -setup 0.250 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Mode pins
# Scan shift: test mode on, so resets come from the pins
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every register takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
if {![info exists ::env(KFP_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# With test_mode at 1 the raw pins drive every register's reset, so their
# delay is bounded as in functional mode.
set_max_delay -ignore_clock_latency 8.000 -from [get_ports {rst_n hresetn}]
# No hold check on the asynchronous reset pins
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ----------------------------------------------------------------------------
# Port budgets on clk, 40% of the shift period
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set core_inputs [get_ports {lor_valid lor_data* img_valid img_first img_data* cnt_ready test_mode scan_en scan_in*}]
set core_outputs [get_ports {lor_ready img_ready cnt_valid cnt_data* scan_out*}]
set_input_delay  {*}$outside -max 16.000 $core_inputs
set_input_delay  {*}$outside -min 0.000  $core_inputs
set_output_delay {*}$outside -max 16.000 $core_outputs
set_output_delay {*}$outside -min 0.000  $core_outputs

# ----------------------------------------------------------------------------
# Port budgets on hclk, 40% of the shift period
# ----------------------------------------------------------------------------
set outside [at_mean_arrival hclk]

set ahb_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay  {*}$outside -max 16.000 $ahb_inputs
set_input_delay  {*}$outside -min 0.000  $ahb_inputs
set_output_delay {*}$outside -max 16.000 $ahb_outputs
set_output_delay {*}$outside -min 0.000  $ahb_outputs
