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
- doc/pins.rst: the pin plan (generated)
- runs/: records of the runs that decided something

## Status

The figures below come from commit 07c47c0 ("Compare the copies of a
triplicated register in one copy only"), with the place-and-route flow of
commit b9892c7, unless a line names another run. On 07c47c0 `make check`
passed (16 of 17 steps, `test-capture` a listed miss) and `make rate` passed 3 of
3. The out-of-context figures of the units were measured on commit 792e68d
and not repeated since. The known-issues list holds every miss with its
reason.

### Units

| Unit | State | Unit test | Alone, out of context |
|---|---|---|---|
| Trace capture, lane training, deformatter | built | `test-capture` 10 of 11 (frame FIFO overflow case, a listed miss), `test-training` 9 of 9 on 3 seeds | 109.7 to 114.1 MHz on trace_clk (target 133), 96.6 to 112.0 MHz on decode_clk (target 100) (runs/ooc-trace-capture.md) |
| Shared parser (all eight streams) | built | `test-sharedparser` 310 tests on each of 4 seeds | 48.9 to 50.4 MHz (target 100), 9,503 LUT4 (runs/ooc-shared-parser.md) |
| Reorder banks (bank array) | built | `test-bankarray` 15 tests on 3 seeds and a collision run | 75.2 to 78.9 MHz (target 100), 10,849 LUT4 (runs/ooc-bank-array-sdram.md) |
| Timestamp merge | built | `test-merge` 12 of 12 | 56.5 to 59.1 MHz (target 100), 23,472 LUT4 (runs/ooc-merge.md) |
| Trigger and filter | error and watchdog lines, host command, post-trigger count, filter; no match table or ordered pair | top level | not timed alone |
| Record FIFO and SDRAM capture | circular buffer, SECDED, refresh, descriptor, self-refresh; no scrubber or host reads | top level | SDRAM capture 84.0 to 96.2 MHz (target 133) (runs/ooc-bank-array-sdram.md) |
| Ethernet host link and register bridge | not built | | |
| Registers, vote health, supervision | not built (register settings are nets at their reset values) | | |

### Targets

| Target | Result | Run |
|---|---|---|
| SDRAM buffer equal to the reference model, bit for bit | met in 12 of 12 short scenarios | `make test-top` |
| Decode-domain reset in traffic: one capture start, an access in its first cycle kept | met; the buffer is not compared with the model | `make test-top-decode-reset` |
| Full port at a 6-byte average for 1 ms with no probe-side loss | met (62.1 M records/s carried, SDRAM over buffer rate 0.9942) | runs/rate-full-port.md |
| One core at the full port in 2-byte packets for 33 us with no loss | met, bank peak 3,732 of 4,083 | runs/rate-single-core-burst.md |
| Trace-clock loss detected within 1 us | met, worst 834.7 ns over the 16 toggle phases | `make test-top-clock-loss` |
| Murphi models of the host link and the merge | no error, 95 s and 211 s | runs/murphi-models.md |
| Three flip-flops and a voter for every triplicated bit | met for 66 groups, 2,160 bits | `make tmr-check` |
| Fits the LFE5U-85F | met: 61,936 of 83,640 logic cells (74%), 21,208 flip-flops (25%), 134 of 208 EBR, 144 I/O pins | `make pack` |
| Whole image placed, routed and packed | met on seed 3 (633 router2 iterations, bitstream packed); seeds 1, 2 and 4 stopped after about two hours of routing with 1,444 to 2,249 overused wires | runs/pnr-whole-image |
| Every clock met on four seeds, hold too | not met: seed 3 reaches trace_clk 110.99 of 100 MHz, decode_clk 32.24 of 75, sdram_clk 63.12 of 100, bus_clk 343.88 of 50, with no hold violation | runs/pnr-whole-image |
| Hold check of the timing report | catches the hold violation of a small design | `make test-hold-report` |
| Copies in separate placement regions | not met: the regions cannot be legalised yet | known issues |
| Planted bugs caught | 3 of 3 rows caught, 1 more shown equivalent | `make planted` |
| Fault-injection campaign, coverage, netlist smoke test, four-state run | not run | known issues |
| Host link, registers, scrubbers | not built | known issues |
