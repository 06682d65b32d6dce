# The top's metal-only ECO layout is held to the top's own limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "fab_clk"
modes = ["func", "bist"]
period_ns = 14.285
uncertainty_ns = [0.05, 0.429]

[[timing.clock]]
name = "tck"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "cam_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "dep_*"
modes = ["func", "bist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "ahb_*"
modes = ["func", "bist"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["tms", "tdi", "tdo", "trst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_segment_cycles"
max = 2048

# Outline fixed at RTL freeze: 5,797.92 x 1,481.76 um
[[goal]]
figure = "die_area_um2"
max = 8592000
