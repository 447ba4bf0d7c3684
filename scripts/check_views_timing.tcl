# ----------------------------------------------------------------------------
# check_views_timing.tcl : port timing of a block or its wrapper
# ----------------------------------------------------------------------------
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)

# The SPEF is read after the constraints, because a load set after the
# parasitics are reduced is not seen.
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  report_parasitic_annotation -report_unannotated
}
set_cmd_units -time ns

# ----------------------------------------------------------------------------
# Clocks and reference pins
# ----------------------------------------------------------------------------
foreach clock [all_clocks] {
  puts "CHECK period [get_name $clock] [get_property $clock period]"
}

# Early and late clock arrival at each reference pin of the port budgets,
# for the wrapper's copy of the constraints
foreach name $::env(CHECK_REFERENCES) {
  set pin [get_pins $name]
  if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
    error "reference pin $name matches [llength $pin] pins"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts "CHECK reference $name [format %.6f $early] [format %.6f $late]"
}

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------
# The worst setup and hold path of every input and output bit, with the clock
# and the kind of check at its end. A port that no path times is listed as
# such.
proc end_kind {path} {
  if {[$path is_path_delay]} {
    return delay
  } elseif {[$path is_output_delay]} {
    return output
  } elseif {[$path is_check]} {
    return [$path check_role]
  }
  return other
}

foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set line "CHECK port $name $direction"
  foreach delay {max min} {
    set paths [find_timing_paths $side $port -path_delay $delay]
    if {[llength $paths] == 0} {
      append line " none - - -"
      continue
    }
    set path [lindex $paths 0]
    set clock [get_property $path endpoint_clock]
    set clock_name [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
    append line [format " %.6f %s %s %s" [get_property $path slack] $clock_name [end_kind $path] \
      [string map {" " _} [get_full_name [get_property $path endpoint]]]]
  }
  puts $line
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------
# Minimum period checks, which a timing view uses to stand for the setup
# paths inside it
with_output_to_variable report {report_check_types -min_period -verbose -max_count 100000 -digits 6}
set pin ""
foreach line [split $report \n] {
  if {[regexp {^Pin: (\S+)} $line -> pin]} continue
  if {$pin ne "" && [regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
    foreach clock [get_property [get_pins $pin] clocks] {
      puts "CHECK min_period [get_name $clock] $pin $slack"
    }
    set pin ""
  }
}

# Worst setup between registers of one clock, where the netlist shows them
foreach clock [all_clocks] {
  set paths [find_timing_paths -from [all_registers -clock $clock -clock_pins] \
    -to [all_registers -clock $clock -data_pins] -path_delay max -group_path_count 1]
  foreach path $paths {
    if {[$path is_check] && [$path check_role] eq "setup"} {
      puts [format "CHECK internal %s %.6f" [get_name $clock] [get_property $path slack]]
    }
  }
}

report_worst_slack -max -digits 6
report_worst_slack -min -digits 6
puts "CHECK end"
