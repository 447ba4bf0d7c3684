# ----------------------------------------------------------------------------
# fill_timing.tcl : timing of a final database with metal fill
# ----------------------------------------------------------------------------
# Sign-off extracts the routed DEF, which carries no fill. The fill added
# here is held at the supply, so that it loads each wire with its whole
# coupling, and the session saves nothing.
source flow/lib/common.tcl

set report $::env(FILL_TIMING_REPORT)
load_stage final {slow fast} 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Fill settings
# ----------------------------------------------------------------------------
# Fill space to other metal (MFil.c, TM1Fil.c, TM2Fil.c) on each layer that
# the level fills, and the share of the die that the GDS fill covers there,
# read from the fill script's log of the level's filled GDS
set fill_spaces(kfp_lane) {Metal1 0.42 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42 TopMetal1 3.00}
set fill_spaces(kfp_top)  {Metal1 0.42 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42 TopMetal1 3.00 TopMetal2 3.00}
set fill_log $results/logs/7_fill.log
if {![file exists $fill_log]} {
  error "fill_timing: no fill log $fill_log"
}
set stream [open $fill_log]
set fill_log_text [read $stream]
close $stream
set fill_layers($design) {}
foreach {layer space} $fill_spaces($design) {
  if {![regexp "fill_gds: $layer +\[0-9\]+ shapes +(\[0-9.\]+)% of the die" $fill_log_text -> share]} {
    error "fill_timing: no $layer share in $fill_log"
  }
  lappend fill_layers($design) $layer $space $share
}

# Passes go up and down the layers in turn, because a piece is only kept
# where a via can tie it to the supply or to fill already held, and ties
# that the layer above or below gains admit more pieces.
# On the lane a third pass added at most 0.3% of the die on a layer.
set fill_passes   3
set fill_density  60
set fill_piece    {10.0 20.0}

# The top fills TopMetal2 over the lanes too, where the abstract shows no
# metal below to tie a piece to. A sheet of TopMetal1 on the ground net
# over each lane stands in for the lane's own TopMetal1 (its grid and fill,
# 42% of its area), which the top's extraction never sees.
set block_cover(kfp_top) {kfp_lane TopMetal1}

# Stream inputs of the lane, whose hold sign-off gave least margin
set stream_ports(kfp_lane) {ray_data* img_data* img_first ray_valid img_valid cnt_ready}

# Every endpoint is compared
set endpoint_count 1000000

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Worst slack of a scene and side, failing on a scene without paths
proc worst_slack {scene side} {
  set slack [lindex [scene_slack $scene $side] 0]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "fill_timing: no $side slack in scene $scene"
  }
  return $slack
}

# Slack of the worst endpoints of a scene and side, by endpoint pin
proc endpoint_slacks {scene side} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene \
      -group_path_count $::endpoint_count -endpoint_path_count 1] {
    set pin [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e9}]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

# Worst hold slack from the stream inputs, and its port
proc stream_hold {scene patterns} {
  set worst {}
  foreach path_end [find_timing_paths -from [get_ports $patterns] -path_delay min -scenes $scene \
      -group_path_count 100000 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e9}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$path_end startpoint]]]
    }
  }
  if {$worst eq ""} {
    error "fill_timing: no hold path from $patterns in scene $scene"
  }
  return $worst
}

# Checks of the report: setup at the slow corner and hold at the fast
# one, in each mode
set checks {
  setup_func  slow       max
  hold_func   fast       min
  setup_shift shift_slow max
  hold_shift  shift_fast min
}

proc timing_figures {} {
  set figures {}
  foreach {name scene side} $::checks {
    dict set figures $name worst [worst_slack $scene $side]
    dict set figures $name endpoints [endpoint_slacks $scene $side]
  }
  if {[info exists ::stream_ports($::design)]} {
    foreach {name scene} {stream_hold_func fast stream_hold_shift shift_fast} {
      lassign [stream_hold $scene $::stream_ports($::design)] slack port
      dict set figures $name worst $slack
      dict set figures $name port $port
    }
  }
  return $figures
}

proc share_of {shares layer} {
  return [expr {[dict exists $shares $layer] ? [dict get $shares $layer] : 0.0}]
}

# Fill area on each layer, as a share of the die in percent
proc fill_shares {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_area [expr {double([$die dx]) * [$die dy]}]
  set areas {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "DRCFILL"} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        dict set areas $layer [expr {[share_of $areas $layer] + double([$box getDX]) * [$box getDY]}]
      }
    }
  }
  dict for {layer area} $areas {
    dict set areas $layer [expr {100.0 * $area / $die_area}]
  }
  return $areas
}

# ----------------------------------------------------------------------------
# Without fill
# ----------------------------------------------------------------------------
extract_for_timing
set bare [timing_figures]
set shares_before [fill_shares]

# ----------------------------------------------------------------------------
# Fill held at the supply
# ----------------------------------------------------------------------------
set spaces {}
foreach {layer space share} $fill_layers($design) {
  dict set spaces $layer $space
}
set layers [dict keys $spaces]
if {[info exists block_cover($design)]} {
  lassign $block_cover($design) master layer_name
  set block [ord::get_db_block]
  set cover [odb::dbSWire_create [$block findNet VSS] ROUTED]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  foreach inst [instances_of $master] {
    set box [$inst getBBox]
    odb::dbSBox_create $cover $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
  }
}
lassign $fill_piece piece_width piece_length
for {set pass 0} {$pass < $fill_passes} {incr pass} {
  foreach layer [expr {$pass % 2 ? [lreverse $layers] : $layers}] {
    dict set densities $layer [supply_fill $layer $fill_density [dict get $spaces $layer] $piece_width $piece_length]
  }
}
set shares_after [fill_shares]

# Area against the GDS fill, layer by layer. Where the held fill covers
# less, the timing change is scaled by the largest shortfall.
set scale 1.0
set fill_rows {}
foreach {layer space share} $fill_layers($design) {
  set held [expr {[share_of $shares_after $layer] - [share_of $shares_before $layer]}]
  if {$held <= 0.0} {
    error "fill_timing: no fill held on $layer"
  }
  set ratio [expr {$share / $held}]
  set scale [expr {max($scale, $ratio)}]
  lappend fill_rows [list $layer $space $share $held $ratio [dict get $densities $layer]]
}

# ----------------------------------------------------------------------------
# With fill
# ----------------------------------------------------------------------------
extract_for_timing
set filled [timing_figures]

# Each endpoint is estimated to lose its own loss with the held fill times
# the scale, and the bound is the least slack that any endpoint keeps
# then. A gain counts as no loss.
set rows {}
set failures {}
foreach name [dict keys $bare] {
  set before [dict get $bare $name worst]
  set after [dict get $filled $name worst]
  set loss [expr {max(0.0, $before - $after)}]
  set bound [expr {$before - $scale * $loss}]
  set lost_most WNS
  set bound_at WNS
  if {[dict exists $bare $name endpoints]} {
    set endpoints_after [dict get $filled $name endpoints]
    dict for {pin slack} [dict get $bare $name endpoints] {
      if {![dict exists $endpoints_after $pin]} {
        error "fill_timing: $name endpoint $pin has no path with fill"
      }
      set endpoint_loss [expr {max(0.0, $slack - [dict get $endpoints_after $pin])}]
      if {$endpoint_loss > $loss} {
        set loss $endpoint_loss
        set lost_most $pin
      }
      if {$slack - $scale * $endpoint_loss < $bound} {
        set bound [expr {$slack - $scale * $endpoint_loss}]
        set bound_at $pin
      }
    }
  }
  set label $name
  if {[dict exists $filled $name port]} {
    append label " ([dict get $bare $name port], [dict get $filled $name port])"
  }
  lappend rows [list $label $before $after [expr {$after - $before}] $loss $bound $lost_most $bound_at]
  if {$after < 0.0} {
    lappend failures "$name slack with fill [format %.3f $after] ns is negative"
  }
  if {$bound < 0.0} {
    lappend failures "$name slack of $bound_at less its estimated loss is [format %.3f $bound] ns"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set stream [open $report w]
puts $stream "fill timing of $design at final\n"
puts $stream "Fill held at the supply against the GDS fill, as a share of the die in percent, and the"
puts $stream "layer's density with the held fill as the fill command gives it"
puts $stream [format "%-10s %8s %8s %8s %8s %8s" layer space_um gds held ratio density]
foreach row $fill_rows {
  puts $stream [format "%-10s %8.2f %8.1f %8.1f %8.2f %8.1f" {*}$row]
}
puts $stream [format "\nscale on the timing change %.2f" $scale]
if {[info exists block_cover($design)]} {
  puts $stream "[lindex $block_cover($design) 1] on the ground net over every [lindex $block_cover($design) 0]"
}
puts $stream "\nWorst slack in ns without and with fill, its change, the largest loss of one endpoint, and"
puts $stream "the least slack of any endpoint less its loss times the scale (bound), with their endpoints"
puts $stream [format "%-44s %8s %8s %8s %8s %8s" check without with change loss bound]
foreach row $rows {
  puts $stream [format "%-44s %8.3f %8.3f %8.3f %8.3f %8.3f" {*}[lrange $row 0 5]]
  puts $stream [format "    largest loss at %s, bound at %s" {*}[lrange $row 6 7]]
}
if {[llength $failures] > 0} {
  puts $stream "\nfill_timing: FAIL, [join $failures {; }]"
} else {
  puts $stream "\nfill_timing: PASS, $design keeps more slack than the fill estimate in every check"
}
puts $stream "\nWorst paths with fill"
close $stream
report_checks -path_delay max -scenes slow -group_path_count 3 -format end -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -format end -digits 3 >> $report

foreach row $rows {
  puts [format "fill_timing: %-44s without %7.3f with %7.3f loss %7.3f bound %7.3f" {*}[lrange $row 0 2] {*}[lrange $row 4 5]]
}
if {[llength $failures] > 0} {
  error "fill_timing: FAIL, $design: [join $failures {; }]"
}
puts "fill_timing: PASS, $design keeps more slack than the fill estimate in every check"
