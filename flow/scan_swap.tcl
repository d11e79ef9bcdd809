source flow/load.tcl
read_db $results/floorplan.odb

# scan flops
# every DFFHQN becomes the SDFH of its drive and flavour. SDFH has QN only,
# like DFFHQN, so the stored value keeps its polarity and the chains invert
# from flop to flop.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} {
    incr left
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
set plain {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { lappend plain [$inst getName] }
}
if {[llength $plain] != $left} { error "scan: flops without a scan twin: [lrange $plain 0 9]" }
puts "scan: $swapped flops swapped, $left left plain by name"

write_db $results/scan.odb
write_def $results/scan.def
