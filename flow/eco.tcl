source flow/load.tcl
read_db $results/route.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source flow/setup_reserve.tcl
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# setup first, at the slow corner
repair_routed setup $setup_margin $hold_margin $platform/rcx_patterns.rules

# hold at both corners, then slew and capacitance
# scan_en stays free, as in routing, so that hold is fixed on the scan paths
# too. the port nets lose their dont_touch for this call alone, since some
# reach their first buffer far from the port and only a buffer at the port
# mends their slew. setup repair here takes out no buffer, so every port keeps one.
unset_case_analysis [get_ports scan_en]
set port_nets {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {[get_name $port] ni {scan_en scan_mode}} { lappend port_nets [get_nets -of_objects $port] }
}
unset_dont_touch $port_nets
repair_routed all $setup_margin $hold_margin $platform/rcx_patterns.rules
set_dont_touch $port_nets

# design rules in shift, for the nets that are constant in func
set ::SIGNOFF_MODE shift
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
repair_routed design $setup_margin $hold_margin $platform/rcx_patterns.rules

# markers that the routed repairs left: three rounds, cells moved out of
# 0.6 um round each marker
source flow/route_mend.tcl
mend_route $results eco 3 0.6
check_routed_wires
check_antennas -report_file $results/antenna_eco.rpt

write_db $results/eco.odb
write_def $results/eco.def
