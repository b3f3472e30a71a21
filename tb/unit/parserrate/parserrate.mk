# Shared parser rate on the worst frame

PARSER_RATE_BUILD := build/parserrate
PARSER_RATE_BIN   := $(PARSER_RATE_BUILD)/obj/tb_parser_rate
PARSER_RATE_DEPS  := $(sort $(wildcard rtl/common/*.sv rtl/parser/*.sv)) tb/unit/parserrate/tb_parser_rate.sv
# The port delivers one frame every 3 decode cycles, which is the limit
# until the engine has a worst-frame figure of its own.
PARSER_RATE_LIMIT ?= 3.0
PARSER_RATE_SEED  ?= 1
PARSER_RATE_ARGS  ?=

TEST_TARGETS += test-parserrate

.PHONY: test-parserrate

# Packages go first, and the other modules are found by file name.
$(PARSER_RATE_BIN): $(PARSER_RATE_DEPS)
	@mkdir -p $(PARSER_RATE_BUILD)/obj
	@echo "test-parserrate: building, log in $(PARSER_RATE_BUILD)/build.log"
	@verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module tb_parser_rate -Mdir $(PARSER_RATE_BUILD)/obj -o tb_parser_rate \
	  -y rtl/common -y rtl/parser rtl/common/eltanin_pkg.sv rtl/parser/parser_pkg.sv \
	  tb/unit/parserrate/tb_parser_rate.sv > $(PARSER_RATE_BUILD)/build.log 2>&1 \
	  || { tail -30 $(PARSER_RATE_BUILD)/build.log; echo "test-parserrate: build failed"; exit 1; }

test-parserrate: $(PARSER_RATE_BIN)
	@echo "test-parserrate: simulating, limit $(PARSER_RATE_LIMIT) cycles per frame, log in $(PARSER_RATE_BUILD)/sim.log"
	@timeout 1200 $(PARSER_RATE_BIN) +seed=$(PARSER_RATE_SEED) +limit=$(PARSER_RATE_LIMIT) $(PARSER_RATE_ARGS) \
	  > $(PARSER_RATE_BUILD)/sim.log 2>&1; status=$$?; \
	grep -E "^(case|parser rate|PASS|FAIL|  |ERROR|[0-9]+ passed)" $(PARSER_RATE_BUILD)/sim.log; \
	if [ $$status -eq 0 ] && grep -qx "[1-9][0-9]* passed, 0 failed" $(PARSER_RATE_BUILD)/sim.log; then \
	  echo "test-parserrate: pass"; \
	else echo "test-parserrate: FAIL (exit $$status)"; exit 1; fi
