# MMU port buffers below their pins
#
# The mmu_ pins stand over the TLB, where the top has no rows, and the placer
# put their port buffers in the channel beside the TLB. Every MMU net then
# crossed the TLB sideways, where M7 is the only layer and runs north-south,
# and global routing overflowed there. The port buffer of each pin, and any
# buffer chained to it alone, goes to the spine's top rows straight below the
# pin, and the placement is legalised again.

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "ccc_tlb" } {
    set spine_top [[$inst getBBox] yMin]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The buffers that serve only this port, walking in from the pin
proc port_buffer_chain { bterm } {
  set iterms [[$bterm getNet] getITerms]
  if { [llength $iterms] != 1 } {
    return {}
  }
  set iterm [lindex $iterms 0]
  set inward [$iterm isInputSignal]
  set chain {}
  while { 1 } {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![string match BUF* $master] && ![string match HB* $master] } {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm [expr { $inward ? "Y" : "A" }]] getNet]
    if { $net eq "NULL" } {
      break
    }
    set others {}
    foreach other [$net getITerms] {
      if { [$other getInst] ne $inst } {
        lappend others $other
      }
    }
    if { [llength $others] != 1 } {
      break
    }
    set iterm [lindex $others 0]
  }
  return $chain
}

set moved 0
set kept 0
foreach bterm [$block getBTerms] {
  if { ![string match mmu_* [$bterm getName]] } {
    continue
  }
  # The net from the pin across the TLB takes no buffer: the legaliser put
  # the hold buffers that the clock-tree stage gave these nets beside the pin
  # in the nearest rows, the channels on either side of the TLB, and the
  # nets crossed the TLB sideways again. Repair buffers them below, in the spine.
  if { [[$bterm getNet] getITerms] ne {} } {
    [$bterm getNet] setDoNotTouch 1
    incr kept
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { $spine_top - 2 * $row_height }]
  foreach inst [port_buffer_chain $bterm] {
    $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] $y
    $inst setPlacementStatus PLACED
    set y [expr { $y - $row_height }]
    incr moved
  }
}
utl::info FLW 974 "$moved MMU port buffers moved below their pins, $kept pin nets kept from repair"
detailed_placement
