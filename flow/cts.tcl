source flow/load.tcl
read_db $results/place.odb
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
# clock wires go on M5, not at the platform's mean of all layers
set_wire_rc -clock -layer M5

# SRAM clock pins leave the tree builder's macro tree and join the register
# tree afterwards, so that they are clocked with their registers.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_clocks $iterm
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew $clock_max_skew

# each SRAM clock pin on the leaf net of its nearest register
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  $iterm connect [[$best findITerm CLK] getNet]
}

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
repair_timing -hold
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $results/cts.odb
write_def $results/cts.def
