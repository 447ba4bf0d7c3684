# ----------------------------------------------------------------------------
# pdn.tcl : supply nets and power grid
# ----------------------------------------------------------------------------
source flow/lib/common.tcl

load_stage 2_2_scan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The SRAMs' supply pins carry a '!' and the array supply has its own pin,
# both on the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
source flow/$design/pdn.tcl
pdngen

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# A level that is fed only at its die edges gets supply pins at the strap
# ends there alone, each over the margin outside the core, so that its
# abstract offers exactly the points that the chip must feed.
if {[info exists feed_edges]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set feed_layer [[ord::get_db_tech] findLayer $supply_layer]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      set port [odb::dbBTerm_create $net $name]
    }
    $port setSigType [$net getSigType]
    $port setIoType INOUT
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
    set ends [dict create]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $feed_layer} {
          continue
        }
        foreach edge $feed_edges {
          switch $edge {
            west { set span [list [$die xMin] [$core xMin]] }
            east { set span [list [$core xMax] [$die xMax]] }
            default { error "feed edge $edge: the $supply_layer straps run east-west" }
          }
          if {[$box xMin] > [lindex $span 0] || [$box xMax] < [lindex $span 1]} {
            continue
          }
          set pin [odb::dbBPin_create $port]
          odb::dbBox_create $pin $feed_layer [lindex $span 0] [$box yMin] [lindex $span 1] [$box yMax]
          $pin setPlacementStatus FIRM
          dict incr ends $edge
        }
      }
    }
    foreach edge $feed_edges {
      if {![dict exists $ends $edge]} {
        error "no $supply_layer strap of $name reaches the $edge die edge"
      }
      puts "feed points: $name at [dict get $ends $edge] strap ends on the $edge edge, $supply_layer"
    }
  }
}

check_supply_pins
save_stage 2_3_pdn
