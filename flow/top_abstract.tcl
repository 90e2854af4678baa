# Partition views for the top: abstract LEF and one corner's timing model

set design $::env(DESIGN)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(ABSTRACT_DIR)

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output, which would hide hold misses at the top.
set lib_dir $platform/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${corner}_nldm_*.lib*]] {
  if {[string match *SRAM* $lib] || [string match *FAKE* $lib]} continue
  read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(ODB)

# A partition with its clock tree is timed with propagated clocks, so that the
# model folds the insertion delay into every arc; a routed one is extracted.
set block [ord::get_db_block]
set tree_built 0
set routed 0
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]]} {
    set tree_built 1
  }
  if {!$routed && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
  }
}
# Sign-off's parasitics of the routed partition where its run has left them,
# else the platform's extraction, written out and read back. Timed straight
# after extract_parasitics in the same session, the clock nets carried about
# a third of their wire capacitance, the views came out 35 ps early at SS, and
# the top was balanced up to 150 ps off in flat timing.
source $platform/setRC.tcl
set spef [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : ""}]
if {$routed && $spef ne "" && [file exists $spef]} {
  read_spef $spef
  set parasitics "sign-off's"
} elseif {$routed} {
  puts "abstract: no sign-off parasitics at $spef, extracting with the platform's rules"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/${design}_$corner.spef
  read_spef $out/${design}_$corner.spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# The views are written with no port driver, since the model would count the
# clock port's driving cell into every arc. One view serves every mode, so case
# analysis is left out and every input keeps its checks.
set ::env(PORT_DRIVER) none
set ::env(SIGNOFF_MODE) func
set ::SIGNOFF_MODE func
set ::clock_tree_built $tree_built
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {args} {}
source $::env(SDC)
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# The top drives every partition clock pin from a BUFx8 beside it, so the
# view and its latency are taken at that buffer's edge rather than an ideal one
set clock_transition [dict get {SS 15 TT 12 FF 10} $corner]
set_input_transition $clock_transition [get_ports clk]

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# Clock arrival at the port registers, midway between the earliest and the
# latest, which the top's tree is balanced to. These are the registers at the
# partition's end of every boundary path; the level's mean over all registers
# can lie several ps from them. The scan enable reaches every flop and ends
# no boundary path between registers, so it is left out.
set port_ends {}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk scan_en}} {
    lappend inputs $port
  }
}
foreach path_end [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_ends [[$path_end pin] instance] 1
}
foreach path_end [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_ends [[[[$path_end path] start_path] pin] instance] 1
}
set times {}
foreach register [dict keys $port_ends] {
  foreach pin [get_pins -of_objects $register -filter "is_clock == 1"] {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $arrival clk]} {
      lappend times [sta::time_sta_ui [lindex [dict values [dict get $arrival clk]] 0]]
    }
  }
}
if {![llength $times]} {
  error "abstract: no port register found in $design"
}
set earliest [tcl::mathfunc::min {*}$times]
set latest [tcl::mathfunc::max {*}$times]
set latency [expr {($earliest + $latest) / 2}]
set handle [open $out/${design}_$corner.latency w]
puts $handle [format "%.2f" $latency]
close $handle
puts [format "abstract: %s %s, clock %s at %d ps transition, parasitics %s, port registers %d from %.1f to %.1f ps, mean of all registers %.1f ps" \
  $design $corner [expr {$tree_built ? "propagated" : "ideal"}] $clock_transition $parasitics [llength $times] $earliest $latest \
  [mean_clock_arrival clk]]
