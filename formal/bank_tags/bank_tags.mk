# Formal checks of the bank's tag unit

FORMAL_BANK_TAGS_BUILD ?= $(PROJECT_DIR)/build/formal/bank_tags

.PHONY: formal-bank-tags

# Prove the tag unit's properties and fail them on broken copies
formal-bank-tags:
	PYTHON=$(or $(PYTHON),python3) $(PROJECT_DIR)/formal/bank_tags/run_checks.sh $(PROJECT_DIR)/rtl $(FORMAL_BANK_TAGS_BUILD)
