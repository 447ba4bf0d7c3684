# ----------------------------------------------------------------------------
# view_sdc.tcl : plain hand-off SDC of one level and mode
# ----------------------------------------------------------------------------
source $::env(KIT_TCL)
set level      $::env(VIEW_LEVEL)
set mode       $::env(VIEW_MODE)
set source_sdc $::env(VIEW_SDC)
set out        $::env(VIEW_OUT)

# ----------------------------------------------------------------------------
# Routed level at every corner
# ----------------------------------------------------------------------------
# A hardened block comes as its abstract and its timing view of each corner.
set blocks  [split [string trim $::env(VIEW_BLOCKS)]]
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  set libs [concat $::kit(cell_lib_$corner) $::kit($level,macro_lib_$corner) [lsearch -all -inline $blocks *_$corner.lib]]
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

read_lef $::kit(tech_lef)
foreach lef [concat $::kit(cell_lef) $::kit($level,macro_lef) [lsearch -all -inline $blocks *.lef]] {
  read_lef $lef
}
read_verilog $::env(VIEW_NETLIST)
link_design $level
read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------------
# Constraints as sign-off reads them
# ----------------------------------------------------------------------------
# Sign-off sets SIGNOFF_MODE, leaves KFP_VIEWS unset and marks the tree as
# built, so that the helper picks reference pins from propagated clocks.
set environment {SIGNOFF_MODE 1 KFP_VIEWS 0}
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(KFP_VIEWS)
set ::clock_tree_built 1
if {[catch { source $source_sdc } message]} {
  puts "view_sdc: FAIL, $source_sdc does not read as sign-off reads it: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Translation
# ----------------------------------------------------------------------------
set allowed {create_clock create_generated_clock set_clock_uncertainty set_clock_groups set_propagated_clock
             set_timing_derate set_case_analysis set_driving_cell set_load set_input_transition
             set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
             set_disable_timing set_max_transition set_max_capacitance set_max_fanout}
set queries {get_ports get_pins get_clocks get_cells get_nets all_inputs all_outputs all_clocks all_registers}
set helper  /opt/signoff/sdc.tcl
set words   {}
set view    {}

proc refuse {number text reason} {
  error "$::source_sdc:$number: $reason: [string trim [lindex [split $text \n] 0]]"
}

# Comment lines waiting for the command below them. Above an environment
# test only the labels stay, since the prose explains the test itself.
proc place_comments {pending {labels_only 0}} {
  foreach line $pending {
    if {$labels_only && ([llength [regexp -all -inline {\S+} $line]] > 6 || [string match *.* $line])} continue
    lappend ::view $line
  }
}

proc translate {text first} {
  set pending {}
  set command ""
  set number [expr {$first - 1}]
  foreach line [split $text \n] {
    incr number
    if {$command eq ""} {
      set line [string trim $line]
      if {$line eq ""} {
        place_comments $pending
        set pending {}
        lappend ::view ""
        continue
      }
      if {[string index $line 0] eq "#"} {
        lappend pending $line
        continue
      }
      set start $number
    }
    append command $line \n
    if {![info complete $command]} continue
    set command [string trim $command]

    # Environment test, resolved as sign-off runs it
    if {[regexp {^if\s} $command]} {
      if {[catch {llength $command} count] || $count != 3 ||
          ![regexp {^(!?)\[info exists ::env\((\w+)\)\]$} [lindex $command 1] -> negated name] ||
          ![dict exists $::environment $name]} {
        refuse $start $command "no plain form of this test"
      }
      place_comments $pending 1
      set pending {}
      if {[dict get $::environment $name] != ($negated eq "!")} {
        set body [lindex $command 2]
        regexp {^\s*} $body lead
        translate [string trim $body] [expr {$start + [regexp -all \n $lead]}]
      }
      set command ""
      continue
    }

    place_comments $pending
    set pending {}
    statement $command $start
    set command ""
  }
  if {$command ne ""} {
    refuse $start $command "unfinished command"
  }
  place_comments $pending
}

proc statement {command number} {
  if {$command eq "source $::helper"} return

  # Reference pin of a clock, named literally
  if {[regexp {^set (\w+)\s+\[at_mean_arrival (\w+)\]$} $command -> name clock]} {
    set arrival [at_mean_arrival $clock]
    if {[llength $arrival] != 4} {
      refuse $number $command "no reference pin for $clock"
    }
    set pin [get_full_name [lindex $arrival end]]
    dict set ::words "{*}\$$name" "-clock $clock -reference_pin \[get_pins {$pin}\]"
    lappend ::view "# Delays on $clock count from its arrival at the register clock pin that" \
                   "# lies nearest the tree's mean arrival at the slow, typical and fast corners."
    return
  }

  # Object query held in a variable
  if {[regexp {^set (\w+)\s+(\[(\w+) [^][$]*\])$} $command -> name query head] && $head in $::queries} {
    dict set ::words "\$$name" $query
    return
  }

  # Plain command. Longer variable names go first, so that no name is read
  # as the start of another. The checks run on the text without them, since
  # a pin name may hold brackets and dollar signs.
  set mapping {}
  set removal {}
  foreach word [lsort -command {apply {{a b} { expr {[string length $b] - [string length $a]} }}} [dict keys $::words]] {
    lappend mapping $word [dict get $::words $word]
    lappend removal $word ""
  }
  set bare [string map $removal $command]
  if {[string first "\$" $bare] >= 0 || [string first "\{*\}" $bare] >= 0} {
    refuse $number $command "variable with no plain value"
  }
  if {[lindex [split $bare] 0] ni $::allowed} {
    refuse $number $command "not a plain SDC command"
  }
  foreach {- head} [regexp -all -inline {\[([^]\s]+)} $bare] {
    if {$head ni $::queries} {
      refuse $number $command "not an object query: \[$head"
    }
  }
  lappend ::view {*}[split [string map $mapping $command] \n]
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
if {[catch {
  set stream [open $source_sdc]
  set lines [split [read $stream] \n]
  close $stream
  set rule "# [string repeat - 76]"
  if {[lindex $lines 0] ne $rule || [lindex $lines 2] ne $rule ||
      ![regexp {^# \S+ : (.+)$} [lindex $lines 1] -> description]} {
    error "$source_sdc: no banner in the first three lines"
  }

  translate [join [lrange $lines 3 end] \n] 4

  lappend view "" $rule "# Routed layout" $rule \
    "# The netlist and parasitics are the routed ones, so the built tree is timed," \
    "# and the derates above apply early and late." \
    "set_operating_conditions -analysis_type on_chip_variation" \
    "set_propagated_clock \[all_clocks\]"

  set text [join [list $rule "# [file tail $out] : $description, as handed off" $rule \
    "# Generated by scripts/view_sdc.tcl from $source_sdc" \
    "# and the routed netlist and parasitics. Do not edit." {*}$view] \n]
  regsub -all {\n{3,}} $text "\n\n" text

  set stream [open $out.new w]
  puts $stream [string trim $text]
  close $stream
  file rename -force $out.new $out
  puts "view_sdc: $out written"
} message]} {
  puts "view_sdc: FAIL, $message"
  exit 1
}
