# Timestamp merge unit test and out-of-context timing

# The merge's own files, packages first. MERGE_RTL can name another merge
# with the same ports; modules of rtl/common are found by file name.
MERGE_PACKAGES := rtl/common/eltanin_pkg.sv $(sort $(wildcard rtl/merge/*_pkg.sv))
MERGE_RTL      ?= $(MERGE_PACKAGES) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/merge/*.sv)))
MERGE_COMMON   := $(sort $(wildcard rtl/common/*.sv))
MERGE_SIM      ?= build/merge/sim
MERGE_TIMING   := build/merge/timing
MERGE_TB       := tb/unit/merge/tb_timestamp_merge.sv

# seed of the stimulus, MERGE_TEST_SEED=n
MERGE_TEST_SEED ?= 1

.PHONY: test-merge lint-merge timing-merge

TEST_TARGETS += test-merge

test-merge: $(MERGE_SIM)/Vtb_timestamp_merge
	@echo "test-merge: seed $(MERGE_TEST_SEED), log in $(MERGE_SIM)/test.log"
	@timeout 600 $(MERGE_SIM)/Vtb_timestamp_merge +seed=$(MERGE_TEST_SEED) > $(MERGE_SIM)/test.log 2>&1; \
	status=$$?; grep -E "^(case |  )" $(MERGE_SIM)/test.log | grep -v "^  error" ; \
	grep -m 20 "^  error" $(MERGE_SIM)/test.log; tail -n 1 $(MERGE_SIM)/test.log; \
	test $$status -eq 0 && grep -qx "[1-9][0-9]* passed, 0 failed" $(MERGE_SIM)/test.log

$(MERGE_SIM)/Vtb_timestamp_merge: $(MERGE_RTL) $(MERGE_COMMON) $(MERGE_TB) tb/unit/merge/merge.mk
	mkdir -p $(MERGE_SIM)
	verilator --binary --timing --timescale 1ns/1ps -j 0 -Wno-fatal -Wno-UNUSEDPARAM \
	  -y rtl/common --top-module tb_timestamp_merge -Mdir $(MERGE_SIM) -o Vtb_timestamp_merge \
	  $(MERGE_RTL) $(MERGE_TB) > $(MERGE_SIM)/build.log 2>&1 \
	  || { tail -30 $(MERGE_SIM)/build.log; echo "test-merge: build failed"; exit 1; }

lint-merge:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -y rtl/common --top-module timestamp_merge $(MERGE_RTL)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-SYNCASYNCNET \
	  -y rtl/common --timing \
	  --top-module tb_timestamp_merge $(MERGE_RTL) $(MERGE_TB)

# The copies of the control state are separate hierarchy instances, so Yosys
# must keep the hierarchy for them to stay distinct.
$(MERGE_TIMING)/merge.json: $(MERGE_RTL) $(MERGE_COMMON)
	mkdir -p $(MERGE_TIMING)
	TMPDIR=/tmp yosys -q -l $(MERGE_TIMING)/yosys.log -p "read_slang --keep-hierarchy \
	  $(MERGE_PACKAGES) $(filter-out rtl/common/eltanin_pkg.sv,$(MERGE_COMMON)) $(filter-out $(MERGE_PACKAGES),$(MERGE_RTL)) \
	  --top timestamp_merge; synth_ecp5 -top timestamp_merge -json $@; tee -o $(MERGE_TIMING)/cells.txt stat"

# one seed per run, MERGE_SEED=1 to 4
MERGE_SEED ?= 1

timing-merge: $(MERGE_TIMING)/merge.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 \
	  --seed $(MERGE_SEED) --threads 2 --json $< --report $(MERGE_TIMING)/report$(MERGE_SEED).json \
	  --log $(MERGE_TIMING)/nextpnr$(MERGE_SEED).log
