# ----------------------------------------------------------------------------
# layout_picture.tcl : layout picture of a placed or routed DEF
# ----------------------------------------------------------------------------
# Usage: openroad -no_init -exit scripts/layout_picture.tcl with the
# environment variables KIT_TCL, BLOCK, DEF, EXTRA_LEF (may be empty), PNG
# and UM_PER_PIXEL.
source $::env(KIT_TCL)

read_lef {*}$::kit(tech_lef)
read_lef {*}$::kit(cell_lef)
foreach lef $::kit($::env(BLOCK),macro_lef) {
  read_lef $lef
}
foreach lef $::env(EXTRA_LEF) {
  read_lef $lef
}
read_def $::env(DEF)

# Instances and pins, no routing grid
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Tracks/*" visible false
save_image -resolution $::env(UM_PER_PIXEL) $::env(PNG)
