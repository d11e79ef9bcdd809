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

# SRAM clock pins leave the tree builder's macro tree. an SRAM behind its own
# clock gate keeps the gate, whose clock input leaves the tree instead.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
    set gate [clock_driver [$iterm getNet]]
    if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
      set gate_clock [$gate findITerm CLK]
      lappend sram_clocks [list $iterm [clock_port [$gate_clock getNet]] $gate]
      $gate_clock disconnect
    } else {
      lappend sram_clocks [list $iterm [clock_port [$iterm getNet]] ""]
      $iterm disconnect
    }
    puts "cts: [$inst getName]/[[$iterm getMTerm] getName] waits for the register tree"
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_slew

# SRAM clock drivers
# each SRAM clock pin is driven by its clock gate, or else by a new buffer,
# placed beside the pin. with sram_clock_source "leaf" the driver hangs on
# the input of the nearest ungated leaf buffer, so that the SRAM is clocked
# with its registers. with "port" one buffer at the SRAMs' clock pins takes
# the clock from the port ahead of the root, and the SRAMs are clocked about
# the tree's insertion delay ahead of their write-data registers, whose 50 ps
# of hold at the SRAM pins took a buffer a pin when both came from leaves.
# the address and write-data pins keep over 700 ps of setup slack, and the
# read path gains the same time.
set dbu [$block getDbUnitsPerMicron]
set sram_drivers {}
set sram_parents {}
if {$sram_clock_source eq "port"} {
  set pins_by_port [dict create]
  foreach sram_clock $sram_clocks {
    lassign $sram_clock iterm sram_port
    if {$sram_port eq ""} { error "cts: [[$iterm getInst] getName] has no clock port behind buffers" }
    lassign [$iterm getAvgXY] found pin_x pin_y
    dict lappend pins_by_port $sram_port [list $pin_x $pin_y]
  }
  set roots [dict create]
  dict for {sram_port pins} $pins_by_port {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      set sum_x [expr {$sum_x + [lindex $pin 0]}]
      set sum_y [expr {$sum_y + [lindex $pin 1]}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clock_sram_root_$sram_port]
    set net [odb::dbNet_create $block clock_sram_root_net_$sram_port]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$block findBTerm $sram_port] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    lappend sram_drivers [$buffer getName]
    dict set roots $sram_port $net
  }
  foreach sram_clock $sram_clocks {
    lappend sram_parents [dict get $roots [lindex $sram_clock 1]]
  }
} else {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set leaf_buffer [clock_driver [$clock_pin getNet]]
    if {$leaf_buffer eq ""} continue
    set port [clock_port [$clock_pin getNet]]
    if {$port ne ""} { lappend leaves [list $clock_pin $leaf_buffer $port] }
  }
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
    lappend sram_parents [[$leaf_buffer findITerm A] getNet]
  }
}

set index 0
foreach sram_clock $sram_clocks parent $sram_parents {
  lassign $sram_clock iterm sram_port gate
  if {$gate ne ""} {
    set driver $gate
    $gate swapMaster [[ord::get_db] findMaster $sram_gate]
    [$gate findITerm CLK] connect $parent
  } else {
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 1]] clock_sram_buffer_$index]
    set net [odb::dbNet_create $block clock_sram_net_$index]
    $net setSigType CLOCK
    [$driver findITerm A] connect $parent
    [$driver findITerm Y] connect $net
    $iterm connect $net
    incr index
  }
  # beside the pin, outside the macro's halo
  lassign [$iterm getAvgXY] found pin_x pin_y
  set macro_box [[$iterm getInst] getBBox]
  set offset [expr {int(($macro_halo + 0.5) * $dbu)}]
  set x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - $offset - [[$driver getMaster] getWidth] : [$macro_box xMax] + $offset}]
  $driver setLocation $x $pin_y
  $driver setPlacementStatus PLACED
  lappend sram_drivers [$driver getName]
}
global_connect
detailed_placement
if {[llength $sram_drivers]} { set_dont_touch [get_cells $sram_drivers] }

source flow/scan_restitch.tcl

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source flow/setup_reserve.tcl
# scan_en stays free in repair, so that hold is fixed on the scan paths too
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap -setup_margin $setup_margin
# the kit's hold cells serve hold repair alone
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $results/cts.odb
write_def $results/cts.def
