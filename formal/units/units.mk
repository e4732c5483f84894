# Unit proofs

UNITS_DIR := $(PROJECT_DIR)/formal/units
UNITS_BUILD ?= $(PROJECT_DIR)/build/formal/units
UNITS_PROOFS := xbar coalesce_rank coalesce bank_read bank_op
UNITS_BOUNDED := bank_capture

.PHONY: formal-units

# Prove each job on the RTL, then require a counterexample on its broken copy
# sby exits 0 on a pass and 2 on a failure with a trace, so any other code
# (timeout, unknown, error) fails the target as well.
formal-units:
	@mkdir -p $(UNITS_BUILD)
	@$(PYTHON) $(UNITS_DIR)/break_copies.py $(PROJECT_DIR)/rtl $(UNITS_BUILD)/broken
	@export PROJECT_DIR=$(PROJECT_DIR) UNITS_BUILD=$(UNITS_BUILD); failed=0; \
	for job in $(UNITS_PROOFS) $(UNITS_BOUNDED); do \
	  for task in proof broken; do \
	    echo "formal-units: $$job $$task ..."; \
	    sby -f -d $(UNITS_BUILD)/$$job-$$task $(UNITS_DIR)/$$job.sby $$task > $(UNITS_BUILD)/$$job-$$task.log 2>&1; \
	    rc=$$?; want=0; [ $$task = broken ] && want=2; \
	    status=$$(grep -o 'DONE ([A-Z]*' $(UNITS_BUILD)/$$job-$$task.log | tail -1 | cut -c7-); \
	    if [ $$rc -eq $$want ]; then echo "formal-units: $$job $$task $$status as expected"; \
	    else echo "formal-units: $$job $$task $${status:-no result} (exit $$rc), see $(UNITS_BUILD)/$$job-$$task.log"; failed=1; fi; \
	  done; \
	done; \
	echo "formal-units: $(words $(UNITS_BOUNDED)) job(s) are bounded checks only: $(UNITS_BOUNDED)"; \
	exit $$failed
