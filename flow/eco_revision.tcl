source flow/load.tcl
set revision $::env(ECO_RESULTS)
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# parasitics of the routed wires, read back for each corner
proc read_extracted {file} {
  global platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $file
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner $file
    } else {
      read_spef $file
    }
  }
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# the data ports: every input but the clock and scan ports, every output but
# the scan outputs
proc data_ports {} {
  set ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {![regexp {^scan_} [get_full_name $port]]} { lappend ports $port }
  }
  return $ports
}

# worst setup slack of the paths from an input port or to an output port, in
# ps; ports with no path are left out
proc port_slacks {ports} {
  set slacks [dict create]
  foreach port $ports {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach path [find_timing_paths $side $port -path_delay max -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst ne ""} { dict set slacks [get_full_name $port] $worst }
  }
  return $slacks
}

# the top was laid out against the views of the start, whose port paths had
# these slacks, and it may spend them. each port whose paths the revision
# makes slower gets a reserve on its budget for the repair alone, so that the
# repair brings its paths back to the start's slack.
proc set_port_reserves {reserves file} {
  write_sdc $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set done {}
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay ([-0-9.e]+) (.* -max .*)\[get_ports \{([^\}]+)\}\]$} $line -> side value rest name]} continue
    if {![dict exists $reserves $name]} continue
    eval "set_${side}_delay [expr {$value + [dict get $reserves $name]}] $rest\[get_ports {$name}\]"
    lappend done $name
  }
  foreach name [dict keys $reserves] {
    if {[lsearch -exact $done $name] < 0} { error "eco: no maximum delay on port $name in $file" }
  }
}

set ports [data_ports]
read_extracted $revision/start.spef
set start_slacks [port_slacks $ports]
puts "eco: setup slack of the start at [dict size $start_slacks] data ports"

# the start's placement, to check that only new cells move
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# edits
remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)
set new_cells $eco_cells
foreach flop $eco_flops { lappend new_cells [lindex $flop 0] }
foreach name $eco_dead_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
puts "eco: [llength $eco_cells] cells and [llength $eco_flops] flops added"

# each new cell goes beside its loads, or beside its drivers where no load is placed yet.
# cells come from the patch with their inputs first, so they are placed from the loads
# back, and the flops last.
set placed [dict create]
foreach name [concat [lreverse $eco_cells] [lmap flop $eco_flops { lindex $flop 0 }]] {
  set inst [$block findInst $name]
  set loads {}
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      set neighbour_name [$neighbour getName]
      if {[dict exists $placed $neighbour_name]} {
        set place [dict get $placed $neighbour_name]
      } elseif {[$neighbour isPlaced]} {
        set place [centre $neighbour]
      } else {
        continue
      }
      if {[$iterm isOutputSignal]} { lappend loads $place } else { lappend drivers $place }
    }
  }
  set around [expr {[llength $loads] ? $loads : $drivers}]
  if {![llength $around]} { error "eco: $name has no placed neighbour" }
  set x 0
  set y 0
  foreach place $around {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  set x [expr {$x / [llength $around]}]
  set y [expr {$y / [llength $around]}]
  dict set placed $name [list $x $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# only the new cells are legalized
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set moved 0
dict for {name start} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[$inst getLocation] ne [lindex $start 0]} { incr moved }
}
if {$moved} { error "eco: $moved cells of the start moved" }
set displacement 0
foreach name $new_cells {
  set inst [$block findInst $name]
  set displacement [expr {max($displacement, [distance [dict get $placed $name] [centre $inst]])}]
}
puts "eco: new cells placed, largest move [expr {$displacement / 1000.0}] um from the aim"

# clock domains of the flops: the clock gate or port at the top of each leaf net
proc clock_domain {net} {
  global domain_of
  if {[info exists domain_of($net)]} { return $domain_of($net) }
  set domain ""
  foreach bterm [$net getBTerms] { set domain [$bterm getName] }
  if {$domain eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set domain [string map {\\ {}} [$driver getName]]
      } else {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set domain [clock_domain [$input getNet]] }
        }
      }
    }
  }
  set domain_of($net) $domain
  return $domain
}

set leaves [dict create]
set chain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_cells [$inst getName]] >= 0} continue
  set net [[$inst findITerm CLK] getNet]
  dict lappend leaves [clock_domain $net] [list [centre $inst] $inst]
}

# scan chains from their inputs, with their lengths. a link may pass hold buffers.
proc next_scan_input {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[lsearch -exact $seen $current] >= 0} continue
    lappend seen $current
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
      set inst [$iterm getInst]
      set inputs 0
      set output "NULL"
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { incr inputs }
        if {[$pin isOutputSignal]} { set output [$pin getNet] }
      }
      if {$inputs == 1 && $output ne "NULL"} { lappend queue $output }
    }
  }
  return "NULL"
}

set chain_length [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set length 0
  set iterm [next_scan_input [$bterm getNet]]
  while {$iterm ne "NULL"} {
    dict set chain_of [[$iterm getInst] getName] $chain
    incr length
    set iterm [next_scan_input [[[$iterm getInst] findITerm QN] getNet]]
  }
  dict set chain_length $chain $length
}
puts "eco: chains of [join [dict values $chain_length] {, }] flops"

# each new flop takes the leaf net of the nearest flop of its clock domain, and
# goes into a chain that has room, ahead of the nearest flop of that leaf
set touched $eco_touched_nets
foreach flop $eco_flops {
  lassign $flop name domain
  set inst [$block findInst $name]
  set here [centre $inst]
  if {![dict exists $leaves $domain]} { error "eco: no flop on clock $domain for $name" }
  set nearest ""
  foreach candidate [dict get $leaves $domain] {
    set gap [distance $here [lindex $candidate 0]]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap [lindex $candidate 1]] }
  }
  set leaf [[[lindex $nearest 1] findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  lappend touched [$leaf getName]

  # a link from the same leaf keeps the shift path's hold as the tree built it
  set link ""
  dict for {other_name chain} $chain_of {
    if {[dict get $chain_length $chain] >= $scan_max_length} continue
    set other [$block findInst $other_name]
    set gap [list [expr {[[$other findITerm CLK] getNet] ne $leaf}] [distance $here [centre $other]]]
    if {$link eq "" || [lindex $gap 0] < [lindex $link 0 0]
        || ([lindex $gap 0] == [lindex $link 0 0] && [lindex $gap 1] < [lindex $link 0 1])} {
      set link [list $gap $other $chain]
    }
  }
  if {$link eq ""} { error "eco: no chain has room for $name" }
  lassign $link gap next chain
  set scan_input [$next findITerm SI]
  set from [$scan_input getNet]
  set own [[$inst findITerm QN] getNet]
  $scan_input disconnect
  $scan_input connect $own
  [$inst findITerm SI] connect $from
  set enable [[$next findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  dict set chain_of $name $chain
  dict incr chain_length $chain
  lappend touched [$from getName] [$own getName] [$enable getName]
  puts "eco: $name on leaf [$leaf getName] of $domain, in chain $chain ahead of [$next getName], [dict get $chain_length $chain] flops"
}

# routes of every net whose pins changed or moved
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend touched [[$iterm getNet] getName] }
  }
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [llength [lsort -unique $touched]] nets touched, $rerouted wires taken up"
global_route -end_incremental
detailed_route -output_drc $revision/eco_route_drc.rpt
check_routed_wires

read_extracted $revision/routed.spef
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  puts [format "eco timing before repair %s: setup %.2f, hold %.2f" $corner [worst_slack -max {*}$scope] [worst_slack -min {*}$scope]]
}

# setup on extracted wires, at the flow's margin. the start's cells stay locked,
# so that the repair sizes and swaps them in place and legalizes only its own cells.
set setup_margin 5
set routed_slacks [port_slacks $ports]
set reserves [dict create]
dict for {name start} $start_slacks {
  if {![dict exists $routed_slacks $name]} continue
  set routed [dict get $routed_slacks $name]
  if {$routed < $start - 0.5} {
    dict set reserves $name [expr {$start - $setup_margin}]
    puts [format "eco: port %s, setup slack %.1f ps against the start's %.1f, repaired to it" $name $routed $start]
  }
}
if {[dict size $reserves]} { set_port_reserves $reserves $revision/port_reserves.sdc }
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_places [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
repair_routed setup $setup_margin $hold_margin $platform/rcx_patterns.rules

# hold with scan_en free, so that the new chain links count, and only where it
# fails: the repair pads every endpoint that meets hold narrowly, which would put
# hundreds of buffers into the start's rows
unset_case_analysis [get_ports scan_en]
read_extracted $revision/repaired.spef
if {[worst_slack -min] < 0} {
  repair_routed hold 0 -0.5 $platform/rcx_patterns.rules
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_routed_wires
check_antennas -report_file $revision/eco_antenna.rpt

# fill
set fillers {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect
check_placement

# the layout against the start, fill left out
set counts [dict create added 0 removed 0 resized 0 moved 0]
set fill {^(FILLER|DECAP)}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $fill $master]} continue
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $start_places $name] location start_master
  if {$master ne $start_master} { dict incr counts resized }
  if {$location ne [$inst getLocation]} { dict incr counts moved }
}
dict for {name start} $start_places {
  if {![regexp $fill [lindex $start 1]] && [$block findInst $name] eq "NULL"} { dict incr counts removed }
}
puts "eco: against the start, [dict get $counts added] cells added, [dict get $counts removed] removed,\
  [dict get $counts resized] resized, [dict get $counts moved] moved"

# database, netlist and constraints
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
write_db $revision/final.odb
write_def $revision/final.def
write_verilog $revision/final.v
write_sdc $revision/final.sdc

# layout
set cell_layouts [lmap flavour {R L SL} { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform $flavour }]
write_layout_gds $platform/KLayout/asap7.lyt $cell_layouts {fake.*} $revision/final.gds

# extraction and reports, one line a corner
read_extracted $revision/final.spef
set final_slacks [port_slacks $ports]
set below 0
dict for {name start} $start_slacks {
  if {![dict exists $final_slacks $name]} continue
  set final [dict get $final_slacks $name]
  if {[dict exists $reserves $name] || $final < $start - 0.5} {
    puts [format "eco: port %s, setup slack %.1f ps against the start's %.1f" $name $final $start]
  }
  if {$final < $start - 0.5} { incr below }
}
puts "eco: $below data ports below the start's setup slack"
foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  read_sdc constraints/$level.sdc
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    puts [format "eco timing %s %s: setup %.2f, hold %.2f" $mode $corner [worst_slack -max {*}$scope] [worst_slack -min {*}$scope]]
  }
}
