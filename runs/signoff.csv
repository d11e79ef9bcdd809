name,figure,value
kestrel_sf,bench_back_invalidations_per_cycle,0.714
kestrel_sf,bench_bank_hit_cycles,8
kestrel_sf,bench_cycles,41589
kestrel_sf,bench_lookups_per_cycle,2
kestrel_sf,bench_max_outstanding_port0,25
kestrel_sf,bench_max_outstanding_port1,23
kestrel_sf,bench_victim_hit_cycles,12
kestrel_sf,bench_victim_port_busy_pct,71.4
kestrel_sf,cell_area_um2,5592.2
kestrel_sf,core_area_um2,28726.2
kestrel_sf,die_area_um2,66185.3
kestrel_sf,excepted_endpoints,4404
kestrel_sf,exceptions,12
kestrel_sf,hold_slack_ns,0.007261
kestrel_sf,max_delays_ns,11.25
kestrel_sf,period_ns,1.25
kestrel_sf,power_mw,32.605
kestrel_sf,setup_slack_ns,0.007411
kestrel_sf,synth_cells,24735
kestrel_sf,timed_endpoints,30282
kestrel_sf,wire_length_um,538258
ksf_bank,bench_back_invalidations_per_cycle,0.714
ksf_bank,bench_bank_hit_cycles,8
ksf_bank,bench_cycles,41589
ksf_bank,bench_lookups_per_cycle,2
ksf_bank,bench_max_outstanding_port0,25
ksf_bank,bench_max_outstanding_port1,23
ksf_bank,bench_victim_hit_cycles,12
ksf_bank,bench_victim_port_busy_pct,71.4
ksf_bank,cell_area_um2,3687.17
ksf_bank,core_area_um2,11110.6
ksf_bank,die_area_um2,11156.7
ksf_bank,excepted_endpoints,0
ksf_bank,exceptions,2
ksf_bank,hold_slack_ns,0.012836
ksf_bank,period_ns,1.25
ksf_bank,power_mw,31.1127
ksf_bank,setup_slack_ns,0.074104
ksf_bank,synth_cells,16093
ksf_bank,timed_endpoints,23766
ksf_bank,wire_length_um,171295
