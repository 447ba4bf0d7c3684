# ----------------------------------------------------------------------------
# eco_hooks.tcl : layout tool commands that the ECO stage calls
# ----------------------------------------------------------------------------

# Hold repair on extracted wires for the ECO's new paths. It leaves slew and
# capacitance repair and the faster-layer pass out, since those would touch
# released nets and cells that no report names, and moves no cell.
proc repair_eco_timing {setup_margin hold_margin} {
  set extraction [list -ext_model_file $::kit(platform_dir)/rcx_patterns.rules]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extraction \
    -skip_design -skip_layers -repair_args {-skip_cell_moves} -hold_args {-skip_cell_moves}
}
