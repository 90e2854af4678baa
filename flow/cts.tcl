# Clock tree: register tree from clk, macro clocks ahead of their launch registers, repair at SS and FF
source $::env(PROJECT_DIR)/flow/load.tcl
read_db $out/4_place.odb
set_layers
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree is routed on M4 to M6, so it is estimated at M5's resistance rather
# than the platform's 51 ohm/um for clock wires.
set_wire_rc -clock -layer M5

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macro clocks off the tree. The builder would give the history macros a tree
# of their own, clocked apart from the registers, so each clock pin (for wclk,
# its write gate's clock input) is taken off now and put on an early branch
# below. The registers that launch the macro's inputs are found now, while the
# macro is still clocked.
set macro_clock_pins {rclk wclk}
set hung {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set launch {}
  foreach path_end [find_timing_paths -path_delay min -to $inputs -group_path_count 10000 -endpoint_path_count 1] {
    foreach pin [lreverse [[$path_end path] pins]] {
      if {[get_property $pin is_register_clock]} {
        lappend launch [get_full_name $pin]
        break
      }
    }
  }
  foreach pin_name $macro_clock_pins {
    set iterm [$inst findITerm $pin_name]
    set moved $iterm
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
        set moved [[$other getInst] findITerm CLK]
      }
    }
    lappend hung [list $inst $pin_name $moved [lsort -unique $launch]]
    $moved disconnect
  }
}

# A write gate drives its macro's clock pin from wherever the placer put it,
# through a long wire at x1 drive (about 70 ps at FF). It is upsized and moved
# beside the pin, so that the write clock can lead its registers too.
foreach entry $hung {
  lassign $entry inst pin_name moved
  set gate [$moved getInst]
  if {$gate ne $inst} {
    $gate swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_$primary_tag]
    $gate setLocation {*}[iterm_location [$inst findITerm $pin_name]]
  }
}

# Register tree, LVT buffers
set clock_buffers [lmap drive {4 8 12} {format BUFx%d_ASAP7_75t_%s $drive $primary_tag}]
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# Constraints again with the tree built: propagated clock, port delays from
# the registers' mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Arrival at a pin at one corner, midway between early and late
proc corner_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Early branch for the macro clocks. A lead made of clock delay shrinks at FF,
# so the macros are not hung on the register tree: they take a branch of their
# own from the clock port, and the register tree gets delay buffers at its
# root until every macro pin leads its launch registers by the target at FF.
# A buffer beside each macro pin keeps its load off the branch.
if {[llength $hung]} {
  set macro_lead_ff 55.0
  set port_net [[$block findBTerm clk] getNet]
  set register_roots {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend register_roots $iterm
    }
  }
  set branch_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
  set branch [odb::dbInst_create $block $branch_master macro_clock_root]
  $branch setLocation {*}[iterm_location [lindex $register_roots 0]]
  $branch setPlacementStatus PLACED
  [$branch findITerm A] connect $port_net
  set branch_net [odb::dbNet_create $block macro_clock]
  $branch_net setSigType CLOCK
  [$branch findITerm Y] connect $branch_net

  set macro_buffer_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
  foreach entry $hung {
    lassign $entry inst pin_name moved launch
    set buffer [odb::dbInst_create $block $macro_buffer_master "[$inst getName]_${pin_name}_buffer"]
    $buffer setLocation {*}[iterm_location $moved]
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block "[$inst getName]_${pin_name}_tree"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm Y] connect $buffer_net
    $moved connect $buffer_net
    [$buffer findITerm A] connect $branch_net
  }

  # Lead at FF: the earliest launch register after the macro pin
  proc lowest_lead {} {
    global hung
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set lowest ""
    foreach entry $hung {
      lassign $entry inst pin_name moved launch
      set macro_arrival [corner_arrival "[$inst getName]/$pin_name" ff]
      set first [tcl::mathfunc::min {*}[lmap pin $launch {corner_arrival $pin ff}]]
      set lead [expr {$first - $macro_arrival}]
      if {$lowest eq "" || $lead < $lowest} {
        set lowest $lead
      }
    }
    return $lowest
  }

  set delay_master [lindex $clock_buffers 1]
  set lead [lowest_lead]
  puts [format "cts: macro branch built, lowest lead at FF %.1f ps" $lead]
  for {set count 0} {$lead < $macro_lead_ff && $count < 12} {incr count} {
    set loads [lmap iterm $register_roots {iterm_name $iterm}]
    lassign [iterm_location [lindex $register_roots 0]] x y
    insert_buffer -buffer_cell $delay_master -net [$port_net getName] -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name register_clock_delay_$count
    set register_roots {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $branch} {
        lappend register_roots $iterm
      }
    }
    set lead [lowest_lead]
    puts [format "cts: register tree delay %d, lowest lead at FF %.1f ps" [expr {$count + 1}] $lead]
  }
  # A pin far over the target gets its lead trimmed by a delay buffer in
  # front of its own buffer: at SS the lead grows with the registers' delay
  # while the macro's clock-to-output, from its typical view, does not, so too
  # large a lead would take the hold slack of the read data below 40 ps.
  foreach entry $hung {
    lassign $entry inst pin_name moved launch
    set pin "[$inst getName]/$pin_name"
    set pin_buffer [$block findInst "[$inst getName]_${pin_name}_buffer"]
    for {set count 0} {$count < 3} {incr count} {
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set first [tcl::mathfunc::min {*}[lmap other $launch {corner_arrival $other ff}]]
      if {$first - [corner_arrival $pin ff] <= $macro_lead_ff + 15.0} {
        break
      }
      set input [$pin_buffer findITerm A]
      lassign [iterm_location $input] x y
      insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [[$input getNet] getName] -load_pins [list [iterm_name $input]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name "[$inst getName]_${pin_name}_delay_$count"
    }
  }

  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach entry $hung {
    lassign $entry inst pin_name moved launch
    set pin "[$inst getName]/$pin_name"
    set arrivals [lmap corner {ss ff} {corner_arrival $pin $corner}]
    set leads [lmap corner {ss ff} {expr {[tcl::mathfunc::min {*}[lmap other $launch {corner_arrival $other $corner}]] - [corner_arrival $pin $corner]}}]
    puts [format "cts: %s on the macro branch, arrival %.1f ps SS %.1f ps FF, lead %.1f ps SS %.1f ps FF" \
      $pin {*}$arrivals {*}$leads]
  }
}

# New buffers legal, then repair against the built tree at both corners. The
# hold margin leaves room for flat timing, where a block's fast-corner hold
# reads a few ps worse than alone.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
save_stage 5_1_cts

# Tree figures and timing
estimate_parasitics -placement
report_clock_skew > $out/reports/5_1_cts.skew
report_clock_latency > $out/reports/5_1_cts.latency
source $::env(PROJECT_DIR)/flow/report.tcl
report_stage 5_1_cts
