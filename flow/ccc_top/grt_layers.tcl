# Global routing up to M8, with M8 given no capacity
#
# The global router blocks the top routing layer over a macro whose
# obstructions reach the layer below it, so with M7 as the top layer no net
# could cross a partition, whose obstructions end on M6, and the MMU nets from
# the north edge to the spine all detoured round the TLB with overflow. With M8
# as the router's top layer M7 stays open over the partitions, and M8, which
# carries the supply mesh, keeps no capacity, so that no signal is routed on it.
set_routing_layers -signal M2-M8
set_global_routing_layer_adjustment M8 1.0

# No derating below M8. The router keeps only about 4 of the 9 M7 tracks of a
# routing cell over a partition, and with the platform's 25% taken off as well
# the 107 MMU nets left their columns over the TLB and turned east-west on M6,
# where the TLB leaves no capacity (runs/top_mmu_routing.rst). M2 to M6 are 18
# to 30% used at the top, so the detailed router keeps room without it.
set_global_routing_layer_adjustment M2-M7 0.0

# Repair after the tree left buffers in the channel between banks 2 and 3
source $::env(LEVEL_DIR)/spine_cells.tcl
if { [set moved [spine_cells_from_lower_row]] > 0 } {
  detailed_placement
}
utl::info FLW 986 "$moved cells moved up from the lower row into the spine before global routing"
