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

# registers loaded by the issue choice, by group
# every register whose next state depends on the choice of write-back, victim
# return, replay head, input head or move belongs here, with the clock gates
# whose enable the choice forms. the storage entries of the queues are left
# out because they load queue words, not the choice.
set endpoint_groups {
  "tag read"     {sram_enable* sram_write* sram_addr*}
  "write data"   {sram_wrepl* u_tag_data_gate.* u_repl_data_gate.*}
  "slot"         {slot_valid* slot_op*}
  "in-flight"    {flight_valid* flight_state* flight_set*}
  "walk"         {walk_active* walk_set* walked_set* walked_done* walk_read_done*}
  "input queue"  {u_input_queue.head* u_input_queue.u_head_gate.* u_input_queue.read_ptr*
                  u_input_queue.count* u_input_queue.nonempty* u_input_queue.free*}
  "replay queue" {u_replay_queue.head* u_replay_queue.u_head_gate.* u_replay_queue.read_next*
                  u_replay_queue.write_ptr* u_replay_queue.count* u_replay_queue.nonempty*
                  u_replay_queue.full* u_replay_queue.g_entry*.u_gate.*}
  "move queue"   {u_move_queue.head* u_move_queue.u_head_gate.* u_move_queue.read_next*
                  u_move_queue.count* u_move_queue.nonempty* move_in_free*}
}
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
