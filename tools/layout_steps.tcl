# steps that use the layout tool's own commands, called by name from flow/

proc snap_tracks {} {
  align_tracks
}

proc check_routed_wires {} {
  check_wiring
}

# repair on extracted wires of a routed database: setup alone, hold alone,
# design rules in a mode whose setup is met, or all of setup, hold and design
# rules with every buffer kept
proc repair_routed {steps setup_margin hold_margin rules} {
  set extract [list -ext_model_file $rules]
  switch $steps {
    setup {
      repair_routed_timing -skip_hold -skip_design -setup_margin $setup_margin -extract_args $extract
    }
    hold {
      repair_routed_timing -hold_margin $hold_margin -extract_args $extract
    }
    design {
      repair_routed_timing -skip_hold -setup_margin $setup_margin \
        -repair_args {-skip_buffer_removal -skip_remap} -design_args {-slew_margin 10 -cap_margin 10} \
        -extract_args $extract
    }
    all {
      repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -repair_args {-skip_buffer_removal -skip_remap} -extract_args $extract
    }
    default {
      error "repair_routed: unknown steps $steps"
    }
  }
}

# the stream of the final database, with the macros that have no layout left empty
proc write_layout_gds {layer_map cell_layouts empty_cells file} {
  write_gds -tech $layer_map -cells $cell_layouts -allow_empty $empty_cells $file
}
