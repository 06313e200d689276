# Murphi models of the ordering rules

MODEL_BUILD := build/model
MODEL_NAMES := messages pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

$(MODEL_BUILD)/%/verifier.c: model/%.m
	@mkdir -p $(dir $@)
	rumur --quiet --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%/verifier: $(MODEL_BUILD)/%/verifier.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A time-out or a missing summary line fails the run, like an error trace.
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%/verifier
	@echo "model $*: checking, at most $(MODEL_SECONDS) s"
	@timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*/check.log 2>&1; \
	status=$$?; \
	grep -v 'states explored in' $(MODEL_BUILD)/$*/check.log | tail -n 60; \
	if [ $$status -eq 124 ]; then echo "model $*: timed out after $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model $*: failed (exit $$status)"; exit 1; fi; \
	grep -q 'No error found' $(MODEL_BUILD)/$*/check.log || { echo "model $*: no result line"; exit 1; }

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%/verifier.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%/verifier)
