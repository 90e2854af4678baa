# Clock arms of the top into the partitions' clock pins, at one corner, on the
# partitions' timing views (OpenSTA in openroad)
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set corner $::env(SKEW_CORNER)
set_thread_count 4

# Cell views of the corner and the partitions' Liberty views
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $libdir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $libdir/fakeregfile_64x64.lib
foreach partition {dbf_tile dbf_wsum} {
  read_liberty $::env(SKEW_VIEWS)/${partition}_$corner.lib
}

read_db $::env(SKEW_ODB)
set block [ord::get_db_block]
read_spef $::env(SKEW_SPEF)
puts "skew: corner $corner database $::env(SKEW_ODB) parasitics $::env(SKEW_SPEF)"

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/dbf_top.sdc
set_propagated_clock [all_clocks]

# Arms: from each partition clock pin back to the clock port, one buffer
# input at a time, and the same for the top's registers at the worst
# boundary pairs of this release's flat timing
set partitions {u_tile0 u_tile1 u_tile2 u_tile3 u_wsum}
set ends $partitions
foreach corner_log [glob -nocomplain $::env(SKEW_FLAT)/func_{SS,FF}.log] {
  set handle [open $corner_log]
  foreach {line launch capture} [regexp -all -inline -line {^flat: clock corner \w+ worst_pair (\S+) (\S+) } [read $handle]] {
    foreach pin [list $launch $capture] {
      if {[lindex [split $pin /] 0] ni $partitions && $pin ni $ends} {
        lappend ends $pin
      }
    }
  }
  close $handle
}
if {[llength $ends] == [llength $partitions]} {
  error "check_skew_cause: no worst pair in the flat timing logs of $::env(SKEW_FLAT)"
}
set arm_nets {}
foreach end $ends {
  set pin [sta::find_pin [expr {$end in $partitions ? "$end/clk" : $end}]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "check_skew_cause: no pin for $end in $::env(SKEW_ODB)"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set stages {}
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    set loads [lmap load [$net getITerms] {
      expr {[$load isInputSignal] ? "[[$load getInst] getName]/[[$load getMTerm] getName]" : [continue]}
    }]
    set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$driver eq ""} {
      set port [lindex [$net getBTerms] 0]
      if {$port eq ""} {
        error "check_skew_cause: net [$net getName] towards $end has no driver"
      }
      set stages [linsert $stages 0 [list [$net getName] [$port getName] port $sink [llength $loads]]]
      break
    }
    set inst [$driver getInst]
    set stages [linsert $stages 0 [list [$net getName] [$inst getName]/[[$driver getMTerm] getName] \
      [[$inst getMaster] getName] $sink [llength $loads]]]
    set iterm [lindex [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0]
  }
  set arm($end) $stages
  puts "skew: arm $end stages [llength $stages] nets [join [lmap stage $stages {lindex $stage 0}] ,]"
  foreach stage $stages {
    dict set arm_nets [lindex $stage 0] 1
  }
}

# Late rising arrival and slew along each arm, at the driver and at the load
# on the arm. A port has no such properties in OpenSTA, so the clock port
# prints none.
proc pin_figures {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return "arrival_ps none slew_ps none"
  }
  return [format "arrival_ps %.2f slew_ps %.2f" [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
foreach end $ends {
  foreach stage $arm($end) {
    lassign $stage net driver master sink loads
    puts "skew: stage corner $corner arm $end net $net driver $driver $master loads $loads\
      [pin_figures $driver] sink $sink [pin_figures $sink]"
  }
}

# Partition clock pins, with the clock tree path of the view (max, rise)
foreach partition $partitions {
  set pin [get_pins $partition/clk]
  puts [format "skew: clock_pin corner %s %s %s arrival_ps %.2f slew_ps %.2f arrival_min_ps %.2f" $corner $partition \
    [get_property [get_cells $partition] ref_name] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] \
    [get_property $pin arrival_min_rise]]
}

# The top's own registers, by the net at their clock pins. Partition clock
# pins are no register pins here, so only the top's registers count.
set groups {}
foreach pin [all_registers -clock_pins] {
  set owner [get_property [$pin instance] ref_name]
  if {$owner in {dbf_tile dbf_wsum}} continue
  dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_property $pin arrival_max_rise]
}
dict for {net arrivals} $groups {
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
  puts [format "skew: leaf corner %s net %s registers %d arrival_ps %.2f %.2f mean_ps %.2f" $corner $net \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}

if {![info exists ::env(SKEW_WIRES)] || $::env(SKEW_WIRES) eq ""} {
  exit
}

# Wires of every net, decoded from the database's wire stream. The decoder's
# getRect takes output arguments that Tcl cannot pass, so a patch counts by
# its place in the stream alone, and the raw stream's checksum goes alongside.
proc wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode \
      $::odb::dbWireDecoder_END_DECODE {
        break
      } \
      $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        lappend shapes "path [[$decoder getLayer] getName] [$decoder getWireType]"
      } \
      $::odb::dbWireDecoder_POINT {
        lappend shapes "point [$decoder getPoint]"
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        lappend shapes "point [$decoder getPoint_ext]"
      } \
      $::odb::dbWireDecoder_VIA {
        lappend shapes "via [[$decoder getVia] getName]"
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        lappend shapes "via [[$decoder getTechVia] getName]"
      } \
      $::odb::dbWireDecoder_RECT {
        lappend shapes "rect"
      } \
      $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend shapes "iterm [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } \
      $::odb::dbWireDecoder_BTERM {
        lappend shapes "bterm [[$decoder getBTerm] getName]"
      } \
      $::odb::dbWireDecoder_RULE {
        lappend shapes "rule [[$decoder getRule] getName]"
      }
  }
  return $shapes
}

set handle [open $::env(SKEW_WIRES) w]
set nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $handle "[$net getName] none"
    continue
  }
  set raw {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend raw [$wire getOpcode $index] [$wire getData $index]
  }
  set shapes [wire_shapes $wire]
  set line [format "%s %08x %08x %d" [$net getName] [zlib crc32 [join $shapes ";"]] [zlib crc32 [join $raw ,]] \
    [llength $shapes]]
  puts $handle $line
  if {[dict exists $arm_nets [$net getName]]} {
    lassign $line name decoded stream count
    puts "skew: wire net $name shapes $count decoded $decoded stream $stream"
  }
  incr nets
}
close $handle
puts "skew: wires $::env(SKEW_WIRES) nets $nets"
