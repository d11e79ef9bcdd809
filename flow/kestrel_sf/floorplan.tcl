source flow/load.tcl
source flow/read_lefs.tcl
read_verilog $results/synth.v
link_design $level
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# outline
# four bank pitches and the east column, on whole sites
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_master [[ord::get_db] findMaster ksf_bank]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
if {$bank_width + $bank_channel > $bank_pitch + 1e-6} {
  error [format "floorplan: bank width %.3f um and channel %.1f um exceed the pitch of %.3f um" $bank_width $bank_channel $bank_pitch]
}
set site_width 0.054
set row_height 0.27
set core_rows [expr {int(round(($die_height - $south_margin) / $row_height))}]
set core_sites [expr {int(ceil(($west_margin + 4 * $bank_pitch + $column_width) / $site_width - 1e-6))}]
set die_width [expr {$core_sites * $site_width}]
set die_height [expr {$south_margin + $core_rows * $row_height}]
initialize_floorplan -site asap7sc7p5t -rows $core_rows -sites $core_sites -core_space [list $south_margin 0 0 0]
source $platform/openRoad/make_tracks.tcl
snap_tracks
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# banks
# the four banks stand in a row along the north edge, u_bank0 in the west,
# with their pins facing the south strip.
set bank_y [expr {$die_top - $north_margin - $bank_height}]
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$die_left + $west_margin + $index * $bank_pitch}]
  place_macro -macro_name u_bank$index -location [list $x $bank_y] -orientation R0
}
set strip_height [expr {$bank_y - $die_bottom}]
set column_x [expr {$die_left + $west_margin + 4 * $bank_pitch}]
set column_width [expr {$die_right - $column_x}]
puts [format "floorplan: die %.2f x %.2f um, banks %.2f x %.2f um at a pitch of %.3f um, south strip %.2f um, east column %.2f um" \
  $die_width $die_height $bank_width $bank_height $bank_pitch $strip_height $column_width]

# east column
# the victim SRAMs face each other across the column, victim bank 0 mirrored
# on its west side. both stand upside down, so that their clock pins, at the
# north end of the pin edge, lie beside the rows under the column; the gap
# between them is too narrow for rows. the queue's register file stands below
# them.
set victim_rams {}
set queue_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend victim_rams [$inst getName] }
    fakeregfile_32x46 { lappend queue_rams [$inst getName] }
  }
}
set victim_rams [lsort -dictionary $victim_rams]
if {[llength $victim_rams] != 2 || [llength $queue_rams] != 1} {
  error "floorplan: expected two fakeram_256x128 and one fakeregfile_32x46, found $victim_rams $queue_rams"
}
set victim_y [expr {$die_top - $north_margin - 84.0}]
place_macro -macro_name [lindex $victim_rams 0] -location [list $column_x $victim_y] -orientation R180
place_macro -macro_name [lindex $victim_rams 1] -location [list [expr {$die_right - 16.72}] $victim_y] -orientation MX
place_macro -macro_name [lindex $queue_rams 0] -location [list [expr {$column_x + ($column_width - 6.08) / 2}] [expr {$bank_y + 4.0}]] -orientation R0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# rows and taps
# row pieces under 14 um, as in the channels between banks, would get no tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# pins
# the clock enters at the southwest corner, where the die's spine ends.
place_pin -pin_name clk -layer $clock_pin_layer -location [list [expr {$die_left + $clock_pin_x}] $die_bottom] -force_to_die_boundary
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  return $names
}
set_io_pin_constraint -region left:* -pin_names [port_names $west_ports]
set_io_pin_constraint -region bottom:* -pin_names [port_names $south_ports]
set_io_pin_constraint -region right:[expr {$bank_y + 2}]-[expr {$victim_y - 2}] -pin_names [port_names $east_ports]
foreach group {{req0_valid req0_data* req0_ready} {rsp0_valid rsp0_data* rsp0_ready} {req1_valid req1_data* req1_ready} {rsp1_valid rsp1_data* rsp1_ready} {bi_valid bi_data*}} {
  set_io_pin_constraint -group -order -pin_names [port_names $group]
}
place_pins -hor_layers $side_pin_layers -ver_layers $south_pin_layers -exclude top:*

write_db $results/floorplan.odb
write_def $results/floorplan.def
