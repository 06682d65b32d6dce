kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 0.6

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

# Outline at 56% utilization, fixed at RTL freeze: 1,421.76 x 1,270.08 um
[[goal]]
figure = "die_area_um2"
max = 1806000
