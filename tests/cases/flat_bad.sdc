source constraints/kestrel_sf.sdc

# a setup uncertainty longer than the core period, so every core path fails
set_clock_uncertainty -setup 2000 [get_clocks clk]
