# ----------------------------------------------------------------------------
# boundary_timing.tcl : each side's share of the lane port paths
# ----------------------------------------------------------------------------
# The lane is timed alone with its own SDC (view lane), or the top with its
# lanes read flat (view flat). Times count from the mean clock arrival at the
# lane's registers, as the lane's port budgets do.
set view $::env(BOUNDARY_VIEW)
set side $::env(BOUNDARY_SIDE)

if {$view eq "flat"} {
  source [file join [file dirname [info script]] check_flat_timing_read.tcl]
  set lanes [split [string trim $::env(CHECK_LANES)]]
} else {
  source $::env(KIT_TCL)
  set corner $::env(CHECK_CORNER)
  read_liberty $::kit(cell_lib_$corner)
  foreach lib $::kit(kfp_lane,macro_lib_$corner) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLISTS)
  link_design kfp_lane
  read_spef $::env(CHECK_LANE_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  set lanes {""}
}
set period [get_property [get_clocks clk] period]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
# Name, direction, ports and the endpoints that count: registers, the lane
# clock gate's enable, or any.
set interfaces {
  rst_n         in  {rst_n}                    register
  valid_gate    in  {ray_valid img_valid}      gate
  valid_port    in  {ray_valid img_valid}      register
  ray_data      in  {ray_data*}                register
  img_data      in  {img_first img_data*}      register
  cnt_ready     in  {cnt_ready}                register
  ray_ready     out {ray_ready}                any
  img_ready     out {img_ready}                any
  cnt_data      out {cnt_valid cnt_data*}      any
}

# ----------------------------------------------------------------------------
# Port budgets of the lane view
# ----------------------------------------------------------------------------
# The SDC may set its delays through variables and helpers, so the budgets are
# read back from the session. write_sdc gives one line for each port and
# bound, which a safe interpreter runs with stand-ins for the SDC commands.
# The smaller of the rise and fall figures counts.
proc port_budgets {period} {
  set channel [file tempfile path boundary.sdc]
  close $channel
  write_sdc $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  file delete $path

  set reader [interp create -safe]
  $reader eval {
    set budgets {}
    set periods {}
    proc unknown {args} {}
    proc get_ports {args} { list ports [lindex $args end] }
    proc get_clocks {args} { list clocks [lindex $args end] }
    proc get_pins {args} { list pins [lindex $args end] }
    proc create_clock {args} {
      dict set ::periods [lindex $args [expr {[lsearch -exact $args -name] + 1}]] \
        [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
    }
    proc external {direction arguments} {
      set value {}
      set clock {}
      set ports {}
      set sides {min max}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
          -clock         { incr index; set clock [lindex $arguments $index 1] }
          -reference_pin { incr index }
          -min           { set sides min }
          -max           { set sides max }
          default {
            if {[lindex $word 0] eq "ports"} {
              set ports [lindex $word 1]
            } elseif {[string is double -strict $word]} {
              set value $word
            }
          }
        }
      }
      if {$clock ne "clk" || "max" ni $sides || $value eq ""} return
      foreach port $ports {
        set key [list $port $direction]
        if {![dict exists $::budgets $key] || $value < [dict get $::budgets $key]} {
          dict set ::budgets $key $value
        }
      }
    }
    proc set_input_delay {args} { external in $args }
    proc set_output_delay {args} { external out $args }
  }
  $reader eval $text
  set budgets [$reader eval {set budgets}]
  set periods [$reader eval {set periods}]
  interp delete $reader

  # The written SDC must be in the session's time unit
  if {![dict exists $periods clk] || abs([dict get $periods clk] - $period) > 1e-4} {
    error "the written SDC gives no period of $period for clk: $periods"
  }
  return $budgets
}

# ----------------------------------------------------------------------------
# Mean clock arrival at each lane's registers
# ----------------------------------------------------------------------------
# Early and late latency of the rising edge, averaged over the flip-flops.
# Macros and clock gates are no sinks of the tree and are left out.
proc lane_clock {prefix} {
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
    set name [get_full_name $pin]
    if {![string match "${prefix}*" $name]} continue
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match RM_* $cell] || [string match *gcp* $cell]} continue
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> rise_early rise_late]} {
      error "no rising clock arrival at $name: $text"
    }
    lappend early $rise_early
    lappend late $rise_late
  }
  if {![llength $early]} {
    error "no registers under '$prefix'"
  }
  list [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] \
       [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [llength $early]
}

# ----------------------------------------------------------------------------
# Split point of one path
# ----------------------------------------------------------------------------
# The split is the lane's port buffer: its input for a lane input, its output
# for a lane output. In the lane alone that is the first or last instance
# pin, in the flat design the first or last pin under the lane's instance.
# Paths are read through their own methods, because the layout tool's
# get_property fails on path points after about a thousand paths.
proc split_point {path_end direction prefix} {
  set inside {}
  foreach point [$path_end points] {
    set name [get_full_name [$point pin]]
    if {$prefix eq ""} {
      set in_lane [expr {[llength [get_ports -quiet $name]] == 0}]
    } else {
      set in_lane [string match "${prefix}*" $name]
    }
    if {$in_lane} {
      lappend inside $point
    }
  }
  if {![llength $inside]} {
    return {}
  }
  if {$direction eq "in"} {
    set point [lindex $inside 0]
  } else {
    set point [lindex $inside end]
  }
  list [get_full_name [$point pin]] [expr {[$point arrival] * 1e9}]
}

# Setup uncertainty that the path end applied, in ns
proc uncertainty {path_end} {
  set required [$path_end data_required_time]
  set clock    [$path_end target_clk_arrival]
  set margin   [$path_end margin]
  set crpr     [$path_end check_crpr]
  expr {($clock + $crpr - $margin - $required) * 1e9}
}

proc kind_matches {path_end kind} {
  set cell [get_property [get_property [$path_end pin] instance] ref_name]
  set gate [string match *gcp* $cell]
  switch $kind {
    gate     { return $gate }
    register { return [expr {!$gate}] }
    default  { return 1 }
  }
}

# ----------------------------------------------------------------------------
# Each side's share
# ----------------------------------------------------------------------------
# Setup (max), in ns after the lane's mean arrival, late for the launch of an
# input and early for the capture of an output; the worst is the largest:
#   top's side of an input    arrival at the split
#   lane's side of an input   period - uncertainty - required at the split
#   lane's side of an output  arrival at the split
#   top's side of an output   period - uncertainty - required at the split
# Hold (min), against the early mean: the side that launches gives its
# earliest arrival at the split, the side that captures the latest arrival
# it needs there, hold uncertainty included.
proc worse {side figure old} {
  expr {$old eq "" || ($side eq "least" ? $figure < $old : $figure > $old)}
}

puts "BOUNDARY view $view corner $::env(CHECK_CORNER) side $side period [format %.3f $period]"

# Budgets, read from the lane's own SDC
if {$view eq "lane" && $side eq "max"} {
  set budgets [port_budgets $period]
  foreach {name direction patterns kind} $interfaces {
    set values {}
    set missing {}
    foreach port [get_ports -quiet $patterns] {
      set key [list [get_full_name $port] $direction]
      if {[dict exists $budgets $key]} {
        lappend values [dict get $budgets $key]
      } else {
        lappend missing [get_full_name $port]
      }
    }
    if {[llength $missing] || ![llength $values]} {
      puts [format "BOUNDARY budget %-10s %-3s none  ports %d  without %s" $name $direction \
            [expr {[llength $values] + [llength $missing]}] [lrange $missing 0 3]]
    } else {
      puts [format "BOUNDARY budget %-10s %-3s %7.3f  ports %d" $name $direction \
            [tcl::mathfunc::min {*}$values] [llength $values]]
    }
  }
}

foreach lane $lanes {
  set prefix [expr {$lane eq "" ? "" : "$lane/"}]
  set label  [expr {$lane eq "" ? "kfp_lane" : $lane}]
  lassign [lane_clock $prefix] early late count
  puts [format "BOUNDARY clock %s early %.3f late %.3f registers %d" $label $early $late $count]

  foreach {name direction patterns kind} $interfaces {
    set reach [list -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    if {$view eq "flat"} {
      set ends [find_timing_paths -through [get_pins [lmap pattern $patterns { string cat $prefix $pattern }]] {*}$reach]
    } elseif {$direction eq "in"} {
      set ends [find_timing_paths -from [get_ports $patterns] {*}$reach]
    } else {
      set ends [find_timing_paths -to [get_ports $patterns] {*}$reach]
    }

    set top_side {}
    set lane_side {}
    set worst_slack {}
    set worst_path {}
    set paths 0
    foreach path_end $ends {
      if {![kind_matches $path_end $kind]} continue
      set split [split_point $path_end $direction $prefix]
      if {![llength $split]} continue
      lassign $split pin arrival
      set slack [expr {[$path_end slack] * 1e9}]
      if {$side eq "max"} {
        set reference [expr {$direction eq "in" ? $late : $early}]
        set used_by_arrival [expr {$arrival - $reference}]
        set used_by_required [expr {$period - [uncertainty $path_end] - ($arrival + $slack - $reference)}]
        set order {most most}
      } else {
        set used_by_arrival [expr {$arrival - $early}]
        set used_by_required [expr {$arrival - $slack - $early}]
        set order {least most}
      }
      if {$direction eq "in"} {
        set top [list $used_by_arrival [lindex $order 0]]
        set own [list $used_by_required [lindex $order 1]]
      } else {
        set top [list $used_by_required [lindex $order 1]]
        set own [list $used_by_arrival [lindex $order 0]]
      }
      if {[worse [lindex $top 1] [lindex $top 0] $top_side]} {
        set top_side [lindex $top 0]
      }
      if {[worse [lindex $own 1] [lindex $own 0] $lane_side]} {
        set lane_side [lindex $own 0]
      }
      if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst_path "split $pin from [get_full_name [$path_end startpoint]] to [get_full_name [$path_end pin]]"
      }
      incr paths
    }
    if {!$paths} {
      error "no $side path of $name ($patterns) in $label"
    }
    puts [format "BOUNDARY %-10s %-3s %-8s top %7.3f  lane %7.3f  slack %7.3f  paths %5d  %s" \
          $name $direction $label $top_side $lane_side $worst_slack $paths $worst_path]
  }
}
