# Top power grid: rails and straps in the channels, M7 across the partitions, M8 and M9 mesh
source $::env(PROJECT_DIR)/flow/top_load.tcl
read_db $out/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump sites on a 40 um grid centred on the die, the rails alternating like a
# chessboard. Each site feeds the M9 straps of its rail under a 16 um pad.
set bump_pitch 40.0
set bump_pad 16.0
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set columns [expr {int(floor(($width - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($height - $bump_pad) / $bump_pitch)) + 1}]
set first_x [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($height - ($rows - 1) * $bump_pitch) / 2}]

# M8 and M9 straps are 2 um wide (the layers' maximum) and alternate every
# 3 um, placed so that each pad covers three straps of either rail, 1.5, 4.5
# and 7.5 um either side of its centre. At half the width, the mesh alone
# dropped over 2% under the partitions' current.
set strap_step 3.0
set m9_offset [expr {fmod($first_x - $strap_step / 2, $strap_step)}]
if {$m9_offset < 0} {
  set m9_offset [expr {$m9_offset + $strap_step}]
}

# Edge pins keep the grid off them: an obstruction on each signal pin's layer,
# grown by the clearance, cuts any strap or via stack there while pdngen runs
set pin_clearance [expr {int(0.1 * $dbu)}]
set die [$block getDieArea]
set pin_obstructions {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
        [expr {max([$die xMin], [$box xMin] - $pin_clearance)}] [expr {max([$die yMin], [$box yMin] - $pin_clearance)}] \
        [expr {min([$die xMax], [$box xMax] + $pin_clearance)}] [expr {min([$die yMax], [$box yMax] + $pin_clearance)}]]
    }
  }
}

# The sign-off drop check feeds a partition's whole current in at one point of
# its supply pins, in the middle of the block, and M6 and M7 drop over 1 ohm
# a micron at these widths. So a VSS and VDD pair of M7 straps, 0.096 um apart,
# stands over the middle of every partition: the pitch divides the tiles'
# spacing by 32, and the weight-and-sum sits half a tile spacing from the
# tiles beside it. The dense M7 also takes a third of the current across the
# mesh; the top routes little on M7.
set middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set middles [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch [expr {([dict get $middles u_tile1] - [dict get $middles u_tile0]) / 32.0}]
set m7_pitch [expr {round($m7_pitch * 1000) / 1000.0}]
set m7_offset [expr {fmod([dict get $middles u_wsum] - ($m7_width + $m7_spacing) / 2, $m7_pitch)}]
dict for {name middle} $middles {
  set pair [expr {$m7_offset + ($m7_width + $m7_spacing) / 2}]
  set miss [expr {fmod($middle - $pair, $m7_pitch)}]
  if {$miss > $m7_pitch / 2} {
    set miss [expr {$miss - $m7_pitch}]
  }
  puts [format "pdn: %s middle at %.3f um, %.3f um from its M7 pair" $name $middle $miss]
  if {abs($miss) > 0.2} {
    error "pdn: no M7 pair over the middle of $name"
  }
}

# Core grid. Rails and M5 and M6 straps reach the top's own rows; the
# partitions' outlines block those layers, so the straps stop at their edges.
# M7 straps cross every partition and meet its M6 supply pins. The first M5
# pair stands one pitch in from the west edge, whose M4 pins its via stacks
# would otherwise land on.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 5.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 need a wider cut pitch than pdngen's arrays: V6 at 0.078 for
# its spacing rule, V8 at 0.114 for the deck's wire checks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins join the M7 straps above them
# The halo is a little narrower than the rows' (1 um), so that the M5 straps
# reach past the first rail beside a partition and put a via on it; the north
# edge channel's lowest VSS rail had none along the weight-and-sum.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {dbf_tile dbf_wsum} \
  -halo {0.9 0.9 0.9 0.9}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
foreach obstruction $pin_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Every supply pin on its net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "pdn: $unconnected supply pins unconnected"
}

# The kit gives M8 and M9 no resistance; the extraction rules' values let the
# grid checks run. The cells are not placed yet, so only the grid is checked.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Sources for each site: points along its rail's strap segments under the pad,
# 2 um apart
set bump_step 2.0
set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set bump_x [expr {$first_x + $column * $bump_pitch}]
    set bump_y [expr {$first_y + $row * $bump_pitch}]
    set pad_low [expr {$bump_y - $bump_pad / 2}]
    set pad_high [expr {$bump_y + $bump_pad / 2}]
    set fed 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set low [expr {max($pad_low, double([$box yMin]) / $dbu)}]
        set high [expr {min($pad_high, double([$box yMax]) / $dbu)}]
        if {abs($strap_x - $bump_x) > $bump_pad / 2 || $high <= $low} continue
        for {set y $low} {$y <= $high + 1e-6} {set y [expr {$y + $bump_step}]} {
          dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap_x $y]
        }
        set fed 1
      }
    }
    if {!$fed} {
      error "pdn: bump site at $bump_x $bump_y finds no $net_name strap on M9"
    }
    dict incr bumps $net_name
  }
}
puts "pdn: bump sites $columns x $rows at $bump_pitch um, [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS"

# Sources for the sign-off configuration's [power] table
set handle [open $out/reports/power_sources.toml w]
puts $handle "# Written by flow/top_pdn.tcl from the M9 straps under each bump pad"
puts $handle "\[power\]"
foreach net_name {VDD VSS} {
  puts $handle "sources.$net_name = \[\n  [join [dict get $sources $net_name] ",\n  "],\n\]"
}
close $handle

save_stage 3_pdn
