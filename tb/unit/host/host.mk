# Host link unit test, lint and out-of-context timing

HOST_RTL := rtl/common/eltanin_pkg.sv rtl/host/host_pkg.sv rtl/common/tmr_reg.sv rtl/common/tmr_vote.sv \
            rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv \
            rtl/host/frame_fifo.sv rtl/host/rgmii_receive.sv rtl/host/rgmii_transmit.sv \
            rtl/host/register_bridge.sv rtl/host/readout_control.sv rtl/host/host_engine.sv \
            rtl/host/host_link.sv
HOST_TB  := sim/cells/IDDRX1F.sv sim/cells/ODDRX1F.sv tb/unit/host/tb_host_link.sv
HOST_SIM := build/host/sim

.PHONY: test-host test-host-verilator test-host-icarus lint-host timing-host

TEST_TARGETS += test-host

lint-host:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module host_link $(HOST_RTL)
	@echo "lint-host: clean"

test-host: lint-host test-host-verilator test-host-icarus

$(HOST_SIM)/verilator/tb_host_link: $(HOST_RTL) $(HOST_TB)
	mkdir -p $(HOST_SIM)/verilator
	verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module tb_host_link -Mdir $(HOST_SIM)/verilator -o tb_host_link $(HOST_RTL) $(HOST_TB)

# An assertion of the design fails the run. Each message is listed under
# the test that was running, and Verilator goes on past it to the end.
HOST_ASSERTIONS = awk '/^test [a-z_0-9]+:/ { name = $$2; sub(/:$$/, "", name) } \
  /%Error: .*Assertion failed|^ERROR: / { print "  FAIL " name ", design assertion: " $$0; fired++ } \
  END { if (fired) { print "test-host: " fired " design assertion messages"; exit 1 } }'

# HOST_PLUSARGS=+bad_input sends every frame with a bad FCS, so the run must
# fail. The Verilator run takes every seed of HOST_SEEDS, the Icarus run seed 1.
HOST_SEEDS ?= 1 2 3 4

test-host-verilator: $(HOST_SIM)/verilator/tb_host_link
	@failed=""; \
	for seed in $(HOST_SEEDS); do \
	  echo "test-host: Verilator run, seed $$seed"; \
	  $(HOST_SIM)/verilator/tb_host_link +verilator+error+limit+1000 +seed=$$seed $(HOST_PLUSARGS) \
	    | tee $(HOST_SIM)/verilator_seed$$seed.log; \
	  $(HOST_ASSERTIONS) $(HOST_SIM)/verilator_seed$$seed.log && \
	    grep -q '^[0-9]* passed, 0 failed' $(HOST_SIM)/verilator_seed$$seed.log || failed="$$failed $$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-host: Verilator run failed on seeds:$$failed"; exit 1; fi

$(HOST_SIM)/icarus/tb_host_link.vvp: $(HOST_RTL) $(HOST_TB)
	mkdir -p $(HOST_SIM)/icarus
	iverilog -g2012 -o $@ -s tb_host_link $(HOST_RTL) $(HOST_TB) \
	  2> $(HOST_SIM)/icarus/iverilog.log || { cat $(HOST_SIM)/icarus/iverilog.log; exit 1; }

# +short runs one trial of each sweep, which keeps the Icarus run near two
# minutes
test-host-icarus: $(HOST_SIM)/icarus/tb_host_link.vvp
	vvp -n $< +short $(HOST_PLUSARGS) | tee $(HOST_SIM)/icarus.log
	@$(HOST_ASSERTIONS) $(HOST_SIM)/icarus.log
	grep -q '^[0-9]* passed, 0 failed' $(HOST_SIM)/icarus.log

# 167 MHz is a third above the eth clocks; the bus and SDRAM sides are timed
# at the same figure. HOST_SEED picks the seed, each in its own folder.
HOST_SEED ?= 1

timing-host:
	$(MAKE) --no-print-directory ooc TOP=host_link UNIT=host_link_seed$(HOST_SEED) FREQ=167 \
	  PNR_OPTIONS="--placer static --threads 2 --router router2 --seed $(HOST_SEED)"
