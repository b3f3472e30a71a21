# Trigger and filter unit: test, lint and out-of-context timing

TRIGGER_RTL    := rtl/common/eltanin_pkg.sv rtl/common/tmr_reg.sv rtl/common/tmr_field.sv \
                  rtl/common/skid_buffer.sv rtl/trigger/trigger_counters.sv \
                  rtl/trigger/trigger_match_table.sv rtl/trigger/trigger_count_tests.sv \
                  rtl/trigger/trigger_filter.sv
TRIGGER_SIM    := $(BUILD)/trigger/sim
TRIGGER_TIMING := $(BUILD)/trigger/timing
TRIGGER_SEEDS  ?= 1 2 3 4
TRIGGER_JOBS   ?= 3
TRIGGER_PLANT  ?= 0

TEST_TARGETS += test-trigger

.PHONY: test-trigger lint-trigger timing-trigger

$(TRIGGER_SIM)/tb_trigger_filter: $(TRIGGER_RTL) tb/unit/trigger/tb_trigger_filter.sv
	@mkdir -p $(TRIGGER_SIM)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 0 -Wno-fatal -Wno-UNUSEDPARAM \
	  --top-module tb_trigger_filter -Mdir $(TRIGGER_SIM) -o tb_trigger_filter \
	  $(TRIGGER_RTL) tb/unit/trigger/tb_trigger_filter.sv > $(TRIGGER_SIM)/build.log 2>&1 \
	  || { tail -30 $(TRIGGER_SIM)/build.log; echo "test-trigger: build failed"; exit 1; }

# TRIGGER_PLANT=1 drives a record outside its filter range, which must fail.
# The target then plants a double-bit error where the counter case expects a
# single-bit one, upsets one pending count in all three copies, inverts the
# parity with each upset record bit, and gives the start after a reset
# without its kept key, and each of those runs must fail its case.
test-trigger: $(TRIGGER_SIM)/tb_trigger_filter
	@echo "test-trigger: running the unit testbench"
	@$< +plant=$(TRIGGER_PLANT) | tee $(TRIGGER_SIM)/test.log
	@grep -qx "[1-9][0-9]* passed, 0 failed" $(TRIGGER_SIM)/test.log
	@for run in "2 counter_errors" "3 counter_rate" "4 record_upsets" "5 decode_reset_key"; do \
	  set -- $$run; \
	  echo "test-trigger: planted fault $$1, case $$2 must fail"; \
	  $< +plant=$$1 > $(TRIGGER_SIM)/planted$$1.log; \
	  grep -q "^case $$2: FAIL" $(TRIGGER_SIM)/planted$$1.log \
	    && echo "test-trigger: planted fault $$1 caught" \
	    || { echo "test-trigger: planted fault $$1 not caught"; exit 1; }; \
	done

# Verilator, then the elaboration that synthesis uses
lint-trigger:
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module trigger_filter $(TRIGGER_RTL)
	@mkdir -p $(BUILD)/trigger/lint
	$(YOSYS) -q -l $(BUILD)/trigger/lint/yosys.log -p "read_slang --top trigger_filter $(TRIGGER_RTL); \
	  hierarchy -check -top trigger_filter"
	@echo "lint-trigger: clean"

# partitioned synthesis as in make ooc, then every seed at 100 MHz on one
# thread each, three at a time
timing-trigger:
	@mkdir -p $(TRIGGER_TIMING)
	@$(PYTHON) flow/cell_stubs.py $(TRIGGER_TIMING)/cell_stubs.sv $(RTL_FILES)
	$(PYTHON) flow/synth.py --top trigger_filter --out $(TRIGGER_TIMING) --options="$(SYNTH_OPTIONS)" \
	  --depth 0 $(TRIGGER_TIMING)/cell_stubs.sv $(RTL_FILES)
	@$(MAKE) --no-print-directory -j$(TRIGGER_JOBS) $(addprefix trigger-seed-,$(TRIGGER_SEEDS))
	@status=0; for seed in $(TRIGGER_SEEDS); do \
	  echo "seed $$seed:"; \
	  $(PYTHON) scripts/report_timing.py $(TRIGGER_TIMING)/report$$seed.json --all 100 || status=1; \
	done; exit $$status

trigger-seed-%:
	@echo "timing-trigger: seed $*, log in $(TRIGGER_TIMING)/nextpnr$*.log"
	@rm -f $(TRIGGER_TIMING)/report$*.json
	-@$(NEXTPNR) $(NEXTPNR_DEVICE) --json $(TRIGGER_TIMING)/trigger_filter.json --out-of-context --freq 100 \
	  --placer $(PLACER) --threads 1 --router router2 --router2-alt-weights --seed $* \
	  --report $(TRIGGER_TIMING)/report$*.json --log $(TRIGGER_TIMING)/nextpnr$*.log --quiet > /dev/null 2>&1
