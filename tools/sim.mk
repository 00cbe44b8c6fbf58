# UNIT BENCHES

# Each unit bench has a file list tb/unit/NAME.f and a top NAME_tb, and passes when
# the simulator exits 0 and the bench's last word is UNIT PASS.
SIM_TOOL = poppy
UNIT_BENCHES = $(basename $(notdir $(wildcard tb/unit/*.f)))
UNIT_SEED ?= 1

unit-tests: $(UNIT_BENCHES:%=unit-%)

unit-%: tb/unit/%.f
	@mkdir -p $(BUILD)/logs
	@$(SIM_TOOL) sim -f $< --top $*_tb --seed $(UNIT_SEED) > $(BUILD)/logs/unit_$*.log 2>&1; \
	  status=$$?; \
	  grep -v warning $(BUILD)/logs/unit_$*.log | tail -n 3; \
	  if [ $$status -ne 0 ] || ! grep -q 'UNIT PASS' $(BUILD)/logs/unit_$*.log; then echo "FAIL $*"; exit 1; fi

.PHONY: unit-tests

# CLOCK SWITCHING

# Both runs switch the core clock 32 times under running sources and compare the IF
# stream with the model's case. The SRAM models run as copies with their per-access
# messages off, which would otherwise fill the log. The routed netlist is read where
# it stands and never built from here, so a missing netlist fails the run.
SWITCH_DIR = $(BUILD)/switch
SWITCH_NETLIST ?= build/final/$(DESIGN).v
SWITCH_FRAMES ?= 360
SWITCH_SEED ?= 1
SWITCH_PLANT ?=
SWITCH_CASES = $(SWITCH_DIR)/cases/switching_samples.hex
SWITCH_SRAMS = $(SRAM_MASTERS:%=$(SWITCH_DIR)/sram/%.v)
SWITCH_INPUTS = $(SWITCH_CASES) $(SWITCH_SRAMS) tb/switch/sfb_switch.f tb/switch/sfb_switch_tb.sv
SWITCH_SIM = $(SIM_TOOL) sim -f tb/switch/sfb_switch.f --top sfb_switch_tb --seed $(SWITCH_SEED) --threads 1 \
  +cases=$(SWITCH_DIR)/cases $(if $(SWITCH_PLANT),+plant=$(SWITCH_PLANT))
SWITCH_COMMIT = commit $$(git log -1 --format=%h)$$(git status --porcelain -- rtl | grep -q . \
  && echo ' with rtl/ changed')

$(SWITCH_DIR)/sram/%.v: $(SRAM_DIR)/verilog/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

$(SWITCH_CASES): tb/switch/switching_case.py tests/gen_cases.py model/sfb_model.py
	$(PYTHON) tb/switch/switching_case.py --out $(@D) --frames $(SWITCH_FRAMES)

# $(1) run name, $(2) design sources, $(3) first line of the report
define switch_run
	@mkdir -p $(REPORTS)
	@report=$(REPORTS)/switching_$(1)$(if $(SWITCH_PLANT),_$(SWITCH_PLANT)).txt; \
	  echo "$(3)" > $$report; \
	  start=$$(date +%s); \
	  $(SWITCH_SIM) $(2) $(SWITCH_SRAMS) >> $$report 2>&1; \
	  status=$$?; \
	  echo "run time $$(( $$(date +%s) - start )) s, simulator exit $$status" >> $$report; \
	  grep -E '^(SWITCH|VERDICT|core root|output|[0-9]+ samples)|FAIL|run time' $$report | head -n 80; \
	  if [ $$status -ne 0 ] || ! grep -q '^VERDICT PASS' $$report; then \
	    echo "FAIL switching $(1), see $$report"; exit 1; fi
endef

switching: $(SWITCH_INPUTS) $(RTL)
	$(call switch_run,rtl,$(RTL),RTL of $(SWITCH_COMMIT))

switching-gate: $(SWITCH_INPUTS)
	@test -s $(SWITCH_NETLIST) || { echo "FAIL switching gate: no netlist $(SWITCH_NETLIST)"; exit 1; }
	$(call switch_run,gate,-DSWITCH_NETLIST -nospecify $(SWITCH_NETLIST),netlist $(SWITCH_NETLIST) \
	  sha256 $$(sha256sum $(SWITCH_NETLIST) | cut -c1-16) with the testbench at commit $$(git log -1 --format=%h))

.PHONY: switching switching-gate
