# Final database: fill, checks, DEF and netlist
source $::env(PROJECT_DIR)/flow/load.tcl
read_db $out/$::env(ROUTED_DB).odb
set_layers
set block [ord::get_db_block]

# Fill every empty site, in each flavour that the rows hold (the taps are
# RVT). Plain fillers carry only the rails, so they cannot break spacing to
# the routed wires, as decap cells could.
set fillers {}
foreach tag {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# Checks on the routed database
check_antennas -report_file $out/reports/6_final_antenna.rpt
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "final: net [$net getName] has no wires"
    incr unrouted
  }
}
if {$unrouted} {
  error "final: $unrouted nets without wires"
}

# Hold and clock buffers, for the run records
set hold_buffers 0
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  } elseif {[regexp {^clkbuf|_buffer$} [$inst getName]]} {
    incr clock_buffers
  }
}
puts "final: $hold_buffers hold buffers, $clock_buffers clock buffers"

# Database, DEF for the GDS, and the netlist without fill and taps
save_stage 6_final
write_def $out/6_final.def
write_verilog -remove_cells [list FILLER* TAPCELL*] $out/6_final.v

# Timing in the flow's mode, from extracted parasitics. OpenSTA straight after
# extract_parasitics sees about a third of the wire capacitance, so the
# extraction is written out and read back before any report.
set ::clock_tree_built 1
read_constraints
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $out/6_final.spef
}
source $::env(PROJECT_DIR)/flow/report.tcl
report_stage 6_final
source $::env(PROJECT_DIR)/flow/clock_report.tcl
report_clock_tree 6_final
