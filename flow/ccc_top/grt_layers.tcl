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
