# Trace capture timing with SECDED check bits in frame assembly

Frame assembly's SECDED check bits (commit 5f76929) and the lane settings kept
through a reset by register (commit 16f3fef) had not been timed. With them the
trace capture met both clocks on none of the four seeds on main, nor on the
two seeds run on 7c9b96a. The capture RTL of the branch head (db0cf49) is that
of 9d5e3d6, which meets both clocks out of context on seeds 1 and 2.

You time the unit with `make timing-capture CAPTURE_SEED=n` (static placer,
two threads, trace_clk at 133 MHz and decode_clk at 100 MHz), and you get the
LUT4 of each unit from `make lut-capture`, which keeps every module apart.

## Cause and fix

Seed 1 of 7c9b96a missed trace_clk on the settings reset. One flip-flop reset
the tap and slip copies of all 17 lanes in all three training copies:

    Info:   clk-to-q  0.46  0.46 Source setting_reset.rst_out_TRELLIS_FF_Q.Q
    Info:    routing  7.24  7.70 Net setting_rst (62,49) -> (48,43)
    ERROR: Max frequency for clock  'trace_clk': 124.15 MHz (FAIL at 133.01 MHz)

Commit 1b4bb67 gives each training copy a synchronizer chain of its own, so an
upset in a chain clears one copy's settings, which the other two restore. Each
chain still reached 170 reset pins, and seed 1 of 6213464 missed at 95.64 MHz
with 9.64 ns on one of them. Commit fa3b55b adds a kept release flip-flop for
each lane of each copy, released a clock after its chain, so no reset net
reaches more than ten setting flip-flops.

The other misses were decisions that crossed from one unit's copies into
another's. Commit 6213464 hands the frame FIFO the vote of the offer flags
without the FIFO's ready, which the FIFO applies itself. Commit 9d5e3d6 takes
frame assembly's own write decision from the FIFO's ready and its own notice
and pending flags. This is the same decision, because the offer flag is their
OR. On the decode side, commit 598d1fa keeps two flags in every deformatter
copy for a frame waiting on the held stage, so the enable of the held bytes
no longer passes seven LUTs after the votes. Simulation checks compare the new
flags and the write decision with what they stand for, and each fired in
`make test-capture` with a term planted out.

## Results

| Commit | trace_clk, seeds 1 to 4 (MHz) | decode_clk, seeds 1 to 4 (MHz) | Both met |
|---|---|---|---|
| main | 130.60, 120.98, 131.11, 115.85 | 103.73, 108.12, 97.39, 99.50 | none |
| 7c9b96a | 124.15, 136.82, not run, not run | 107.82, 98.23, not run, not run | none |
| 1b4bb67 | 139.26, 139.82, 128.62, 123.52 | 107.41, 103.96, 110.60, 98.07 | 1, 2 |
| 6213464 | 95.64, 134.12, 127.45, not run | 108.17, 103.64, 110.66, not run | 2 |
| fa3b55b | 135.81, 136.80, 144.07, 132.47 | 98.74, 110.94, 108.50, 108.30 | 2, 3 |
| 598d1fa | 129.20, 129.90, 108.65, 139.70 | 104.46, 110.51, 113.69, 101.60 | 4 |
| 9d5e3d6 | 143.58, 141.22, 140.08, 130.33 | 110.95, 115.02, 96.97, 96.62 | 1, 2 |
| ec9c758 | 138.91, 119.52, 124.49, 135.41 | 99.32, 110.10, 104.54, 107.48 | 4 |

The main row is the capture RTL of 874e72d, which main still has. Seed 1 of
3fc2bf4, which reverts ec9c758, gave the figures of 9d5e3d6 again.

On 9d5e3d6 seeds 3 and 4 miss decode_clk on the enable of the deformatter's
raw stage, the vote of the three copies' load decisions with 9.23 ns of
routing after three LUTs. Seed 4 misses trace_clk on a beat's check-bit share,
from the beat vote through a 3.11 ns route and four LUTs of the encoder (7.67
ns). Commit ec9c758 voted the raw and decoded stage enables from flags kept a
clock ahead. It met both clocks on seed 4 only, with misses on the FIFO's
write enable into the block RAM, a steering vote through the deformatter's
close logic and the shares, and 3fc2bf4 reverts it. The misses move between
these paths and the training's step logic from seed to seed.

| Unit (`make lut-capture`) | main LUT4 | db0cf49 LUT4 | CCU2C, both |
|---|---|---|---|
| lane training | 3,721 | 3,725 | 140 |
| deformatter | 2,122 | 2,136 | 48 |
| frame assembly | 1,028 | 996 | 48 |
| frame FIFO | 862 | 862 | 60 |
| lanes | 561 | 561 | 0 |
| clock-loss monitor | 319 | 325 | 81 |
| clock toggle, resets and top | 33 | 42 | 0 |
| total | 8,646 | 8,647 | 377 |

The flip-flops rise from 4,379 to 4,453, 51 of them the lane release
flip-flops. In the whole-image synthesis (flow/synth.py with two jobs)
`core.capture` takes 8,581 LUT4, 377 CCU2C and 4,396 flip-flops on db0cf49,
against 8,577 and 377 in the whole-image synthesis of 01c1d95.
No cut was found that keeps function and protection. The largest parts are
the training's tap and slip copies (1,241 LUT4, a voter and a load
multiplexer for every bit of every copy), the syndrome trees of the
deformatter's three steering copies (465) and the copies' next-state logic.

## Checks and what was not run

On db0cf49 `make test-capture` passes 12 of 12, `make test-deformatter`
passes with its planted copy caught, `make test-top` passes 26 of 26, `make
test-top-trace-reset` and `make test-top-decode-reset` pass, `make
test-top-clock-loss` passes 16 of 16 (worst detection 834.7 ns, as before),
and `make copy-check-capture` passes 44 of 44 groups. `make test-training` passes seeds 2 and 3 and fails retrain in
traffic on seed 1 (lane 1 at tap 86 against 83), with logs identical to those
of main. `scripts/tmr_check.py` on the whole-image netlist passed 188 checks.
Seeds above 4, the whole-image place and route and the fault-injection
campaign were not run.
