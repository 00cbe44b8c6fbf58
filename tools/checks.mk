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

.PHONY: equiv scan-sim xsim xsim-netlist

# EQUIVALENCE

# The reference is the RTL as read, with the scan outputs taken off, since the chains
# are stitched in layout. Both netlists are proved against it register by register, with
# the SRAMs as boxes compared at their pins, test mode and scan enable held low, and the
# lockup latches of a netlist copy bypassed (their outputs reach scan data pins alone).
EQUIV_REFERENCE = $(BUILD)/equiv/reference
EQUIV_CLOCKS = samp_a samp_b pkt_clk ring_clk scan_clk
EQUIV_SCAN_OUTPUTS = scan_out

# The budget is wall time for each netlist. Revision 2's routed netlist took 330 s
# with another layout run on the machine, and 400 s ran out with two.
EQUIV_BUDGET ?= 900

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

# The same bench on the last netlist, with the kit's cell and SRAM models, so that a
# register without reset that the RTL's four-state semantics hide shows up too. The
# scan outputs are left out there (+netlist).
xsim-netlist: tb/xcheck/sfb_xcheck.f tb/xcheck/sfb_xcheck_tb.sv $(LAST_NETLIST)
	@mkdir -p $(XCHECK_DIR)
	@$(SIM_TOOL) sim -f tb/xcheck/sfb_xcheck.f $(LAST_NETLIST) --top sfb_xcheck_tb --seed $(XCHECK_SEED) \
	  --threads $(THREADS) +netlist > $(XCHECK_DIR)/xcheck_netlist.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL)|^ERROR|Error|error:' $(XCHECK_DIR)/xcheck_netlist.log | grep -v warning | head -n 20; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS four-state check' $(XCHECK_DIR)/xcheck_netlist.log; then \
	    echo "FAIL four-state check of $(LAST_NETLIST): exit $$status, see $(XCHECK_DIR)/xcheck_netlist.log"; exit 1; fi

# REVISION 2 AGAINST REVISION 1: RTL AGAINST RTL, THROUGH NETLISTS

# Proves the merged RTL of revision 2 (rtl/, or the folder REV1_EQUIV_IMPL) equal to
# revision 1's patched RTL, the ID constant aside, from a reset of the register file on.
# It held for the RTL of commit ffdb6b9 (run EQ3). Revision 2's mends of frame timing,
# the ingress and the loops change the function, so on later RTL it fails by design;
# give REV1_EQUIV_IMPL a folder with ffdb6b9's rtl/ to repeat EQ3.
#
# eqcheck takes RTL only on the golden side, as gatesyn ref's print in Yosys's word
# cells; it refuses that print and plain RTL as the candidate (exit 3), which must be a
# netlist. So each claim is made by two jobs against one netlist synthesised from the
# implementation (tools/equiv/synth_proof.tcl): revision 1's RTL = netlist and the
# implementation's RTL = netlist. The two RTL texts differ in the register file's read
# logic, which is equal only where at most one address hit is set, as it is whenever a
# read is taken (the hits load in the cycle before): register by register from any state
# they differ (xfer_rdata bits 0 and 4). The proof is therefore split:
#   whole:  the design with the register file (REV1_EQUIV_UNIT) as a box in both
#           references and the netlist, every other register paired by name, from any
#           state (registers: paired); the box is compared at its pins;
#   unit:   the register file alone: revision 1's against its netlist under mode: reset
#           (REV1_EQUIV_UNIT_RESET held low for 2 clock ticks, registers free), and the
#           implementation's against the same netlist register by register.
# All ports are compared (scan_out too, which both texts tie to 0), no input is held, the
# five clocks are named. Each job must end in exit 0 with EQUIVALENT; no answer within
# REV1_EQUIV_BUDGET fails the target. The jobs run in this order and the first that
# fails ends the target, since a whole-design job takes some 11 minutes at 4 threads.
#
# The reference is built from the repository's history, not from the work tree: rtl/
# and eco/rtl.patch of REV1_EQUIV_COMMIT, the patch applied, and its ID revision field
# (REVISION in sfb_ring_node.sv, 1 in the patch) set to REV1_EQUIV_REVISION (2), the
# merged RTL's: that is the "ID constant aside". Not part of make check, since it needs
# the repository's history, which a clone without it (CI's may be shallow) lacks.
REV1_EQUIV_COMMIT ?= 8fa4ea03e49bd969e1d42ec38c6c42074a90111a
REV1_EQUIV_REVISION ?= 2
REV1_EQUIV_IMPL ?= rtl
REV1_EQUIV_BUDGET ?= 900
REV1_EQUIV_UNIT = sfb_regfile
REV1_EQUIV_UNIT_CLOCK = clk
REV1_EQUIV_UNIT_RESET = rst_n
REV1_EQUIV_DIR = $(BUILD)/rev1_equiv
REV1_EQUIV_RTL = $(sort $(wildcard $(REV1_EQUIV_IMPL)/*.sv))
REV1_EQUIV_IMPL_DIR = $(REV1_EQUIV_DIR)/implementation
REV1_EQUIV_NETLIST = $(REV1_EQUIV_IMPL_DIR)/synth/$(DESIGN).v
REV1_EQUIV_UNIT_NETLIST = $(REV1_EQUIV_IMPL_DIR)/unit/synth/$(REV1_EQUIV_UNIT).v
REV1_EQUIV_REF = $(SYNTH_TOOL) ref $(addprefix --lib ,$(LIB_SLOW) $(SRAM_LIBS))
REV1_EQUIV_SYNTH = PROOF_LIBS="$(LIB_SLOW) $(SRAM_LIBS)" PROOF_THREADS=$(THREADS) \
  $(SYNTH_TOOL) tools/equiv/synth_proof.tcl

# Revision 1's RTL: made again only when the commit, the revision field or the unit changes.
$(REV1_EQUIV_DIR)/reference/source.txt: FORCE
	@mkdir -p $(@D)
	@commit=$$(git rev-parse --verify --quiet '$(REV1_EQUIV_COMMIT)^{commit}') \
	  || { echo "FAIL no commit $(REV1_EQUIV_COMMIT) in this clone: the reference needs the history"; exit 1; }; \
	printf 'commit %s\nrevision %s\nunit %s\n' "$$commit" '$(REV1_EQUIV_REVISION)' '$(REV1_EQUIV_UNIT)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REV1_EQUIV_DIR)/reference/rtl/.made: $(REV1_EQUIV_DIR)/reference/source.txt
	rm -rf $(@D) $(REV1_EQUIV_DIR)/reference/eco
	git archive $(REV1_EQUIV_COMMIT) rtl eco/rtl.patch | tar -x -C $(REV1_EQUIV_DIR)/reference
	patch -d $(REV1_EQUIV_DIR)/reference -p0 --no-backup-if-mismatch --quiet < $(REV1_EQUIV_DIR)/reference/eco/rtl.patch
	sed -i -E 's/^(  localparam int +REVISION += *)1;/\1$(REV1_EQUIV_REVISION);/' $(@D)/sfb_ring_node.sv
	@test "$$(grep -c -E '^  localparam int +REVISION += *$(REV1_EQUIV_REVISION);' $(@D)/sfb_ring_node.sv)" = 1 \
	  || { echo "FAIL the patched sfb_ring_node.sv has no single REVISION line to set"; exit 1; }
	touch $@

# References: the whole design with the unit as a box, and the unit alone.
$(REV1_EQUIV_DIR)/reference/ref.v: $(REV1_EQUIV_DIR)/reference/rtl/.made $(SRAM_LIBS)
	$(REV1_EQUIV_REF) --top $(DESIGN) -G $(SYNTH_PARAMETERS) --blackbox $(REV1_EQUIV_UNIT) \
	  --findings $(@D)/ref.findings -o $@.new $$(ls $(@D)/rtl/*.sv | LC_ALL=C sort) \
	  > $(@D)/ref.log 2>&1 || { tail -n 30 $(@D)/ref.log; false; }
	mv $@.new.boxes $@.boxes
	mv $@.new $@

$(REV1_EQUIV_DIR)/reference/unit/ref.v: $(REV1_EQUIV_DIR)/reference/rtl/.made
	@mkdir -p $(@D)
	$(REV1_EQUIV_REF) --top $(REV1_EQUIV_UNIT) --findings $(@D)/ref.findings -o $@.new \
	  $$(ls $(REV1_EQUIV_DIR)/reference/rtl/*.sv | LC_ALL=C sort) > $(@D)/ref.log 2>&1 \
	  || { tail -n 30 $(@D)/ref.log; false; }
	mv $@.new.boxes $@.boxes
	mv $@.new $@

# The implementation: the same two references, and a netlist for each, with its inner
# stages as the jobs' hints. Made again when its folder or a file of it changes.
KEY_FILES_rev1_equiv_impl = tools/equiv/synth_proof.tcl $(REV1_EQUIV_RTL) $(SDC_FILES) $(SRAM_LIBS)
KEY_VARS_rev1_equiv_impl = SYNTH_PARAMETERS DONT_USE LIB_SLOW FLOW_SDC REV1_EQUIV_IMPL REV1_EQUIV_UNIT

$(REV1_EQUIV_IMPL_DIR)/ref.v: $(BUILD)/keys/rev1_equiv_impl.key
	@test -n "$(REV1_EQUIV_RTL)" || { echo "FAIL no sources in $(REV1_EQUIV_IMPL)"; exit 1; }
	@mkdir -p $(@D)
	$(REV1_EQUIV_REF) --top $(DESIGN) -G $(SYNTH_PARAMETERS) --blackbox $(REV1_EQUIV_UNIT) \
	  --findings $(@D)/ref.findings -o $@.new $(REV1_EQUIV_RTL) \
	  > $(@D)/ref.log 2>&1 || { tail -n 30 $(@D)/ref.log; false; }
	mv $@.new.boxes $@.boxes
	mv $@.new $@

$(REV1_EQUIV_IMPL_DIR)/unit/ref.v: $(BUILD)/keys/rev1_equiv_impl.key
	@test -n "$(REV1_EQUIV_RTL)" || { echo "FAIL no sources in $(REV1_EQUIV_IMPL)"; exit 1; }
	@mkdir -p $(@D)
	$(REV1_EQUIV_REF) --top $(REV1_EQUIV_UNIT) --findings $(@D)/ref.findings -o $@.new $(REV1_EQUIV_RTL) \
	  > $(@D)/ref.log 2>&1 || { tail -n 30 $(@D)/ref.log; false; }
	mv $@.new.boxes $@.boxes
	mv $@.new $@

$(REV1_EQUIV_NETLIST): $(BUILD)/keys/rev1_equiv_impl.key
	@rm -rf $(@D) && mkdir -p $(@D)
	PROOF_TOP=$(DESIGN) PROOF_PARAMETERS="$(SYNTH_PARAMETERS)" PROOF_BLACKBOX=$(REV1_EQUIV_UNIT) PROOF_SDC=$(FLOW_SDC) \
	PROOF_SOURCES="$(REV1_EQUIV_RTL)" PROOF_NETLIST=$@.new \
	  $(REV1_EQUIV_SYNTH) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; false; }
	mv $@.new $@

$(REV1_EQUIV_UNIT_NETLIST): $(BUILD)/keys/rev1_equiv_impl.key
	@rm -rf $(@D) && mkdir -p $(@D)
	PROOF_TOP=$(REV1_EQUIV_UNIT) PROOF_PARAMETERS= PROOF_BLACKBOX= PROOF_SDC= \
	PROOF_SOURCES="$(REV1_EQUIV_RTL)" PROOF_NETLIST=$@.new \
	  $(REV1_EQUIV_SYNTH) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; false; }
	mv $@.new $@

REV1_EQUIV_INPUTS = $(REV1_EQUIV_DIR)/reference/ref.v $(REV1_EQUIV_DIR)/reference/unit/ref.v \
  $(REV1_EQUIV_IMPL_DIR)/ref.v $(REV1_EQUIV_IMPL_DIR)/unit/ref.v $(REV1_EQUIV_NETLIST) $(REV1_EQUIV_UNIT_NETLIST)

equiv-revision1: $(REV1_EQUIV_INPUTS)
	@export EQUIV_DIR=$$(realpath -m $(REV1_EQUIV_DIR)/proof) \
	  EQUIV_LIBS="$$(realpath $(LIB_SLOW) $(SRAM_LIBS) | tr '\n' ' ')" EQUIV_CONSTANTS="" \
	  EQUIV_THREADS=$(THREADS) EQUIV_BUDGET=$(REV1_EQUIV_BUDGET) EQUIV_REMOVE_PORTS="" \
	  EQUIV_LOCKUP_CELL=$(SCAN_LOCKUP_CELL); \
	reference=$$(realpath $(REV1_EQUIV_DIR)/reference); implementation=$$(realpath $(REV1_EQUIV_IMPL_DIR)); \
	echo "reference: rtl/ and eco/rtl.patch of $(REV1_EQUIV_COMMIT), REVISION $(REV1_EQUIV_REVISION); implementation: $(REV1_EQUIV_IMPL)/"; \
	status=0; \
	{ export EQUIV_TOP=$(DESIGN) EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_HINTS=$$(realpath $(dir $(REV1_EQUIV_NETLIST))stages) && \
	  EQUIV_REFERENCE=$$reference EQUIV_AGAINST="revision 1's RTL, $(REV1_EQUIV_UNIT) a box" \
	    bash tools/equiv/check.sh whole-revision1 $(REV1_EQUIV_NETLIST) && \
	  EQUIV_REFERENCE=$$implementation EQUIV_AGAINST="the RTL of $(REV1_EQUIV_IMPL)/, $(REV1_EQUIV_UNIT) a box" \
	    bash tools/equiv/check.sh whole-implementation $(REV1_EQUIV_NETLIST) && \
	  export EQUIV_TOP=$(REV1_EQUIV_UNIT) EQUIV_CLOCKS=$(REV1_EQUIV_UNIT_CLOCK) \
	    EQUIV_HINTS=$$(realpath $(dir $(REV1_EQUIV_UNIT_NETLIST))stages) && \
	  EQUIV_REFERENCE=$$reference/unit EQUIV_AGAINST="revision 1's RTL, from reset" EQUIV_JOB=job_reset.yaml.in \
	    EQUIV_RESET="$(REV1_EQUIV_UNIT_RESET): 0" EQUIV_RESET_CYCLES=2 \
	    bash tools/equiv/check.sh unit-revision1 $(REV1_EQUIV_UNIT_NETLIST) && \
	  EQUIV_REFERENCE=$$implementation/unit EQUIV_AGAINST="the RTL of $(REV1_EQUIV_IMPL)/" \
	    bash tools/equiv/check.sh unit-implementation $(REV1_EQUIV_UNIT_NETLIST); } || status=1; \
	if [ $$status -eq 0 ]; then \
	  echo "PASS  $(REV1_EQUIV_IMPL)/ equals revision 1's RTL ($(REV1_EQUIV_COMMIT) with eco/rtl.patch, REVISION $(REV1_EQUIV_REVISION)) from a reset of $(REV1_EQUIV_UNIT), through the netlists"; \
	else \
	  echo "FAIL  $(REV1_EQUIV_IMPL)/ against revision 1's RTL ($(REV1_EQUIV_COMMIT) with eco/rtl.patch, REVISION $(REV1_EQUIV_REVISION))"; \
	fi; \
	exit $$status

.PHONY: equiv-revision1
