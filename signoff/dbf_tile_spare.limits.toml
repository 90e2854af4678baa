# Element tile with spare cells: the specification's limits, as for the tile
kind = "block"
kit = "asap7"
cells = 40000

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

# outline fixed at RTL freeze: die 84.888 by 71.280 um
[[goal]]
figure = "die_area_um2"
min = 6045.0
max = 6056.0
