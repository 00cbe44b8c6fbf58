.DEFAULT_GOAL = all

BUILD ?= build
SDC_DIR ?= constraints
PYTHON ?= python3

include flow/settings.mk
include tools/tools.mk

RTL ?= $(sort $(wildcard rtl/*.sv))
MODES = mode_a mode_b shift
SDC_FILES = $(wildcard $(SDC_DIR)/*.sdc $(SDC_DIR)/*.tcl)
export FLOW_SDC ?= $(SDC_DIR)/$(DESIGN)_mode_a.sdc

KIT = $(BUILD)/kit
export SRAM_LIBS = $(SRAM_MASTERS:%=$(abspath $(KIT))/%.lib)
export SRAM_LEFS = $(SRAM_MASTERS:%=$(abspath $(KIT))/%.lef)
export NETLIST = $(BUILD)/synth/$(DESIGN).v
export REPORTS = $(BUILD)/reports

all: cell-count place power-grid congestion

synth: $(NETLIST) cell-count
floorplan: $(BUILD)/6_scan_swap.odb
place: $(BUILD)/9_repair.odb place-reports

.PHONY: all synth floorplan place place-reports power-grid congestion check-floorplan cell-count \
  tool-versions clean FORCE

# KIT VIEWS

# The SRAM views are run-time copies of the kit's: the Liberty without the 0.04 ns
# slew limit on address and mask pins, which no cell meets, and the LEF with an antenna
# gate area on every input, which the kit's LEF lacks.
$(KIT)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(KIT)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# INPUT KEYS

# A stage runs again only when the content of its inputs or the value of its settings
# changes: each key holds their hashes and is rewritten only when these differ.
.SECONDEXPANSION:
$(BUILD)/keys/%.key: $$(KEY_FILES_$$*) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(KEY_FILES_$*); printf '%s\n' $(foreach v,$(KEY_VARS_$*),'$(v)=$($(v))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# SYNTHESIS

KEY_FILES_synth = tools/synth.tcl $(RTL) $(SDC_FILES) $(SRAM_LIBS)
KEY_VARS_synth = $(SYNTH_VARS)

$(NETLIST): $(BUILD)/keys/synth.key
	@mkdir -p $(@D) $(REPORTS) $(BUILD)/logs
	SYNTH_LIBS="$(LIB_SLOW) $(SRAM_LIBS)" SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_THREADS=$(THREADS) SYNTH_REPORTS=$(REPORTS) SYNTH_NETLIST=$@.new \
	  $(SYNTH_RUN) > $(BUILD)/logs/synth.log 2>&1 || { tail -n 30 $(BUILD)/logs/synth.log; false; }
	mv $@.new $@

$(REPORTS)/cells_by_unit.txt: $(NETLIST) flow/cell_count.py
	$(PYTHON) flow/cell_count.py $(NETLIST) > $@

cell-count: $(REPORTS)/cells_by_unit.txt
	@cat $<

# LAYOUT STAGES

# Each stage reads the database of the one before, runs its script and writes a
# database and a DEF of its own.
define stage
KEY_FILES_$(1) = flow/$(3).tcl flow/open.tcl flow/save.tcl flow/supplies.tcl $(wildcard $(PNR_HOOKS)/$(3).tcl) $(2)
KEY_VARS_$(1) = $(4) THREADS CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER

$(BUILD)/$(1).odb: $(BUILD)/keys/$(1).key
	@mkdir -p $(REPORTS) $(BUILD)/logs
	STAGE=$(1) STEP=$(3) STAGE_INPUT="$(2)" STAGE_OUTPUT=$(BUILD)/$(1) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) flow/$(3).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(BUILD)/logs/$(1).log; false; }
endef

$(eval $(call stage,1_floorplan,$(NETLIST) $(SDC_FILES) $(SRAM_LEFS) $(SRAM_LIBS),floorplan,$(FLOORPLAN_VARS)))
$(eval $(call stage,2_macros,$(BUILD)/1_floorplan.odb,macros,$(MACROS_VARS)))
$(eval $(call stage,3_blockages,$(BUILD)/2_macros.odb,blockages,$(BLOCKAGES_VARS)))
$(eval $(call stage,4_pins,$(BUILD)/3_blockages.odb,pins,$(PINS_VARS)))
$(eval $(call stage,5_pdn,$(BUILD)/4_pins.odb,pdn,$(PDN_VARS)))
$(eval $(call stage,6_scan_swap,$(BUILD)/5_pdn.odb,scan_swap,$(SCAN_VARS)))
$(eval $(call stage,7_place,$(BUILD)/6_scan_swap.odb,place,$(PLACE_VARS)))
$(eval $(call stage,8_scan_stitch,$(BUILD)/7_place.odb,scan_stitch,$(SCAN_VARS)))
$(eval $(call stage,9_repair,$(BUILD)/8_scan_stitch.odb,repair,$(REPAIR_VARS)))

# PLACEMENT REPORTS

PLACE_MODES = $(foreach m,$(MODES),$(if $(wildcard $(SDC_DIR)/$(DESIGN)_$(m).sdc),$(m)))

place-reports: $(PLACE_MODES:%=$(REPORTS)/place_%.rpt) $(REPORTS)/place.png

$(REPORTS)/place_%.rpt: $(BUILD)/9_repair.odb $(SDC_FILES) flow/report_timing.tcl
	STAGE=report STEP=report_timing STAGE_INPUT=$< MODE_SDC=$(SDC_DIR)/$(DESIGN)_$*.sdc PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) flow/report_timing.tcl > $@.log 2>&1 || { tail -n 30 $@.log; false; }
	mv $@.log $@
	grep -E '^(wns|tns|worst)' $@

$(REPORTS)/place.png: $(BUILD)/9_repair.odb flow/image.tcl
	IMAGE_DEF=$(BUILD)/9_repair.def IMAGE=$@ $(IMAGE_RUN) flow/image.tcl > $(BUILD)/logs/image.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/image.log; false; }

$(REPORTS)/power_grid.rpt: $(BUILD)/9_repair.odb flow/report_power_grid.tcl
	STAGE=report STEP=report_power_grid STAGE_INPUT=$< CORNERS=typical PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) flow/report_power_grid.tcl > $@.log 2>&1 || { tail -n 30 $@.log; false; }
	mv $@.log $@
	grep -E 'sources|Worstcase|Average|drop|Total' $@

power-grid: $(REPORTS)/power_grid.rpt

$(REPORTS)/global_route.rpt: $(BUILD)/9_repair.odb flow/report_congestion.tcl
	STAGE=report STEP=report_congestion STAGE_INPUT=$< PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) flow/report_congestion.tcl > $@.log 2>&1 || { tail -n 30 $@.log; false; }
	mv $@.log $@
	grep -E '^routable' $@

congestion: $(REPORTS)/global_route.rpt

# CHECKS

check-floorplan: $(BUILD)/9_repair.odb
	$(PYTHON) flow/check_floorplan.py $(BUILD)/9_repair.def

clean:
	rm -rf $(BUILD)/*
