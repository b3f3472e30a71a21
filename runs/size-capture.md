# Trace capture size

The trace capture (lane sampling and vote, serial training, bit slip and
frame assembly, clock-loss monitor, frame FIFO and deformatter) took 9,209
LUT4 and 377 CCU2C, or 9,963 logic cells counting a CCU2C as two, in the
whole-image synthesis of commit e62d5de, whose RTL is that of 8d1ad0b. The
target was 6,000 logic cells with the same function, protection and tests.
It was not reached. Commit fc1bb4b takes 9,183 logic cells, 780 (7.8%)
fewer. Its last step was then reverted on main, so the training is that of
3e7929b (9,334 logic cells for the unit): fc1bb4b loads one shared
computation of the cut table and lane decode into the registers of all
three copies, so a LUT there drives flip-flops of every copy, which the
triplication rule forbids. The netlist check did not see it, because it
does not treat the `gen_terms` registers as copies. On 3e7929b `trace_clk`
reached 126.84, 130.36, 142.59 and 136.18 MHz and `decode_clk` 104.79,
106.59, 112.42 and 112.12 MHz on seeds 1 to 4, both met on seeds 3 and 4.

The whole-image figures are the row `eltanin_top.core.capture` of
`build/synth/utilization.txt` after `make synth`. The split by module comes
from `make lut-capture`, which keeps every module apart and checks its sum
against Yosys's own total. Timing is `make timing-capture CAPTURE_SEED=n`
(static placer, `--threads 2`, `trace_clk` at 133 MHz and `decode_clk` at
100 MHz), two seeds at a time.

## Where the cells were

In the whole image only the kept modules (`tmr_reg`, `tmr_vote`,
`frame_steer`, `lane_sample`, `sync_bits`) stay apart. The 5,336 LUT4 and
377 CCU2C of `trace_capture` itself are therefore the next-state logic and
datapath of the training, deformatter, frame assembly, lanes, frame FIFO and
monitor, flattened together. `make lut-capture` on e62d5de splits them as
follows.

| Unit | LUT4 | CCU2C | Own logic (LUT4) | Kept instances (LUT4) |
|---|---|---|---|---|
| lane training | 3,747 | 140 | 2,055 | taps and slips 1,241, state copies 446, lane vote 5 |
| deformatter | 2,354 | 48 | 1,230 | syndromes (`frame_steer`) 465, state copies 455, steering copies 204 |
| frame assembly | 1,176 | 48 | 806 | state copies 353, beat position copies 17 |
| frame FIFO | 858 | 60 | 502 | pointer copies 284, votes of the synchronized pointers 72 |
| lanes | 663 | 0 | 561 | sample votes 102 |
| clock-loss monitor | 417 | 81 | 238 | state copies 176, toggle vote 3 |
| clock toggle and top | 32 | 0 | 15 | copies 17 |
| total | 9,247 | 377 | | |

The cost of one copy of the next-state logic was measured on scratch copies
of each module whose second and third copies took the first copy's next
value. It is about 485 LUT4 and 24 CCU2C in the training, 244 and 16 in the
deformatter, 134 and 16 in frame assembly and 77 and 10 on each side of the
frame FIFO. The 17 single-copy lane error counters take 335 LUT4 and 68
CCU2C. A triplicated bit costs about seven cells (three voters, three copies
of its next-state logic and about one LUT4 of mismatch report), and the tap
and slip results, which load through a multiplexer in every copy, about two
LUT4 a bit in each copy.

## Changes

Commit 87f2e4b selects the slipped pair of a lane in two steps: three 4-to-1
multiplexers on the two upper slip bits (whole clocks), then a 2-to-1 on the
low bit (edge). The two bits of the pair share the middle multiplexer,
which synthesis did not find in the 8-to-1 form. Each copy keeps its own
multiplexers on its own history.

Commits 55a0a62 and 084f44d add the enable of the saturating counters (clock
losses, steady toggles, ECC corrections and uncorrectable words, invalid and
dropped frames, training attempts and lane errors) as the adder's carry in,
so that no hold multiplexer follows the adder. The counts are unchanged. In
the monitor, sixty quiet cycles restart the toggle count in either state,
which is what its two branches did before. Commit 084f44d also keeps only
the two low bits of each parser's close cause in the deformatter's
triplicated state, 16 bits a copy fewer. The deformatter only raises
FRAME_LOSS, CLOCK_LOSS and DECODE_RESET, which share bits 3:2, and the
outputs add those bits back. An elaboration check fails if the causes stop
sharing them. With DECODE_RESET set to 9 in a scratch copy of the package,
both `verilator --lint-only` and `read_slang` refused the deformatter.

The carry-in form put the full-count test of frame assembly's two counters
in front of the carry chain, which became the longest `trace_clk` path of
seed 1 on ae57214 (7.84 ns). Commit 907d49e moves the test onto the count
flag a clock earlier. That is exact because each count event comes at one
beat position, so two never come in consecutive clocks. A simulation check
in every copy reports a flag raised in two clocks in a row. It fired on a
scratch copy that raised the invalid-frame event at beats 0 and 3, and
`make test-capture` stopped in its invalid source ID case.

Commit ae57214 worked out the slow terms of a training step (the centre of
the failing region, the booked tap, the cut table, the lane decode and the
single-bit tests) once from the voted state and loaded them into one
register per copy. Shared, the centre compare and its routing to three
registers limited `trace_clk` on seeds 3 and 4 (7.80 and 8.17 ns). With the
centre back in every copy (bf1b22e) `trace_clk` met 133 MHz on one seed of
four, so 3e7929b put every term back into the copies. Commit fc1bb4b then
shares only the cut table and the lane decode. Each copy's register of them
sits in a kept instance of its own (`gen_terms[k].hold`), because synthesis
merges flip-flops that have the same input, and each copy reads only its own
register, so an upset there reaches one copy. The override picker takes copy
0's registered lane decode instead of a vote and decode of its own.

Function and protection are otherwise unchanged. Every triplicated group
keeps its three copies, voters and mismatch report, each copy's next value
comes from its own vote, and the datapath parity and SECDED are untouched.
On fc1bb4b `make test-capture` printed the same lines as on e62d5de, and the
logs of `make test-training` on seeds 1 to 3 are identical to those of
e62d5de but for Verilator's run times.

## Results

| Unit (`make lut-capture`) | LUT4, e62d5de | LUT4, fc1bb4b | CCU2C, both |
|---|---|---|---|
| lane training | 3,747 | 3,580 | 140 |
| deformatter | 2,354 | 2,099 | 48 |
| frame assembly | 1,176 | 1,087 | 48 |
| frame FIFO | 858 | 862 | 60 |
| lanes | 663 | 561 | 0 |
| clock-loss monitor | 417 | 319 | 81 |
| clock toggle and top | 32 | 32 | 0 |
| total | 9,247 | 8,540 | 377 |

| Whole image, `core.capture` | LUT4 | CCU2C | Flip-flops | Logic cells |
|---|---|---|---|---|
| e62d5de | 9,209 | 377 | 4,368 | 9,963 |
| ae57214 | 8,379 | 357 | 4,308 | 9,093 |
| bf1b22e | 8,410 | 371 | 4,308 | 9,152 |
| 3e7929b | 8,580 | 377 | 4,320 | 9,334 |
| fc1bb4b | 8,429 | 377 | 4,308 | 9,183 |

Of these, `trace_capture` itself (its flattened units without the kept
instances) took 5,336 LUT4, 377 CCU2C and 2,460 flip-flops on e62d5de and
takes 4,666, 377 and 2,388 on fc1bb4b (`build/synth/units/unit19.json.stat`).

`make tmr-check` after `make synth` of fc1bb4b fails on the same group as on
e62d5de and on no other:

```
  FAIL  core.parser.window.gen_copy[*].copy: 5 shared cells (data)
tmr_check: 1 of 80 groups share next-state logic
tmr_check: 77 register groups, 3330 triplicated bits, 1 store groups, 216 stored bits a copy
157 passed, 1 failed
```

On e62d5de it counted 3,346 triplicated bits. The difference is the close
causes. `make copy-check-capture` passed 43 of 43 register groups on the
out-of-context netlist of fc1bb4b. `make pack` of fc1bb4b packs the whole
image into 80,110 of 83,640 logic cells (95%), against 81,067 (96%) for
e62d5de in the same run.

The figures of 3e7929b and fc1bb4b were taken on trees whose `rtl` and `tb`
folders are identical to those commits, before they were made. The figures
of e62d5de were taken again with today's flow for comparison.

| Commit | `trace_clk`, seeds 1 to 4 (MHz, target 133) | `decode_clk`, seeds 1 to 4 (MHz, target 100) |
|---|---|---|
| e62d5de | 130.31, 133.64, 136.82, 135.08 | 117.40, 99.20, 85.98, 97.15 |
| ae57214 | 127.62, 124.81, 128.21, 122.41 | 107.47, 108.73, 114.23, 107.87 |
| bf1b22e | 130.67, 124.39, 135.74, 120.98 | 103.50, 104.58, 111.76, 112.52 |
| 3e7929b | 126.84, 130.36, 142.59, 136.18 | 104.79, 106.59, 112.42, 112.12 |
| fc1bb4b | 131.80, 134.92, 119.75, 137.82 | 113.46, 116.70, 97.92, 110.40 |

Seeds 3 and 4 of fc1bb4b (`summary.txt`):

```
  clock          target  achieved  result
  trace_clk      133.00    119.75  FAIL (misses by 13.25 MHz)
  decode_clk     100.00     97.92  FAIL (misses by 2.08 MHz)
  hold: no violation  ok
  trace_clk      133.00    137.82  ok
  decode_clk     100.00    110.40  ok
  hold: no violation  ok
```

Both clocks are met on seeds 2 and 4 of fc1bb4b. On e62d5de no seed met
both: `trace_clk` was met on seeds 2 to 4 and `decode_clk` on seed 1 only,
and on seed 3 the path from the clock-loss flag into the deformatter's close
logic took 11.63 ns. These e62d5de figures differ from those recorded for
14be546 in the trace capture's out-of-context run record, whose netlist
differs in the frame FIFO's address vote (commit 49eb20a).

On fc1bb4b `trace_clk` is limited on seed 1 by the training's first clock
(7.59 ns), on seed 2 by frame assembly's control copies (7.41 ns), on seed 3
by the frame FIFO's write request into the block RAM port (8.35 ns, 3.76 ns
of it on one net) and on seed 4 by the FIFO's write pointer (7.26 ns).
`decode_clk` on seed 3 is limited by the deformatter's state through the
load enable of its held bytes (10.21 ns). None of these paths was changed
here, and their margins move with the placement from seed to seed. Hold was
met on every run.

Tests on fc1bb4b: `make test-capture` 12 of 12, `make test-training` 9 of 9
on seeds 1 and 2 and 8 of 9 on seed 3 (retrain in traffic, lane 8 at 94
against 91, as before), `make test-top` 14 of 14 cases with its model and
comparison checks, `make test-top-clock-loss` 16 of 16 (worst detection
834.7 ns, as before) and `make test-recordfifo` 3 of 3 seeds.

## What failed or was not run

The target of 6,000 logic cells was missed by 3,183 cells. The cuts still in
reach without touching the protection are small, tens of cells each. Most
of what is left is the price of the triplication: the tap and slip results
of 17 lanes (1,241 LUT4), the training's next-state logic in three copies
(about 1,300 LUT4), the voters and mismatch reports of about 590 triplicated
bits a copy, the syndrome trees of the three steering copies (465 LUT4), and
frame assembly's SECDED encoders and FIFO write multiplexer (about 300
LUT4), beside the single-copy lane error counters (about 430 cells).

Tried and not kept: deriving the training's half-step bit from its free
count (2 LUT4 fewer), comparing the idle frame's bytes once as they are
taken instead of in every copy (12 LUT4 more), a carry-out form of frame
assembly's counters (15 cells fewer), and sharing the other slow terms of
the training, for timing as above.

The netlist check treats only the `gen_*copy*` and `copyN` scopes as copies,
so it does not look at the training's term registers in `gen_terms[k].hold`,
which are loaded from one computation on the voted state. Seeds 1 and 2 of
ae57214 ran with two syntheses of the same netlist file side by side, so
those two figures only served to find the limiting paths. Not run: `make
check` as a whole, the whole-image place and route and the fault-injection
campaign.
