# Supervisor unit test, lint and out-of-context timing

SUPERVISOR_RTL := rtl/common/eltanin_pkg.sv rtl/supervisor/supervisor_pkg.sv rtl/common/tmr_reg.sv \
                  rtl/common/tmr_vote.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
                  rtl/supervisor/clock_divider.sv rtl/supervisor/event_source.sv \
                  rtl/supervisor/register_target.sv rtl/supervisor/supervisor_store.sv \
                  rtl/supervisor/supervisor.sv
SUPERVISOR_TB  := tb/unit/supervisor/tb_supervisor.sv
SUPERVISOR_SIM := $(BUILD)/supervisor/sim

.PHONY: test-supervisor test-supervisor-verilator test-supervisor-icarus lint-supervisor timing-supervisor \
        area-supervisor

TEST_TARGETS += test-supervisor

lint-supervisor:
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module supervisor $(SUPERVISOR_RTL)
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module register_target $(SUPERVISOR_RTL)
	@echo "lint-supervisor: clean"

test-supervisor: lint-supervisor test-supervisor-verilator test-supervisor-icarus

$(SUPERVISOR_SIM)/verilator/tb_supervisor: $(SUPERVISOR_RTL) $(SUPERVISOR_TB)
	@mkdir -p $(SUPERVISOR_SIM)/verilator
	$(VERILATOR) --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module tb_supervisor -Mdir $(SUPERVISOR_SIM)/verilator -o tb_supervisor \
	  $(SUPERVISOR_RTL) $(SUPERVISOR_TB) > $(SUPERVISOR_SIM)/verilator/build.log 2>&1 \
	  || { tail -30 $(SUPERVISOR_SIM)/verilator/build.log; echo "test-supervisor: Verilator build failed"; exit 1; }

# SUPERVISOR_PLUSARGS=+plant_external_reset resets eth_tx from outside the supervisor in mid-access,
# so the interrupted write is repeated and the run must fail. The Verilator run takes every seed of
# SUPERVISOR_SEEDS, the Icarus run seed 1.
SUPERVISOR_SEEDS ?= 1 2 3 4

test-supervisor-verilator: $(SUPERVISOR_SIM)/verilator/tb_supervisor
	@failed=""; \
	for seed in $(SUPERVISOR_SEEDS); do \
	  echo "test-supervisor: Verilator run, seed $$seed"; \
	  $< +seed=$$seed $(SUPERVISOR_PLUSARGS) | tee $(SUPERVISOR_SIM)/verilator_seed$$seed.log; \
	  grep -qx "[1-9][0-9]* passed, 0 failed" $(SUPERVISOR_SIM)/verilator_seed$$seed.log || failed="$$failed $$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-supervisor: Verilator run failed on seeds:$$failed"; exit 1; fi

$(SUPERVISOR_SIM)/icarus/tb_supervisor.vvp: $(SUPERVISOR_RTL) $(SUPERVISOR_TB)
	@mkdir -p $(SUPERVISOR_SIM)/icarus
	iverilog -g2012 -o $@ -s tb_supervisor $(SUPERVISOR_RTL) $(SUPERVISOR_TB) \
	  > $(SUPERVISOR_SIM)/icarus/iverilog.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(SUPERVISOR_SIM)/icarus/iverilog.log; exit 1; }

# the short four-state run: the testbench fails on an unknown control output after
# reset, and the waits for whole scrub passes are left to the Verilator run
test-supervisor-icarus: $(SUPERVISOR_SIM)/icarus/tb_supervisor.vvp
	@echo "test-supervisor: Icarus run"
	@vvp -n $< +short $(SUPERVISOR_PLUSARGS) | tee $(SUPERVISOR_SIM)/icarus.log
	@grep -qx "[1-9][0-9]* passed, 0 failed" $(SUPERVISOR_SIM)/icarus.log

# hierarchy-kept synthesis alone, cell counts per module in stat.txt, then
# the netlist check of its copies
SUPERVISOR_AREA := $(BUILD)/supervisor/area

area-supervisor:
	@mkdir -p $(SUPERVISOR_AREA)
	$(YOSYS) -q -l $(SUPERVISOR_AREA)/yosys.log -p "read_slang --keep-hierarchy --top supervisor $(SUPERVISOR_RTL); \
	  hierarchy -top supervisor; tee -q -o $(SUPERVISOR_AREA)/kept.txt select -list A:keep_hierarchy; \
	  synth_ecp5 -top supervisor $(SYNTH_OPTIONS) -noflatten -json $(SUPERVISOR_AREA)/supervisor.json; \
	  tee -q -o $(SUPERVISOR_AREA)/stat.txt stat -top supervisor"
	@awk '/=== design hierarchy ===/ { total = 1 } total && /(LUT4|CCU2C|TRELLIS_FF|DP16KD)$$/ { print "area-supervisor: " $$2 " " $$1 }' \
	  $(SUPERVISOR_AREA)/stat.txt
	@grep -q "DP16KD" $(SUPERVISOR_AREA)/stat.txt || { echo "area-supervisor: no block RAM in the netlist"; exit 1; }
	$(PYTHON) scripts/tmr_check.py $(SUPERVISOR_AREA)/supervisor.json --kept $(SUPERVISOR_AREA)/kept.txt

# 67 MHz is a third above bus_clk. SUPERVISOR_SEED picks the seed, each in its own folder.
SUPERVISOR_SEED ?= 1

timing-supervisor:
	$(MAKE) --no-print-directory ooc TOP=supervisor UNIT=supervisor_seed$(SUPERVISOR_SEED) FREQ=67 \
	  PNR_OPTIONS="--placer static --threads 2 --router router2 --router2-alt-weights --seed $(SUPERVISOR_SEED)"
