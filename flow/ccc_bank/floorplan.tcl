# Bank floorplan: data SRAMs by bit slice, tags in the middle, pins north

source $::env(FLOW_DIR)/lib/floorplan_util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Macro rows sit on multiples of 2.16 um: rows (0.27) and M4 pin tracks (0.048)
set row_grid 2.16
set keepout 1.0

# Data SRAMs
# Column k holds chunk k of the four ways. Ways 0 and 1 face each other across
# an 8 um pin channel in the lower row, ways 2 and 3 in the upper row. The pins
# are on the macro's west edge, so the left macro of a pair is mirrored (MY).
set line_master [[ord::get_db] findMaster fakeregfile_64x64]
set line_width [ord::dbu_to_microns [$line_master getWidth]]
set line_height [ord::dbu_to_microns [$line_master getHeight]]
set pin_channel 8.0

set tag_master [[ord::get_db] findMaster fakeram7_64x21]
set tag_width [ord::dbu_to_microns [$tag_master getWidth]]
set tag_height [ord::dbu_to_microns [$tag_master getHeight]]
set tag_channel 4.0

# Columns 0 and 1 west of the tag column, 2 and 3 east of it. The width left
# over is shared by the three gaps between columns and the east edge.
set pair_width [expr { 2 * $line_width + $pin_channel }]
set used [expr { 4 * $pair_width + $tag_channel + $tag_width }]
set gap [expr { ($core_x1 - $core_x0 - $used) / 4.0 }]
if { $gap < 2 * $keepout } {
  utl::error FLW 910 "bank core is [expr { $core_x1 - $core_x0 }] um wide, SRAM block needs [expr { $used + 8 * $keepout }]"
}

set lower_y [snap $core_y0 $row_grid]
if { $lower_y < $core_y0 } {
  set lower_y [expr { $lower_y + $row_grid }]
}
set upper_y [expr { $lower_y + [snap [expr { $line_height + 2 * $keepout + $row_grid - 0.001 }] $row_grid] }]
set block_top [expr { $upper_y + $line_height }]

set column_x {}
set x $core_x0
foreach column {0 1} {
  lappend column_x [snap $x 0.054]
  set x [expr { $x + $pair_width + $gap }]
}
set tag_x [snap [expr { $x - $gap + $tag_channel }] 0.054]
set x [expr { $tag_x + $tag_width + $gap }]
foreach column {2 3} {
  lappend column_x [snap $x 0.054]
  set x [expr { $x + $pair_width + $gap }]
}

# Way and chunk of a data SRAM come from its generate indices
set line_pattern {g_column\[(\d+)\].*g_way\[(\d+)\]}
foreach inst [srams_of fakeregfile_64x64] {
  if { ![regexp $line_pattern [string map {\\ {}} [$inst getName]] -> chunk way] } {
    utl::error FLW 911 "cannot tell way and chunk of [$inst getName]"
  }
  set x [lindex $column_x $chunk]
  set y [expr { $way < 2 ? $lower_y : $upper_y }]
  if { $way % 2 == 0 } {
    place_sram $inst $x $y MY
  } else {
    place_sram $inst [expr { $x + $line_width + $pin_channel }] $y R0
  }
}

# Tag SRAMs
# One column between data columns 1 and 2, pins west, way 0 at the bottom
set tags [srams_of fakeram7_64x21]
set tag_pitch [snap [expr { ($block_top - $lower_y - $tag_height) / ([llength $tags] - 1) }] $row_grid]
set y $lower_y
foreach inst $tags {
  place_sram $inst $tag_x $y R0
  set y [expr { $y + $tag_pitch }]
}

# Pins on the north edge
# Crossbar toward the west, translation and control in the middle, fill and
# write-back lanes toward the east
set width [expr { $core_x1 + $core_x0 }]
place_pin_row [ports_matching req_* rsp_*] north 1.0 [expr { 0.28 * $width }] M5
place_pin_row [ports_matching xlate_* clk rst_n scan_* flush_* wb_fault] north \
  [expr { 0.28 * $width }] [expr { 0.45 * $width }] M5
place_pin_row [ports_matching fill_req_* wb_valid wb_ready wb_last wb_addr* wb_data* fill_data*] north \
  [expr { 0.45 * $width }] [expr { $width - 1.0 }] M5

# Every port must have found a place
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 912 "port [$bterm getName] has no place on the bank edge"
  }
}
