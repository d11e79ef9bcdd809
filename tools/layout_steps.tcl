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

# the markers that the router's checks find on the routed database, each as
# {xmin ymin xmax ymax nets} in microns, read from the report that the check
# writes to file
proc route_markers {file} {
  detailed_route -check_only -output_drc $file
  set markers {}
  set nets {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets {}
      foreach source $sources {
        if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend markers [list $x1 $y1 $x2 $y2 $nets]
      set nets {}
    } elseif {[regexp {violation type} $line]} {
      set nets {}
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(comment|srcs|bbox)} $line]} {
      close $channel
      error "route_markers: unread line in $file: $line"
    }
  }
  close $channel
  return $markers
}
