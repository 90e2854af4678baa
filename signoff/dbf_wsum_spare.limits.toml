# Weight-and-sum with spare cells: the specification's limits, as for the weight-and-sum
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# outline fixed at RTL freeze: die 237.006 by 34.020 um
[[goal]]
figure = "die_area_um2"
min = 8056.0
max = 8068.0
