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

# The row cutting left one whole row under bank 1 of the lane, and the grid
# then drew Metal1 rails across the bank, which shorted with its
# obstructions. Any row that still meets a macro is split round it and its
# halo.
proc split_rows_at_macros {halo_x} {
  set block [ord::get_db_block]
  set halo [dbu $halo_x]
  set split 0
  set again 1
  while {$again} {
    set again 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      foreach inst [block_instances] {
        set macro [$inst getBBox]
        if {!([$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax]
              && [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax])} {
          continue
        }
        set site [$row getSite]
        set pitch [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set parts [list [list [$box xMin] [expr {[$macro xMin] - $halo}]] \
          [list [expr {[$macro xMax] + $halo}] [$box xMax]]]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set index 0
        foreach part $parts {
          lassign $part left right
          set first [expr {int(ceil(double($left - [$box xMin]) / $pitch)) * $pitch + [$box xMin]}]
          set count [expr {($right - $first) / $pitch}]
          if {[um [expr {$count * $pitch}]] >= 10.0} {
            odb::dbRow_create $block ${name}_$index $site $first $y $orient HORIZONTAL $count $pitch
          }
          incr index
        }
        incr split
        set again 1
        break
      }
      if {$again} {
        break
      }
    }
  }
  puts "split_rows_at_macros: $split rows split round macros"
}
split_rows_at_macros $halo_x

report_design_area
save_stage 2_2_scan
