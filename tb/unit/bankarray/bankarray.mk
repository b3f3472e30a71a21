# Bank array unit test, lint and out-of-context timing

BANK_ARRAY_BUILD := build/bankarray
BANK_ARRAY_RTL   := rtl/common/eltanin_pkg.sv rtl/merge/merge_pkg.sv rtl/common/tmr_reg.sv rtl/common/tmr_vote.sv rtl/bank/bank_array_grant.sv rtl/bank/bank_array_hold.sv rtl/bank/bank_array_status.sv \
                    rtl/bank/bank_array_ram.sv rtl/bank/bank_array_slice.sv rtl/bank/bank_array.sv
BANK_ARRAY_SEEDS ?= 1 2 3

TEST_TARGETS += test-bankarray

.PHONY: test-bankarray lint-bankarray synth-bankarray timing-bankarray

$(BANK_ARRAY_BUILD)/sim/Vtb_bank_array: $(BANK_ARRAY_RTL) tb/unit/bankarray/tb_bank_array.sv
	mkdir -p $(BANK_ARRAY_BUILD)/sim
	verilator --binary --timing --timescale 1ns/1ps -j 0 -Wno-fatal -Wno-UNUSEDPARAM \
	  --top-module tb_bank_array -Mdir $(BANK_ARRAY_BUILD)/sim -o Vtb_bank_array \
	  $(BANK_ARRAY_RTL) tb/unit/bankarray/tb_bank_array.sv

# Run every seed, then the collision run, and fail if any of them fails. The
# collision run breaks the one-writer rule on purpose, so it must pass with
# the array's assertion firing and the simulation carried past it.
test-bankarray: $(BANK_ARRAY_BUILD)/sim/Vtb_bank_array
	@pass=0; fail=0; \
	for seed in $(BANK_ARRAY_SEEDS); do \
	  echo "== bank array seed $$seed"; \
	  if $< +seed=$$seed > $(BANK_ARRAY_BUILD)/sim/seed$$seed.log 2>&1 && \
	     grep -q '^[0-9]* passed, 0 failed' $(BANK_ARRAY_BUILD)/sim/seed$$seed.log; then \
	    pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  grep -E '^(PASS|FAIL|[0-9]+ passed)|rror' $(BANK_ARRAY_BUILD)/sim/seed$$seed.log | head -40; \
	done; \
	echo "== bank array collision run"; \
	if $< +seed=1 +collide +verilator+error+limit+1000000 > $(BANK_ARRAY_BUILD)/sim/collide.log 2>&1 && \
	   grep -q '^[0-9]* passed, 0 failed' $(BANK_ARRAY_BUILD)/sim/collide.log && \
	   grep -q 'write in one cycle' $(BANK_ARRAY_BUILD)/sim/collide.log; then \
	  pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	grep -E '^(PASS|FAIL|[0-9]+ passed)' $(BANK_ARRAY_BUILD)/sim/collide.log; \
	echo "  assertion fired on $$(grep -c 'write in one cycle' $(BANK_ARRAY_BUILD)/sim/collide.log) cycles"; \
	echo "bank array: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

lint-bankarray:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module bank_array $(BANK_ARRAY_RTL)

# The copies of the control state are separate hierarchy instances, so Yosys
# must keep the hierarchy for them to stay distinct.
$(BANK_ARRAY_BUILD)/timing/bank_array.json: $(BANK_ARRAY_RTL)
	mkdir -p $(BANK_ARRAY_BUILD)/timing
	TMPDIR=/tmp yosys -q -l $(BANK_ARRAY_BUILD)/timing/yosys.log -p "read_slang --keep-hierarchy $(BANK_ARRAY_RTL) \
	  --top bank_array; synth_ecp5 -nowidelut -top bank_array -json $@; tee -o $(BANK_ARRAY_BUILD)/timing/cells.txt stat"

synth-bankarray: $(BANK_ARRAY_BUILD)/timing/bank_array.json

# 100 MHz is a third above decode_clk. Each seed has its own folder, and
# BANK_ARRAY_SEED picks the seed.
BANK_ARRAY_SEED ?= 1
BANK_ARRAY_PNR  := $(BANK_ARRAY_BUILD)/timing/seed$(BANK_ARRAY_SEED)

timing-bankarray: $(BANK_ARRAY_BUILD)/timing/bank_array.json
	mkdir -p $(BANK_ARRAY_PNR)
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 --placer static --router router2 \
	  --threads 2 --seed $(BANK_ARRAY_SEED) --json $< --report $(BANK_ARRAY_PNR)/report.json \
	  --log $(BANK_ARRAY_PNR)/nextpnr.log

# The same run with the block RAMs on the sites that flow/bank_plan.py gives
# them in the image. Without the plan the static placer scatters a bank's
# RAMs across the device, which the image never does.
BANK_ARRAY_PLANNED := $(BANK_ARRAY_BUILD)/planned

.PHONY: timing-bankarray-planned

$(BANK_ARRAY_PLANNED)/bank_array.json: $(BANK_ARRAY_RTL) tb/unit/bankarray/bank_array_planned.sv
	mkdir -p $(BANK_ARRAY_PLANNED)
	TMPDIR=/tmp yosys -q -l $(BANK_ARRAY_PLANNED)/yosys.log -p "read_slang --keep-hierarchy $(BANK_ARRAY_RTL) \
	  tb/unit/bankarray/bank_array_planned.sv --top bank_array_planned; \
	  synth_ecp5 -nowidelut -top bank_array_planned -json $@"

timing-bankarray-planned: $(BANK_ARRAY_PLANNED)/bank_array.json
	mkdir -p $(BANK_ARRAY_PLANNED)/seed$(BANK_ARRAY_SEED)
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 --placer static --router router2 \
	  --threads 2 --seed $(BANK_ARRAY_SEED) --pre-place flow/bank_plan.py --json $< \
	  --report $(BANK_ARRAY_PLANNED)/seed$(BANK_ARRAY_SEED)/report.json \
	  --log $(BANK_ARRAY_PLANNED)/seed$(BANK_ARRAY_SEED)/nextpnr.log
