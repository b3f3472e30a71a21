# Murphi models of the host link protocol and the merge release pipeline

MODEL_SOURCE ?= formal/murphi
MODEL_BUILD ?= build/murphi
MODEL_LIMIT ?= 300
MODEL_NAMES := host_link merge_release

# merge_release never goes idle by design, so its progress is checked in the model
RUMUR_FLAGS_host_link :=
RUMUR_FLAGS_merge_release := --deadlock-detection off

.PHONY: model
model: $(addprefix model-,$(MODEL_NAMES))
	@echo "$(words $(MODEL_NAMES)) passed, 0 failed"

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "rumur $<"
	rumur --pack-state off $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# pass only on exit 0 within the limit, with the result and the completion line in the log
model-%: $(MODEL_BUILD)/%.verifier
	@echo "running $* (limit $(MODEL_LIMIT) s)"
	@status=0; timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "FAIL $*: ran past $(MODEL_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  grep -A2 'error trace for' $(MODEL_BUILD)/$*.log; \
	  echo "FAIL $*: verifier exit $$status, see $(MODEL_BUILD)/$*.log"; exit 1; \
	elif ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "FAIL $*: no 'No error found' in the log"; exit 1; \
	elif ! grep -Eq '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$$' $(MODEL_BUILD)/$*.log; then \
	  echo "FAIL $*: no completion line in the log"; exit 1; \
	fi; \
	grep -E 'states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/PASS $*: /'
