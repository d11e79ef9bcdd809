source constraints/kestrel_sf.sdc

# the status hold gate held open, so its registers lose their clock in the timing graph
set_case_analysis 1 [get_pins u_cfg_sync.u_hold_gate.u_icg/ENA]
