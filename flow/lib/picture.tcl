# ----------------------------------------------------------------------------
# picture.tcl : picture of a routed level from its DEF
# ----------------------------------------------------------------------------
# The layout tool draws no pictures, so OpenROAD reads the DEF.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
