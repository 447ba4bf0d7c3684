# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ----------------------------------------------------------------------------
set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source $::env(KIT_TCL)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The cell library goes first because it sets the time unit.
read_liberty $::kit(cell_lib_slow)
foreach lib $::kit($design,macro_lib_slow) {
  read_liberty $lib
}
read_lef -tech $::kit(tech_lef)
read_lef $::kit(cell_lef)
foreach lef $::kit($design,macro_lef) {
  read_lef $lef
}

# Cells kept out of the netlist
# Scan flops come in after the floorplan, so synthesis maps plain flops only.
# Latches, the ungated clock gate, tristate drivers and physical cells have no
# place in the design, and delay cells are left to hold repair.
set_dont_use {
  sg13g2_sdf*
  sg13g2_dlh* sg13g2_dll*
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
  sg13g2_dlygate4sd*
  sg13g2_dfrbp_2
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set_thread_count $::env(NUM_CORES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart for the cell count, with logic optimised across them.
set_keep_hierarchy -all -across

set rtl_options {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl -top $design {*}$rtl_options {*}$::env(VERILOG_FILES)
link_design $design
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
file delete -force $results/1_synth_stages
synthesize -stages $results/1_synth_stages

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_usage.txt
report_checks -path_count 5 > $reports/synth_paths.txt
write_netlist -flat -paths $results/1_synth.v
write_netlist $results/1_synth_hier.v

# ----------------------------------------------------------------------------
# Cell count by unit
# ----------------------------------------------------------------------------
# Area of one cell of each kind, from the usage report of the whole design
set usage [open $reports/synth_usage.txt]
set in_total 0
while {[gets $usage line] >= 0} {
  if {[string match "=== design hierarchy ===*" $line]} {
    set in_total 1
  } elseif {$in_total && [regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)\s*$} $line -> count total_area master]} {
    set cell_area($master) [expr {$total_area / $count}]
  }
}
close $usage

# Module of each unit instance, from the hierarchical netlist
set hier [open $results/1_synth_hier.v]
set in_top 0
while {[gets $hier line] >= 0} {
  if {[regexp "^module $design\\M" $line]} {
    set in_top 1
  } elseif {[string match "endmodule*" $line]} {
    set in_top 0
  } elseif {$in_top && [regexp {^  (\S+) \\?(\S+)\s+\(} $line -> master name]} {
    if {![info exists cell_area($master)]} {
      set unit_module($name) $master
    }
  }
}
close $hier

# Standard cells, registers and area of each unit in the flat netlist
set netlist [open $results/1_synth.v]
set units {}
while {[gets $netlist line] >= 0} {
  if {![regexp {^  (\S+) \\?(\S+)\s+\(} $line -> master name]} {
    continue
  }
  set unit "(own logic)"
  set path {}
  foreach part [split $name .] {
    lappend path $part
    if {[string match u_* $part]} {
      set unit [join $path .]
      break
    }
  }
  if {![info exists cell_area($master)] || $cell_area($master) == 0.0} {
    lappend blocks [list $name $master]
    continue
  }
  if {[string match RM_* $master]} {
    lappend macros [list $name $master]
    continue
  }
  if {[lsearch -exact $units $unit] < 0} {
    lappend units $unit
    set cells($unit) 0
    set registers($unit) 0
    set area($unit) 0.0
  }
  incr cells($unit)
  set area($unit) [expr {$area($unit) + $cell_area($master)}]
  if {[regexp {^sg13g2_s?df} $master]} {
    incr registers($unit)
  }
}
close $netlist

set out [open $results/cells.txt w]
puts $out [format "%-40s %-32s %8s %10s %12s" unit module cells registers area_um2]
set total_cells 0
set total_registers 0
set total_area 0.0
foreach unit [lsort $units] {
  set module [expr {[info exists unit_module($unit)] ? $unit_module($unit) : "-"}]
  puts $out [format "%-40s %-32s %8d %10d %12.1f" $unit $module $cells($unit) $registers($unit) $area($unit)]
  incr total_cells $cells($unit)
  incr total_registers $registers($unit)
  set total_area [expr {$total_area + $area($unit)}]
}
puts $out [format "%-40s %-32s %8d %10d %12.1f" "total standard cells" $design $total_cells $total_registers $total_area]
if {[info exists macros]} {
  foreach macro [lsort -index 0 $macros] {
    lassign $macro name master
    puts $out [format "%-40s %-32s %8s %10s %12.1f" $name $master macro - $cell_area($master)]
  }
}
if {[info exists blocks]} {
  foreach block [lsort -index 0 $blocks] {
    lassign $block name master
    puts $out [format "%-40s %-32s %8s %10s %12s" $name $master block - -]
  }
}
close $out
