# CHECKS

SIGNOFF = signoff
SIGNOFF_CONFIG = signoff/sfb.toml

check: model-test unit-tests signoff-function place signoff-early check-floorplan route equiv scan-sim xsim

model-test:
	$(PYTHON) model/test_model.py

# Lock, design description, bench and mutants need only the sources.
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

# Constraints and taps on the placed design, in every mode and corner.
signoff-early: $(BUILD)/9_repair.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/9_repair.def

# The whole sign-off on the routed design.
signoff: gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG)

.PHONY: check model-test signoff-function signoff-early signoff
