kind = "block"
kit = "asap7"
cells = 140000                 # twice the estimate of 70,000

[limits]
ir_drop_pct = 0.5              # of the 2% per rail; the top has 1.5
clock_slew_ps = 40

[timing]
max_slew_ns = 0.060

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_256x32 = 1.2

# Outline at RTL freeze: 177.93 um square, from 62% routed utilization
[[goal]]
figure = "die_area_um2"
max = 31700
