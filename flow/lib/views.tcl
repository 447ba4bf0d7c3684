# ----------------------------------------------------------------------------
# views.tcl : abstract and timing view of a placed block
# ----------------------------------------------------------------------------
source flow/lib/common.tcl

# The constraints leave out the driving cells for views, since a driving cell
# on the clock port would be counted into every arc.
set ::env(KFP_VIEWS) 1
load_stage 3_place

file mkdir $results/views
write_abstract_lef -bloat_occupied_layers $results/views/$design.lef

estimate_parasitics -placement
write_timing_model -library_name ${design}_slow $results/views/${design}_slow.lib
