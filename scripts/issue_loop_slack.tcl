set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# RESERVE lowers the reserve for a revision that need only close in its cycle
set reserve_limit 80
if {[info exists ::env(RESERVE)]} { set reserve_limit $::env(RESERVE) }
set results $::env(RESULTS)

foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach ram {fakeram_256x64 fakeram7_256x32} { read_liberty $lib_dir/$ram.lib }

read_verilog $results/final.v
link_design ksf_bank

source flow/ksf_bank/issue_loop.tcl
# ENDPOINTS may name a file that edits the groups
if {[info exists ::env(ENDPOINTS)]} { source $::env(ENDPOINTS) }

# endpoint pins
# a flop ends the loop at D and a clock gate at ENA. scan inputs are left out
# because the chains shift only with scan_en high.
set endpoints {}
set group_endpoints {}
set unmatched {}
dict for {group patterns} $endpoint_groups {
  set group_pins {}
  foreach pattern $patterns {
    set pins [get_pins -quiet [list $pattern/D $pattern/ENA]]
    puts "issue loop: $group: $pattern, [llength $pins] endpoints"
    if {[llength $pins] == 0} { lappend unmatched $pattern }
    lappend group_pins {*}$pins
  }
  dict set group_endpoints $group $group_pins
  lappend endpoints {*}$group_pins
}
if {[llength $unmatched] > 0} {
  puts "issue loop: FAIL, no register matches [join $unmatched {, }]"
  exit 1
}
puts "issue loop: [llength $endpoints] endpoints in [dict size $endpoint_groups] groups"

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $results/final.spef

# worst path to each endpoint
set end_slack {}
set end_start {}
set end_pin {}
set path_ends [find_timing_paths -path_delay max -to $endpoints \
                 -group_path_count [llength $endpoints] -endpoint_path_count 1]
foreach path_end $path_ends {
  set end_name [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {![dict exists $end_slack $end_name] || $slack < [dict get $end_slack $end_name]} {
    dict set end_slack $end_name $slack
    dict set end_start $end_name [get_full_name [get_property $path_end startpoint]]
    dict set end_pin $end_name [get_property $path_end endpoint]
  }
}

# worst slack by group
set untimed 0
set worst_end ""
dict for {group pins} $group_endpoints {
  set group_end ""
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $end_slack $name]} {
      puts "issue loop: $name has no timed path"
      incr untimed
      continue
    }
    if {$group_end eq "" || [dict get $end_slack $name] < [dict get $end_slack $group_end]} {
      set group_end $name
    }
  }
  if {$group_end eq ""} { continue }
  puts [format "issue loop: %s: worst slack %.1f ps, %s -> %s" $group \
          [dict get $end_slack $group_end] [dict get $end_start $group_end] $group_end]
  if {$worst_end eq "" || [dict get $end_slack $group_end] < [dict get $end_slack $worst_end]} {
    set worst_end $group_end
  }
}
if {$untimed > 0} {
  puts "issue loop: FAIL, $untimed endpoints have no timed path"
  exit 1
}

set worst_start [dict get $end_start $worst_end]
set worst_slack [dict get $end_slack $worst_end]
report_checks -path_delay max -to [dict get $end_pin $worst_end] -format full_clock_expanded \
  -fields {input_pin fanout}
puts [format "issue loop: worst path %s -> %s, setup slack %.1f ps, reserve %d ps" \
        $worst_start $worst_end $worst_slack $reserve_limit]
if {$worst_slack < $reserve_limit} {
  puts [format "issue loop: FAIL, %.1f ps short of the reserve" [expr {$reserve_limit - $worst_slack}]]
  exit 1
}
puts "issue loop: PASS"
