# ----------------------------------------------------------------------------
# scan_insert.tcl : scan flops and row cutting before the grid
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
source flow/lib/scan.tcl

load_stage 2_1_floorplan

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# OpenROAD's scan_replace crashes on this kit once the power grid exists, so
# the flops are swapped by script before the grid is built.
scan_swap_flops $scan_enable_port

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# The kit has no tap or end-cap cells, so only the rows are cut round the
# macros and their halos.
lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10

report_design_area
save_stage 2_2_scan
