source flow/load.tcl
read_db $results/grid.odb
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement
global_placement -timing_driven -density $place_density -keep_resize_below_overflow $place_keep_resize

source flow/scan_stitch.tcl

# second placement with the chains
global_placement -incremental -timing_driven -density $place_density -keep_resize_below_overflow $place_keep_resize

# port buffers, repair and legalize
# the nets between the ports and their buffers are kept, or repair later
# takes a buffer out again and the port meets logic.
buffer_ports
set port_nets {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {[get_name $port] ni {scan_en scan_mode}} { lappend port_nets [get_nets -of_objects $port] }
}
set_dont_touch $port_nets
estimate_parasitics -placement
repair_design

# design rules in shift
# the test resets and selects are constant under func's case analysis, so
# their nets get no slew or capacitance repair there; shift's constraints
# let them switch. func's constraints then come back for the later stages.
set ::SIGNOFF_MODE shift
read_sdc constraints/$level.sdc
estimate_parasitics -placement
repair_design
set ::SIGNOFF_MODE func
read_sdc constraints/$level.sdc
detailed_placement
check_placement

# constraint gaps stop the flow
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $results/place_constraints.txt
set channel [open $results/place_constraints.txt]
set gaps [read $channel]
close $channel
if {[string match "*Warning*" $gaps]} { error "place: constraint gaps, see $results/place_constraints.txt" }

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $results/place_paths.txt

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
