# chain order by location
# each clock's flops are cut into vertical bands, one chain to a band, and a
# band is walked in 10 um strips that turn at each end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_height [expr {10 * $dbu}]

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
    }
    set net $next
  }
  return ""
}

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  set box [$inst getBBox]
  dict lappend flops_by_clock $source [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

foreach clock [dict keys $flops_by_clock] {
  if {$clock ni [dict values $scan_chains]} { error "scan: [llength [dict get $flops_by_clock $clock]] flops on clock '$clock' have no chain" }
}
foreach clock [lsort -unique [dict values $scan_chains]] {
  if {![dict exists $flops_by_clock $clock]} { error "scan: no flop on clock $clock" }
  set chains_here [dict keys [dict filter $scan_chains value $clock]]
  set flops [lsort -integer -index 0 [dict get $flops_by_clock $clock]]
  set band_size [expr {int(ceil(double([llength $flops]) / [llength $chains_here]))}]
  set band_index 0
  foreach chain $chains_here {
    set band [lrange $flops [expr {$band_index * $band_size}] [expr {($band_index + 1) * $band_size - 1}]]
    set keyed {}
    foreach flop $band {
      lassign $flop x y inst
      set strip [expr {$y / $strip_height}]
      lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $previous
    }
    foreach flop $ordered {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # the RTL ties scan_out low, so its tie cell goes, with the buffers that
    # synthesis put behind it
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
      set next "NULL"
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || ![string match {[BT][UI]*} [[$driver getMaster] getName]]} continue
        if {[$driver findITerm A] ne "NULL"} { set next [[$driver findITerm A] getNet] }
        odb::dbInst_destroy $driver
      }
      if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
      set old $next
    }
    $scan_out connect $previous
    puts "scan: chain $chain on $clock, [llength $ordered] flops"
    incr band_index
  }
}
