# Bank settings that break the floorplan targets, for make check-floorplan-cases
export DESIGN_NAME = ccc_bank

# Unreadable: the value comes from elsewhere
export FREE_CORE_UTILIZATION = $(START_UTILIZATION)

# Wrong: a 2 um keep-out, routing up to M7, none on M2
export MACRO_PLACE_HALO = 2 2
export MAX_ROUTING_LAYER = M7
export MIN_ROUTING_LAYER = M3
