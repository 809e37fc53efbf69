kind = "block"
kit = "asap7"
cells = 44000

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
ir_drop_pct = 0.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"
macro_mw.fakeram7_128x64 = 2.5

# Outline: the slice starts at 52% utilization of its core, with four rows
# of margin all round (12,653 um2 at the synthesized area of the frozen RTL)
[[goal]]
figure = "die_area_um2"
max = 12900
