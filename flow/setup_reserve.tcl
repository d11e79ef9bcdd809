# setup reserve
# the registers that the issue choice loads are repaired to the reserve on
# top of the margin, by a larger setup uncertainty on their clock pins.
# the reserve exists for the repair alone and is no constraint of sign-off.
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
