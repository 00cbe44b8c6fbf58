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

# The release's build record. The release's synthesis is run again with its script,
# settings and sources unchanged, and writes after the build the record of how it built
# its operators and which polarity its registers took. Its netlist must equal the
# release's byte for byte, or the record is not the release's and the step stops.
ECO_RECORD_DIR = $(ECO_DIR)/release_synth
ECO_BUILD_RECORD = $(ECO_RECORD_DIR)/build_record.txt

KEY_FILES_eco_record = tools/synth.tcl $(SYNTH_FOLLOW_SCRIPTS) $(RTL) $(SDC_FILES) $(SRAM_LIBS)
KEY_VARS_eco_record = $(SYNTH_VARS) THREADS

$(ECO_BUILD_RECORD): $(BUILD)/keys/eco_record.key $(NETLIST)
	@mkdir -p $(ECO_RECORD_DIR)/reports $(BUILD)/logs
	rm -f $@ $(ECO_RECORD_DIR)/$(DESIGN).v
	SYNTH_LIBS="$(LIB_SLOW) $(SRAM_LIBS)" SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_THREADS=$(THREADS) SYNTH_REPORTS=$(ECO_RECORD_DIR)/reports SYNTH_NETLIST=$(ECO_RECORD_DIR)/$(DESIGN).v \
	SYNTH_BUILD_RECORD=$@.new \
	  $(SYNTH_RECORD_RUN) > $(BUILD)/logs/eco_record.log 2>&1 || { tail -n 30 $(BUILD)/logs/eco_record.log; false; }
	sha256sum $(NETLIST) $(ECO_RECORD_DIR)/$(DESIGN).v | tee $(ECO_RECORD_DIR)/netlists.sha256
	@if cmp -s $(NETLIST) $(ECO_RECORD_DIR)/$(DESIGN).v; then \
	  echo "PASS the rerun of the release's synthesis equals its netlist byte for byte"; \
	else echo "FAIL the rerun of the release's synthesis differs from its netlist: its build record is not the release's"; \
	  rm -f $@.new; exit 1; fi
	@test -s $@.new || { echo "FAIL no build record written"; exit 1; }
	mv $@.new $@

eco-record: $(ECO_BUILD_RECORD)

# The patched copy is synthesised by the release's script and settings. With
# ECO_FOLLOW_RELEASE=1 it also builds its operators after the release's build record,
# where they are the same and lead to the same registers and ports (run ECO4). Revision 1
# as released (ECO3) is the edit from the patched synthesis without the record: the
# record left the multiplier that the sign-off's proof cannot decide as it was, and its
# edit moved part of the core clock tree by 12 ps (run ECO4).
ECO_FOLLOW_RELEASE ?= 0
ECO_SYNTH_RUN = $(if $(filter 1,$(ECO_FOLLOW_RELEASE)),$(SYNTH_FOLLOW_RUN),$(SYNTH_RUN))

KEY_FILES_eco_synth = tools/synth.tcl $(ECO_RTL) $(SDC_FILES) $(SRAM_LIBS) \
  $(if $(filter 1,$(ECO_FOLLOW_RELEASE)),$(SYNTH_FOLLOW_SCRIPTS) $(ECO_BUILD_RECORD))
KEY_VARS_eco_synth = $(SYNTH_VARS) ECO_FOLLOW_RELEASE

$(ECO_NETLIST): $(BUILD)/keys/eco_synth.key
	@mkdir -p $(@D) $(ECO_REPORTS) $(BUILD)/logs
	SYNTH_LIBS="$(LIB_SLOW) $(SRAM_LIBS)" SYNTH_SOURCES="$(ECO_RTL)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_THREADS=$(THREADS) SYNTH_REPORTS=$(ECO_REPORTS) SYNTH_NETLIST=$@.new SYNTH_BUILD_RECORD=$(ECO_BUILD_RECORD) \
	  $(ECO_SYNTH_RUN) > $(BUILD)/logs/eco_synth.log 2>&1 || { tail -n 30 $(BUILD)/logs/eco_synth.log; false; }
	mv $@.new $@

eco-synth: $(ECO_NETLIST)

.PHONY: eco-sources eco-record eco-synth

# MULTIPLIER CONES

# The WOLA multipliers of the release's synthesis and of the patched synthesis, compared
# cone by cone at the stage where the operators become cells and in the netlists, to show
# which multipliers the two builds make differently. The designs are read by Yosys as
# generic cells and written as JSON for the comparison.
ECO_CONE_DIR = $(ECO_DIR)/cones
ECO_CONE_STAGES = cells.v $(DESIGN).v
CONE_READ = yosys -q -p 'read_liberty -lib $(LIB_SLOW) $(SRAM_LIBS); read_verilog $(1); hierarchy -top $(DESIGN); write_json $(2)'

$(ECO_CONE_DIR)/release_%.json: $(NETLIST)
	@mkdir -p $(@D)
	$(call CONE_READ,$(if $(filter $(DESIGN),$*),$(NETLIST),$(dir $(NETLIST))stages/$*.v),$@.new)
	mv $@.new $@

$(ECO_CONE_DIR)/patched_%.json: $(ECO_NETLIST)
	@mkdir -p $(@D)
	$(call CONE_READ,$(if $(filter $(DESIGN),$*),$(ECO_NETLIST),$(dir $(ECO_NETLIST))stages/$*.v),$@.new)
	mv $@.new $@

$(ECO_REPORTS)/multiplier_cones.txt: $(foreach s,$(basename $(ECO_CONE_STAGES)),$(ECO_CONE_DIR)/release_$(s).json \
  $(ECO_CONE_DIR)/patched_$(s).json) flow/multiplier_cones.py
	$(PYTHON) flow/multiplier_cones.py --show 'u_wola.g_term[0].u_mult_i' --show 'u_wola.g_term[5].u_mult_q' \
	  $(foreach s,$(basename $(ECO_CONE_STAGES)),--stage $(s) $(ECO_CONE_DIR)/release_$(s).json $(ECO_CONE_DIR)/patched_$(s).json) \
	  > $@.new
	mv $@.new $@
	grep -E '^(stage|first|no multiplier)' $@

eco-cones: $(ECO_REPORTS)/multiplier_cones.txt

.PHONY: eco-cones

# EDIT

# The edit is derived from the routed netlist of the release and the patched synthesis,
# and made on the release's final database. Its path is named here and not taken from
# FINAL, which the view targets of revision 1 set to the edited layout.
ECO_START = $(BUILD)/final/$(DESIGN)
ECO_EDITS = $(ECO_DIR)/edits.tcl
ECO_FINAL = $(ECO_DIR)/final/$(DESIGN)

# Setup is repaired with a margin, because the repair sees placement estimates while the
# release around the edit is routed.
export ECO_SETUP_MARGIN ?= 0.4

# Setup repair of the edit prices area low: the edit is small and the core has room.
export ECO_AREA_PER_PERIOD ?= 30

# The second step mends the routed edit on its extracted wires, up to this setup slack at
# the edit's endpoints, in at most this many rounds.
export ECO1_SETUP_AIM ?= 0.2
export ECO1_TIMING_ROUNDS ?= 3

$(ECO_EDITS): $(ECO_START).def $(ECO_NETLIST) flow/eco_derive.py
	@mkdir -p $(ECO_REPORTS)
	$(PYTHON) flow/eco_derive.py $(ECO_START).v $(ECO_NETLIST) --lef $(CELL_LEF) $(SRAM_LEFS) --liberty $(LIB_SLOW) \
	  --edits $@.new --report $(ECO_REPORTS)/derive.rpt --solver "$(SAT_RUN)" --work $(ECO_DIR)/derive
	mv $@.new $@

KEY_FILES_eco1 = flow/eco1.tcl flow/eco_hold.tcl flow/open.tcl flow/npc_pairs.tcl flow/save.tcl flow/supplies.tcl $(ECO_START).def $(ECO_EDITS) \
  $(SDC_FILES)
KEY_VARS_eco1 = THREADS CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_SEED FILL_CELLS SLEW_MARGIN CAP_MARGIN \
  ECO_SETUP_MARGIN ECO_AREA_PER_PERIOD

$(ECO_DIR)/1_edit.odb: $(BUILD)/keys/eco1.key
	@mkdir -p $(ECO_REPORTS) $(BUILD)/logs
	STAGE=eco1 STEP=eco1 STAGE_INPUT=$(ECO_START).odb STAGE_OUTPUT=$(ECO_DIR)/1_edit ECO_EDITS=$(ECO_EDITS) \
	  REPORTS=$(ECO_REPORTS) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) flow/eco1.tcl > $(BUILD)/logs/eco1.log 2>&1 || { tail -n 30 $(BUILD)/logs/eco1.log; false; }

$(ECO_DIR)/1_edit.cells $(ECO_DIR)/1_edit.ways: $(ECO_DIR)/1_edit.odb ;

# Second step: the routed edit is extracted, and the edit's own cells and nets are
# mended where the extracted wires miss.
KEY_FILES_eco1_timing = flow/eco1_timing.tcl flow/eco_hold.tcl flow/open.tcl flow/save.tcl flow/supplies.tcl \
  $(ECO_DIR)/1_edit.odb $(ECO_DIR)/1_edit.cells $(ECO_DIR)/1_edit.ways $(SDC_FILES)
KEY_VARS_eco1_timing = THREADS CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_SEED FILL_CELLS SLEW_MARGIN \
  CAP_MARGIN ECO_AREA_PER_PERIOD ECO1_SETUP_AIM ECO1_TIMING_ROUNDS ECO_HOLD_MARGIN

$(ECO_DIR)/2_timing.odb: $(BUILD)/keys/eco1_timing.key
	@mkdir -p $(ECO_REPORTS) $(BUILD)/logs
	STAGE=eco1_timing STEP=eco1_timing STAGE_INPUT=$(ECO_DIR)/1_edit.odb STAGE_OUTPUT=$(ECO_DIR)/2_timing \
	  ECO_CELL_LIST=$(ECO_DIR)/1_edit.cells ECO_WAY_LIST=$(ECO_DIR)/1_edit.ways ECO_SPEF_DIR=$(ECO_DIR)/parasitics REPORTS=$(ECO_REPORTS) \
	  PNR_HOOKS=$(PNR_HOOKS) $(PNR_RUN) flow/eco1_timing.tcl > $(BUILD)/logs/eco1_timing.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/eco1_timing.log; false; }

$(ECO_FINAL).def: $(ECO_DIR)/2_timing.odb flow/final.tcl
	@mkdir -p $(@D)
	STAGE=final STEP=final STAGE_INPUT=$(ECO_DIR)/2_timing.odb FINAL=$(ECO_FINAL) PNR_HOOKS=$(PNR_HOOKS) \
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

# The clock reports read the extractions through a pattern, which would make them
# intermediate files.
.SECONDARY: $(VIEW_CORNERS:%=$(ECO_VIEWS)/$(DESIGN)_%.spef)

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

# OWN CHECKS ON THE EDITED LAYOUT

# The chain table of the edit is the release's with each inserted flop counted on the
# chain of the flop before it; the edited netlist is traced against it.
ECO_SCAN_DIR = $(ECO_DIR)/scan

$(ECO_REPORTS)/scan_chains.rpt $(ECO_SCAN_DIR)/chains.txt &: $(ECO_FINAL).v $(ECO_START).v $(REPORTS)/scan_chains.rpt \
  $(ECO_DIR)/1_edit.odb flow/scan_chains.py
	@mkdir -p $(ECO_SCAN_DIR)
	$(PYTHON) flow/scan_chains.py $(ECO_FINAL).v $(ECO_REPORTS)/scan_chains.rpt $(ECO_SCAN_DIR)/chains.txt.new \
	  --release-netlist $(ECO_START).v --release-report $(REPORTS)/scan_chains.rpt \
	  --edit-report $(ECO_REPORTS)/eco1_edit.rpt
	mv $(ECO_SCAN_DIR)/chains.txt.new $(ECO_SCAN_DIR)/chains.txt

eco-scan-chains: $(ECO_SCAN_DIR)/chains.txt

# The clock trees of the edited layout, measured as the release's are, at every corner
# and in both functional modes, and compared with the release's. The other clocks' arrivals
# have a looser bound, about 1 % of the packet clock's insertion at ss, since coupling of
# the edit's wires to its root moved its whole tree by up to 25 ps with its skew unchanged
# (run ECO3).
ECO_CLOCK_TOLERANCE ?= 0.005
ECO_INSERTION_TOLERANCE ?= 0.030
ECO_NEW_REGISTERS = 3
ECO_CLOCK_REPORTS = $(foreach m,mode_a mode_b,$(VIEW_CORNERS:%=$(ECO_REPORTS)/clock_$(m)_%.rpt))

define eco_clock_report
$(ECO_REPORTS)/clock_$(1)_%.rpt: $(ECO_VIEWS)/$(DESIGN)_%.spef flow/clock_report.tcl $(SDC_FILES)
	@mkdir -p $$(@D)
	STAGE=clock_report STEP=clock_report STAGE_INPUT=$(ECO_FINAL).odb SPEF_FILES=$$< \
	  MODE_SDC=$(SDC_DIR)/$(DESIGN)_$(1).sdc \
	  CLOCK_CORNER=$$* CLOCK_REPORT=$$@.new PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) flow/clock_report.tcl > $(BUILD)/logs/eco1_clock_$(1)_$$*.log 2>&1; status=$$$$?; \
	  if [ -f $$@.new ]; then cat $$@.new; else tail -n 30 $(BUILD)/logs/eco1_clock_$(1)_$$*.log; fi; \
	  if [ $$$$status -eq 0 ]; then mv $$@.new $$@; else mv -f $$@.new $$@.failed 2>/dev/null; exit 1; fi
endef
$(foreach m,mode_a mode_b,$(eval $(call eco_clock_report,$(m))))

eco-clocks: $(ECO_CLOCK_REPORTS) $(CLOCK_REPORTS) flow/clock_compare.py
	$(PYTHON) flow/clock_compare.py --tolerance $(ECO_CLOCK_TOLERANCE) \
	  --insertion-tolerance $(ECO_INSERTION_TOLERANCE) --added $(ECO_NEW_REGISTERS) \
	  $(foreach r,$(ECO_CLOCK_REPORTS),$(subst $(ECO_REPORTS),$(REPORTS),$(r)):$(r)) > $(ECO_REPORTS)/clock_compare.txt; \
	  status=$$?; grep -E '^FAIL|clock comparison' $(ECO_REPORTS)/clock_compare.txt; exit $$status

# The floorplan rules on the edited layout. Its utilization is reported only, since the
# target is that of the placement before the clock tree.
eco-floorplan: $(ECO_FINAL).def flow/check_floorplan.py
	$(PYTHON) flow/check_floorplan.py --routed $(ECO_FINAL).def

.PHONY: eco-scan-chains eco-clocks eco-floorplan

# PICTURE

# The edited layout with the cells that the edit added marked in red. The picture in the
# README's revision 1 section is this one.
ECO_PICTURE = $(ECO_REPORTS)/final_edit.png
ECO_PICTURE_WIDTH ?= 800
ECO_PICTURE_SKIP = sky130_fd_sc_hd__fill sky130_fd_sc_hd__decap sky130_ef_sc_hd__decap $(TAP_CELL)

$(ECO_PICTURE): $(ECO_FINAL).def $(ECO_DIR)/2_timing.cells flow/eco_picture.py
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_picture.py --def $(ECO_FINAL).def $(addprefix --lef ,$(CELL_LEF) $(SRAM_LEFS)) \
	  --cells $(ECO_DIR)/2_timing.cells $(addprefix --skip-prefix ,$(ECO_PICTURE_SKIP)) \
	  --width $(ECO_PICTURE_WIDTH) --out $@

eco-picture: $(ECO_PICTURE)

.PHONY: eco-picture

# HAND-OFF VIEWS

# The views of the edited layout are written and read back as the release's are, from
# the edited database into the edit's own folders. The pins and outline are frozen, so
# the abstract must equal the release's line for line.
ECO_VIEW_CHECK = $(ECO_REPORTS)/views

eco-views: $(ECO_FINAL).def $(ECO_FINAL).gds
	$(MAKE) views FINAL=$(ECO_FINAL) VIEWS=$(ECO_VIEWS) ECO_VIEW_PASS=1

eco-check-views: eco-views $(VIEWS)/$(DESIGN).lef
	$(MAKE) check-views FINAL=$(ECO_FINAL) VIEWS=$(ECO_VIEWS) VIEW_CHECK=$(ECO_VIEW_CHECK) ECO_VIEW_PASS=1
	@if cmp -s $(VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).lef; then \
	  echo "PASS abstract of revision 1 equals release 1.1's: $(ECO_VIEWS)/$(DESIGN).lef"; \
	else diff $(VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).lef | head -n 20; \
	  echo "FAIL abstract of revision 1 differs from release 1.1's"; exit 1; fi

# make views and make check-views cover both layouts.
ifndef ECO_VIEW_PASS
views: eco-views
check-views: eco-check-views
endif

.PHONY: eco-views eco-check-views
