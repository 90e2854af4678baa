include = ["signoff/dbf_top_eco2.limits.toml", "signoff/dbf_top.$views.toml", "signoff/dbf_top.power.toml"]
design = "designs/dbf_top_eco.json"

# The top with its timing ECO on release 1.2's routed top: the functional
# ECO's patched RTL (make eco-src) and synthesis, and buffers and pads routed
# in. views = "rtl" (CI) takes the partitions as their RTL.
[vars]
views = "routed"

[files]
synth = "build/flow/dbf_top_eco/1_synth.v"
odb = "build/flow/dbf_top_eco2/6_final.odb"
gds = "build/flow/dbf_top_eco2/6_final.gds"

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

# Against release 1.2's routed top: nothing placed moves, the ports, pins and
# outline stay, and the clock tree keeps its cells and places
[frozen]
start = "build/flow/dbf_top_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Targets of the ECO, from its plan. Cells: a buffer chain for each of the 86
# pins over 36 ps at SS in sign-off's extraction of release 1.2's top (162
# buffers), the second round's 3 buffers for the pins that the first round's
# routing slowed, and one pad for each of the 20 paths in eco/hold_pads.csv.
# Nets: the 84 nets that gave up a pin (one reset net feeds three of the
# pins) and the 162 new ones, 6 more in the second round and 2 for each pad,
# and the 9 neighbours that the detailed router took up in the trial of the
# first two rounds (run E3).
[[goal]]
figure = "cells_added"
max = 185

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
max = 301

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
