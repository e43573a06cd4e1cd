# Floorplan and scan check by level: make check-floorplan [LEVELS=ccc_bank] [CHECK_STAGE=3_place, or none for the settings]

LEVELS ?= ccc_bank ccc_tlb ccc_top
CHECK_STAGE ?= 3_place
check_floorplan = openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-cases

check-floorplan:
	@status=0; \
	for level in $(LEVELS); do \
	  CHECK_LEVEL=$$level CHECK_ODB=$(if $(filter none,$(CHECK_STAGE)),none,build/$$level/results/asap7/$$level/base/$(CHECK_STAGE).odb) \
	    $(check_floorplan) || status=1; \
	done; \
	exit $$status

# Bad settings and a missing database must fail, each on its own item
check-floorplan-cases:
	@mkdir -p build/cfg/cases
	@CHECK_LEVEL=ccc_bank CHECK_CONFIG=tests/cases/floorplan_bad/config.mk \
	  CHECK_SCAN=tests/cases/floorplan_bad/scan_chains.tcl CHECK_ODB=tests/cases/floorplan_bad/placed.odb \
	  $(check_floorplan) > build/cfg/cases/floorplan_bad.log 2>&1; \
	status=$$?; \
	cat build/cfg/cases/floorplan_bad.log; \
	if [ $$status -eq 0 ]; then echo "the bad case passed the floorplan check"; exit 1; fi; \
	while read -r line; do \
	  grep -qF -- "$$line" build/cfg/cases/floorplan_bad.log || { echo "not reported: $$line"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected.txt; \
	echo "the bad case failed as expected"
