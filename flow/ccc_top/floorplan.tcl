# Top floorplan: two rows of partitions around the spine, pins on all four edges

source $::env(FLOW_DIR)/lib/floorplan_util.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Tiles go on a 1.728 um grid across (site and every vertical track)
set grid 1.728

set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    ccc_bank { lappend banks $inst }
    ccc_tlb { set tlb $inst }
  }
}
set banks [lsort -command compare_inst_names $banks]
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set tlb_width [ord::dbu_to_microns [[$tlb getMaster] getWidth]]

# Upper row: bank 0, TLB, bank 1, flush with the die's west, north and east
# edges and mirrored so that their pins face the spine
set channel [expr { ($die_width - 2 * $bank_width - $tlb_width) / 2 }]
if { $channel < 4.0 || $channel > 8.0 } {
  utl::error FLW 940 [format "upper-row channels would be %.2f um" $channel]
}
set upper_y [expr { $die_height - $bank_height }]
set tlb_x [snap [expr { $bank_width + $channel }] $grid]

# Lower row: banks 2 and 3 one channel apart, centred between the register
# tile (west) and the memory tile (east)
set lower_channel [expr { ceil(4.0 / $grid) * $grid }]
set bank2_x [snap [expr { ($die_width - 2 * $bank_width - $lower_channel) / 2 }] $grid]

# The partitions sit flush with the die edge, outside the rows, where
# place_macro refuses them. The bank heights are multiples of 8.64 um, so a
# mirrored copy placed by its lower-left corner stays on track.
proc place_partition { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

foreach inst $banks {
  regexp {(\d+)$} [$inst getName] -> index
  switch $index {
    0 { place_partition $inst 0 $upper_y MX }
    1 { place_partition $inst [expr { $die_width - $bank_width }] $upper_y MX }
    2 { place_partition $inst $bank2_x 0 R0 }
    3 { place_partition $inst [expr { $bank2_x + $bank_width + $lower_channel }] 0 R0 }
  }
}
place_partition $tlb $tlb_x $upper_y MX

# No rows at the lower banks' north corners. There the bank's last pins (M5,
# 0.19 um apart) meet the top's M5 supply straps along the bank's edge and the
# rows on two sides. With the memory queues' logic and two BUFx24 clock buffers
# placed into bank 3's north-east corner, the detailed router stalled there on
# about 100 shorts and spacing faults for 15 passes (run 93). The rows are cut
# here, ahead of the tap cells, so that each cut row ends in an end cap. Each
# cut runs CORNER_KEEPOUT_ALONG um along the pin edge from the corner and
# CORNER_KEEPOUT_OUT um past the bank's side, over the rows within
# CORNER_KEEPOUT_UP um above and below the pin edge.
set along $::env(CORNER_KEEPOUT_ALONG)
set out $::env(CORNER_KEEPOUT_OUT)
set up $::env(CORNER_KEEPOUT_UP)
set cuts {}
foreach inst $banks {
  set box [$inst getBBox]
  if { [$box yMin] != [$die yMin] } {
    continue
  }
  set edge [ord::dbu_to_microns [$box yMax]]
  set west [ord::dbu_to_microns [$box xMin]]
  set east [ord::dbu_to_microns [$box xMax]]
  set y0 [ord::microns_to_dbu [expr { $edge - $up }]]
  set y1 [ord::microns_to_dbu [expr { $edge + $up }]]
  lappend cuts [list [ord::microns_to_dbu [expr { $west - $out }]] $y0 [ord::microns_to_dbu [expr { $west + $along }]] $y1]
  lappend cuts [list [ord::microns_to_dbu [expr { $east - $along }]] $y0 [ord::microns_to_dbu [expr { $east + $out }]] $y1]
}

set cut_rows 0
foreach cut $cuts {
  lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMax] <= $cut_y0 || [$row_box yMin] >= $cut_y1
         || [$row_box xMax] <= $cut_x0 || [$row_box xMin] >= $cut_x1 } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set sites [$row getSiteCount]
    set name [$row getName]
    set orient [$row getOrient]
    set left_sites [expr { max(0, ($cut_x0 - $origin_x) / $site_width) }]
    set right_first [expr { min($sites, ($cut_x1 - $origin_x + $site_width - 1) / $site_width) }]
    odb::dbRow_destroy $row
    if { $left_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $site_width
    }
    if { $right_first < $sites } {
      odb::dbRow_create $block ${name}_east $site [expr { $origin_x + $right_first * $site_width }] $origin_y \
        $orient HORIZONTAL [expr { $sites - $right_first }] $site_width
    }
    incr cut_rows
  }
}
utl::info FLW 918 "$cut_rows rows cut at the lower banks' north corners"

# Pins
# ROP ports on the west edge beside the register tile and the spine, port 0
# uppermost. The memory port on the east edge beside the memory tile and the
# spine. The MMU port on the north edge on M7, over the TLB, whose own MMU pins
# face the spine below. Register port, resets, reg_clk and scan on the south
# edge of the register tile. clk enters at the foot of the channel between
# banks 2 and 3, straight below the spine's centre where its trunk starts.
set spine_top $upper_y
set rop {}
foreach port {0 1 2 3} {
  lappend rop {*}[ports_matching rop${port}_*]
}
place_pin_row [lreverse $rop] west 1.0 [expr { $spine_top - 1.0 }] M4
place_pin_row [ports_matching mem_*] east 1.0 [expr { $spine_top - 1.0 }] M4
place_pin_row [ports_matching mmu_*] north [expr { $tlb_x + 1.0 }] [expr { $tlb_x + $tlb_width - 1.0 }] M7
place_pin_row [ports_matching csr_* rst_n reg_clk reg_rst_n scan_*] south 1.0 [expr { $bank2_x - 1.0 }] M5
set channel_west [expr { $bank2_x + $bank_width }]
place_pin_row [ports_matching clk] south $channel_west [expr { $channel_west + $lower_channel }] M5

foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 912 "port [$bterm getName] has no place on the top's edge"
  }
}
