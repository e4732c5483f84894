# Almond-SFW

PROJECT_DIR := $(abspath .)
PYTHON ?= python3
export PROJECT_DIR

.DEFAULT_GOAL := help

include tools/tools.mk
include tb/bench.mk
include flow/flow.mk
-include flow/top.mk
include flow/eco.mk
include scripts/signoff.mk
-include model/model.mk
include formal/bank_tags/bank_tags.mk
include formal/units/units.mk

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/almond_sfw.json"))["files"]))')
MODEL_FILES := $(sort $(wildcard rtl/models/*.sv))

.PHONY: help lint xcheck formal ci ci-function ci-function-bank ci-function-top ci-flow ci-early signoff signoff-eco owncheck-eco

help:
	@echo "make lint      lint the RTL"
	@echo "make bench     run the testbench on the RTL"
	@echo "make model     run the protocol model check (outside CI)"
	@echo "make ci        what CI runs on every landing"
	@echo "make signoff   rebuild every level to GDS and run the sign-off and own checks, the ECO too"
	@echo "make eco       apply the ECO to the routed bank and rebuild the top's GDS with it"

# Lint the RTL
lint:
	verilator --lint-only -Wall --top-module almond_sfw rtl/lint.vlt $(MODEL_FILES) $(RTL_FILES)

# Check that no control output is unknown after reset, in four states
XCHECK_BUILD = build/xcheck

xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@printf '%s\n' $(abspath $(MODEL_FILES) $(RTL_FILES) tb/xcheck_tb.sv) > $(XCHECK_BUILD)/files.f
	$(call sim_run,$(XCHECK_BUILD)/files.f,xcheck_tb,1) > $(XCHECK_BUILD)/xcheck.log 2>&1 \
	  || { grep -m3 'unknown:' $(XCHECK_BUILD)/xcheck.log; tail -3 $(XCHECK_BUILD)/xcheck.log; exit 1; }
	@grep '^xcheck:' $(XCHECK_BUILD)/xcheck.log

# Prove the design properties that the surviving mutants were argued from
formal:
	@status=0; \
	$(MAKE) --no-print-directory formal-bank-tags || status=1; \
	$(MAKE) --no-print-directory formal-units || status=1; \
	exit $$status

# Check function: bench and mutants at both levels
ci-function-bank:
	signoff run signoff/sfw_bank.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-sfw_bank

ci-function-top:
	signoff run signoff/almond_sfw.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-almond_sfw

ci-function: ci-function-bank ci-function-top

# Place the bank and prove its netlist equal to the RTL
ci-flow: place-bank equiv-bank check-floorplan-bank

# Hold the constraints of both levels to the limits
ci-early: place-bank synth-top
	signoff run signoff/sfw_bank.toml --early $(BANK_PLACED_DEF) -j 4 --out build/signoff/early-sfw_bank
	signoff run signoff/almond_sfw.toml --early $(TOP_SYNTH_NETLIST) -j 4 --out build/signoff/early-almond_sfw

# Run the function checks beside the flow, then the early checks
ci: lint
	$(MAKE) -j 3 --no-print-directory ci-function-bank ci-function-top ci-flow
	$(MAKE) --no-print-directory ci-early

# Rebuild every level to GDS and sign it off, the ECO too
# Each step runs even when one before it fails, so that one call reports on
# all of them; the target then fails if any step did. The top's IR drop reads
# the bank's power from the bank's run, so the bank goes first. After a
# change that moves the main figures, SIGNOFF_FLAGS=--record writes them to
# runs/signoff.csv, which is then committed.
SIGNOFF_FLAGS ?=
SIGNOFF_OWN_CHECKS = xcheck scan-sim-bank scan-sim-top flat-timing target-checks equiv-routed

signoff: gds-bank views-bank gds-top
	@status=0; \
	signoff run signoff/sfw_bank.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/sfw_bank || status=1; \
	signoff run signoff/almond_sfw.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/almond_sfw || status=1; \
	$(MAKE) --no-print-directory -j 3 -k $(SIGNOFF_OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a step failed; see the lines above"; fi; \
	exit $$status

# The ECO's own checks read its databases and its patched RTL
SIGNOFF_ECO_INPUTS = SIGNOFF_BUILD=$(ECO_BUILD)/owncheck XCHECK_BUILD=$(ECO_BUILD)/xcheck \
  RTL_FILES="$(subst rtl/,$(ECO_SRC)/rtl/,$(RTL_FILES))" \
  SIGNOFF_BANK_NETLIST=$(ECO_BANK_FINAL)/sfw_bank.v SIGNOFF_BANK_DEF=$(ECO_BANK_FINAL)/sfw_bank.def \
  SIGNOFF_BANK_SPEF=$(ECO_BANK_FINAL)/sfw_bank.spef SIGNOFF_TOP_NETLIST=$(ECO_TOP_FINAL)/almond_sfw.v \
  SIGNOFF_TOP_SPEF=$(ECO_TOP_FINAL)/almond_sfw.spef SIGNOFF_TOP_DEF=$(ECO_TOP_FINAL)/almond_sfw.def \
  SIGNOFF_BANK_RTL="$(ECO_BANK_RTL)" SIGNOFF_BANK_HINTS=$(ECO_BANK)/synth/hints \
  SIGNOFF_BANK_VIEW=$(ECO_BANK_VIEWS)/sfw_bank_slow.lib FLAT_FROZEN_SDC=

signoff-eco: eco
	@status=0; \
	signoff run signoff/sfw_bank_eco.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/sfw_bank_eco || status=1; \
	signoff run signoff/almond_sfw_eco.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/almond_sfw_eco || status=1; \
	$(MAKE) --no-print-directory owncheck-eco || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff-eco: a step failed; see the lines above"; fi; \
	exit $$status

owncheck-eco:
	$(MAKE) --no-print-directory -j 3 -k $(SIGNOFF_ECO_INPUTS) $(SIGNOFF_OWN_CHECKS) bench-eco lint
