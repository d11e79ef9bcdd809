source flow/load.tcl
read_db $results/scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M7 straps run over the whole die and are the top's supply pins, where the
# die's upper grid lands. a pair every 5.4 um keeps each bank's SRAM columns
# within 5.4 um of a feed.
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 arrays break the cut spacing, so the cuts are spread
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# banks
# the M7 straps land on each bank's M6 supply pins.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $blocks -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.08 0.08}

# victim sram pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# register file
# its M4 supply pins are 5.9 um long, so the 5.4 um M5 pitch reaches them with
# one strap a rail and the file's 6.5 mW crossed 11 single cuts. a mesh of
# M5 at 1.08 um and M6 at 2.16 um over the file takes it to M7.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid regfile -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/grid.odb
write_def $results/grid.def
