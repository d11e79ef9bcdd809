kind = "block"
kit = "asap7"
cells = 44000

[limits]
# the bank's share of the 3% static drop; the top takes 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.5
macro_mw.fakeram7_256x32 = 2.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# outline of the partition at 54% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 11100.0
max = 11200.0
