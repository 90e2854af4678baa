# Top clock tree: a drop from the port to the die's centre, equal arms to the
# partitions' clock pins, the registers' groups on the arms' leaves, all
# balanced to the partitions' insertion delay, then timing repair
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
# distribution of their own.
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne $clock_net} {
      error "cts: [$inst getName]/clk is not on the clock net"
    }
    $iterm disconnect
    dict set partition_pins [$inst getName] $iterm
  }
}

set db [ord::get_db]
set arm_master [$db findMaster BUFx8_ASAP7_75t_$primary_tag]
set root_master [$db findMaster BUFx16f_ASAP7_75t_$primary_tag]
set halo [expr {round($::env(MACRO_ROW_HALO) * $dbu)}]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dbf_wsum"} {
    set sum_box [$inst getBBox]
  }
}
set tile_pins {}
foreach name [lsort [dict keys $partition_pins]] {
  if {[string match u_tile* $name]} {
    lappend tile_pins [dict get $partition_pins $name]
  }
}
set tile_pins [lsort -command {apply {{a b} {expr {[lindex [pin_centre $a] 0] - [lindex [pin_centre $b] 0]}}}} $tile_pins]
set tile_top [[[lindex $tile_pins 0] getInst] getBBox]
set tile_top [$tile_top yMax]

# A buffer placed at x, y (dbu), driven by the given net; returns its output
# net, named apart from the buffer since a netlist may not use a name twice
proc clock_buffer {name master net x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Trunk from the port to the middle of the row channel. The global router
# takes no route across a partition on any layer, M7 included, even with the
# block's obstructions and the M7 straps taken away, so the trunk runs along
# the north channel to the weight-and-sum's west end, down beside it and back
# along the row channel, with a repeater about every 45 um. The west end is
# taken because the west region holds few cells.
set north_y [expr {[$core yMax] - 2 * $dbu}]
set channel_y [expr {($tile_top + [$sum_box yMin]) / 2}]
set leaf_y [expr {$tile_top + $halo + $dbu / 2}]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_net [clock_buffer clock_root $root_master $clock_net $port_x $north_y]
set turn_x [expr {[$sum_box xMin] - 2 * $halo}]
set points {}
foreach {from_x from_y to_x to_y} [list $port_x $north_y $turn_x $north_y $turn_x $north_y $turn_x $channel_y \
                                      $turn_x $channel_y $port_x $channel_y] {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set steps [expr {max(1, int(round($length / (45.0 * $dbu))))}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend points [list [expr {$from_x + ($to_x - $from_x) * $step / $steps}] [expr {$from_y + ($to_y - $from_y) * $step / $steps}]]
  }
}
set trunk_net $root_net
set index 0
foreach point [lrange $points 0 end-1] {
  set trunk_net [clock_buffer clock_trunk_$index $arm_master $trunk_net {*}$point]
  incr index
}
set centre_x $port_x
set centre_net [clock_buffer clock_centre $root_master $trunk_net $centre_x $channel_y]
puts "clock: trunk of [expr {[llength $points] - 1}] repeaters to the centre"

# Arms of equal stages and wire from the centre: two tiles from each branch
# point halfway between their pins, each through an arm buffer halfway back
# to the centre.
set leaf_nets {}
foreach side {west east} pair [list [lrange $tile_pins 0 1] [lrange $tile_pins 2 3]] {
  set branch_x [expr {([lindex [pin_centre [lindex $pair 0]] 0] + [lindex [pin_centre [lindex $pair 1]] 0]) / 2}]
  set arm_x [expr {($centre_x + $branch_x) / 2}]
  set arm_net [clock_buffer clock_${side}_arm $arm_master $centre_net $arm_x $channel_y]
  set branch_net [clock_buffer clock_${side}_branch $arm_master $arm_net $branch_x $channel_y]
  foreach iterm $pair {
    set name [[$iterm getInst] getName]
    dict set leaf_nets $name [clock_buffer clock_leaf_$name $arm_master $branch_net [lindex [pin_centre $iterm] 0] $leaf_y]
  }
}
# The weight-and-sum's pin lies beside the port. Its arm gets as many
# buffers and as much wire as a tile's branch, so that both scale alike and
# the estimates that the balance works on err alike: out east along the north
# channel, down into the east region and back, and home along the channel.
# A tile's branch is the trunk and three stages of about 45 um.
set branch_length [expr {abs($turn_x - $port_x) + abs($north_y - $channel_y) + abs($centre_x - $turn_x) + 135.0 * $dbu}]
set branch_stages [expr {[llength $points] + 2}]
set east_x [expr {[$core xMax] - 4 * $dbu}]
set return_x [expr {[$sum_box xMax] + 3 * $halo}]
set out_length [expr {$east_x - $port_x}]
set drop [expr {min($north_y - [$sum_box yMin] - 2 * $dbu, max(0, ($branch_length - 2 * $out_length) / 2))}]
set corners_xy [list $port_x $north_y $east_x $north_y $east_x [expr {$north_y - $drop}] \
  $return_x [expr {$north_y - $drop}] $return_x $north_y $port_x $north_y]
set arm_length 0
foreach {x0 y0} [lrange $corners_xy 0 end-2] {x1 y1} [lrange $corners_xy 2 end] {
  set arm_length [expr {$arm_length + abs($x1 - $x0) + abs($y1 - $y0)}]
}

# A point at the given distance along the arm
proc along {corners_xy distance} {
  foreach {x0 y0} [lrange $corners_xy 0 end-2] {x1 y1} [lrange $corners_xy 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $length == 0} {
      set share [expr {$length ? double($distance) / $length : 0}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lrange $corners_xy end-1 end]
}

set sum_net $root_net
for {set index 1} {$index <= $branch_stages} {incr index} {
  set point [along $corners_xy [expr {$arm_length * $index / ($branch_stages + 1)}]]
  set sum_net [clock_buffer clock_sum_arm_$index $arm_master $sum_net {*}$point]
}
dict set leaf_nets u_wsum [clock_buffer clock_leaf_u_wsum $arm_master $sum_net $port_x $north_y]
puts [format "clock: weight-and-sum arm of %d buffers and %.0f um, a tile's branch %d and %.0f um" \
  $branch_stages [expr {$arm_length / double($dbu)}] $branch_stages [expr {$branch_length / double($dbu)}]]

# A trim buffer in front of every partition pin; the balance adds stages
# above it
dict for {name iterm} $partition_pins {
  lassign [pin_centre $iterm] pin_x pin_y
  set y [expr {$pin_y < [$sum_box yMin] ? $leaf_y : $north_y}]
  $iterm connect [clock_buffer clock_trim_$name $arm_master [dict get $leaf_nets $name] $pin_x $y]
  puts "clock: $name pin at [format "%.1f %.1f" [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] um"
}

# Register groups, each hung on the leaf of the partition that it stands
# beside: the north channel on the weight-and-sum's, the rest by the tile
# whose stretch of the die it lies in. The head buffer of each starts its tree.
set tile_names [lmap iterm $tile_pins {[$iterm getInst] getName}]
set bounds {}
for {set index 0} {$index < 3} {incr index} {
  lappend bounds [expr {([lindex [pin_centre [lindex $tile_pins $index]] 0] + [lindex [pin_centre [lindex $tile_pins [expr {$index + 1}]]] 0]) / 2}]
}
set group_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] eq [$block findInst clock_root]} continue
  lassign [pin_centre $iterm] sink_x sink_y
  if {$sink_y >= [$sum_box yMax]} {
    set group north
    set leaf u_wsum
  } else {
    set index 0
    while {$index < 3 && $sink_x > [lindex $bounds $index]} {
      incr index
    }
    set leaf [lindex $tile_names $index]
    set group [string map {u_tile channel} $leaf]
  }
  dict lappend group_sinks $group $iterm
  dict set group_leaf $group $leaf
}
set group_nets {}
dict for {group sinks} $group_sinks {
  set leaf_net [dict get $leaf_nets [dict get $group_leaf $group]]
  lassign [[$block findInst [string range [$leaf_net getName] 0 end-4]] getLocation] x y
  set net [clock_buffer clock_group_$group $arm_master $leaf_net $x $y]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  lappend group_nets [$net getName]
  puts "clock: $group group of [llength $sinks] sinks behind the leaf of [dict get $group_leaf $group]"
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

# Group trees, in clusters of at most 20 um, since a cluster that reached
# round the weight-and-sum's end gave a leaf 68 ps of slew at TT. The
# platform's clock wire estimate (51 ohm/um) is far above M5's, where the tree
# is routed.
set_wire_rc -clock -layer M5
repair_clock_inverters
set clock_buffers [lmap size {4 8 12f 16f} {string cat BUFx${size}_ASAP7_75t_$primary_tag}]
clock_tree_synthesis -sink_clustering_enable -sink_clustering_max_diameter 20 -repair_clock_nets -apply_ndr none -clk_nets $group_nets \
  -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_$primary_tag
global_connect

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

# Clock arrivals at the propagated tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Balance every unit to the latest as built. Each stage is one more arm
# buffer, so that the pads scale from SS to FF as the arms do (about 24 ps at
# SS and 15 at FF); the stages go above a partition's trim buffer or a group's
# head. The target stays where it was set, since a unit that one stage takes
# past it would otherwise pull every other one after it.
proc balance_units {label target} {
  set step 19.5
  set inserted 0
  for {set round 0} {$round < 12} {incr round} {
    set added 0
    dict for {unit time} [midpoints [unit_arrivals]] {
      set stages [expr {int(round(($target - $time) / $step))}]
      if {$stages < 1} continue
      set first [lindex [private_buffers $unit] 0]
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_delay [list [$first findITerm A]] ${label}_${unit}_pad_$inserted 8
        incr inserted
        incr added
      }
    }
    if {!$added} break
  }
  puts [format "clock: %s inserted %d pad stages to %.1f ps" $label $inserted $target]
}

set built [unit_arrivals]
report_units built $built
set target [tcl::mathfunc::max {*}[dict values [midpoints $built]]]
balance_units cts1 $target
report_units balanced [unit_arrivals]

# Legalising moves the pads apart, so the balance is checked again on the
# legal placement
detailed_placement
balance_units cts2 $target
detailed_placement
report_units legal [unit_arrivals]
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
report_units repaired [unit_arrivals]
report_offsets repaired [clock_offsets]
report_boundary_skew 4_cts
source $::env(PROJECT_DIR)/flow/report.tcl
report_stage 4_cts
save_stage 4_cts
