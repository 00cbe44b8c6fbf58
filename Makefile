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
export SHIFT_SDC ?= $(SDC_DIR)/$(DESIGN)_shift.sdc

KIT = $(abspath $(BUILD)/kit)
export SRAM_LIBS = $(SRAM_MASTERS:%=$(abspath $(KIT))/%.lib)
export SRAM_LEFS = $(SRAM_MASTERS:%=$(abspath $(KIT))/%.lef)
export NETLIST = $(BUILD)/synth/$(DESIGN).v
export REPORTS = $(BUILD)/reports
export SPEF_DIR = $(BUILD)/parasitics
FINAL = $(BUILD)/final/$(DESIGN)
VIEWS = $(BUILD)/views

all: cell-count place power-grid congestion cts route gds views clock-report

synth: $(NETLIST) cell-count
floorplan: $(BUILD)/6_scan_swap.odb
place: $(BUILD)/9_repair.odb place-reports
cts: $(BUILD)/11_cts_repair.odb tree-reports
route: $(FINAL).def route-reports
gds: $(FINAL).gds

.PHONY: all synth floorplan place place-reports power-grid congestion check-floorplan cell-count \
  cts tree-reports route route-reports gds views clock-report tool-versions clean FORCE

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
KEY_FILES_$(1) = flow/$(3).tcl flow/open.tcl flow/npc_pairs.tcl flow/save.tcl flow/supplies.tcl $(wildcard $(PNR_HOOKS)/$(3).tcl) $(2)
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
$(eval $(call stage,10_cts,$(BUILD)/9_repair.odb flow/clock_trunk.tcl,cts,$(CTS_VARS)))
$(eval $(call stage,11_cts_repair,$(BUILD)/10_cts.odb $(SDC_FILES),cts_repair,$(CTS_REPAIR_VARS)))
$(eval $(call stage,12_global_route,$(BUILD)/11_cts_repair.odb $(SDC_FILES),global_route,$(GLOBAL_ROUTE_VARS)))
$(eval $(call stage,13_antenna,$(BUILD)/12_global_route.odb,antenna,$(ANTENNA_VARS)))
$(eval $(call stage,14_detail_route,$(BUILD)/13_antenna.odb,detail_route,$(DETAIL_ROUTE_VARS)))
$(eval $(call stage,15_fill,$(BUILD)/14_detail_route.odb,fill,$(FILL_VARS)))
$(eval $(call stage,16_eco,$(BUILD)/15_fill.odb $(SDC_FILES),eco,$(ECO_VARS)))
$(eval $(call stage,17_eco_shift,$(BUILD)/16_eco.odb $(SDC_FILES) flow/eco.tcl,eco_shift,$(ECO_VARS)))
$(eval $(call stage,18_eco_slew,$(BUILD)/17_eco_shift.odb $(SDC_FILES),eco_slew,$(ECO_SLEW_VARS) HELD_SLEW_ITEMS))
$(eval $(call stage,19_spacing,$(BUILD)/18_eco_slew.odb,eco_spacing,$(SPACING_VARS)))

# FINAL LAYOUT

# The routed database is written as the hand-off DEF, database and netlist before any
# extraction reads it.
KEY_FILES_final = flow/final.tcl flow/open.tcl $(BUILD)/19_spacing.odb
KEY_VARS_final = DESIGN

$(FINAL).def: $(BUILD)/keys/final.key
	@mkdir -p $(@D) $(BUILD)/logs
	STAGE=final STEP=final STAGE_INPUT=$(BUILD)/19_spacing.odb FINAL=$(FINAL) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) flow/final.tcl > $(BUILD)/logs/final.log 2>&1 || { tail -n 30 $(BUILD)/logs/final.log; false; }

# The database comes with the DEF.
$(FINAL).odb: $(FINAL).def ;

$(FINAL).gds: $(FINAL).def flow/gds_merge.py $(CELL_GDS) $(SRAM_GDS)
	$(GDS_RUN) -rd layout_def=$(FINAL).def -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	  -rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd tech=$(GDS_TECH) -rd out=$@.new -r flow/gds_merge.py \
	  > $(BUILD)/logs/gds.log 2>&1 || { tail -n 30 $(BUILD)/logs/gds.log; false; }
	mv $@.new $@

# HAND-OFF VIEWS

# Each corner is extracted and modelled in a session of its own, with only that corner's
# libraries loaded, so that no view takes another corner's delays.
VIEW_SPEFS = $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef)
VIEW_LIBS = $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib)
VIEW_MODE_B_LIBS = $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_mode_b_%.lib)
VIEW_SDCS = $(MODES:%=$(VIEWS)/$(DESIGN)_%.sdc)
VIEW_NETLISTS = $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v

views: $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_MODE_B_LIBS) \
  $(VIEW_SDCS)

# The final GDS already holds the fill cells, so the view is a hard link to it.
$(VIEWS)/$(DESIGN).gds: $(FINAL).gds
	@mkdir -p $(@D)
	ln -f $< $@

$(VIEWS)/$(DESIGN)_%.spef: $(FINAL).def flow/extract.tcl
	@mkdir -p $(@D)
	STAGE=extract STEP=extract STAGE_INPUT=$(FINAL).odb CORNERS=$* SPEF=$@.new PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) flow/extract.tcl > $(BUILD)/logs/extract_$*.log 2>&1 || { tail -n 30 $(BUILD)/logs/extract_$*.log; false; }
	mv $@.new $@

# The timing models come from constraints without the port drivers, which would count
# into every arc of the model. The copies stand in the build folder, outside the views.
MODEL_SDC_DIR = $(BUILD)/model_constraints

$(MODEL_SDC_DIR)/%: $(SDC_DIR)/%
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

MODEL_SDCS = $(SDC_FILES:$(SDC_DIR)/%=$(MODEL_SDC_DIR)/%)

# The mode A models keep the names they were first handed off under.
$(VIEW_LIBS): $(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef flow/views.tcl $(MODEL_SDCS)
	STAGE=views STEP=views STAGE_INPUT=$(FINAL).odb CORNERS=$* SPEF_FILES=$< MODE_SDC=$(MODEL_SDC_DIR)/$(DESIGN)_mode_a.sdc \
	  LIBERTY=$@.new MODEL_NAME=$(DESIGN)_$* PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) flow/views.tcl > $(BUILD)/logs/views_$*.log 2>&1 || { tail -n 30 $(BUILD)/logs/views_$*.log; false; }
	mv $@.new $@

$(VIEW_MODE_B_LIBS): $(VIEWS)/$(DESIGN)_mode_b_%.lib: $(VIEWS)/$(DESIGN)_%.spef flow/views.tcl $(MODEL_SDCS)
	STAGE=views STEP=views STAGE_INPUT=$(FINAL).odb CORNERS=$* SPEF_FILES=$< MODE_SDC=$(MODEL_SDC_DIR)/$(DESIGN)_mode_b.sdc \
	  LIBERTY=$@.new MODEL_NAME=$(DESIGN)_mode_b_$* PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) flow/views.tcl > $(BUILD)/logs/views_mode_b_$*.log 2>&1 || { tail -n 30 $(BUILD)/logs/views_mode_b_$*.log; false; }
	mv $@.new $@

# The project's constraints pick the register that a port budget refers to in each
# session anew. The view is written with the slow and fast corners loaded together, so
# that its reference lies near the mean arrival at both.
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef flow/views.tcl $(SDC_FILES)
	STAGE=views STEP=views STAGE_INPUT=$(FINAL).odb CORNERS="slow fast" \
	  SPEF_FILES="$(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef" MODE_SDC=$(SDC_DIR)/$(DESIGN)_$*.sdc \
	  SDC=$@.new PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) flow/views.tcl > $(BUILD)/logs/views_$*.log 2>&1 || { tail -n 30 $(BUILD)/logs/views_$*.log; false; }
	mv $@.new $@

$(VIEWS)/$(DESIGN).lef: $(FINAL).def flow/views.tcl
	@mkdir -p $(@D)
	STAGE=views STEP=views STAGE_INPUT=$(FINAL).odb CORNERS=typical ABSTRACT=$@.new PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) flow/views.tcl > $(BUILD)/logs/views_lef.log 2>&1 || { tail -n 30 $(BUILD)/logs/views_lef.log; false; }
	mv $@.new $@

$(VIEW_NETLISTS) &: $(FINAL).def flow/views.tcl
	@mkdir -p $(VIEWS)
	STAGE=views STEP=views STAGE_INPUT=$(FINAL).odb CORNERS=typical NETLIST_VIEW=$(VIEWS)/$(DESIGN).v.new \
	  POWER_NETLIST_VIEW=$(VIEWS)/$(DESIGN)_pg.v.new PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) flow/views.tcl > $(BUILD)/logs/views_netlists.log 2>&1 || { tail -n 30 $(BUILD)/logs/views_netlists.log; false; }
	mv $(VIEWS)/$(DESIGN).v.new $(VIEWS)/$(DESIGN).v
	mv $(VIEWS)/$(DESIGN)_pg.v.new $(VIEWS)/$(DESIGN)_pg.v

# CLOCK REPORT

# The tree is measured at each corner in a session of its own, in both functional
# modes, since mode B reaches the core root through the other mux branch. Misses are
# judged against the open items by check-clocks.
CLOCK_REPORTS = $(foreach m,mode_a mode_b,$(VIEW_CORNERS:%=$(REPORTS)/clock_$(m)_%.rpt))

clock-report: $(CLOCK_REPORTS)

define clock_report
$(REPORTS)/clock_$(1)_%.rpt: $(VIEWS)/$(DESIGN)_%.spef flow/clock_report.tcl $(SDC_FILES)
	@mkdir -p $$(@D)
	STAGE=clock_report STEP=clock_report STAGE_INPUT=$(FINAL).odb SPEF_FILES=$$< \
	  MODE_SDC=$(SDC_DIR)/$(DESIGN)_$(1).sdc \
	  CLOCK_CORNER=$$* CLOCK_REPORT=$$@.new PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) flow/clock_report.tcl > $(BUILD)/logs/clock_$(1)_$$*.log 2>&1; status=$$$$?; \
	  if [ -f $$@.new ]; then cat $$@.new; else tail -n 30 $(BUILD)/logs/clock_$(1)_$$*.log; fi; \
	  if [ $$$$status -eq 0 ]; then mv $$@.new $$@; else mv -f $$@.new $$@.failed 2>/dev/null; exit 1; fi
endef
$(foreach m,mode_a mode_b,$(eval $(call clock_report,$(m))))

# TIMING REPORTS

PLACE_MODES = $(foreach m,$(MODES),$(if $(wildcard $(SDC_DIR)/$(DESIGN)_$(m).sdc),$(m)))

place-reports: $(PLACE_MODES:%=$(REPORTS)/place_%.rpt) $(REPORTS)/place.png

$(REPORTS)/place_%.rpt: $(BUILD)/9_repair.odb $(SDC_FILES) flow/report_timing.tcl
	STAGE=report STEP=report_timing STAGE_INPUT=$< MODE_SDC=$(SDC_DIR)/$(DESIGN)_$*.sdc PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) flow/report_timing.tcl > $@.log 2>&1 || { tail -n 30 $@.log; false; }
	mv $@.log $@
	grep -E '^(wns|tns|worst)' $@

# After the tree each mode is timed with propagated clocks: on placement estimates after
# the post-tree repair, on global routes, and on the extracted layout at the end.
tree-reports: $(PLACE_MODES:%=$(REPORTS)/tree_%.rpt)
route-reports: $(PLACE_MODES:%=$(REPORTS)/global_route_%.rpt) $(PLACE_MODES:%=$(REPORTS)/final_%.rpt) \
  $(REPORTS)/final.png

$(REPORTS)/tree_%.rpt: $(BUILD)/11_cts_repair.odb $(SDC_FILES) flow/report_timing.tcl
	STAGE=report STEP=report_timing STAGE_INPUT=$< MODE_SDC=$(SDC_DIR)/$(DESIGN)_$*.sdc CLOCK_TREE_BUILT=1 \
	  PARASITICS=placement PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) flow/report_timing.tcl > $@.log 2>&1 || { tail -n 30 $@.log; false; }
	mv $@.log $@
	grep -E '^(wns|tns|worst|corner)' $@

$(REPORTS)/global_route_%.rpt: $(BUILD)/12_global_route.odb $(SDC_FILES) flow/report_timing.tcl
	STAGE=report STEP=report_timing STAGE_INPUT=$< MODE_SDC=$(SDC_DIR)/$(DESIGN)_$*.sdc CLOCK_TREE_BUILT=1 \
	  PARASITICS=global_routing PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) flow/report_timing.tcl > $@.log 2>&1 || { tail -n 30 $@.log; false; }
	mv $@.log $@
	grep -E '^(wns|tns|worst|corner)' $@

$(REPORTS)/final_%.rpt: $(FINAL).def $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef $(SDC_FILES) \
  flow/report_timing.tcl
	STAGE=report STEP=report_timing STAGE_INPUT=$(FINAL).odb MODE_SDC=$(SDC_DIR)/$(DESIGN)_$*.sdc CLOCK_TREE_BUILT=1 \
	  PARASITICS=extracted SPEF_FILES="$(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef" \
	  PNR_HOOKS=$(PNR_HOOKS) $(PNR_RUN) flow/report_timing.tcl > $@.log 2>&1 || { tail -n 30 $@.log; false; }
	mv $@.log $@
	grep -E '^(wns|tns|worst|corner)' $@

$(REPORTS)/final.png: $(FINAL).def flow/image.tcl
	IMAGE_DEF=$(FINAL).def IMAGE=$@ $(IMAGE_RUN) flow/image.tcl > $(BUILD)/logs/final_image.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/final_image.log; false; }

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

include tools/checks.mk
include tools/sim.mk
include check.mk
include releases.mk
