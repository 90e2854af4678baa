include = ["signoff/dbf_top_eco.limits.toml", "signoff/dbf_top.$views.toml", "signoff/dbf_top.power.toml"]
design = "designs/dbf_top_eco.json"

# The top with its functional ECO: the patched RTL (make eco-src) and its
# synthesis, and the released routed top with the ECO's cells routed in.
# views = "rtl" (CI) takes the partitions as their RTL.
[vars]
views = "routed"

[files]
synth = "build/flow/dbf_top_eco/1_synth.v"
odb = "build/flow/dbf_top_eco/6_final.odb"
gds = "build/flow/dbf_top_eco/6_final.gds"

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
reason = "scan flops are swapped in after synthesis and stitched after global placement, and the ECO's flop is stitched into chain 31"

# Against the released routed top: nothing placed moves, the ports, pins and
# outline stay, and the clock tree keeps its cells and places
[frozen]
start = "build/flow/dbf_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_mbist_ctrl.start_previous$_DFF_P_"]
reason = "start_previous is the ECO's one new flop and so a new sink of the clock tree"

# Targets of the ECO, from the patch's size: 26 gates and one flop, and the
# nets whose pins change (28 that the script rewires and 27 new ones). The
# fillers that the new cells replace are physical cells, which the frozen
# placement does not count.
[[goal]]
figure = "cells_added"
max = 27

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
max = 55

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
