set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "ksf_bank.sdc: unknown mode $mode" }

# core clock
set clk_period [expr {$mode eq "shift" ? 10000 : 1250}]
create_clock -name clk -period $clk_period [get_ports clk]
set clk_setup_uncertainty 40
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test mode
if {$mode eq "func"} {
  # scan shift is off in functional operation
  set_case_analysis 0 [get_ports scan_en]
} else {
  # every flop shifts while the chains are loaded
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# a timing view of the bank leaves the clock port's driver out, since a model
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
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# the bank pins face the top's south strip, which holds the route stage, the
# response merge and the reset control, 5 to 20 um below the pins and up to
# 160 um along it. the victim banks and the queue stand in the east column, up
# to 350 um from u_bank0. at SS a register and 160 um of buffered wire take
# about 150 ps, 350 um about 250 ps. each budget is the share of the period
# that the top takes beyond the bank pin.

# every data input starts at a register of the top, so the minimum is the
# fastest flop's clock-to-Q at FF over the shortest route: SDFHx1 in SLVT
# takes 22.9 ps at the least slew and load, 21.8 ps under the early derate.
# the scan inputs come from the top's ports and keep 0.
set top_register_min 20

# the flow's repair may ask the paths through the data ports for more than
# their budgets (port_reserve in the settings, applied by the flow's setup
# reserve), so that the bank's timing views leave the top the slack that
# these paths had in release 1.0.1. sign-off and the views read the budgets
# alone.
set port_budget_reserve [expr {[info exists ::PORT_SETUP_RESERVE] ? $::PORT_SETUP_RESERVE : 0}]

# registered at the top, 40%
set near_inputs [get_ports {lane0_data* lane1_data* move_mask* rst bank_id* vic_req_ready}]
set_input_delay {*}$outside -max [expr {0.40 * $clk_period + $port_budget_reserve}] $near_inputs
set_input_delay {*}$outside -min $top_register_min $near_inputs

# registered in the east column, 48%
set far_inputs [get_ports {vic_rsp_valid vic_rsp_data* spill_done_valid spill_done_tag*}]
set_input_delay {*}$outside -max [expr {0.48 * $clk_period + $port_budget_reserve}] $far_inputs
set_input_delay {*}$outside -min $top_register_min $far_inputs

# the route stage forwards both lanes or neither after comparing the
# sector table, the walk set and every bank's free count, so valids and
# moves come late, 60%.
set decided_inputs [get_ports {lane0_valid lane1_valid move_in_valid move_in_data* move_out_ready}]
set_input_delay {*}$outside -max [expr {0.60 * $clk_period + $port_budget_reserve}] $decided_inputs
set_input_delay {*}$outside -min $top_register_min $decided_inputs

# into registers of the south strip, 40%
set near_outputs [get_ports {rsp_valid rsp_data* walk_read_done move_pending init_done}]
set_output_delay {*}$outside -max [expr {0.40 * $clk_period + $port_budget_reserve}] $near_outputs
set_output_delay {*}$outside -min 0 $near_outputs

# to the victim queues in the east column, 48%
set far_outputs [get_ports {vic_req_valid vic_req_data*}]
set_output_delay {*}$outside -max [expr {0.48 * $clk_period + $port_budget_reserve}] $far_outputs
set_output_delay {*}$outside -min 0 $far_outputs

# free counts and the move-out head feed the route stage's decision in the
# same cycle, which comes back as the decided inputs above: 64%, so these
# must leave the bank from registers.
set decision_outputs [get_ports {lane_free* move_in_free* move_out_valid move_out_data*}]
set_output_delay {*}$outside -max [expr {0.64 * $clk_period + $port_budget_reserve}] $decision_outputs
set_output_delay {*}$outside -min 0 $decision_outputs

# scan ports
# the first flop of a chain has its SI checked in every mode and the last
# drives scan_out, so the ports keep the near budget in func, where they carry
# no data. shift has the tester's 2 ns.
set scan_budget [expr {$mode eq "shift" ? 2000 : 0.40 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
