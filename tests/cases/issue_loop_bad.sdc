source constraints/ksf_bank.sdc
# deliberately wrong: 200 ps of setup uncertainty leaves the loop short of its reserve
set_clock_uncertainty -setup 200 [get_clocks clk]
