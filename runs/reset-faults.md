# Register accesses and event counts across a domain reset

Three faults around domain resets were mended on commits 3411f3f, c15666c
and fbc7cdd: the register bridge broke an open access in an eth_tx reset,
the readout port's offset and count changed in an eth_tx reset, and the
supervisor lost the events that came shortly before a domain reset. Each was
first shown before and after its change by a stimulus outside the repository,
which is not committed. The host link testbench's case eth_tx_reset_access
and the supervisor testbench's case events_before_reset, written from the
interface description and the specification, fail on 5a42c02 and pass on the
merged commit 6ca9ad1 (below).

## Cause and fix

**Register bridge.** The bridge's bus side was reset by `eth_tx_rst` as well
as `bus_rst`, and its request fields were `eth_tx_clk` registers cleared by
the host side's reset. The supervisor sees only `bus_rst`, so it went on with
the open access while the bridge drove its fields to 0, and after the reset
the bridge raised `bus_req` for the next access while the old one was still
open. The bus side now keeps its open flag and bus time-out in a triplicated
group reset by `bus_rst` only, and the toggles stay in a group that the
pair's joint reset clears. The fields leave from `bus_clk` registers that are
loaded only while no access is open. After an eth_tx reset the bridge waits
for the old access to end, drops its answer and then issues the new one
(3411f3f). The host side did not change.

**Readout port.** The same joint reset cleared `readout_offset` and
`readout_count` while the capture unit went on with its read. Only the sdram
domain's own reset clears them now (c15666c).

**Event counts.** A visit that fell while a domain was blocked added nothing
and recorded the Gray count it saw, so every event since the word's previous
visit, up to one round of 64 to 169 bus cycles, was lost. The counts of a
blocked domain now stop, through a triplicated stop bit in the supervisor's
state and a two-flop synchronizer in each domain's clock, and every visit adds
what it sees (fbc7cdd). The stop takes effect at the second edge of the
domain's clock after the bus edge that follows the request, with no wait for
a visit, so a stopped clock delays nothing.

## Before and after

| Fault | Stimulus | Before (5a42c02) | After |
|---|---|---|---|
| bridge | READ_REG of 40 from 0x03FB, target answering after 150 to 250 bus cycles, eth_tx reset of 20, 100 and 400 ns during an access, READ_REG of 3 from 0x0022 2 us later | open access's `bus_addr` went to 0x0000 in 3 of 3 trials, in one the access to 0x0022 raised while the old one was open and given its answer | fields kept, new access 40 ns after the old answer, 3 accesses with the right data in every trial |
| bridge | the bridge alone, target answering 150 bus cycles after `bus_req`, reset of 60 ns during an access, next access started in the first `eth_tx_clk` cycle that takes one | eth_tx reset: the open access's `bus_addr` went to 0x0000 and then to the new address, `bus_req` raised while it was open, one bus access for two. Bus reset: right | both: the new access 3.04 us (eth_tx) and 0.52 us (bus) after the first, answered with its own data |
| readout port | READ_BLOCK of 2,000 words from 7000, eth_tx reset of 100 ns after the first datagram | offset and count went to 0 during the read | 7000 and 2000 kept |
| counts | 108 vote bursts of 20 to 200 events, 0 to 205 bus cycles before DOMAIN_RESET of sdram, trace and decode | 7 counters short | all exact |
| counts | ECC_UNCORRECTABLE[3] and ECC_CORRECTED[10] before DOMAIN_RESET and DOMAIN_HOLD, VOTE_MISMATCH[1] before DOMAIN_HOLD, 24 cases | 8 short, 2 of 36 and 0 of 62 among them | all exact |
| counts | 40 decode events, DOMAIN_HOLD with 377 events during it, then 5 | 5 | 45 |
| counts | 90 trace events, then a trace clock loss | 89 | 90 |
| counts | 123 eth_tx events, then an eth_tx reset from outside the supervisor | 37 | 123 |

With events in every cycle across a DOMAIN_RESET write, the count took the
events up to 35 ns after the bus edge that took the write in trace and sdram
and up to 34 to 44 ns in decode, the second domain edge after the next bus
edge, as the specification's Supervisor counters section gives.

    bridge, after:  109470000: access to 0x0022, 40 ns after the last answer
    counts, before: VOTE_MISMATCH[0] DOMAIN_RESET: 36 events, 27 bus cycles before the reset, counter 0x0018 reads 0
    counts, after:  1428 passed, 0 failed

## Tests, size and timing

At fbc7cdd `make test-host` passes 30 cases under Verilator and Icarus,
`make test-supervisor` 3,298 checks under Verilator and 3,237 under Icarus
(the same as at 5a42c02), `make test-fifo` 5 and 5, and `make lint` is clean
on 69 files. The supervisor testbench with `+plant_external_reset` still
fails (6 checks). `make area-supervisor` gives 5,736 LUT4, 583 CCU2C and
3,340 flip-flops against 5,684, 574 and 3,318 at bcdd625, and its netlist
check finds no shared next-state logic in the 3 groups.

| Host link, commit | `eth_tx_clk` seeds 1 to 4 | `bus_clk` seeds 1 to 4 | `sdram_clk` seeds 1 to 4 |
|---|---|---|---|
| 65d9d9c | 128.98, 121.05, 115.96, 132.43 | 159.26, 130.14, 135.26, 127.57 | 154.92, 139.18, 142.37, 149.52 |
| 5a42c02, before | 125.49, 126.66, 129.90, 126.41 | 116.75, 124.15, 104.44, 155.33 | 152.23, 152.37, 146.58, 143.74 |
| fbc7cdd, after | 111.77, 126.15, 132.15, 133.28 | 121.24, 128.27, 127.65, 126.84 | 146.39, 142.53, 154.51, 157.95 |

| Supervisor, commit | `bus_clk` seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| bcdd625 | 72.04 | 67.34 | 68.54 | 67.28 |
| fbc7cdd | 76.32 | 77.83 | | |
| 33b2210 (merged) | 76.32 | 77.83 | 74.81 | 73.88 |

Frequencies are in MHz, from `make timing-host HOST_SEED=n` against 167 MHz
and `make timing-supervisor SUPERVISOR_SEED=n` against 67 MHz, the figures
of 65d9d9c and bcdd625 from their run records. `eth_rx_clk` of the host link
gave 181.95, 176.68, 162.92 and 179.24 MHz at fbc7cdd. The flat synthesis of
the host link grows from 6,633 LUT4, 663 CCU2C and 4,353 flip-flops to 6,642,
663 and 4,405, the 49 field registers and the open flag in each of the three
bus-side copies.

`eth_tx_clk` moved by -13.72, -0.51, +2.25 and +6.87 MHz on seeds 1 to 4,
while the bridge's `eth_tx_clk` logic did not change. The worst path of seed
1 lies in the engine alone, from `pop_line` through five LUT levels into the
reset of `expect_ip_ahead`, with 7.09 ns of its 8.95 ns in routing, so the
loss is taken as placement. The worst `bus_clk` path of seed 1 runs through
the bridge's bus group, from its vote through the answer decision into the
toggle group, 8.25 ns, as it did before the change (8.56 ns).

The testbench cases on 6ca9ad1, Verilator seeds 1 to 4 and Icarus with
+short: `make test-host` 32 passed, 0 failed on every run, and `make
test-supervisor` 6,433 passed (Verilator, each seed) and 3,327 (Icarus), 0
failed. On 5a42c02 eth_tx_reset_access failed on all four seeds (the fields
went to 0 in all 40 rounds, a second access before the answer in 3, 4, 2 and
2 rounds, which then read the old access's word), and events_before_reset
lost events in 11 of 180 trace, decode and sdram trials:

    error: round 9: register 0x0022 read 0x59fd03fd, expected 0x5a220022
    FAIL at 3577800000 ns: VOTE_MISMATCH[2] grew by 0 for 66 events, the last 10 ns before DOMAIN_RESET = 0x04

## What failed or was not checked

`eth_tx_clk` of the host link misses 167 MHz on every seed, as before, and
misses its own 125 MHz on seed 1 (111.77 MHz). The supervisor was timed on
seeds 1 and 2 at fbc7cdd and on seeds 1 to 4 at the merged 33b2210, whose
supervisor RTL is the same, and hold was not checked. The stimuli ran the bridge
under Icarus only and the counts under Verilator, with the boundary run under
Icarus. Metastability is not simulated, so the extra domain edge that the
specification allows for it was not seen. The host link and the supervisor
were not simulated together, neither is in the image, and the new crossings
(the bridge's field registers, the count stop) name no instances, so the
crossing check does not reach them.

A `bus_rst` alone during an access still resets the bridge's host side while
the engine waits for `access_done`, which then never comes. In the image
`bus_rst` comes only with a PLL unlock, which resets eth_tx as well.
