# ----------------------------------------------------------------------------
# pre_place.tcl : kfp_top cells and nets set before global placement
# ----------------------------------------------------------------------------
source flow/kfp_top/reset_tree.tcl
reset_tree_prepare
