# Supervisor reset requests held until the domain shows the reset

Two faults in how the supervisor ended a domain's reset request were mended
on commits 6ef3cfc and ebcfe60. Both were in the line that ended a request
on the domain's reset status as it is seen in `bus_clk`. The supervisor
testbench's cases hold_cleared_at_reset and reset_after_hold_release,
written from the specification's Resets section and the interface
description, fail on the RTL before each mend and pass after it.

## Cause and fix

**Hold cleared as the sdram reset begins.** A DOMAIN_RESET bit was held in
the supervisor's state until the domain showed the reset, but a DOMAIN_HOLD
bit and a trace clock loss drove the request directly. The sdram domain
enters reset only once the capture unit has finished its self-refresh
handshake, so a hold cleared within about 20 ns after that moment let the
domain leave reset three sdram cycles later, before the supervisor had seen
the reset through its two-flop synchronizer and cleared the request toggle.
The sdram target, out of reset with its own side cleared, took the toggle
still at 1, and then its fall, as two new accesses and repeated the last
write twice. Every request is now kept in the triplicated state
(`reset_kept`, which replaces `pulse`) until the domain shows the reset, so a
hold cleared before the reset has begun still resets the domain once
(6ef3cfc). Read from the RTL, a hold cleared before `reset_ready` also left
the capture unit in self-refresh with no reset to follow, because its
SELF_REFRESH state is left only through a reset. The kept request removes
that case as well.

**DOMAIN_RESET written just after a reset ends.** For two to three bus
cycles after a domain leaves reset the supervisor still sees its status high.
A DOMAIN_RESET written in that window was ended by that stale status after
one bus cycle. The trace and decode resets are asserted asynchronously and
take such a pulse, but the sdram handshake does not complete, so the write
was acknowledged and the sdram domain was not reset. A status now ends a
request only from the request's fourth bus cycle on, one more than the
synchronizer needs, with a two-bit age per domain in the triplicated state
(ebcfe60). The fault was found by reading the RTL while mending the first,
and a stimulus outside the repository showed it before the testbench case
was written: with the write issued back to back after the hold clear's
acknowledge, DOMAIN_RESET = 0x04 at 0 and 1 idle cycles made no sdram reset,
and at 2 to 9 cycles it did.

## Before and after

| Case | Stimulus | Before | After (b4cb114) |
|---|---|---|---|
| hold_cleared_at_reset | REFRESH_INTERVAL written, so the sdram toggle is 1, DOMAIN_HOLD = 0x4 with a handshake of 281 to 306 sdram cycles, DOMAIN_HOLD = 0 taken at every 10 ns step from 85 ns before to 85 ns after the reset start, 36 rounds (18 under +short) | 659c691: the write repeated twice in 4 of 36 rounds on each of seeds 1 to 4 (clears taken 5 and 15 ns after the start), 2 of 18 under Icarus | no access taken in any round |
| reset_after_hold_release | hold, clear, then DOMAIN_RESET 0 to 7 idle bus cycles after the clear's acknowledge, for sdram (55-cycle handshake), trace and decode | 6ef3cfc: at gap 0 the sdram request lasts 20 ns and the domain is not reset, 3 checks failed on each of seeds 1 to 4 and under Icarus | the sdram request lasts 600 ns and every domain is reset again at every gap |

    before, 659c691: FAIL at 4783120000 ns: round 16: 2 accesses and 2 writes reached the sdram unit, hold cleared 5 ns after the reset start
    before, 6ef3cfc: gap 0, time out of reset before the new reset: sdram not reset, trace 15 ns, decode 6 ns
    after, b4cb114:  gap 0, time out of reset before the new reset: sdram 570 ns, trace 15 ns, decode 6 ns

The FAIL line gives picoseconds under the label ns, as every line of the
testbench's check task does. The second case could not reach gap 1 in the
testbench, because its sdram model leaves reset 35 ns after the hold is
cleared, so the synchronizer already shows the domain out of reset by then.
Every new check of that case was seen to fail once, on 6ef3cfc or on a
planted change of the supervisor in a build folder.

## Tests, size and timing

At b4cb114 with the specification corrected after it, `make
test-supervisor` gives 8,500 passed, 0 failed under Verilator on each of
seeds 1 to 4 and 4,962 under Icarus with +short, against 6,433 and 3,327 at
659c691, and the whole target took 1 minute 41 seconds with its builds. The
run with `+plant_external_reset` still fails.

| Supervisor, commit | `bus_clk` seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| 33b2210, before | 76.32 | 77.83 | 74.81 | 73.88 |
| 6ef3cfc | 73.20 | 71.36 | 74.71 | 80.28 |
| ebcfe60 | 79.98 | 72.75 | 69.82 | 78.52 |

Frequencies are in MHz, from `make timing-supervisor SUPERVISOR_SEED=n`
against 67 MHz. The worst path of seed 3 at ebcfe60 runs from copy 1's state
through eleven LUT levels of the store pipeline's next state into its `s2`
operation, with 11.57 ns of its 14.32 ns in routing. It does not pass
through the new request logic. `make area-supervisor` gives 5,811 LUT4, 576
CCU2C and 3,370 flip-flops at ebcfe60, and its netlist check passes
(5 passed, 0 failed).

## What failed or was not checked

Hold timing of the supervisor alone was not checked. The supervisor is not in
the image, so neither fault could reach a run of the top-level testbench, and
the real capture unit's handshake was modelled by the testbench's fixed delay
only. Metastability is not simulated, so the extra bus cycle allowed for it
was not exercised. In the testbench the trace and decode domains leave reset
for 6 to 155 ns before the DOMAIN_RESET written after a hold resets them
again. The case that the specification also allows, a domain kept in reset
because the new request reaches its reset chain before the release, was not
reached by the testbench's reset model.
