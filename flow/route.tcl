source flow/load.tcl
read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source flow/setup_reserve.tcl
# scan_en stays free in repair, so that hold is fixed on the scan paths too
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route and repair
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $results/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_vt_swap -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -start_incremental
global_route -end_incremental

# antennas on the global routes
check_antennas -report_file $results/antenna_global.rpt

# detailed route
detailed_route -output_drc $results/route_drc.rpt
check_routed_wires

# repair on extracted wires
unset_dont_use $hold_cells
repair_routed hold 0 $hold_margin $platform/rcx_patterns.rules
set_dont_use $hold_cells

# markers that the routes left: three rounds, cells moved out of 0.6 um
# round each marker
source flow/route_mend.tcl
mend_route $results route 3 0.6
check_routed_wires
check_antennas -report_file $results/antenna.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $results/route.odb
write_def $results/route.def
