# Spare cells on a level's released routed database, as a base-layer ECO.
# Clusters stand on a grid over the level's registers and take the sites of
# fillers; no placed cell moves and no released wire changes. The step
# "place" adds, ties and places the cells and writes the DEF that the tie
# nets are routed from in a scratch session (flow/eco_spare_route.tcl); the
# step "splice" copies that routing into the database and fills again.
if {$::env(SPARE_LEVEL) eq "dbf_top"} {
  source $::env(PROJECT_DIR)/flow/top_load.tcl
} else {
  source $::env(PROJECT_DIR)/flow/load.tcl
}
source $::env(PROJECT_DIR)/flow/eco_cells.tcl
set step $::env(SPARE_STEP)
set db [ord::get_db]

if {$step eq "splice"} {
  read_db $out/6_1_spare.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [$db getTech]

  # Tie nets' wiring from the scratch session, one list of opcodes a net
  set routes [open $out/6_2_spare_route.tcl]
  set count 0
  while {[gets $routes line] >= 0} {
    lassign $line name ops
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
      error "spare: tie net $name is missing or already routed"
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach op $ops {
      switch -- [lindex $op 0] {
        path {
          $encoder newPath [$tech findLayer [lindex $op 1]] [lindex $op 2]
        }
        point {
          $encoder addPoint {*}[lrange $op 1 end]
        }
        via {
          $encoder addTechVia [$tech findVia [lindex $op 1]]
        }
        rect {
          $encoder addRect {*}[lrange $op 1 end]
        }
        default {
          error "spare: tie net $name has an unknown opcode $op"
        }
      }
    }
    $encoder end
    incr count
  }
  close $routes

  set open 0
  foreach net [$block getNets] {
    if {[string match spare_*_low_* [$net getName]] && [$net getWire] eq "NULL"} {
      puts "spare: tie net [$net getName] has no wire"
      incr open
    }
  }
  if {$open} {
    error "spare: $open tie nets without wires"
  }
  puts "spare: $count tie nets spliced in"

  # The router of the scratch session does not see every rule against held
  # wires (corner spacing among them), so the spliced wires and the spares
  # are checked on the database, where every net is a plain one. Markers that
  # name no spare were there before.
  set die [$block getDieArea]
  drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    -output_file $out/reports/6_final_spare_drc.rpt -marker_name spare
  set drc [open $out/reports/6_final_spare_drc.rpt]
  set text [read $drc]
  close $drc
  set found {}
  foreach violation [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    if {[regexp -line {^\s*srcs: (.*)$} $violation -> sources] && [string match *spare_* $sources]} {
      lappend found $violation
    }
  }
  puts "spare: [llength $found] violations at spare cells or tie nets on the database"

  # On the last attempt the database is written with what is left, and
  # sign-off's routing check lists it. Before that, the tie wires are kept
  # out of the markers' sites, or their spares are placed again.
  if {[llength $found] && $::env(SPARE_LAST_ATTEMPT)} {
    puts "spare: [llength $found] violations left at spare cells or tie nets after the last attempt"
  } elseif {[llength $found]} {
    source $::env(PROJECT_DIR)/flow/spare_avoid.tcl
    lassign [keep_out $found] added left
    if {[llength $left]} {
      place_again [join $left \n]
    }
    if {$added} {
      exit 3
    }
    error "spare: the violations name no spare cell"
  }
  collect_fillers
  finish_eco 6_final
  exit
}

read_db $::env(START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The cluster: two scan flops, the other spare cells by kind, largest first,
# and the tie cell of each row
set cluster_cells {
  ao22 AO22x1 1
  xor2 XOR2xp5 1
  buf BUFx4 1
  aoi22 AOI22xp5 1
  oai22 OAI22xp5 1
  nand2 NAND2xp5 2
  nor2 NOR2xp33 2
  inv INVx2 2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set flop_master [$db findMaster $::env(SPARE_FLOP)_ASAP7_75t_L]
set flop_kind [string tolower [regsub {x.*} $::env(SPARE_FLOP) ""]]

# Registers of the level, and the grid over them: as many columns and rows as
# keep the pitch within the limit
set pitch_limit [expr {$::env(SPARE_PITCH) * $dbu}]
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
  }
}
set xs [lsort -integer [lmap register $registers {lindex $register 0}]]
set ys [lsort -integer [lmap register $registers {lindex $register 1}]]
set x0 [lindex $xs 0]
set y0 [lindex $ys 0]
set width [expr {[lindex $xs end] - $x0}]
set height [expr {[lindex $ys end] - $y0}]
set columns [expr {max(1, int(ceil(double($width) / $pitch_limit)))}]
set rows [expr {max(1, int(ceil(double($height) / $pitch_limit)))}]
set pitch_x [expr {double($width) / $columns}]
set pitch_y [expr {double($height) / $rows}]
puts [format "spare: %d registers, grid of %d by %d at %.2f by %.2f um" [llength $registers] $columns $rows \
  [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]

# Each register joins the grid cell that holds it; each cell with registers
# gets a cluster at the middle of its registers
set cells {}
foreach register $registers {
  lassign $register x y
  set column [expr {min($columns - 1, int(($x - $x0) / $pitch_x))}]
  set row [expr {min($rows - 1, int(($y - $y0) / $pitch_y))}]
  dict lappend cells [format "%03d %03d" $row $column] $register
}

collect_fillers

# The spares' pins are reached from M2, where the released wires may already
# pass over the fillers. Only fillers under which at least two M2 tracks are
# clear for a via are offered, so that the tie nets can be routed without
# touching a released net. The clear stretches come from the released DEF.
set blocked {}
set stretches [open $::env(SPARE_TRACKS)]
while {[gets $stretches line] >= 0} {
  lassign $line track x1 x2
  dict lappend blocked $track [list $x1 $x2]
}
close $stretches
set track_starts {}
set track_ends {}
dict for {track list} $blocked {
  set starts {}
  set ends {}
  foreach stretch [lsort -integer -index 0 $list] {
    lassign $stretch x1 x2
    if {[llength $ends] && $x1 <= [lindex $ends end]} {
      lset ends end [expr {max([lindex $ends end], $x2)}]
    } else {
      lappend starts $x1
      lappend ends $x2
    }
  }
  dict set track_starts $track $starts
  dict set track_ends $track $ends
}
set tracks [lsort -integer [dict keys $blocked]]

proc track_clear {track x1 x2} {
  global track_starts track_ends
  if {![dict exists $track_starts $track]} {
    return 1
  }
  set index [lsearch -bisect -integer [dict get $track_starts $track] $x2]
  return [expr {$index < 0 || [lindex [dict get $track_ends $track] $index] < $x1}]
}

# Sites that an earlier attempt's tie routing could not reach
set avoid {}
if {[file exists $::env(SPARE_AVOID)]} {
  set sites [open $::env(SPARE_AVOID)]
  while {[gets $sites line] >= 0} {
    lappend avoid $line
  }
  close $sites
}

proc avoided {x1 y1 x2 y2} {
  global avoid
  foreach box $avoid {
    lassign $box ax1 ay1 ax2 ay2
    if {$x1 < $ax2 && $ax1 < $x2 && $y1 < $ay2 && $ay1 < $y2} {
      return 1
    }
  }
  return 0
}

set open {}
set offered 0
set all_fillers 0
dict for {y list} $fillers {
  set row_tracks {}
  foreach track $tracks {
    if {$track > $y && $track < $y + $row_height} {
      lappend row_tracks $track
    }
  }
  foreach entry $list {
    lassign $entry x1 x2
    incr all_fillers
    set clear 0
    foreach track $row_tracks {
      incr clear [track_clear $track $x1 $x2]
    }
    if {$clear >= $::env(SPARE_CLEAR_TRACKS) && ![avoided $x1 $y $x2 [expr {$y + $row_height}]]} {
      dict lappend open $y $entry
      incr offered
    }
  }
}
set fillers $open
puts "spare: $offered of $all_fillers fillers have $::env(SPARE_CLEAR_TRACKS) clear M2 tracks and lie outside [llength $avoid] sites to avoid"

# Place into the fillers of the given rows alone
proc place_in_rows {inst target_x target_y row_ys} {
  global fillers
  set all $fillers
  set fillers [dict filter $all script {y list} {expr {$y in $row_ys}}]
  if {[dict size $fillers] == 0} {
    set fillers $all
    error "spare: no rows for [$inst getName]"
  }
  place_at $inst $target_x $target_y
  dict for {y list} $fillers {
    dict set all $y $list
  }
  set fillers $all
}

# M2 shapes of a master (pins and obstructions) as {x1 x2 y_centre}. Of the
# cluster's cells only the scan flop has them, and they lie on M2 tracks.
proc m2_shapes {master} {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set shapes {}
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
      lappend shapes [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $shapes
}

# Cost of a flop's site: the distance to the farthest register of its grid
# cell (from the spread of their diagonals), then to the cluster's point
proc spread_cost {x y target_x target_y} {
  global spread
  lassign $spread sum_low sum_high difference_low difference_high
  set sum [expr {$x + $y}]
  set difference [expr {$x - $y}]
  set farthest [expr {max($sum - $sum_low, $sum_high - $sum, $difference - $difference_low, $difference_high - $difference)}]
  return [expr {$farthest * 1000 + abs($x - $target_x) + abs($y - $target_y)}]
}

# A cell with M2 shapes of its own goes only where each of them is clear of
# the released wires, at the site nearest the target in the given rows
proc place_clear {inst target_x target_y row_ys} {
  global fillers row_orient removed row_height site_width spread
  set master [$inst getMaster]
  set width [$master getWidth]
  set shapes [m2_shapes $master]
  set best {}
  dict for {y list} $fillers {
    if {$y ni $row_ys} continue
    set dy [expr {abs($y + $row_height / 2 - $target_y)}]
    set flipped [expr {[dict get $row_orient $y] ne "R0"}]
    set count [llength $list]
    set first 0
    while {$first < $count} {
      set run_start [lindex $list $first 0]
      set run_end [lindex $list $first 1]
      set last $first
      while {$last + 1 < $count && [lindex $list [expr {$last + 1}] 0] == $run_end} {
        incr last
        set run_end [lindex $list $last 1]
      }
      for {set x $run_start} {$x + $width <= $run_end} {incr x $site_width} {
        set cost [spread_cost [expr {$x + $width / 2}] [expr {$y + $row_height / 2}] $target_x $target_y]
        if {$best ne "" && $cost >= [lindex $best 0]} continue
        set clear 1
        foreach shape $shapes {
          lassign $shape x1 x2 centre
          set track [expr {$flipped ? $y + $row_height - $centre : $y + $centre}]
          if {![track_clear $track [expr {$x + $x1}] [expr {$x + $x2}]]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $cost $y $x]
        }
      }
      set first [expr {$last + 1}]
    }
  }
  if {$best eq ""} {
    error "spare: no clear sites for [$inst getName]"
  }
  lassign $best cost y x
  set kept {}
  foreach entry [dict get $fillers $y] {
    lassign $entry x1 x2 filler
    if {$x1 < $x + $width && $x < $x2} {
      lappend removed [$filler getName]
      odb::dbInst_destroy $filler
    } else {
      lappend kept $entry
    }
  }
  dict set fillers $y $kept
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set report [open $out/reports/spare_clusters.csv w]
puts $report "cluster,x_um,y_um,rows,cells,registers,farthest_register_um,farthest_register"
set cluster 0
set spares {}
set centres {}
set added 0
set ties 0
foreach key [lsort [dict keys $cells]] {
  # The point nearest to the farthest of the cell's registers: the middle of
  # their spread along both diagonals, since the distance is Manhattan
  set members [dict get $cells $key]
  set sums [lsort -integer [lmap register $members {expr {[lindex $register 0] + [lindex $register 1]}}]]
  set differences [lsort -integer [lmap register $members {expr {[lindex $register 0] - [lindex $register 1]}}]]
  set sum [expr {([lindex $sums 0] + [lindex $sums end]) / 2}]
  set difference [expr {([lindex $differences 0] + [lindex $differences end]) / 2}]
  set target_x [expr {($sum + $difference) / 2}]
  set target_y [expr {($sum - $difference) / 2}]
  set spread [list [lindex $sums 0] [lindex $sums end] [lindex $differences 0] [lindex $differences end]]

  # The row of the cluster's point and the rows on either side
  set centre_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $target_y && $target_y < [$box yMax] && [$box xMin] <= $target_x && $target_x <= [$box xMax]} {
      set centre_row [$box yMin]
    }
  }
  if {$centre_row eq ""} {
    set nearest ""
    dict for {y list} $fillers {
      if {$nearest eq "" || abs($y + $row_height / 2 - $target_y) < abs($nearest + $row_height / 2 - $target_y)} {
        set nearest $y
      }
    }
    set centre_row $nearest
  }
  set row_ys {}
  for {set offset -$::env(SPARE_ROW_REACH)} {$offset <= $::env(SPARE_ROW_REACH)} {incr offset} {
    lappend row_ys [expr {$centre_row + $offset * $row_height}]
  }

  set name [format "spare_%02d" $cluster]
  set placed {}

  # The scan flops first, since few sites have the M2 tracks clear that
  # their own M2 shapes need; the rest of the cluster gathers round them
  set flop_row_ys {}
  for {set offset -$::env(SPARE_FLOP_REACH)} {$offset <= $::env(SPARE_FLOP_REACH)} {incr offset} {
    lappend flop_row_ys [expr {$centre_row + $offset * $row_height}]
  }
  set flop_x 0
  set flop_y 0
  for {set index 0} {$index < 2} {incr index} {
    set inst [odb::dbInst_create $block $flop_master ${name}_${flop_kind}_$index]
    place_clear $inst $target_x $target_y $flop_row_ys
    lappend placed $inst
    incr added
    set box [$inst getBBox]
    incr flop_x [expr {([$box xMin] + [$box xMax]) / 4}]
    incr flop_y [expr {([$box yMin] + [$box yMax]) / 4}]
  }
  set target_x $flop_x
  set target_y $flop_y
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $target_y && $target_y < [$box yMax]} {
      set centre_row [$box yMin]
    }
  }
  set row_ys {}
  for {set offset -$::env(SPARE_ROW_REACH)} {$offset <= $::env(SPARE_ROW_REACH)} {incr offset} {
    lappend row_ys [expr {$centre_row + $offset * $row_height}]
  }

  foreach {kind cell copies} $cluster_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    for {set index 0} {$index < $copies} {incr index} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
      place_in_rows $inst $target_x $target_y $row_ys
      lappend placed $inst
      incr added
    }
  }

  # One tie cell in each row that the cluster uses, beside the row's spares;
  # every input of a spare is tied low and every output stays open
  set by_row {}
  foreach inst $placed {
    dict lappend by_row [lindex [$inst getLocation] 1] $inst
  }
  set row_index 0
  foreach y [lsort -integer [dict keys $by_row]] {
    set members_in_row [dict get $by_row $y]
    set sum 0
    foreach inst $members_in_row {
      incr sum [lindex [$inst getLocation] 0]
    }
    set tie [odb::dbInst_create $block $tie_master ${name}_tielo_$row_index]
    place_in_rows $tie [expr {$sum / [llength $members_in_row]}] [expr {$y + $row_height / 2}] [list $y]
    set net [odb::dbNet_create $block ${name}_low_$row_index]
    [$tie findITerm L] connect $net
    foreach inst $members_in_row {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect $net
        }
      }
    }
    $net setDoNotTouch 1
    lappend placed $tie
    incr added
    incr ties
    incr row_index
  }
  lappend spares {*}$placed

  # The cluster's centre and the farthest of its registers
  set x_min ""
  foreach inst $placed {
    set box [$inst getBBox]
    if {$x_min eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    }
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  set centre_x [expr {($x_min + $x_max) / 2.0}]
  set centre_y [expr {($y_min + $y_max) / 2.0}]
  set farthest 0
  set farthest_name ""
  foreach register $members {
    lassign $register x y register_name
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name $register_name
    }
  }
  puts [format "spare: cluster %s at %.2f %.2f um, %.2f by %.2f um, %d rows, %d cells, %d registers, farthest %.2f um (%s)" \
    $name [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] [expr {($x_max - $x_min) / double($dbu)}] \
    [expr {($y_max - $y_min) / double($dbu)}] $row_index [llength $placed] [llength $members] \
    [expr {$farthest / $dbu}] $farthest_name]
  lappend centres [list $centre_x $centre_y]
  puts $report [format "%s,%.3f,%.3f,%d,%d,%d,%.3f,%s" $name [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] \
    $row_index [llength $placed] [llength $members] [expr {$farthest / $dbu}] $farthest_name]
  incr cluster
}
close $report

# Supplies first, since OpenROAD leaves the pins of a dont_touch cell alone
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}

# Every register against its nearest cluster
set worst 0
set worst_name ""
foreach register $registers {
  lassign $register x y register_name
  set nearest ""
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name $register_name
  }
}
puts [format "spare: farthest register from its nearest cluster %.2f um (%s)" [expr {$worst / $dbu}] $worst_name]
puts "spare: $cluster clusters, $added cells added, of them $ties tie cells"

check_placement -verbose
save_stage 6_1_spare
write_def $out/6_1_spare.def
