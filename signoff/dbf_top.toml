include = ["signoff/dbf_top.limits.toml", "signoff/dbf_top.$views.toml", "signoff/dbf_top.power.toml"]
design = "design.json"

# views = "routed" for the routed partitions' layouts and timing views, which
# only a build makes; views = "rtl" (CI) takes the partitions as their RTL
[vars]
views = "routed"

[files]
synth = "build/flow/dbf_top/1_synth.v"
odb = "build/flow/dbf_top/6_final.odb"
gds = "build/flow/dbf_top/6_final.gds"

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
model = ["tb/fakeregfile_64x64.sv"]

[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func", "mbist"]
reason = "scan inputs are sampled only in mode shift; in func and mbist scan_en holds every scan flop on its functional input"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement"

# the MBIST run must catch a stuck history bit at the last word read
[[fault]]
patch = "tests/faults/mbist_stuck_bit.patch"
fails = "bench:run/test=mbist"

# the mask pass must catch a write-mask pin stuck enabled in the lower half
[[fault]]
patch = "tests/faults/mbist_mask_stuck_enabled.patch"
fails = "bench:run/test=mbist"

# the March C- reads must catch a write-mask pin stuck disabled
[[fault]]
patch = "tests/faults/mbist_mask_stuck_disabled.patch"
fails = "bench:run/test=mbist"

# the four-state reset simulation must see a control register left without reset
[[fault]]
name = "lost_reset"
patch = "tests/faults/reset_lost.patch"
command = "make reset-xcheck"
says = "RESET XCHECK FAIL"
