kind = "block"
kit = "asap7"
cells = 32000

[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 1.904
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["pos_*", "idx_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["surv_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["zup_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.760]
output_ns = [0.0, 0.760]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 2.5

[[goal]]
figure = "bench_min_tested_per_cycle"
min = 4.0

[[goal]]
figure = "bench_min_nocull_tested_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_idle_latency_cycles"
max = 24

# Outline: four slices at 52% start utilization, channels of at most 12 um,
# and a spine that holds the 12 top memories and the top's logic at about
# 50% start utilization, in a rectangle near 1.6:1. The bound leaves room
# for slices with the deepest triangle queue that the requirements accept
# (24 entries, about 74,100 um2; 69,604 um2 with slices at depth 10).
[[goal]]
figure = "die_area_um2"
max = 76600
