# mending of the markers that routing leaves
# where the detailed router ends with markers, the cells within mend_reach um
# of each marker are moved out of that area, the wires of their nets and of
# the marker's own nets are taken up, and those nets are routed again. in the
# top's south strip such markers stand in the columns of the M5 straps, whose
# via stacks down to the M2 rails take M3 and M4 tracks beside cells that need
# them for their pins. the clock tree's cells stay where they are. rounds go on
# while markers remain, up to mend_rounds, and markers left after them stop
# the stage.
proc mend_route {results name rounds reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 1} {1} {incr round} {
    set markers [route_markers $results/${name}_markers_$round.rpt]
    if {![llength $markers]} {
      puts "route mend: no markers after [expr {$round - 1}] rounds"
      return
    }
    if {$round > $rounds} {
      error "route mend: [llength $markers] markers left after $rounds rounds, see $results/${name}_markers_$round.rpt"
    }
    puts "route mend: round $round, [llength $markers] markers"

    global_route -start_incremental
    set nets {}
    set blockages {}
    foreach marker $markers {
      lassign $marker x1 y1 x2 y2 marker_nets
      lappend nets {*}$marker_nets
      lappend blockages [odb::dbBlockage_create $block \
        [expr {int(round(($x1 - $reach) * $dbu))}] [expr {int(round(($y1 - $reach) * $dbu))}] \
        [expr {int(round(($x2 + $reach) * $dbu))}] [expr {int(round(($y2 + $reach) * $dbu))}]]
    }
    # the clock tree's buffers and gates keep their places
    set locked {}
    set places [dict create]
    foreach inst [$block getInsts] {
      dict set places [$inst getName] [$inst getLocation]
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      if {[string match ICG* [[$inst getMaster] getName]] || [regexp {^(clkbuf|clock_)} [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set moved 0
    foreach inst [$block getInsts] {
      if {[dict get $places [$inst getName]] eq [$inst getLocation]} continue
      incr moved
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
      }
    }
    set rerouted 0
    foreach net_name [lsort -unique $nets] {
      set net [$block findNet $net_name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
    puts "route mend: round $round moved $moved cells and took up $rerouted wires"
    global_route -end_incremental
    detailed_route -output_drc $results/${name}_mend_$round.rpt
  }
}
