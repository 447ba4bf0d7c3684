# ----------------------------------------------------------------------------
# reset_tree.tcl : kfp_top planned tree of the core reset
# ----------------------------------------------------------------------------
# The core reset leaves u_core_reset_sync through its test bypass and
# reaches about 3,400 of the spine's registers and the four lanes' rst_n
# pins. Left to repair, it became chains of small buffers, and the lanes'
# rst_n arrived 3.28 ns after the clock edge against a budget of 3.0 ns.
# Here the synchroniser is moved to the centre of the spine, beside the four
# lane port groups, and the net is replaced by a tree with one branch per
# lane, ending in a buffer beside that lane's rst_n pin, and branches for
# the spine's registers, clustered by place. Every net and buffer of the
# tree is held dont-touch, so that no later repair changes it. The buffers
# that the placer's timing repair put on the net are taken out first.

set reset_fanout       8
# A leaf whose eight loads lay 790 um apart read 0.63 of the supply in the
# glitch estimate, so no leaf group of the tree spans more than this.
set reset_group_span   100.0
set reset_leaf_buffer  sg13g2_buf_4
# The trunk nets above the leaves run up to the spine's length. Driven by
# sg13g2_buf_8, one of them read 0.62 of the supply in the glitch estimate,
# and none does with sg13g2_buf_16.
set reset_trunk_buffer sg13g2_buf_16
# Just clear of the strip beside each port group that is kept at half
# density
set reset_branch_inset [expr {$mouth_width + 1.0}]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "reset_tree: [$inst getName] drives no net"
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Loads of a net, through any buffers on it
proc buffered_loads {net} {
  set loads {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
      set loads [concat $loads [buffered_loads [output_net $inst]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Take every buffer off a net, with its loads joined to the net again
proc unbuffer {net} {
  set removed 0
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
      continue
    }
    set out [output_net $inst]
    incr removed [unbuffer $out]
    foreach load [input_loads $out] {
      $load disconnect
      $load connect $net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }
  return $removed
}

# The spine's axis and the centre line between the channels
proc spine_centre {} {
  lassign [core_box] core_left core_bottom core_right core_top
  set spine_left     [expr {$core_left + $::lane_width}]
  set spine_right    [expr {$spine_left + $::spine_width}]
  set channel_bottom [expr {$core_bottom + $::lane_height}]
  set channel_top    [expr {$channel_bottom + $::channel}]
  return [list $spine_left $spine_right [expr {($spine_left + $spine_right) / 2.0}] \
               [expr {($channel_bottom + $channel_top) / 2.0}]]
}

# The synchroniser's two stages, the bypass select and the net that it
# drives to the lanes' rst_n pins. The select must take the second stage.
proc core_reset {} {
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_core_reset_sync.stage[12]*} [$inst getName]]} {
      lappend stages [list [$inst getName] $inst]
    }
  }
  if {[llength $stages] != 2} {
    error "reset_tree: expected two stages of u_core_reset_sync, found [llength $stages]"
  }
  set stages [lmap pair [lsort -dictionary -index 0 $stages] {lindex $pair 1}]

  set lanes [instances_of $::lane_master]
  if {[llength $lanes] != 4} {
    error "reset_tree: expected four $::lane_master blocks, found [llength $lanes]"
  }
  set lane_pins [lmap lane $lanes {$lane findITerm rst_n}]
  set stage2_net [output_net [lindex $stages 1]]
  set bypass ""
  foreach iterm [input_loads $stage2_net] {
    set inst [$iterm getInst]
    if {[lsearch -exact $stages $inst] < 0 && [string match {sg13g2_mux2*} [[$inst getMaster] getName]]} {
      if {$bypass ne ""} {
        error "reset_tree: two selects behind u_core_reset_sync's second stage"
      }
      set bypass $inst
    }
  }
  if {$bypass eq ""} {
    error "reset_tree: no bypass select behind u_core_reset_sync's second stage"
  }
  set net [output_net $bypass]
  foreach iterm $lane_pins {
    if {[lsearch -exact [buffered_loads $net] $iterm] < 0} {
      error "reset_tree: [[$iterm getInst] getName]/rst_n is not reached from [$net getName] through buffers"
    }
  }
  return [list $stages $bypass $net $lanes $lane_pins]
}

# ----------------------------------------------------------------------------
# Before placement
# ----------------------------------------------------------------------------
# Both stages and the select sit on the spine's axis at the centre line,
# from where every lane's port group is about half a spine away.
proc reset_tree_prepare {} {
  lassign [core_reset] stages bypass net lanes lane_pins
  lassign [spine_centre] spine_left spine_right centre_x centre_y
  set x [expr {$centre_x - 30.0}]
  foreach inst [concat $stages [list $bypass]] {
    place_near $inst $x $centre_y
    set x [expr {$x + [um [[$inst getMaster] getWidth]] + 2.0}]
  }
  puts "reset_tree: [$net getName] from [$bypass getName], [llength [input_loads $net]] loads"
}

# ----------------------------------------------------------------------------
# Tree building
# ----------------------------------------------------------------------------
# Split a list of {x y item} at the median of its longer side until every
# group holds at most limit items and spans at most the given span.
proc bisect {points limit {span Inf}} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $limit && ([llength $points] == 1 || max($width, $height) <= $span)} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  # Halves of whole groups, so that the groups fill up to the limit.
  set groups [expr {([llength $points] + $limit - 1) / $limit}]
  set half [expr {(($groups + 1) / 2) * $limit}]
  if {$half >= [llength $points]} {
    set half [expr {[llength $points] / 2}]
  }
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [bisect [lrange $sorted $half end] $limit $span]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# A buffer at the given point, driving a new net that takes over the given
# loads
proc tree_buffer {master_name x y loads name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master "reset_tree_$name"]
  set net  [odb::dbNet_create $block "reset_tree_${name}_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm X] connect $net
  $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2.0}]] [dbu [expr {$y - 1.89}]]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  lappend ::reset_tree_cells $inst
  lappend ::reset_tree_nets $net
  return $inst
}

proc reset_tree_build {} {
  lassign [core_reset] stages bypass net lanes lane_pins
  lassign [spine_centre] spine_left spine_right centre_x centre_y
  set buffers 0
  set ::reset_tree_cells {}
  set ::reset_tree_nets [list $net]
  puts "reset_tree: [unbuffer $net] placer buffers taken off [$net getName]"

  # One buffer for each lane, inside the spine beside the lane's rst_n
  # pin, held in place
  set root_loads {}
  set width [um [[[ord::get_db] findMaster $::reset_leaf_buffer] getWidth]]
  foreach lane $lanes iterm $lane_pins {
    lassign [pin_location $iterm] x y
    if {$x < $centre_x} {
      set x [expr {$spine_left + $::reset_branch_inset}]
    } else {
      set x [expr {$spine_right - $::reset_branch_inset - $width}]
    }
    set inst [tree_buffer $::reset_leaf_buffer $x $y [list $iterm] [$lane getName]]
    place_near $inst $x $y
    lappend root_loads [$inst findITerm A]
    incr buffers
  }

  # The spine's loads in groups of at most the fanout limit, each group
  # under a buffer at its centre, and those buffers grouped again the same
  # way until two remain.
  set points {}
  foreach iterm [input_loads $net] {
    lappend points [concat [pin_location $iterm] [list $iterm]]
  }
  set level 0
  set master $::reset_leaf_buffer
  set span $::reset_group_span
  while {[llength $points] > 2} {
    set next {}
    set index 0
    foreach group [bisect $points $::reset_fanout $span] {
      lassign [centroid $group] x y
      set inst [tree_buffer $master $x $y [lmap point $group {lindex $point 2}] "spine_${level}_$index"]
      lappend next [list $x $y [$inst findITerm A]]
      incr index
      incr buffers
    }
    puts "reset_tree: level $level, [llength $points] loads under [llength $next] buffers of $master"
    set points $next
    set master $::reset_trunk_buffer
    set span Inf
    incr level
  }
  set root_loads [concat $root_loads [lmap point $points {lindex $point 2}]]

  # Each lane branch runs about 300 um from the centre to its lane's buffer.
  # On one net from one root the four branches read 0.64 of the supply as
  # the glitch that switching neighbours could give, so each branch gets a
  # driver of its own beside the root and a net that reaches only its lane.
  set box [$bypass getBBox]
  set x [expr {[um [$box xMax]] + 6.0}]
  set trunk_x [expr {$x + [um [[[ord::get_db] findMaster $::reset_trunk_buffer] getWidth]] + 2.0}]
  set branch_loads {}
  foreach load $root_loads {
    set inst [$load getInst]
    if {[string match reset_tree_u_lane* [$inst getName]]} {
      set lane_name [string range [$inst getName] [string length reset_tree_] end]
      set trunk [tree_buffer $::reset_trunk_buffer $trunk_x $centre_y [list $load] "trunk_$lane_name"]
      place_near $trunk $trunk_x $centre_y
      set trunk_x [expr {$trunk_x + [um [[$trunk getMaster] getWidth]] + 2.0}]
      lappend branch_loads [$trunk findITerm A]
      incr buffers
    } else {
      lappend branch_loads $load
    }
  }
  set root_loads $branch_loads

  # One trunk buffer beside the select drives the lane branches and the
  # spine's branches, so the select drives one load.
  set remaining [input_loads $net]
  if {[llength $remaining] != 0} {
    error "reset_tree: [llength $remaining] loads left on [$net getName]"
  }
  if {[llength $root_loads] > $::reset_fanout} {
    error "reset_tree: the root would drive [llength $root_loads] loads, more than $::reset_fanout"
  }
  set root [tree_buffer $::reset_trunk_buffer $x $centre_y $root_loads root]
  [$root findITerm A] connect $net
  place_near $root $x $centre_y
  incr buffers
  foreach inst [concat $::reset_tree_cells [list $bypass]] {
    $inst setDoNotTouch 1
  }
  foreach tree_net $::reset_tree_nets {
    $tree_net setDoNotTouch 1
  }
  global_connect
  puts "reset_tree: $buffers buffers, [llength $lanes] lane branches, root at ([format %.1f $x], [format %.1f $centre_y])"
}
