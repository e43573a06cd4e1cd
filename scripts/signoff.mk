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

.PHONY: flat-timing flat-timing-cases check-targets check-targets-cases signoff signoff-build signoff-checks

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

# Every session runs, and the summary holds one line for each
flat-timing:
	@-$(call flat_run,slow,func)
	@-$(call flat_run,slow,shift)
	@-$(call flat_run,fast,func)
	@-$(call flat_run,fast,shift)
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

check_targets = openroad -exit -no_init -no_splash -threads 1 scripts/check_targets.tcl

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

# Every level from a clean tree to GDS, then every check. It takes hours and runs outside CI.
signoff:
	$(MAKE) signoff-build
	$(MAKE) signoff-checks

# The levels run side by side. The top starts from the partitions' clock-tree views, whose LEFs equal the routed
# ones by construction, and waits for their final GDS only at its finish stage. Each partition's final views then
# replace the early ones before the top's own sign-off reads them.
STAMPS = $(BUILD_ROOT)/stamps
BANK_CORES ?= 4
TLB_CORES ?= 4
TOP_CORES ?= 8

signoff-build:
	$(MAKE) clean-ccc_bank
	$(MAKE) clean-ccc_tlb
	$(MAKE) clean-ccc_top
	rm -rf $(STAMPS)
	$(MAKE) -j3 $(STAMPS)/ccc_top.final $(STAMPS)/ccc_top.rev_eco

$(STAMPS)/ccc_bank.cts:
	$(MAKE) -j1 synth-ccc_bank floorplan-ccc_bank place-ccc_bank cts-ccc_bank NUM_CORES=$(BANK_CORES)
	$(MAKE) -j1 abstract-ccc_bank ABSTRACT_STAGE=4_cts NUM_CORES=$(BANK_CORES)
	mkdir -p $(STAMPS) && touch $@

$(STAMPS)/ccc_bank.final: $(STAMPS)/ccc_bank.cts
	$(MAKE) -j1 route-ccc_bank final-ccc_bank abstract-ccc_bank NUM_CORES=$(BANK_CORES)
	touch $@

# The TLB's early views come from its base variant, where the top looks for its ECO variant's
tlb_results = $(BUILD_ROOT)/ccc_tlb/results/asap7/ccc_tlb
$(STAMPS)/ccc_tlb.cts:
	$(MAKE) -j1 synth-ccc_tlb floorplan-ccc_tlb place-ccc_tlb cts-ccc_tlb NUM_CORES=$(TLB_CORES)
	$(MAKE) -j1 abstract-ccc_tlb ABSTRACT_STAGE=4_cts DELIVERED_VARIANT_ccc_tlb=base NUM_CORES=$(TLB_CORES)
	mkdir -p $(tlb_results)/eco
	cp $(foreach view,.lef _slow.lib _fast.lib _typical.lib,$(tlb_results)/base/ccc_tlb$(view)) $(tlb_results)/eco/
	mkdir -p $(STAMPS) && touch $@

$(STAMPS)/ccc_tlb.final: $(STAMPS)/ccc_tlb.cts
	$(MAKE) -j1 route-ccc_tlb final-ccc_tlb eco-ccc_tlb abstract-ccc_tlb NUM_CORES=$(TLB_CORES)
	touch $@

$(STAMPS)/ccc_top.route: $(STAMPS)/ccc_bank.cts $(STAMPS)/ccc_tlb.cts
	$(MAKE) -j1 synth-ccc_top floorplan-ccc_top place-ccc_top cts-ccc_top route-ccc_top NUM_CORES=$(TOP_CORES)
	touch $@

$(STAMPS)/ccc_top.final: $(STAMPS)/ccc_top.route $(STAMPS)/ccc_bank.final $(STAMPS)/ccc_tlb.final
	$(MAKE) -j1 final-ccc_top eco-ccc_top eco-flat-ccc_top NUM_CORES=$(TOP_CORES)
	touch $@

# The ECO revision: the bank's ECO on its routed base, with the patched RTL synthesized whole for the equivalence
# check, then the top's ECO on its delivered base with the ECO bank's views. The bank's stage waits for the TLB,
# since its router (12 GB) beside the TLB's and the top's would pass the machine's 48 GB.
$(STAMPS)/ccc_bank.rev_eco: $(STAMPS)/ccc_bank.final $(STAMPS)/ccc_tlb.final
	$(MAKE) -j1 synth-rev-ccc_bank eco-rev-ccc_bank abstract-rev-ccc_bank NUM_CORES=$(BANK_CORES)
	touch $@

$(STAMPS)/ccc_top.rev_eco: $(STAMPS)/ccc_top.final $(STAMPS)/ccc_bank.rev_eco
	$(MAKE) -j1 synth-rev-ccc_top eco-rev-ccc_top NUM_CORES=$(TOP_CORES)
	touch $@

# Each check runs even when one before it failed, and the failures are listed at the end. The top's run follows the
# partitions' runs, whose verdicts its levels check reads, and flat timing reads the parasitics of all three. signoff
# exits with 0 on OPEN and PARTIAL too, so only a PASS in its report counts here.
SIGNOFF_FAILED ?= build/signoff_failed.txt
signoff_passed = grep -q '"verdict": "PASS"' build/signoff/$(1)/report.json
top_rev_eco = -D rev=eco -D bank_variant=rev_eco -D bank_rtl=build/rev_eco/rtl/bank \
  -D bank_report=build/signoff/ccc_bank-eco/report.json

signoff-checks:
	@mkdir -p $(dir $(SIGNOFF_FAILED))
	@rm -f $(SIGNOFF_FAILED)
	signoff run signoff/ccc_bank.toml && $(call signoff_passed,ccc_bank) || echo "signoff run signoff/ccc_bank.toml" >> $(SIGNOFF_FAILED)
	signoff run signoff/ccc_tlb.toml && $(call signoff_passed,ccc_tlb) || echo "signoff run signoff/ccc_tlb.toml" >> $(SIGNOFF_FAILED)
	signoff run signoff/ccc_top.toml && $(call signoff_passed,ccc_top) || echo "signoff run signoff/ccc_top.toml" >> $(SIGNOFF_FAILED)
	$(MAKE) flat-timing || echo "make flat-timing" >> $(SIGNOFF_FAILED)
	signoff run signoff/ccc_bank.toml -D rev=eco --out build/signoff/ccc_bank-eco && $(call signoff_passed,ccc_bank-eco) \
	  || echo "signoff run signoff/ccc_bank.toml -D rev=eco" >> $(SIGNOFF_FAILED)
	signoff run signoff/ccc_top.toml $(top_rev_eco) --out build/signoff/ccc_top-eco && $(call signoff_passed,ccc_top-eco) \
	  || echo "signoff run signoff/ccc_top.toml $(top_rev_eco)" >> $(SIGNOFF_FAILED)
	$(MAKE) flat-timing-rev || echo "make flat-timing-rev" >> $(SIGNOFF_FAILED)
	$(MAKE) check-targets || echo "make check-targets" >> $(SIGNOFF_FAILED)
	$(MAKE) scan-shift || echo "make scan-shift" >> $(SIGNOFF_FAILED)
	$(MAKE) xcheck || echo "make xcheck" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "Failed:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "SIGNOFF PASS at every level, and every check of our own passed"
