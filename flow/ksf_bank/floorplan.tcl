source flow/load.tcl
source flow/read_lefs.tcl
read_verilog $results/synth.v
link_design $level
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# starting utilization of the fixed outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
set site_width 0.054
set row_height 0.27
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.3f" \
  $std_area $macro_area $core_width $core_height [expr {($std_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site asap7sc7p5t -rows $core_rows -sites $core_sites -core_space [list $south_margin 0 0 0]
source $platform/openRoad/make_tracks.tcl
snap_tracks
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_bottom [expr {double([$die yMin]) / $dbu}]

# macros
# two columns face the spine with their pin edges: tag SRAMs 0 and 1 on the
# west edge, mirrored, and 2, 3 and the replacement SRAM on the east edge.
set tag_rams {}
set replacement_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend tag_rams [$inst getName] }
    fakeram7_256x32 { lappend replacement_rams [$inst getName] }
  }
}
set tag_rams [lsort -dictionary $tag_rams]
if {[llength $tag_rams] != 4 || [llength $replacement_rams] != 1} {
  error "floorplan: expected four fakeram_256x64 and one fakeram7_256x32, found $tag_rams $replacement_rams"
}
set ram_height 42.0
set ram_pitch [expr {$ram_height + $macro_stack_gap}]
set top_y [expr {$core_top - $ram_height}]
place_macro -macro_name [lindex $tag_rams 0] -location [list $core_left $top_y] -orientation MY
place_macro -macro_name [lindex $tag_rams 1] -location [list $core_left [expr {$top_y - $ram_pitch}]] -orientation MY
place_macro -macro_name [lindex $tag_rams 2] -location [list [expr {$core_right - 16.72}] $top_y] -orientation R0
place_macro -macro_name [lindex $tag_rams 3] -location [list [expr {$core_right - 16.72}] [expr {$top_y - $ram_pitch}]] -orientation R0
place_macro -macro_name [lindex $replacement_rams 0] -location [list [expr {$core_right - 8.36}] [expr {$top_y - 2 * $ram_pitch}]] -orientation R0
foreach name [concat $tag_rams $replacement_rams] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# rows and taps
# row pieces under 14 um beside a macro would get no tap, so they are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# pins
place_pin -pin_name clk -layer $clock_pin_layer -location [list [expr {($core_left + $core_right) / 2}] $die_bottom] -force_to_die_boundary
foreach group $pin_groups {
  lassign $group start end patterns
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  set region [format "bottom:%.2f-%.2f" [expr {$start * $core_width}] [expr {$end * $core_width}]]
  set_io_pin_constraint -region $region -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
}
place_pins -hor_layers M4 -ver_layers $pin_layers -exclude left:* -exclude right:* -exclude top:*

write_db $results/floorplan.odb
write_def $results/floorplan.def
