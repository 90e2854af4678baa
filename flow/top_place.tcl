# Top placement: the top's cells in the channels and regions around the placed partitions
source $::env(PROJECT_DIR)/flow/top_load.tcl
read_db $out/3_pdn.odb
set_layers
read_constraints

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
save_stage 4_1_global

# The top regions steer global placement alone. Legalisation would bar every
# other cell from them, the port buffers below the pins too, so they go now.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Port buffers. buffer_ports skips an input under case analysis, such as
# scan_en outside the shift mode, so that one gets its buffer by name.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$primary_tag
set scan_enable [[ord::get_db_block] findBTerm scan_en]
if {$scan_enable ne "NULL" && [llength [[$scan_enable getNet] getITerms]] > 1} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary_tag -net scan_en -buffer_name scan_en_input_buffer
}

# The top's own scan chains by location
if {$::env(SCAN_CHAINS) > 0} {
  source $::env(PROJECT_DIR)/flow/top_scan_stitch.tcl
}

# Electrical repair. Outside mode shift scan_en is held by case analysis, and
# repair leaves a constant net alone, so its tree is built with the hold lifted.
repair_design -slew_margin 20
if {$::env(SIGNOFF_MODE) ne "shift"} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20
  set_case_analysis 0 [get_ports scan_en]
}
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_$primary_tag/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_$primary_tag/H]

# Setup repair. The top's paths are mostly long wires between the partitions
# and the edges, which the repair buffers along the way.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Supply pins of the new cells, and the grid with every cell on it
global_connect
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

# Placed timing at the slow corner, ideal clock, derates and uncertainty of the
# constraints
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/report.tcl
report_stage 4_place

save_stage 4_place
