# ----------------------------------------------------------------------------
# check_views_abstract.tcl : routed block or its abstract in a chip
# ----------------------------------------------------------------------------
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
set db   [ord::get_db]
set tech [$db getTech]
puts "CHECK units [$tech getDbUnitsPerMicron]"

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc routing_layer {layer} {
  return [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING"}]
}

# ----------------------------------------------------------------------------
# Routed block
# ----------------------------------------------------------------------------
if {$::env(CHECK_SIDE) eq "routed"} {
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  puts "CHECK die [box_text [$block getDieArea]]"

  # Pins
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts "CHECK pin [$bterm getName] [$bterm getSigType] [$bterm getIoType] [[$box getTechLayer] getName] [box_text $box]"
      }
    }
  }

  # Extent of what the block draws on each routing layer
  proc extend {layer x0 y0 x1 y1} {
    if {![info exists ::used($layer)]} {
      set ::used($layer) [list $x0 $y0 $x1 $y1]
      return
    }
    lassign $::used($layer) a b c d
    set ::used($layer) [list [expr {min($a, $x0)}] [expr {min($b, $y0)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
  }

  # Wire points, each on the layer that the decoder stands on
  set decoder [odb::dbWireDecoder]
  set point_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set extents [dict create]
      $decoder begin $wire
      for {set code [$decoder next]} {$code != $odb::dbWireDecoder_END_DECODE} {set code [$decoder next]} {
        if {$code ni $point_codes} continue
        set layer [$decoder getLayer]
        if {![routing_layer $layer]} continue
        lassign [$decoder getPoint] x y
        set name [$layer getName]
        if {[dict exists $extents $name]} {
          lassign [dict get $extents $name] a b c d
          dict set extents $name [list [expr {min($a, $x)}] [expr {min($b, $y)}] [expr {max($c, $x)}] [expr {max($d, $y)}]]
        } else {
          dict set extents $name [list $x $y $x $y]
        }
      }
      dict for {name extent} $extents {
        extend $name {*}$extent
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {[routing_layer $layer]} {
          extend [$layer getName] {*}[box_text $box]
        }
      }
    }
  }

  # An instance counts with its whole outline on every layer that its
  # master draws pins or obstructions on.
  set master_layers [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $master_layers $name]} {
      set boxes [$master getObstructions]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          lappend boxes {*}[$mpin getGeometry]
        }
      }
      set layers {}
      foreach box $boxes {
        set layer [$box getTechLayer]
        if {[routing_layer $layer]} {
          lappend layers [$layer getName]
        }
      }
      dict set master_layers $name [lsort -unique $layers]
    }
    foreach layer [dict get $master_layers $name] {
      extend $layer {*}[box_text [$inst getBBox]]
    }
  }
  foreach layer [lsort [array names used]] {
    puts "CHECK used $layer [join $used($layer)]"
  }
  puts "CHECK end"
  exit
}

# ----------------------------------------------------------------------------
# Abstract in a chip
# ----------------------------------------------------------------------------
# The wrapper chip has the block in the middle of a core with room around it.
set master [$db findMaster $::env(CHECK_LEVEL)]
if {$master eq "NULL"} {
  error "no macro $::env(CHECK_LEVEL) in the abstract"
}
puts "CHECK size [$master getWidth] [$master getHeight] [$master getType]"

read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)

set margin 100.0
set width  [expr {double([$master getWidth]) / [$tech getDbUnitsPerMicron]}]
set height [expr {double([$master getHeight]) / [$tech getDbUnitsPerMicron]}]
initialize_floorplan -site $::env(CHECK_SITE) \
  -die_area [list 0 0 [expr {$width + 4 * $margin}] [expr {$height + 4 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + 3 * $margin}] [expr {$height + 3 * $margin}]]

set block [ord::get_db_block]
set inst [$block findInst $::env(CHECK_INSTANCE)]
set origin [expr {round(2 * $margin * [$tech getDbUnitsPerMicron])}]
$inst setOrient R0
$inst setOrigin $origin $origin
$inst setPlacementStatus FIRM
puts "CHECK placed $origin $origin [box_text [$inst getBBox]]"

# Pins and obstructions of the master, in its own coordinates
foreach mterm [$master getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set layer_name [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
      puts "CHECK pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] $layer_name [box_text $box]"
      incr shapes
    }
  }
  if {$shapes == 0} {
    puts "CHECK pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] - - - - -"
  }
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    puts "CHECK obstruction [$layer getName] [box_text $box]"
  }
}

# Each terminal of the placed block, where the chip will reach it
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] ni {POWER GROUND}} {
    puts "CHECK terminal [$mterm getName] [box_text [$iterm getBBox]]"
  }
}

# The chip's supplies join the block's supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    set net [$iterm getNet]
    puts "CHECK supply [$mterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
}
puts "CHECK end"
