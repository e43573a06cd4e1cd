# Scan shift through every chain of the databases that each revision hands off: make scan-shift [SCAN_REVS=eco]
# [SCAN_LEVELS=ccc_bank] [SCAN_STAGE=4_cts], make scan-shift-LEVEL [SCAN_REV=eco], make scan-shift-cases

# Variant of a level that a revision hands off, as scripts/handoff.py takes it: $(call handoff_variant,REV,LEVEL).
# The ECO revision takes the bank and the top from their ECO stages (make eco-rev-ccc_bank, make eco-rev-ccc_top)
# and the TLB as delivered.
ECO_VARIANT_ccc_bank = rev_eco
ECO_VARIANT_ccc_top = rev_eco
handoff_variant = $(if $(filter eco,$(1)),$(or $(ECO_VARIANT_$(2)),$(call delivered,$(2))),$(call delivered,$(2)))

SCAN_REVS ?= base eco
SCAN_REV ?= base
SCAN_LEVELS ?= ccc_bank ccc_tlb ccc_top
SCAN_STAGE ?= 6_final
SCAN_TREE ?= $(BUILD_ROOT)
SCAN_CONE ?= 1
SCAN_THREADS ?= 4

scan_dir := build/scan
scan_partitions_ccc_top := ccc_bank ccc_tlb

# Database of a level in a revision, $(call scan_odb,LEVEL,REV), at SCAN_STAGE unless SCAN_STAGE_<level> names
# another stage. The final database comes from the variant that the revision hands off (the Makefile's
# handoff_variant), and an earlier one from the base variant, since the later variants hold final databases only;
# SCAN_VARIANT_<level> overrides both. The chains are stitched in the base variant and no later stage stitches them
# again, so the stitch record is always the base variant's.
scan_results = $(SCAN_TREE)/$(1)/results/asap7/$(1)
scan_stage = $(or $(SCAN_STAGE_$(1)),$(SCAN_STAGE))
scan_variant = $(or $(SCAN_VARIANT_$(1)),$(if $(filter 6_final,$(call scan_stage,$(1))),$(call handoff_variant,$(2),$(1)),base))
scan_odb = $(call scan_results,$(1))/$(call scan_variant,$(1),$(2))/$(call scan_stage,$(1)).odb
scan_record = $(call scan_results,$(1))/base/scan_chains.txt
scan_inputs = $(foreach module,$(1) $(scan_partitions_$(1)),$(module)=$(call scan_odb,$(module),$(2))=$(call scan_record,$(module)))

# Functional cell models from the Liberty of every flavour. The clock gate has no function there, so its
# model is our own.
scan_liberty_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
scan_liberty = $(foreach vt,LVT RVT SLVT,$(addprefix $(scan_liberty_dir)/asap7sc7p5t_, \
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib))
scan_cells := $(scan_dir)/cells/asap7_cells.v
scan_models = $(scan_cells) scripts/scan_icg.sv tb/models/fakeregfile_64x64.v tb/models/fakeram7_64x21.v \
  tb/models/fakeram7_128x64.v

scan_openroad = openroad -exit -no_init -no_splash -threads 1 scripts/scan_netlist.tcl

# The scan-flop D pins and clock-gate enables, which scan_en masks, are cut from the netlists by default.
# SCAN_CONE=0 simulates the whole netlists, which takes about five minutes at the top.
scan_module = $(firstword $(subst =, ,$(1)))
scan_netlists = $(foreach input,$(2),$(if $(filter 1,$(SCAN_CONE)),$(1)/$(call scan_module,$(input)).shift.v,$(1)/$(call scan_module,$(input))/$(call scan_module,$(input)).v))

# DFG optimisation took 200 s of the top's 270 s in Verilator, so it is off. The model runs for seconds, so its
# C++ is compiled without optimisation. The clock tree's dummy loads leave their outputs open (PINMISSING).
scan_verilator = verilator --binary --timing -j $(SCAN_THREADS) -fno-dfg --timescale 1ns/1ps -Wno-PINMISSING \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_shift_tb

.PHONY: scan-shift scan-shift-cells scan-shift-cases scan-shift-case-bad

$(scan_cells):
	@mkdir -p $(@D)
	@yosys -q -l $(@D)/yosys.log -p '$(foreach lib,$(scan_liberty),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp' \
	  > /dev/null || { echo "SCAN FAIL: Yosys wrote no cell models, see $(@D)/yosys.log"; exit 1; }
	@mv $@.tmp $@

scan-shift-cells: $(scan_cells)

# One level: $(1) level, $(2) folder, $(3) module=database=record triples, the level first, $(4) revision. Every
# line of the result names the revision, and the last one each database that was read.
define scan_run
@rm -rf $(2) && mkdir -p $(2) && date +%s > $(2)/start
@case "$(4)" in base|eco) ;; *) echo "SCAN FAIL: $(1) of revision '$(4)', where base or eco was expected"; exit 1 ;; esac
@for input in $(3); do \
  module=$${input%%=*}; paths=$${input#*=}; database=$${paths%%=*}; record=$${paths#*=}; \
  mkdir -p $(2)/$$module; \
  echo "$$module: $$database" | tee -a $(2)/databases.txt; \
  test -f $$database || { echo "SCAN FAIL: $(1) of the $(4) revision, $$database is missing"; exit 1; }; \
  cp $$record $(2)/$$module/scan_chains.txt || { echo "SCAN FAIL: $(1) of the $(4) revision, no stitch record $$record"; exit 1; }; \
  SCAN_ODB=$$database SCAN_PINS=$(2)/$$module/pins.txt SCAN_NETLIST=$(2)/$$module/$$module.v \
    $(scan_openroad) > $(2)/$$module/netlist.log 2>&1 \
    || { tail -5 $(2)/$$module/netlist.log; echo "SCAN FAIL: $(1) of the $(4) revision, no netlist from $$database"; exit 1; }; \
done
@tclsh scripts/scan_trace.tcl $(2) $(foreach input,$(3),$(call scan_module,$(input))=$(2)/$(call scan_module,$(input))) \
  > $(2)/trace.log 2>&1; echo $$? > $(2)/trace.status; cat $(2)/trace.log
@test -s $(2)/expect.txt -a -f $(2)/scan_harness.sv || { echo "SCAN FAIL: $(1) of the $(4) revision has no chain to simulate"; exit 1; }
@chains=$$(wc -l < $(2)/expect.txt); longest=$$(sort -n -k 2 $(2)/expect.txt | tail -1 | cut -d ' ' -f 2); \
$(scan_verilator) -GCHAINS=$$chains -GLONGEST=$$longest --Mdir $(2)/obj -o sim $(scan_models) \
  $(call scan_netlists,$(2),$(3)) $(2)/scan_harness.sv scripts/scan_shift_tb.sv > $(2)/verilator.log 2>&1 \
  || { grep -m 20 '%Error\|%Warning' $(2)/verilator.log || tail -20 $(2)/verilator.log; echo "SCAN FAIL: Verilator stopped on $(1) of the $(4) revision"; exit 1; }
@$(2)/obj/sim +expect=$(2)/expect.txt > $(2)/sim.log 2>&1; echo $$? > $(2)/sim.status; cat $(2)/sim.log
@trace=$$(cat $(2)/trace.status); simulation=$$(cat $(2)/sim.status); \
grep -q '^scan shift passed' $(2)/sim.log || simulation=1; \
seconds=$$(( $$(date +%s) - $$(cat $(2)/start) )); \
databases=$$(awk '{ printf "%s%s", (NR > 1 ? ", " : ""), $$0 }' $(2)/databases.txt); \
if [ $$trace -eq 0 -a $$simulation -eq 0 ]; then echo "SCAN PASS: $(1) of the $(4) revision in $$seconds s ($$databases)"; \
else echo "SCAN FAIL: $(1) of the $(4) revision (trace $$trace, simulation $$simulation) in $$seconds s ($$databases)"; exit 1; fi
endef

# One level of SCAN_REV
scan-shift-%: $(scan_cells)
	$(call scan_run,$*,$(scan_dir)/$(SCAN_REV)/$*,$(call scan_inputs,$*,$(SCAN_REV)),$(SCAN_REV))

# Every level of every revision runs, and any failure fails the target
scan-shift: $(scan_cells)
	@status=0; \
	for revision in $(SCAN_REVS); do \
	  for level in $(SCAN_LEVELS); do \
	    $(MAKE) --no-print-directory scan-shift-$$level SCAN_REV=$$revision || status=1; \
	  done; \
	done; \
	exit $$status

# Two bank flops of different chains swap their scan inputs, so both chains must fail
scan_bad_dir := $(scan_dir)/cases/scan_bad

scan-shift-case-bad: $(scan_cells)
	@mkdir -p $(scan_bad_dir)/input
	@cp $(call scan_record,ccc_bank) $(scan_bad_dir)/input/
	@SCAN_ODB=$(call scan_odb,ccc_bank,base) SCAN_BAD_ODB=$(scan_bad_dir)/input/ccc_bank.odb \
	  openroad -exit -no_init -no_splash -threads 1 tests/cases/scan_bad/swap_scan_inputs.tcl \
	  > $(scan_bad_dir)/input/swap.log 2>&1 || { cat $(scan_bad_dir)/input/swap.log; exit 1; }
	$(call scan_run,ccc_bank,$(scan_bad_dir)/run,ccc_bank=$(scan_bad_dir)/input/ccc_bank.odb=$(scan_bad_dir)/input/scan_chains.txt,base)

scan-shift-cases: $(scan_cells)
	@rm -rf $(scan_bad_dir) && mkdir -p $(scan_bad_dir)
	@$(MAKE) --no-print-directory scan-shift-case-bad > $(scan_bad_dir)/case.log 2>&1; \
	status=$$?; \
	grep 'ERROR\|FAIL' $(scan_bad_dir)/case.log; \
	test -f $(scan_bad_dir)/run/sim.log || { echo "the bad case did not reach the simulation"; exit 1; }; \
	if [ $$status -eq 0 ]; then echo "the bad case passed the scan shift check"; exit 1; fi; \
	while read -r line; do \
	  grep -qF -- "$$line" $(scan_bad_dir)/case.log || { echo "not reported: $$line"; exit 1; }; \
	done < tests/cases/scan_bad/expected.txt; \
	echo "the bad case failed as expected"
