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

include eco/tb.mk
