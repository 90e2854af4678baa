# Cells of an ECO on the routed top: placement into the sites of fillers, and
# the fill, database and netlist at the end. No placed cell moves.

# Filler runs by row, and each row's orientation
proc collect_fillers {} {
  global block fillers row_orient removed
  set row_orient {}
  foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  }
  set fillers {}
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  dict for {y list} $fillers {
    dict set fillers $y [lsort -integer -index 0 $list]
  }
  set removed {}
}

# Middle of the placed cells on an instance's nets, clock and scan enable aside
proc neighbour_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE}} continue
    if {[llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      set box [$neighbour getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The nearest run of fillers within 10 um of rows that the cell fits, by
# distance from the target point; those fillers are removed and the rest of
# the gap is filled again at the end
proc place_at {inst target_x target_y} {
  global fillers row_orient removed dbu
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  dict for {y list} $fillers {
    set dy [expr {abs($y + $height / 2 - $target_y)}]
    if {$dy > 10 * $dbu} continue
    set count [llength $list]
    for {set first 0} {$first < $count} {incr first} {
      set x [lindex $list $first 0]
      set end [lindex $list $first 1]
      set last $first
      while {$end - $x < $width && $last + 1 < $count && [lindex $list [expr {$last + 1}] 0] == $end} {
        incr last
        set end [lindex $list $last 1]
      }
      if {$end - $x < $width} continue
      set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $y $first $last $x]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free sites for [$inst getName]"
  }
  lassign $best cost y first last x
  set list [dict get $fillers $y]
  foreach entry [lrange $list $first $last] {
    set filler [lindex $entry 2]
    lappend removed [$filler getName]
    odb::dbInst_destroy $filler
  }
  dict set fillers $y [lreplace $list $first $last]
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $cost
}

proc place_near {inst} {
  global dbu
  lassign [neighbour_centre $inst] target_x target_y
  set cost [place_at $inst $target_x $target_y]
  lassign [$inst getLocation] x y
  puts [format "eco: placed %s (%s) at %.3f %.3f, %.2f um from its neighbours' centre" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($cost) / $dbu}]]
}

# Fill as in the top's final stage, then the database, DEF and netlist
# without the physical cells
proc finish_eco {{stage 6_final}} {
  global block out vt_list vt_tags
  set filler_masters {}
  foreach tag [lsort -unique [concat [lmap vt $vt_list {dict get $vt_tags $vt}] R]] {
    lappend filler_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  filler_placement $filler_masters
  check_placement -verbose
  global_connect
  save_stage $stage

  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
  write_def $out/$stage.def
  write_verilog -remove_cells [lsort -unique $physical] $out/$stage.v
}
