# Hand-off views of one level from its routed database and sign-off
# parasitics: the top's abstract and one corner's timing model (STEP model),
# or one mode's constraints resolved (STEP sdc)
set level $::env(LEVEL)
set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM

# Cell views of this corner alone, the same files that sign-off reads. With
# several corners loaded, a model gets the slow corner's delays at every corner.
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $libdir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The history macro has one typical view, used at every corner
read_liberty $libdir/fakeregfile_64x64.lib
if {$level eq "dbf_top"} {
  foreach partition {dbf_tile dbf_wsum} {
    read_liberty $::env(ABSTRACT_DIR)/${partition}_$corner.lib
  }
}

read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# Constraints of one mode. The port budgets are written against the register
# nearest the mean clock arrival at this corner, as sign-off resolves them.
if {$::env(STEP) eq "sdc"} {
  set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
  read_sdc $::env(PROJECT_DIR)/constraints/$level.sdc
  write_sdc -digits 4 -no_timestamp $handoff/${level}_$::env(SIGNOFF_MODE).sdc
  puts "handoff: $level $::env(SIGNOFF_MODE) constraints written at $corner"
  exit
}

# The model carries no port driver, since it would count the clock port's
# driving cell into every arc, and one view serves every mode, so case
# analysis is left out
set ::SIGNOFF_MODE func
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {args} {}
read_sdc $::env(PROJECT_DIR)/constraints/$level.sdc
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $handoff/${level}_$corner.lib
puts "handoff: $level $corner timing model written"
