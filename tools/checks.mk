# NETLISTS

SIM_TOOL ?= poppy
LAYOUT_NETLIST = $(BUILD)/9_repair.v
ROUTED_NETLIST = $(BUILD)/final/$(DESIGN).v

# The last netlist of the flow is the routed one once it exists, else the repaired
# placement's. The PASS and FAIL lines name the one checked.
LAST_NETLIST ?= $(if $(wildcard $(ROUTED_NETLIST)),$(ROUTED_NETLIST),$(LAYOUT_NETLIST))

$(LAYOUT_NETLIST): $(BUILD)/9_repair.odb flow/write_netlist.tcl
	@mkdir -p $(BUILD)/logs
	STAGE_INPUT=$< NETLIST_OUTPUT=$@.new $(PNR_RUN) flow/write_netlist.tcl > $(BUILD)/logs/write_netlist.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/write_netlist.log; false; }
	mv $@.new $@

$(ROUTED_NETLIST): $(BUILD)/final/$(DESIGN).def ;

.PHONY: equiv scan-sim xsim

# EQUIVALENCE

# The reference is the RTL as read, with the scan outputs taken off, since the chains
# are stitched in layout. Both netlists are proved against it register by register, with
# the SRAMs as boxes compared at their pins, test mode and scan enable held low, and the
# lockup latches of a netlist copy bypassed (their outputs reach scan data pins alone).
EQUIV_REFERENCE = $(BUILD)/equiv/reference
EQUIV_CLOCKS = samp_a samp_b pkt_clk ring_clk scan_clk
EQUIV_SCAN_OUTPUTS = scan_out
EQUIV_BUDGET ?= 400

$(EQUIV_REFERENCE)/ref.v: $(RTL) $(SRAM_LIBS)
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top $(DESIGN) -G $(SYNTH_PARAMETERS) $(addprefix --lib ,$(LIB_SLOW) $(SRAM_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --findings $(@D)/ref.findings -o $@.new $(RTL) \
	  > $(@D)/ref.log 2>&1 || { tail -n 30 $(@D)/ref.log; false; }
	mv $@.new.boxes $@.boxes
	mv $@.new $@

equiv: $(EQUIV_REFERENCE)/ref.v $(NETLIST) $(LAST_NETLIST)
	@export EQUIV_DIR=$$(realpath -m $(BUILD)/equiv) EQUIV_REFERENCE=$$(realpath $(EQUIV_REFERENCE)) \
	  EQUIV_TOP=$(DESIGN) EQUIV_LIBS="$(realpath $(LIB_SLOW) $(SRAM_LIBS))" EQUIV_CLOCKS="$(EQUIV_CLOCKS)" \
	  EQUIV_CONSTANTS="scan_en: 0, test_mode: 0" EQUIV_HINTS=$$(realpath $(dir $(NETLIST))stages) \
	  EQUIV_THREADS=$(THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_REMOVE_PORTS="$(EQUIV_SCAN_OUTPUTS)" \
	  EQUIV_LOCKUP_CELL=$(SCAN_LOCKUP_CELL); \
	status=0; \
	bash tools/equiv/check.sh synthesized $(NETLIST) || status=1; \
	bash tools/equiv/check.sh last $(LAST_NETLIST) || status=1; \
	exit $$status

# SCAN SHIFT

# The chain lengths come from tracing the netlist, and must agree with the stitch report.
SCAN_DIR = $(BUILD)/scan
SCAN_SEED ?= 1

$(SCAN_DIR)/chains.txt: $(LAST_NETLIST) $(REPORTS)/scan_chains.rpt flow/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) flow/scan_chains.py $(LAST_NETLIST) $(REPORTS)/scan_chains.rpt $@.new
	mv $@.new $@

scan-sim: $(SCAN_DIR)/chains.txt tb/scan/sfb_scan.f tb/scan/sfb_scan_tb.sv
	@$(SIM_TOOL) sim -f tb/scan/sfb_scan.f $(LAST_NETLIST) --top sfb_scan_tb --seed $(SCAN_SEED) \
	  --threads $(THREADS) +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/scan_sim.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL)|^ERROR|Error|error:' $(SCAN_DIR)/scan_sim.log | grep -v warning | head -n 40; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS scan shift' $(SCAN_DIR)/scan_sim.log; then \
	    echo "FAIL scan shift of $(LAST_NETLIST): exit $$status, see $(SCAN_DIR)/scan_sim.log"; exit 1; fi; \
	  echo "PASS scan shift of $(LAST_NETLIST)"

# FOUR-STATE CHECK

XCHECK_DIR = $(BUILD)/xcheck
XCHECK_SEED ?= 1

xsim: tb/xcheck/sfb_xcheck.f tb/xcheck/sfb_xcheck_tb.sv $(RTL)
	@mkdir -p $(XCHECK_DIR)
	@$(SIM_TOOL) sim -f tb/xcheck/sfb_xcheck.f $(RTL) --top sfb_xcheck_tb --seed $(XCHECK_SEED) \
	  --threads $(THREADS) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL)|^ERROR|Error|error:' $(XCHECK_DIR)/xcheck.log | grep -v warning | head -n 20; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS four-state check' $(XCHECK_DIR)/xcheck.log; then \
	    echo "FAIL four-state check: exit $$status, see $(XCHECK_DIR)/xcheck.log"; exit 1; fi

# REVISION 1 EQUIVALENCE

# The patched RTL is the reference for the patched synthesis and for the edited layout.
ECO_EQUIV_REFERENCE = $(BUILD)/eco1/equiv/reference

$(ECO_EQUIV_REFERENCE)/ref.v: $(BUILD)/eco1/rtl/.patched $(SRAM_LIBS)
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top $(DESIGN) -G $(SYNTH_PARAMETERS) $(addprefix --lib ,$(LIB_SLOW) $(SRAM_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --findings $(@D)/ref.findings -o $@.new $(ECO_RTL) \
	  > $(@D)/ref.log 2>&1 || { tail -n 30 $(@D)/ref.log; false; }
	mv $@.new.boxes $@.boxes
	mv $@.new $@

ECO_EQUIV_NETLISTS ?= synthesized:$(ECO_NETLIST) last:$(ECO_FINAL).v

eco-equiv: $(ECO_EQUIV_REFERENCE)/ref.v $(foreach entry,$(ECO_EQUIV_NETLISTS),$(lastword $(subst :, ,$(entry))))
	@export EQUIV_DIR=$$(realpath -m $(BUILD)/eco1/equiv) EQUIV_REFERENCE=$$(realpath $(ECO_EQUIV_REFERENCE)) \
	  EQUIV_TOP=$(DESIGN) EQUIV_LIBS="$(realpath $(LIB_SLOW) $(SRAM_LIBS))" EQUIV_CLOCKS="$(EQUIV_CLOCKS)" \
	  EQUIV_CONSTANTS="scan_en: 0, test_mode: 0" EQUIV_HINTS=$$(realpath $(dir $(ECO_NETLIST))stages) \
	  EQUIV_THREADS=$(THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_REMOVE_PORTS="$(EQUIV_SCAN_OUTPUTS)" \
	  EQUIV_LOCKUP_CELL=$(SCAN_LOCKUP_CELL); \
	status=0; \
	for entry in $(ECO_EQUIV_NETLISTS); do \
	  bash tools/equiv/check.sh $${entry%%:*} $${entry#*:} || status=1; \
	done; \
	exit $$status

# The patched synthesis alone, while the edit is being worked on.
eco-equiv-synthesized:
	$(MAKE) eco-equiv ECO_EQUIV_NETLISTS=synthesized:$(ECO_NETLIST)

.PHONY: eco-equiv eco-equiv-synthesized

# REVISION 1: SCAN SHIFT AND FOUR-STATE CHECK

# The edited netlist is shifted through every chain of its own table, and the patched
# RTL runs the four-state check.
eco-scan-sim: $(ECO_SCAN_DIR)/chains.txt tb/scan/sfb_scan.f tb/scan/sfb_scan_tb.sv
	@$(SIM_TOOL) sim -f tb/scan/sfb_scan.f $(ECO_FINAL).v --top sfb_scan_tb --seed $(SCAN_SEED) \
	  --threads $(THREADS) +chains=$(ECO_SCAN_DIR)/chains.txt > $(ECO_SCAN_DIR)/scan_sim.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL)|^ERROR|Error|error:' $(ECO_SCAN_DIR)/scan_sim.log | grep -v warning | head -n 40; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS scan shift' $(ECO_SCAN_DIR)/scan_sim.log; then \
	    echo "FAIL scan shift of $(ECO_FINAL).v: exit $$status, see $(ECO_SCAN_DIR)/scan_sim.log"; exit 1; fi; \
	  echo "PASS scan shift of $(ECO_FINAL).v"

eco-xsim: $(ECO_XCHECK_LIST) $(ECO_XCHECK_BENCH) $(ECO_DIR)/rtl/.patched
	@mkdir -p $(ECO_DIR)/xcheck
	@$(SIM_TOOL) sim -f $(ECO_XCHECK_LIST) $(ECO_RTL) --top sfb_xcheck_tb --seed $(XCHECK_SEED) \
	  --threads $(THREADS) > $(ECO_DIR)/xcheck/xcheck.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL)|^ERROR|Error|error:' $(ECO_DIR)/xcheck/xcheck.log | grep -v warning | head -n 20; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS four-state check' $(ECO_DIR)/xcheck/xcheck.log; then \
	    echo "FAIL four-state check of the patched RTL: exit $$status, see $(ECO_DIR)/xcheck/xcheck.log"; exit 1; fi

.PHONY: eco-scan-sim eco-xsim
