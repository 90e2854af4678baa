# Functional ECO of the routed top: a rising start after a self-test run
# starts a rerun, which clears the sequencer and the result
#
# Each changed register keeps its cone and gets the change at its D pin: the
# cleared ones through an AND with the inverted clear, running through an OR
# with it. The clear is the new RTL's launch:
#   start_request & reset_n & (~started | (mbist_done & ~start_previous))
# The equivalence check of sign-off proves the result against the patched
# RTL's synthesis. No placed cell moves: every new cell takes the place of
# fillers in the west region next to the pins that it drives.
source $::env(PROJECT_DIR)/flow/top_load.tcl
read_db $::env(START_ODB)
set_layers
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Registers of the controller by their RTL names, without the type suffix
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(u_mbist_ctrl\.[^$]+)\$_} $name -> base]} {
    dict set registers $base $inst
  }
}
proc register {name} {
  global registers
  if {![dict exists $registers u_mbist_ctrl.$name]} {
    error "eco: register u_mbist_ctrl.$name not found"
  }
  return [dict get $registers u_mbist_ctrl.$name]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

set start_request [register start_request]
set started [register started]
set done [register mbist_done]
set running [register running]
set gate [$block findInst u_mbist_ctrl.u_clock_gate.gate]
set cleared {}
foreach name {background draining mbist_done mbist_fail} {
  lappend cleared [register $name]
}
foreach {name width} {address 6 element 3 step 2 drain_count 5} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend cleared [register $name\[$bit\]]
  }
}

# The reset of the controller is the D input of start_request's AND with the
# start port; the true value of done is the one inverter on its QN
set start_and [[[pin_net $start_request D] getFirstOutput] getInst]
set reset_net ""
foreach iterm [$start_and getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "mbist_start"} {
    set reset_net [$iterm getNet]
  }
}
set done_true ""
foreach iterm [[pin_net $done QN] getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "INVx2_ASAP7_75t_L"} {
    set done_true [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$reset_net eq "" || $done_true eq ""} {
  error "eco: reset or done net not found"
}
puts "eco: reset [$reset_net getName], done [$done_true getName]"

# New cells and nets
global_route -start_incremental
set added {}
proc add_cell {master name} {
  global block db added
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend added $inst
  return $inst
}
proc add_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}
proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# Rising start: the request one edge before, a scan flop in the request's
# chain, right after the request
set request_true [add_net eco_start_request]
set inverter [add_cell INVx1_ASAP7_75t_L eco_start_request_inv]
connect $inverter A [pin_net $start_request QN]
connect $inverter Y $request_true
set previous [add_cell SDFHx1_ASAP7_75t_L "u_mbist_ctrl.start_previous\$_DFF_P_"]
set previous_n [add_net eco_start_previous_n]
connect $previous D $request_true
connect $previous CLK [pin_net $start_request CLK]
connect $previous SE [pin_net $start_request SE]
set chain_next {}
foreach iterm [[pin_net $start_request QN] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_hop_buffer_* [[$iterm getInst] getName]]} {
    lappend chain_next $iterm
  }
}
if {[llength $chain_next] != 1} {
  error "eco: start_request has [llength $chain_next] scan successors"
}
set chain_next [lindex $chain_next 0]
$chain_next disconnect
$chain_next connect $previous_n
connect $previous SI [pin_net $start_request QN]
connect $previous QN $previous_n
puts "eco: start_previous in the chain after start_request, before [[$chain_next getInst] getName]"

# The clear and its inverse
set accept [add_net eco_rerun_accept]
set clear [add_net eco_clear]
set clear_n [add_net eco_clear_n]
set either [add_cell AO21x1_ASAP7_75t_L eco_rerun_accept_ao]
connect $either A1 $done_true
connect $either A2 $previous_n
connect $either B [pin_net $started QN]
connect $either Y $accept
set clear_and [add_cell AND3x1_ASAP7_75t_L eco_clear_and]
set clear_nand [add_cell NAND3x2_ASAP7_75t_L eco_clear_nand]
foreach inst [list $clear_and $clear_nand] {
  connect $inst A $request_true
  connect $inst B $reset_net
  connect $inst C $accept
}
connect $clear_and Y $clear
connect $clear_nand Y $clear_n

# Cleared registers
set rewired {}
foreach reg $cleared {
  set old [pin_net $reg D]
  set base [regsub {\$_.*$} [string map {\\ "" . _ \[ _ \] ""} [$reg getName]] ""]
  set net [add_net eco_${base}_next]
  set and [add_cell AND2x2_ASAP7_75t_L eco_${base}_clear]
  [$reg findITerm D] disconnect
  connect $and A $old
  connect $and B $clear_n
  connect $and Y $net
  connect $reg D $net
  lappend rewired $old
}

# Running is set by the clear, and the clock gate enabled
foreach {inst pin name} [list $running D running_next $gate ENA enable] {
  set old [pin_net $inst $pin]
  set net [add_net eco_${name}]
  set or [add_cell OR2x2_ASAP7_75t_L eco_${name}_or]
  [$inst findITerm $pin] disconnect
  connect $or A $old
  connect $or B $clear
  connect $or Y $net
  connect $inst $pin $net
  lappend rewired $old
}
puts "eco: [llength $added] cells added"

# Placement. Each new cell goes to the nearest run of fillers that it fits,
# measured from the middle of the cells on its nets (clock and scan enable
# aside). No other cell moves.
source $::env(PROJECT_DIR)/flow/eco_cells.tcl
collect_fillers

# The gates at the D pins and the clock gate first, beside the registers,
# then the clear's drivers among their loads
foreach inst [concat [lrange $added 5 end] [lrange $added 0 4]] {
  place_near $inst
}
puts "eco: [llength $removed] fillers removed: [join $removed { }]"
global_connect

# Wires of every net whose pins changed are taken out, so that the router
# connects them again along new guides
set touched [list [pin_net $start_request QN] [pin_net $start_request CLK] [pin_net $start_request SE] \
  [pin_net $started QN] $done_true $reset_net {*}$rewired]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [llength $touched] nets rewired, [llength $added] cells added"

detailed_route -output_drc $out/reports/6_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $out/reports/6_eco_antennas.rpt

finish_eco

# Timing on the platform's extraction, at both corners in the flow's mode
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -through [get_pins u_mbist_ctrl.start_previous*/QN] -format full_clock_expanded
report_checks -path_delay min -to [get_pins eco_*/A] -format full_clock_expanded
