# Global route of every net but the MMU nets, which mmu_route.tcl has routed
# alone. As special nets they are left out, and mmu_guides.tcl gives them back
# their own guides afterwards.
source $::env(LEVEL_DIR)/grt_layers.tcl

# Less capacity at the lower banks' north corners. Bank 3's lanes and the
# nets from the spine into the memory tile turn its north-east corner, where
# the top's M5 straps run beside the bank's edge: 166 nets had guides in a 2.3
# by 2.1 um box there, and the detailed router stalled on about 75 shorts and
# spacing faults at that corner in runs 93 and 94. Each box reaches
# CORNER_GRT_ALONG um along the pin edge, CORNER_GRT_OUT um past the side and
# CORNER_GRT_UP um above and below the edge.
set corner_block [ord::get_db_block]
set corner_die [$corner_block getDieArea]
set along $::env(CORNER_GRT_ALONG)
set out $::env(CORNER_GRT_OUT)
set up $::env(CORNER_GRT_UP)
set corner_boxes 0
foreach inst [$corner_block getInsts] {
  if { [[$inst getMaster] getName] ne "ccc_bank" || [[$inst getBBox] yMin] != [$corner_die yMin] } {
    continue
  }
  set box [$inst getBBox]
  set edge [ord::dbu_to_microns [$box yMax]]
  set west [ord::dbu_to_microns [$box xMin]]
  set east [ord::dbu_to_microns [$box xMax]]
  foreach {x0 x1} [list [expr { $west - $out }] [expr { $west + $along }] [expr { $east - $along }] [expr { $east + $out }]] {
    set region [list [expr { max($x0, 0.0) }] [expr { $edge - $up }] \
      [expr { min($x1, [ord::dbu_to_microns [$corner_die xMax]]) }] [expr { $edge + $up }]]
    foreach layer {M2 M3 M4 M5} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $::env(CORNER_GRT_ADJUSTMENT)
    }
    incr corner_boxes
  }
}
utl::info FLW 919 "routing capacity lowered by $::env(CORNER_GRT_ADJUSTMENT) on M2 to M5 at $corner_boxes bank corners"

set mmu_count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [string match mmu_* [$bterm getName]] } {
    [$bterm getNet] setSpecial
    incr mmu_count
  }
}
utl::info FLW 991 "$mmu_count MMU nets left out of the global route"
