# Figures of one level's database: cells, flavours and utilization, and for the
# tile its macro paths, the buffers in front of the macros and the macro clock lead
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set design $::env(CHECK_DESIGN)
set_thread_count 1

source $platform/liberty_suppressions.tcl
set timed [expr {$design eq "dbf_tile"}]
set corner $::env(CHECK_CORNER)
if {$timed} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty $libdir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $libdir/fakeregfile_64x64.lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Deliberate damage for the check's own test, in this session's copy alone:
# every second logic cell swapped to its SLVT twin
if {[info exists ::env(CHECK_SLVT_DAMAGE)] && $::env(CHECK_SLVT_DAMAGE)} {
  if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  }
  set swapped 0
  set index 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(\w+)_ASAP7_75t_L$} $name -> base] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name] && [incr index] % 2} {
      set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
  }
  puts "figures: damage $swapped cells swapped to SLVT"
}

# Cells without macros and physical-only cells, the SLVT share, and area over the core.
# Spare cells take area but are counted apart from the function's cells.
set cells 0
set slvt 0
set area 0.0
set partitions 0
set spares 0
set ties 0
set misnamed 0
set clusters [dict create]
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr partitions [expr {$name in {dbf_tile dbf_wsum}}]
    continue
  }
  set box [$inst getBBox]
  if {[string match spare_* [$inst getName]]} {
    if {[string match TIELO* $name]} {
      incr ties
    } else {
      incr spares
    }
    if {[regexp {^spare_(\d\d)_[a-z0-9]+_\d+$} [$inst getName] -> cluster]} {
      dict lappend clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      incr misnamed
    }
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "figures: %s cells %d slvt %d partitions %d cell_area_um2 %.1f core_um2 %.1f" \
  $design $cells $slvt $partitions $area $core_area]
puts "figures: spares cells $spares ties $ties clusters [dict size $clusters] misnamed $misnamed"

# Reach of the spares: each register to the nearest cluster centre, Manhattan,
# with the centre at the middle of the bounding box of the cluster's cells
set centres {}
dict for {cluster boxes} $clusters {
  set x0 [lindex $boxes 0 0]
  set y0 [lindex $boxes 0 1]
  set x1 [lindex $boxes 0 2]
  set y1 [lindex $boxes 0 3]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
  }
  lappend centres [list $cluster [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
if {[llength $centres] && [llength $registers]} {
  set farthest -1.0
  foreach register $registers {
    lassign $register register_name x y
    set nearest ""
    foreach centre $centres {
      lassign $centre cluster cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_cluster $cluster
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_register $register_name
      set farthest_cluster $nearest_cluster
    }
  }
  puts [format "figures: spare_reach registers %d distance_um %.2f from %s to cluster %s" [llength $registers] \
    [expr {$farthest / $dbu}] $farthest_register $farthest_cluster]
} else {
  puts "figures: spare_reach registers [llength $registers] none"
}

if {!$timed} {
  exit
}

# Parasitics of the corner: extracted where given, else estimated from placement
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "figures: parasitics extracted"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "figures: parasitics estimated from placement"
}
set ::SIGNOFF_MODE func
set ::clock_tree_built $::env(CHECK_PROPAGATED)
read_sdc $::env(PROJECT_DIR)/constraints/$design.sdc
puts "figures: clock [expr {$::clock_tree_built ? "propagated" : "ideal"}]"

set macros [get_cells -filter "ref_name == fakeregfile_64x64" *]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && is_clock == 0"]
set macro_clocks [get_pins -of_objects $macros -filter "is_clock == 1"]
puts "figures: macros [llength $macros] inputs [llength $macro_inputs] clock_pins [llength $macro_clocks]"

# Functional macro paths, into and out of the macros, with MBIST held off by the
# constraints of mode func
# The start of a path: the output of its register or macro
proc path_start {path_end} {
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[$pin is_driver] && [regexp {^(SDF|DFF|fakeregfile)} [get_property [$pin instance] ref_name]]} {
      return [get_full_name $pin]
    }
  }
  return [get_full_name [lindex [[$path_end path] pins] end]]
}

# Path ends live until the next search, so each is read at once. Setup and
# hold both count, since the macro's hold time and clock-to-output at FF come
# from its typical view.
foreach {kind direction} [list into [list -to $macro_inputs] out_of [list -from $macros]] {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay {*}$direction -group_path_count 1]
    if {[llength $paths]} {
      set path_end [lindex $paths 0]
      puts [format "figures: macro_path %s %s corner %s slack_ps %.1f from %s to %s" $kind $check $corner \
        [sta::time_sta_ui [$path_end slack]] [path_start $path_end] [get_full_name [$path_end pin]]]
    } else {
      puts "figures: macro_path $kind $check corner $corner none"
    }
  }
}

# Buffers and delay cells in the fan-in of the macro inputs, back to the registers
set seen {}
set buffers 0
set front {}
foreach pin $macro_inputs {
  lappend front [sta::sta_to_db_pin $pin]
}
while {[llength $front]} {
  set iterm [lindex $front end]
  set front [lrange $front 0 end-1]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|fakeregfile)} $master]} {
      continue
    }
    if {[regexp {^(BUF|HB)} $master]} {
      incr buffers
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend front $input
      }
    }
  }
}
puts "figures: macro_fan_in cells [dict size $seen] buffers $buffers"

# Clock lead of each macro pin over the register that launches its worst path,
# from the late clock arrival at both clock pins
set pairs {}
foreach path_end [find_timing_paths -path_delay max -to $macro_inputs -group_path_count 100000 -endpoint_path_count 1] {
  set launch [[[[$path_end path] start_path] pin] instance]
  lappend pairs [get_pins -of_objects $launch -filter "is_clock == 1"] [[$path_end target_clk_path] pin]
}
# Arrivals are read after the search, which they would otherwise disturb
set leads {}
set arrivals {}
foreach {launch_clock capture_clock} $pairs {
  set target [get_property $capture_clock arrival_max_rise]
  lappend leads [expr {[get_property $launch_clock arrival_max_rise] - $target}]
  lappend arrivals $target
}
set leads [lsort -real $leads]
set arrivals [lsort -real $arrivals]
if {[llength $leads]} {
  puts [format "figures: macro_clock corner %s pins %d lead_ps %.1f %.1f insertion_ps %.1f %.1f" $corner \
    [llength $leads] [lindex $leads 0] [lindex $leads end] [lindex $arrivals 0] [lindex $arrivals end]]
} else {
  puts "figures: macro_clock corner $corner none"
}
