# Clock trim on the routed top: the partitions' offsets from their partners,
# read from the extracted routing, brought back by flavour swaps on the
# partitions' clock branches, then hold margin into the partitions by swaps
# too. A swap keeps the footprint and every wire.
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

# LVT buffers on one partition's branch from the trunk root to its pin,
# nearest the pin first
proc branch_buffers {inst} {
  set block [ord::get_db_block]
  set found {}
  set net [[$inst findITerm clk] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver getName] eq "partition_clock_root"} {
      break
    }
    if {[string match *_ASAP7_75t_L [[$driver getMaster] getName]]} {
      lappend found $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

# Register tree roots of the top: the delay buffers in front of them
set top_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {register_clock_delay} [$inst getName]] && [string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
    lappend top_buffers $inst
  }
}

proc swap_fast {inst} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL faster
  $inst swapMaster [[ord::get_db] findMaster $faster]
  puts "clock: trim [$inst getName] $name to $faster"
}

# A late partition gets a faster buffer on its branch; when one is early,
# the top's registers come earlier instead, which moves every partition
# later. Each swap is about 2 ps at SS.
set offsets [clock_offsets]
report_offsets trimmed_0 $offsets
set branches {}
foreach inst [partition_instances] {
  dict set branches [$inst getName] [branch_buffers $inst]
}
for {set count 1} {$count <= 40} {incr count} {
  set middle [midpoints $offsets]
  set late ""
  set early ""
  dict for {name offset} $middle {
    if {$offset > 4.0 && ($late eq "" || $offset > [dict get $middle $late])} {
      set late $name
    }
    if {$offset < -4.0 && ($early eq "" || $offset < [dict get $middle $early])} {
      set early $name
    }
  }
  if {$late ne "" && [llength [dict get $branches $late]]} {
    set buffers [dict get $branches $late]
    swap_fast [lindex $buffers 0]
    dict set branches $late [lrange $buffers 1 end]
  } elseif {$early ne "" && [llength $top_buffers]} {
    swap_fast [lindex $top_buffers 0]
    set top_buffers [lrange $top_buffers 1 end]
  } else {
    break
  }
  set offsets [clock_offsets]
}
report_offsets trimmed $offsets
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
