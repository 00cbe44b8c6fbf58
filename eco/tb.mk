# REVISION 1: MODEL AND BENCHES

ECO_MODEL = $(ECO_DIR)/model/.patched

$(ECO_MODEL): $(wildcard model/*.py) eco/model.patch
	rm -rf $(ECO_DIR)/model
	@mkdir -p $(ECO_DIR)
	cp -r model $(ECO_DIR)/model
	patch -d $(ECO_DIR) -p0 --no-backup-if-mismatch --quiet < eco/model.patch
	touch $@

eco-model: $(ECO_MODEL)

# The ROM check reads the patched RTL beside the model copy.
eco-model-tests: $(ECO_MODEL) $(ECO_DIR)/rtl/.patched
	$(PYTHON) $(ECO_DIR)/model/test_model.py

.PHONY: eco-model eco-model-tests

# The top-level bench and its case generator are patched copies. The cases come from the
# patched model beside them, and every case is written again, since the ID and STATUS
# checks of the released cases change with the revision.
ECO_BENCH = $(ECO_DIR)/tb/.patched
ECO_CASES = $(ECO_DIR)/tests/cases/.generated

$(ECO_BENCH): tb/sfb_tb.sv tests/gen_cases.py eco/tb.patch
	rm -rf $(ECO_DIR)/tb $(ECO_DIR)/tests
	@mkdir -p $(ECO_DIR)/tb $(ECO_DIR)/tests
	cp tb/sfb_tb.sv $(ECO_DIR)/tb/
	cp tests/gen_cases.py $(ECO_DIR)/tests/
	patch -d $(ECO_DIR) -p0 --no-backup-if-mismatch --quiet < eco/tb.patch
	touch $@

$(ECO_CASES): $(ECO_BENCH) $(ECO_MODEL)
	rm -rf $(@D)
	$(PYTHON) $(ECO_DIR)/tests/gen_cases.py --out $(@D) > $(ECO_DIR)/tests/cases.log
	touch $@

eco-bench: $(ECO_CASES)

# The sign-off's bench reads the patched copies, so they come with the patched sources.
eco-sources: $(ECO_CASES)

.PHONY: eco-bench

# The four-state bench reads the ID, so revision 1 runs a patched copy, which also reads
# TX_CTRL after the reset.
ECO_XCHECK_BENCH = $(ECO_DIR)/xcheck/tb/xcheck/sfb_xcheck_tb.sv
ECO_XCHECK_LIST = $(ECO_DIR)/xcheck/tb/xcheck/sfb_xcheck.f

$(ECO_XCHECK_BENCH) $(ECO_XCHECK_LIST) &: tb/xcheck/sfb_xcheck_tb.sv tb/xcheck/sfb_xcheck.f eco/xcheck.patch
	rm -rf $(ECO_DIR)/xcheck/tb
	@mkdir -p $(ECO_DIR)/xcheck/tb/xcheck
	cp tb/xcheck/sfb_xcheck_tb.sv $(ECO_DIR)/xcheck/tb/xcheck/
	patch -d $(ECO_DIR)/xcheck -p0 --no-backup-if-mismatch --quiet < eco/xcheck.patch
	sed 's|^tb/xcheck/sfb_xcheck_tb.sv$$|$(ECO_XCHECK_BENCH)|' tb/xcheck/sfb_xcheck.f > $(ECO_XCHECK_LIST)
	grep -qxF '$(ECO_XCHECK_BENCH)' $(ECO_XCHECK_LIST)

# The WOLA unit bench of revision 1 drives tx_inhibit directly, so it can set and clear in
# consecutive frames, which a ring write cannot. Its copy and file list stand in a folder of
# their own under the released names, and the released unit rule runs them there.
ECO_UNIT_DIR = $(ECO_DIR)/unit
ECO_WOLA_BENCH = $(ECO_UNIT_DIR)/tb/unit/sfb_wola_tb.sv
ECO_WOLA_LIST = $(ECO_UNIT_DIR)/tb/unit/sfb_wola.f
ECO_WOLA_LOG = $(ECO_UNIT_DIR)/logs/unit_sfb_wola.log

$(ECO_WOLA_BENCH) $(ECO_WOLA_LIST) &: tb/unit/sfb_wola_tb.sv tb/unit/sfb_wola.f eco/wola_tb.patch
	rm -rf $(ECO_UNIT_DIR)/tb
	@mkdir -p $(ECO_UNIT_DIR)/tb/unit
	cp tb/unit/sfb_wola_tb.sv $(ECO_UNIT_DIR)/tb/unit/
	patch -d $(ECO_UNIT_DIR) -p0 --no-backup-if-mismatch --quiet < eco/wola_tb.patch
	sed -e 's|^rtl/|$(abspath $(ECO_DIR))/rtl/|' -e 's|^tb/unit/|$(abspath $(ECO_UNIT_DIR))/tb/unit/|' \
	  tb/unit/sfb_wola.f > $(ECO_WOLA_LIST)
	grep -qxF '$(abspath $(ECO_DIR))/rtl/sfb_wola.sv' $(ECO_WOLA_LIST)
	grep -qxF '$(abspath $(ECO_WOLA_BENCH))' $(ECO_WOLA_LIST)
	! grep -qE '^(rtl|tb)/' $(ECO_WOLA_LIST)

eco-unit-wola: $(ECO_WOLA_BENCH) $(ECO_WOLA_LIST) $(ECO_DIR)/rtl/.patched
	@rm -f $(ECO_WOLA_LOG)
	@$(MAKE) --no-print-directory -C $(ECO_UNIT_DIR) -f $(CURDIR)/tools/sim.mk unit-sfb_wola \
	  BUILD=. UNIT_SEED=$(UNIT_SEED)
	@grep -q 'UNIT PASS' $(ECO_WOLA_LOG) || { echo "FAIL WOLA unit bench of revision 1"; exit 1; }

.PHONY: eco-unit-wola
