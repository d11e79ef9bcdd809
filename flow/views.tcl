source flow/load.tcl
read_db $results/$::env(VIEW_STAGE).odb

# the clock port's driving cell would count into every arc of the model, so
# this session reads the constraints without it.
set ::env(TIMING_VIEW) 1
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
if {$::env(VIEW_STAGE) in {cts route final}} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
if {$::env(VIEW_STAGE) eq "final"} {
  read_spef $results/final.spef
} else {
  estimate_parasitics -placement
}

file mkdir $views
write_timing_model -library_name ${level}_$corners $views/${level}_$corners.lib
if {$corners eq "SS"} { write_abstract_lef -bloat_occupied_layers $views/$level.lef }
