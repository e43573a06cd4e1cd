# Cells above the spine move down into it before legalisation
#
# The upper row holds only partitions and the two channels beside the TLB,
# which carry placement blockages. The global placer does not see blockages,
# and it left the MMU port buffers and the port's output inverters up to
# 100 um above the spine, next to the mmu_ pins on the north edge, beyond the
# legaliser's reach. Each such cell goes straight down to the spine's top rows.

set block [ord::get_db_block]
set spine_top [[[$block findInst u_tlb] getBBox] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst isFixed] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $y + [[$inst getMaster] getHeight] > $spine_top } {
    $inst setLocation $x [expr { $spine_top - 2 * $row_height }]
    incr moved
  }
}
utl::info FLW 983 "$moved cells moved down from the upper row into the spine"

# and cells below it move up
source $::env(LEVEL_DIR)/spine_cells.tcl
utl::info FLW 985 "[spine_cells_from_lower_row] cells moved up from the lower row into the spine"
