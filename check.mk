# CHECKS

SIGNOFF = signoff
SIGNOFF_CONFIG = signoff/sfb.toml

check: model-test unit-tests signoff-function signoff-coverage place signoff-early check-floorplan route check-slack \
  check-clocks check-exceptions check-power-sources equiv scan-sim xsim

model-test:
	$(PYTHON) model/test_model.py

# Lock, design description, bench and mutants need only the sources.
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

# Line and branch coverage of every bench run, also from the sources alone.
signoff-coverage:
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff/coverage

# Constraints and taps on the placed design, in every mode and corner.
signoff-early: $(BUILD)/9_repair.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/9_repair.def

# The whole sign-off on the routed design.
signoff: gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG)

.PHONY: check model-test signoff-function signoff-coverage signoff-early signoff

# TIMING EXCEPTIONS

# The exceptions that rest on scan_en, proven on the final netlist in every mode.
EXCEPTION_CHECKS = $(MODES:%=$(REPORTS)/exceptions_%.rpt)

check-exceptions: $(EXCEPTION_CHECKS)

$(REPORTS)/exceptions_%.rpt: $(FINAL).def $(SDC_FILES) flow/check_exceptions.tcl
	STAGE=check STEP=check_exceptions STAGE_INPUT=$(FINAL).odb MODE_SDC=$(SDC_DIR)/$(DESIGN)_$*.sdc \
	  PNR_HOOKS=$(PNR_HOOKS) $(PNR_RUN) flow/check_exceptions.tcl > $@.log 2>&1 || { tail -n 30 $@.log; false; }
	mv $@.log $@
	grep -E '^exception pins' $@

.PHONY: check-exceptions

# POWER SOURCES

# The sign-off's feed points must sit on the straps of the final layout.
check-power-sources: $(FINAL).def flow/power_sources.py $(SIGNOFF_CONFIG)
	$(PYTHON) flow/power_sources.py --check $(FINAL).def $(SIGNOFF_CONFIG)

.PHONY: check-power-sources

# ROUTED SLACK

# Negative slack on the extracted layout fails unless signoff/pending lists it.
check-slack: $(PLACE_MODES:%=$(REPORTS)/final_%.rpt) flow/check_slack.py signoff/pending
	$(PYTHON) flow/check_slack.py signoff/pending routed-slack $(PLACE_MODES:%=$(REPORTS)/final_%.rpt)

.PHONY: check-slack

# CLOCK TREES

# Skew, insertion and root phases against the specification's targets, at every corner.
check-clocks: $(CLOCK_REPORTS) flow/check_misses.py signoff/pending
	$(PYTHON) flow/check_misses.py signoff/pending clock-tree clocks $(CLOCK_REPORTS)

.PHONY: check-clocks

# PIN TABLE

# The pin map by edge, as an RST table from the final DEF.
pin-table: $(REPORTS)/pin_table.rst

$(REPORTS)/pin_table.rst: $(FINAL).def flow/pin_table.py
	@mkdir -p $(@D)
	$(PYTHON) flow/pin_table.py $(FINAL).def > $@.new || { rm -f $@.new; false; }
	mv $@.new $@

.PHONY: pin-table
