# Protocol models (Murphi, checked with rumur), run with make model outside CI

MODEL_NAMES := ccc_messages ccc_pipeline ccc_pipeline_order
MODEL_CASES := ccc_pipeline_none ccc_pipeline_own_line ccc_pipeline_order_none ccc_pipeline_order_own_line \
               ccc_pipeline_order_evictions
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 900

.PHONY: model model-cases model-tool $(addprefix model-,$(MODEL_NAMES) $(MODEL_CASES))
.SECONDARY: $(foreach name,$(MODEL_NAMES) $(MODEL_CASES),$(MODEL_BUILD)/$(name).c) \
            $(foreach name,ccc_pipeline_order $(MODEL_CASES),$(MODEL_BUILD)/$(name).m)

model: $(addprefix model-,$(MODEL_NAMES))

# The divert variants and the order size are the pipeline model with some constants changed. Covers are taken
# out where a variant or size cannot reach them, and the liveness pass where it would run past five minutes.
order_size := -e 's/^  ENTRY_COUNT: 4;/  ENTRY_COUNT: 6;/' -e 's/^  REQUEST_BUDGET: 4;/  REQUEST_BUDGET: 6;/' \
              -e 's/^  LINE_COUNT: 3;/  LINE_COUNT: 4;/' -e 's/^  FAULT_BUDGET: 1;/  FAULT_BUDGET: 0;/' \
              -e 's/^  ONLY_READS: false;/  ONLY_READS: true;/' -e '/^liveness/,$$d'
no_covers   := -e '/^ *cover "/d'
stop        := -e 's/^  STOP_AT_SECOND_EVICTION: false;/  STOP_AT_SECOND_EVICTION: true;/'
divert       = -e 's/^  DIVERT_RULE: DIVERT_EVERY_LINE;/  DIVERT_RULE: DIVERT_$(1);/'

model_edit_ccc_pipeline_order           := $(order_size) $(no_covers)
model_edit_ccc_pipeline_none            := $(call divert,NONE) $(no_covers)
model_edit_ccc_pipeline_own_line        := $(call divert,OWN_LINE) $(no_covers)
model_edit_ccc_pipeline_order_none      := $(order_size) $(no_covers) $(stop) $(call divert,NONE)
model_edit_ccc_pipeline_order_own_line  := $(order_size) $(no_covers) $(stop) $(call divert,OWN_LINE)
model_edit_ccc_pipeline_order_evictions := $(order_size) $(no_covers) $(stop)

# Each case passes only with its expected outcome: no error, or the error named here
model_expect_ccc_pipeline_order_evictions := line evicted twice while a request to it waits for an MSHR

model-tool:
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler"; exit 1; }

# A sed expression that matches nothing would leave the model as it is, so every changed constant is checked.
$(MODEL_BUILD)/ccc_pipeline_%.m: model/ccc_pipeline.m model/model.mk
	mkdir -p $(MODEL_BUILD)
	sed $(model_edit_ccc_pipeline_$*) $< > $@.tmp
	@for edit in $(model_edit_ccc_pipeline_$*); do \
	  case "$$edit" in s/*) line=$$(echo "$$edit" | sed 's|^s/[^/]*/\(.*\)/$$|\1|'); \
	    grep -qxF "$$line" $@.tmp || { echo "model: $@ lacks '$$line'"; exit 1; } ;; esac; \
	done
	mv $@.tmp $@

$(MODEL_BUILD)/%.c: model/%.m | model-tool
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@.tmp $<
	mv $@.tmp $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tool
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@.tmp $<
	mv $@.tmp $@

$(MODEL_BUILD)/%_verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# A run passes only when the verifier exits with the expected outcome, so a timeout or crash fails too.
$(addprefix model-,$(MODEL_NAMES) $(MODEL_CASES)): model-%: $(MODEL_BUILD)/%_verifier
	@echo "model: checking $*"
	@status=0; timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	expect='$(model_expect_$*)'; \
	if [ -z "$$expect" ] && [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
		grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1; \
		echo "model: $* passed"; \
	elif [ -n "$$expect" ] && [ $$status -eq 1 ] && grep -q "Assertion failed: .*: $$expect\$$" $(MODEL_BUILD)/$*.log; then \
		grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1; \
		echo "model: $* failed as expected ($$expect)"; \
	else \
		tail -n 40 $(MODEL_BUILD)/$*.log; \
		echo "model: $* did not give its expected outcome (exit $$status), see $(MODEL_BUILD)/$*.log"; \
		exit 1; \
	fi

model-cases: $(addprefix model-,$(MODEL_CASES))
