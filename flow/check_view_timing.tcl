# The top's boundary paths timed on the partitions' timing views, as the top's
# sign-off reads them (OpenSTA)
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)

# Cell views of the corner and the partitions' Liberty views
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $libdir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $libdir/fakeregfile_64x64.lib
foreach view $::env(CHECK_VIEWS) {
  read_liberty $view
}

read_verilog $::env(CHECK_NETLIST)
link_design dbf_top
read_spef $::env(CHECK_SPEF)

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/dbf_top.sdc
set_propagated_clock [all_clocks]
puts "views: clock propagated"

# Each partition is one cell here, so its clock pin starts and its input pins
# end the boundary paths on its side
set partitions {u_tile0 u_tile1 u_tile2 u_tile3 u_wsum}
set levels [concat $partitions top]
foreach level $levels {
  set clock_pins($level) {}
  set data_pins($level) {}
}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  set level [expr {$name in $partitions ? $name : "top"}]
  lappend clock_pins($level) {*}[get_pins -quiet -of_objects $register -filter "is_clock == 1"]
  lappend data_pins($level) {*}[get_pins -quiet -of_objects $register -filter "direction == input && is_clock == 0"]
}
foreach level $levels {
  puts "views: level $level clock pins [llength $clock_pins($level)] data pins [llength $data_pins($level)]"
}

# Path ends live until the next search, so each level's are read at once
set handle [open $::env(CHECK_PATHS) w]
foreach kind {max min} {
  set ends {}
  foreach source $levels {
    set targets {}
    foreach target $levels {
      if {$target ne $source} {
        lappend targets {*}$data_pins($target)
      }
    }
    foreach path_end [find_timing_paths -path_delay $kind -from $clock_pins($source) -to $targets \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      set start [[[$path_end path] start_path] pin]
      set launch [expr {$source eq "top" ? [get_pins -of_objects [$start instance] -filter "is_clock == 1"] : $clock_pins($source)}]
      lappend ends $launch [$path_end pin]
    }
  }
  foreach {launch endpoint} $ends {
    sta::redirect_string_begin
    report_checks -path_delay $kind -from $launch -to $endpoint -format json
    puts $handle [string map {"\n" " "} [sta::redirect_string_end]]
  }
  set count($kind) [expr {[llength $ends] / 2}]
}
close $handle
puts "views: paths $::env(CHECK_PATHS) setup $count(max) hold $count(min)"
