# Spares that the tie routing could not serve are placed again: the boxes of
# the cells on each tie net named in a violation report, and of any spare cell
# named in it, join the list of sites to avoid, and the stage ends with status
# 3 so that make starts again from the placement
proc place_again {text} {
  set block [ord::get_db_block]
  set margin [expr {[$block getDbUnitsPerMicron] / 2}]
  set insts {}
  foreach name [lsort -unique [regexp -all -inline {spare_[0-9]+_low_[0-9]+} $text]] {
    foreach iterm [[$block findNet $name] getITerms] {
      lappend insts [$iterm getInst]
    }
    puts "spare: tie net $name is placed again"
  }
  foreach name [lsort -unique [regexp -all -inline {inst:spare_[0-9]+_[a-z0-9]+_[0-9]+} $text]] {
    lappend insts [$block findInst [string range $name 5 end]]
    puts "spare: [string range $name 5 end] is placed again"
  }
  if {![llength $insts]} {
    return
  }
  set avoid [open $::env(SPARE_AVOID) a]
  foreach inst [lsort -unique $insts] {
    set box [$inst getBBox]
    puts $avoid "[expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]"
  }
  close $avoid
  exit 3
}

# Keep-outs for the tie wires round the database's markers. A marker between
# a tie wire and a released wire gets an obstruction on its layer, grown by
# SPARE_KEEPOUT_GROW nm, that the next attempt's scratch router routes round,
# with the spares where they are. Markers that name a spare cell, lie on M2
# over a spare (where a keep-out could take its pins' access), or recur at a
# keep-out are returned, for their spares to be placed again.
proc keep_out {violations} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grow [expr {$::env(SPARE_KEEPOUT_GROW) * $dbu / 1000}]
  if {$grow <= 0} {
    return [list 0 $violations]
  }
  set kept {}
  set file [open $::env(SPARE_KEEPOUT)]
  while {[gets $file line] >= 0} {
    lappend kept $line
  }
  close $file

  set left {}
  set added {}
  foreach violation $violations {
    set number {(-?[0-9.]+)}
    if {[string match *inst:spare_* $violation] ||
        ![regexp {net:spare_[0-9]+_low_[0-9]+} $violation] ||
        ![regexp "bbox = \\( *$number, *$number *\\) - \\( *$number, *$number *\\) on Layer (\\S+)" $violation \
            -> x1 y1 x2 y2 layer]} {
      lappend left $violation
      continue
    }
    set box [list [expr {round($x1 * $dbu) - $grow}] [expr {round($y1 * $dbu) - $grow}] \
      [expr {round($x2 * $dbu) + $grow}] [expr {round($y2 * $dbu) + $grow}]]
    lassign $box bx1 by1 bx2 by2
    set recurs 0
    foreach line [concat $kept $added] {
      lassign $line klayer kx1 ky1 kx2 ky2
      if {$klayer eq $layer && $bx1 <= $kx2 && $kx1 <= $bx2 && $by1 <= $ky2 && $ky1 <= $by2} {
        set recurs 1
      }
    }
    if {!$recurs && $layer eq "M2"} {
      foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
          set ibox [$inst getBBox]
          if {$bx1 <= [$ibox xMax] && [$ibox xMin] <= $bx2 && $by1 <= [$ibox yMax] && [$ibox yMin] <= $by2} {
            set recurs 1
            break
          }
        }
      }
    }
    if {$recurs} {
      lappend left $violation
    } else {
      lappend added [list $layer {*}$box]
      puts "spare: keep-out on $layer at [format {%.3f %.3f} $x1 $y1] um"
    }
  }
  set file [open $::env(SPARE_KEEPOUT) a]
  foreach line $added {
    puts $file $line
  }
  close $file
  return [list [llength $added] $left]
}
