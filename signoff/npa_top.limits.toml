kind = "block"
kit = "asap7"
cells = 60000                  # twice the estimate of 30,000 for the top's own logic

[limits]
ir_drop_pct = 1.5              # of the 2% per rail; each slice has 0.5
clock_slew_ps = 40

[timing]
max_slew_ns = 0.060

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["core_clk", "reg_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["sd_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["tap_*"]
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.0

[[goal]]
figure = "pass_lane_cycles"
value = "bench_pass_cycles * bench_lanes"
max = 9216

[[goal]]
figure = "bench_commit_cycles"
max = 64

# Outline at RTL freeze: the L of 604.58 by 377.86 um, bounding box of the slices at 62%
[[goal]]
figure = "die_area_um2"
max = 228500
