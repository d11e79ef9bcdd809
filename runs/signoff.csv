name,figure,value
kestrel_sf,bench_back_invalidations_per_cycle,0.714
kestrel_sf,bench_bank_hit_cycles,8
kestrel_sf,bench_cycles,43229
kestrel_sf,bench_lookups_per_cycle,2
kestrel_sf,bench_max_outstanding_port0,26
kestrel_sf,bench_max_outstanding_port1,23
kestrel_sf,bench_victim_hit_cycles,12
kestrel_sf,bench_victim_port_busy_pct,71.7
kestrel_sf,cell_area_um2,5270.96
kestrel_sf,core_area_um2,28726.2
kestrel_sf,die_area_um2,66185.3
kestrel_sf,excepted_endpoints,4406
kestrel_sf,exceptions,12
kestrel_sf,hold_slack_ns,0.012375
kestrel_sf,max_delays_ns,11.25
kestrel_sf,period_ns,1.25
kestrel_sf,power_mw,142.339
kestrel_sf,setup_slack_ns,0.040251
kestrel_sf,slice_logic_power_mw,64.3391
kestrel_sf,synth_cells,25008
kestrel_sf,timed_endpoints,30246
kestrel_sf,wire_length_um,520076
kestrel_sf-eco,bench_back_invalidations_per_cycle,0.725
kestrel_sf-eco,bench_bank_hit_cycles,8
kestrel_sf-eco,bench_cycles,40029
kestrel_sf-eco,bench_lookups_per_cycle,2
kestrel_sf-eco,bench_max_outstanding_port0,26
kestrel_sf-eco,bench_max_outstanding_port1,23
kestrel_sf-eco,bench_victim_hit_cycles,12
kestrel_sf-eco,bench_victim_port_busy_pct,73.5
kestrel_sf-eco,cell_area_um2,5270.96
kestrel_sf-eco,core_area_um2,28726.2
kestrel_sf-eco,die_area_um2,66185.3
kestrel_sf-eco,excepted_endpoints,4406
kestrel_sf-eco,exceptions,12
kestrel_sf-eco,hold_slack_ns,0.012375
kestrel_sf-eco,max_delays_ns,11.25
kestrel_sf-eco,period_ns,1.25
kestrel_sf-eco,power_mw,142.704
kestrel_sf-eco,setup_slack_ns,0.046416
kestrel_sf-eco,synth_cells,25008
kestrel_sf-eco,timed_endpoints,30246
kestrel_sf-eco,wire_length_um,520076
ksf_bank,bench_back_invalidations_per_cycle,0.714
ksf_bank,bench_bank_hit_cycles,8
ksf_bank,bench_cycles,43229
ksf_bank,bench_lookups_per_cycle,2
ksf_bank,bench_max_outstanding_port0,26
ksf_bank,bench_max_outstanding_port1,23
ksf_bank,bench_victim_hit_cycles,12
ksf_bank,bench_victim_port_busy_pct,71.7
ksf_bank,cell_area_um2,3511.42
ksf_bank,core_area_um2,11110.6
ksf_bank,die_area_um2,11156.7
ksf_bank,excepted_endpoints,0
ksf_bank,exceptions,2
ksf_bank,hold_slack_ns,0.015261
ksf_bank,period_ns,1.25
ksf_bank,power_mw,27.5766
ksf_bank,setup_slack_ns,0.07519
ksf_bank,synth_cells,16175
ksf_bank,timed_endpoints,23776
ksf_bank,wire_length_um,170530
ksf_bank-eco,bench_back_invalidations_per_cycle,0.725
ksf_bank-eco,bench_bank_hit_cycles,8
ksf_bank-eco,bench_cycles,40029
ksf_bank-eco,bench_lookups_per_cycle,2
ksf_bank-eco,bench_max_outstanding_port0,26
ksf_bank-eco,bench_max_outstanding_port1,23
ksf_bank-eco,bench_victim_hit_cycles,12
ksf_bank-eco,bench_victim_port_busy_pct,73.5
ksf_bank-eco,cell_area_um2,3535.18
ksf_bank-eco,core_area_um2,11110.6
ksf_bank-eco,die_area_um2,11156.7
ksf_bank-eco,excepted_endpoints,0
ksf_bank-eco,exceptions,2
ksf_bank-eco,hold_slack_ns,0.015261
ksf_bank-eco,period_ns,1.25
ksf_bank-eco,power_mw,27.687
ksf_bank-eco,setup_slack_ns,0.041684
ksf_bank-eco,synth_cells,16317
ksf_bank-eco,timed_endpoints,23796
ksf_bank-eco,wire_length_um,174854
