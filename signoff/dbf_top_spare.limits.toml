# MILONGA-DBF subsystem top with spare cells: the specification's limits, as for the top
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# south element ports
[[timing.port]]
name = ["s_elem*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.320]

# north timing and control
[[timing.port]]
name = ["s_cfg*", "rst_n"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.400]

# north beam output
[[timing.port]]
name = ["m_beam*"]
modes = ["func", "mbist", "shift"]
output_ns = [0.0, 0.440]

# west test controller
[[timing.port]]
name = ["scan_*", "mbist_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# one beam sample every 8 cycles, sustained
[[goal]]
figure = "bench_beam_interval_cycles"
max = 8.0

# tile port to first beam output, zero programmed delay
[[goal]]
figure = "bench_latency_cycles"
max = 32

# outline fixed at RTL freeze: die 359.964 by 120.420 um, about 3:1
[[goal]]
figure = "die_area_um2"
min = 43320.0
max = 43370.0
