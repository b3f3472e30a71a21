# Shared parser: unit tests, lint and out-of-context timing

SHARED_PARSER_BUILD := build/sharedparser
SHARED_PARSER_RTL   := rtl/common/eltanin_pkg.sv rtl/parser/parser_pkg.sv rtl/common/tmr_reg.sv \
                       rtl/parser/shared_parser_store.sv rtl/parser/shared_parser_store_copy.sv \
                       rtl/parser/shared_parser_spare.sv rtl/parser/shared_parser_hold.sv \
                       rtl/parser/shared_parser_window.sv \
                       rtl/parser/shared_parser_decoder.sv rtl/parser/shared_parser.sv
SHARED_PARSER_SEEDS ?= 1 2 3 4
SHARED_PARSER_PNR_SEEDS ?= 1 2 3 4
SHARED_PARSER_VERILATOR := verilator --binary --timing -j 0 -Wall -Wno-fatal -Wno-DECLFILENAME \
                           -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-WIDTH -Wno-UNUSEDSIGNAL

TEST_TARGETS += test-sharedparser

.PHONY: test-sharedparser lint-sharedparser timing-sharedparser area-sharedparser jumptable-sharedparser

$(SHARED_PARSER_BUILD)/tb/tb_shared_parser: $(SHARED_PARSER_RTL) tb/unit/sharedparser/tb_shared_parser.sv
	@mkdir -p $(SHARED_PARSER_BUILD)/tb
	$(SHARED_PARSER_VERILATOR) --top-module tb_shared_parser -Mdir $(SHARED_PARSER_BUILD)/tb \
	  $(SHARED_PARSER_RTL) tb/unit/sharedparser/tb_shared_parser.sv -o tb_shared_parser

# run every seed and fail if one of them fails
test-sharedparser: $(SHARED_PARSER_BUILD)/tb/tb_shared_parser
	@pass=0; fail=0; \
	for seed in $(SHARED_PARSER_SEEDS); do \
	  echo "== shared parser seed $$seed"; \
	  if $< +seed=$$seed; then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	done; \
	echo "shared parser: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

lint-sharedparser:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module shared_parser $(SHARED_PARSER_RTL)

# Synthesis with the hierarchy kept, as in the image, then out-of-context place and route of every
# seed, two at a time because the build machine is shared.
SHARED_PARSER_TIMING := $(SHARED_PARSER_BUILD)/timing
SHARED_PARSER_PNR    := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 \
                        --placer static --threads 2 --quiet --json $(SHARED_PARSER_TIMING)/shared_parser.json

timing-sharedparser:
	mkdir -p $(SHARED_PARSER_TIMING)
	@echo "timing-sharedparser: synthesis, log in $(SHARED_PARSER_TIMING)/yosys.log"
	TMPDIR=/tmp yosys -q -l $(SHARED_PARSER_TIMING)/yosys.log \
	  -p "read_slang --keep-hierarchy $(SHARED_PARSER_RTL) --top shared_parser; \
	      synth_ecp5 -nowidelut -top shared_parser -json $(SHARED_PARSER_TIMING)/shared_parser.json; \
	      tee -o $(SHARED_PARSER_TIMING)/stat.txt stat -top shared_parser"
	@set -- $(SHARED_PARSER_PNR_SEEDS); \
	while [ $$# -gt 0 ]; do \
	  for seed in $$1 $$2; do \
	    echo "timing-sharedparser: seed $$seed, log in $(SHARED_PARSER_TIMING)/pnr_seed$$seed.log"; \
	    $(SHARED_PARSER_PNR) --seed $$seed --log $(SHARED_PARSER_TIMING)/pnr_seed$$seed.log > /dev/null 2>&1 & \
	  done; \
	  wait; shift; [ $$# -gt 0 ] && shift; \
	done; true
	$(PYTHON) tb/unit/sharedparser/timing_summary.py $(SHARED_PARSER_TIMING)/yosys.log \
	  $(foreach seed,$(SHARED_PARSER_PNR_SEEDS),$(SHARED_PARSER_TIMING)/pnr_seed$(seed).log)

# LUT4 per module, with the window and the decoder kept as modules of their own
SHARED_PARSER_AREA := $(SHARED_PARSER_BUILD)/area

area-sharedparser:
	mkdir -p $(SHARED_PARSER_AREA)
	TMPDIR=/tmp yosys -q -l $(SHARED_PARSER_AREA)/yosys.log \
	  -p "read_slang --keep-hierarchy $(SHARED_PARSER_RTL) --top shared_parser; hierarchy -top shared_parser; \
	      setattr -mod -set keep_hierarchy 1 A:top %n; \
	      synth_ecp5 -nowidelut -top shared_parser; tee -q -o $(SHARED_PARSER_AREA)/stat.txt stat -top shared_parser"
	$(PYTHON) tb/unit/sharedparser/area_summary.py $(SHARED_PARSER_AREA)/stat.txt

# Size of a registered three-packet jump table over the 16 window positions, the same table split
# over three stages for 24 positions, and the rate of one core when the walk reads such tables one
# or more cycles behind the window (see runs/ooc-shared-parser.md)
jumptable-sharedparser:
	mkdir -p $(SHARED_PARSER_AREA)
	TMPDIR=/tmp yosys -q -l $(SHARED_PARSER_AREA)/jump_table.log \
	  -p "read_slang tb/unit/sharedparser/jump_table_sizing.sv --top jump_table_sizing; \
	      synth_ecp5 -nowidelut -top jump_table_sizing -json $(SHARED_PARSER_AREA)/jump_table.json; \
	      tee -q -o $(SHARED_PARSER_AREA)/jump_table.txt stat"
	@grep -E "^\s+[0-9]+\s+(LUT4|CCU2C|TRELLIS_FF)\s*$$" $(SHARED_PARSER_AREA)/jump_table.txt \
	  || { echo "jumptable-sharedparser: no cell counts"; exit 1; }
	@echo "jumptable-sharedparser: seed 1, log in $(SHARED_PARSER_AREA)/jump_table_pnr.log"
	-@nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 --placer static --threads 2 \
	  --quiet --seed 1 --json $(SHARED_PARSER_AREA)/jump_table.json --log $(SHARED_PARSER_AREA)/jump_table_pnr.log \
	  > /dev/null 2>&1
	@grep -E "Max frequency for clock" $(SHARED_PARSER_AREA)/jump_table_pnr.log | tail -1 | grep . \
	  || { echo "jumptable-sharedparser: no maximum frequency"; exit 1; }
	TMPDIR=/tmp yosys -q -l $(SHARED_PARSER_AREA)/jump_table_staged.log \
	  -p "read_slang tb/unit/sharedparser/jump_table_staged.sv --top jump_table_staged; \
	      synth_ecp5 -nowidelut -top jump_table_staged -json $(SHARED_PARSER_AREA)/jump_table_staged.json; \
	      tee -q -o $(SHARED_PARSER_AREA)/jump_table_staged.txt stat"
	@grep -E "^\s+[0-9]+\s+(LUT4|CCU2C|TRELLIS_FF)\s*$$" $(SHARED_PARSER_AREA)/jump_table_staged.txt \
	  || { echo "jumptable-sharedparser: no cell counts for the staged table"; exit 1; }
	@echo "jumptable-sharedparser: staged table, seed 1, log in $(SHARED_PARSER_AREA)/jump_table_staged_pnr.log"
	-@nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 --placer static --threads 2 \
	  --quiet --seed 1 --json $(SHARED_PARSER_AREA)/jump_table_staged.json \
	  --log $(SHARED_PARSER_AREA)/jump_table_staged_pnr.log > /dev/null 2>&1
	@grep -E "Max frequency for clock" $(SHARED_PARSER_AREA)/jump_table_staged_pnr.log | tail -1 | grep . \
	  || { echo "jumptable-sharedparser: no maximum frequency for the staged table"; exit 1; }
	$(PYTHON) tb/unit/sharedparser/window_model.py
