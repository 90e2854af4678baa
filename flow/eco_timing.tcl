# Timing ECO of the routed top: a sharp edge at every partition input pin, and
# delay pads on the boundary paths under their own hold minimum
#
# A pin whose edge is slower than the target at SS gets a buffer beside it. A
# net longer than one buffer can drive within the kit's limit also gets one
# beside its driver and repeaters along the way. New cells take the sites of
# fillers, no placed cell moves and the clock tree is not touched.
source $::env(PROJECT_DIR)/flow/top_load.tcl
read_db $::env(START_ODB)
set_layers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Target at SS, below the budget of 40 ps, since the flow's extraction and
# sign-off's can differ by a few picoseconds
set edge_target 36.0
# Longest buffered segment, and the reach of the net's own driver
set segment_um 90.0
set driver_reach_um 40.0
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]

# Two rounds: the second mends pins whose edge the first one's routing made
# slower. The edges before a round come from an extraction of its starting
# database in an earlier session, sign-off's for the first round. Run in this
# session ahead of the edits, the extraction left the detailed router with
# broken nets.
set round $::env(ECO_ROUND)
set stage $::env(ECO_STAGE)
foreach corner $corners {
  read_spef -corner $corner $::env(START_SPEF)
}

# Extraction of the routed database, one set for both corners
proc extract_top {name} {
  global platform out corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $out/$name.spef
  }
}

# Input pins of the partitions, clock pins aside
proc partition_inputs {} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
      lappend pins $iterm
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pins]
}

proc pin_slew {iterm} {
  return [get_property [get_pins [$iterm getName]] slew_max]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Driver of a net and its place: an output pin or an input port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getName] [centre [[$iterm getInst] getBBox]]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port:[$bterm getName] [centre [$bterm getBBox]]]
    }
  }
  error "eco: net [$net getName] has no driver"
}

set before {}
set targets {}
foreach iterm [partition_inputs] {
  set slew [pin_slew $iterm]
  dict set before [$iterm getName] $slew
  if {$slew > $edge_target} {
    lappend targets $iterm
  }
}
puts [format "eco: round %d, %d partition input pins, %d over %.0f ps at SS" $round [dict size $before] \
  [llength $targets] $edge_target]

# Buffer chains, each from the pin's net to the pin alone
global_route -start_incremental
set added {}
set touched {}
set chains {}
foreach iterm $targets {
  set pin [$iterm getName]
  set net [$iterm getNet]
  lassign [net_driver $net] driver driver_place
  lassign $driver_place driver_x driver_y
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set distance [expr {double(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / $dbu}]

  # Stops from the driver to the pin, as fractions of the way
  set stops {}
  if {$distance > $driver_reach_um} {
    set steps [expr {int(ceil($distance / $segment_um))}]
    lappend stops 0.0
    for {set step 1} {$step < $steps} {incr step} {
      lappend stops [expr {double($step) / $steps}]
    }
  }
  lappend stops 1.0

  set base edge_${round}_[string map {/ _ [ _ ] ""} $pin]
  set input $net
  set cells {}
  foreach stop $stops {
    set index [llength $cells]
    set buffer [odb::dbInst_create $block $buffer_master ${base}_buffer$index]
    set output [odb::dbNet_create $block ${base}_$index]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set x [expr {round($driver_x + $stop * ($pin_x - $driver_x))}]
    set y [expr {round($driver_y + $stop * ($pin_y - $driver_y))}]
    lappend cells [list $buffer $x $y]
    lappend added $buffer
    lappend touched $output
    set input $output
  }
  $iterm disconnect
  $iterm connect $input
  lappend touched $net
  lappend chains [list $pin [$net getName] $driver $distance $cells]
}
puts "eco: [llength $added] buffers on [llength $chains] pins"

# Hold pads on the boundary paths under their own minimum, from the level
# figures' list for the database that this round starts from. A pad that
# ends at a partition pin is followed by a buffer beside the pin, since a
# delay cell's own edge is slow.
set pads {}
if {[info exists ::env(ECO_PADS)] && $::env(ECO_PADS) ne ""} {
  set pad_master [$db findMaster HB1xp67_ASAP7_75t_L]
  set instances {}
  foreach inst [$block getInsts] {
    dict set instances [string map {\\ ""} [$inst getName]] $inst
  }
  set handle [open $::env(ECO_PADS)]
  set header {}
  while {[gets $handle line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {$header eq ""} {
      set header [split $line ,]
      continue
    }
    set row {}
    foreach key $header value [split $line ,] {
      dict set row $key $value
    }
    set name [dict get $row boundary_pin]
    if {[dict exists $pads $name]} continue
    set cut [string last / $name]
    set inst_name [string range $name 0 [expr {$cut - 1}]]
    if {![dict exists $instances $inst_name]} {
      error "eco: pad pin $name not found"
    }
    set iterm [[dict get $instances $inst_name] findITerm [string range $name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: pad pin $name not found or not connected"
    }
    set slack [get_property [get_pins [$iterm getName]] slack_min]
    set base hold_[string map {/ _ [ _ ] "" $ ""} $name]
    set net [$iterm getNet]
    set pad [odb::dbInst_create $block $pad_master ${base}_pad]
    set padded [odb::dbNet_create $block $base]
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $padded
    set cells [list $pad]
    set output $padded
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set buffer [odb::dbInst_create $block $buffer_master ${base}_buffer]
      set output [odb::dbNet_create $block ${base}_edge]
      [$buffer findITerm A] connect $padded
      [$buffer findITerm Y] connect $output
      set cells [list $buffer $pad]
      lappend touched $output
    }
    $iterm disconnect
    $iterm connect $output
    lappend touched $net $padded
    lappend added {*}$cells
    dict set pads $name [list $iterm [$net getName] $cells $slack [dict get $row shortfall_ps]]
  }
  close $handle
  puts "eco: [dict size $pads] hold pads from $::env(ECO_PADS)"
}

# Placement into free sites, the buffer beside the pin first
source $::env(PROJECT_DIR)/flow/eco_cells.tcl
collect_fillers
foreach chain $chains {
  foreach cell [lreverse [lindex $chain 4]] {
    lassign $cell buffer x y
    set cost [place_at $buffer $x $y]
  }
}
dict for {name pad} $pads {
  lassign $pad iterm net cells
  lassign [centre [$iterm getBBox]] x y
  foreach cell $cells {
    place_at $cell $x $y
  }
}
puts "eco: [llength $removed] fillers removed"
global_connect
check_placement -verbose

foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [llength [lsort -unique $touched]] nets rerouted, [llength $added] cells added"

detailed_route -output_drc $out/reports/${stage}_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $out/reports/${stage}_antennas.rpt

finish_eco $stage

# Each chain with its places and the edge that it fixed, then every pin
extract_top $stage
foreach chain $chains {
  lassign $chain pin net driver distance cells
  set places {}
  set worst_input 0.0
  foreach cell $cells {
    set buffer [lindex $cell 0]
    lassign [$buffer getLocation] x y
    lappend places [format "%s (%.2f, %.2f)" [$buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set worst_input [expr {max($worst_input, [pin_slew [$buffer findITerm A]])}]
  }
  set iterm [[$block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] 1]]
  puts [format "eco: edge %s net %s driver %s %.1f um, %s, SS %.1f to %.1f ps, worst buffer input %.1f ps" \
    $pin $net $driver $distance [join $places {, }] [dict get $before $pin] [pin_slew $iterm] $worst_input]
}
dict for {name pad} $pads {
  lassign $pad iterm net cells slack shortfall
  set places {}
  foreach cell $cells {
    lassign [$cell getLocation] x y
    lappend places [format "%s (%.2f, %.2f)" [$cell getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts [format "eco: pad %s net %s, %s, %.1f ps short of its minimum, hold slack %.1f to %.1f ps" $name $net \
    [join $places {, }] $shortfall $slack [get_property [get_pins [$iterm getName]] slack_min]]
}
set worst 0.0
set worst_pin ""
foreach iterm [partition_inputs] {
  set slew [pin_slew $iterm]
  if {$slew > $edge_target} {
    puts [format "eco: over the target after round %d: %s %.1f ps (%.1f ps before)" $round [$iterm getName] $slew \
      [dict get $before [$iterm getName]]]
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [$iterm getName]
  }
}
puts [format "eco: worst partition input edge at SS after round %d %.1f ps at %s" $round $worst $worst_pin]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
