# ----------------------------------------------------------------------------
# check_flat_timing.tcl : setup and hold across the hierarchy, one corner
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] check_flat_timing_read.tcl]

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Worst paths for the record
report_checks -path_delay max -digits 3 -group_path_count 3
report_checks -path_delay min -digits 3 -group_path_count 3
