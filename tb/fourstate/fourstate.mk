# Four-state run of the top level under Icarus

FOUR_STATE_DIR      := $(BUILD)/fourstate
FOUR_STATE_TB       := tb/fourstate/tb_four_state.sv
FOUR_STATE_CELLS    := $(sort $(wildcard sim/cells/*.sv))
FOUR_STATE_UNITS    := common capture parser bank merge trigger sdram top
FOUR_STATE_CHECK_NS ?= 60000
FOUR_STATE_OUTPUTS  := 23

# packages first, then every other file of the units
FOUR_STATE_RTL := rtl/common/eltanin_pkg.sv \
  $(filter-out %/eltanin_pkg.sv,$(sort $(wildcard $(addprefix rtl/,$(addsuffix /*_pkg.sv,$(FOUR_STATE_UNITS)))))) \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(addprefix rtl/,$(addsuffix /*.sv,$(FOUR_STATE_UNITS))))))

# Icarus 13 does not read the RTL itself (test-four-state-rtl), so read_slang,
# the synthesis front end, elaborates it without optimisation and writes it
# back as Verilog. Every process becomes multiplexers, and an unknown select
# then gives an unknown result where an if in the RTL would take its else
# branch, so the model tends to show more X than the RTL, not less.
#
# $(1) is the list of RTL files, $(2) the folder of the run, $(3) the time
# checked after reset in ns and $(4) more plusargs.
define four_state_run
	@mkdir -p $(2)
	@echo "four-state: elaborating $(firstword $(1)) and the rest with read_slang, log in $(2)/yosys.log"
	@$(PYTHON) flow/cell_stubs.py $(2)/cell_stubs.sv $(1) > /dev/null
	@$(YOSYS) -q -l $(2)/yosys.log -p "read_slang --keep-hierarchy --top eltanin_top $(2)/cell_stubs.sv \
	  $(1); hierarchy -check -top eltanin_top; bwmuxmap; \
	  write_verilog -noattr $(2)/eltanin_top.v" \
	  || { tail -20 $(2)/yosys.log; echo "four-state: elaboration failed"; exit 1; }
	@echo "four-state: compiling with Icarus, log in $(2)/iverilog.log"
	@iverilog -g2012 -o $(2)/tb_four_state.vvp -s tb_four_state $(2)/eltanin_top.v $(FOUR_STATE_CELLS) \
	  $(FOUR_STATE_TB) > $(2)/iverilog.log 2>&1 \
	  || { tail -20 $(2)/iverilog.log; echo "four-state: Icarus compile failed"; exit 1; }
	@echo "four-state: simulating, log in $(2)/sim.log"
	@{ timeout 1800 vvp -n $(2)/tb_four_state.vvp +check_ns=$(3) $(4) 2>&1; echo "four-state: vvp exit $$?"; } \
	  | tee $(2)/sim.log
endef

.PHONY: test-four-state test-four-state-run test-four-state-planted test-four-state-traffic test-four-state-rtl

test-four-state-run:
	$(call four_state_run,$(FOUR_STATE_RTL),$(FOUR_STATE_DIR)/run,$(FOUR_STATE_CHECK_NS))
	@if grep -qx "$(FOUR_STATE_OUTPUTS) outputs known after reset, 0 unknown" $(FOUR_STATE_DIR)/run/sim.log \
	   && grep -qx "four-state: vvp exit 0" $(FOUR_STATE_DIR)/run/sim.log \
	   && ! grep -q "ERROR" $(FOUR_STATE_DIR)/run/sim.log; then \
	  echo "test-four-state: no unknown output after reset: pass"; \
	else echo "test-four-state: FAIL"; exit 1; fi

# A copy of the RTL whose heartbeat counter has lost its reset must fail on
# the LED that shows its top bit.
FOUR_STATE_PLANTED := $(FOUR_STATE_DIR)/planted

test-four-state-planted:
	@rm -rf $(FOUR_STATE_PLANTED)/rtl
	@mkdir -p $(FOUR_STATE_PLANTED)
	@cp -r rtl $(FOUR_STATE_PLANTED)/rtl
	@sed -i "s/if (bus_rst) heartbeat <= '0;/if (bus_rst) heartbeat <= heartbeat;/" \
	  $(FOUR_STATE_PLANTED)/rtl/top/eltanin_core.sv
	@changed=$$(diff rtl/top/eltanin_core.sv $(FOUR_STATE_PLANTED)/rtl/top/eltanin_core.sv | grep -c "^>"); \
	if [ "$$changed" != 1 ]; then echo "test-four-state: planting changed $$changed lines, not 1 (FAIL)"; exit 1; fi
	@echo "test-four-state: heartbeat reset removed in a copy of the RTL"
	$(call four_state_run,$(patsubst rtl/%,$(FOUR_STATE_PLANTED)/rtl/%,$(FOUR_STATE_RTL)),$(FOUR_STATE_PLANTED),1000)
	@if grep -q "ERROR: led unknown" $(FOUR_STATE_PLANTED)/sim.log \
	   && grep -qx "$$(($(FOUR_STATE_OUTPUTS) - 1)) outputs known after reset, 1 unknown" $(FOUR_STATE_PLANTED)/sim.log; then \
	  echo "test-four-state: unknown LED of the planted copy caught (pass)"; \
	else echo "test-four-state: unknown LED of the planted copy not caught (FAIL)"; exit 1; fi

test-four-state: test-four-state-run test-four-state-planted

TEST_TARGETS += test-four-state

# Trace traffic of the basic case once the SDRAM has started, with its
# capture start, checked until 5 us after the lane file ends (about 5 min)
FOUR_STATE_TRAFFIC := $(FOUR_STATE_DIR)/traffic

test-four-state-traffic:
	@mkdir -p $(FOUR_STATE_TRAFFIC)/basic
	@echo "test-four-state-traffic: generating the basic case"
	@PYTHONPATH=model $(PYTHON) -m eltanin_model.gen --case tests/cases/basic.json \
	  --out $(FOUR_STATE_TRAFFIC)/basic > $(FOUR_STATE_TRAFFIC)/gen.log 2>&1 \
	  || { tail -5 $(FOUR_STATE_TRAFFIC)/gen.log; exit 1; }
	$(call four_state_run,$(FOUR_STATE_RTL),$(FOUR_STATE_TRAFFIC),$(FOUR_STATE_CHECK_NS),\
	  +lanes=$(FOUR_STATE_TRAFFIC)/basic/lanes.hex +events=$(FOUR_STATE_TRAFFIC)/basic/events.txt)
	@if grep -qx "$(FOUR_STATE_OUTPUTS) outputs known after reset, 0 unknown" $(FOUR_STATE_TRAFFIC)/sim.log \
	   && grep -q "trace traffic ends" $(FOUR_STATE_TRAFFIC)/sim.log \
	   && grep -qx "four-state: vvp exit 0" $(FOUR_STATE_TRAFFIC)/sim.log \
	   && ! grep -q "ERROR" $(FOUR_STATE_TRAFFIC)/sim.log; then \
	  echo "test-four-state-traffic: no unknown output in traffic: pass"; \
	else echo "test-four-state-traffic: FAIL"; exit 1; fi

# The same testbench on the RTL itself, which Icarus 13 does not yet read
FOUR_STATE_RTL_DIR := $(FOUR_STATE_DIR)/rtl

test-four-state-rtl:
	@mkdir -p $(FOUR_STATE_RTL_DIR)
	@echo "test-four-state-rtl: compiling rtl with Icarus, log in $(FOUR_STATE_RTL_DIR)/iverilog.log"
	@iverilog -g2012 -o $(FOUR_STATE_RTL_DIR)/tb_four_state.vvp -s tb_four_state \
	  $(FOUR_STATE_RTL) $(FOUR_STATE_CELLS) $(FOUR_STATE_TB) > $(FOUR_STATE_RTL_DIR)/iverilog.log 2>&1; \
	status=$$?; grep -v "sorry: constant selects" $(FOUR_STATE_RTL_DIR)/iverilog.log | head -20; \
	if [ $$status -ne 0 ]; then echo "test-four-state-rtl: Icarus compile failed (exit $$status)"; exit 1; fi
	@timeout 1200 vvp -n $(FOUR_STATE_RTL_DIR)/tb_four_state.vvp +check_ns=$(FOUR_STATE_CHECK_NS) \
	  > $(FOUR_STATE_RTL_DIR)/sim.log 2>&1; cat $(FOUR_STATE_RTL_DIR)/sim.log
	@grep -qx "$(FOUR_STATE_OUTPUTS) outputs known after reset, 0 unknown" $(FOUR_STATE_RTL_DIR)/sim.log \
	  && ! grep -q "ERROR" $(FOUR_STATE_RTL_DIR)/sim.log
