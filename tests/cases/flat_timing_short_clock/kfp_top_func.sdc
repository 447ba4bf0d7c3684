# ----------------------------------------------------------------------------
# kfp_top_func.sdc : functional constraints with 3 ns of setup uncertainty
# ----------------------------------------------------------------------------
source constraints/kfp_top_func.sdc

# Takes 2.75 ns more from every core path than the real constraints do, so
# that the flat timing check must fail on setup.
set_clock_uncertainty -setup 3.000 [get_clocks clk]
