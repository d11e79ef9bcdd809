source flow/load.tcl
read_db $results/route.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# setup at the slow corner alone
# with one corner loaded the port budgets count from that corner's mean
# clock arrival, as sign-off reads them, and the last picoseconds show.
set setup_margin 5
repair_routed_timing -skip_hold -setup_margin $setup_margin -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
check_wiring
check_antennas -report_file $results/antenna_eco.rpt

write_db $results/eco.odb
write_def $results/eco.def
