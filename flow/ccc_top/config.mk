export DESIGN_NAME = ccc_top
export LEVEL_RTL   = $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# The partitions come in as the abstracts of their placed databases, one
# timing view per corner
SRAMS =
PARTITIONS = ccc_bank ccc_tlb
# The TLB's views come from its ECO stage. In the ECO revision (the rev_eco
# variant, make eco-rev-ccc_top) the bank's come from its ECO stage too.
partition_variant = $(if $(filter ccc_tlb,$(1)),eco,$(if $(filter rev_eco,$(FLOW_VARIANT)),rev_eco,base))
partition_view = $(BUILD_ROOT)/$(1)/results/asap7/$(1)/$(call partition_variant,$(1))/$(1)$(2)

# Without the partitions' views (PARTITION_VIEWS=none) the top's own logic is
# synthesized against their RTL as black boxes, so that CI can check its
# constraints before any partition is placed.
ifeq ($(PARTITION_VIEWS),none)
export VERILOG_FILES += $(sort $(wildcard $(PROJECT_ROOT)/rtl/bank/*.sv)) $(sort $(wildcard $(PROJECT_ROOT)/rtl/tlb/*.sv))
export SYNTH_BLACKBOXES = $(PARTITIONS)
SRAMS = fakeregfile_64x64 fakeram7_64x21 fakeram7_128x64
else
export ADDITIONAL_LEFS += $(foreach p,$(PARTITIONS),$(call partition_view,$(p),.lef))
export ADDITIONAL_GDS  += $(foreach p,$(PARTITIONS),$(BUILD_ROOT)/$(p)/results/asap7/$(p)/$(call partition_variant,$(p))/6_final.gds)
export ADDITIONAL_LIBS += $(foreach p,$(PARTITIONS),$(call partition_view,$(p),_slow.lib))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach p,$(PARTITIONS),$(call partition_view,$(p),_slow.lib))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach p,$(PARTITIONS),$(call partition_view,$(p),_fast.lib))
endif

# Outline: two rows of tiles, each 103.68 um tall, around a 51.84 um spine
# (6 x 8.64, so that the upper row stays on track), 340.416 um wide (197 x
# 1.728): two banks, the TLB and two 5.184 um channels. That is 1.31:1. The
# partitions sit flush with the die edge. The rows start four rows in from the
# south and north edges. A rail on the die edge gets no via to the straps, and
# two rows in, the M5 straps stopped short of the first rail under the
# register port's M5 pins, so that the first row's VSS rail was fed from its
# west end only (runs/top_grid_study.rst).
export DIE_AREA  = 0 0 340.416 259.2
export CORE_AREA = 0 1.08 340.416 258.12

# Rows cut at the lower banks' north corners (floorplan.tcl), um
export CORNER_KEEPOUT_ALONG = 6.0
export CORNER_KEEPOUT_OUT = 4.0
export CORNER_KEEPOUT_UP = 3.24
# and their share of routing capacity kept back at global route (pre_global_route.tcl)
export CORNER_GRT_ALONG = 8.0
export CORNER_GRT_OUT = 6.0
export CORNER_GRT_UP = 4.0
export CORNER_GRT_ADJUSTMENT = 0.6

export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.50

# The MMU pins move onto M7 tracks clear of the straps once the grid exists,
# and their port buffers into the spine below them after placement
export POST_PDN_TCL = $(LEVEL_DIR)/mmu_pins.tcl
export MMU_PIN_CLEARANCE = 0.6
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place_repair.tcl

# The global router's top layer is M8 without capacity, so that M7 stays open
# over the partitions; detailed routing keeps to M7
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl

# The MMU nets are routed alone first (mmu_route.tcl, make route-ccc_top), and
# the global route of the rest leaves them out and gives them their guides back
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/mmu_guides.tcl
export PRE_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/drt_layers.tcl

# The mesh layers need a resistance before the final report
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_rc.tcl

# Clock tree: the partitions are clocked ahead of the top's registers by
# their own insertion delay (256.7 ps in the bank and 258.6 ps in the TLB, as
# mean register arrivals at SS in their routed databases). Left to the tree
# builder, they sat on one tree with the clock gates, and the top's ungated
# registers were delayed by 100 delay buffers to match the views' clock tree
# paths, while setup into the gated register slices fell to -190 ps. Each
# partition's leaf buffer takes its own early net near its pin, with pad
# buffers for the rest of the delay.
export MACRO_CLOCK_MASTERS = $(PARTITIONS)
export MACRO_CLOCK_ADVANCE = 255
export MACRO_CLOCK_LEAF_TAPS = 1
export MACRO_CLOCK_LEAF_REACH = 40
export MACRO_CLOCK_LEAF_DELAY = 32
export MACRO_CLOCK_PAD_BUFFER = BUFx4f_ASAP7_75t_L

# The tree starts at the end of a repeater chain from the clk pin to the
# middle of the spine, and a trunk of two levels of fanout four along the
# spine gives it 16 roots. The partitions may tap the chain and the trunk too.
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
export CLOCK_ENTRY_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_ENTRY_SPACING = 45
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_LEVELS = 4 4
export MACRO_CLOCK_TAP_ROOT = clk

# Scan chains are drawn again by clock leaf once the tree is built
export SCAN_RESTITCH = 1

# Leaf clusters stay within 30 um and tree wires get a repeater every 40 um,
# because a 122 um leaf net of the first routed top cost 160 ps
export CTS_CLUSTER_DIAMETER = 30
export CTS_BUF_DISTANCE = 40

# ECO stage on the routed database (make eco-ccc_top): besides the repairs of
# every level, the MMU pins move onto their trunks' tracks, at least
# MMU_EDGE_CLEARANCE from a partition's edge, and their nets are rerouted
export ECO_NETS_TCL = $(LEVEL_DIR)/mmu_realign.tcl
export MMU_EDGE_CLEARANCE = 0.2
# The MMU nets are routed alone (mmu_route.tcl), so the ECO's repairs leave
# their port nets and the port buffers' masters alone. Where a repair resized
# the port buffer of mmu_req_ready (run 95), the incremental route took that
# net across the TLB on M2 to M6, where the TLB has no capacity (GRT-0232).
export ECO_KEEP_PORTS = mmu_*

# Flat timing of run 62 (routed partitions' parasitics under one timer) read
# setup 12 ps worse than the top's views on the core reset into u_bank1 (-5.1
# ps against +6.7 ps) and hold about 8 ps worse on the TLB's results into the
# miss address units (-6.5 ps against +1.8 ps), so the top's ECO stage repairs
# against the partitions' final views to 15 ps of setup, and to 15 ps of hold
# on the partition-edge endpoints, where flat timing reads hold worse. Hold
# inside the top is read the same by both, and 5 ps there keeps the stage's
# buffers and reroute small: 15 ps on every endpoint inserted 2,946 buffers,
# most at scan inputs, and took 130 minutes (run 89)
export ECO_SETUP_MARGIN = 15
export ECO_HOLD_MARGIN = 5
export ECO_EDGE_HOLD_MARGIN = 15

# Flat-timing fixes in the ECO stage (flow/ccc_top/flat_fix.tcl) from the
# committed fix list of make flat-fixes: hold entries get BUFx2 delay buffers
# until the view-based hold slack has grown by the entry's flat slack and this
# margin (ps), and setup at the repaired pin must keep the floor (ps)
export ECO_FIXES_TCL = $(LEVEL_DIR)/flat_fix.tcl
export FLAT_FIXES = $(LEVEL_DIR)/flat_fixes.tsv
export ECO_FLAT_HOLD_MARGIN = 5
# Hold entries get buffers in the ECO stage, and threshold-voltage swaps of the
# capturing register on the routed database (make eco-flat-ccc_top)
export ECO_FLAT_HOLD_FIX = buffer
export ECO_FLAT_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export ECO_FLAT_SETUP_FLOOR = 10
# One BUFx2's delay at the slow corner with its wire (ps), for the near misses' room
export ECO_FLAT_BUFFER_PS = 30
# The flat-timing ECO takes a net over this slew at the slow corner (ps, against
# sign-off's 320) to a faster twin of its driver, keeping this hold (ps) at the
# twin's outputs
export ECO_FLAT_SLEW_PS = 310
export ECO_FLAT_SLEW_HOLD_FLOOR = 5

# ECO b (make eco-rev-ccc_top) repairs its own paths to this setup margin (ps)
# with placement parasitics, which read the write-back path 17 ps better than
# sign-off on the routed top (runs 78 and 84)
export ECO_ARBITER_SETUP_MARGIN = 25
