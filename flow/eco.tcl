# Metal-only ECO on the routed database: flavour swaps for slew and hold
source $::env(PROJECT_DIR)/flow/load.tcl
read_db $out/6_route.odb
set_layers
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# The platform's extraction of this routing, written in a stage of its own, is
# the one input, so a clean build always picks the same swaps. It reads one
# input path about 4 ps better for hold than sign-off's extraction, which the
# hold margin below covers. A flavour swap changes no wire, so the parasitics
# stay valid through the swaps.
foreach corner $corners {
  read_spef -corner $corner $out/6_route.spef
}

# A flavour swap keeps the cell's footprint and pins, so that no wire changes
proc swap_flavour {inst tag} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_$tag new] || $new eq $name} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $new]
  puts "eco: [$inst getName] $name to $new"
  return 1
}

# Slew: the buffer that drives each pin over its limit goes to SLVT; flops
# stay LVT
report_check_types -max_slew -violators > $out/reports/6_eco_slew_before.rpt
set handle [open $out/reports/6_eco_slew_before.rpt]
foreach line [split [read $handle] \n] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $line 0]]] -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      swap_flavour $inst SL
    }
  }
}
close $handle

proc setup_slack {inst} {
  set ends [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay max]
  if {![llength $ends]} {
    return 1e6
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Hold: the hold and input buffers on each path that misses by less than 8 ps
# of margin go to RVT, which is slower at the same footprint, where the buffer
# has 10 ps of setup slack to give. A swap that still leaves setup below 0 is
# taken back.
for {set pass 0} {$pass < 2} {incr pass} {
  # The paths go stale with the first swap, so the buffers are listed first
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 8.0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || ![$pin is_driver]} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[regexp {^(hold|input)[0-9]+$} $name] && [lsearch -exact $candidates $name] < 0} {
        lappend candidates $name
      }
    }
  }
  set swapped {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if {[setup_slack $inst] < 10.0} {
      continue
    }
    set original [[$inst getMaster] getName]
    if {[swap_flavour $inst R]} {
      dict set swapped $inst $original
    }
  }
  set taken_back 0
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
    dict for {inst original} $swapped {
      if {[setup_slack $inst] < 0} {
        $inst swapMaster [[ord::get_db] findMaster $original]
        incr taken_back
      }
    }
  }
  puts "eco: hold pass $pass swapped [dict size $swapped] buffers, took back $taken_back"
  if {![dict size $swapped]} {
    break
  }
}

# Slew that a swap cannot mend: a long wire to one load, such as a scan jump
# across the block. A buffer at the midpoint drives the far loads, and only
# the new buffer is placed; the cut net and the new one are routed again.
report_check_types -max_slew -violators > $out/reports/6_eco_slew_swapped.rpt
set slew_pins {}
set handle [open $out/reports/6_eco_slew_swapped.rpt]
foreach line [split [read $handle] \n] {
  if {[string match *VIOLATED* $line]} {
    lappend slew_pins [lindex $line 0]
  }
}
close $handle
set slew_nets {}
foreach name $slew_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  dict lappend slew_nets $net $name
}
set eco_buffers {}
set rerouted {}
if {[dict size $slew_nets] > 0} {
  set dbu [$block getDbUnitsPerMicron]
  global_route -start_incremental
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
  }
  dict for {net loads} $slew_nets {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set xs {}
    set ys {}
    foreach load $loads {
      set load_inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $load]]]]
      lappend xs [lindex [$load_inst getLocation] 0]
      lappend ys [lindex [$load_inst getLocation] 1]
    }
    set load_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set load_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [$driver_inst getLocation] driver_x driver_y
    set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
    set name eco_slew_buffer_[llength $eco_buffers]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$primary_tag -net $net -load_pins [get_pins $loads] \
      -location [list $x $y] -buffer_name $name -net_name eco_slew_net_[llength $eco_buffers]
    puts "eco: $name on $net, driving [llength $loads] loads, at ($x, $y) um"
    lappend eco_buffers $name
    lappend rerouted $net eco_slew_net_[expr {[llength $eco_buffers] - 1}]
  }
  # Only the new buffers move while they are legalised
  foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_buffers [$inst getName]] < 0 && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }
  foreach net_name $rerouted {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/reports/6_eco_route_drc.rpt -verbose 1
}
puts "eco: [llength $eco_buffers] slew buffers"

# The reports read the parasitics from before the ECO; new wires have none
report_check_types -max_slew -violators > $out/reports/6_eco_slew_after.rpt
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
save_stage 6_eco
