include = ["signoff/dbf_top_spare.limits.toml", "signoff/dbf_top.$views.toml", "signoff/dbf_top.power.toml"]
design = "designs/dbf_top_eco.json"

# Release 1.3's top with spare cells added on its routed database, built on
# the partitions with spares (views = "spare"); views = "rtl" (CI) takes the
# partitions as their RTL. RTL and synthesis are the functional ECO's.
[vars]
views = "spare"

[files]
synth = "build/flow/dbf_top_eco/1_synth.v"
odb = "build/flow/dbf_top_spare/6_final.odb"
gds = "build/flow/dbf_top_spare/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbf_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dbf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_top.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/tb/fakeregfile_64x64.sv"]

[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func", "mbist"]
reason = "scan inputs are sampled only in mode shift; in func and mbist scan_en holds every scan flop on its functional input"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement, and the functional ECO's flop is stitched into chain 31"

# Against release 1.3's routed top: nothing placed moves, the ports, pins and
# outline stay, and the clock tree keeps its cells, places and sinks
[frozen]
start = "build/flow/dbf_top_eco2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare flops' clock pins are tied low, and sign-off lists a flop with a tied clock pin as an added clock sink"

# Targets from the plan: 27 clusters of 13 spares (two SDFHx1), each
# with a tie cell in every row it uses, at most 11 rows (those within
# 4 of the flops' row and the rows of the two flops): 351 spares and
# at most 297 tie cells. Sign-off counts a new net as rerouted, so the tie nets are the
# only nets allowed; the own floorplan check shows that no released net
# changed its wire.
[[goal]]
figure = "cells_added"
max = 648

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
max = 297

# a rerun that leaves the sequencer where the last run ended must be caught
[[fault]]
patch = "tests/faults/mbist_rerun_partial_clear.patch"
fails = "bench:run/test=mbist_rerun,memory_fault=1,memory_fault_edge=9461,memory_fault_end=11440,cases=cases"

# a start held high across the end of a run must not restart it
[[fault]]
patch = "tests/faults/mbist_rerun_level_start.patch"
fails = "bench:run/test=mbist_rerun,memory_fault=1,memory_fault_edge=9461,memory_fault_end=11440,cases=cases"

# the project's faults of release 1.1, on the patched copy: the mbist run must
# catch a stuck bit at the last word read and a write-mask pin stuck either way
[[fault]]
patch = "tests/faults/eco_mbist_stuck_bit.patch"
fails = "bench:run/test=mbist,cases=cases"

[[fault]]
patch = "tests/faults/eco_mbist_mask_stuck_enabled.patch"
fails = "bench:run/test=mbist,cases=cases"

[[fault]]
patch = "tests/faults/eco_mbist_mask_stuck_disabled.patch"
fails = "bench:run/test=mbist,cases=cases"

# the four-state reset simulation of the patched RTL must see a control
# register left without reset
[[fault]]
name = "lost_reset"
patch = "tests/faults/eco_reset_lost.patch"
command = "make reset-xcheck RESET_XCHECK_DESIGN=designs/dbf_top_eco.json RESET_XCHECK_MODEL=build/eco/src/tb/fakeregfile_64x64.sv RESET_XCHECK_RERUN=1"
says = "RESET XCHECK FAIL"
