source flow/load.tcl
read_db $results/$::env(VIEW_STAGE).odb

# the clock port's driving cell would count into every arc of the model, so
# this session reads the constraints without it.
set ::env(TIMING_VIEW) 1
read_sdc constraints/$level.sdc
# scan_en stays free, so that the model has the scan arcs that shift mode times
unset_case_analysis [get_ports scan_en]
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

set out $results/views
file mkdir $out
write_timing_model -library_name ${level}_$corners $out/${level}_$corners.lib
if {$corners eq "SS"} { write_abstract_lef -bloat_occupied_layers $out/$level.lef }
