# Top global route, judged before detailed routing: overflow, repair on its
# parasitics at both corners, the tree's balance
source $::env(PROJECT_DIR)/flow/top_load.tcl
read_db $out/4_cts.odb
set_layers
set ::clock_tree_built 1
read_constraints

global_route -congestion_iterations 50 -congestion_report_file $out/reports/5_1_congestion.rpt -verbose

# The tree as the routes see it. It is balanced on the placement estimate
# alone: the routes' estimate, measured while buffers are added, misleads.
set clock_parasitics -global_routing
source $::env(PROJECT_DIR)/flow/top_clock.tcl
report_offsets global [clock_offsets]

# Repair on the routes' parasitics; the cells that move are routed again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20
if {$::env(SIGNOFF_MODE) ne "shift"} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20
  set_case_analysis 0 [get_ports scan_en]
}
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -setup_margin 5
repair_timing -hold -hold_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_timing.rpt
check_placement -verbose
global_connect

report_units repaired [unit_arrivals]
report_offsets repaired [clock_offsets]
report_boundary_skew 5_1_grt
source $::env(PROJECT_DIR)/flow/report.tcl
report_stage 5_1_grt
save_stage 5_1_grt
