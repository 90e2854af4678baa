# Scratch session of the spare ECO: the tie nets are routed from the DEF in
# which every other net is held as special wiring, so the router can neither
# rip up nor move a released wire. Started from the database, such a session
# crashed in the detailed router.
if {$::env(SPARE_LEVEL) eq "dbf_top"} {
  source $::env(PROJECT_DIR)/flow/top_load.tcl
} else {
  source $::env(PROJECT_DIR)/flow/load.tcl
}
read_physical
read_def $out/6_2_spare_held.def

# Keep-outs round the markers of earlier attempts
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set keepouts [open $::env(SPARE_KEEPOUT)]
while {[gets $keepouts line] >= 0} {
  lassign $line layer x1 y1 x2 y2
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
close $keepouts

set_routing_layers -signal $::env(SPARE_ROUTE_LAYERS)
global_route -verbose
detailed_route -droute_end_iter $::env(SPARE_ROUTE_ITERATIONS) -output_drc $out/reports/6_2_spare_route_drc.rpt -verbose 1

# Where violations are left, the spares on the tie nets involved are placed
# again away from those sites
source $::env(PROJECT_DIR)/flow/spare_avoid.tcl
set drc [open $out/reports/6_2_spare_route_drc.rpt]
set text [read $drc]
close $drc
set violations [regexp -all -line {^violation type} $text]
puts "spare: $violations routing violations"
if {$violations && !$::env(SPARE_LAST_ATTEMPT)} {
  place_again $text
  error "spare: the violations involve no spare cell"
}
write_def $out/6_2_spare_routed.def
