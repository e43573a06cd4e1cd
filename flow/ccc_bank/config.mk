export DESIGN_NAME = ccc_bank
export LEVEL_RTL   = $(sort $(wildcard $(PROJECT_ROOT)/rtl/bank/*.sv))

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

SRAMS = fakeregfile_64x64 fakeram7_64x21

# Outline: 124.416 um wide (72 x 1.728, on every vertical track and site),
# 103.68 um tall (12 x 8.64), so that the mirrored copies stay on track. The
# width gives 48% of the free core with the scan flops in.
export DIE_AREA  = 0 0 124.416 103.68
export CORE_AREA = 1.08 2.16 123.336 102.6

# Starting utilization of the free core, against which the outline is sized
export FREE_CORE_UTILIZATION = 48

export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.62

# Flops keep their RTL names for sign-off's comparison with the RTL
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/synth_names.tcl

# ECO a: the new gates are sized with this setup margin (ps) on placement
# estimates, to allow for routing and extraction. While the routed and
# extracted bank misses, at most ECO_ROUTED_ROUNDS times, the new gates are
# sized again with the second margin, and in later rounds every cell with the
# third, counted against the 2% bound, and rerouted
# (flow/ccc_bank/eco_cond_update.tcl)
export ECO_GATE_SETUP_MARGIN = 100
export ECO_GATE_ROUTED_MARGIN = 15
export ECO_BASE_ROUTED_MARGIN = 2
export ECO_ROUTED_ROUNDS = 2
