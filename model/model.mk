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

# RTL capture rule

# Each size is ways-words-entries-updates-values-mark-progress, where values
# is the number of update values (the identity is one above the largest). The
# mark "one" stops at the RTL's assertion that one entry waits for a row, and
# "all" marks every waiting entry as the multi-hot capture vector does. The
# progress "live" also proves the liveness property, whose single-threaded
# proof does not finish within the time-out beyond a few million states, and
# "drain" relies on the drain invariant alone.
MODEL_RTL_BUILD := build/model-rtl
MODEL_RTL_SIZES := 2-2-2-4-2-one-live 3-2-2-4-2-one-live 2-4-2-4-2-one-drain \
  2-2-3-4-2-all-live 3-2-3-5-1-one-drain
MODEL_RTL_THREADS := 8
MODEL_RTL_TIMEOUT := 2100
MODEL_RTL_TARGETS := $(MODEL_RTL_SIZES:%=model-rtl-rule-%)

.PHONY: model-rtl-rule $(MODEL_RTL_TARGETS)

# Run every size one after the other, even under -j, to keep to the thread
# limit, and fail at the end if any size failed.
model-rtl-rule:
	@failed=""; \
	for size in $(MODEL_RTL_SIZES); do \
	  $(MAKE) --no-print-directory model-rtl-rule-$$size || failed="$$failed $$size"; \
	done; \
	if [ -n "$$failed" ]; then echo "model: FAIL, RTL capture rule at$$failed"; exit 1; fi; \
	echo "model: the RTL capture rule passed at every size"

$(MODEL_RTL_TARGETS): model-rtl-rule-%: $(MODEL_SOURCE)/sfw_bank_rtl_rule.m model-tool
	@mkdir -p $(MODEL_RTL_BUILD)
	@echo "model: generating sfw_bank_rtl_rule at size $*"
	sed -e 's/^  WAYS: .*/  WAYS: $(word 1,$(subst -, ,$*));/' \
	    -e 's/^  WORDS: .*/  WORDS: $(word 2,$(subst -, ,$*));/' \
	    -e 's/^  ENTRIES: .*/  ENTRIES: $(word 3,$(subst -, ,$*));/' \
	    -e 's/^  UPDATES: .*/  UPDATES: $(word 4,$(subst -, ,$*));/' \
	    -e 's/^  IDENTITY: .*/  IDENTITY: $(word 5,$(subst -, ,$*));/' \
	    -e 's/^  MARK_EVERY_WAITING_ENTRY: .*/  MARK_EVERY_WAITING_ENTRY: $(if $(filter all,$(word 6,$(subst -, ,$*))),true,false);/' \
	    -e 's/^  PROVE_LIVENESS: .*/  PROVE_LIVENESS: $(if $(filter live,$(word 7,$(subst -, ,$*))),true,false);/' \
	    $< > $(MODEL_RTL_BUILD)/sfw_bank_rtl_rule_$*.m
	@test "$$(grep -c -E '^  (WAYS|WORDS|ENTRIES|UPDATES|IDENTITY|MARK_EVERY_WAITING_ENTRY|PROVE_LIVENESS): ' $(MODEL_RTL_BUILD)/sfw_bank_rtl_rule_$*.m)" -eq 7 \
	  || { echo "model: FAIL, the size constants of sfw_bank_rtl_rule were not found"; exit 1; }
	rumur --quiet --threads $(MODEL_RTL_THREADS) --deadlock-detection off \
	  --output $(MODEL_RTL_BUILD)/sfw_bank_rtl_rule_$*.c $(MODEL_RTL_BUILD)/sfw_bank_rtl_rule_$*.m
	@echo "model: compiling sfw_bank_rtl_rule_$*"
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $(MODEL_RTL_BUILD)/sfw_bank_rtl_rule_$* \
	  $(MODEL_RTL_BUILD)/sfw_bank_rtl_rule_$*.c -lpthread
	@echo "model: checking sfw_bank_rtl_rule_$* (time-out $(MODEL_RTL_TIMEOUT) s, log $(MODEL_RTL_BUILD)/sfw_bank_rtl_rule_$*.log)"
	@status=0; \
	timeout $(MODEL_RTL_TIMEOUT) $(MODEL_RTL_BUILD)/sfw_bank_rtl_rule_$* > $(MODEL_RTL_BUILD)/sfw_bank_rtl_rule_$*.log 2>&1 || status=$$?; \
	grep -A2 "^State Space Explored" $(MODEL_RTL_BUILD)/sfw_bank_rtl_rule_$*.log | tail -n 1; \
	if [ $$status -eq 124 ]; then \
	  echo "model: FAIL, sfw_bank_rtl_rule_$* ran past $(MODEL_RTL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_RTL_BUILD)/sfw_bank_rtl_rule_$*.log; then \
	  grep -A2 "error trace for the error" $(MODEL_RTL_BUILD)/sfw_bank_rtl_rule_$*.log; \
	  echo "model: FAIL, sfw_bank_rtl_rule_$* exit status $$status"; exit 1; \
	fi; \
	echo "model: PASS sfw_bank_rtl_rule_$*"
