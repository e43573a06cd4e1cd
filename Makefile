# Regulus-CCC build: the flow by level and stage, and the models

FLOW_HOME ?= /opt/orfs/flow
LEVELS    := ccc_bank ccc_tlb ccc_top
NUM_CORES ?= 8

# The platform assigns DONT_USE_CELLS outright, so it is given here on the
# command line. DFFHQx4 has no scan twin, and the delay cells stay barred.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

BUILD_ROOT ?= build
result_dir = $(BUILD_ROOT)/$(1)/results/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk FLOW_HOME=$(FLOW_HOME) BUILD_ROOT=$(abspath $(BUILD_ROOT)) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

# Each stage starts from the saved database of the stage before
define require
	@test -f $(call result_dir,$(1))/$(2) || { echo "$(call result_dir,$(1))/$(2) is missing: run make $(3)-$(1) first"; exit 1; }
endef

.PHONY: all
all:
	$(MAKE) synth-ccc_bank floorplan-ccc_bank place-ccc_bank cts-ccc_bank route-ccc_bank final-ccc_bank abstract-ccc_bank
	$(MAKE) synth-ccc_tlb floorplan-ccc_tlb place-ccc_tlb cts-ccc_tlb route-ccc_tlb final-ccc_tlb eco-ccc_tlb abstract-ccc_tlb
	$(MAKE) synth-ccc_top floorplan-ccc_top place-ccc_top cts-ccc_top route-ccc_top final-ccc_top eco-ccc_top

synth-%:
	rm -f $(call result_dir,$*)/1_*
	$(call orfs,$*) synth

# The top reads the placed partitions' abstracts
synth-ccc_top:
	$(call require,ccc_bank,ccc_bank_slow.lib,abstract)
	$(call require,ccc_bank,ccc_bank_fast.lib,abstract)
	@test -f $(BUILD_ROOT)/ccc_tlb/results/asap7/ccc_tlb/eco/ccc_tlb_slow.lib || { echo "the TLB's ECO views are missing: run make eco-ccc_tlb abstract-ccc_tlb first"; exit 1; }
	@test -f $(BUILD_ROOT)/ccc_tlb/results/asap7/ccc_tlb/eco/ccc_tlb_fast.lib || { echo "the TLB's ECO views are missing: run make eco-ccc_tlb abstract-ccc_tlb first"; exit 1; }
	rm -f $(call result_dir,ccc_top)/1_*
	$(call orfs,ccc_top) synth

# The top's own logic with the partitions as black boxes, for CI
blackbox_netlist = build/ccc_top_blackbox/results/asap7/ccc_top/base/1_2_yosys.v
synth-blackbox-ccc_top:
	rm -rf build/ccc_top_blackbox
	$(call orfs,ccc_top) WORK_HOME=$(CURDIR)/build/ccc_top_blackbox PARTITION_VIEWS=none $(CURDIR)/$(blackbox_netlist)
	@# slang writes the black boxes' parameters on their instances, which no timer reads
	perl -0pi -e 's/^(  ccc_(?:bank|tlb)) #\(\n(?:    \..*\n)*  \) /$$1 /mg' $(blackbox_netlist)

floorplan-%:
	$(call require,$*,1_synth.odb,synth)
	$(call orfs,$*) do-floorplan

place-%:
	$(call require,$*,2_floorplan.odb,floorplan)
	$(call orfs,$*) do-place
	$(MAKE) --no-print-directory report-place-$*

# Detailed placement and its setup repair again, from the resized database
detail-place-%:
	$(call require,$*,3_4_place_resized.odb,place)
	$(call orfs,$*) do-3_5_place_dp do-3_place do-3_place.sdc
	$(MAKE) --no-print-directory report-place-$*

report-place-%:
	$(call orfs,$*) REPORT_STAGE=3_place OUT=$(abspath $(call result_dir,$*))/3_place_timing.rpt \
	  run RUN_SCRIPT=$(CURDIR)/flow/lib/report_timing.tcl

report-cts-%:
	$(call orfs,$*) REPORT_STAGE=4_cts OUT=$(abspath $(call result_dir,$*))/4_cts_timing.rpt \
	  run RUN_SCRIPT=$(CURDIR)/flow/lib/report_timing.tcl

# Global placement alone, with the scan chains stitched (what CI runs)
global-place-%:
	$(call require,$*,2_floorplan.odb,floorplan)
	$(call orfs,$*) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

cts-%:
	$(call require,$*,3_place.odb,place)
	$(call orfs,$*) do-cts
	$(MAKE) --no-print-directory report-cts-$*

route-%:
	$(call require,$*,4_cts.odb,cts)
	$(call orfs,$*) do-route

# The top's MMU nets are routed alone before its global route
route-ccc_top:
	$(call require,ccc_top,4_cts.odb,cts)
	$(call orfs,ccc_top) run RUN_SCRIPT=$(CURDIR)/flow/ccc_top/mmu_route.tcl
	$(call orfs,ccc_top) do-route

# The top's route in two steps, for make signoff: the MMU nets alone and the global route, then the detailed route
# from the saved global route
groute-ccc_top:
	$(call require,ccc_top,4_cts.odb,cts)
	$(call orfs,ccc_top) run RUN_SCRIPT=$(CURDIR)/flow/ccc_top/mmu_route.tcl
	$(call orfs,ccc_top) do-grt

droute-ccc_top:
	$(call require,ccc_top,5_1_grt.odb,groute)
	$(call orfs,ccc_top) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-%:
	$(call require,$*,5_route.odb,route)
	$(call orfs,$*) do-finish do-gds

# Slew and setup repair on the routed database, into the eco variant
eco-%:
	$(call require,$*,6_1_fill.odb,final)
	$(call orfs,$*) ECO_RESULTS_DIR=$(abspath $(BUILD_ROOT))/$*/results/asap7/$*/eco \
	  run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_repair.tcl
	@# the final SDC is the ECO's own; the stock copy step reads a 5_route.sdc that this variant has not
	cp $(BUILD_ROOT)/$*/results/asap7/$*/eco/6_1_fill.sdc $(BUILD_ROOT)/$*/results/asap7/$*/eco/6_final.sdc
	$(call orfs,$*) FLOW_VARIANT=eco do-6_report do-gds

# Flat-timing fixes of the top, applied in its ECO stage (flow/ccc_top/flat_fix.tcl, ECO_FIXES_TCL): the misses
# and near misses of make flat-timing that the partitions' views hide. The stage reads the committed fix list,
# which make flat-fixes writes from the fixes.tsv of each flat-timing session on the delivered top.
FLAT_FIXES ?= flow/ccc_top/flat_fixes.tsv
FLAT_FIX_SESSIONS = slow-func slow-shift fast-func fast-shift

# Flat-timing ECO of the top's routed ECO variant, into the flat variant (flow/ccc_top/flat_eco.tcl): the fixes of
# flat timing on the ECO stage's result, from the committed list that make flat-fixes
# FLAT_FIXES=flow/ccc_top/flat_fixes_routed.tsv writes. Its hold entries are fixed by threshold-voltage swaps of
# the capturing registers, which move no wire.
FLAT_FIXES_ROUTED ?= flow/ccc_top/flat_fixes_routed.tsv
eco-flat-ccc_top:
	@test -f $(BUILD_ROOT)/ccc_top/results/asap7/ccc_top/eco/6_final.odb || { echo "no eco/6_final.odb of ccc_top: run make eco-ccc_top first"; exit 1; }
	$(call orfs,ccc_top) ECO_RESULTS_DIR=$(abspath $(BUILD_ROOT))/ccc_top/results/asap7/ccc_top/flat ECO_START=../eco/6_final \
	  FLAT_FIXES=$(abspath $(FLAT_FIXES_ROUTED)) ECO_FLAT_HOLD_FIX=swap run RUN_SCRIPT=$(CURDIR)/flow/ccc_top/flat_eco.tcl
	cp $(BUILD_ROOT)/ccc_top/results/asap7/ccc_top/flat/6_1_fill.sdc $(BUILD_ROOT)/ccc_top/results/asap7/ccc_top/flat/6_final.sdc
	$(call orfs,ccc_top) FLOW_VARIANT=flat do-6_report do-gds
.PHONY: flat-fixes
flat-fixes:
	@for session in $(FLAT_FIX_SESSIONS); do \
	  test -f $(FLAT_DIR)/$$session/fixes.tsv || { echo "no $(FLAT_DIR)/$$session/fixes.tsv: run make flat-timing first"; exit 1; }; \
	done
	{ echo "# Generated by make flat-fixes from the fixes.tsv of make flat-timing ($(FLAT_FIX_SESSIONS)), on the delivered top, every endpoint below $(FLAT_FIX_WINDOW) ps."; \
	  echo "# Read by flow/ccc_top/flat_fix.tcl in the top's ECO stage: check, slack (ps), endpoint, then the top's cells on the data path."; \
	  cat $(foreach session,$(FLAT_FIX_SESSIONS),$(FLAT_DIR)/$(session)/fixes.tsv); } > $(FLAT_FIXES)

# Bank ECO of the ECO revision: the patch's gates, mapped alone, placed into the routed base and rerouted.
# ECO_ROUTE=0 stops after placement with 5_eco_place.odb.
ECO_ROUTE ?= 1
rev_eco_results = $(abspath $(BUILD_ROOT))/ccc_bank/results/asap7/ccc_bank/rev_eco
rev_eco_verilog = $(addprefix $(CURDIR)/$(REV_ECO_DIR)/rtl/,common/ccc_pkg.sv \
                    $(filter-out common/ccc_pkg.sv,$(sort $(patsubst rtl/%,%,$(wildcard rtl/common/*.sv)))) \
                    $(sort $(patsubst rtl/%,%,$(wildcard rtl/bank/*.sv))))
eco_map_libs = $(foreach lib,AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120, \
                 -liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(lib).lib.gz)

# The patched RTL synthesized whole, the netlist that sign-off proves the ECO against
synth-rev-ccc_bank: rev-eco
	rm -f $(rev_eco_results)/1_*
	$(call orfs,ccc_bank) FLOW_VARIANT=rev_eco VERILOG_FILES="$(rev_eco_verilog)" synth

eco-rev-ccc_bank: rev-eco
	$(call require,ccc_bank,6_final.odb,final)
	mkdir -p $(rev_eco_results)
	yosys -q -p "read_verilog -sv flow/ccc_bank/eco_cond_update.v; synth -top ccc_bank_cond_update -flatten; \
	  abc $(eco_map_libs) $(foreach cell,$(DONT_USE),-dont_use $(cell)) -D 941; opt_clean -purge; \
	  write_verilog -noattr -noexpr $(rev_eco_results)/eco_cond_update.v"
	$(call orfs,ccc_bank) ECO_RESULTS_DIR=$(rev_eco_results) ECO_NETLIST=$(rev_eco_results)/eco_cond_update.v \
	  ECO_ROUTE=$(ECO_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/ccc_bank/eco_cond_update.tcl
ifneq ($(ECO_ROUTE),0)
	cp $(rev_eco_results)/6_1_fill.sdc $(rev_eco_results)/6_final.sdc
	$(call orfs,ccc_bank) FLOW_VARIANT=rev_eco do-6_report do-gds
endif

# Top ECO of the ECO revision: the arbiter's new terms, mapped alone and placed into the routed base top.
# ECO_START names the base database that the stage starts from, in the base top's delivered variant
# ECO_START_VARIANT (its flat-timing ECO, make eco-flat-ccc_top).
ECO_START ?= 6_final
ECO_START_VARIANT ?= flat
rev_eco_top_results = $(abspath $(BUILD_ROOT))/ccc_top/results/asap7/ccc_top/rev_eco
rev_eco_top_verilog = $(addprefix $(CURDIR)/$(REV_ECO_DIR)/rtl/,common/ccc_pkg.sv \
                        $(filter-out common/ccc_pkg.sv,$(sort $(patsubst rtl/%,%,$(wildcard rtl/common/*.sv)))) \
                        $(sort $(patsubst rtl/%,%,$(wildcard rtl/top/*.sv))))

# The ECO revision's top reads the ECO bank's views (flow/ccc_top/config.mk)
rev_bank_views = $(foreach view,.lef _slow.lib _fast.lib,$(rev_eco_results)/ccc_bank$(view))
define require_rev_bank
	@for view in $(rev_bank_views); do \
	  test -f $$view || { echo "$$view is missing: run make eco-rev-ccc_bank abstract-rev-ccc_bank first"; exit 1; }; \
	done
endef

abstract-rev-ccc_bank:
	$(MAKE) abstract-ccc_bank DELIVERED_VARIANT_ccc_bank=rev_eco

synth-rev-ccc_top: rev-eco
	$(require_rev_bank)
	@test -f $(BUILD_ROOT)/ccc_tlb/results/asap7/ccc_tlb/eco/ccc_tlb_slow.lib || { echo "the TLB's ECO views are missing: run make eco-ccc_tlb abstract-ccc_tlb first"; exit 1; }
	@test -f $(BUILD_ROOT)/ccc_tlb/results/asap7/ccc_tlb/eco/ccc_tlb_fast.lib || { echo "the TLB's ECO views are missing: run make eco-ccc_tlb abstract-ccc_tlb first"; exit 1; }
	rm -f $(rev_eco_top_results)/1_*
	$(call orfs,ccc_top) FLOW_VARIANT=rev_eco VERILOG_FILES="$(rev_eco_top_verilog)" synth

eco-rev-ccc_top: rev-eco
	$(require_rev_bank)
	@test -f $(BUILD_ROOT)/ccc_top/results/asap7/ccc_top/$(ECO_START_VARIANT)/$(ECO_START).odb || { echo "no $(ECO_START).odb in the $(ECO_START_VARIANT) variant of ccc_top: run make eco-ccc_top first"; exit 1; }
	mkdir -p $(rev_eco_top_results)
	yosys -q -p "read_verilog -sv flow/ccc_top/eco_arbiter.v; synth -top ccc_top_eco_arbiter -flatten; \
	  abc $(eco_map_libs) $(foreach cell,$(DONT_USE),-dont_use $(cell)) -D 941; opt_clean -purge; \
	  write_verilog -noattr -noexpr $(rev_eco_top_results)/eco_arbiter.v"
	$(call orfs,ccc_top) ECO_RESULTS_DIR=$(rev_eco_top_results) ECO_NETLIST=$(rev_eco_top_results)/eco_arbiter.v \
	  ECO_START=../$(ECO_START_VARIANT)/$(ECO_START) ECO_ROUTE=$(ECO_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/ccc_top/eco_arbiter.tcl
ifneq ($(ECO_ROUTE),0)
	cp $(rev_eco_top_results)/6_1_fill.sdc $(rev_eco_top_results)/6_final.sdc
	@# The routed ECO's extraction, then its timing ECO (flow/ccc_top/eco_timing.tcl: threshold swaps on the ECO's
	@# paths, on those parasitics, with the ECO bank's views), which writes 6_1_fill again for the final report
	$(call orfs,ccc_top) FLOW_VARIANT=rev_eco do-6_report
	$(call orfs,ccc_top) FLOW_VARIANT=rev_eco ECO_RESULTS_DIR=$(rev_eco_top_results) run \
	  RUN_SCRIPT=$(CURDIR)/flow/ccc_top/eco_timing.tcl
	cp $(rev_eco_top_results)/6_1_fill.sdc $(rev_eco_top_results)/6_final.sdc
	$(call orfs,ccc_top) FLOW_VARIANT=rev_eco do-6_report do-gds
endif

# Timing views of a partition for the top, one corner per session, from the
# routed database. ABSTRACT_STAGE=4_cts gives early views from the clock-tree
# database, since an unbuffered clock net would show the top 2.3 pF at a
# bank's clock pin.
ABSTRACT_STAGE ?= 6_final
#
# The TLB is delivered from its ECO stage, which splits clock leaves and
# repairs slew on the extracted database, so its views come from there.
DELIVERED_VARIANT_ccc_tlb = eco
# The top is delivered from its flat-timing ECO on the routed database (make
# eco-flat-ccc_top, the flat variant), which follows its ECO stage (make
# eco-ccc_top, with the flat-timing fixes of flow/ccc_top/flat_fix.tcl)
DELIVERED_VARIANT_ccc_top = flat
delivered = $(or $(DELIVERED_VARIANT_$(1)),base)
abstract-%:
	@test -f $(BUILD_ROOT)/$*/results/asap7/$*/$(call delivered,$*)/$(ABSTRACT_STAGE).odb || { echo "no $(ABSTRACT_STAGE).odb in the $(call delivered,$*) variant of $*"; exit 1; }
	$(call orfs,$*) FLOW_VARIANT=$(call delivered,$*) ABSTRACT_STAGE=$(ABSTRACT_STAGE) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl
	$(call orfs,$*) FLOW_VARIANT=$(call delivered,$*) ABSTRACT_STAGE=$(ABSTRACT_STAGE) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl
	$(call orfs,$*) FLOW_VARIANT=$(call delivered,$*) ABSTRACT_STAGE=$(ABSTRACT_STAGE) CORNERS=typical run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl

# The top's overflowing global-route cells over its partitions
CONGESTION_ODB ?= $(BUILD_ROOT)/ccc_top/results/asap7/ccc_top/base/5_1_grt-failed.odb
CONGESTION_REPORT ?= $(BUILD_ROOT)/ccc_top/reports/asap7/ccc_top/base/congestion.rpt
.PHONY: congestion-picture
congestion-picture:
	OUTLINE_ODB=$(CONGESTION_ODB) OUTLINE_OUT=$(BUILD_ROOT)/congestion_outline.txt \
	  openroad -no_init -no_splash -exit scripts/congestion_outline.tcl
	python3 scripts/congestion_picture.py $(BUILD_ROOT)/congestion_outline.txt $(CONGESTION_REPORT) doc/top_grt_congestion.png

# Pictures of the routed levels, each from its delivered variant, for the README and the run records
.PHONY: layout-picture
layout-picture:
	$(call require,ccc_bank,6_final.odb,final)
	$(call orfs,ccc_bank) run RUN_SCRIPT=$(CURDIR)/flow/lib/picture.tcl \
	  PICTURE_STAGE=6_final PICTURE=$(CURDIR)/doc/bank_routed.png
	$(call orfs,ccc_tlb) FLOW_VARIANT=$(call delivered,ccc_tlb) run RUN_SCRIPT=$(CURDIR)/flow/lib/picture.tcl \
	  PICTURE_STAGE=6_final PICTURE=$(CURDIR)/doc/tlb_routed.png
	$(call orfs,ccc_top) FLOW_VARIANT=$(call delivered,ccc_top) run RUN_SCRIPT=$(CURDIR)/flow/lib/picture.tcl \
	  PICTURE_STAGE=6_final PICTURE=$(CURDIR)/doc/top_routed.png

# Hand-off of each revision into $(HANDOFF_DIR)/<rev>, with handoff/<rev>.manifest.tsv. LEVELS=ccc_bank,ccc_tlb
# hands off those levels alone, with the manifest beside the files. RUN_<level>=N gives a level's run where
# runs/signoff.csv has none, for one REV at a time.
REV ?= base eco
HANDOFF_DIR ?= $(BUILD_ROOT)/handoff
HANDOFF_MANIFESTS ?=
HANDOFF_THREADS ?= 2
.PHONY: handoff
handoff:
	python3 scripts/handoff.py --rev "$(REV)" --levels "$(LEVELS)" --build-root $(BUILD_ROOT) --out $(HANDOFF_DIR) \
	  $(if $(HANDOFF_MANIFESTS),--manifests $(HANDOFF_MANIFESTS)) --threads $(HANDOFF_THREADS) \
	  --liberty-slow "$(call flat_liberty,slow)" --liberty-fast "$(call flat_liberty,fast)" \
	  $(foreach level,ccc_bank ccc_tlb ccc_top,$(if $(RUN_$(level)),--run $(level)=$(RUN_$(level))))

.PHONY: clean-%
clean-%:
	rm -rf $(BUILD_ROOT)/$*/results $(BUILD_ROOT)/$*/logs $(BUILD_ROOT)/$*/reports $(BUILD_ROOT)/$*/objects

# Floorplan and scan targets of the placed levels
include scripts/check_floorplan.mk

# Four-state reset check
include scripts/xcheck.mk

# Scan shift through every chain
include scripts/scan_shift.mk

# Sign-off, flat timing and the targets that signoff does not measure
include scripts/signoff.mk

# ECO revision: the frozen RTL with the patches of eco/ applied to a copy
include scripts/rev_eco.mk

# Static drop of the top's grid with the partitions drawing their own power
include scripts/grid_study.mk

# Protocol models
-include model/model.mk
