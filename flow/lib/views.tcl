# ----------------------------------------------------------------------------
# views.tcl : abstract and timing views of a routed block
# ----------------------------------------------------------------------------
source flow/lib/common.tcl

# One corner a session, since with several loaded every view takes the slow
# corner's clock-to-output. The constraints leave out the driving cells for
# views, because a driving cell on the clock port would be counted into
# every arc.
set corner $::env(VIEW_CORNER)
set ::env(KFP_VIEWS) 1
load_stage final $corner 1
file mkdir $results/views

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$corner eq "slow"} {
  set abstract $results/views/$design.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # The abstract carries no symmetry, so the top could only place the block
  # unmirrored. Its rows and grid allow any mirror, which the top's
  # floorplan uses, so the symmetry is added after the class.
  set stream [open $abstract]
  set text [read $stream]
  close $stream
  if {![regsub {(\n  CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
    error "no CLASS BLOCK line in $abstract"
  }
  set stream [open $abstract w]
  puts -nonewline $stream $text
  close $stream
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
extract_for_timing
write_timing_model -library_name ${design}_$corner $results/views/${design}_$corner.lib
if {$corner eq "typ"} {
  write_spef $results/views/$design.spef
}
