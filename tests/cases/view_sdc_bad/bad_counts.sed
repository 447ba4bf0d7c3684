# ----------------------------------------------------------------------------
# bad_counts.sed : lane view SDC with the count port budgets broken
# ----------------------------------------------------------------------------
# The ready input's delays name a port that the lane does not have, so the
# timer finds no object and cnt_ready keeps no budget.
s/\[get_ports cnt_ready\]/[get_ports cnt_ready_in]/

# The count outputs lose their output delays, so they end unconstrained.
/^set_output_delay .*\[get_ports {cnt_valid cnt_data\*}\]/d
