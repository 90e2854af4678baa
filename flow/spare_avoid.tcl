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
