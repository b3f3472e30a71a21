# Deformatter close causes, with a planted copy that merges a clock loss into a waiting close

DEFORMATTER_BUILD := build/deformatter
DEFORMATTER_RTL   := rtl/common/eltanin_pkg.sv rtl/common/tmr_reg.sv rtl/common/tmr_vote.sv rtl/capture/frame_steer.sv
DEFORMATTER_DUT   := rtl/capture/deformatter.sv
DEFORMATTER_TB    := tb/unit/deformatter/tb_deformatter_close.sv

TEST_TARGETS += test-deformatter

.PHONY: test-deformatter

# The planted copy drops the clock loss's takeover, as the deformatter did before.
$(DEFORMATTER_BUILD)/planted/deformatter.sv: $(DEFORMATTER_DUT) tb/unit/deformatter/deformatter.mk
	mkdir -p $(DEFORMATTER_BUILD)/planted
	sed -e '/else if (new_close\[p\] && new_cause == CAUSE_CLOCK_LOSS\[1:0\]) nxt.close_cause\[p\] = new_cause;/d' \
	  $< > $@
	! cmp -s $< $@

$(DEFORMATTER_BUILD)/%/tb_deformatter_close: $(DEFORMATTER_RTL) $(DEFORMATTER_TB) tb/unit/deformatter/deformatter.mk
	mkdir -p $(DEFORMATTER_BUILD)/$*
	verilator --binary --timing --timescale 1ns/1ps -j 0 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_deformatter_close -Mdir $(DEFORMATTER_BUILD)/$*/obj -o ../tb_deformatter_close \
	  $(DEFORMATTER_RTL) $(if $(filter planted,$*),$(DEFORMATTER_BUILD)/planted/deformatter.sv,$(DEFORMATTER_DUT)) \
	  $(DEFORMATTER_TB) > $(DEFORMATTER_BUILD)/$*/build.log 2>&1 || { tail -20 $(DEFORMATTER_BUILD)/$*/build.log; exit 1; }

$(DEFORMATTER_BUILD)/rtl/tb_deformatter_close: $(DEFORMATTER_DUT)
$(DEFORMATTER_BUILD)/planted/tb_deformatter_close: $(DEFORMATTER_BUILD)/planted/deformatter.sv

# Run the RTL, which must pass, then the planted copy, which must fail.
test-deformatter: $(DEFORMATTER_BUILD)/rtl/tb_deformatter_close $(DEFORMATTER_BUILD)/planted/tb_deformatter_close
	@echo "== deformatter close causes"; \
	$(DEFORMATTER_BUILD)/rtl/tb_deformatter_close > $(DEFORMATTER_BUILD)/rtl/run.log 2>&1; \
	grep -E '^(PASS|FAIL|[0-9]+ passed)|^[a-z]' $(DEFORMATTER_BUILD)/rtl/run.log; \
	verdict=0; grep -qx '[1-9][0-9]* passed, 0 failed' $(DEFORMATTER_BUILD)/rtl/run.log || verdict=1; \
	echo "== deformatter close causes, clock loss merged into a waiting close (planted)"; \
	$(DEFORMATTER_BUILD)/planted/tb_deformatter_close > $(DEFORMATTER_BUILD)/planted/run.log 2>&1; \
	grep -E '^(FAIL|[0-9]+ passed)' $(DEFORMATTER_BUILD)/planted/run.log; \
	if grep -q '^FAIL the clock loss takes over the waiting close of core 2' $(DEFORMATTER_BUILD)/planted/run.log; then \
	  echo "planted merge of the clock loss: caught"; \
	else echo "planted merge of the clock loss: not caught"; verdict=1; fi; \
	if [ $$verdict -eq 0 ]; then echo "test-deformatter: pass"; else echo "test-deformatter: FAIL"; exit 1; fi
