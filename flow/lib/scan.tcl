# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# ----------------------------------------------------------------------------

# Plain flop and its scan twin, with the same functional pins
proc scan_twin {master_name} {
  if {[regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $master_name -> q_only size]} {
    return "sg13g2_sdfrbp${q_only}_$size"
  }
  return ""
}

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Each plain flop is replaced by its scan twin under the same name, so the
# registers still pair by name with the RTL. The scan enable goes on SCE at
# once. SCD stays open until the chains are stitched after placement.
proc scan_swap_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $scan_enable]
  set swapped 0

  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "no scan twin $twin in the libraries"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    $scan_inst setDoNotTouch $dont_touch
    incr swapped
  }
  puts "scan_swap_flops: $swapped flops swapped for their scan twins"
  return $swapped
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# The port at the root of a clock pin, traced back through buffers,
# inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Order a domain's flops along rows of the given height, east and west in
# turn, so that each hop is short.
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int([um $y] / $band)}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend rows([lindex $entry 0]) [lindex $entry 2]
  }
  foreach row [lsort -integer [array names rows]] {
    set ordered [concat $ordered $rows($row)]
  }
  return $ordered
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Whether an instance drives a load on any net other than the one given
proc drives_anything {inst except} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || $net eq $except} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}

# Cells left driving nothing once a scan output is taken off its old net
proc remove_dangling {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } else {
          lappend drivers [$iterm getInst]
        }
      }
      if {$loads > 0} {
        continue
      }
      foreach inst $drivers {
        if {[drives_anything $inst $net]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set input [$iterm getNet]
          if {[$iterm isInputSignal] && $input ne "NULL"} {
            lappend next $input
          }
        }
        odb::dbInst_destroy $inst
        incr removed
      }
      odb::dbNet_destroy $net
    }
    set nets [lsort -unique $next]
  }
  return $removed
}

# Chain k starts at the net that drives scan_out[k] when a hardened block's
# chain already ends there, so that the level's own flops follow it, and
# else at the scan_in[k] port. A block's chain fixes the chain's domain.
proc chain_head {index} {
  set block [ord::get_db_block]
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$out eq "NULL"} {
    error "no port scan_out\[$index\]"
  }
  # Back through the buffers that synthesis put before the port
  set net [$out getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list $net [clock_root [$inst findITerm clk]]]
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list [port_net "scan_in\[$index\]"] ""]
}

# Stitch the scan flops of each clock domain into chains of even length.
# Spare flops stay off the chains, since an unused flop has nothing to
# test, and a metal-only change that uses one joins it to a chain.
# Chains that continue a block's chain keep its domain. The others go to
# the domains that still lack a chain, then by their share of the flops.
proc scan_stitch {chain_count band scan_enable} {
  set block [ord::get_db_block]
  set enable_net [port_net $scan_enable]
  set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
  lassign [core_box] core_left core_bottom core_right core_top
  set flop_count 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![is_spare $inst]} {
      set root [clock_root [$inst findITerm CLK]]
      if {$root eq ""} {
        error "scan flop [$inst getName] has no clock port at its root"
      }
      lappend domain($root) $inst
      incr flop_count
    }
  }
  if {$flop_count == 0} {
    error "no scan flops to stitch"
  }

  # Chains to domains
  set free {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set head($index) [chain_head $index]
    set root [lindex $head($index) 1]
    if {$root eq ""} {
      lappend free $index
    } else {
      lappend owned($root) $index
    }
  }
  set sizes {}
  foreach root [array names domain] {
    lappend sizes [list [llength $domain($root)] $root]
  }
  set domains {}
  foreach entry [lsort -integer -decreasing -index 0 $sizes] {
    lappend domains [lindex $entry 1]
  }
  foreach root $domains {
    if {![info exists owned($root)]} {
      if {[llength $free] == 0} {
        error "no scan chain left for the flops on $root"
      }
      set owned($root) [list [lindex $free 0]]
      set free [lrange $free 1 end]
    }
  }
  while {[llength $free] > 0} {
    set neediest [lindex $domains 0]
    foreach root $domains {
      if {[llength $domain($root)] / [llength $owned($root)]
          > [llength $domain($neediest)] / [llength $owned($neediest)]} {
        set neediest $root
      }
    }
    lappend owned($neediest) [lindex $free 0]
    set free [lrange $free 1 end]
  }

  # Flops to chains, in order along the serpentine
  set chains {}
  foreach root $domains {
    set ordered [serpentine $domain($root) $band]
    set share [llength $owned($root)]
    set length [expr {int(ceil(double([llength $ordered]) / $share))}]
    set k 0
    foreach index [lsort -integer $owned($root)] {
      set chain [lrange $ordered [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
      # A chain never ends on a synchroniser's first stage.
      while {[llength $chain] > 1 && [string match *stage1* [[lindex $chain end] getName]]} {
        set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
      }
      set chain_of($index) [list $root $chain]
      incr k
    }
  }

  # Wiring
  set dangling {}
  for {set index 0} {$index < $chain_count} {incr index} {
    lassign $chain_of($index) root chain
    set previous [lindex $head($index) 0]
    foreach inst $chain {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $previous
      set previous [output_net $inst]
    }

    # Scan output gate
    # The port follows the chain only while the scan enable is high. In
    # functional mode it stays at 0, as the RTL ties it, and no scan output
    # is unknown after a reset, since most chains end on flops without one.
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable_net
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm X] connect $gated
    set out [$block findBTerm "scan_out\[$index\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      lappend dangling $old
    }
    $out connect $gated

    # Next to the port, inside the core
    set pin [$out getBBox]
    set x [expr {min(max([um [expr {([$pin xMin] + [$pin xMax]) / 2}]], $core_left), $core_right - 5.0)}]
    set y [expr {min(max([um [expr {([$pin yMin] + [$pin yMax]) / 2}]], $core_bottom), $core_top - 5.0)}]
    $gate setLocation [dbu $x] [dbu $y]
    $gate setPlacementStatus PLACED
    puts [format "scan_stitch: chain %d on %s, %d flops" $index $root [llength $chain]]
  }
  global_connect
  set removed [remove_dangling $dangling]
  puts "scan_stitch: $chain_count chains, $flop_count flops, $removed cells freed from the scan outputs"
}
