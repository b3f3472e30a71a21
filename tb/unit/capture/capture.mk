# Trace capture unit tests (Verilator with timing)

CAPTURE_BUILD   := build/capture/sim
CAPTURE_SOURCES := rtl/common/eltanin_pkg.sv rtl/common/tmr_reg.sv rtl/common/tmr_vote.sv \
                   rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv \
                   rtl/capture/lane_sample.sv rtl/capture/capture_lanes.sv \
                   rtl/capture/setting_release.sv rtl/capture/lane_training_serial.sv rtl/capture/frame_offer.sv rtl/capture/frame_assembly.sv \
                   rtl/capture/clock_toggle.sv rtl/capture/clock_monitor.sv \
                   rtl/capture/frame_steer.sv rtl/capture/deformatter.sv \
                   rtl/capture/trace_capture.sv
CAPTURE_TB      := sim/cells/DELAYF.sv tb/unit/capture/tb_trace_capture.sv

.PHONY: test-capture lint-capture print-capture-sources

TEST_TARGETS += test-capture

lint-capture:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module trace_capture $(CAPTURE_SOURCES)

$(CAPTURE_BUILD)/obj/tb_trace_capture: $(CAPTURE_SOURCES) $(CAPTURE_TB)
	mkdir -p $(CAPTURE_BUILD)
	verilator --binary -j 0 --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD --top-module tb_trace_capture -Mdir $(CAPTURE_BUILD)/obj \
	  -o tb_trace_capture $(CAPTURE_SOURCES) $(CAPTURE_TB)

test-capture: lint-capture $(CAPTURE_BUILD)/obj/tb_trace_capture
	$(CAPTURE_BUILD)/obj/tb_trace_capture

print-capture-sources:
	@echo $(CAPTURE_SOURCES)

# LUT4 by unit, from a synthesis that keeps every module apart
CAPTURE_LUT := build/capture/lut

.PHONY: lut-capture

lut-capture:
	mkdir -p $(CAPTURE_LUT)
	TMPDIR=/tmp yosys -q -l $(CAPTURE_LUT)/yosys.log -p "read_slang --keep-hierarchy $(CAPTURE_SOURCES) \
	  --top trace_capture; synth_ecp5 -nowidelut -noflatten -top trace_capture; \
	  tee -q -o $(CAPTURE_LUT)/stat.txt stat -top trace_capture"
	$(PYTHON) tb/unit/capture/lut_split.py $(CAPTURE_LUT)/stat.txt > $(CAPTURE_LUT)/split.txt; \
	  status=$$?; cat $(CAPTURE_LUT)/split.txt; exit $$status

# Out-of-context timing with trace_clk at 133 MHz and decode_clk at 100 MHz,
# a third above each clock. CAPTURE_SEED picks the seed, and each seed has
# its own folder.
CAPTURE_TIMING := build/capture/timing
CAPTURE_SEED   ?= 1
CAPTURE_PNR     = $(CAPTURE_TIMING)/seed$(CAPTURE_SEED)

.PHONY: synth-capture timing-capture

$(CAPTURE_TIMING)/trace_capture.json: $(CAPTURE_SOURCES)
	mkdir -p $(CAPTURE_TIMING)
	TMPDIR=/tmp yosys -q -l $(CAPTURE_TIMING)/yosys.log -p "read_slang --keep-hierarchy $(CAPTURE_SOURCES) \
	  --top trace_capture; synth_ecp5 -nowidelut -top trace_capture -json $@; \
	  tee -q -o $(CAPTURE_TIMING)/cells.txt stat"

synth-capture: $(CAPTURE_TIMING)/trace_capture.json

timing-capture: $(CAPTURE_TIMING)/trace_capture.json
	mkdir -p $(CAPTURE_PNR)
	rm -f $(CAPTURE_PNR)/report.json $(CAPTURE_PNR)/nextpnr.log
	-nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --router router2 \
	  --threads 2 --seed $(CAPTURE_SEED) --pre-pack tb/unit/capture/clocks.py --json $< \
	  --report $(CAPTURE_PNR)/report.json --log $(CAPTURE_PNR)/nextpnr.log --quiet
	$(PYTHON) tb/unit/capture/timing_check.py $(CAPTURE_PNR)/report.json --log $(CAPTURE_PNR)/nextpnr.log \
	  --target trace_clk=133 --target decode_clk=100 > $(CAPTURE_PNR)/summary.txt; \
	  status=$$?; cat $(CAPTURE_PNR)/summary.txt; exit $$status

# no logic may feed two copies of a triplicated register
.PHONY: copy-check-capture

copy-check-capture: $(CAPTURE_TIMING)/trace_capture.json
	$(PYTHON) tb/unit/capture/copy_check.py $<
