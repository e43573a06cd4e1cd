# TLB floorplan: SRAMs on the west and east edges facing in, pins north

source $::env(FLOW_DIR)/lib/floorplan_util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set row_grid 2.16
set keepout 1.0

# Second-level SRAMs
# Ways 0 and 1 on the west edge, mirrored so that their pins face east, ways 2
# and 3 on the east edge. Each pair is stacked from the south edge.
set master [[ord::get_db] findMaster fakeram7_128x64]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set sram_pitch [snap [expr { $sram_height + 2 * $keepout + $row_grid - 0.001 }] $row_grid]

set sram_y0 [snap $core_y0 $row_grid]
if { $sram_y0 < $core_y0 } {
  set sram_y0 [expr { $sram_y0 + $row_grid }]
}
set east_x [snap [expr { $core_x1 - $sram_width }] 0.054]

set way_pattern {g_way\[(\d+)\]}
foreach inst [srams_of fakeram7_128x64] {
  if { ![regexp $way_pattern [string map {\\ {}} [$inst getName]] -> way] } {
    utl::error FLW 913 "cannot tell the way of [$inst getName]"
  }
  set y [expr { $sram_y0 + ($way % 2) * $sram_pitch }]
  if { $way < 2 } {
    place_sram $inst $core_x0 $y MY
  } else {
    place_sram $inst $east_x $y R0
  }
}
set sram_top [expr { $sram_y0 + $sram_pitch + $sram_height + $keepout }]

# Pins on the north edge
# Lookup ports in the order of the banks around the TLB in the top (0 and 2
# west, 3 and 1 east), the MMU port, clock and control in the middle
proc lookup_pins { port } {
  set names [list "lookup_valid\[$port\]" "lookup_ready\[$port\]" "result_valid\[$port\]" "result_fault\[$port\]"]
  foreach {bus width} {lookup_vpn 36 lookup_tag 10 result_ppn 28 result_tag 10} {
    for { set bit [expr { $port * $width }] } { $bit < ($port + 1) * $width } { incr bit } {
      lappend names "$bus\[$bit\]"
    }
  }
  return $names
}

set width [expr { $core_x1 + $core_x0 }]
set slot [expr { ($width - 2.0) / 5.0 }]
set x 1.0
foreach group_pins [list [lookup_pins 0] [lookup_pins 2] \
                     [ports_matching mmu_* clk rst_n scan_* inval_*] \
                     [lookup_pins 3] [lookup_pins 1]] {
  place_pin_row $group_pins north $x [expr { $x + $slot }] M5
  set x [expr { $x + $slot }]
}

foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 912 "port [$bterm getName] has no place on the TLB edge"
  }
}
