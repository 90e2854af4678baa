# Top final stage: filler cells, the final database, netlist and parasitics,
# the routed timing at both corners and the flow's own drop analysis
source $::env(PROJECT_DIR)/flow/top_load.tcl
read_db $out/5_3_trim.odb
set_layers
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Every row filled, so that wells and rails run through. Each flavour needs
# its own fillers, the taps' RVT too. Decap cells after routing could break
# spacing to the wires, so plain fillers only.
set fillers {}
foreach tag [lsort -unique [concat [lmap vt $vt_list {dict get $vt_tags $vt}] R]] {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
save_stage 6_final

# Netlist without the physical cells
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_def $out/6_final.def
write_verilog -remove_cells [lsort -unique $physical] $out/6_final.v

# Extracted parasitics, one set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}

set clock_parasitics ""
source $::env(PROJECT_DIR)/flow/top_clock.tcl
report_units final [unit_arrivals]
report_offsets final [clock_offsets]
foreach corner $corners {
  set line [format "clock: insertion at %s, top registers %.1f ps" $corner [mean_clock_arrival clk $corner]]
  foreach inst [partition_instances] {
    append line [format ", %s pin %.1f" [$inst getName] [clock_arrival [get_pins [$inst getName]/clk] $corner]]
  }
  puts $line
}

# Transition at each partition clock pin, the slowest (SS) and the fastest
# (FF), against the views' 15 and 10 ps
set line "clock: transition at the partition pins"
foreach inst [partition_instances] {
  set pin [get_pins [$inst getName]/clk]
  append line [format ", %s %.1f %.1f" [$inst getName] [get_property $pin slew_max_rise] \
    [get_property $pin slew_min_rise]]
}
puts "$line ps"
report_boundary_skew 6_final
source $::env(PROJECT_DIR)/flow/report.tcl
report_stage 6_final

# Static drop on each rail. The kit gives M8 and M9 no resistance, which stops
# the analysis, so they get the extraction rules' sheet values. The sources are
# the bump sites' M9 straps, as written for sign-off.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set handle [open $out/reports/power_sources.toml]
set text [read $handle]
close $handle
set supply 0.63
foreach net_name {VDD VSS} {
  regexp "sources\\.$net_name = \\\[(.*?)\\n\\\]" $text -> points
  set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set source_file $out/reports/6_final_$net_name.vsrc
  set handle [open $source_file w]
  foreach {match layer x y} [regexp -all -inline {"(M\d)", ([0-9.]+), ([0-9.]+)} $points] {
    puts $handle "$x, $y, 1.6, $voltage"
  }
  close $handle
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  analyze_power_grid -net $net_name -corner [lindex $corners 0] -vsrc $source_file \
    -error_file $out/reports/6_final_$net_name.ir.rpt -voltage_file $out/reports/6_final_$net_name.voltage.csv
}
