# ----------------------------------------------------------------------------
# check_flat_timing_spef.tcl : parasitics of one level as SPEF
# ----------------------------------------------------------------------------
source $::env(KIT_TCL)
set level $::env(CHECK_LEVEL)

# Views; the top also reads the lane's abstract and timing view
read_lef $::kit(tech_lef)
read_lef $::kit(cell_lef)
foreach lef [concat $::kit($level,macro_lef) $::env(CHECK_BLOCK_LEFS)] {
  read_lef $lef
}
read_liberty $::kit(cell_lib_typ)
foreach lib [concat $::kit($level,macro_lib_typ) $::env(CHECK_BLOCK_LIBS)] {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# A routed level is extracted, a placed one estimated from where its cells
# stand.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed > 0} {
  extract_parasitics -ext_model_file $::kit(platform_dir)/rcx_patterns.rules
  write_spef $::env(CHECK_SPEF)
  puts "CHECK parasitics extracted from $routed routed nets"
} else {
  source $::kit(platform_dir)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
  puts "CHECK parasitics estimated from placement"
}
