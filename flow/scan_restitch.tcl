# chain order by clock leaf
# the chains placed by location cross between leaves at almost every step, and
# each crossing where the capture leaf is clocked later takes hold buffers.
# after the tree each clock's chains are stitched again leaf by leaf: the
# leaves are cut into vertical bands, one chain to a band, a band is walked
# in 10 um strips that turn at each end, and the flops of a leaf follow each
# other from the one nearest the last. ports, clocks and counts stay.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_height [expr {10 * $dbu}]

proc restitch_clock_source {net} {
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set next "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
    }
    set net $next
  }
  return ""
}

# chain ends: the net into the first flop and the pin that the last one drives
proc chain_ends {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head ""
  for {set steps 0} {$steps < 8} {incr steps} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} { set head $net }
      if {[string match BUF* [[$inst getMaster] getName]]} { set next [[$inst findITerm Y] getNet] }
    }
    if {$head ne "" || $next eq ""} break
    set net $next
  }
  if {$head eq ""} { error "scan: chain $chain has no first flop behind scan_in\[$chain\]" }
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tail $bterm
  set net [$bterm getNet]
  # only through buffers that drive nothing else, since a repair buffer can
  # serve the last flop's logic loads too
  for {set steps 0} {$steps < 8} {incr steps} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    incr loads [llength [$net getBTerms]]
    if {$driver eq "" || $loads != 1 || ![string match BUF* [[$driver getMaster] getName]]} break
    set tail [$driver findITerm A]
    set net [$tail getNet]
  }
  return [list $head $tail]
}

set leaves_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set source [restitch_clock_source $leaf]
  set box [$inst getBBox]
  dict lappend leaves_by_clock $source [list [$leaf getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

foreach clock [dict keys $leaves_by_clock] {
  if {$clock ni [dict values $scan_chains]} { error "scan: flops on clock '$clock' have no chain" }
}

foreach clock [lsort -unique [dict values $scan_chains]] {
  set chains_here [dict keys [dict filter $scan_chains value $clock]]
  set ends [dict create]
  foreach chain $chains_here { dict set ends $chain [chain_ends $chain] }

  # leaves with their centres
  set flops_by_leaf [dict create]
  foreach flop [dict get $leaves_by_clock $clock] { dict lappend flops_by_leaf [lindex $flop 0] [lrange $flop 1 3] }
  set leaves {}
  dict for {leaf flops} $flops_by_leaf {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      set sum_x [expr {$sum_x + [lindex $flop 0]}]
      set sum_y [expr {$sum_y + [lindex $flop 1]}]
    }
    set count [llength $flops]
    lappend leaves [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf $count]
  }
  set leaves [lsort -integer -index 0 $leaves]
  set total [llength [dict get $leaves_by_clock $clock]]
  set band_size [expr {double($total) / [llength $chains_here]}]

  # bands of whole leaves
  set bands {}
  set band {}
  set filled 0
  foreach leaf $leaves {
    lappend band $leaf
    incr filled [lindex $leaf 3]
    if {$filled >= $band_size * ([llength $bands] + 1) && [llength $bands] < [llength $chains_here] - 1} {
      lappend bands $band
      set band {}
    }
  }
  lappend bands $band

  foreach chain $chains_here band $bands {
    set keyed {}
    foreach leaf $band {
      lassign $leaf x y name
      set strip [expr {$y / $strip_height}]
      lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $name]
    }
    set ordered_leaves [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    # flops of each leaf, nearest first
    set ordered {}
    set last_x 0
    set last_y 0
    foreach leaf $ordered_leaves {
      set left [dict get $flops_by_leaf [lindex $leaf 2]]
      while {[llength $left]} {
        set best 0
        set best_distance 1e18
        set position 0
        foreach flop $left {
          set distance [expr {abs([lindex $flop 0] - $last_x) + abs([lindex $flop 1] - $last_y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $position
          }
          incr position
        }
        lassign [lindex $left $best] last_x last_y inst
        lappend ordered $inst
        set left [lreplace $left $best $best]
      }
    }

    lassign [dict get $ends $chain] previous tail
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $tail connect $previous
    puts "scan: chain $chain on $clock stitched by leaf, [llength $ordered] flops in [llength $ordered_leaves] leaves"
  }
}

# buffers that drove only the old chain, and nets left with a driver alone
set left [$block getNets]
while {[llength $left]} {
  set next_round {}
  foreach net $left {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$driver eq "" || $loads > 0} continue
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      if {$input ne "NULL"} { lappend next_round $input }
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      $driver disconnect
      odb::dbNet_destroy $net
    }
  }
  set left $next_round
}

# scan outputs keep nets of their own names, so that the netlist has no assign
foreach chain [dict keys $scan_chains] {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  if {[$net getName] eq [$bterm getName]} continue
  if {[$block findNet [$bterm getName]] ne "NULL"} { error "scan: a net named [$bterm getName] is in the way" }
  $net rename [$bterm getName]
}
