# ----------------------------------------------------------------------------
# spare_cells.tcl : kfp_top spare groups in the spine regions
# ----------------------------------------------------------------------------
# The spine is split as its utilization is measured: the centre region
# reaches one lane port span above and below the channels, and the north
# and south regions take the rest.
lassign [core_box] core_left core_bottom core_right core_top
lassign [spine_centre] spine_left spine_right centre_x centre_y
set lane_boxes [lmap lane [instances_of $lane_master] {$lane getBBox}]
set channel_bottom [tcl::mathfunc::max {*}[lmap box $lane_boxes {expr {[um [$box yMax]] < $centre_y ? [um [$box yMax]] : -1e9}}]]
set channel_top    [tcl::mathfunc::min {*}[lmap box $lane_boxes {expr {[um [$box yMin]] > $centre_y ? [um [$box yMin]] : 1e9}}]]
set port_reach 150.0
set centre_bottom [expr {$channel_bottom - $port_reach}]
set centre_top    [expr {$channel_top + $port_reach}]

# The reset tree's root and trunk buffers beside the synchroniser, and each
# lane's branch buffer beside its rst_n pin, are placed after global
# placement at fixed points, so no group may stand there.
set keepouts [list [list [expr {$centre_x - 40.0}] [expr {$centre_y - 8.0}] \
  [expr {$centre_x + 80.0}] [expr {$centre_y + 8.0}]]]
# The image bus leaves the east channel and the lanes' buses cross the
# spine between the channels, so the band at the channels' height takes no
# group either. A group there left the global route one Metal4 track over
# at the east channel's mouth.
lappend keepouts [list $spine_left [expr {$channel_bottom - 10.0}] $spine_right [expr {$channel_top + 10.0}]]
foreach lane [instances_of $lane_master] {
  lassign [pin_location [$lane findITerm rst_n]] x y
  if {$x < $centre_x} {
    set x [expr {$spine_left + $reset_branch_inset - 5.0}]
  } else {
    set x [expr {$spine_right - $reset_branch_inset - 15.0}]
  }
  lappend keepouts [list $x [expr {$y - 8.0}] [expr {$x + 25.0}] [expr {$y + 8.0}]]
}

set next_group [spare_grid north [list $spine_left $centre_top $spine_right $core_top] 0 $keepouts]
set next_group [spare_grid centre [list $spine_left $centre_bottom $spine_right $centre_top] $next_group $keepouts]
set next_group [spare_grid south [list $spine_left $core_bottom $spine_right $centre_bottom] $next_group $keepouts]
global_connect
puts "spare_cells: $next_group groups"
