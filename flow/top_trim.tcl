# Clock trim on the routed top: the units' offsets, read from the extracted
# routing, brought back by flavour swaps on each unit's own buffers, then
# hold margin into the partitions by swaps too. A swap keeps the footprint and every wire.
source $::env(PROJECT_DIR)/flow/top_load.tcl
read_db $out/5_2_route.odb
set_layers

# The tree was balanced on global-route estimates, and the extracted trunk
# left the weight-and-sum about 20 ps late at SS. The routing is extracted in
# a session of its own, since extract_parasitics rewrites the routes and drops
# the router's patches, and OpenSTA straight after it sees too little wire
# capacitance.
if {$::env(TRIM_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/5_3_trim.spef
  exit
}
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $out/5_3_trim.spef
}
set clock_parasitics ""
source $::env(PROJECT_DIR)/flow/top_clock.tcl

proc swap_flavour {inst tag} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_L$} $name _ASAP7_75t_$tag swapped
  $inst swapMaster [[ord::get_db] findMaster $swapped]
  puts "clock: trim [$inst getName] $name to $swapped"
}

# Every unit is brought within 3 ps of the median by flavour swaps on its
# own buffers (its trim buffer or group head, then its pads), nearest the
# unit first: SLVT on a late unit, RVT on an early one, 2 to 5 ps a swap at
# SS. The shared arms are left alone.
set arrivals [unit_arrivals]
report_units trimmed_0 $arrivals
set private {}
foreach unit [dict keys [midpoints $arrivals]] {
  dict set private $unit [lmap inst [private_buffers $unit] {
    expr {[string match *_ASAP7_75t_L [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
}
for {set count 1} {$count <= 100} {incr count} {
  set middle [midpoints $arrivals]
  set times [lsort -real [dict values $middle]]
  set median [lindex $times [expr {[llength $times] / 2}]]
  set worst ""
  dict for {unit time} $middle {
    if {abs($time - $median) > 3.0 && [llength [dict get $private $unit]] &&
        ($worst eq "" || abs($time - $median) > abs([dict get $middle $worst] - $median))} {
      set worst $unit
    }
  }
  if {$worst eq ""} break
  set buffers [dict get $private $worst]
  swap_flavour [lindex $buffers 0] [expr {[dict get $middle $worst] > $median ? "SL" : "R"}]
  dict set private $worst [lrange $buffers 1 end]
  set arrivals [unit_arrivals]
}
report_units trimmed $arrivals
report_offsets trimmed [clock_offsets]
report_boundary_skew 5_3_trim

# Hold into the partitions. Sign-off's extraction reads the top's paths up to
# 8 ps worse for hold than the platform's, and flat timing a path into a
# partition another 4 to 7 ps worse than the partition's view does, so the
# top's hold and input buffers on each path that ends at a partition pin with
# less than 22 ps go to RVT, which is slower at the same footprint, where they
# have 20 ps of setup to give. The path's clock buffers are left alone.
proc setup_through {inst} {
  set ends [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay max]
  if {![llength $ends]} {
    return 1e6
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
set partition_inputs {}
foreach inst [partition_instances] {
  lappend partition_inputs {*}[get_pins -filter "direction == input" [$inst getName]/*]
}
for {set pass 0} {$pass < 3} {incr pass} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -to $partition_inputs -slack_max 22.0 \
                      -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || ![$pin is_driver]} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && [regexp {^(hold|input)[0-9]+$} [$inst getName]] &&
          [regexp {^BUF.*_ASAP7_75t_S?L$} [[$inst getMaster] getName]] && $inst ni $candidates} {
        lappend candidates $inst
      }
    }
  }
  set swapped 0
  foreach inst $candidates {
    if {[setup_through $inst] < 20.0} continue
    set name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_S?L$} $name _ASAP7_75t_R slower
    $inst swapMaster [[ord::get_db] findMaster $slower]
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
      $inst swapMaster [[ord::get_db] findMaster $name]
      continue
    }
    puts "clock: hold [$inst getName] $name to $slower"
    incr swapped
  }
  puts "clock: hold pass $pass swapped $swapped buffers"
  if {!$swapped} break
}
report_worst_slack -min -digits 1
save_stage 5_3_trim
