# ECO revision sources: make rev-eco, and make rev-eco-a for the block with ECO a alone

REV_ECO_DIR     := build/rev_eco
REV_ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# ECO a alone: the bank's patch only, which makes the ECO revision's bank in the base revision's top
REV_ECO_A_DIR     := build/rev_eco_a
REV_ECO_A_PATCHES := eco/bank_cond_update.patch

# Each copy's folder, its patches, and the bench's define that tb/ccc_ref_model.sv reads
rev-eco:   rev_dir = $(REV_ECO_DIR)
rev-eco:   rev_patches = $(REV_ECO_PATCHES)
rev-eco:   rev_define = CCC_REV_ECO
rev-eco-a: rev_dir = $(REV_ECO_A_DIR)
rev-eco-a: rev_patches = $(REV_ECO_A_PATCHES)
rev-eco-a: rev_define = CCC_ECO_A

# The copy is keyed to the hash of everything that goes into it, so a rerun with the same
# inputs leaves it alone and any change rebuilds it from the frozen RTL.
rev_eco_inputs = $(sort $(shell find rtl -type f)) $(rev_patches) designs/ccc_bank.json design.json scripts/rev_eco.mk

# Design files of the revision: RTL paths into the copy, and the bench's revision define
rev_eco_json = def moved: if startswith("rtl/") then "$(rev_dir)/" + . else . end; \
               .files |= map(moved) | .bench.files |= map(moved) \
               | .bench.defines = ((.bench.defines // []) + ["$(rev_define)"])

.PHONY: rev-eco rev-eco-a
rev-eco rev-eco-a:
	@key=$$(sha256sum $(rev_eco_inputs) | sha256sum | cut -c1-64); \
	if [ "$$(cat $(rev_dir)/inputs.sha256 2>/dev/null)" = "$$key" ]; then \
	  echo "$(rev_dir) is up to date"; exit 0; \
	fi; \
	rm -rf $(rev_dir).new && mkdir -p $(rev_dir).new/designs && \
	cp -r rtl $(rev_dir).new/ && \
	for p in $(rev_patches); do \
	  echo "patch $$p"; \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(rev_dir).new < $$p || { echo "$$p does not apply to rtl/"; exit 1; }; \
	done && \
	jq '$(rev_eco_json)' designs/ccc_bank.json > $(rev_dir).new/designs/ccc_bank.json && \
	jq '$(rev_eco_json)' design.json > $(rev_dir).new/design.json && \
	echo $$key > $(rev_dir).new/inputs.sha256 && \
	rm -rf $(rev_dir) && mv $(rev_dir).new $(rev_dir) && \
	echo "$(rev_dir) rebuilt"

# Layout of the block with ECO a alone: the delivered base top (its flat variant) with the ECO bank's cell in
# place of the base bank's, for the drc and lvs of signoff/ccc_top.rev_eco_a.toml
ECO_A_GDS ?= $(REV_ECO_A_DIR)/ccc_top.gds
.PHONY: gds-eco-a
gds-eco-a: rev-eco-a
	python3 scripts/eco_a_gds.py --top $(BUILD_ROOT)/ccc_top/results/asap7/ccc_top/flat/6_final.gds \
	  --bank $(BUILD_ROOT)/ccc_bank/results/asap7/ccc_bank/rev_eco/6_final.gds --out $(ECO_A_GDS)
