# Stream parser and reorder bank: unit tests and out-of-context timing

PARSER_BUILD := build/parser
PARSER_RTL   := rtl/common/eltanin_pkg.sv rtl/parser/parser_pkg.sv rtl/common/tmr_reg.sv \
                rtl/parser/parser_window.sv rtl/parser/parser_decoder.sv rtl/parser/stream_parser.sv
BANK_RTL     := rtl/common/eltanin_pkg.sv rtl/common/tmr_reg.sv rtl/bank/bank_ram.sv rtl/bank/reorder_bank.sv
PARSER_SEEDS ?= 1 2 3 4 5 6 7 8
TB_VERILATOR := verilator --binary --timing -j 0 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
                -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-WIDTH -Wno-UNUSEDSIGNAL

.PHONY: test-parser test-bank lint-parser timing-parser timing-bank

TEST_TARGETS += test-parser test-bank

# run every seed and fail if one of them fails
define run_seeds
	@pass=0; fail=0; \
	for seed in $(PARSER_SEEDS); do \
	  echo "== $(1) seed $$seed"; \
	  if $(2) +seed=$$seed; then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	done; \
	echo "$(1): $$pass passed, $$fail failed"; \
	test $$fail -eq 0
endef

$(PARSER_BUILD)/tb_parser/tb_stream_parser: $(PARSER_RTL) tb/unit/parser/tb_stream_parser.sv
	$(TB_VERILATOR) --top-module tb_stream_parser -Mdir $(PARSER_BUILD)/tb_parser \
	  $(PARSER_RTL) tb/unit/parser/tb_stream_parser.sv -o tb_stream_parser

$(PARSER_BUILD)/tb_bank/tb_reorder_bank: $(BANK_RTL) tb/unit/bank/tb_reorder_bank.sv
	$(TB_VERILATOR) --top-module tb_reorder_bank -Mdir $(PARSER_BUILD)/tb_bank \
	  $(BANK_RTL) tb/unit/bank/tb_reorder_bank.sv -o tb_reorder_bank

test-parser: $(PARSER_BUILD)/tb_parser/tb_stream_parser
	$(call run_seeds,stream parser,$<)

test-bank: $(PARSER_BUILD)/tb_bank/tb_reorder_bank
	$(call run_seeds,reorder bank,$<)

lint-parser:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module stream_parser $(PARSER_RTL)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module reorder_bank $(BANK_RTL)

# out-of-context place and route of one unit at 100 MHz
timing-parser:
	mkdir -p $(PARSER_BUILD)/timing
	TMPDIR=/tmp yosys -l $(PARSER_BUILD)/timing/stream_parser_yosys.log \
	  -p "read_slang $(PARSER_RTL) --top stream_parser; synth_ecp5 -top stream_parser -json $(PARSER_BUILD)/timing/stream_parser.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 \
	  --json $(PARSER_BUILD)/timing/stream_parser.json --log $(PARSER_BUILD)/timing/stream_parser_pnr.log

timing-bank:
	mkdir -p $(PARSER_BUILD)/timing
	TMPDIR=/tmp yosys -l $(PARSER_BUILD)/timing/reorder_bank_yosys.log \
	  -p "read_slang $(BANK_RTL) --top reorder_bank; synth_ecp5 -top reorder_bank -json $(PARSER_BUILD)/timing/reorder_bank.json"
	test "$$(grep -E '^ +[0-9]+ +DP16KD' $(PARSER_BUILD)/timing/reorder_bank_yosys.log | tail -1 | awk '{print $$1}')" = 16
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 \
	  --json $(PARSER_BUILD)/timing/reorder_bank.json --log $(PARSER_BUILD)/timing/reorder_bank_pnr.log
