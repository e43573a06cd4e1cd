# Protocol models (Murphi, checked with rumur), run with make model outside CI

MODEL_NAMES := ccc_messages ccc_pipeline
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 900

.PHONY: model model-tool $(addprefix model-,$(MODEL_NAMES))
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

model: $(addprefix model-,$(MODEL_NAMES))

model-tool:
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler"; exit 1; }

$(MODEL_BUILD)/%.c: model/%.m | model-tool
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@.tmp $<
	mv $@.tmp $@

$(MODEL_BUILD)/%_verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# A run passes only when the verifier exits cleanly and reports no error, so a timeout or crash fails too.
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%_verifier
	@echo "model: checking $*"
	@status=0; timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
		grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1; \
		echo "model: $* passed"; \
	else \
		tail -n 40 $(MODEL_BUILD)/$*.log; \
		echo "model: $* failed (exit $$status), see $(MODEL_BUILD)/$*.log"; \
		exit 1; \
	fi
