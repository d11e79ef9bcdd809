source flow/load.tcl
read_db $results/place.odb
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
# clock wires go on M5, not at the platform's mean of all layers
set_wire_rc -clock -layer M5

# clock nets up to their port through buffers alone
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# SRAM clock pins leave the tree builder's macro tree and join the register
# tree afterwards, so that they are clocked with their registers.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks [list $iterm [clock_port [$iterm getNet]]]
      $iterm disconnect
      puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] waits for the register tree"
    }
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_slew

# SRAM clock buffers
# each SRAM clock pin gets its own copy of the leaf buffer of the nearest
# register on the same clock with no gate on the way, driven from that
# buffer's input net and placed beside the pin. the pin's 25 fF then stays off
# the registers' leaf, and the SRAM is clocked with them.
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set leaf_buffer [clock_driver [$clock_pin getNet]]
  if {$leaf_buffer eq ""} continue
  set port [clock_port [$clock_pin getNet]]
  if {$port ne ""} { lappend leaves [list $clock_pin $leaf_buffer $port] }
}
set sram_buffers {}
set index 0
foreach sram_clock $sram_clocks {
  lassign $sram_clock iterm sram_port
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_distance 1e18
  foreach leaf $leaves {
    if {[lindex $leaf 2] ne $sram_port} continue
    lassign [[lindex $leaf 0] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set leaf_buffer [lindex $leaf 1]
    }
  }
  if {$best_distance == 1e18} { error "cts: no ungated leaf of '$sram_port' for [[$iterm getInst] getName]" }
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clock_sram_buffer_$index]
  set net [odb::dbNet_create $block clock_sram_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # beside the pin, outside the macro's halo
  set macro_box [[$iterm getInst] getBBox]
  set offset [expr {int(($macro_halo + 0.5) * $dbu)}]
  set x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - $offset - [[$buffer getMaster] getWidth] : [$macro_box xMax] + $offset}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [$buffer getName]
  incr index
}
global_connect
detailed_placement
if {[llength $sram_buffers]} { set_dont_touch [get_cells $sram_buffers] }

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
# scan_en stays free in repair, so that hold is fixed on the scan paths too
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $results/cts.odb
write_def $results/cts.def
