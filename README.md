# eltanin-tp

eltanin-tp is the FPGA image of a trace probe that sits beside a multicore
flight processor under proton and neutron beam. It receives the processor's
16-lane DDR trace port, decodes the eight interleaved core streams, merges
their records in global-timestamp order, keeps a pretrigger capture in 72-bit
SDR SDRAM with SECDED, and will serve the host over gigabit Ethernet. Control
state is triplicated so that the probe's own upsets never look like the
processor's. The target is an LFE5U-85F, speed grade 7, CABGA554.

## Running the checks

The test command is

    make check

It lints the RTL, runs the reference model's tests, every unit testbench (the
host link's under Verilator and Icarus), the top-level testbench against the
reference model, the clock-loss timing test and the decode-domain reset test,
synthesizes the whole design with Yosys, packs it with nextpnr-ecp5, checks the
triplication in the netlist (and that the check fails on a design whose copies
share next-state logic), the hold check of the timing report, the constraints
and the pin plan, and runs the planted-bug table. It prints its progress and
ends with a line `N passed, N failed`. A step named in tests/known_misses.txt
still runs, and its failure is printed with its reason instead of being
counted. CI runs the same command through `.ci/run`, which installs what it
needs.

Runs outside CI:

| Target | What it does |
|---|---|
| `make pnr SEED=n` | place and route of the whole image with every triplicated copy in its own region, bitstream, placement picture, placement check and crossing-delay check (seed 3 when none is given) |
| `make pnr-seeds` | four seeds side by side |
| `make ooc TOP=module FREQ=MHz` | one unit alone, out of context |
| `make timing-<unit>` | a unit's own out-of-context run (merge, sharedparser, bankarray, sdram, training, capture, trigger, host) |
| `make rate` | full-length rate runs of the top-level testbench on a clean commit (`RATE_RUNS=` picks runs) |
| `make model` | the two Murphi models (rumur) |
| `make pins` | regenerates the LPF and the pin table from the Trellis database |
| `make model-test` | the reference model's tests (pytest) |
| `make test-top-netlist` | the top-level testbench on the synthesized netlist (basic case), the netlist smoke test |
| `make inject` | the fault-injection campaign: one upset in every flip-flop of the synthesized netlist and a sample of RAM and SDRAM bits (about 11 hours on eight cores) |
| `make test-inject-sample` | 180 upsets of the campaign, failing on any miss not listed in tb/inject/known_misses.txt |
| `make test-inject-planted` | the campaign on planted SDRAM words that it must report as misses |
| `make results` | every target above and `make check`, one after another, from committed files |

The reference model turns a scenario into the trace port's lane bits and the
expected SDRAM buffer:

    PYTHONPATH=model /usr/bin/python3 -m eltanin_model.gen --case tests/cases/basic.json --out build/basic

doc/model.rst describes its options (`--full-rate` for long runs) and files.

The tools are those installed on the build machine: Yosys with `read_slang`,
nextpnr-ecp5 and ecppack, Verilator 5, Icarus 13, rumur (Debian's package, for
`make model`), and Debian's Python 3 with numpy and pytest.

## Documents

- doc/specification.rst: formats, rules, sizes and margins
- doc/interface.rst: ports, pins, registers, host messages, clock crossings
- doc/design_review.rst: review findings and the tests that cover them
- doc/known_issues.rst: the known-issues list, every miss with its reason
- doc/model.rst: the reference model and trace generator
- doc/fault_injection.rst: the netlist testbench and the fault-injection campaign
- doc/pins.rst: the pin plan (generated)
- runs/: records of the runs that decided something

## Status

The figures below come from commit 9583396 ("Feed the merge's status copies
a registered mismatch flag"), whose RTL is that of this README's commit,
unless a line names another run. On 9583396 `make check` passed 20 of 22
steps with `test-training` and `tmr-check` failing as listed misses. The
image no longer fits the device with room for the placer: it packs into 96% of
the logic cells, the placement regions of the triplicated copies cannot be
made at that size, and no run of this RTL has been routed
(runs/pnr-restructured-image). The host link is built and tested alone but is
not in the image, and the supervisor is not built. The known-issues list holds
every miss with its reason.

### Units

Out-of-context targets are a third above each clock: 133 MHz for trace_clk
and sdram_clk, 100 MHz for decode_clk, 167 MHz for the Ethernet clocks. Sizes
are LUT4 and carry cells (CCU2C) of the whole-image synthesis of 9583396.

| Unit | State | Unit test | Alone, out of context | Size |
|---|---|---|---|---|
| Trace capture, lane training, deformatter | built, three copies through slip and assembly | `test-capture` 12 of 12, `test-training` 9 of 9 on seeds 1 and 2, 8 of 9 on seed 3 (listed miss) | trace_clk 124.47, 134.37, 138.48, 132.31 MHz and decode_clk 93.24, 105.15, 107.11, 101.53 MHz on seeds 1 to 4 (14be546): met on two seeds (runs/ooc-trace-capture.md) | 9,209 and 377 |
| Shared parser (all eight streams) | built | `test-sharedparser` 310 tests on each of 4 seeds, `test-parserrate` 4 of 4 (worst frame 2.9997 cycles) | 41.66 to 44.17 MHz (96932a1), missed, below its 75 MHz clock (runs/ooc-shared-parser.md) | 9,581 and 228 |
| Reorder banks (bank array) | built, entry after next exposed | `test-bankarray` 19 tests on 3 seeds and a collision run | 108.01, 106.84, 101.96, 89.40 MHz (3b01b78): met on three seeds (runs/ooc-bank-array-sdram.md) | 15,418 and 920 |
| Timestamp merge | restructured: registered compares, choice register, gap rules and parity of the specification | `test-merge` 15 of 15 | 44.51 MHz on seed 1 (684a9f8), missed, below its 75 MHz clock (runs/ooc-merge.md) | 20,582 and 3,140 |
| Trigger and filter | complete but for the ordered pair | `test-trigger` 13 of 13, top level | 81.25 to 86.40 MHz (87c2585), 89.33 on seed 1 (903a298), missed (runs/ooc-trigger.md) | 6,430 and 1,048 |
| Record FIFO and SDRAM capture | circular buffer, SECDED, refresh, descriptor, self-refresh, pipelined read side and data word; no scrubber or readout port | `test-recordfifo` 9 tests on 3 seeds, top level | SDRAM capture 82.29 and 89.76 MHz (dfbbf25), record FIFO read side 95.99 to 105.84 MHz (a9aba92), missed (runs/ooc-bank-array-sdram.md) | 4,646 and 292 |
| Ethernet host link and register bridge | built, not in the image | `test-host` 21 of 21 under Verilator and Icarus | eth_tx_clk 84.66 to 86.81 MHz, missed, below its 125 MHz clock; eth_rx_clk 123.76 to 131.04 MHz (eb837b7, 49eb20a) | 7,027 and 660 alone |
| Registers, vote health, supervision, scrubbers | not built (register settings are nets at their reset values) | | | |

### Targets

| Target | Result | Run |
|---|---|---|
| SDRAM buffer equal to the reference model, bit for bit | met in 14 of 14 short scenarios, a rejoin below the release key and a training at a clock return among them | `make test-top` |
| Decode-domain reset in traffic: one capture start, an access in its first cycle kept | met; the buffer is not compared with the model | `make test-top-decode-reset` |
| Full port at a 6-byte average (62.5 M records/s) for 1 ms with no probe-side loss | met: 62.57 words/us carried, SDRAM over buffer rate 0.9998 (820f728) | runs/rate-restructured-merge.md |
| One core at the port rate with a 6-byte average for 1 ms | met: bank peak 112 (43 of 50 frames) and 127 (49 of 50 frames), no loss (820f728) | runs/rate-restructured-merge.md |
| Bursts of 2-byte packets: one core for 33 us, eight cores for 275 us | met: bank peaks 3,735 and 3,722 to 3,760 of 4,083, no loss (820f728) | runs/rate-restructured-merge.md |
| Merge releases a run from one stream at one record a cycle | met: 502 words in 503 cycles | `make test-merge` |
| Trace-clock loss detected within 1 us | met, worst 834.7 ns over the 16 toggle phases | `make test-top-clock-loss` |
| Lane training inside the idle frames after a clock start | met: 52.1 us worst case derived, ends 24.7 us before the first core frame | specification, `clock_return_training` |
| Murphi models of the host link and the merge's release pipeline | no error, 77 s and 53 s (820f728) | runs/murphi-models.md |
| Three flip-flops and a voter for every triplicated bit | met for 77 groups, 3,346 bits, and 1 store group | `make tmr-check` |
| No logic cell feeds flip-flops of two copies | met for all 80 groups (parser window converted in the commit after e62d5de) | `make tmr-check` |
| Fits the LFE5U-85F with room to place | not met: 81,067 of 83,640 logic cells (96%), 32,210 flip-flops (38%), 134 of 208 EBR, 144 I/O pins | `make pack` |
| Whole image routed on four seeds, every clock and hold met | not met: no run of the restructured RTL routed; the last routed image is run K (07c47c0) | runs/pnr-restructured-image, runs/pnr-whole-image |
| Copies in separate placement regions | not met: the floorplan finds no room for the merge's copies at 96% | runs/pnr-restructured-image |
| Every clock-crossing path within its bound | met on seed 3 of run K (150 paths, worst 3.421 ns against 10 ns); checked by `make pnr` on every routed seed | `scripts/crossing_check.py` |
| Hold check of the timing report | catches the hold violation of a small design | `make test-hold-report` |
| Planted bugs caught | 3 of 3 rows caught, 1 more shown equivalent | `make planted` |
| Fault-injection campaign, coverage, netlist smoke test, four-state run of the top level | not run | known issues |
| Supervisor, registers, scrubbers, host link in the image | not built | known issues |
