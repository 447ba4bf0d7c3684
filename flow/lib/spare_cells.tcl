# ----------------------------------------------------------------------------
# spare_cells.tcl : spare groups on a grid over logic regions
# ----------------------------------------------------------------------------
# A group is two rows of cells, row 0 of the group on a row of the core and
# row 1 on the row above it. The groups are placed before global placement
# and held fixed (FIRM, FIXED in the DEF) and dont-touch, so that the placer, the repairs and the
# scan stitch leave them as they are.

# ----------------------------------------------------------------------------
# Footprint
# ----------------------------------------------------------------------------
# Cells of each group row in order, with their widths in database units
proc spare_rows_of_group {} {
  set db [ord::get_db]
  set rows {{} {}}
  foreach entry $::spare_group {
    lassign $entry role master_name row tie
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare_cells: no cell $master_name in the libraries"
    }
    lset rows $row [concat [lindex $rows $row] [list [list $role $master]]]
  }
  return $rows
}

proc spare_row_width {cells} {
  set width 0
  foreach cell $cells {
    incr width [[lindex $cell 1] getWidth]
  }
  return $width
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ----------------------------------------------------------------------------
# Obstacles and rows
# ----------------------------------------------------------------------------
# Every blockage, hard or soft, and every instance that already has a
# place: macros, clock gates, the reset synchroniser and earlier groups.
# Macros and blocks keep a clearance beyond their halo, where the routes
# into their pins crowd.
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? [dbu $::spare_macro_clearance] : 0}]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

# Row pieces keyed by their lower edge
proc spare_row_pieces {} {
  set pieces [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing] $box]
  }
  return $pieces
}

# Cell boxes and orientations for a group whose rows start at x on the rows
# at y0 and y1, or an empty list where a cell leaves the rows
proc spare_layout {x y0 y1 pieces group_rows} {
  set placed {}
  foreach y [list $y0 $y1] cells $group_rows {
    if {![dict exists $pieces $y]} {
      return {}
    }
    set left $x
    set right [expr {$x + [spare_row_width $cells]}]
    set piece ""
    foreach candidate [dict get $pieces $y] {
      lassign $candidate x_min x_max
      if {$x_min <= $left && $right <= $x_max} {
        set piece $candidate
        break
      }
    }
    if {$piece eq ""} {
      return {}
    }
    lassign $piece x_min x_max orient site
    set cursor [expr {$x_min + (($left - $x_min) / $site) * $site}]
    foreach cell $cells {
      lassign $cell role master
      set width [$master getWidth]
      lappend placed [list $role $master $orient [list $cursor $y [expr {$cursor + $width}] [expr {$y + [$master getHeight]}]]]
      set cursor [expr {$cursor + $width}]
    }
  }
  return $placed
}

proc spare_layout_free {layout obstacles} {
  foreach cell $layout {
    set box [lindex $cell 3]
    foreach obstacle $obstacles {
      if {[boxes_overlap $box $obstacle]} {
        return 0
      }
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
proc spare_group_create {index layout} {
  set block [ord::get_db_block]
  set tie_nets [dict create]
  set insts [dict create]
  foreach cell $layout {
    lassign $cell role master orient box
    set inst [odb::dbInst_create $block $master "$::spare_prefix${index}_$role"]
    $inst setOrient $orient
    $inst setLocation [lindex $box 0] [lindex $box 1]
    $inst setPlacementStatus FIRM
    dict set insts $role $inst
    if {[string match tie_* $role]} {
      set net [odb::dbNet_create $block "$::spare_prefix${index}_${role}_net"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      dict set tie_nets $role $net
    }
  }

  # Every input of the logic on its tie. The Liberty view makes the flops'
  # CLK a clock pin, and it is tied like the others.
  set loads [dict create]
  foreach entry $::spare_group {
    lassign $entry role master_name row tie
    if {$tie eq ""} {
      continue
    }
    foreach iterm [[dict get $insts $role] getITerms] {
      set mterm [$iterm getMTerm]
      if {![$iterm isInputSignal] || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set held [expr {[lsearch -exact $::spare_high_pins [$mterm getName]] >= 0 ? "tie_high" : $tie}]
      $iterm connect [dict get $tie_nets $held]
      dict incr loads $held
    }
  }
  dict for {tie count} $loads {
    if {$count > 8} {
      error "spare_cells: $tie of group $index holds $count pins, more than 8"
    }
  }

  dict for {role inst} $insts {
    $inst setDoNotTouch 1
  }
  dict for {role net} $tie_nets {
    $net setDoNotTouch 1
  }
}

# Groups on a grid of at most the pitch over a region, each on the free
# place nearest its grid point within the grid cell, clear of the keep-outs
# given in um. A grid cell with no free place gets no group.
proc spare_grid {region_name region first_index {keepouts {}}} {
  lassign $region x0 y0 x1 y1
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $::spare_pitch - 1e-6)))}]
  set rows    [expr {max(1, int(ceil(($y1 - $y0) / $::spare_pitch - 1e-6)))}]
  set step_x  [expr {($x1 - $x0) / $columns}]
  set step_y  [expr {($y1 - $y0) / $rows}]
  set group_rows [spare_rows_of_group]
  set group_width [expr {max([spare_row_width [lindex $group_rows 0]], [spare_row_width [lindex $group_rows 1]])}]
  set pieces [spare_row_pieces]
  set row_levels [lsort -integer [dict keys $pieces]]
  set row_height [[lindex [lindex [lindex $group_rows 0] 0] 1] getHeight]
  set obstacles [spare_obstacles]
  foreach box $keepouts {
    lappend obstacles [lmap value $box {dbu $value}]
  }
  set index $first_index
  set skipped 0

  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set cell_x0 [dbu [expr {$x0 + $i * $step_x}]]
      set cell_y0 [dbu [expr {$y0 + $j * $step_y}]]
      set cell_x1 [dbu [expr {$x0 + ($i + 1) * $step_x}]]
      set cell_y1 [dbu [expr {$y0 + ($j + 1) * $step_y}]]
      set centre_x [expr {($cell_x0 + $cell_x1) / 2}]
      set centre_y [expr {($cell_y0 + $cell_y1) / 2}]

      # Candidates inside the grid cell, nearest the centre first
      set candidates {}
      foreach level $row_levels {
        set top [expr {$level + 2 * $row_height}]
        if {$level < $cell_y0 || $top > $cell_y1 || ![dict exists $pieces [expr {$level + $row_height}]]} {
          continue
        }
        for {set x [expr {$cell_x0}]} {$x + $group_width <= $cell_x1} {incr x [dbu 4.8]} {
          set distance [expr {abs($x + $group_width / 2 - $centre_x) + abs($level + $row_height - $centre_y)}]
          lappend candidates [list $distance $x $level]
        }
      }
      set layout {}
      foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x level
        set layout [spare_layout $x $level [expr {$level + $row_height}] $pieces $group_rows]
        if {[llength $layout] > 0 && [spare_layout_free $layout $obstacles]} {
          break
        }
        set layout {}
      }
      if {[llength $layout] == 0} {
        incr skipped
        continue
      }
      spare_group_create $index $layout
      foreach cell $layout {
        lappend obstacles [lindex $cell 3]
      }
      incr index
    }
  }
  puts [format "spare_cells: %s, %d by %d grid of %.1f x %.1f um, %d groups, %d grid cells without room" \
    $region_name $columns $rows $step_x $step_y [expr {$index - $first_index}] $skipped]
  return $index
}

proc spare_count {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp [format {^%s([0-9]+)_} $::spare_prefix] [$inst getName] -> group]} {
      dict incr groups $group
    }
  }
  return $groups
}
