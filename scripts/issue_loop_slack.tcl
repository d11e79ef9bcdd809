set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set reserve_limit 80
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
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $results/final.spef

# the loop: the in-flight table, the issue registers and the queue heads,
# back into themselves
set patterns {flight_* slot_* sram_addr* sram_enable* sram_write* u_input_queue.head* u_input_queue.count* u_replay_queue.*}
set loop_cells {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      lappend loop_cells $cell
      break
    }
  }
}
if {[llength $loop_cells] == 0} { error "issue loop: no register matched" }
set from_pins $loop_cells
set to_pins $loop_cells
puts "issue loop: [llength $loop_cells] registers matched"
report_checks -path_delay max -from $from_pins -to $to_pins -format full_clock_expanded
set path [lindex [find_timing_paths -path_delay max -from $from_pins -to $to_pins] 0]
if {$path eq ""} { error "issue loop: no timed path" }
set slack [sta::time_sta_ui [$path slack]]
puts "issue loop: [llength $loop_cells] registers, worst setup slack [format %.1f $slack] ps, reserve $reserve_limit ps"
if {$slack < $reserve_limit} {
  puts "issue loop: FAIL, [format %.1f [expr {$reserve_limit - $slack}]] ps short of the reserve"
  exit 1
}
puts "issue loop: PASS"
