# Top clock tree: the registers' tree, a trunk to the partitions' clock pins,
# both balanced to the partitions' insertion delay, then timing repair
source $::env(PROJECT_DIR)/flow/top_load.tcl
read_db $out/4_place.odb
set_layers
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_DIR)/flow/top_clock.tcl

# The tree builder would hang the partitions on a macro tree of their own and
# balance it to the registers by its own estimate of their insertion delay,
# which it gets wrong. Their clock pins leave the net while it runs and get a
# trunk of their own afterwards.
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne $clock_net} {
      error "cts: [$inst getName]/clk is not on the clock net"
    }
    $iterm disconnect
    lappend partition_pins $iterm
  }
}

# Chains of repeaters, at most 50 um apart, start at the clock port. The router
# takes no net over the weight-and-sum, so every chain runs along the north
# edge to the block's nearer end and down beside it, the path that its routes
# take.
set db [ord::get_db]
set repeater_master [$db findMaster BUFx8_ASAP7_75t_$primary_tag]
set port_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMax] - 2 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dbf_wsum"} {
    set sum_box [$inst getBBox]
  }
}
set spacing [expr {50 * $dbu}]
proc leg {points x y} {
  global spacing
  lassign [lindex $points end] from_x from_y
  set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
  set steps [expr {max(1, int(ceil($length / double($spacing))))}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend points [list [expr {$from_x + ($x - $from_x) * $step / $steps}] [expr {$from_y + ($y - $from_y) * $step / $steps}]]
  }
  return $points
}

# A chain of repeaters through the points from the given net; returns the last net
proc chain {net points name} {
  global block repeater_master
  set index 0
  foreach point $points {
    set repeater [odb::dbInst_create $block $repeater_master ${name}_repeater_$index]
    $repeater setLocation {*}[lmap value $point {expr {int($value)}}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_$index]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    incr index
  }
  return $net
}

# Register tree in three groups, so that no tree net crosses the weight-and-sum:
# the north edge channel from a tap beside the port, and the west and east
# halves below it (the regions beside the block, the row channel and the tile
# gaps) each from a tap at the block's end, as the partitions' trunk runs.
set group_sinks [dict create north {} west {} east {}]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [pin_centre $iterm] sink_x sink_y
  if {$sink_y >= [$sum_box yMax]} {
    dict lappend group_sinks north $iterm
  } elseif {$sink_x < ([$sum_box xMin] + [$sum_box xMax]) / 2} {
    dict lappend group_sinks west $iterm
  } else {
    dict lappend group_sinks east $iterm
  }
}
set group_nets {}
set group_heads {}
dict for {group sinks} $group_sinks {
  set points [list [list $root_x $root_y]]
  if {$group ne "north"} {
    set end_x [expr {$group eq "west" ? [$sum_box xMin] - 3 * $dbu : [$sum_box xMax] + 3 * $dbu}]
    set points [leg $points $end_x $root_y]
    set points [leg $points $end_x [expr {[$sum_box yMin] - 3 * $dbu}]]
  }
  set net [chain $clock_net $points ${group}_register_clock]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  set group_head [$block findInst ${group}_register_clock_repeater_0]
  dict set group_heads $group [$group_head findITerm A]
  lappend group_nets [$net getName]
  puts "clock: $group register group of [llength $sinks] sinks behind [llength $points] repeaters"
}

# A gated branch gets a tree only if its net is listed too; the MBIST
# controller's gate drove its 32 registers on one net, at 165 ps of clock slew
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend group_nets [$gated getName]
      puts "clock: gated branch [$gated getName] behind [$inst getName]"
    }
  }
}

# Register trees, in clusters of at most 20 um, since a cluster that reached
# round the weight-and-sum's end gave a leaf 68 ps of slew at TT. The
# platform's clock wire estimate (51 ohm/um) is far above M5's, where the tree
# is routed.
set_wire_rc -clock -layer M5
repair_clock_inverters
set clock_buffers [lmap size {4 8 12f 16f} {string cat BUFx${size}_ASAP7_75t_$primary_tag}]
clock_tree_synthesis -sink_clustering_enable -sink_clustering_max_diameter 20 -repair_clock_nets -apply_ndr none -clk_nets $group_nets \
  -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_$primary_tag

# The builder hangs a few registers on a net that also feeds the next level of
# buffers, so they come a whole level early (the MBIST start register 46 ps
# before the mean at SS, over the port skew limit). Each gets a buffer of its
# own in front of its clock pin.
set early_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffer_loads 0
  set register_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      incr buffer_loads
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend register_loads $iterm
    }
  }
  if {$buffer_loads > 1 && [llength $register_loads]} {
    foreach iterm $register_loads {
      insert_delay [list $iterm] early_sink_clock_$early_sinks
      incr early_sinks
    }
  }
}
puts "clock: $early_sinks registers moved off inner tree nets"

# Partition trunk: a root buffer beside the clock pin, and from it a chain of
# repeaters to each partition's clock pin. The tiles' chains run down the
# weight-and-sum's nearer end to the row above the tiles' pins and then along it.
set trunk [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_$primary_tag] partition_clock_root]
$trunk setLocation $root_x $root_y
$trunk setPlacementStatus PLACED
[$trunk findITerm A] connect $clock_net
set trunk_net [odb::dbNet_create $block partition_clock]
$trunk_net setSigType CLOCK
[$trunk findITerm Y] connect $trunk_net

foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  lassign [pin_centre $iterm] pin_x pin_y
  set row_y [expr {$pin_y + int(1.5 * $dbu)}]
  set points [list [list $root_x $root_y]]
  if {$pin_y < [$sum_box yMin]} {
    set end_x [expr {$pin_x < $root_x ? [$sum_box xMin] - 3 * $dbu : [$sum_box xMax] + 3 * $dbu}]
    set points [leg $points $end_x $root_y]
    set points [leg $points $end_x $row_y]
  }
  set points [lrange [leg $points $pin_x $row_y] 1 end]
  $iterm connect [chain $trunk_net $points ${name}_clock]
  puts "clock: $name trunk of [llength $points] repeaters"
}
global_connect

# Clock arrivals at the propagated tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Groups' mean register arrival, midway between the corners. The timer's pins
# are found by name among the registers' clock pins, since bracketed names are
# no patterns, and the timer's names drop the database's escapes.
set group_of {}
dict for {group sinks} $group_sinks {
  foreach iterm $sinks {
    dict set group_of [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $group
  }
}
set group_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $group_of $name]} {
    dict lappend group_pins [dict get $group_of $name] $pin
  }
}
proc group_arrivals {} {
  global corners group_pins
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {group pins} $group_pins {
    set values {}
    foreach corner $corners {
      set times {}
      foreach pin $pins {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $arrival clk $corner]} {
          lappend times [sta::time_sta_ui [dict get $arrival clk $corner]]
        }
      }
      lappend values [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    dict set arrivals $group [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $arrivals
}

# The west and east groups come later through their chains, so the earlier
# groups get delay buffers at their heads until all are within half a buffer
# of the latest as built
set arrivals [group_arrivals]
puts "clock: [join [lmap {group pins} $group_pins {format "%s %d" $group [llength $pins]}] {, }] registers timed"
puts "clock: groups built [join [lmap {group time} $arrivals {format "%s %.1f" $group $time}] {, }] ps"
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
for {set count 0} {$count < 30} {incr count} {
  set early {}
  dict for {group time} $arrivals {
    if {$time < $latest - 8.0} {
      lappend early $group
    }
  }
  if {![llength $early]} break
  foreach group $early {
    insert_delay [list [dict get $group_heads $group]] ${group}_register_clock_delay_$count 4
  }
  set arrivals [group_arrivals]
}
detailed_placement
set arrivals [group_arrivals]
puts "clock: groups balanced [join [lmap {group time} $arrivals {format "%s %.1f" $group $time}] {, }] ps"

# Legalising moves the delay buffers apart, and a late partition is only
# brought back to its partners in steps, so the balance is trimmed again on
# the legal placement
report_offsets built [clock_offsets]
for {set pass 1} {$pass <= 3} {incr pass} {
  report_offsets pass_$pass [balance cts$pass]
  detailed_placement
}
report_offsets legal [clock_offsets]

# Timing repair on the propagated tree, with the constraints read again so that
# the port delays count from the registers' mean arrival
read_constraints
estimate_parasitics -placement
repair_design -slew_margin 20
if {$::env(SIGNOFF_MODE) ne "shift"} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20
  set_case_analysis 0 [get_ports scan_en]
}
repair_timing -setup -skip_pin_swap -setup_margin 10
repair_timing -hold -hold_margin 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_offsets repaired [clock_offsets]
report_boundary_skew 4_cts
source $::env(PROJECT_DIR)/flow/report.tcl
report_stage 4_cts
save_stage 4_cts
