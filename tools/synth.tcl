lassign $argv level out_dir file_list
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# slow corner, low Vt first so that ties and defaults come from the flavour of the flops
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# macros last, since their views are in ns and pF
if {$level eq "ksf_bank"} {
  set macros {fakeram_256x64 fakeram7_256x32}
} else {
  set macros {fakeram_256x128 fakeregfile_32x46}
}
foreach macro $macros { read_liberty $lib_dir/$macro.lib }
if {$level ne "ksf_bank" && [info exists ::env(BANK_LIB)] && $::env(BANK_LIB) ne ""} {
  read_liberty $::env(BANK_LIB)
}

read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macros { read_lef $platform/lef/$macro.lef }

# flops without a scan twin of the same polarity are barred, since layout swaps
# DFFHQN for SDFH. scan flops and latches come only from layout.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* DHL* DLL* ICGx*DC_*]

# registers pair by name with the RTL for equivalence and the register check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $channel

if {$level eq "ksf_bank"} {
  read_rtl -top ksf_bank {*}$sources
} else {
  read_rtl -top kestrel_sf -blackbox ksf_bank {*}$sources
}
link_design

set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# instantiated clock gates stay, also those that the text holds open
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }
puts "synthesis: [llength $gates] clock gates kept"

synthesize -effort medium -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
