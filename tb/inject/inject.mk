# Netlist simulation and the upset campaign

INJECT_DIR     := $(BUILD)/inject
INJECT_NETLIST := $(INJECT_DIR)/netlist/netlist.v
INJECT_CELLS   := $(INJECT_DIR)/netlist/cells.txt
INJECT_OBJ     := $(INJECT_DIR)/obj
INJECT_BIN     := $(INJECT_OBJ)/tb_inject
INJECT_CASE    ?= basic
INJECT_STIM    := $(INJECT_DIR)/case/$(INJECT_CASE)

# The ECP5 cell models are read where Yosys installs them.
YOSYS_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5

# campaign settings: seed, runs at a time, flip-flops and bits per memory
INJECT_SEED      ?= 1
INJECT_JOBS      ?= 8
INJECT_RAM_BITS  ?= 200
INJECT_SDRAM     ?= 200
SAMPLE_FLIPFLOPS ?= 150
SAMPLE_RAM_BITS  ?= 6
SAMPLE_SDRAM     ?= 12
SAMPLE_JOBS      ?= 4
INJECT_BUILD_JOBS ?= 4

INJECT_SOURCES := $(RTL_PACKAGE) $(sort $(wildcard sim/cells/*.sv)) tb/inject/inject_ff.sv tb/inject/inject_dp16kd.sv \
                  tb/inject/inject_tbuf.sv $(INJECT_NETLIST) tb/inject/netlist_top.sv tb/top/sdram_model.sv \
                  tb/top/lane_driver.sv tb/top/rgmii_host.sv tb/top/tb_top.sv tb/inject/tb_inject.sv

# The C++ of the evaluation code is compiled with -O1 and the rest, which
# runs once before the first fork, with -O0 at a tenth of the compile time.
# The combinational optimiser is off, because its three passes took 200 s of
# the front end, and without them the C++ is 9% larger and runs as fast.
# Every cell model gives its storage an initial value, so unknowns need no
# random values.
INJECT_FLAGS := --binary -j $(INJECT_BUILD_JOBS) --timing --timescale 1ns/1ps -O2 +define+ELTANIN_NETLIST \
                -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -fno-dfg \
                --x-assign fast --x-initial fast \
                -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTITOP -Wno-SPECIFYIGN -Wno-MODDUP

.PHONY: inject-netlist inject-bin test-top-netlist inject test-inject-sample test-inject-planted test-inject-ci

$(INJECT_CELLS): $(INJECT_NETLIST)

$(INJECT_NETLIST): $(SYNTH_JSON) scripts/inject/netlist.py
	@test -f $(SYNTH_JSON) || { echo "inject: no $(SYNTH_JSON), run make synth"; exit 1; }
	@echo "inject: flattening $(SYNTH_JSON) and replacing its flip-flops and block RAMs"
	@$(PYTHON) scripts/inject/netlist.py $(SYNTH_JSON) --out $(INJECT_DIR)/netlist

inject-netlist: synth
	@$(MAKE) --no-print-directory $(INJECT_NETLIST)

$(INJECT_BIN): $(INJECT_SOURCES) tb/inject/inject_fork.cpp tb/inject/inject.mk
	@test -f $(YOSYS_CELLS)/cells_sim.v || { echo "inject: no ECP5 cell models in $(YOSYS_CELLS)"; exit 1; }
	@mkdir -p $(INJECT_OBJ)
	@echo "inject: building the netlist testbench, log in $(INJECT_DIR)/build.log"
	@start=$$(date +%s); \
	/usr/bin/time -f "inject: build took %e s, %M kB at most" -o $(INJECT_DIR)/build.time \
	  $(VERILATOR) $(INJECT_FLAGS) -I$(YOSYS_CELLS) $(YOSYS_CELLS)/cells_sim.v $(INJECT_SOURCES) \
	  tb/inject/inject_fork.cpp --top-module tb_inject -Mdir $(INJECT_OBJ) -o tb_inject \
	  > $(INJECT_DIR)/build.log 2>&1 || { tail -30 $(INJECT_DIR)/build.log; echo "inject: build failed"; exit 1; }; \
	cat $(INJECT_DIR)/build.time

inject-bin: inject-netlist
	@$(MAKE) --no-print-directory $(INJECT_BIN) $(INJECT_STIM)/meta.json

$(INJECT_STIM)/meta.json: tests/cases/$(INJECT_CASE).json
	@mkdir -p $(INJECT_STIM)
	@PYTHONPATH=model $(PYTHON) -m eltanin_model.gen --case $< --out $(INJECT_STIM) > $(INJECT_STIM)/gen.log 2>&1 \
	  || { tail -5 $(INJECT_STIM)/gen.log; echo "inject: stimulus generation failed"; exit 1; }

# The top-level testbench on the netlist, with the comparison of test-top.
test-top-netlist: inject-netlist
	@$(MAKE) --no-print-directory $(INJECT_BIN) $(INJECT_STIM)/meta.json
	@echo "test-top-netlist: $(INJECT_CASE): simulating, log in $(INJECT_STIM)/sim.log"
	@start=$$(date +%s); \
	timeout 3600 $(INJECT_BIN) +case=$(INJECT_CASE) +case_dir=$(INJECT_STIM) > $(INJECT_STIM)/sim.log 2>&1; status=$$?; \
	grep -E "^(compared|record stream|SDRAM|case |capture:|parsers:|counters:|ERROR)" $(INJECT_STIM)/sim.log | head -20; \
	echo "test-top-netlist: run took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ] && grep -qx "1 passed, 0 failed" $(INJECT_STIM)/sim.log; then \
	  echo "test-top-netlist: $(INJECT_CASE): pass"; \
	else echo "test-top-netlist: $(INJECT_CASE): FAIL (exit $$status)"; exit 1; fi

# Every flip-flop of the netlist, and a sample of bits of every memory.
inject: inject-netlist
	@$(MAKE) --no-print-directory $(INJECT_BIN) $(INJECT_STIM)/meta.json
	@$(PYTHON) scripts/inject/campaign.py --bin $(INJECT_BIN) --cells $(INJECT_CELLS) --case $(INJECT_STIM) \
	  --out $(INJECT_DIR)/campaign --seed $(INJECT_SEED) --jobs $(INJECT_JOBS) --flip-flops all \
	  --ram-bits $(INJECT_RAM_BITS) --sdram-bits $(INJECT_SDRAM) --known tb/inject/known_misses.txt

# A few hundred upsets spread over the classes, for CI.
test-inject-sample: inject-netlist
	@$(MAKE) --no-print-directory $(INJECT_BIN) $(INJECT_STIM)/meta.json
	@$(PYTHON) scripts/inject/campaign.py --bin $(INJECT_BIN) --cells $(INJECT_CELLS) --case $(INJECT_STIM) \
	  --out $(INJECT_DIR)/sample --seed $(INJECT_SEED) --jobs $(SAMPLE_JOBS) --flip-flops $(SAMPLE_FLIPFLOPS) \
	  --ram-bits $(SAMPLE_RAM_BITS) --sdram-bits $(SAMPLE_SDRAM) --known tb/inject/known_misses.txt --limit-s 300

# The classification itself: SDRAM words changed with matching check bits
# are wrong records that no code can see, and must fail the campaign.
test-inject-planted: inject-netlist
	@$(MAKE) --no-print-directory $(INJECT_BIN) $(INJECT_STIM)/meta.json
	@$(PYTHON) scripts/inject/campaign.py --bin $(INJECT_BIN) --cells $(INJECT_CELLS) --case $(INJECT_STIM) \
	  --out $(INJECT_DIR)/planted --seed $(INJECT_SEED) --jobs $(SAMPLE_JOBS) --flip-flops 0 --classes none \
	  --sdram-bits 2 --planted 2 > $(INJECT_DIR)/planted.txt 2>&1; status=$$?; \
	grep -E "^inject: (MISS|FAIL|[0-9]+ passed)" $(INJECT_DIR)/planted.txt; \
	if [ $$status -ne 0 ] && [ $$(grep -c "^inject: MISS, job .* sdram_silent" $(INJECT_DIR)/planted.txt) -eq 2 ] \
	   && grep -q "^inject: 2 passed, 0 listed misses, 2 misses$$" $(INJECT_DIR)/planted.txt; then \
	  echo "test-inject-planted: two silent wrong words caught, two corrected words passed (pass)"; \
	else echo "test-inject-planted: planted wrong words not caught as expected (FAIL)"; exit 1; fi

# Upset sample of CI
# It synthesizes into a build folder of its own, so that it starts at once
# beside the main synthesis. The testbench is built alone first, so that the
# sample and the planted words then run side by side on the same binary.
INJECT_CI_MAKE = $(MAKE) --no-print-directory BUILD=$(BUILD)/inject-ci INJECT_BUILD_JOBS=14 SAMPLE_JOBS=12

test-inject-ci:
	@$(INJECT_CI_MAKE) inject-bin
	@$(INJECT_CI_MAKE) -j2 test-inject-sample test-inject-planted
