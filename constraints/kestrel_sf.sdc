set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "kestrel_sf.sdc: unknown mode $mode" }

# core clock
set clk_period [expr {$mode eq "shift" ? 10000 : 1250}]
create_clock -name clk -period $clk_period [get_ports clk]

# apb clock
set apb_period 10000
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test mode
if {$mode eq "func"} {
  # scan shift is off in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # the reset and clock-gate bypasses are off in functional operation
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # every flop but the synchronizers shifts
  set_case_analysis 1 [get_ports scan_en]
  # the reset synchronizers are bypassed and every clock gate is open
  set_case_analysis 1 [get_ports scan_mode]
}

# drivers and loads
# a timing view of the slice leaves the clock ports' driver out, since a model
# would count it into every arc.
if {[info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only, so they carry twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]

# clock crossings
# the configuration and status words cross by four-phase handshake through
# two-flop synchronizers and are held while the request is high. the bound of
# one core period keeps the word's spread below the synchronizer's two edges.
set crossing_bound $clk_period
# masks and commit request into the core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# status word and acknowledge into the apb side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# hold has no meaning between asynchronous clocks, and the bound above stays
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# likewise towards the apb side
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# asynchronous resets
# both resets are sampled as data by their synchronizers. each gets its own
# clock at the port, so that the first stage is an endpoint, and the bound of
# one period of that clock replaces its setup check. hold is left out.
set_input_delay {*}$outside 0 [get_ports rst_n]
# core reset into its synchronizer, bounded by one core period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# the core reset is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]
# apb reset into its synchronizer, bounded by one apb period
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
# the apb reset is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports apb_rst_n]

# fabric request and response ports
set fabric_inputs [get_ports {req0_valid req1_valid req0_data* req1_data* rsp0_ready rsp1_ready}]
set_input_delay {*}$outside -max 560 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set fabric_outputs [get_ports {req0_ready req1_ready rsp0_valid rsp1_valid rsp0_data* rsp1_data*}]
set_output_delay {*}$outside -max 500 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# back-invalidation link
set_input_delay {*}$outside -max 650 [get_ports bi_credit]
set_input_delay {*}$outside -min 0 [get_ports bi_credit]
set link_outputs [get_ports {bi_valid bi_data* bi_link_up}]
set_output_delay {*}$outside -max 650 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan ports, chains 0 to 39 on clk and chain 40 on apb_clk
# the first flop of a chain has its SI checked in every mode and the last
# drives scan_out, so the ports keep 40% of their clock's period in func,
# where they carry no data. shift has the tester's 2 ns.
set core_chains {}
for {set chain 0} {$chain < 40} {incr chain} { lappend core_chains $chain }
set core_scan [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set core_budget [expr {$mode eq "shift" ? 2000 : 0.40 * $clk_period}]
set apb_budget [expr {$mode eq "shift" ? 2000 : 0.40 * $apb_period}]
set_input_delay {*}$outside -max $core_budget $core_scan
set_input_delay {*}$outside -min 0 $core_scan
set_output_delay {*}$outside -max $core_budget $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max $apb_budget [get_ports {scan_in[40]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$apb_outside -max $apb_budget [get_ports {scan_out[40]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[40]}]
