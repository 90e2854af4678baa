# Clock trim on the routed top: the partitions' offsets from their partners,
# read from the extracted routing, brought back by flavour swaps on the
# partitions' clock branches. A swap keeps the footprint and every wire.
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
save_stage 5_3_trim
