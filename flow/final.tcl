source flow/load.tcl
read_db $results/eco.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# fill
# every flavour gets fillers of its own implant
set fillers {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect
check_placement

# database, netlist and constraints
# the database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_sdc $results/final.sdc

# layout
# the SRAMs and the register file have no layout of their own in the kit.
set cell_layouts [lmap flavour {R L SL} { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform $flavour }]
foreach block $blocks { lappend cell_layouts $views/$block.gds }
write_layout_gds $platform/KLayout/asap7.lyt $cell_layouts {fake.*} $results/final.gds

# extraction and reports
# the kit has one set of extraction rules for every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $corner $results/final.spef
  } else {
    read_spef $results/final.spef
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency
