# Line coverage of the RTL by the top-level testbench (outside CI)

VERILATOR_COVERAGE := verilator_coverage

COVERAGE_DIR   := $(BUILD)/coverage
COVERAGE_OBJ   := $(COVERAGE_DIR)/obj
COVERAGE_BIN   := $(COVERAGE_OBJ)/tb_top
COVERAGE_LIMIT := 90
COVERAGE_UNITS := capture parser bank merge trigger sdram top common

# This file is read before top.mk, so the prerequisites are listed here and
# the top.mk variables are used in recipes only.
COVERAGE_DEPS := $(sort $(wildcard rtl/*/*.sv sim/cells/*.sv tb/top/*.sv tb/top/lint.vlt)) \
                 tb/top/top.mk tb/top/coverage.mk
COVERAGE_RUNS  = $(addprefix coverage-case-,$(TOP_TB_CASES)) coverage-clock-loss coverage-decode-reset

.PHONY: coverage coverage-build coverage-runs coverage-doctored

# Build the testbench with line coverage into its own folder
# The flags are those of test-top but for the job count. The generated main is
# then changed so that $fatal ends a run as $finish does and the run exits
# with 1. A failing run must still write its coverage file, and the
# decode-domain reset run fails its buffer comparison by design.
$(COVERAGE_BIN): $(COVERAGE_DEPS)
	@mkdir -p $(COVERAGE_OBJ)
	@echo "coverage: building the testbench with line coverage, log in $(COVERAGE_DIR)/build.log"
	@$(VERILATOR) $(subst -j 0,-j 3,$(TOP_TB_FLAGS)) --coverage-line tb/top/lint.vlt $(TOP_SEARCH) \
	  $(TOP_PACKAGES) $(TOP_CELL_MODELS) $(TOP_TB_SOURCES) --top-module tb_top -Mdir $(COVERAGE_OBJ) -o tb_top \
	  > $(COVERAGE_DIR)/build.log 2>&1 \
	  || { tail -30 $(COVERAGE_DIR)/build.log; echo "coverage: build failed"; exit 1; }
	@sed -i -e 's/^\( *\)contextp->commandArgs(argc, argv);/&\n\1contextp->fatalOnError(false);/' \
	  -e 's/^\( *\)return 0;/\1return contextp->gotError() ? 1 : 0;/' $(COVERAGE_OBJ)/Vtb_top__main.cpp
	@grep -q "fatalOnError(false)" $(COVERAGE_OBJ)/Vtb_top__main.cpp \
	  && grep -q "return contextp->gotError() ? 1 : 0;" $(COVERAGE_OBJ)/Vtb_top__main.cpp \
	  || { echo "coverage: the generated main was not changed (FAIL)"; rm -f $@; exit 1; }
	@make --no-print-directory -j 3 -C $(COVERAGE_OBJ) -f Vtb_top.mk >> $(COVERAGE_DIR)/build.log 2>&1 \
	  || { tail -30 $(COVERAGE_DIR)/build.log; echo "coverage: build failed"; rm -f $@; exit 1; }

coverage-build: $(COVERAGE_BIN)

# One run each, as test-top, test-top-clock-loss and test-top-decode-reset
# make them. A run writes its verdict to its folder and never stops the others.
coverage-case-%: $(COVERAGE_BIN)
	@out=$(COVERAGE_DIR)/runs/$*; rm -rf $$out; mkdir -p $$out; \
	echo "coverage: $*: generating stimulus"; \
	if ! PYTHONPATH=model $(PYTHON) -m eltanin_model.gen --case tests/cases/$*.json --out $$out \
	     > $$out/gen.log 2>&1; then \
	  tail -5 $$out/gen.log; echo "FAIL (stimulus generation)" > $$out/verdict; \
	else \
	  echo "coverage: $*: simulating, log in $$out/sim.log"; \
	  timeout 3600 $(COVERAGE_BIN) +case=$* +case_dir=$$out $(TOP_TB_ARGS) \
	    +verilator+coverage+file+$$out/coverage.dat > $$out/sim.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "1 passed, 0 failed" $$out/sim.log; then echo pass; \
	  else echo "FAIL (exit $$status)"; fi > $$out/verdict; \
	fi; \
	echo "coverage: $*: $$(cat $$out/verdict)"

coverage-clock-loss: $(COVERAGE_BIN)
	@out=$(COVERAGE_DIR)/runs/clock_loss; rm -rf $$out; mkdir -p $$out; \
	echo "coverage: clock_loss: simulating, log in $$out/sim.log"; \
	timeout 600 $(COVERAGE_BIN) +clock_loss_phase $(TOP_CLOCK_LOSS_ARGS) \
	  +verilator+coverage+file+$$out/coverage.dat > $$out/sim.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -qx "16 passed, 0 failed" $$out/sim.log; then echo pass; \
	else echo "FAIL (exit $$status)"; fi > $$out/verdict; \
	echo "coverage: clock_loss: $$(cat $$out/verdict)"

coverage-decode-reset: $(COVERAGE_BIN)
	@out=$(COVERAGE_DIR)/runs/decode_reset; rm -rf $$out; mkdir -p $$out; \
	echo "coverage: decode_reset: generating stimulus"; \
	if ! PYTHONPATH=model $(PYTHON) -m eltanin_model.gen --case tests/cases/resets/decode_reset.json --out $$out \
	     > $$out/gen.log 2>&1; then \
	  tail -5 $$out/gen.log; echo "FAIL (stimulus generation)" > $$out/verdict; \
	else \
	  echo "coverage: decode_reset: simulating, log in $$out/sim.log"; \
	  timeout 3600 $(COVERAGE_BIN) +case=decode_reset +case_dir=$$out \
	    +verilator+coverage+file+$$out/coverage.dat > $$out/sim.log 2>&1; \
	  if $(PYTHON) tb/top/check_decode_reset.py $$out/sim.log $$out/actual.hex $$out/meta.json > $$out/check.log 2>&1; \
	  then echo pass; else echo "FAIL (check_decode_reset)"; fi > $$out/verdict; \
	fi; \
	echo "coverage: decode_reset: $$(cat $$out/verdict)"

# Three runs at a time
coverage-runs: $(COVERAGE_BIN)
	@$(MAKE) --no-print-directory -j 3 $(COVERAGE_RUNS)

# Merge the runs, annotate the sources and report per file and per unit
COVERAGE_RUN_DIRS    = $(addprefix $(COVERAGE_DIR)/runs/,$(TOP_TB_CASES) clock_loss decode_reset)
COVERAGE_REPORT_ARGS = $(addprefix --unit rtl/,$(COVERAGE_UNITS)) --outside rtl/host --outside rtl/supervisor \
                       --exclude tb --exclude sim/cells --limit $(COVERAGE_LIMIT)

# Print the commit for the run record. An uncommitted source is named,
# because the figure of such a tree belongs to no commit.
COVERAGE_SOURCES := rtl sim tb model tests/cases scripts/coverage_report.py Makefile

coverage:
	@start=$$(date +%s); \
	echo "coverage: commit $$(git rev-parse HEAD 2>/dev/null || echo unknown)"; \
	git status --porcelain -- $(COVERAGE_SOURCES) | sed 's/^/coverage: uncommitted: /'; \
	$(MAKE) --no-print-directory coverage-runs || exit 1; \
	passed=0; failed=0; files=""; \
	for out in $(COVERAGE_RUN_DIRS); do \
	  verdict=$$(cat $$out/verdict 2>/dev/null || echo "FAIL (no verdict)"); \
	  if [ "$$verdict" = pass ] && [ -s $$out/coverage.dat ]; then \
	    passed=$$((passed + 1)); files="$$files $$out/coverage.dat"; \
	  else echo "coverage: $$(basename $$out): $$verdict"; failed=$$((failed + 1)); fi; \
	done; \
	echo "coverage: $$passed runs passed, $$failed failed"; \
	test $$failed -eq 0 || { echo "coverage: a run failed, no figure (FAIL)"; exit 1; }; \
	echo "coverage: merging $$passed coverage files"; \
	rm -rf $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/merged.info $(COVERAGE_DIR)/annotated; \
	$(VERILATOR_COVERAGE) --write $(COVERAGE_DIR)/merged.dat $$files || exit 1; \
	$(VERILATOR_COVERAGE) --write-info $(COVERAGE_DIR)/merged.info $(COVERAGE_DIR)/merged.dat || exit 1; \
	$(VERILATOR_COVERAGE) --annotate $(COVERAGE_DIR)/annotated $(COVERAGE_DIR)/merged.dat || exit 1; \
	echo "coverage: annotated sources in $(COVERAGE_DIR)/annotated"; \
	$(PYTHON) scripts/coverage_report.py $(COVERAGE_DIR)/merged.dat --info $(COVERAGE_DIR)/merged.info \
	  $(COVERAGE_REPORT_ARGS) --report $(COVERAGE_DIR)/report.md; status=$$?; \
	$(MAKE) --no-print-directory coverage-doctored || status=1; \
	echo "coverage: report in $(COVERAGE_DIR)/report.md, took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The report must refuse doctored copies of the merged data: a count that is
# not a number, a missing file and data without a coverable RTL line.
COVERAGE_DOCTORED := $(COVERAGE_DIR)/doctored

coverage-doctored:
	@test -s $(COVERAGE_DIR)/merged.dat || { echo "coverage-doctored: no merged data (FAIL)"; exit 1; }
	@rm -rf $(COVERAGE_DOCTORED); mkdir -p $(COVERAGE_DOCTORED)
	@sed '100s/ [0-9]*$$/ many/' $(COVERAGE_DIR)/merged.dat > $(COVERAGE_DOCTORED)/unparsed.dat
	@grep -av "rtl/" $(COVERAGE_DIR)/merged.dat > $(COVERAGE_DOCTORED)/empty.dat
	@status=0; \
	for input in unparsed missing empty; do \
	  $(PYTHON) scripts/coverage_report.py $(COVERAGE_DOCTORED)/$$input.dat $(COVERAGE_REPORT_ARGS) \
	    > $(COVERAGE_DOCTORED)/$$input.log 2>&1; result=$$?; \
	  grep "coverage_report: FAIL" $(COVERAGE_DOCTORED)/$$input.log | sed "s/^/coverage-doctored: $$input: /"; \
	  if [ $$result -eq 2 ]; then echo "coverage-doctored: $$input: refused (pass)"; \
	  else echo "coverage-doctored: $$input: exit $$result, not refused (FAIL)"; status=1; fi; \
	done; \
	exit $$status
