# ----------------------------------------------------------------------------
# join_root.tcl : lane branches joined on a weak reset root
# ----------------------------------------------------------------------------
# The lane branches' own drivers are taken out and their loads joined to
# the root again, which is driven by the weakest buffer, sg13g2_buf_1.
set block [ord::get_db_block]
set root_net [$block findNet reset_tree_root_net]
set root [$block findInst reset_tree_root]
if {$root_net eq "NULL" || $root eq "NULL"} {
  error "join_root: no reset_tree_root"
}
$root_net setDoNotTouch 0
set joined 0
foreach inst [$block getInsts] {
  if {![string match reset_tree_trunk_u_lane* [$inst getName]]} {
    continue
  }
  set out [[$inst findITerm X] getNet]
  $inst setDoNotTouch 0
  $out setDoNotTouch 0
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  incr joined
}
$root setDoNotTouch 0
$root swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
puts "join_root: $joined lane branches joined to reset_tree_root_net"
