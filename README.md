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
host link's, the supervisor's and the asynchronous FIFO's under Verilator and
Icarus, the SDRAM capture unit's at the fast and the slow corner of the SDRAM
pins, the merge's release-rate test and the upset tests of the record path
and the parser), the top-level testbench against the reference model, the
clock-loss timing test, the resets of the trace, decode and sdram domains
alone, the reload of a held capture at both corners of the SDRAM pins, the
SDRAM scrubber, start-up and LED cases (`make test-top-sdram`), the check of
routed SDRAM I/O figures on a committed input, the four-state run of the elaborated top level under
Icarus, synthesizes the whole design with Yosys, packs it with nextpnr-ecp5, checks the
triplication in the netlist (and that the check fails on a design whose copies
share next-state logic), the hold check of the timing report, the crossing check on a small routed design (and that it fails on a path that no row of its table names), the check runner on stand-in steps, the constraints
and the pin plan, runs the planted-bug table, and runs the upset sample on the synthesized netlist (`make test-inject-ci`: `make test-inject-sample` and `make test-inject-planted` in a build folder of their own). The steps run six at a time, the upset sample's chain first, and make check took 12.2 minutes through `.ci/run` from a clean clone of 751f78c with an empty home (36 passed, 0 failed, three listed misses), against the 20 aimed at; earlier machines took up to 28.4 (known issue 57). It prints its progress and
ends with a line `N passed, N failed`. A step named in tests/known_misses.txt
still runs. It counts as a listed miss only when its closing summary gives
exactly the items listed under it, and one that fails otherwise, times out,
gives no summary or passes is counted as failed. CI runs the same command through `.ci/run`, which installs what it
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
| `make coverage` | line coverage of the RTL by the top-level cases, failing under 90% |
| `make test-four-state-traffic` | the four-state run with a capture in traffic |
| `make pnr-sdram-io` | place and route of the SDRAM capture unit alone with the image's SDRAM pins, and the check of its routed I/O figures against the specification's SDRAM budget (fails while the clock skew S cannot be read, known issue 69) |
| `make test-sdram-scrub-pass` | one scrub pass of the whole SDRAM at the default interval, with the capture unit alone (about 4.2 s simulated) |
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

The figures below come from commit 751f78c and the runs that lines name; a
figure from an older commit names it. This work holds every reset request of
the supervisor until the domain shows the reset, so a DOMAIN_HOLD cleared as
the sdram reset begins no longer lets the domain take its last register
access again. It also takes a domain's status as the answer to a request
only from the request's fourth bus cycle, so a DOMAIN_RESET written just
after a hold is cleared is no longer lost to the status of the reset just
released. The SDRAM capture unit and the host link are above their own
clocks on every seed of eight out of context (111.74 MHz at d8d071f and
132.07 MHz at b25009e at worst). The image packs into 94% of the logic cells without the host link
and the supervisor, and has not been placed. The SDRAM I/O figures come from
the capture unit alone with the image's pins, where every figure but the
unreadable clock skew is within the budget. The merge misses even its clock,
and the parser and record path upset tests still find unmarked misses. The
known-issues list holds every miss with its reason.

### Units

Out-of-context targets are a third above each clock: 133 MHz for trace_clk
and sdram_clk, 100 MHz for decode_clk, 167 MHz for the Ethernet clocks and
67 MHz for bus_clk. Sizes are LUT4 and carry cells (CCU2C) of the whole-image
synthesis of 751f78c, or of the unit alone where it is not in the image.

| Unit | State | Unit test | Alone, out of context | Size |
|---|---|---|---|---|
| Trace capture, lane training, deformatter | built, three copies through slip and assembly, SECDED check bits from assembly on, lane settings kept through a trace reset by register, each training copy with its own settings reset | `test-capture`, `test-deformatter`, `test-training` (listed miss on seed 1, known issue 31) | trace_clk 143.58, 141.22, 140.08, 130.33 MHz and decode_clk 110.95, 115.02, 96.97, 96.62 MHz on seeds 1 to 4 (9d5e3d6): met on seeds 1 and 2 (runs/ooc-capture-check-bits.md) | 8,589 and 377 |
| Shared parser (all eight streams) | built, per-beat entry-state tables and row slots, a beat taken again on a table-stage check failure, slot selects in three copies, second registers for the walk rows and placed timestamps | `test-sharedparser`, `test-parserrate` (worst frame 2.9977 cycles) | 77.80, 72.21, 77.44, 75.15 MHz on seeds 1 to 4 (9deb82c), missed, its 75 MHz clock met on three seeds (runs/parser-upsets.md) | 14,258 and 60 |
| Reorder banks (bank array) | built, one shared record bus with a write strobe per core, five-slot output queue with its ECC status in three copies, a head that fails the merge's check read again from its RAM, head check in three flip-flops | `test-bankarray` | 104.37, 110.77, 98.79, 95.65 MHz on seeds 1 to 4 (8c27e1d): met on seeds 1 and 2, and on seeds 2 to 4 with the RAMs on the image's sites (runs/ooc-bank-reread.md); the status copies of 672d1c9 not timed | 11,739 and 776 |
| Timestamp merge | registered compares, choice register, gap rules and parity of the specification | `test-merge` (release rule checked at every pop), `test-mergerate` | 47.75, 47.45, 46.34, 47.68 MHz on seeds 1 to 4 (RTL of ca2618c, `make ooc`), and 53.34, 52.58, 54.05, 51.04 MHz in the flow of `make timing-merge`, missed, below its 75 MHz clock; a pipeline without a pop ahead of the compares reached 54.56 to 57.68 MHz there but was not taken for its size (runs/merge-loop.md, runs/merge-pipeline.md) | 17,944 and 2,012 |
| Trigger and filter | complete but for the ordered pair; event counters in block RAM with SECDED; byte parity through every record register | `test-trigger` 18 of 18, `test-recordmarks` (listed miss, known issue 60) | 94.79, 87.72, 97.80, 95.37 MHz on seeds 1 to 4 (7d94ddb), missed (runs/record-path.md) | 8,728 and 800 |
| SDRAM capture | circular buffer, SECDED, refresh, descriptor in the specification's format with the two-of-three choice and written after every TRIGGER record, self-refresh, reset handshake, start refused outside IDLE and HELD, kept parity and field checks in its input registers, read data captured at CL + 2 in the I/O registers, scrubber | `test-sdramcapture` 32 of 32 at both corners of the SDRAM pins, `test-top-sdram` 3 of 3, `test-sdram-scrub-pass` (4.194 s a pass) | 120.80, 117.40, 111.74, 126.21, 125.34, 120.86, 119.86, 120.96 MHz on seeds 1 to 8 (d8d071f), missed, above its 100 MHz clock on every seed (98.56 to 110.17 on a944870, runs/ooc-sdram-capture-restore.md) | 4,482 and 283 |
| Record FIFO | SECDED, read-ahead queue cleared with its other side | `test-recordfifo` | read side 131.70, 118.64, 124.83, 127.29 MHz (5be6bbc), missed (runs/record-path.md) | 1,358 and 60 |
| Ethernet host link and register bridge | built, not in the image | `test-host` 32 of 32 under Verilator on seeds 1 to 4 and under Icarus | eth_tx_clk 144.20, 146.89, 145.43, 145.35, 138.79, 140.81, 151.06, 132.07 MHz on seeds 1 to 8 (b25009e), its 125 MHz clock met on every seed, 167 missed; eth_rx_clk 165.81 to 180.15 MHz, met on seven seeds (runs/ooc-host-engine-restore.md) | 6,780 and 644 alone (8,550 logic cells) |
| Asynchronous FIFO (frame, record and readout FIFOs) | Gray pointers, joint reset, assertions on each entry | `test-fifo` under Verilator and Icarus, with a planted read of an empty FIFO caught | | |
| Registers, vote health, supervision, event log scrubber | built, not in the image | `test-supervisor` under Verilator (8,500 checks on each of seeds 1 to 4) and Icarus (4,962) | 79.98, 72.75, 69.82, 78.52 MHz on seeds 1 to 4 (ebcfe60): met (runs/hold-release.md) | 5,811 and 576, 4 EBR alone |

### Targets

| Target | Result | Run |
|---|---|---|
| SDRAM buffer equal to the reference model, bit for bit | met in 26 of 26 short scenarios | `make test-top` |
| Reset of the trace, decode or sdram domain alone in traffic, with an access in the first cycle after it | met for trace and sdram (buffer equal to the model, no transfer into a reset, taps and slips kept, SDRAM timing kept) and for decode (every enabled stream resumed with a GAP of range start 0, buffer equal to the model); bus, eth_tx and eth_rx not tested (known issue 24) | `make test-top-trace-reset`, `make test-top-sdram-reset`, `make test-top-decode-reset`, runs/domain-resets.md |
| Full port at a 6-byte average (62.5 M records/s) for 1 ms with no probe-side loss | met: 62.50 records/us, bank peak 6, frame FIFO peak 2 of 512 (eefba00; 62.50 on a59c173) | runs/rate-table-parser.md |
| One core at the port rate, and bursts of 2-byte packets on one and eight cores | met, no loss, bank peaks 3,722 to 3,762 of 4,083 (eefba00) | runs/rate-table-parser.md |
| Full port and eight-core burst with the trace clock 100 ppm fast | met, no loss, frame FIFO peak 2 of 512 (eefba00) | runs/rate-fast-clock.md, runs/rate-table-parser.md |
| Merge releases a run from one stream at one record a cycle | met: 502 words in 503 cycles | `make test-merge` |
| Merge release rate from a full backlog, 0.99 a cycle from one stream and 0.84 in any mix | met on a93ef0e: 1.000 from one stream, 0.996 alternating, 0.972 for rotation, runs and random mixes (480 in 494 cycles, a 2-cycle pause where a bank runs empty); fails as it must with the figures scaled by 1.2 | `make test-mergerate` |
| Trace-clock loss detected within 1 us | met, worst 834.7 ns over the 16 toggle phases | `make test-top-clock-loss` |
| Held capture survives a reload | met in simulation at both corners of the SDRAM pins: self-refresh by request, every domain reset by PLL A's lock, the capture HELD again 102.5 us after the reset with its descriptor in the specification's format, buffer equal to the model; the reload is a reset, not a configuration, and the request is a stand-in net (known issue 30) (8599c91) | `make test-top-reload` |
| Murphi models of the host link and the merge's release pipeline | no error | runs/murphi-models.md |
| Three flip-flops and a voter for every triplicated bit, no logic cell feeding two copies | met on 8599c91: 106 groups of storage copies, 3,270 triplicated bits, 1 store group, 188 passed, 0 failed | `make tmr-check` |
| Fits the LFE5U-85F with room to place | not met: 78,879 of 83,640 logic cells (94%), 36,237 flip-flops (43%), 136 of 208 EBR, 144 I/O pins, without the host link and supervisor (8599c91) | `make pack` |
| Whole image routed on four seeds, every clock and hold met | not met: seeds 1 to 3 of efa953f (84%) placed (decode_clk 29.93 to 31.12 MHz estimated) and stopped after 8 router2 iterations with about 96,000 overused wires, and seed 4 did not leave legalisation; seed 3 of c13800d (RTL of 01c1d95, 91%) was still in strict legalisation after 52 minutes and was stopped; the present RTL was not placed | runs/pnr-sized-image |
| Copies in separate placement regions | met at placement on seeds 1 to 3 of efa953f, with 91 to 97 cells that could not be moved back; not routed | runs/pnr-sized-image |
| Every clock-crossing path within its bound | not checked on a routed run of the present RTL (met on seed 3 of run K, 07c47c0, under the older check); each path takes the bound of the crossing-table row that names its capturing cell, all 174 crossing paths of the packed netlist of 976148b are named by one row, and the check fails on an unnamed path in `make test-crossing-check` (known issues 12 and 65) | `scripts/crossing_check.py` |
| Hold check of the timing report | catches the hold violation of a small design | `make test-hold-report` |
| Planted bugs caught | 3 of 3 rows caught, 1 more shown equivalent | `make planted` |
| Fault injection into every protected flip-flop | samples only: 552 flip-flops upset on e62d5de; the 186-upset sample runs in `make check`; on the RTL of 672d1c9 it found 2 new misses, a parser placement flag and an SDRAM address register bit, and on c1cbffd 2 more in parser single registers (wr_count and a decoder placement register), all listed (known issues 46 and 61), on 9e48564 none new (185 passed, 1 listed miss) and on 8599c91 none new (184 passed, 2 listed misses), after the bank slot status miss that it found on 6541466 was fixed by three copies; 72 named parser upsets on 9deb82c found none (runs/parser-upsets.md); the whole-netlist campaign has not been run | runs/fault-injection.md |
| Netlist smoke test | basic case passes bit for bit on efa953f; 4 of 7 cases pass, 3 fail on the match table readback (known issue 47) | `make test-top-netlist`, runs/fault-injection.md |
| Testbench covers 90% of the RTL's lines | met: 2,941 of 3,188 lines (92.2%) on the RTL of eefba00, 28 runs passed | `make coverage`, runs/coverage.md |
| Four-state run shows no unknown control output after reset | met on the elaborated top level: 23 outputs known in 60 us, none unknown; Icarus does not read the RTL itself (known issue 15); the run with traffic, outside `make check`, passed on eefba00 (runs/four-state.md) | `make test-four-state`, runs/four-state.md |
| Every register of the record path corrected or marked after an upset | not met: 472 passed, 23 failed on 8599c91, as on 9e48564 (465 passed, 24 failed on 96950f8); 21 upsets ahead of the record FIFO give an unmarked own TIMEBASE or TRIGGER record, and none of the record FIFO's read side or the capture unit's registers (known issue 60) | `make test-recordmarks` |
| Every datapath register of the shared parser corrected or marked after an upset | not met: 1,488 of 1,752 runs pass on seed 1; packet list entries, packet starts, unchecked single registers and header bytes before the class is taken close streams or lose records; the table stages, walk registers, class stages, placed timestamps and every control copy pass (known issue 46) | `make test-parsermarks` |
| Host link and supervisor in the image, scrubbers of the trigger tables | not done | known issues 2 and 18 |
| SDRAM scrubber, a held capture scrubbed within 10 s | met in simulation: a pass of the whole SDRAM in 419,430,380 cycles (4.194 s) at the default interval, in IDLE, with the capture unit alone (36279cb); bursts, write-backs and counts checked in IDLE and HELD in the unit and top-level testbenches; no upset test of the scrubber (known issue 62) | `make test-sdram-scrub-pass`, runs/sdram-scrub-pass.md, `make test-sdramcapture`, `make test-top-sdram` |
| SDRAM I/O timing with the device's delays | budget in the specification with the device's delays (read setup 4.21 ns and hold 2.08 ns at the worse corners, less and plus the clock skew S); the capture unit alone with the image's pins routes every output register, enable and read path within it on seeds 1 to 3, S not readable from nextpnr (known issues 67, 69 and 70) | `make pnr-sdram-io`, runs/sdram-io-timing.md |
