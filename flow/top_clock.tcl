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

# Balance to within half a delay buffer. The register tree's root, the loads
# of the clock port's net beside the partitions' trunk, gets delay while some
# partition is late, then each early partition gets its own in front of its
# clock pin. Those are BUFx8 like the trunk's repeaters, so that every
# partition pin sees the edge that its timing view was written for; an x2
# buffer there gave 52 to 77 ps of transition at SS.
proc balance {label} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set trunk [$block findInst partition_clock_root]
  set step 15.0
  set inserted 0
  set offsets [clock_offsets]
  for {set count 0} {$count < 60} {incr count} {
    set late [tcl::mathfunc::max {*}[dict values [midpoints $offsets]]]
    if {$late <= $step / 2} break
    set root_loads {}
    foreach iterm [$clock_net getITerms] {
      if {[$iterm getInst] ne $trunk && [$iterm isInputSignal]} {
        lappend root_loads $iterm
      }
    }
    insert_delay $root_loads ${label}_register_clock_delay_$inserted 4
    incr inserted
    set offsets [clock_offsets]
    set step [expr {max(5.0, $late - [tcl::mathfunc::max {*}[dict values [midpoints $offsets]]])}]
  }
  foreach inst [partition_instances] {
    set name [$inst getName]
    set branch_input [$inst findITerm clk]
    for {set count 0} {$count < 60} {incr count} {
      set offset [dict get [midpoints $offsets] $name]
      if {$offset >= -$step / 2} break
      insert_delay [list $branch_input] ${label}_${name}_clock_delay_$inserted 8
      incr inserted
      set offsets [clock_offsets]
      set step [expr {max(5.0, [dict get [midpoints $offsets] $name] - $offset)}]
    }
  }
  puts "clock: $label inserted $inserted delay buffers, last step [format %.1f $step] ps"
  return $offsets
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
