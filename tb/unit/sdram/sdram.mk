# SDRAM capture and record FIFO out-of-context timing

# 133 MHz is a third above sdram_clk. Each seed has its own folder under
# build/ooc, and SEED (or SDRAM_SEED) picks the seed. The record FIFO is timed
# alone with both of its clocks at 133 MHz, and only rd_clk is its read side.
# nextpnr runs on one thread, so that seeds can run side by side.
SDRAM_SEED ?= $(if $(filter command line,$(origin SEED)),$(SEED),1)
SDRAM_PNR  := --placer static --threads 1 --router router2 --router2-alt-weights --seed $(SDRAM_SEED)

.PHONY: timing-sdram timing-record-fifo

timing-sdram:
	$(MAKE) --no-print-directory ooc TOP=sdram_capture UNIT=sdram_capture_seed$(SDRAM_SEED) FREQ=133 \
	  PNR_OPTIONS="$(SDRAM_PNR)"

timing-record-fifo:
	$(MAKE) --no-print-directory ooc TOP=record_fifo UNIT=record_fifo_seed$(SDRAM_SEED) FREQ=133 \
	  PNR_OPTIONS="$(SDRAM_PNR)"

# Record FIFO unit test
RECORD_FIFO_SIM   := build/recordfifo/sim
RECORD_FIFO_RTL   := rtl/common/eltanin_pkg.sv rtl/common/tmr_reg.sv rtl/common/tmr_vote.sv rtl/common/sync_bits.sv \
                     rtl/common/async_fifo.sv rtl/sdram/sdram_copy_inputs.sv rtl/top/record_fifo.sv
RECORD_FIFO_SEEDS ?= 1 2 3

TEST_TARGETS += test-recordfifo

.PHONY: test-recordfifo

$(RECORD_FIFO_SIM)/Vtb_record_fifo: $(RECORD_FIFO_RTL) tb/unit/sdram/tb_record_fifo.sv
	mkdir -p $(RECORD_FIFO_SIM)
	verilator --binary --timing --timescale 1ns/1ps -j 0 -Wno-fatal -Wno-UNUSEDPARAM \
	  --top-module tb_record_fifo -Mdir $(RECORD_FIFO_SIM) -o Vtb_record_fifo \
	  $(RECORD_FIFO_RTL) tb/unit/sdram/tb_record_fifo.sv > $(RECORD_FIFO_SIM)/build.log 2>&1 \
	  || { tail -20 $(RECORD_FIFO_SIM)/build.log; exit 1; }

# run every seed and fail if any of them fails or ends without its count line,
# then a run whose output register upsets keep their parity, which must fail
test-recordfifo: $(RECORD_FIFO_SIM)/Vtb_record_fifo
	@pass=0; fail=0; \
	for seed in $(RECORD_FIFO_SEEDS); do \
	  echo "== record FIFO seed $$seed"; \
	  if $< +seed=$$seed > $(RECORD_FIFO_SIM)/seed$$seed.log 2>&1 && \
	     grep -q '^[0-9]* passed, 0 failed' $(RECORD_FIFO_SIM)/seed$$seed.log; then \
	    pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  grep -E '^(PASS|FAIL|[0-9]+ passed)|rror|  [0-9]+ (read cycles|upsets)' $(RECORD_FIFO_SIM)/seed$$seed.log | head -20; \
	done; \
	echo "record FIFO: $$pass passed, $$fail failed"; \
	echo "== record FIFO planted fault 1, seed 1, must fail its output register upsets"; \
	$< +seed=1 +plant=1 > $(RECORD_FIFO_SIM)/planted1.log 2>&1; \
	if grep -q '^FAIL single-bit upsets in the output register' $(RECORD_FIFO_SIM)/planted1.log; then \
	  echo "record FIFO: planted fault 1 caught"; \
	else echo "record FIFO: planted fault 1 not caught"; fail=$$((fail + 1)); fi; \
	test $$fail -eq 0
