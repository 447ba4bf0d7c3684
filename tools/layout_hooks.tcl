# ----------------------------------------------------------------------------
# layout_hooks.tcl : layout tool commands that the flow calls
# ----------------------------------------------------------------------------

# Extraction for the timer, with the kit's nominal rules
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::kit(platform_dir)/rcx_patterns.rules -for_timing
}

# Repair on extracted wires, routing the changed nets again after each round
proc repair_on_extraction {setup_margin hold_margin} {
  set extraction [list -ext_model_file $::kit(platform_dir)/rcx_patterns.rules]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extraction
}
