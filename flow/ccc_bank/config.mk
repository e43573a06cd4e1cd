export DESIGN_NAME = ccc_bank
export LEVEL_RTL   = $(sort $(wildcard $(PROJECT_ROOT)/rtl/bank/*.sv))

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

SRAMS = fakeregfile_64x64 fakeram7_64x21

# Outline: 119.232 um wide (69 x 1.728, on every vertical track and site),
# 103.68 um tall (12 x 8.64), so that the mirrored copies stay on track
export DIE_AREA  = 0 0 119.232 103.68
export CORE_AREA = 1.08 2.16 118.152 102.6

# Starting utilization of the free core, against which the outline is sized
export FREE_CORE_UTILIZATION = 48

export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.62
