# ----------------------------------------------------------------------------
# floorplan.tcl : die, rows, tracks, macros and pins
# ----------------------------------------------------------------------------
source flow/lib/common.tcl

read_lefs
read_libs
read_verilog $results/1_synth.v
link_design $design
read_constraints

# ----------------------------------------------------------------------------
# Die, rows and tracks
# ----------------------------------------------------------------------------
initialize_floorplan -die_area $die_area -core_area $core_area -site $site

# The platform's tracks miss the cells' pin grid, so Metal1 to Metal5 take
# the site pitch across and the row pitch along.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

# ----------------------------------------------------------------------------
# Macros, blockages and pins
# ----------------------------------------------------------------------------
# The block's script places its macros and sets the port regions, its clock
# script places the clock port and what sits at it, and the other ports
# follow.
source flow/$design/floorplan.tcl
source flow/$design/clock.tcl
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v {*}$pin_options

check_macros
report_design_area
save_stage 2_1_floorplan
