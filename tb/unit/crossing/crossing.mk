# Pulse crossing test, with resets of either side at every phase of a pulse

CROSSING_BUILD := build/crossing
CROSSING_RTL   := rtl/common/tmr_reg.sv rtl/common/tmr_vote.sv rtl/common/tmr_field.sv rtl/common/sync_bits.sv \
                  rtl/common/reset_sync.sv
CROSSING_DUT   := rtl/top/pulse_crossing.sv
CROSSING_TB    := tb/unit/crossing/tb_pulse_crossing.sv

TEST_TARGETS += test-crossing

.PHONY: test-crossing lint-crossing

lint-crossing:
	verilator --lint-only -Wall --top-module pulse_crossing $(CROSSING_RTL) $(CROSSING_DUT)

# The planted copy resets each side of the pair with its own domain only, so
# a reset of either side alone makes a pulse when the toggle is high.
$(CROSSING_BUILD)/planted/pulse_crossing.sv: $(CROSSING_DUT) tb/unit/crossing/crossing.mk
	mkdir -p $(CROSSING_BUILD)/planted
	sed -e 's/\.rst        (source_pair_rst)/.rst        (source_rst)/' \
	    -e 's/\.rst        (target_pair_rst)/.rst        (target_rst)/' \
	    -e 's/\.rst (target_pair_rst)/.rst (target_rst)/' $< > $@
	! cmp -s $< $@

$(CROSSING_BUILD)/%/tb_pulse_crossing: $(CROSSING_RTL) $(CROSSING_TB) tb/unit/crossing/crossing.mk
	mkdir -p $(CROSSING_BUILD)/$*
	verilator --binary --timing --timescale 1ns/1ps -j 0 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_pulse_crossing -Mdir $(CROSSING_BUILD)/$*/obj -o ../tb_pulse_crossing \
	  $(CROSSING_RTL) $(if $(filter planted,$*),$(CROSSING_BUILD)/planted/pulse_crossing.sv,$(CROSSING_DUT)) \
	  $(CROSSING_TB) > $(CROSSING_BUILD)/$*/build.log 2>&1 || { tail -20 $(CROSSING_BUILD)/$*/build.log; exit 1; }

$(CROSSING_BUILD)/rtl/tb_pulse_crossing: $(CROSSING_DUT)
$(CROSSING_BUILD)/planted/tb_pulse_crossing: $(CROSSING_BUILD)/planted/pulse_crossing.sv

# Run sdram_clk to decode_clk and the other way round, then the planted copy,
# which must fail both sweeps.
test-crossing: lint-crossing $(CROSSING_BUILD)/rtl/tb_pulse_crossing $(CROSSING_BUILD)/planted/tb_pulse_crossing
	@pass=0; fail=0; \
	for clocks in "10.0 13.333" "13.333 10.0"; do \
	  set -- $$clocks; \
	  echo "== pulse crossing, source $$1 ns, target $$2 ns"; \
	  if $(CROSSING_BUILD)/rtl/tb_pulse_crossing +source_ns=$$1 +target_ns=$$2 > $(CROSSING_BUILD)/rtl/run_$$1.log 2>&1 && \
	     grep -q '^2 passed, 0 failed' $(CROSSING_BUILD)/rtl/run_$$1.log; then \
	    pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  grep -E '^ +[0-9]+ trials|^[0-9]+ (pass|FAIL|ERROR)|^[0-9]+ passed' $(CROSSING_BUILD)/rtl/run_$$1.log | head -20; \
	done; \
	echo "== pulse crossing, each side reset by its own domain only (planted)"; \
	$(CROSSING_BUILD)/planted/tb_pulse_crossing > $(CROSSING_BUILD)/planted/run.log 2>&1; \
	grep -E '^ +[0-9]+ trials|^[0-9]+ (pass|FAIL)' $(CROSSING_BUILD)/planted/run.log; \
	if grep -q 'FAIL: source reset at every phase' $(CROSSING_BUILD)/planted/run.log && \
	   grep -q 'FAIL: target reset at every phase' $(CROSSING_BUILD)/planted/run.log; then \
	  echo "planted reset of each side alone: caught in both sweeps"; \
	else echo "planted reset of each side alone: not caught in both sweeps"; fail=$$((fail + 1)); fi; \
	echo "pulse crossing: $$pass passed, $$fail failed"; \
	test $$fail -eq 0
