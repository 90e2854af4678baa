# Flat timing of the linked levels in one mode at one corner (OpenSTA)
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)

# Cell views of the corner; the history macro has one typical view
# OpenSTA has no message suppression, so the kit's list is left out
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $libdir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $libdir/fakeregfile_64x64.lib

# Netlists of every level, linked from the top
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design dbf_top

# Parasitics: the top's own, then each partition copy's under its instance
read_spef $::env(CHECK_SPEF_dbf_top)
foreach instance {u_tile0 u_tile1 u_tile2 u_tile3} {
  read_spef -path $instance $::env(CHECK_SPEF_dbf_tile)
}
read_spef -path u_wsum $::env(CHECK_SPEF_dbf_wsum)

set ::SIGNOFF_MODE $mode
set ::clock_tree_built $::env(CHECK_PROPAGATED)
read_sdc $::env(PROJECT_DIR)/constraints/dbf_top.sdc
if {$::env(CHECK_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
puts "flat: clock [expr {$::env(CHECK_PROPAGATED) ? "propagated" : "ideal"}]"

# Registers of each level: a partition copy by its instance, the top by the rest
set levels {u_tile0 u_tile1 u_tile2 u_tile3 u_wsum top}
foreach level $levels {
  set clock_pins($level) {}
  set data_pins($level) {}
}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  set level [lindex [split $name /] 0]
  if {$level ni $levels || [string first / $name] < 0} {
    set level top
  }
  lappend clock_pins($level) {*}[get_pins -quiet -of_objects $register -filter "is_clock == 1"]
  lappend data_pins($level) {*}[get_pins -quiet -of_objects $register -filter "direction == input && is_clock == 0"]
}
foreach level $levels {
  puts "flat: level $level registers [llength $clock_pins($level)] data pins [llength $data_pins($level)]"
}

# Boundary paths: a register of one level to a register of another. The worst
# slack of each endpoint counts once in the total.
proc boundary {kind} {
  global levels clock_pins data_pins skew insertion path_ends
  set worst {}
  set endpoints {}
  set paths 0
  set pairs {}
  set clock_paths {}
  foreach source $levels {
    set targets {}
    foreach target $levels {
      if {$target ne $source} {
        lappend targets {*}$data_pins($target)
      }
    }
    if {![llength $clock_pins($source)] || ![llength $targets]} {
      continue
    }
    foreach path_end [find_timing_paths -path_delay $kind -from $clock_pins($source) -to $targets \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_full_name [$path_end pin]]
      set slack [sta::time_sta_ui [$path_end slack]]
      incr paths
      set launch [[[[$path_end path] start_path] pin] instance]
      set launch_clock [get_pins -of_objects $launch -filter "is_clock == 1"]
      lappend pairs $launch_clock [[$path_end target_clk_path] pin]
      dict lappend path_ends $kind $launch_clock [$path_end pin]

      # Both clock paths, source first: the data path's pins run back from
      # the endpoint through the launching register into its clock network
      set names [lmap path_pin [[$path_end path] pins] {get_full_name $path_pin}]
      set launch_path [lreverse [lrange $names [lsearch -exact $names [get_full_name $launch_clock]] end]]
      set capture_path [lreverse [lmap path_pin [[$path_end target_clk_path] pins] {get_full_name $path_pin}]]
      lappend clock_paths [list $launch_path $capture_path]
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
        dict set endpoints $pin [$path_end pin]
      }
    }
  }

  # Late clock arrival at both ends of each path, read after the searches
  global skew_launch skew_capture boundary_ends skew_paths clock_pairs clock_pair_paths
  set clock_pairs $pairs
  set clock_pair_paths $clock_paths
  set skew 0.0
  set insertion {}
  set boundary_ends {}
  foreach {launch_clock capture_clock} $pairs paths_of_pair $clock_paths {
    set source [get_property $launch_clock arrival_max_rise]
    set target [get_property $capture_clock arrival_max_rise]
    if {abs($target - $source) >= $skew} {
      set skew [expr {abs($target - $source)}]
      set skew_launch $launch_clock
      set skew_capture $capture_clock
      set skew_paths $paths_of_pair
    }
    lappend insertion $source $target
    foreach pin [list $launch_clock $capture_clock] {
      set level [lindex [split [get_full_name $pin] /] 0]
      dict set boundary_ends $level [get_full_name $pin] $pin
    }
  }

  set wns none
  set tns 0.0
  dict for {pin slack} $worst {
    if {$wns eq "none" || $slack < $wns} {
      set wns $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
  }
  set worst_pin ""
  dict for {pin slack} $worst {
    if {$slack == $wns} {
      set worst_pin [dict get $endpoints $pin]
    }
  }
  return [list $wns $tns [dict size $worst] $paths $worst_pin]
}

set path_ends {}
lassign [boundary max] setup_wns setup_tns setup_endpoints setup_paths setup_pin
set insertion [lsort -real $insertion]
puts [format "flat: clock corner %s boundary_skew_ps %.1f insertion_ps %.1f %.1f" \
  $corner $skew [lindex $insertion 0] [lindex $insertion end]]

# Worst pair: the clock path that its two ends do not share, after the last
# pin that both clock paths pass
lassign $skew_paths launch_path capture_path
set common ""
foreach launch_pin $launch_path capture_pin $capture_path {
  if {$launch_pin eq "" || $launch_pin ne $capture_pin} break
  set common $launch_pin
}
if {$common eq "" || [lindex $launch_path end] ne [get_full_name $skew_launch]} {
  puts "flat: clock corner $corner worst pair has no clock path"
} else {
  set common_object [get_ports -quiet $common]
  if {![llength $common_object]} {
    set common_object [get_pins $common]
  }
  set shared [get_property $common_object arrival_max_rise]
  puts [format "flat: clock corner %s worst_pair %s %s shared_ps %.1f unshared_ps %.1f %.1f" $corner \
    [get_full_name $skew_launch] [get_full_name $skew_capture] $shared \
    [expr {[get_property $skew_launch arrival_max_rise] - $shared}] [expr {[get_property $skew_capture arrival_max_rise] - $shared}]]
}

# Longest clock path that the two ends of a boundary path do not share, over
# every boundary path
set longest {}
set unread 0
foreach {launch_clock capture_clock} $clock_pairs paths_of_pair $clock_pair_paths {
  lassign $paths_of_pair launch_path capture_path
  set common ""
  foreach launch_pin $launch_path capture_pin $capture_path {
    if {$launch_pin eq "" || $launch_pin ne $capture_pin} break
    set common $launch_pin
  }
  if {$common eq "" || [lindex $launch_path end] ne [get_full_name $launch_clock]} {
    incr unread
    continue
  }
  set common_object [get_ports -quiet $common]
  if {![llength $common_object]} {
    set common_object [get_pins $common]
  }
  set shared [get_property $common_object arrival_max_rise]
  set launch_part [expr {[get_property $launch_clock arrival_max_rise] - $shared}]
  set capture_part [expr {[get_property $capture_clock arrival_max_rise] - $shared}]
  if {![llength $longest] || $launch_part + $capture_part > [lindex $longest 3] + [lindex $longest 4]} {
    set longest [list $launch_clock $capture_clock $shared $launch_part $capture_part]
  }
}
if {![llength $longest]} {
  puts "flat: clock corner $corner no boundary pair has a clock path"
} else {
  lassign $longest launch_clock capture_clock shared launch_part capture_part
  puts [format "flat: clock corner %s longest_unshared %s %s shared_ps %.1f unshared_ps %.1f %.1f pairs %d unread %d" \
    $corner [get_full_name $launch_clock] [get_full_name $capture_clock] $shared $launch_part $capture_part \
    [expr {[llength $clock_pairs] / 2}] $unread]
}

# Each partition's registers at the boundary about the mean of all its own
foreach level $levels {
  if {$level eq "top" || ![dict exists $boundary_ends $level]} continue
  set total 0.0
  foreach pin $clock_pins($level) {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $clock_pins($level)]}]
  set offsets [lmap pin [dict values [dict get $boundary_ends $level]] {expr {[get_property $pin arrival_max_rise] - $mean}}]
  puts [format "flat: clock corner %s level %s port_registers %d offset_ps %.1f %.1f mean_ps %.1f" $corner $level \
    [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
}
lassign [boundary min] hold_wns hold_tns hold_endpoints hold_paths hold_pin
set format_slack {apply {{value} {expr {$value eq "none" ? "none" : [format %.1f $value]}}}}
puts [format "flat: mode %s corner %s boundary setup_wns_ps %s setup_tns_ps %.1f hold_wns_ps %s hold_tns_ps %.1f endpoints %d" \
  $mode $corner [{*}$format_slack $setup_wns] $setup_tns [{*}$format_slack $hold_wns] $hold_tns $setup_endpoints]

# Whole design
puts [format "flat: mode %s corner %s overall setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
  $mode $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Boundary groups
# A group holds the pins of one port prefix and direction of a partition, the
# four tiles together, and reports the worst setup and hold slack of the paths
# through them. A group whose pins match nothing prints 0 pins, which fails.
set groups {
  dbf_tile.elem_in    u_tile* elem_*           input
  dbf_tile.phase_in   u_tile* phase_*          input
  dbf_tile.cfg_in     u_tile* cfg_*            input
  dbf_tile.bist_in    u_tile* bist_*           input
  dbf_tile.bist_out   u_tile* bist_*           output
  dbf_tile.y_out      u_tile* y_*              output
  dbf_tile.rst_n      u_tile* rst_n            input
  dbf_tile.scan_en    u_tile* scan_en          input
  dbf_tile.scan_in    u_tile* scan_in*         input
  dbf_tile.scan_out   u_tile* scan_out*        output
  dbf_wsum.tile0_y_in u_wsum  tile0_y_*        input
  dbf_wsum.tile1_y_in u_wsum  tile1_y_*        input
  dbf_wsum.tile2_y_in u_wsum  tile2_y_*        input
  dbf_wsum.tile3_y_in u_wsum  tile3_y_*        input
  dbf_wsum.cfg_in     u_wsum  cfg_*            input
  dbf_wsum.beam_out   u_wsum  beam_*           output
  dbf_wsum.rst_n      u_wsum  rst_n            input
  dbf_wsum.scan_en    u_wsum  scan_en          input
  dbf_wsum.scan_in    u_wsum  scan_in*         input
  dbf_wsum.scan_out   u_wsum  scan_out*        output
}
foreach {group instances pattern direction} $groups {
  set pins [get_pins -quiet $instances/$pattern -filter "direction == $direction"]
  set slacks [dict create max none min none]
  set reached {}
  if {[llength $pins]} {
    foreach kind {max min} {
      foreach path_end [find_timing_paths -path_delay $kind -through $pins \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        set worst [dict get $slacks $kind]
        if {$worst eq "none" || $slack < $worst} {
          dict set slacks $kind $slack
        }
        dict set reached [get_full_name [$path_end pin]] 1
      }
    }
  }
  puts [format "flat: mode %s corner %s group %s pins %d setup_wns_ps %s hold_wns_ps %s endpoints %d" \
    $mode $corner $group [llength $pins] [{*}$format_slack [dict get $slacks max]] \
    [{*}$format_slack [dict get $slacks min]] [dict size $reached]]
}

# Transition at the partition input pins
# A hierarchical pin has no vertex in flat timing, so each pin takes the worst
# late slew of the partition's loads on its inner net. A load with no arrival,
# early or late, is held constant or untimed in this mode and prints none.
# The top's constraints set no slew limit, so the slew check's limit is the
# Liberty's. That check reports only the load with the least slack on a net,
# and its limit never lets a failing load pass.
foreach instance {u_tile0 u_tile1 u_tile2 u_tile3 u_wsum} {
  foreach pin [get_pins $instance/* -filter "direction == input"] {
    if {[$pin port_name] eq "clk"} continue

    # $pin net gives an object named NULL where the pin has no net outside
    set net_name none
    set driver none
    if {![catch {$pin net} outer] && $outer ne "NULL" && $outer ne ""} {
      set net_name [get_full_name $outer]
      set drivers {}
      foreach driver_pin [sta::net_driver_pins $outer] {
        if {[$driver_pin is_top_level_port]} {
          lappend drivers port:[get_full_name $driver_pin]
        } else {
          lappend drivers [get_full_name $driver_pin]
        }
      }
      if {[llength $drivers]} {
        set driver [join $drivers ,]
      }
    }

    set slew none
    set limit none
    set loads {}
    if {![catch {[$pin term] net} inner] && $inner ne "NULL" && $inner ne ""} {
      foreach load [get_pins -quiet -of_objects $inner] {
        if {[$load is_leaf] && [$load is_load]} {
          lappend loads $load
        }
      }
    }
    foreach load $loads {
      set timed 0
      foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        if {![string match *INF [get_property $load $property]]} {
          set timed 1
        }
      }
      if {!$timed} continue
      set load_slew [get_property $load slew_max]
      if {$slew eq "none" || $load_slew > $slew} {
        set slew $load_slew
      }
    }
    if {[llength $loads]} {
      sta::redirect_string_begin
      report_check_types -max_slew -verbose -net $inner
      set text [sta::redirect_string_end]
      foreach {line value} [regexp -all -inline -line {^max slew\s+(\S+)$} $text] {
        if {$limit eq "none" || $value < $limit} {
          set limit $value
        }
      }
    }
    puts [format "flat: transition mode %s corner %s pin %s slew_ps %s kit_max_ps %s net %s driver %s" \
      $mode $corner [get_full_name $pin] [{*}$format_slack $slew] [{*}$format_slack $limit] $net_name $driver]
  }
}

# Every boundary path in full, one JSON report a line, for the level figures
if {[info exists ::env(CHECK_PATHS)] && $::env(CHECK_PATHS) ne ""} {
  set handle [open $::env(CHECK_PATHS) w]
  foreach kind {max min} {
    set count($kind) 0
    foreach {launch_clock endpoint} [dict get $path_ends $kind] {
      sta::redirect_string_begin
      report_checks -path_delay $kind -from $launch_clock -to $endpoint -format json
      puts $handle [string map {"\n" " "} [sta::redirect_string_end]]
      incr count($kind)
    }
  }
  close $handle
  puts "flat: paths $::env(CHECK_PATHS) setup $count(max) hold $count(min)"
}

# Worst paths for the record
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(CHECK_REPORT)
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $::env(CHECK_REPORT)
foreach {kind pin} [list max $setup_pin min $hold_pin] {
  if {$pin ne ""} {
    set handle [open $::env(CHECK_REPORT) a]
    puts $handle "Worst boundary path, [expr {$kind eq "max" ? "setup" : "hold"}]"
    close $handle
    report_checks -path_delay $kind -to $pin -format full_clock_expanded -digits 1 >> $::env(CHECK_REPORT)
  }
}
puts "flat: report $::env(CHECK_REPORT)"
