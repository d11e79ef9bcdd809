# setup reserve
# the registers that the issue choice loads are repaired to the reserve on
# top of the margin, by a larger setup uncertainty on their clock pins.
# the reserve exists for the repair alone and is no constraint of sign-off.

# the paths through the data ports are repaired to port_reserve on top of the
# margin, by budgets that grow by it (the constraints read it from
# ::PORT_SETUP_RESERVE), so that the views give the top what these paths had
# in release 1.0.1. the constraints are read again with it, after the tree.
if {[info exists port_reserve]} {
  set ::PORT_SETUP_RESERVE $port_reserve
  read_sdc constraints/$level.sdc
  unset ::PORT_SETUP_RESERVE
  set_propagated_clock [all_clocks]
  puts "setup reserve: $port_reserve ps on the data ports' budgets"
}
if {[info exists setup_reserve]} {
  source flow/$level/issue_loop.tcl
  set reserve_pins {}
  dict for {group patterns} $endpoint_groups {
    foreach pattern $patterns {
      foreach cell [get_cells -quiet $pattern] {
        lappend reserve_pins {*}[get_pins -quiet -of_objects $cell -filter "name == CLK"]
      }
    }
  }
  if {[llength $reserve_pins] == 0} { error "setup reserve: no register matches the issue loop's groups" }
  set_clock_uncertainty -setup [expr {$::clk_setup_uncertainty + $setup_reserve}] $reserve_pins
  puts "setup reserve: $setup_reserve ps on [llength $reserve_pins] clock pins"
}
