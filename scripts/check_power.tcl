# ----------------------------------------------------------------------------
# check_power.tcl : power of the top and its lanes from one dump
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] check_flat_timing_read.tcl]

# Every pin of a dumped net takes the net's activity
read_vcd -nets -scope $::env(CHECK_SCOPE) $::env(CHECK_VCD)
report_activity_annotation
report_power -digits 6
