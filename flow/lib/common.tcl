# ----------------------------------------------------------------------------
# common.tcl : views, stage databases and flow checks
# ----------------------------------------------------------------------------
set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source $::env(KIT_TCL)
source $::env(LAYOUT_HOOKS)
source flow/$design/setup.tcl
source flow/lib/spare_group.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Hardened blocks come in as an abstract LEF and a slow Liberty view.
proc read_lefs {} {
  read_lef $::kit(tech_lef)
  read_lef $::kit(cell_lef)
  foreach lef $::kit($::design,macro_lef) {
    read_lef $lef
  }
  foreach view $::env(BLOCK_VIEWS) {
    if {[file extension $view] eq ".lef"} {
      read_lef $view
    }
  }
}

# With several corners each gets its own libraries. A block's view for a
# corner lies beside its slow view, named after the corner.
proc read_libs {{corners slow}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set options {}
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    set libs [concat [list $::kit(cell_lib_$corner)] $::kit($::design,macro_lib_$corner)]
    foreach view $::env(BLOCK_VIEWS) {
      if {[string match *_slow.lib $view]} {
        lappend libs [string map [list _slow.lib _$corner.lib] $view]
      }
    }
    foreach lib $libs {
      read_liberty {*}$options $lib
    }
    set ::corner_libs($corner) $libs
  }

  # Cells that repairs must not pick
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_*}
}

# A constraint that matches nothing stops the run. With several corners the
# scan shift mode is timed beside the functional one, each corner in a
# scene of its own, so that repairs also see shift paths between the clocks.
proc read_constraints {} {
  set corners [array names ::corner_libs]
  set modes [expr {[llength $corners] > 1 && [info exists ::env(SHIFT_SDC_FILE)]}]
  utl::teeStringBegin
  if {$modes} {
    set_mode func
  }
  read_sdc $::env(SDC_FILE)
  if {$modes} {
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    foreach corner $corners {
      define_scene shift_$corner -mode shift -liberty $::corner_libs($corner)
    }
  }
  set messages [utl::teeStringEnd]
  set unmatched {}
  foreach line [split $messages \n] {
    if {[regexp {WARNING STA-[0-9]+\].* not found} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched] > 0} {
    error "constraints that match nothing in $::env(SDC_FILE):\n[join $unmatched \n]"
  }
  source $::kit(platform_dir)/setRC.tcl
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
# Stages after the clock tree read the constraints with the tree built, so
# that port delays count from the registers' mean clock arrival.
proc load_stage {name {corners slow} {tree_built 0}} {
  read_db $::results/$name.odb
  read_libs $corners
  set ::clock_tree_built $tree_built
  read_constraints
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Instances of one master, in the order of their names
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc is_spare {inst} {
  return [string match "${::spare_prefix}*" [$inst getName]]
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Nets from each macro pin back to the first gate with more than one
# input, each with that pin as its only load, and the cells that drive
# them. Marked dont-touch, the nets take no repair buffer and the cells are
# never resized into delay cells, so hold delay for one branch of a select
# in front of the pin goes on that branch and not on the path that the
# branches share.
proc hold_shared_segments {patterns} {
  set block [ord::get_db_block]
  set held 0
  foreach pattern $patterns {
    lassign [split $pattern /] inst_name pin_pattern
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "hold_shared_segments: no instance $inst_name"
    }
    foreach iterm [$inst getITerms] {
      if {![string match $pin_pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      while {1} {
        set loads 0
        set driver NULL
        foreach term [$net getITerms] {
          if {[$term isOutputSignal]} {
            set driver $term
          } elseif {[$term isInputSignal]} {
            incr loads
          }
        }
        if {$loads != 1 || $driver eq "NULL"} {
          break
        }
        $net setDoNotTouch 1
        [$driver getInst] setDoNotTouch 1
        incr held
        set inputs {}
        foreach term [[$driver getInst] getITerms] {
          if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend inputs $term
          }
        }
        if {[llength $inputs] != 1} {
          break
        }
        set net [[lindex $inputs 0] getNet]
      }
    }
  }
  puts "hold_shared_segments: $held nets held"
  return $held
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Checks that stop the flow
# ----------------------------------------------------------------------------
# Every macro and block lies inside the core, on the manufacturing grid, in
# an orientation that its LEF allows, and clear of every other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set faults {}
  set macros [block_instances]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    set master [$inst getMaster]
    set turned [string match *R90* $orient]
    if {$turned && ![$master getSymmetryR90]} {
      lappend faults "$name is turned but its master has no R90 symmetry"
    }
    if {[string match M* $orient] && !([$master getSymmetryX] || [$master getSymmetryY])} {
      lappend faults "$name is mirrored but its master has no X or Y symmetry"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "check_macros: [llength $macros] macros legal"
}

# Every supply pin of every instance is on a supply net.
proc check_supply_pins {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] unconnected supply pins, such as [lrange $faults 0 9]"
  }
  puts "check_supply_pins: every supply pin is connected"
}

# Each signal port that is used meets exactly one buffer or delay cell,
# besides antenna diodes. The clock ports are left out.
proc check_port_buffers {skipped} {
  set faults {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $skipped $name] >= 0} {
      continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![string match sg13g2_antenna* [$master getName]]} {
        lappend cells [$master getName]
      }
    }
    if {[llength $cells] == 0} {
      continue
    }
    if {[llength $cells] != 1 || ![regexp {^sg13g2_(buf|dlygate)} [lindex $cells 0]]} {
      lappend faults "$name ([join $cells {, }])"
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] ports without a buffer of their own: [join [lrange $faults 0 9] {; }]"
  }
  puts "check_port_buffers: every signal port has a buffer of its own"
}

# A port that repair joined straight to logic, or to an inverter, gets its
# buffer back. After the top's tree, repair had joined img_valid to a gate of
# the image router, and in a later build to an inverter.
# Keeping every port buffer instead slowed the top by 0.28 ns and crowded
# the lane edges at the centre line.
proc mend_port_buffers {skipped buffer} {
  set mended 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
        || [lsearch -exact $skipped $name] >= 0} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_antenna* $master]} {
        lappend loads $master
      }
    }
    if {[llength $loads] > 1 || ([llength $loads] == 1 && ![regexp {^sg13g2_(buf|dlygate)} [lindex $loads 0]])} {
      insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name port_buffer -net_name port_net
      incr mended
    }
  }
  puts "mend_port_buffers: $mended input ports given a buffer again"
}

# No endpoint escapes the constraints. The spare flops' clock pins are
# tied low by design, so they alone may stand as unclocked, and only when
# the count of unclocked pins is exactly theirs.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
  set messages [string trim [utl::teeStringEnd]]
  set spare_pins 0
  set kept {}
  foreach line [split $messages \n] {
    if {[regexp [format {^\s*%s[0-9]+_flop_[0-9]+/CLK$} $::spare_prefix] $line]} {
      incr spare_pins
    } else {
      lappend kept $line
    }
  }
  set messages {}
  foreach line $kept {
    if {[regexp {There are ([0-9]+) unclocked register/latch pins} $line -> count] && $count == $spare_pins} {
      continue
    }
    lappend messages $line
  }
  set messages [string trim [join $messages \n]]
  if {$messages ne ""} {
    error "check_setup:\n$messages"
  }
  puts "check_constrained: every endpoint is constrained, $spare_pins spare flop clock pins tied low"
}

# ----------------------------------------------------------------------------
# Placement helpers
# ----------------------------------------------------------------------------
# Put a cell on the row and site nearest to a point, in the row's
# orientation, and hold it there.
proc place_near {inst x y} {
  set best ""
  set best_distance 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] > $x || [um [$box xMax]] < $x} {
      continue
    }
    set distance [expr {abs([um [$box yMin]] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no row near ($x, $y) for [$inst getName]"
  }
  set box [$best getBBox]
  set site [$best getSpacing]
  set width [[$inst getMaster] getWidth]
  set column [expr {min(([dbu $x] - [$box xMin]) / $site, ([$box xMax] - $width - [$box xMin]) / $site)}]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {[$box xMin] + $column * $site}] [$box yMin]
  $inst setPlacementStatus FIRM
}

# Hard blockages over each macro and its halo, and over strips narrower than
# the limit between a macro and the core edge or another macro, so that no
# cell lands in a halo or a sliver. The halo blockage is kept beside the row
# cutting, which has left one whole row under a bank.
proc block_keepouts {halo limit} {
  lassign $halo halo_x halo_y
  lassign [core_box] core_left core_bottom core_right core_top
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [block_instances]
  set count 0
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    # Nearest obstacle on each side
    set west [$core xMin]
    set east [$core xMax]
    set south [$core yMin]
    set north [$core yMax]
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set o [$other getBBox]
      if {[$o yMin] < $y1 && [$o yMax] > $y0} {
        if {[$o xMax] <= $x0} { set west [expr {max($west, [$o xMax])}] }
        if {[$o xMin] >= $x1} { set east [expr {min($east, [$o xMin])}] }
      }
      if {[$o xMin] < $x1 && [$o xMax] > $x0} {
        if {[$o yMax] <= $y0} { set south [expr {max($south, [$o yMax])}] }
        if {[$o yMin] >= $y1} { set north [expr {min($north, [$o yMin])}] }
      }
    }
    create_blockage -region [list [expr {max([um $x0] - $halo_x, $core_left)}] [expr {max([um $y0] - $halo_y, $core_bottom)}] \
      [expr {min([um $x1] + $halo_x, $core_right)}] [expr {min([um $y1] + $halo_y, $core_top)}]]
    set strips {}
    if {$x0 > $west && [um [expr {$x0 - $west}]] < $limit} { lappend strips [list $west $y0 $x0 $y1] }
    if {$east > $x1 && [um [expr {$east - $x1}]] < $limit} { lappend strips [list $x1 $y0 $east $y1] }
    if {$y0 > $south && [um [expr {$y0 - $south}]] < $limit} { lappend strips [list $x0 $south $x1 $y0] }
    if {$north > $y1 && [um [expr {$north - $y1}]] < $limit} { lappend strips [list $x0 $y1 $x1 $north] }
    foreach strip $strips {
      lassign $strip a b c d
      create_blockage -region [list [um $a] [um $b] [um $c] [um $d]]
      incr count
    }
  }
  puts "block_keepouts: [llength $macros] macro halos and $count strips under $limit um blocked"
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast one, each the worst slack
# and the total negative slack of that scene, into the stage's report and
# one summary line in the log
proc scene_named {name} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq $name} {
      return $scene
    }
  }
  error "no scene $name"
}

proc scene_slack {corner side} {
  set scene [scene_named $corner]
  return [list [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

proc report_stage_timing {stage} {
  set report $::reports/${stage}_timing.rpt
  set stream [open $report w]
  close $stream
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
  report_clock_skew -digits 3 >> $report
  report_clock_latency -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report

  # Clock-gate enables, timed against the gate's own clock pin
  set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*" *]
  if {[llength $gates] > 0} {
    set enables [get_pins -of_objects $gates -filter "name == GATE"]
    report_checks -to $enables -path_delay max -scenes slow -format full_clock_expanded -digits 3 >> $report
    report_checks -to $enables -path_delay min -scenes fast -format full_clock_expanded -digits 3 >> $report
  }

  lassign [scene_slack slow max] setup_worst setup_total
  lassign [scene_slack fast min] hold_worst hold_total
  set summary [format "%s: setup slow WNS %.3f TNS %.3f, hold fast WNS %.3f TNS %.3f" \
    $stage $setup_worst $setup_total $hold_worst $hold_total]
  if {![catch {scene_named shift_slow}]} {
    report_checks -path_delay min -scenes {shift_slow shift_fast} -group_path_count 5 -digits 3 >> $report
    set shift_worst [expr {min([lindex [scene_slack shift_slow min] 0], [lindex [scene_slack shift_fast min] 0])}]
    append summary [format ", shift hold WNS %.3f" $shift_worst]
  }
  set stream [open $report a]
  puts $stream "\n$summary"
  close $stream
  puts $summary
}
