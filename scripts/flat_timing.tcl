set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set latency_limit 595
set skew_limit 100

# libraries of one corner
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
set bank_rams {fakeram_256x64 fakeram7_256x32}
set top_rams {fakeram_256x128 fakeregfile_32x46}
foreach ram [concat $bank_rams $top_rams] { read_liberty $lib_dir/$ram.lib }

# both levels, linked at the top
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design kestrel_sf
set banks [get_cells -filter "ref_name == ksf_bank" *]
if {[llength $banks] != 4} { error "flat: [llength $banks] bank copies, four expected" }

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# scan shift
if {$mode eq "shift"} {
  set scan_enables {}
  foreach pin [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend scan_enables $pin }
  }
  # OpenSTA drops the rising CLK to GCLK arc of an ICG whose ENA or SE is a constant 1, so scan_en is held at the scan flops' SE pins only
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
}

# the bank's SRAMs get the derate that the bank's own constraints give them
set_timing_derate -cell_delay -early 0.90 [get_lib_cells [lmap ram $bank_rams { format */%s $ram }]]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells [lmap ram $bank_rams { format */%s $ram }]]

# parasitics, one bank extraction for every copy
if {$::env(TOP_SPEF) ne "none"} {
  read_spef $::env(TOP_SPEF)
} else {
  puts "note: top without parasitics, figures are estimates"
}
foreach bank $banks { read_spef -path [get_full_name $bank] $::env(BANK_SPEF) }

set failures {}

# slack
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out.max.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out.min.rpt
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts "flat $mode $corner: hold wns [format %.1f $hold_wns] tns [format %.1f $hold_tns], setup wns [format %.1f $setup_wns] tns [format %.1f $setup_tns]"
if {$hold_wns < 0} { lappend failures "hold slack [format %.1f $hold_wns] ps" }
if {$setup_wns < 0} { lappend failures "setup slack [format %.1f $setup_wns] ps" }

# clock arrival at every register and SRAM clock pin
set sinks [all_registers -clock_pins]
set rams [get_cells -hierarchical -filter "ref_name =~ fake*"]
foreach ram $rams {
  lappend sinks {*}[get_pins -of_objects $ram -filter "is_clock == 1"]
}
set sinks [lsort -unique $sinks]
set ram_refs [lsort -unique [lmap ram $rams { get_property $ram ref_name }]]
set channel [open $out.clock.tsv w]
set latency [dict create]
set register_arrivals [dict create]
set clocked 0
foreach pin $sinks {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  set clock [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : "none"}]
  set arrival [get_property $pin arrival_max_rise]
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  puts $channel [join [list $name $ref $clock $arrival] \t]
  # a clock pin without an arrival is not timed at all
  if {$clock eq "none" || ![string is double -strict $arrival] || abs($arrival) > 1e9} continue
  incr clocked
  if {![dict exists $latency $clock] || $arrival > [lindex [dict get $latency $clock] 0]} {
    dict set latency $clock [list $arrival $name]
  }
  if {$ref ni $ram_refs} { dict lappend register_arrivals $clock $arrival }
}
close $channel

puts "flat $mode $corner: clock arrival at $clocked of [llength $sinks] register and SRAM clock pins"
if {$clocked != [llength $sinks]} {
  lappend failures "[expr {[llength $sinks] - $clocked}] register clock pins have no clock arrival (see $out.clock.tsv)"
}

# latency at the slow corner, skew over registers
foreach clock [dict keys $register_arrivals] {
  set arrivals [lsort -real [dict get $register_arrivals $clock]]
  set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  lassign [dict get $latency $clock] worst worst_pin
  puts "flat $mode $corner: clock $clock [llength $arrivals] registers, insertion delay max [format %.1f $worst] ps at $worst_pin, min [format %.1f [lindex $arrivals 0]] ps, skew [format %.1f $skew] ps"
  if {$corner eq "SS" && $worst > $latency_limit} { lappend failures "clock $clock insertion delay [format %.1f $worst] ps over $latency_limit" }
  if {$corner eq "SS" && $skew > $skew_limit} { lappend failures "clock $clock skew [format %.1f $skew] ps over $skew_limit" }
}
if {![dict size $register_arrivals]} { lappend failures "no clocked register" }

foreach failure $failures { puts "FAIL flat $mode $corner: $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS flat $mode $corner"
exit 0
