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
