# First-level region, made once the SRAMs are fixed

source $::env(FLOW_DIR)/lib/floorplan_util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set row_grid 2.16
set keepout 1.0

set sram_top 0.0
foreach inst [srams_of fakeram7_128x64] {
  set top [expr { [ord::dbu_to_microns [[$inst getBBox] yMax]] + $keepout }]
  set sram_top [expr { max($sram_top, $top) }]
}

# First-level region
# The four-port compare array gets a region of its own across the whole width
# above the SRAMs. A 5.4 um strip under the pin edge stays outside it for the
# port logic, because the global placer keeps every other cell out of a
# region, inclusive or not.
set pin_strip 5.4
set region_y0 [expr { [snap $sram_top $row_grid] + $row_grid }]
set boxes [list [list $core_x0 $region_y0 $core_x1 [snap [expr { $core_y1 - $pin_strip }] $row_grid]]]

set l1_area 0.0
set l1_cells {}
foreach inst [$block getInsts] {
  if { [string match u_first_level/* [$inst getName]] && [[$inst getMaster] getType] == "CORE" } {
    set master [$inst getMaster]
    set l1_area [expr { $l1_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    lappend l1_cells $inst
  }
}

set region [odb::dbRegion_create $block first_level]
set region_area 0.0
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set region_area [expr { $region_area + ($x1 - $x0) * ($y1 - $y0) }]
}
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region first_level]
foreach inst $l1_cells {
  $group addInst $inst
}
utl::info FLW 915 [format "first level: %d cells, %.0f um2, %.0f%% of its %.0f um2 region" \
  [llength $l1_cells] $l1_area [expr { 100 * $l1_area / $region_area }] $region_area]
