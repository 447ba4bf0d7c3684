# ----------------------------------------------------------------------------
# global_route.tcl : global route, antenna repair and fill
# ----------------------------------------------------------------------------
source flow/lib/common.tcl

load_stage 4_cts {slow fast} 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer
source flow/$design/route.tcl

# ----------------------------------------------------------------------------
# Diodes at block inputs
# ----------------------------------------------------------------------------
# The router's antenna repair passed the nets into the lanes, but sign-off's
# check found five of them over the limit at the lanes' input pins. A
# partition therefore puts a diode beside each of its own signal inputs,
# which its abstract then gives as diffusion area on the pin. Diodes beside
# the pins on the top's side crowded the spine's edges, where the buses
# broadcast to the lanes above and below each channel run upright. A level
# that reads blocks without such diodes still gets them beside the blocks'
# pins.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
foreach inst [block_instances] {
  if {[lsearch -exact $antenna_blocks [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master "block_diode_$diodes"]
    [$diode findITerm A] connect $net
    set pin [$iterm getBBox]
    $diode setLocation [$pin xMin] [$pin yMin]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
if {$port_diodes} {
  lassign [core_box] core_left core_bottom core_right core_top
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master "port_diode_$diodes"]
    [$diode findITerm A] connect $net
    set pin [$bterm getBBox]
    set x [expr {min(max([um [$pin xMin]], $core_left), $core_right - 2.0)}]
    set y [expr {min(max([um [$pin yMin]], $core_bottom), $core_top - 4.0)}]
    $diode setLocation [dbu $x] [dbu $y]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
if {$diodes > 0} {
  global_connect
  detailed_placement
  check_placement
}
puts "global_route: $diodes diodes at block and port inputs"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Overflow stops the stage here, so no detailed route starts on a
# congested design. The router lets an edge over its adjusted capacity pass
# while real tracks are free, and that counts as overflow too.
utl::teeStringBegin
global_route -congestion_report_file $reports/5_1_congestion.rpt -congestion_iterations 100 -verbose
set messages [utl::teeStringEnd]
if {[regexp {GRT-9010\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks} $messages -> edges tracks]} {
  error "global route overflow: $tracks tracks on $edges gcell edges over the adjusted capacity"
}
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_routed

# Nets ahead of set and reset pins that the global routes leave open to a
# glitch from their neighbours get stronger drivers or buffers from the
# design repair, and timing is repaired only where the global routes broke
# it. The changed nets are then routed again.
lassign [scene_slack slow max] setup_worst
lassign [scene_slack fast min] hold_worst
global_route -start_incremental
repair_design
if {$setup_worst < 0 || $hold_worst < 0} {
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin [expr {$hold_margin / 2.0}]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement
check_antennas -report_file $reports/5_1_antennas.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fillers go in before detailed routing, which then routes round them.
# Decap cells are left out, since they break the kit's Metal1 spacing.
filler_placement $fill_cells
global_connect
check_placement

estimate_parasitics -global_routing
report_stage_timing 5_1_grt
save_stage 5_1_grt
