# Protocol model check

# The models need rumur (Debian package rumur) and a C11 compiler.
MODEL_SOURCE := $(dir $(lastword $(MAKEFILE_LIST)))murphi
MODEL_BUILD := build/model
MODEL_NAMES := sfw_messages sfw_bank_pipeline
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CC ?= cc

# The pipeline's clock never stops, so its progress is checked by a liveness
# property instead of the deadlock check.
MODEL_FLAGS_sfw_messages := --deadlock-detection stuttering
MODEL_FLAGS_sfw_bank_pipeline := --deadlock-detection off

.PHONY: model model-tool $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)
	@echo "model: all protocol models passed"

# Run the models one after the other, even under -j, to keep to two threads.
model-sfw_bank_pipeline: | model-sfw_messages

model-tool:
	@command -v rumur > /dev/null || { echo "model: FAIL, rumur is not installed"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: FAIL, no C compiler $(MODEL_CC)"; exit 1; }

$(MODEL_NAMES:%=model-%): model-%: $(MODEL_SOURCE)/%.m model-tool
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $*"
	rumur --quiet --threads $(MODEL_THREADS) $(MODEL_FLAGS_$*) --output $(MODEL_BUILD)/$*.c $<
	@echo "model: compiling $*"
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model: checking $* (time-out $(MODEL_TIMEOUT) s, log $(MODEL_BUILD)/$*.log)"
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A2 "^State Space Explored" $(MODEL_BUILD)/$*.log | tail -n 1; \
	if [ $$status -eq 124 ]; then \
	  echo "model: FAIL, $* ran past $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A2 "error trace for the error" $(MODEL_BUILD)/$*.log; \
	  echo "model: FAIL, $* exit status $$status"; exit 1; \
	fi; \
	echo "model: PASS $*"
