export DESIGN_NAME = ccc_tlb
export LEVEL_RTL   = $(sort $(wildcard $(PROJECT_ROOT)/rtl/tlb/*.sv))

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

SRAMS = fakeram7_128x64

# Outline: 81.216 um wide (47 x 1.728), 48% of the free core with 24
# first-level entries and the scan flops in, and 103.68 um tall like the banks
export DIE_AREA  = 0 0 81.216 103.68
export CORE_AREA = 1.08 2.16 80.136 102.6

# Starting utilization of the free core, against which the outline is sized
export FREE_CORE_UTILIZATION = 48

export MAX_ROUTING_LAYER = M6

# The first level fills its region to about 63%, and the placer's density
# holds inside the region too
export PLACE_DENSITY = 0.70

# The first-level region is drawn after the macro placement step
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/region.tcl
