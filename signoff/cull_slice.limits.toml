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
# of margin all round. The bound leaves room for the deepest triangle queue
# that the requirements accept (24 entries: 6,661 um2 synthesized, about
# 13,600 um2 of die at 52%; depth 10 gave 6,197 um2 and 12,653 um2). The
# floorplan is still sized by the 52% start utilization.
[[goal]]
figure = "die_area_um2"
max = 13900
