# MMU pins between the M7 straps
#
# The mmu_ pins sit on M7 at the north edge over the TLB, which blocks M1 to
# M6, so each of their nets runs straight down on M7 to the spine. A pin under
# a supply strap has no way down there, and global routing overflowed over the
# TLB with 7,000 such edges. Once the grid exists, the pins are spread over the
# M7 tracks that keep clear of every strap, in their order along the edge.

set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]

set pins {}
foreach bterm [$block getBTerms] {
  if { ![string match mmu_* [$bterm getName]] } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    if { [$box getTechLayer] ne $m7 } {
      utl::error FLW 971 "[$bterm getName] is not on M7"
    }
    lappend pins [list [expr { ([$box xMin] + [$box xMax]) / 2 }] $bterm $bpin $box]
  }
}
set pins [lsort -integer -index 0 $pins]

# The span runs over the TLB and the channels on either side of it, between
# the banks' edges. Over the TLB alone, the nets at its edges climbed the
# channels and turned east-west on M6 into the TLB to reach their pins (86
# overflowing edges in run 56's trial h, 75 with the wider span).
set tlb_box [[$block findInst u_tlb] getBBox]
set low [[$block getDieArea] xMin]
set high [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [$inst getName] eq "u_tlb" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] != [$tlb_box yMin] } {
    continue
  }
  if { [$box xMax] <= [$tlb_box xMin] } {
    set low [expr { max($low, [$box xMax]) }]
  } else {
    set high [expr { min($high, [$box xMin]) }]
  }
}

# Strap edges on M7
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [$wire getTechLayer] eq $m7 } {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}

# Free tracks: a pin keeps a global-routing cell's width (MMU_PIN_CLEARANCE)
# from every strap. The router counts a cell's tracks less its strap shapes,
# so a track in the 0.48 um gap between the two straps of a pair, though
# clear by the spacing rule, lies in cells without capacity, and its net had
# to turn over the TLB, where no layer runs east-west.
set half_width [expr { ([[lindex $pins 0 3] xMax] - [[lindex $pins 0 3] xMin]) / 2 }]
set clearance [expr { max([$m7 getSpacing] + $half_width, [ord::microns_to_dbu $::env(MMU_PIN_CLEARANCE)]) }]
set free {}
foreach x [[$block findTrackGrid $m7] getGridX] {
  if { $x < $low || $x > $high } {
    continue
  }
  set clear 1
  foreach strap $straps {
    lassign $strap strap_low strap_high
    if { $x > $strap_low - $clearance && $x < $strap_high + $clearance } {
      set clear 0
      break
    }
  }
  if { $clear } {
    lappend free $x
  }
}
if { [llength $free] < [llength $pins] } {
  utl::error FLW 972 "[llength $free] free M7 tracks for [llength $pins] mmu_ pins"
}

# Even spread over the free tracks
set count [llength $pins]
set index 0
foreach pin $pins {
  lassign $pin x bterm bpin box
  set track [lindex $free [expr { ($index * ([llength $free] - 1)) / max(1, $count - 1) }]]
  set y_low [$box yMin]
  set y_high [$box yMax]
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m7 [expr { $track - $half_width }] $y_low [expr { $track + $half_width }] $y_high
  $bpin setPlacementStatus $status
  incr index
}
utl::info FLW 973 "$count mmu_ pins on $count of [llength $free] M7 tracks clear of the straps"

# No cells in the channels beside the TLB
#
# The placer put the MMU port's output inverters in the channel west of the
# TLB, beside the pins, and their nets crossed the TLB sideways to the port
# buffers below the pins, where no layer runs east-west. Global routing of
# run 47 overflowed on 688 edges there. The rows of both channels of the upper
# row, with their end caps and taps, are removed, so that the MMU logic stays
# in the spine.
set channels {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [$inst getName] eq "u_tlb" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] != [$tlb_box yMin] } {
    continue
  }
  if { [$box xMax] <= [$tlb_box xMin] } {
    lappend channels [list [$box xMax] [$tlb_box xMin]]
  } else {
    lappend channels [list [$tlb_box xMax] [$box xMin]]
  }
}
proc in_channel { channels box spine_top } {
  foreach channel $channels {
    lassign $channel low high
    if { [$box xMin] >= $low && [$box xMax] <= $high && [$box yMin] >= $spine_top } {
      return 1
    }
  }
  return 0
}
set removed_rows 0
foreach row [$block getRows] {
  if { [in_channel $channels [$row getBBox] [$tlb_box yMin]] } {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
set removed_cells 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [in_channel $channels [$inst getBBox] [$tlb_box yMin]] } {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
utl::info FLW 982 "$removed_rows rows and $removed_cells end caps and taps removed from the channels beside the TLB"
