# SDRAM capture out-of-context timing

# 133 MHz is a third above sdram_clk. Each seed has its own folder under
# build/ooc, and SDRAM_SEED picks the seed.
SDRAM_SEED ?= 1

.PHONY: timing-sdram

timing-sdram:
	$(MAKE) --no-print-directory ooc TOP=sdram_capture UNIT=sdram_capture_seed$(SDRAM_SEED) FREQ=133 \
	  PNR_OPTIONS="--placer heap --threads 2 --router router2 --seed $(SDRAM_SEED)"
