# Clock arrivals at the top: its registers against the partitions' registers

# Partitions' mean register latency at each corner, from their timing views
set partition_latency {}
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach partition $partitions {
    set handle [open $::env(ABSTRACT_DIR)/${partition}_$tag.latency]
    dict set partition_latency $corner $partition [string trim [read $handle]]
    close $handle
  }
}

proc partition_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Rising clock arrival at a pin, in ps, at one corner
proc clock_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Arrival at a partition's registers: at its clock pin, plus its own latency
proc partition_arrival {inst corner} {
  global partition_latency
  set arrival [clock_arrival [get_pins [$inst getName]/clk] $corner]
  return [expr {$arrival + [dict get $partition_latency $corner [[$inst getMaster] getName]]}]
}

# Parasitics for the offsets: estimates until the nets are extracted
if {![info exists clock_parasitics]} {
  set clock_parasitics -placement
}

# Register or partition clock pin that an instance's pin belongs to, and the
# partition's name; names with brackets are no patterns, so the pins are
# searched on the instance
proc owner_clock_pin {pin} {
  set inst [$pin instance]
  set master [get_property $inst ref_name]
  set partition [expr {$master in {dbf_tile dbf_wsum} ? $master : ""}]
  foreach candidate [get_pins -of_objects $inst] {
    if {[get_property $candidate lib_pin_name] in {CLK clk}} {
      return [list $candidate $partition]
    }
  }
  return ""
}

# The two ends of every boundary path, by partition: {start end} pairs of
# {clock pin, partition}. Ports start or end no boundary path here. The pairs
# are kept, since clock buffers and repair leave the registers as they are.
proc boundary_pairs {} {
  global boundary_pair_cache
  if {[info exists boundary_pair_cache]} {
    return $boundary_pair_cache
  }
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  foreach inst [partition_instances] {
    dict set clock_pins [$inst getName]/clk 1
  }
  set pairs {}
  foreach inst [partition_instances] {
    set name [$inst getName]
    set inputs [get_pins -filter "direction == input" $name/*]
    set outputs [get_pins -filter "direction == output" $name/*]
    foreach {side pins} [list -to $inputs -through $outputs] {
      foreach path_end [find_timing_paths -path_delay max $side $pins -group_path_count 100000 -endpoint_path_count 1] {
        set start ""
        foreach pin [lreverse [[$path_end path] pins]] {
          if {[dict exists $clock_pins [get_full_name $pin]]} {
            set start $pin
            break
          }
        }
        set end [owner_clock_pin [$path_end pin]]
        if {$start eq "" || $end eq ""} continue
        dict lappend pairs $name [list [owner_clock_pin $start] $end]
      }
    }
  }
  set boundary_pair_cache $pairs
  return $pairs
}

# Arrival at a register, or at a partition's registers
proc end_arrival {end corner} {
  global partition_latency
  lassign $end clock_pin partition
  set time [clock_arrival $clock_pin $corner]
  if {$partition ne ""} {
    set time [expr {$time + [dict get $partition_latency $corner $partition]}]
  }
  return $time
}

# Each partition's offset from the midpoint of the registers at the other end
# of its boundary paths (or of the top's registers among them alone), by
# corner; the top's mean is kept for the report
proc clock_offsets {{partners all}} {
  global corners clock_parasitics
  if {$clock_parasitics ne ""} {
    estimate_parasitics $clock_parasitics
  }
  set offsets {}
  foreach corner $corners {
    dict set offsets $corner top [mean_clock_arrival clk $corner]
    dict for {name pairs} [boundary_pairs] {
      set inside [partition_arrival [[ord::get_db_block] findInst $name] $corner]
      set others {}
      foreach pair $pairs {
        foreach end $pair {
          if {[get_full_name [lindex $end 0]] ne "$name/clk" && ($partners eq "all" || [lindex $end 1] eq "")} {
            lappend others [end_arrival $end $corner]
          }
        }
      }
      set middle [expr {([tcl::mathfunc::min {*}$others] + [tcl::mathfunc::max {*}$others]) / 2}]
      set offset [expr {$inside - $middle}]
      dict set offsets $corner $name $offset
    }
  }
  return $offsets
}

proc report_offsets {label offsets} {
  dict for {corner values} $offsets {
    set line [format "clock: %-9s %s top registers %.1f ps, partitions" $label $corner [dict get $values top]]
    dict for {name offset} $values {
      if {$name ne "top"} {
        append line [format " %s %+.1f" $name $offset]
      }
    }
    puts $line
  }
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One delay buffer in front of the given loads, beside the first of them
proc insert_delay {loads name {size 2}} {
  global primary_tag
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set first [lindex $loads 0]
  lassign [pin_centre $first] x y
  set names [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell BUFx${size}_ASAP7_75t_$primary_tag -net [[$first getNet] getName] -load_pins $names \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name
}

# Offsets midway between the corners, since the trunk and the trees scale apart
proc midpoints {offsets} {
  set found {}
  foreach name [dict keys [dict remove [lindex [dict values $offsets] 0] top]] {
    set values [lmap corner [dict keys $offsets] {dict get $offsets $corner $name}]
    dict set found $name [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $found
}

# Skew across every boundary path, at each corner
proc report_boundary_skew {stage} {
  global corners out
  set handle [open $out/reports/${stage}_clock.rpt w]
  foreach corner $corners {
    set worst 0.0
    set worst_path ""
    set count 0
    dict for {name pairs} [boundary_pairs] {
      foreach pair $pairs {
        lassign $pair start end
        set launch [end_arrival $start $corner]
        set capture [end_arrival $end $corner]
        set skew [expr {abs($launch - $capture)}]
        incr count
        set label "[get_full_name [lindex $start 0]] to [get_full_name [lindex $end 0]]"
        puts $handle [format "%s %8.1f %8.1f %6.1f %s" $corner $launch $capture $skew $label]
        if {$skew > $worst} {
          set worst $skew
          set worst_path $label
        }
      }
    }
    set line [format "clock: boundary skew at %s %.1f ps over %d paths, worst from %s" $corner $worst $count $worst_path]
    puts $handle $line
    puts $line
  }
  close $handle
}

# Clock units: each partition, and each group of the top's registers behind
# its head buffer clock_group_NAME. Each unit ends a branch of the top's tree
# and has buffers of its own between the shared tree and its registers.
proc clock_groups {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_group_(.+)$} [$inst getName] -> name]} {
      dict set found $name $inst
    }
  }
  return $found
}

# Register clock pins below a buffer, through buffers, inverters and clock
# gates, by the timer's names
proc sinks_below {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]]} {
          lappend queue $load
        } elseif {[[$load getMaster] isSequential] && ![[$load getMaster] isBlock]} {
          lappend found [string map {\\ {}} [$load getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return $found
}

# The registers that stand for a group: those at the end of a boundary path,
# or all of them in a group that has none
proc group_pins {} {
  global group_pin_cache
  if {[info exists group_pin_cache]} {
    return $group_pin_cache
  }
  set boundary {}
  dict for {name pairs} [boundary_pairs] {
    foreach pair $pairs {
      foreach end $pair {
        if {[lindex $end 1] eq ""} {
          dict set boundary [get_full_name [lindex $end 0]] 1
        }
      }
    }
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  set group_pin_cache {}
  dict for {group head} [clock_groups] {
    set names [lsearch -all -inline -not [sinks_below $head] {}]
    set chosen [lmap name $names {expr {[dict exists $boundary $name] ? $name : [continue]}}]
    if {![llength $chosen]} {
      set chosen $names
    }
    dict set group_pin_cache $group [lmap name $chosen {expr {[dict exists $pins $name] ? [dict get $pins $name] : [continue]}}]
  }
  return $group_pin_cache
}

# Each unit's clock arrival by corner: a partition's pin plus its view's
# latency, a group's mean over the registers that stand for it
proc unit_arrivals {} {
  global corners clock_parasitics
  if {$clock_parasitics ne ""} {
    estimate_parasitics $clock_parasitics
  }
  sta::worst_slack_cmd max
  set arrivals {}
  foreach corner $corners {
    foreach inst [partition_instances] {
      dict set arrivals $corner [$inst getName] [partition_arrival $inst $corner]
    }
    dict for {group pins} [group_pins] {
      set times [lmap pin $pins {clock_arrival $pin $corner}]
      dict set arrivals $corner $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $arrivals
}

proc report_units {label arrivals} {
  dict for {corner values} $arrivals {
    set latest [tcl::mathfunc::max {*}[dict values $values]]
    set line [format "clock: %-9s %s latest %.1f ps, units" $label $corner $latest]
    dict for {name time} $values {
      append line [format " %s %+.1f" $name [expr {$time - $latest}]]
    }
    puts $line
  }
}

# Buffers that serve one unit alone, nearest the unit first: the one that
# drives its pin or group, and above it each that drives nothing else
proc private_buffers {unit} {
  set block [ord::get_db_block]
  set inst [$block findInst $unit]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    set net [[$inst findITerm clk] getNet]
  } else {
    set net [[[dict get [clock_groups] $unit] findITerm Y] getNet]
  }
  set found {}
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || ([llength $found] && $loads > 1)} {
      break
    }
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
  return $found
}
