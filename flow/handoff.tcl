# Hand-off views of the top for chip integration: the abstract and one
# corner's timing model (STEP model), or one mode's resolved constraints
# (STEP sdc)
source $::env(PROJECT_DIR)/flow/top_load.tcl
read_db $::env(ODB)
set_layers
set handoff $::env(HANDOFF_DIR)

if {$::env(STEP) eq "sdc"} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 $handoff/dbf_top_$::env(SIGNOFF_MODE).sdc
  exit
}

# The model carries no port driver, since it would count the clock port's
# driving cell into every arc, and one view serves every mode, so case
# analysis is left out
set corner [dict get $corner_tags [lindex $corners 0]]
read_spef $::env(SPEF)
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {args} {}
set ::clock_tree_built 1
read_constraints
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/dbf_top.lef
}
write_timing_model -library_name dbf_top_$corner -cell_name dbf_top $handoff/dbf_top_$corner.lib
puts "handoff: dbf_top $corner timing model written"
