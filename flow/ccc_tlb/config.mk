export DESIGN_NAME = ccc_tlb
export LEVEL_RTL   = $(sort $(wildcard $(PROJECT_ROOT)/rtl/tlb/*.sv))

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

SRAMS = fakeram7_128x64

# Outline: 76.032 um wide (44 x 1.728), sized from the trial synthesis with
# 24 first-level entries, and 103.68 um tall like the banks
export DIE_AREA  = 0 0 76.032 103.68
export CORE_AREA = 1.08 2.16 74.952 102.6

# Starting utilization of the free core, against which the outline is sized
export FREE_CORE_UTILIZATION = 48

export MAX_ROUTING_LAYER = M6

# The first level fills its region to about 63%, and the placer's density
# holds inside the region too
export PLACE_DENSITY = 0.70

# The first-level region is drawn after the macro placement step
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/region.tcl
