# Sign-off: the full rebuild and every check, flat timing across the hierarchy, and the targets that signoff does
# not measure

FLAT_DIR ?= build/flat
FLAT_SIGNOFF ?= build/signoff
FLAT_THREADS ?= 3
FLAT_SESSIONS := slow-func slow-shift fast-func fast-shift
FLAT_NETLISTS ?=
FLAT_PARASITICS ?=
# Endpoints below this slack (ps) are listed in each session's fixes.tsv for the top's flat-timing fixes
FLAT_FIX_WINDOW ?= 5

# Liberty of one corner: the platform's cells in every flavour that the flow uses, and the SRAMs' typical views
flat_cells = $(shell $(call orfs,ccc_bank) print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p')
flat_srams = $(foreach macro,fakeregfile_64x64 fakeram7_64x21 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
flat_liberty = $(call flat_cells,$(if $(filter slow,$(1)),WC,BC)) $(flat_srams)
flat_sta = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-cases check-targets check-targets-cases signoff signoff-fresh

# One session of sta for a corner and a mode, which writes its line to summary.txt
define flat_run
echo "flat timing, $(1) corner, $(2) mode" && mkdir -p $(FLAT_DIR)/$(1)-$(2) && rm -f $(FLAT_DIR)/$(1)-$(2)/summary.txt && \
FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_OUT=$(FLAT_DIR)/$(1)-$(2) FLAT_SIGNOFF=$(FLAT_SIGNOFF) \
  FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_PARASITICS="$(FLAT_PARASITICS)" FLAT_EXTRA_SDC="$(FLAT_EXTRA_SDC)" FLAT_FIX_WINDOW="$(FLAT_FIX_WINDOW)" \
  FLAT_LIBERTY="$(call flat_liberty,$(1))" $(flat_sta) > $(FLAT_DIR)/$(1)-$(2)/sta.log 2>&1 \
  || { grep '^FAIL' $(FLAT_DIR)/$(1)-$(2)/sta.log || tail -3 $(FLAT_DIR)/$(1)-$(2)/sta.log; exit 1; }
endef

# One session alone, e.g. make flat-timing-slow-func
flat-timing-%:
	@$(call flat_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# Every session runs, FLAT_JOBS at a time, and the summary holds one line for each
FLAT_JOBS ?= 1
flat-timing:
	@-$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) $(addprefix flat-timing-,$(FLAT_SESSIONS))
	@for session in $(FLAT_SESSIONS); do \
	  test -s $(FLAT_DIR)/$$session/summary.txt \
	    || echo "$$session  FAIL: no result, see $(FLAT_DIR)/$$session/sta.log" > $(FLAT_DIR)/$$session/summary.txt; \
	done
	@cat $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/summary.txt) > $(FLAT_DIR)/summary.txt
	@cat $(FLAT_DIR)/summary.txt
	@! grep -qv ' PASS$$' $(FLAT_DIR)/summary.txt

# Flat timing of the ECO revision, from the sign-off runs of the ECO bank (ccc_bank-eco), the TLB and the ECO top
# (ccc_top-eco), named as flat timing reads them
FLAT_REV_SIGNOFF ?= $(FLAT_SIGNOFF)-rev-eco
.PHONY: flat-timing-rev
flat-timing-rev:
	rm -rf $(FLAT_REV_SIGNOFF) && mkdir -p $(FLAT_REV_SIGNOFF)
	ln -s $(abspath $(FLAT_SIGNOFF))/ccc_bank-eco $(FLAT_REV_SIGNOFF)/ccc_bank
	ln -s $(abspath $(FLAT_SIGNOFF))/ccc_tlb $(FLAT_REV_SIGNOFF)/ccc_tlb
	ln -s $(abspath $(FLAT_SIGNOFF))/ccc_top-eco $(FLAT_REV_SIGNOFF)/ccc_top
	$(MAKE) --no-print-directory flat-timing FLAT_SIGNOFF=$(FLAT_REV_SIGNOFF) FLAT_DIR=$(FLAT_DIR)-rev-eco

# Flat timing of the block with ECO a alone: the ECO bank's sign-off run (ccc_bank-eco) in the base top
FLAT_ECO_A_SIGNOFF ?= $(FLAT_SIGNOFF)-eco-a
.PHONY: flat-timing-eco-a
flat-timing-eco-a:
	rm -rf $(FLAT_ECO_A_SIGNOFF) && mkdir -p $(FLAT_ECO_A_SIGNOFF)
	ln -s $(abspath $(FLAT_SIGNOFF))/ccc_bank-eco $(FLAT_ECO_A_SIGNOFF)/ccc_bank
	ln -s $(abspath $(FLAT_SIGNOFF))/ccc_tlb $(FLAT_ECO_A_SIGNOFF)/ccc_tlb
	ln -s $(abspath $(FLAT_SIGNOFF))/ccc_top $(FLAT_ECO_A_SIGNOFF)/ccc_top
	$(MAKE) --no-print-directory flat-timing FLAT_SIGNOFF=$(FLAT_ECO_A_SIGNOFF) FLAT_DIR=$(FLAT_DIR)-eco-a

# The core clock at 500 ps must fail on setup
flat-timing-cases:
	@$(MAKE) --no-print-directory flat-timing-slow-func FLAT_DIR=$(FLAT_DIR)/cases \
	  FLAT_EXTRA_SDC=tests/cases/flat_timing_bad/tight_clock.sdc > /dev/null 2>&1; \
	status=$$?; \
	log=$(FLAT_DIR)/cases/slow-func/sta.log; \
	test -f $$log || { echo "the bad case did not run"; exit 1; }; \
	grep '^FAIL' $$log; \
	if [ $$status -eq 0 ]; then echo "the bad case passed flat timing"; exit 1; fi; \
	while read -r line; do \
	  grep -qF -- "$$line" $$log || { echo "not reported: $$line"; exit 1; }; \
	done < tests/cases/flat_timing_bad/expected.txt; \
	echo "the bad case failed as expected"

# The SLVT share is counted on the databases that each revision hands off, as the Makefile's handoff_variant names them
targets_variants = $(foreach revision,base eco,$(revision) {$(foreach level,ccc_bank ccc_tlb ccc_top,$(level) $(call handoff_variant,$(revision),$(level)))})
check_targets = TARGETS_VARIANTS="$(targets_variants)" openroad -exit -no_init -no_splash -threads 1 scripts/check_targets.tcl

check-targets:
	@$(check_targets)

# A drop of 4% over the levels, and no databases or bench log, must each fail on its own line
check-targets-cases:
	@mkdir -p $(FLAT_DIR)/cases
	@TARGETS_BUILD=tests/cases/targets_bad TARGETS_SIGNOFF=tests/cases/targets_bad/signoff \
	  $(check_targets) > $(FLAT_DIR)/cases/targets_bad.log 2>&1; \
	status=$$?; \
	cat $(FLAT_DIR)/cases/targets_bad.log; \
	if [ $$status -eq 0 ]; then echo "the bad case passed the target check"; exit 1; fi; \
	while read -r line; do \
	  grep -qF -- "$$line" $(FLAT_DIR)/cases/targets_bad.log || { echo "not reported: $$line"; exit 1; }; \
	done < tests/cases/targets_bad/expected.txt; \
	echo "the bad case failed as expected"

# make signoff: every level of both revisions from the committed files to GDS, then every check
#
# The work is cut into stages, each with a stamp in $(STAMPS) that is written only when the stage succeeds, and
# a key file (scripts/stage_key.py) that holds a hash of the content of the stage's inputs and its thread count.
# A stage runs again when its key changes or a stage before it ran again, so a rebuild that was cut short
# resumes where it stopped, and a fresh checkout with new file dates reruns nothing whose content is the same.
# Started with an empty build folder, make signoff is the clean rebuild; make signoff-fresh empties the levels'
# folders first. Each stage's output goes to $(STAMPS)/<stage>.log, and its start and end to
# $(STAMPS)/times.tsv.
#
# Stages run side by side as soon as the stages they wait for are done (make -j), within these bounds:
# - The top's clock tree and global route read the partitions' clock-tree views, whose LEFs equal the routed
#   ones by construction, and the partitions' final views are written only once the top's global route is
#   done, so that the top's repairs always read the same views. The top's finish reads the final ones.
# - Memory (48 GB): the routers peak at 12.7 GB (bank), 18.1 GB (TLB) and 22.4 GB (top), so the top's
#   detailed route waits for the bank's, the bank's ECO revision (11.5 GB) waits for the TLB's ECO stage, and
#   the partitions' sign-off runs follow the TLB's routers.
# - The levels check of each top reads its partitions' passing runs, and flat timing reads all three.
# - Scan shift of a revision follows the last stage that writes any database that the revision hands off, and runs
#   beside the sign-off runs (the bank's took 0.4 GB on its placed database).
STAMPS = $(BUILD_ROOT)/stamps
BANK_CORES ?= 4
# The TLB's route and ECO stage take about as long as the top's global and detailed route together, so the TLB
# gets 6 threads beside the top's 8
TLB_CORES ?= 6
TOP_CORES ?= 8
SIGNOFF_FLAGS ?= --release
SIGNOFF_JOBS ?= 8
PARTITION_SIGNOFF_CORES ?= 4
TOP_SIGNOFF_CORES ?= 6
# The ECO top's sign-off runs last with little beside it, and its longest check (DRC, in windows) takes as many
# jobs as it is given
TOP_ECO_SIGNOFF_CORES ?= 10

# The top's detailed route peaks at 22.3 GB, the bank's at 13.4 and the TLB's at 18.2 (run 89's step logs), 53.9 GB
# together. Where memory and swap hold 60 GB, the top's detailed route starts on its global route; elsewhere it
# waits for the bank's route to end.
TOP_DROUTE_MEMORY_GB ?= 60
memory_gb := $(shell awk '/^(MemTotal|SwapTotal):/ { kb += $$2 } END { printf "%d", kb / 1048576 }' /proc/meminfo)
TOP_DROUTE_WAIT ?= $(if $(shell test $(memory_gb) -ge $(TOP_DROUTE_MEMORY_GB) && echo yes),,ccc_bank.routed)

flow_inputs = Makefile flow/common.mk flow/lib rtl/common
bank_inputs = $(flow_inputs) rtl/bank constraints/ccc_bank flow/ccc_bank $(addprefix --exclude ,$(bank_eco_files))
tlb_inputs = $(flow_inputs) rtl/tlb constraints/ccc_tlb flow/ccc_tlb
# The scripts of the later ECO stages are read by those stages alone, so that a change to them reruns that stage
# and those after it, and not the layout before it: the top's flat-timing ECO and the top's ECO revision (ECO b
# and its timing ECO), and the bank's ECO revision (ECO a)
top_eco_files = flow/ccc_top/eco_arbiter.tcl flow/ccc_top/eco_arbiter.v flow/ccc_top/eco_timing.tcl \
  flow/ccc_top/flat_eco.tcl flow/ccc_top/flat_fixes_routed.tsv
top_inputs = $(flow_inputs) rtl/top constraints/ccc_top flow/ccc_top $(addprefix --exclude ,$(top_eco_files))
top_rev_inputs = $(flow_inputs) rtl/top constraints/ccc_top flow/ccc_top
bank_eco_files = flow/ccc_bank/eco_cond_update.tcl flow/ccc_bank/eco_cond_update.v
bank_rev_inputs = $(flow_inputs) rtl/bank constraints/ccc_bank flow/ccc_bank
rev_inputs = eco scripts/rev_eco.mk designs design.json
signoff_inputs = signoff tb rtl constraints eco designs design.json scripts
# The ECO top's configuration is read by its sign-off run alone, so that a change to it reruns that run and the
# checks after it, and not the other levels' runs
top_eco_signoff = signoff/ccc_top.rev_eco.toml
level_signoff_inputs = $(signoff_inputs) --exclude $(top_eco_signoff)

.PHONY: FORCE
FORCE:

# $(call stage,NAME,INPUTS,WORDS,STAGES BEFORE,STAGES TO WAIT FOR): the key file and the prerequisites of one
# stage. It runs again when a stage before it ran again, and only waits for the others (memory, order).
define stage
$(STAMPS)/$(1).key: FORCE
	@python3 scripts/stage_key.py $$@ --words "$(3)" $(2)
$(STAMPS)/$(1): $(STAMPS)/$(1).key $(addprefix $(STAMPS)/,$(4)) $(if $(5),| $(addprefix $(STAMPS)/,$(5)))
endef

# A stage's recipe: its commands, with their output in the stage's log and their times in times.tsv.
# STAGE_DRY=1 writes the commands to the log instead of running them, to show the order and the resumption
# (make -n would run them, since they call make).
stage_log = $(STAMPS)/$(notdir $@).log
define stage_run
@echo "$$(date -u +%H:%M:%S) start $(notdir $@)"
@rm -f $@ && date -u +%s > $@.start && : > $(stage_log)
@$(if $(STAGE_DRY),echo '$(strip $(1))' >> $(stage_log),{ $(1); } >> $(stage_log) 2>&1 < /dev/null || { tail -15 $(stage_log); echo "$(notdir $@) failed, see $(stage_log)"; exit 1; })
@printf '%s\t%s\t%s\n' $(notdir $@) $$(cat $@.start) $$(date -u +%s) >> $(STAMPS)/times.tsv
@touch $@ && echo "$$(date -u +%H:%M:%S) done  $(notdir $@)"
endef
signoff_run = signoff run $(1) -j $(3) $(SIGNOFF_FLAGS) && grep -q '"verdict": "PASS"' build/signoff/$(2)/report.json

# Levels to their final views
tlb_results = $(BUILD_ROOT)/ccc_tlb/results/asap7/ccc_tlb
$(eval $(call stage,ccc_bank.cts,$(bank_inputs),$(BANK_CORES)))
$(STAMPS)/ccc_bank.cts:
	$(call stage_run,$(MAKE) -j1 synth-ccc_bank floorplan-ccc_bank place-ccc_bank cts-ccc_bank NUM_CORES=$(BANK_CORES) && \
	  $(MAKE) -j1 abstract-ccc_bank ABSTRACT_STAGE=4_cts NUM_CORES=$(BANK_CORES))

# The TLB's early views come from its base variant, where the top looks for its ECO variant's
$(eval $(call stage,ccc_tlb.cts,$(tlb_inputs),$(TLB_CORES)))
$(STAMPS)/ccc_tlb.cts:
	$(call stage_run,$(MAKE) -j1 synth-ccc_tlb floorplan-ccc_tlb place-ccc_tlb cts-ccc_tlb NUM_CORES=$(TLB_CORES) && \
	  $(MAKE) -j1 abstract-ccc_tlb ABSTRACT_STAGE=4_cts DELIVERED_VARIANT_ccc_tlb=base NUM_CORES=$(TLB_CORES) && \
	  mkdir -p $(tlb_results)/eco && \
	  cp $(foreach view,.lef _slow.lib _fast.lib _typical.lib,$(tlb_results)/base/ccc_tlb$(view)) $(tlb_results)/eco/)

$(eval $(call stage,ccc_top.groute,$(top_inputs),$(TOP_CORES),ccc_bank.cts ccc_tlb.cts))
$(STAMPS)/ccc_top.groute:
	$(call stage_run,$(MAKE) -j1 synth-ccc_top floorplan-ccc_top place-ccc_top cts-ccc_top groute-ccc_top NUM_CORES=$(TOP_CORES))

$(eval $(call stage,ccc_bank.routed,$(bank_inputs),$(BANK_CORES),ccc_bank.cts))
$(STAMPS)/ccc_bank.routed:
	$(call stage_run,$(MAKE) -j1 route-ccc_bank final-ccc_bank NUM_CORES=$(BANK_CORES))

$(eval $(call stage,ccc_bank.views,$(bank_inputs),$(BANK_CORES),ccc_bank.routed,ccc_top.groute))
$(STAMPS)/ccc_bank.views:
	$(call stage_run,$(MAKE) -j1 abstract-ccc_bank NUM_CORES=$(BANK_CORES))

$(eval $(call stage,ccc_tlb.routed,$(tlb_inputs),$(TLB_CORES),ccc_tlb.cts))
$(STAMPS)/ccc_tlb.routed:
	$(call stage_run,$(MAKE) -j1 route-ccc_tlb final-ccc_tlb NUM_CORES=$(TLB_CORES))

$(eval $(call stage,ccc_tlb.eco,$(tlb_inputs),$(TLB_CORES),ccc_tlb.routed))
$(STAMPS)/ccc_tlb.eco:
	$(call stage_run,$(MAKE) -j1 eco-ccc_tlb NUM_CORES=$(TLB_CORES))

$(eval $(call stage,ccc_tlb.views,$(tlb_inputs),$(TLB_CORES),ccc_tlb.eco,ccc_top.groute))
$(STAMPS)/ccc_tlb.views:
	$(call stage_run,$(MAKE) -j1 abstract-ccc_tlb NUM_CORES=$(TLB_CORES))

$(eval $(call stage,ccc_top.droute,$(top_inputs),$(TOP_CORES),ccc_top.groute,$(TOP_DROUTE_WAIT)))
$(STAMPS)/ccc_top.droute:
	$(call stage_run,$(MAKE) -j1 droute-ccc_top NUM_CORES=$(TOP_CORES))

$(eval $(call stage,ccc_top.finish,$(top_inputs),$(TOP_CORES),ccc_top.droute ccc_bank.views ccc_tlb.views))
$(STAMPS)/ccc_top.finish:
	$(call stage_run,$(MAKE) -j1 final-ccc_top NUM_CORES=$(TOP_CORES))

$(eval $(call stage,ccc_top.eco,$(top_inputs),$(TOP_CORES),ccc_top.finish))
$(STAMPS)/ccc_top.eco:
	$(call stage_run,$(MAKE) -j1 eco-ccc_top NUM_CORES=$(TOP_CORES))

# The top's flat-timing ECO fixes what flat timing finds on the layout that it starts from: the base bank's routed
# database, the TLB's and the top's ECO stages, each with the flow's extraction (6_final.spef). Every endpoint
# below FLAT_STAGE_WINDOW ps at either corner is listed, since that extraction is not sign-off's, whose flat timing
# follows the top's sign-off run. A session that gives no figures stops the stage.
FLAT_STAGE_DIR = $(BUILD_ROOT)/flat-stage
FLAT_STAGE_WINDOW ?= 10
level_results = $(BUILD_ROOT)/$(1)/results/asap7/$(1)/$(2)/6_final
flat_stage_views = ccc_bank $(call level_results,ccc_bank,base).$(1) ccc_tlb $(call level_results,ccc_tlb,eco).$(1) \
  ccc_top $(call level_results,ccc_top,eco).$(1)
$(eval $(call stage,ccc_top.flat,$(top_rev_inputs) scripts/flat_timing.tcl,$(TOP_CORES) $(FLAT_STAGE_WINDOW),ccc_top.eco))
$(STAMPS)/ccc_top.flat:
	$(call stage_run,rm -rf $(FLAT_STAGE_DIR) && \
	  { $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_STAGE_DIR) FLAT_JOBS=$(FLAT_STAGE_JOBS) \
	      FLAT_FIX_WINDOW=$(FLAT_STAGE_WINDOW) FLAT_NETLISTS="$(call flat_stage_views,v)" \
	      FLAT_PARASITICS="$(call flat_stage_views,spef)"; \
	    ! grep 'FAIL:' $(FLAT_STAGE_DIR)/summary.txt; } && \
	  $(MAKE) --no-print-directory flat-fixes FLAT_DIR=$(FLAT_STAGE_DIR) FLAT_FIX_WINDOW=$(FLAT_STAGE_WINDOW) \
	    FLAT_FIXES=$(FLAT_STAGE_DIR)/fixes.tsv && \
	  $(MAKE) -j1 eco-flat-ccc_top FLAT_FIXES_ROUTED=$(abspath $(FLAT_STAGE_DIR))/fixes.tsv NUM_CORES=$(TOP_CORES))

# The ECO revision: the bank's ECO on its routed base, with the patched RTL synthesized whole for the equivalence
# check, then the top's ECO on its delivered base with the ECO bank's views. The bank's ECO waits for the TLB's
# route (not its ECO stage) to keep three detailed routes at most on the machine, and ends before the top's ECO
# stage does.
$(eval $(call stage,ccc_bank.rev_eco,$(bank_rev_inputs) $(rev_inputs),$(BANK_CORES),ccc_bank.views,ccc_tlb.routed))
$(STAMPS)/ccc_bank.rev_eco:
	$(call stage_run,$(MAKE) -j1 synth-rev-ccc_bank eco-rev-ccc_bank abstract-rev-ccc_bank NUM_CORES=$(BANK_CORES))

$(eval $(call stage,ccc_top.rev_eco,$(top_rev_inputs) $(rev_inputs),$(TOP_CORES),ccc_top.flat ccc_bank.rev_eco))
$(STAMPS)/ccc_top.rev_eco:
	$(call stage_run,$(MAKE) -j1 synth-rev-ccc_top eco-rev-ccc_top NUM_CORES=$(TOP_CORES))

# Sign-off runs: only a PASS in the report writes the stamp, since signoff exits with 0 on OPEN and PARTIAL too
$(eval $(call stage,signoff.ccc_bank,$(level_signoff_inputs),$(SIGNOFF_FLAGS),ccc_bank.views,ccc_tlb.eco))
$(STAMPS)/signoff.ccc_bank:
	$(call stage_run,$(call signoff_run,signoff/ccc_bank.toml,ccc_bank,$(PARTITION_SIGNOFF_CORES)))

$(eval $(call stage,signoff.ccc_tlb,$(level_signoff_inputs),$(SIGNOFF_FLAGS),ccc_tlb.views,signoff.ccc_bank))
$(STAMPS)/signoff.ccc_tlb:
	$(call stage_run,$(call signoff_run,signoff/ccc_tlb.toml,ccc_tlb,$(PARTITION_SIGNOFF_CORES)))

$(eval $(call stage,signoff.ccc_bank-eco,$(level_signoff_inputs),$(SIGNOFF_FLAGS),ccc_bank.rev_eco,signoff.ccc_tlb))
$(STAMPS)/signoff.ccc_bank-eco:
	$(call stage_run,$(call signoff_run,signoff/ccc_bank.toml -D rev=eco --out build/signoff/ccc_bank-eco,ccc_bank-eco,$(PARTITION_SIGNOFF_CORES)))

$(eval $(call stage,signoff.ccc_top,$(level_signoff_inputs),$(SIGNOFF_FLAGS),ccc_top.flat signoff.ccc_bank signoff.ccc_tlb))
$(STAMPS)/signoff.ccc_top:
	$(call stage_run,$(call signoff_run,signoff/ccc_top.toml,ccc_top,$(TOP_SIGNOFF_CORES)))

top_rev_eco = -D rev=eco -D bank_variant=rev_eco -D bank_rtl=build/rev_eco/rtl/bank \
  -D bank_report=build/signoff/ccc_bank-eco/report.json
$(eval $(call stage,signoff.ccc_top-eco,$(signoff_inputs),$(SIGNOFF_FLAGS),ccc_top.rev_eco signoff.ccc_bank-eco signoff.ccc_tlb))
$(STAMPS)/signoff.ccc_top-eco:
	$(call stage_run,$(call signoff_run,signoff/ccc_top.toml $(top_rev_eco) --out build/signoff/ccc_top-eco,ccc_top-eco,$(TOP_ECO_SIGNOFF_CORES)))

# Flat timing of each revision, and the checks of our own
$(eval $(call stage,flat,scripts,,signoff.ccc_top))
$(STAMPS)/flat:
	$(call stage_run,$(MAKE) --no-print-directory flat-timing FLAT_JOBS=$(FLAT_STAGE_JOBS))

$(eval $(call stage,flat-rev,scripts,,signoff.ccc_top-eco))
$(STAMPS)/flat-rev:
	$(call stage_run,$(MAKE) --no-print-directory flat-timing-rev FLAT_JOBS=$(FLAT_STAGE_JOBS))

$(eval $(call stage,flat-eco-a,scripts,,signoff.ccc_top signoff.ccc_bank-eco))
$(STAMPS)/flat-eco-a:
	$(call stage_run,$(MAKE) --no-print-directory flat-timing-eco-a FLAT_JOBS=$(FLAT_STAGE_JOBS))

# Scan shift reads the databases that each revision hands off, so each revision's run waits for the last stage
# that changes any of them: the base bank's route, the TLB's ECO stage and the base top's flat-timing ECO, or the
# ECO stages of the bank and the top. The four-state check reads the bank's synthesized netlist and goes with the
# base revision. The target check reads the sign-off runs and both revisions' databases.
$(eval $(call stage,scan-xcheck,$(level_signoff_inputs),,ccc_bank.routed ccc_tlb.eco ccc_top.flat))
$(STAMPS)/scan-xcheck:
	$(call stage_run,$(MAKE) --no-print-directory scan-shift SCAN_REVS=base && $(MAKE) --no-print-directory xcheck)

$(eval $(call stage,scan-rev,$(signoff_inputs),,ccc_bank.rev_eco ccc_tlb.eco ccc_top.rev_eco))
$(STAMPS)/scan-rev:
	$(call stage_run,$(MAKE) --no-print-directory scan-shift SCAN_REVS=eco)

$(eval $(call stage,own-checks,$(signoff_inputs),,flat flat-rev flat-eco-a scan-xcheck scan-rev))
$(STAMPS)/own-checks:
	$(call stage_run,$(MAKE) --no-print-directory check-targets)

# The four flat-timing sessions of a revision run side by side in the stages (3 threads each)
FLAT_STAGE_JOBS ?= 4

SIGNOFF_STAGES = ccc_bank.cts ccc_tlb.cts ccc_top.groute ccc_bank.routed ccc_bank.views ccc_tlb.routed ccc_tlb.eco \
  ccc_tlb.views ccc_top.droute ccc_top.finish ccc_top.eco ccc_top.flat ccc_bank.rev_eco ccc_top.rev_eco \
  signoff.ccc_bank signoff.ccc_tlb signoff.ccc_bank-eco signoff.ccc_top signoff.ccc_top-eco flat flat-rev flat-eco-a \
  scan-xcheck scan-rev own-checks

# Every stage runs that can, even when another failed; the stages without a stamp are listed at the end
signoff:
	@mkdir -p $(STAMPS)
	@echo "$$(date -u +%H:%M:%S) make signoff in $(BUILD_ROOT)" | tee -a $(STAMPS)/signoff.log
	-@$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(addprefix $(STAMPS)/,$(SIGNOFF_STAGES)) 2>&1 | tee -a $(STAMPS)/signoff.log
	@python3 scripts/stage_times.py $(STAMPS) $(SIGNOFF_STAGES)

# The same from empty level folders
signoff-fresh:
	$(MAKE) clean-ccc_bank clean-ccc_tlb clean-ccc_top
	rm -rf $(STAMPS) build/signoff build/flat build/flat-rev-eco build/flat-eco-a build/signoff-rev-eco build/signoff-eco-a \
	  $(REV_ECO_DIR)
	$(MAKE) signoff

# The stages' order and resumption, with the commands written to the logs instead of run (STAGE_DRY): a first run
# runs every stage, a second none, new file dates none, and another thread count for the top the top's stages and
# those after them alone. The time table must then fail on a missing stamp and on a line that it can't read.
STAGE_CASES ?= build/stage-cases
dry_signoff = $(MAKE) --no-print-directory signoff BUILD_ROOT=$(STAGE_CASES) STAGE_DRY=1
.PHONY: signoff-stages-cases
stage_lines = $$(wc -l < $(STAGE_CASES)/stamps/times.tsv)
signoff-stages-cases:
	@rm -rf $(STAGE_CASES) && mkdir -p $(STAGE_CASES)
	@$(dry_signoff) > $(STAGE_CASES)/first.txt 2>&1
	@test $(stage_lines) -eq $(words $(SIGNOFF_STAGES)) || { echo "the first run did not run every stage once"; exit 1; }
	@grep -q 'every stage has its stamp' $(STAGE_CASES)/first.txt || { echo "the first run left a stage without a stamp"; exit 1; }
	@$(dry_signoff) > $(STAGE_CASES)/second.txt 2>&1
	@test $(stage_lines) -eq $(words $(SIGNOFF_STAGES)) || { echo "a second run ran a stage again"; exit 1; }
	@touch Makefile flow/common.mk $$(find rtl flow/ccc_top -type f)
	@$(dry_signoff) > $(STAGE_CASES)/dates.txt 2>&1
	@test $(stage_lines) -eq $(words $(SIGNOFF_STAGES)) || { echo "new file dates ran a stage again"; exit 1; }
	@$(dry_signoff) TOP_CORES=7 > $(STAGE_CASES)/top.txt 2>&1
	@tail -n +$$(($(words $(SIGNOFF_STAGES)) + 1)) $(STAGE_CASES)/stamps/times.tsv | cut -f1 | sort > $(STAGE_CASES)/top_stages.txt
	@printf '%s\n' ccc_top.groute ccc_top.droute ccc_top.finish ccc_top.eco ccc_top.flat ccc_top.rev_eco signoff.ccc_top \
	  signoff.ccc_top-eco flat flat-rev flat-eco-a scan-xcheck scan-rev own-checks | sort | diff - $(STAGE_CASES)/top_stages.txt \
	  || { echo "another thread count for the top ran other stages than the top's and those after them"; exit 1; }
	@rm $(STAGE_CASES)/stamps/ccc_tlb.eco
	@! python3 scripts/stage_times.py $(STAGE_CASES)/stamps $(SIGNOFF_STAGES) > $(STAGE_CASES)/missing.txt \
	  || { echo "the time table passed a missing stamp"; exit 1; }
	@grep -q 'stages without a stamp: ccc_tlb.eco' $(STAGE_CASES)/missing.txt || { echo "the missing stamp is not named"; exit 1; }
	@touch $(STAGE_CASES)/stamps/ccc_tlb.eco && echo "ccc_tlb.eco 12:00" >> $(STAGE_CASES)/stamps/times.tsv
	@! python3 scripts/stage_times.py $(STAGE_CASES)/stamps $(SIGNOFF_STAGES) > $(STAGE_CASES)/bad_line.txt \
	  || { echo "the time table passed a line that it can't read"; exit 1; }
	@grep -q 'not a stage line' $(STAGE_CASES)/bad_line.txt || { echo "the bad line is not named"; exit 1; }
	@echo "the stages ran, resumed and failed as expected"

# Figures of the layout run's ECOs for the run records (scripts/eco_figures.py): NAME LEVEL START END, each START and
# END a results folder of the level with 6_final.odb. ECO b's figures include its timing ECO's threshold swaps.
ECO_FIGURES ?= tlb-repair ccc_tlb base eco; top-repair ccc_top base eco; top-flat-timing ccc_top eco flat; \
  eco-a ccc_bank base rev_eco; eco-b-and-timing ccc_top flat rev_eco
.PHONY: eco-figures
eco-figures:
	@ECO_FIGURES="$(ECO_FIGURES)" ECO_FIGURES_BUILD=$(BUILD_ROOT) openroad -python -no_splash -exit scripts/eco_figures.py
