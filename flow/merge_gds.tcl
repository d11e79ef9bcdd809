source flow/load.tcl
read_db $results/final.odb

# the final database streamed again with the layouts of the blocks in $views.
# the SRAMs and the register file have no layout of their own in the kit.
set cell_layouts [lmap flavour {R L SL} { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform $flavour }]
foreach block $blocks { lappend cell_layouts $views/$block.gds }
write_layout_gds $platform/KLayout/asap7.lyt $cell_layouts {fake.*} $results/final.gds
