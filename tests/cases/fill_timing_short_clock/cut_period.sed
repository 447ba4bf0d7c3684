# ----------------------------------------------------------------------------
# cut_period.sed : lane clock 0.42 ns short of its period
# ----------------------------------------------------------------------------
s/^create_clock -name clk -period 8\.000 /create_clock -name clk -period 7.580 /
