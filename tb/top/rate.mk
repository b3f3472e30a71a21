# Full-length rate runs of the top-level testbench (outside CI)

RATE_DIR  := $(BUILD)/rate
RATE_OBJ  := $(RATE_DIR)/obj
RATE_BIN  := $(RATE_OBJ)/tb_top
RATE_US   ?= 1000
RATE_RUNS ?= even single_core_even single_core_even_one_idle single_core_burst burst eight_core_burst \
             fast_clock_full_rate fast_clock_eight_core_burst

# This file is read before top.mk, so the prerequisites are listed here and
# the top.mk variables are used in recipes only.
RATE_DEPS := $(sort $(wildcard rtl/*/*.sv sim/cells/*.sv tb/top/*.sv tb/top/lint.vlt)) tb/top/top.mk tb/top/rate.mk

# The testbench compares drain_ns after the compare tick, so that the probe's
# report at the compare tick comes first.
RATE_ARGS       := +drain_ns=10
RATE_ARGS_even  := +rate_min_ratio=0.98

.PHONY: rate rate-build rate-source

# Build the testbench with the probe into its own folder
$(RATE_BIN): $(RATE_DEPS)
	@mkdir -p $(RATE_OBJ)
	@echo "rate: building the testbench with the rate probe, log in $(RATE_DIR)/build.log"
	@$(VERILATOR) $(TOP_TB_FLAGS) tb/top/lint.vlt $(TOP_SEARCH) $(TOP_PACKAGES) $(TOP_CELL_MODELS) \
	  $(TOP_TB_SOURCES) tb/top/rate_probe.sv --top-module tb_top -Mdir $(RATE_OBJ) -o tb_top \
	  > $(RATE_DIR)/build.log 2>&1 \
	  || { tail -30 $(RATE_DIR)/build.log; echo "rate: build failed"; exit 1; }

rate-build: $(RATE_BIN)

# Note the commit and the RTL folder, since TOP_RTL_ROOT can point at another
# commit's rtl/ exported outside the tree. The run is refused on a working
# tree that differs from its commit, so that every figure names the commit
# that made it, and the testbench is up to date at this point, so it was
# built from that commit.
RATE_SOURCES := rtl sim tb model tests/cases Makefile

rate-source: $(RATE_BIN)
	@commit=$$(git rev-parse HEAD 2>/dev/null) || { echo "rate: no git commit to name (FAIL)"; exit 1; }; \
	if [ -n "$$(git status --porcelain -- $(RATE_SOURCES))" ]; then \
	  git status --porcelain -- $(RATE_SOURCES) | sed 's/^/rate: uncommitted: /'; \
	  echo "rate: commit these changes first (FAIL)"; exit 1; \
	fi; \
	{ echo "commit $$commit"; echo "rtl from $(TOP_RTL_ROOT)"; } > $(RATE_DIR)/source.txt
	@sed 's/^/rate: /' $(RATE_DIR)/source.txt

# Generate each run's stimulus, simulate it, and count the verdicts. A run
# passes on a bit-exact buffer and counters and a clean probe report.
rate: rate-source
	@passed=0; failed=0; \
	test -n "$(RATE_RUNS)" || { echo "rate: no runs in RATE_RUNS"; exit 1; }; \
	for name in $(RATE_RUNS); do \
	  out=$(RATE_DIR)/$$name; mkdir -p $$out; \
	  case $$name in \
	    even|burst|single_core_even*|eight_core_burst|fast_clock_*) source="--full-rate $$name --duration-us $(RATE_US)";; \
	    *) source="--case tests/cases/$$name.json";; \
	  esac; \
	  echo "rate: $$name: generating stimulus ($$source)"; \
	  if ! PYTHONPATH=model $(PYTHON) -m eltanin_model.gen $$source --out $$out > $$out/gen.log 2>&1; then \
	    tail -5 $$out/gen.log; echo "rate: $$name: FAIL (stimulus generation)"; failed=$$((failed + 1)); continue; \
	  fi; \
	  case $$name in even|fast_clock_full_rate) extra="$(RATE_ARGS_even)";; *) extra="";; esac; \
	  echo "rate: $$name: simulating, log in $$out/sim.log"; \
	  start=$$(date +%s); \
	  timeout 7200 $(RATE_BIN) +case=$$name +case_dir=$$out $(RATE_ARGS) $$extra > $$out/sim.log 2>&1; status=$$?; \
	  echo "rate: $$name: simulation took $$(( $$(date +%s) - start )) s"; \
	  grep -E "^(rate:|SDRAM|counters:|capture:|parsers:|ERROR)|mismatching" $$out/sim.log | sed "s/^rate: /rate: $$name: /"; \
	  if [ $$status -eq 0 ] && grep -qx "1 passed, 0 failed" $$out/sim.log && grep -qx "rate: 0 errors" $$out/sim.log; then \
	    echo "rate: $$name: pass"; passed=$$((passed + 1)); \
	  else \
	    echo "rate: $$name: FAIL (exit $$status)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
