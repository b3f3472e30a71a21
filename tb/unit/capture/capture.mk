# Trace capture unit tests (Verilator with timing)

CAPTURE_BUILD   := build/capture/sim
CAPTURE_SOURCES := rtl/common/eltanin_pkg.sv rtl/common/tmr_reg.sv rtl/common/tmr_vote.sv \
                   rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv \
                   rtl/capture/lane_sample.sv rtl/capture/capture_lanes.sv \
                   rtl/capture/lane_training_serial.sv rtl/capture/frame_assembly.sv \
                   rtl/capture/clock_toggle.sv rtl/capture/clock_monitor.sv \
                   rtl/capture/deformatter.sv rtl/capture/trace_capture.sv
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
