# ----------------------------------------------------------------------------
# picture.tcl : routed level with its macros and ports labelled
# ----------------------------------------------------------------------------
# The layout tool draws no pictures, so OpenROAD reads the DEF. Labels and
# display controls need the GUI, so this runs under -gui -exit on an
# offscreen display. An exit in the script would return 0 there, and an
# error without -exit leaves the GUI waiting.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# ----------------------------------------------------------------------------
# Macro names
# ----------------------------------------------------------------------------
# Every block or macro instance gets the name that the specification gives
# it, with the index taken from the instance name in place of #. A macro
# that no pattern names stops the picture.
set names {
  {^u_lane(\d)$}          {lane #}
  {g_bank\\?\[(\d)\\?\]}  {bank #}
  {u_copy_a\.}            {response copy A}
  {u_copy_b\.}            {response copy B}
  {u_rsqrt\.}             {reciprocal table}
}

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set label ""
  foreach {pattern text} $names {
    if {[regexp $pattern [$inst getName] -> index]} {
      set label [string map [list # $index] $text]
      break
    }
  }
  if {$label eq ""} {
    error "picture: no name for macro [$inst getName]"
  }
  set box [$inst getBBox]
  lappend macros [list $label \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
if {[llength $macros] == 0} {
  error "picture: no macro in $::env(PICTURE_DEF)"
}

# ----------------------------------------------------------------------------
# Port edge
# ----------------------------------------------------------------------------
# A level whose signal pins all lie on the east edge (the lane) gets a
# label beside them, outside the die.
set pins_y {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    incr pin_count
    set pin_box [$pin getBBox]
    if {[$pin_box xMax] == [$die xMax]} {
      lappend pins_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    }
  }
}
set port_label ""
if {$pin_count > 0 && [llength $pins_y] == $pin_count} {
  set port_label "\u25C0 ports"
}

# ----------------------------------------------------------------------------
# Picture area and scale
# ----------------------------------------------------------------------------
# Label widths are estimated from the font size, since the GUI gives no
# text metrics. The margin below the die holds the scale bar, and the one
# to the east grows to hold the port label.
set width        $::env(PICTURE_WIDTH)
set font_size    [expr {max(12, round($width / 48.0))}]
set char_pixels  [expr {0.62 * $font_size}]
set margin       [expr {0.03 * $die_width}]
set label_pixels [expr {$port_label eq "" ? 0.0 : ([string length $port_label] + 2) * $char_pixels}]
set um_per_pixel [expr {($die_width + 2.0 * $margin) / ($width - $label_pixels)}]
set char_width   [expr {$char_pixels * $um_per_pixel}]
set area [list [expr {-$margin}] [expr {-3.0 * $margin}] \
               [expr {$die_width + $margin + $label_pixels * $um_per_pixel}] [expr {$die_height + $margin}]]

# ----------------------------------------------------------------------------
# Labels
# ----------------------------------------------------------------------------
# A name wider than its macro (the turned macros of the top's spine) stands
# beside the macro on the side away from the die's centre, with an arrow to
# it. The other names stand on their macros, moved toward the die's centre
# line where a callout shares their height, so that the two never meet.
set callouts {}
set inside   {}
foreach macro $macros {
  lassign $macro label left bottom right top
  set y [expr {($bottom + $top) / 2.0}]
  if {[string length $label] * $char_width < 0.9 * ($right - $left)} {
    lappend inside $macro
  } elseif {($left + $right) / 2.0 < $die_width / 2.0} {
    gui::add_label [expr {$left - $char_width}] $y "$label \u25B6" "right center" black $font_size
    lappend callouts $y
  } else {
    gui::add_label [expr {$right + $char_width}] $y "\u25C0 $label" "left center" black $font_size
    lappend callouts $y
  }
}
foreach macro $inside {
  lassign $macro label left bottom right top
  set x    [expr {($left + $right) / 2.0}]
  set y    [expr {($bottom + $top) / 2.0}]
  set step [expr {0.25 * ($top - $bottom)}]
  foreach callout_y $callouts {
    if {abs($callout_y - $y) < $step} {
      set y [expr {$y < $die_height / 2.0 ? $y + $step : $y - $step}]
    }
  }
  gui::add_label $x $y $label center black [expr {round(1.4 * $font_size)}]
}

if {$port_label ne ""} {
  set y [expr {([tcl::mathfunc::min {*}$pins_y] + [tcl::mathfunc::max {*}$pins_y]) / 2.0}]
  gui::add_label [expr {$die_width + $char_width}] $y $port_label "left center" white $font_size
}

# Scale bar of 500 um on the top, 200 um on the lane
set scale [expr {$die_width > 2000.0 ? 500.0 : 200.0}]
gui::add_ruler 0.0 [expr {-2.0 * $margin}] $scale [expr {-2.0 * $margin}]

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# save_image only warns when it writes nothing, so the file is checked.
gui::set_display_controls "Misc/Instances/Names" visible false
file delete $::env(PICTURE_PNG)
save_image -area $area -width $width $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)] || [file size $::env(PICTURE_PNG)] == 0} {
  error "picture: no image written to $::env(PICTURE_PNG)"
}
puts "picture: $::env(PICTURE_PNG), [llength $macros] macros, [format %.2f $um_per_pixel] um a pixel"
