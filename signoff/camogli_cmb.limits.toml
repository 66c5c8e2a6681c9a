# Camogli-EQ combining partition, limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 14000

# 2% at 1.25 times peak power, shared with the top level
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline fixed at RTL freeze: the east 60% of the block at full height, 2,930.4 x 979.02 um
[[goal]]
figure = "die_area_um2"
max = 2868921
