# SDRAM capture and record FIFO out-of-context timing

# 133 MHz is a third above sdram_clk. Each seed has its own folder under
# build/ooc, and SDRAM_SEED picks the seed. The record FIFO is timed alone
# with both of its clocks at 133 MHz, and only rd_clk is its read side.
SDRAM_SEED ?= 1

.PHONY: timing-sdram timing-record-fifo

timing-sdram:
	$(MAKE) --no-print-directory ooc TOP=sdram_capture UNIT=sdram_capture_seed$(SDRAM_SEED) FREQ=133 \
	  PNR_OPTIONS="--placer static --threads 2 --router router2 --seed $(SDRAM_SEED)"

timing-record-fifo:
	$(MAKE) --no-print-directory ooc TOP=record_fifo UNIT=record_fifo_seed$(SDRAM_SEED) FREQ=133 \
	  PNR_OPTIONS="--placer static --threads 2 --router router2 --seed $(SDRAM_SEED)"
