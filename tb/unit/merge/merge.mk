# Timestamp merge unit test and out-of-context timing

MERGE_RTL := rtl/common/eltanin_pkg.sv rtl/merge/merge_pkg.sv rtl/common/tmr_reg.sv \
             rtl/common/tmr_vote.sv rtl/merge/merge_hold.sv rtl/merge/merge_decide.sv rtl/merge/merge_effect.sv \
             rtl/merge/merge_control.sv rtl/merge/merge_stream.sv rtl/merge/timestamp_merge.sv
MERGE_SIM    := build/merge/sim
MERGE_TIMING := build/merge/timing

.PHONY: test-merge lint-merge timing-merge

TEST_TARGETS += test-merge

test-merge: $(MERGE_SIM)/Vtb_timestamp_merge
	$(MERGE_SIM)/Vtb_timestamp_merge | tee $(MERGE_SIM)/test.log
	grep -q '^[0-9]* passed, 0 failed' $(MERGE_SIM)/test.log

$(MERGE_SIM)/Vtb_timestamp_merge: $(MERGE_RTL) tb/unit/merge/tb_timestamp_merge.sv
	mkdir -p $(MERGE_SIM)
	verilator --binary --timing --timescale 1ns/1ps -j 0 -Wno-fatal -Wno-UNUSEDPARAM \
	  --top-module tb_timestamp_merge -Mdir $(MERGE_SIM) -o Vtb_timestamp_merge \
	  $(MERGE_RTL) tb/unit/merge/tb_timestamp_merge.sv

lint-merge:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module timestamp_merge $(MERGE_RTL)

# The copies of the control state are separate hierarchy instances, so Yosys
# must keep the hierarchy for them to stay distinct.
$(MERGE_TIMING)/merge.json: $(MERGE_RTL)
	mkdir -p $(MERGE_TIMING)
	TMPDIR=/tmp yosys -q -l $(MERGE_TIMING)/yosys.log -p "read_slang --keep-hierarchy $(MERGE_RTL) \
	  --top timestamp_merge; synth_ecp5 -top timestamp_merge -json $@; tee -o $(MERGE_TIMING)/cells.txt stat"

# one seed per run, MERGE_SEED=1 to 4
MERGE_SEED ?= 1

timing-merge: $(MERGE_TIMING)/merge.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 \
	  --seed $(MERGE_SEED) --threads 2 --json $< --report $(MERGE_TIMING)/report$(MERGE_SEED).json \
	  --log $(MERGE_TIMING)/nextpnr$(MERGE_SEED).log
