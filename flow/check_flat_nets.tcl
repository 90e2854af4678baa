# Top nets that reach a partition input pin: driver, loads and routed length (OpenROAD)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set nets {}
set partition_pins 0
foreach instance {u_tile0 u_tile1 u_tile2 u_tile3 u_wsum} {
  set partition [$block findInst $instance]
  if {$partition eq "NULL"} {
    error "check_flat_nets: no instance $instance in $::env(CHECK_ODB)"
  }
  foreach iterm [$partition getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr partition_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "flat_nets: unconnected $instance/[[$iterm getMTerm] getName]"
      continue
    }
    dict set nets [$net getName] $net
  }
}

# Routed length: the sum of the wire's segments. dbWire length counts the
# entries of the encoded wire, not a distance, so the wire is decoded here.
# Each path restarts at its first point, and a via keeps the point. A path
# from a junction would start at a point that this loop does not track, so
# such a wire stops the script rather than measure short.
set unmeasured [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
dict for {name net} $nets {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $pin
    } else {
      lappend drivers $pin
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers port:[$bterm getName]
    } else {
      lappend loads port:[$bterm getName]
    }
  }

  set length none
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set total 0
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $unmeasured} {
        error "check_flat_nets: net $name has a wire branch from a junction (opcode $opcode)"
      } elseif {$opcode == $odb::dbWireDecoder_PATH} {
        set previous {}
      } elseif {$opcode in $points} {
        lassign [$decoder getPoint] x y
        if {[llength $previous]} {
          lassign $previous previous_x previous_y
          incr total [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        }
        set previous [list $x $y]
      }
    }
    set length [format %.3f [expr {double($total) / $units}]]
  }
  set driver [expr {[llength $drivers] ? [join $drivers ,] : "none"}]
  puts "flat_nets: net $name driver $driver wire_um $length loads [join $loads]"
}
puts "flat_nets: database $::env(CHECK_ODB) nets [dict size $nets] partition_pins $partition_pins"
