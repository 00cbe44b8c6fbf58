# CHECKS

SIGNOFF = signoff
SIGNOFF_CONFIG = signoff/sfb.toml

check: model-test unit-tests signoff-function signoff-coverage place signoff-early check-floorplan route check-slack \
  check-held-slew check-clocks check-trunk check-abstract check-exceptions check-power-sources equiv scan-sim xsim xsim-netlist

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

# The whole sign-off of the final layout. SIGNOFF_FLAGS=--record writes the run's figures
# to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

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

# CELL SPACING

# The routed stage's check of the cell pairs that break npc.2, on the final layout.
check-spacing: $(FINAL).def flow/eco_spacing.tcl flow/npc_pairs.tcl
	@mkdir -p $(REPORTS)
	STAGE=check STEP=check_spacing STAGE_INPUT=$(FINAL).odb PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) flow/eco_spacing.tcl > $(REPORTS)/spacing.log 2>&1 || { tail -n 30 $(REPORTS)/spacing.log; false; }
	grep -E '^close pairs' $(REPORTS)/spacing.log

.PHONY: check-spacing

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

# HELD NETS

# Held clock nets over the slew or load limit, which the slew stage lets pass only where
# an item of the row held-slew in signoff/pending names them.
check-held-slew: $(FINAL).def flow/check_misses.py signoff/pending
	$(PYTHON) flow/check_misses.py signoff/pending held-slew held $(REPORTS)/held_slew.rpt

.PHONY: check-held-slew

# CLOCK TREES

# Skew, insertion and root phases against the specification's targets, at every corner.
# Each miss must be named by an item of the row clock-tree in signoff/pending.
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

# HAND-OFF VIEWS

# Each view is read back by the tool that takes it: the abstract, the timing models and
# the netlist with supplies by the layout tool, the GDS by KLayout, and each mode's
# constraints by OpenSTA with the plain netlist and the extraction of the corner. There
# the port slack of the written constraints must be that of the project's own within
# VIEW_SLACK_LIMIT percent, for setup at the slow corner and for hold at the fast one.
VIEW_CHECK ?= $(REPORTS)/views
CHECK_SDC_DIR ?= $(VIEWS)
VIEW_SLACK_LIMIT = 2
STA_RUN = sta -no_init -no_splash -threads $(THREADS) -exit
VIEW_SLACK = $(foreach mode,$(MODES),$(foreach corner,slow fast,\
  $(VIEW_CHECK)/project_$(mode)_$(corner).slack $(VIEW_CHECK)/view_$(mode)_$(corner).slack))

check-views: check-abstract $(VIEW_CHECK)/readback.log $(VIEW_CHECK)/readback_mode_b.log $(VIEW_CHECK)/gds.log $(VIEW_SLACK) \
  $(VIEWS)/$(DESIGN).lef $(VIEW_LIBS) $(VIEW_MODE_B_LIBS) $(VIEW_SDCS) $(FINAL).def flow/check_views.py
	@status=0; \
	grep -hE '^(netlist|abstract|model)' $(VIEW_CHECK)/readback.log $(VIEW_CHECK)/readback_mode_b.log; \
	grep -E '^gds' $(VIEW_CHECK)/gds.log; \
	$(PYTHON) flow/check_views.py abstract $(VIEWS)/$(DESIGN).lef --def $(FINAL).def --macro-lefs $(SRAM_LEFS) \
	  --macro-layers met1 met2 met3 met4 --grid-layers met4 met5 --keepout $(KEEPOUT_SIZE) \
	  --keepout-layers met1 met2 met3 met4 met5 --vertical-layer $(PIN_LAYER_VERTICAL) \
	  --horizontal-layer $(PIN_LAYER_HORIZONTAL) || status=1; \
	$(PYTHON) flow/check_views.py models $(VIEW_LIBS) --lef $(VIEWS)/$(DESIGN).lef \
	  --constraints $(CHECK_SDC_DIR)/$(DESIGN)_mode_a.sdc || status=1; \
	$(PYTHON) flow/check_views.py models $(VIEW_MODE_B_LIBS) --lef $(VIEWS)/$(DESIGN).lef \
	  --constraints $(CHECK_SDC_DIR)/$(DESIGN)_mode_b.sdc || status=1; \
	$(PYTHON) flow/check_views.py constraints $(MODES:%=$(CHECK_SDC_DIR)/$(DESIGN)_%.sdc) || status=1; \
	for mode in $(MODES); do \
	  $(PYTHON) flow/check_views.py slack $$mode --limit $(VIEW_SLACK_LIMIT) \
	    $(VIEW_CHECK)/project_$${mode}_slow.slack $(VIEW_CHECK)/view_$${mode}_slow.slack \
	    $(VIEW_CHECK)/project_$${mode}_fast.slack $(VIEW_CHECK)/view_$${mode}_fast.slack || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL check-views"; exit 1; fi; \
	echo "PASS check-views"

# The block's abstract (outline, pins, keep-out and obstructions) is release 1.1's, so
# the chip sees no change in it. The LEF without its antenna lines must equal release
# 1.1's byte for byte; the antenna figures of each pin follow the wiring behind it and
# are the new layout's own. That sha256 comes from release 1.1's commit rebuilt with
# make views (run RB1).
ABSTRACT_SHA256 = 0f2123f4a054d1a04b9aee26ad7ed57df296847f265cb20f3dc7b13b170f3932

check-abstract: $(VIEWS)/$(DESIGN).lef
	@sum=$$(grep -v ANTENNA $< | sha256sum | cut -c1-64); \
	if [ "$$sum" = "$(ABSTRACT_SHA256)" ]; then \
	  echo "PASS check-abstract: $< without its $$(grep -c ANTENNA $<) antenna lines equals release 1.1's ($$sum)"; \
	else echo "FAIL check-abstract: $< without its antenna lines has sha256 $$sum, release 1.1's $(ABSTRACT_SHA256)"; \
	  exit 1; fi

.PHONY: check-abstract

# Warnings of the layout tool that name a view fail the read-back, as errors do.
$(VIEW_CHECK)/readback.log: $(VIEWS)/$(DESIGN).lef $(VIEW_LIBS) $(VIEWS)/$(DESIGN)_pg.v $(FINAL).def flow/check_views.tcl
	@mkdir -p $(@D)
	VIEW_DIR=$(VIEWS) LAYOUT_DEF=$(FINAL).def CORNERS="$(VIEW_CORNERS)" VIEW_MODEL=$(DESIGN) \
	  $(PNR_RUN) flow/check_views.tcl > $@.new 2>&1 || { tail -n 30 $@.new; false; }
	@if grep -E 'WARNING|ERROR' $@.new | grep -F '$(VIEWS)'; then echo "FAIL read-back of $(VIEWS)"; false; fi
	mv $@.new $@

# The models of the two modes hold the same cell, and the tool warns and mixes them when
# both are loaded, so mode B's are read back in a session of their own.
$(VIEW_CHECK)/readback_mode_b.log: $(VIEWS)/$(DESIGN).lef $(VIEW_MODE_B_LIBS) flow/check_views.tcl
	@mkdir -p $(@D)
	VIEW_DIR=$(VIEWS) CORNERS="$(VIEW_CORNERS)" VIEW_MODEL=$(DESIGN)_mode_b \
	  $(PNR_RUN) flow/check_views.tcl > $@.new 2>&1 || { tail -n 30 $@.new; false; }
	@if grep -E 'WARNING|ERROR' $@.new | grep -F '$(VIEWS)'; then echo "FAIL read-back of $(VIEWS)"; false; fi
	mv $@.new $@

$(VIEW_CHECK)/gds.log: $(VIEWS)/$(DESIGN).gds $(FINAL).def flow/check_gds.py
	@mkdir -p $(@D)
	$(GDS_RUN) -rd gds=$(VIEWS)/$(DESIGN).gds -rd layout_def=$(FINAL).def -rd top=$(DESIGN) \
	  -rd fill="$(FILL_CELLS)" -r flow/check_gds.py > $@.new 2>&1 || { cat $@.new; false; }
	mv $@.new $@

# The project's constraints are read as the layout stages read them. A warning on
# reading the written ones, such as an object not found, fails the check.
define view_slack
$(VIEW_CHECK)/project_%_$(1).slack: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_$(1).spef $(SDC_FILES) flow/port_slack.tcl
	@mkdir -p $$(@D)
	SLACK_SOURCE=project SLACK_LIB=$(LIB_$(2)) SLACK_NETLIST=$(VIEWS)/$(DESIGN).v SLACK_SPEF=$(VIEWS)/$(DESIGN)_$(1).spef \
	  SLACK_SDC=$(SDC_DIR)/$(DESIGN)_$$*.sdc SLACK_REPORT=$$@.new $(STA_RUN) flow/port_slack.tcl > $$@.log 2>&1 \
	  || { tail -n 30 $$@.log; false; }
	mv $$@.new $$@

$(VIEW_CHECK)/view_%_$(1).slack: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_$(1).spef $(CHECK_SDC_DIR)/$(DESIGN)_%.sdc \
  flow/port_slack.tcl
	@mkdir -p $$(@D)
	SLACK_SOURCE=view SLACK_LIB=$(LIB_$(2)) SLACK_NETLIST=$(VIEWS)/$(DESIGN).v SLACK_SPEF=$(VIEWS)/$(DESIGN)_$(1).spef \
	  SLACK_SDC=$(CHECK_SDC_DIR)/$(DESIGN)_$$*.sdc SLACK_REPORT=$$@.new $(STA_RUN) flow/port_slack.tcl > $$@.log 2>&1 \
	  || { tail -n 30 $$@.log; false; }
	@if grep -E '^(Warning|Error)' $$@.log; then echo "FAIL reading $(CHECK_SDC_DIR)/$(DESIGN)_$$*.sdc"; false; fi
	mv $$@.new $$@
endef
$(eval $(call view_slack,slow,SLOW))
$(eval $(call view_slack,fast,FAST))

.PHONY: check-views

# CLOCK TRUNK RULE

# The trunk nets' routing rule, read from the final DEF: double width and spacing on
# met3 and met4, checked against the nets, power grid, pins and SRAMs around them.
check-trunk: $(FINAL).def $(SRAM_LEFS) flow/check_trunk.py
	$(PYTHON) flow/check_trunk.py $(FINAL).def --tech-lef $(TECH_LEF) --lef $(SRAM_LEFS)

.PHONY: check-trunk
