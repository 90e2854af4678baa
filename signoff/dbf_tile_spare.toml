include = "signoff/dbf_tile_spare.limits.toml"
design = "designs/dbf_tile.json"

# The released tile (run T11) with spare cells added on its routed database
[files]
synth = "build/flow/dbf_tile/1_synth.v"
odb = "build/flow/dbf_tile_spare/6_final.odb"
gds = "build/flow/dbf_tile_spare/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbf_tile.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dbf_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_tile.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

# partition budget: 150 ps inside on every boundary path, the rest of the 864 ps outside
[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.714]
output_ns = [0.0, 0.714]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement"

# Against the released routed database: nothing placed moves, the ports, pins
# and outline stay, and the clock tree keeps its cells, places and sinks
[frozen]
start = "build/flow/dbf_tile/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare flops' clock pins are tied low, and sign-off lists a flop with a tied clock pin as an added clock sink"

# Targets from the plan: 16 clusters of 13 spares (two SDFHx1), each
# with a tie cell in every row it uses, at most 11 rows (those within
# 4 of the flops' row and the rows of the two flops): 208 spares and
# at most 176 tie cells. Sign-off counts a new net as rerouted, so the tie nets are the
# only nets allowed; the own floorplan check shows that no released net
# changed its wire.
[[goal]]
figure = "cells_added"
max = 384

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 176
