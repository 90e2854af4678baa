# Element tile: history banks at the side edges, pins facing the lane in the middle
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# History banks: 0 and 1 on the west edge, mirrored so that their pins face
# east, 2 and 3 on the east edge, each column flush with the core and centred in
# height. Each bank's origin sits on a multiple of 2.16 um, where rows (0.27) and
# M4 tracks (0.048) meet, so that the macro's M4 pins lie on tracks.
set banks [macros_of fakeregfile_64x64]
if {[llength $banks] != 4} {
  error "floorplan: expected 4 history macros, found [llength $banks]"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set macro_width [expr {double([$bank_master getWidth]) / $dbu}]
set macro_height [expr {double([$bank_master getHeight]) / $dbu}]
set grid 2.16
# The gap of 4.4 um keeps the upper bank on that grid
set bank_gap 4.4
set column_height [expr {2 * $macro_height + $bank_gap}]
set column_bottom [expr {$grid * round(($core_bottom + $core_top - $column_height) / 2 / $grid)}]
set east_x [expr {0.054 * floor(($core_right - $macro_width) / 0.054)}]
set places [list \
  [list $core_left $column_bottom MY] \
  [list $core_left [expr {$column_bottom + $macro_height + $bank_gap}] MY] \
  [list $east_x $column_bottom R0] \
  [list $east_x [expr {$column_bottom + $macro_height + $bank_gap}] R0]]
foreach bank $banks place $places {
  lassign $place x y orientation
  place_macro -macro_name $bank -location [list $x $y] -orientation $orientation -exact
  puts "floorplan: $bank at $x $y $orientation"
}

# South edge: the element port in the middle, under the write logic
place_pins_along [ports_matching elem_tvalid elem_tid* elem_tdata*] south \
  [expr {0.25 * $width}] [expr {0.75 * $width}]

# North edge, west to east: test, MBIST, reset and offsets, clock, phase
place_pins_along [ports_matching scan_en scan_in* scan_out*] north \
  [expr {0.02 * $width}] [expr {0.14 * $width}]
place_pins_along [ports_matching bist_active bist_read bist_write* bist_invert* bist_checker bist_addr*] north \
  [expr {0.16 * $width}] [expr {0.27 * $width}]
place_pins_along [ports_matching rst_n cfg_wr cfg_bank cfg_copy cfg_addr* cfg_data*] north \
  [expr {0.29 * $width}] [expr {0.44 * $width}]

# The fail bits come from compare registers beside all four banks, so they
# leave at the middle
place_pins_along [ports_matching bist_fail*] north [expr {0.455 * $width}] [expr {0.485 * $width}]
place_pins_along [ports_matching clk] north [expr {0.5 * $width}] [expr {0.5 * $width}]
place_pins_along [ports_matching phase_strobe phase_bank phase_index* phase_value*] north \
  [expr {0.52 * $width}] [expr {0.76 * $width}]

# The lane output sits at the east end, so that all four tiles' y_ pins, T2 and
# T3 mirrored, lie under the weight-and-sum, which is narrower than the tile row
place_pins_along [ports_matching y_valid y_slot* y_bad y_bank y_i* y_q*] north \
  [expr {0.80 * $width}] [expr {0.985 * $width}]
