source flow/load.tcl
read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route and repair
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $results/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_vt_swap
repair_timing -hold
detailed_placement
global_route -start_incremental
global_route -end_incremental

# detailed route
detailed_route -output_drc $results/route_drc.rpt
check_wiring

write_db $results/route.odb
write_def $results/route.def
