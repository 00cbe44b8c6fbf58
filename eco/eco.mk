# REVISION 1: TRANSMIT INHIBIT AS AN ECO

# Revision 1 is a patch on the released sources and a script on the released database.
# The released RTL, scripts and layout stay as they are; the patched RTL is a copy in the
# build folder, synthesised by the release's synthesis script with the release's settings.
ECO = eco1
ECO_DIR = $(BUILD)/$(ECO)
ECO_PATCHES = eco/rtl.patch
ECO_RTL = $(RTL:rtl/%=$(ECO_DIR)/rtl/%)
ECO_NETLIST = $(ECO_DIR)/synth/$(DESIGN).v
ECO_REPORTS = $(ECO_DIR)/reports

eco-sources: $(ECO_DIR)/rtl/.patched

# The copy is made anew whenever a released source or the patch changes.
$(ECO_DIR)/rtl/.patched: $(RTL) $(ECO_PATCHES)
	rm -rf $(ECO_DIR)/rtl
	@mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -d $(ECO_DIR) -p0 --no-backup-if-mismatch --quiet < eco/rtl.patch
	touch $@

$(ECO_RTL): $(ECO_DIR)/rtl/.patched ;

KEY_FILES_eco_synth = tools/synth.tcl $(ECO_RTL) $(SDC_FILES) $(SRAM_LIBS)
KEY_VARS_eco_synth = $(SYNTH_VARS)

$(ECO_NETLIST): $(BUILD)/keys/eco_synth.key
	@mkdir -p $(@D) $(ECO_REPORTS) $(BUILD)/logs
	SYNTH_LIBS="$(LIB_SLOW) $(SRAM_LIBS)" SYNTH_SOURCES="$(ECO_RTL)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_THREADS=$(THREADS) SYNTH_REPORTS=$(ECO_REPORTS) SYNTH_NETLIST=$@.new \
	  $(SYNTH_RUN) > $(BUILD)/logs/eco_synth.log 2>&1 || { tail -n 30 $(BUILD)/logs/eco_synth.log; false; }
	mv $@.new $@

eco-synth: $(ECO_NETLIST)

.PHONY: eco-sources eco-synth

# EDIT

# The edit is derived from the routed netlist of the release and the patched synthesis,
# and made on the release's final database.
ECO_EDITS = $(ECO_DIR)/edits.tcl
ECO_FINAL = $(ECO_DIR)/final/$(DESIGN)

# Setup is repaired with a margin, because the repair sees placement estimates while the
# release around the edit is routed.
export ECO_SETUP_MARGIN ?= 0.4

$(ECO_EDITS): $(FINAL).def $(ECO_NETLIST) flow/eco_derive.py
	@mkdir -p $(ECO_REPORTS)
	$(PYTHON) flow/eco_derive.py $(FINAL).v $(ECO_NETLIST) --lef $(CELL_LEF) $(SRAM_LEFS) --liberty $(LIB_SLOW) \
	  --edits $@.new --report $(ECO_REPORTS)/derive.rpt
	mv $@.new $@

KEY_FILES_eco1 = flow/eco1.tcl flow/open.tcl flow/npc_pairs.tcl flow/save.tcl flow/supplies.tcl $(FINAL).def $(ECO_EDITS) \
  $(SDC_FILES)
KEY_VARS_eco1 = THREADS CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_SEED FILL_CELLS SLEW_MARGIN CAP_MARGIN \
  ECO_SETUP_MARGIN

$(ECO_DIR)/1_edit.odb: $(BUILD)/keys/eco1.key
	@mkdir -p $(ECO_REPORTS) $(BUILD)/logs
	STAGE=eco1 STEP=eco1 STAGE_INPUT=$(FINAL).odb STAGE_OUTPUT=$(ECO_DIR)/1_edit ECO_EDITS=$(ECO_EDITS) \
	  REPORTS=$(ECO_REPORTS) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) flow/eco1.tcl > $(BUILD)/logs/eco1.log 2>&1 || { tail -n 30 $(BUILD)/logs/eco1.log; false; }

$(ECO_FINAL).def: $(ECO_DIR)/1_edit.odb flow/final.tcl
	@mkdir -p $(@D)
	STAGE=final STEP=final STAGE_INPUT=$(ECO_DIR)/1_edit.odb FINAL=$(ECO_FINAL) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) flow/final.tcl > $(BUILD)/logs/eco1_final.log 2>&1 || { tail -n 30 $(BUILD)/logs/eco1_final.log; false; }

$(ECO_FINAL).odb $(ECO_FINAL).v: $(ECO_FINAL).def ;

$(ECO_FINAL).gds: $(ECO_FINAL).def flow/gds_merge.py $(CELL_GDS) $(SRAM_GDS)
	$(GDS_RUN) -rd layout_def=$(ECO_FINAL).def -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	  -rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd tech=$(GDS_TECH) -rd out=$@.new -r flow/gds_merge.py \
	  > $(BUILD)/logs/eco1_gds.log 2>&1 || { tail -n 30 $(BUILD)/logs/eco1_gds.log; false; }
	mv $@.new $@

eco-derive: $(ECO_EDITS)
eco-layout: $(ECO_FINAL).def $(ECO_FINAL).gds

.PHONY: eco-derive eco-layout
include eco/tb.mk

# EXTRACTION AND TIMING

ECO_VIEWS = $(ECO_DIR)/views

$(ECO_VIEWS)/$(DESIGN)_%.spef: $(ECO_FINAL).def flow/extract.tcl
	@mkdir -p $(@D)
	STAGE=extract STEP=extract STAGE_INPUT=$(ECO_FINAL).odb CORNERS=$* SPEF=$@.new PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) flow/extract.tcl > $(BUILD)/logs/eco1_extract_$*.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/eco1_extract_$*.log; false; }
	mv $@.new $@

$(ECO_REPORTS)/final_%.rpt: $(ECO_FINAL).def $(ECO_VIEWS)/$(DESIGN)_slow.spef $(ECO_VIEWS)/$(DESIGN)_fast.spef \
  $(SDC_FILES) flow/report_timing.tcl
	STAGE=report STEP=report_timing STAGE_INPUT=$(ECO_FINAL).odb MODE_SDC=$(SDC_DIR)/$(DESIGN)_$*.sdc CLOCK_TREE_BUILT=1 \
	  PARASITICS=extracted SPEF_FILES="$(ECO_VIEWS)/$(DESIGN)_slow.spef $(ECO_VIEWS)/$(DESIGN)_fast.spef" \
	  REPORTS=$(ECO_REPORTS) PNR_HOOKS=$(PNR_HOOKS) $(PNR_RUN) flow/report_timing.tcl > $@.log 2>&1 \
	  || { tail -n 30 $@.log; false; }
	mv $@.log $@
	grep -E '^(wns|tns|worst|corner)' $@

eco-timing: $(PLACE_MODES:%=$(ECO_REPORTS)/final_%.rpt)

.PHONY: eco-timing
