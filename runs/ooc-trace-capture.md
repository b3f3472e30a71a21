# Trace capture out of context

The trace capture unit (lanes, serial training, frame assembly, frame FIFO
and deformatter) is timed alone with `make timing-capture CAPTURE_SEED=n`:
`read_slang --keep-hierarchy` and `synth_ecp5 -nowidelut` of `trace_capture`,
then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context
--placer static --router router2 --threads 2 --seed n`, with `trace_clk`
constrained at 133 MHz and `decode_clk` at 100 MHz by a pre-pack script, a
third above each clock. `tb/unit/capture/timing_check.py` checks both targets
and hold. The earlier runs further down applied 133 MHz to both clocks with
the HeAP placer, so the figures before this work were taken again with this
flow on commit 1f08770. Seeds 1 to 4 ran two at a time.

## Training in two-clock steps

### Cause and fix

On commit ca2e022 every seed was limited by the serial training engine: a
copy's vote of the step count or lane number passed five or six LUTs into
the step count, a lane check or a tap write (8.25 to 8.96 ns). The engine
decided its step, lane and phase in one clock.

The engine now moves in steps of two clocks (commit c68cf6d). In the first
clock each phase's decision is worked out from the vote and registered
behind that phase's own bit, and in the second the phases are combined as an
AND-OR and applied, after which the registers are cleared. The sweep still
moves a tap every second clock and books two checks per tap against the tap
of six and seven clocks earlier, as before. The lane number is decoded into
a register before the override and CFLAG picker, and commit 066afd4
registers the mover-free flag and the idle-wait time-out for the next step,
which the testbench checks against their live values whenever a step is
decided.

To shorten training, a second triplicated counter (the mover) takes each
swept lane to its tap while the engine sweeps the next lane, and every
lane's pattern edge is noted in one pass after the last move. Each move
takes at most 64 steps against the 136 steps of the next lane's settle and
sweep, so only the last lane's move adds to the time. Frame assembly now
takes beat 0 and beat 3 from its own vote of the beat position register
(commit fa0a1ce) instead of decoding the training's voted beat count, after
one run showed that net routed at 4.23 ns. On 066afd4 the training engine
was on no seed's critical path, and frame assembly's parity check of the
held frame limited two seeds, so commit 14be546 registers the 15 byte checks
beside the encoding at beat 0 and joins them into the poison flag at beat 1.
A frame is then offered to the frame FIFO from beat 2 to the next beat 0,
three clocks instead of four.

Two scratch steps were not kept. Registering the whole decision from a
`unique case` on the phase, as one word, gave 106.42 and 124.53 MHz on seeds
1 and 2, and the same decision written as an AND-OR gave 126.10 and 127.55
MHz: the phase test, the conditions and the OR tree still sat in one clock.
LUT4 are from `make lut-capture`. On 14be546 the training takes 3,747 LUT4
and 1,631 flip-flops and frame assembly 1,176 LUT4, in a total of 9,250.

| Version | Commit | LUT4 | `trace_clk`, seeds 1 to 4 (MHz, target 133) | `decode_clk`, seeds 1 to 4 (MHz, target 100) |
|---|---|---|---|---|
| before | ca2e022 | 9,030 | 121.18, 115.19, 112.78, 111.64 | 104.42, 114.14, 116.51, 114.51 |
| two-clock steps, mover, registered picker | c68cf6d | 9,216 | 134.39, 111.68, 124.69, 113.24 | 113.62, 112.46, 108.26, 91.12 |
| beat position in frame assembly | fa0a1ce | | 133.67, 132.28, 122.62, 119.56 | 114.09, 107.26, 101.65, 102.45 |
| registered mover-free flag and time-out | 066afd4 | | 132.17, 120.38, 133.64, 126.61 | 112.17, 113.69, 115.96, 110.20 |
| byte parity joined at beat 1 | 14be546 | 9,250 | 124.47, 134.37, 138.48, 132.31 | 93.24, 105.15, 107.11, 101.53 |

From seeds 1 and 3 of 14be546:

```
ERROR: Max frequency for clock 'decode_clk': 93.24 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock  'trace_clk': 124.47 MHz (FAIL at 133.01 MHz)
Info: Max frequency for clock 'decode_clk': 107.11 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock  'trace_clk': 138.48 MHz (PASS at 133.01 MHz)
```

On 14be546 `trace_clk` is limited on seed 1 by frame assembly's control
copies (8.03 ns), on seed 2 by the frame FIFO write pointer (7.44 ns), on
seed 3 by frame assembly (7.22 ns) and on seed 4 by the training engine's
first clock (7.56 ns, 5.85 ns of it routing). `decode_clk` on seed 1 is
limited by the deformatter, from its state vote through six LUTs into the
load enable of its input bytes (10.73 ns, 2.52 ns on the last net). On
066afd4 seeds 1 and 2 were limited by the parity check, from `out_bytes`
through the byte parity and the OR of 15 bytes into the poison flag (7.57
and 8.31 ns). On c68cf6d seeds 3 and 4 were limited by the frame FIFO write,
from the pointer vote through the write request into the block RAM port
(8.02 and 8.83 ns), and `decode_clk` on seed 4 by the clock-loss flag's net
to the deformatter (4.65 ns of routing).

### Training time

The specification's lane training section derives the longest training as
5,208 clocks (52.1 us), against 7,232 clocks (72.3 us) before. After a clock
start it ends at most 62.3 us after the clock starts, 19.6 us inside the
81.9 us of idle frames. The steady wait is unchanged at 63 toggles.
`make test-training` measured 5,166 to 5,210 clocks on seeds 1 to 3 of
066afd4 and 14be546 for the three skew scenarios (51.7 to 52.1 us). The
scenario that trains from power-on (5,210 clocks on every seed) counts from
the release of the testbench's reset, three clocks before the unit leaves
reset. The override path took 2,270 to 2,338 clocks, and the idle wait of
the time-out case gave up after 519 clocks. `make test-capture` measured
52.1 us from reset.

### What failed

`trace_clk` reaches 133 MHz on seeds 2 and 3 of 14be546, but `decode_clk`
misses 100 MHz on seed 1 of that commit (93.24 MHz), on a deformatter path
that none of these commits changed. Commits fa0a1ce and 066afd4 met
`decode_clk` on all four seeds but `trace_clk` on one seed each, and c68cf6d
missed `decode_clk` on seed 4. The margins move from seed to seed with the
placement.

The retrain checks compare two sweeps of the same skews and allow 2 taps.
`make test-training` fails on seed 3 (retrain in traffic, lane 8 at 94
against 91) on every commit of this work. `make test-capture` failed its
retrain case on c68cf6d to 066afd4 (lane 11 at 85 against 88) and passes 12
of 12 on 14be546, where the changed write timing changes the testbench's
random sequence. On seeds 1 to 10 of the testbench, the retrain-in-traffic
case failed on 7 seeds with the engine of c68cf6d and on 3 with the engine
of ca2e022, in each case one or two lanes landing exactly 3 taps away.
Against the parallel reference, the taps of 677 lanes differed by a mean of
-0.09 and a standard deviation of 1.02 taps, against -0.08 and 0.95 taps for
679 lanes of the old engine. The checks per tap and their booking are the
same in both engines, and no cause beyond the jitter of the testbench was
found.

The testbench's register check was shown to fail on a scratch copy whose
sweep books each check one tap off (`registered next-state terms` failed on
seed 1). `make copy-check-capture` passed 43 of 43 register groups on the
netlist of 14be546. Not run: the whole-image place and route and the
fault-injection campaign. Hold was met on every run.

## FIFO flags, steering and beat position (earlier run)

### Where the LUTs go

`make lut-capture` synthesizes the unit with every module kept apart
(`synth_ecp5 -nowidelut -noflatten`) and lists Yosys's `stat` by unit, checked
against Yosys's own total. On commit 1f08770 it gives 8,392 LUT4 and 354
carry cells. The whole-image synthesis of commit 07c47c0, which flattens the
unit inside its partition, gave 8,413.

| Unit | LUT4 | Carry cells | Flip-flops | Largest parts (LUT4) |
|---|---|---|---|---|
| lane training | 3,531 | 147 | 1,349 | taps and slips in three copies with their load multiplexers 1,241, sweep engine logic in three copies with the pattern match, edge-cut table and the single-copy lane error counters 1,891, state voters 394 |
| deformatter | 1,928 | 48 | 949 | SECDED correction and byte parity of 120 bytes, steering and handshake logic 1,269, state copies and voters 455, steering copies 204 |
| frame assembly | 1,112 | 48 | 626 | beat vote, parity, SECDED encoding, idle check in three copies 751, state copies and voters 361 |
| frame FIFO | 709 | 30 | 276 | address votes, pointer sums and compares 449, pointer copies 188, synchronizer votes 72 |
| lane sampling and slip | 663 | 0 | 714 | slip multiplexers of 17 lanes in three copies 561, input votes 102 |
| clock-loss monitor | 417 | 81 | 127 | |
| clock divider, top | 32 | 0 | 15 | |

About three quarters of the area is the triplicated control and the lane
training, which the 2,000-LUT estimate does not cover: every tap and slip is
held three times with a load multiplexer per bit, and the sweep engine's
pattern match and edge-cut table are built once per copy.

### Cause and fix

Before this work (commit 1f08770), `trace_clk` was limited on seeds 3 and 4 by
the frame FIFO write: pointer vote, Gray full compare, ready, frame
assembly's write decision, the vote of the write enables and the block RAM
enable (8.74 and 9.40 ns). On seeds 1 and 2 it was the training engine's step
logic (8.74 and 9.50 ns). `decode_clk` was limited by the deformatter's close
logic, from the clock-loss monitor's vote through seven LUTs into a close
request (9.46 to 10.07 ns).

The frame FIFO now holds its ready and valid flags as registers in each
pointer copy (commit 9a8586e). Ready is raised only while two entries are
free, worked out from the present pointer and the pointer one entry ahead, so
no write enable waits for a compare. Valid uses the same pair of compares and
the read enable, so it drops in the clock after the last entry is read. Frame
assembly writes on the registered ready directly. The FIFO write path left the
critical list on every seed, and `decode_clk` then met 100 MHz on three seeds.
Each copy of the deformatter's steering fields now forms its own syndrome, and
each copy of the idle check its own gating (commit 0ca8ac7), to keep every copy
on logic of its own. The deformatter's word class is held as two flags worked
out when the word is decoded (commit 55e2dd5), and frame assembly's wide byte
enables come from a triplicated one-hot beat position loaded a clock ahead
(commit ca2e022), after one run showed the enable net from the beat-count vote
at 9.38 ns.

Two rewrites of the training engine's step and lane counting were tried and
not kept. Sums in plain XOR and AND logic (commit f82b8fc, reverted in
7e83f3a) and one-hot AND-OR selects on the carry-chain sums (a scratch copy of
55e2dd5) both lengthened the `trace_clk` paths.

| Version | Commit | LUT4 | `trace_clk`, seeds 1 to 4 (MHz, target 133) | `decode_clk`, seeds 1 to 4 (MHz, target 100) |
|---|---|---|---|---|
| before | 1f08770 | 8,392 | 114.36, 105.27, 114.42, 106.41 | 105.66, 99.32, 104.74, 101.44 |
| registered FIFO flags, steering and idle check per copy | 0ca8ac7 | 8,931 | 120.99, 115.15, 115.71, 110.45 | 112.99, 108.42, 101.43, 92.87 |
| step and lane sums in plain logic | f82b8fc | | 99.79, -, 107.43, - | 99.79, -, 96.08, - |
| one-hot selects on carry-chain sums | scratch | | 106.58, -, 104.78, - | 112.56, -, 102.08, - |
| word class flags, beat position register | ca2e022 | 9,030 | 121.18, 115.19, 112.78, 111.64 | 104.42, 114.14, 116.51, 114.51 |
| step-limit tests registered a clock ahead | scratch | | 117.84, 116.41, -, - | 106.63, 113.02, -, - |

The netlist of the f82b8fc row was synthesized while the deformatter change
of 55e2dd5 was being written, so it may hold it. LUT4 are from `make
lut-capture`. From seed 1 of ca2e022:

```
Info: Critical path report for clock 'trace_clk' (posedge -> posedge):
Info:   clk-to-q  0.46  0.46 Source training.gen_copy[2].copy.q_TRELLIS_FF_Q_63.Q
Info:      setup  0.00  8.25 Source training.gen_copy[0].copy.q_TRELLIS_FF_Q_67.DI
Info: 1.92 ns logic, 6.34 ns routing
ERROR: Max frequency for clock  'trace_clk': 121.18 MHz (FAIL at 133.01 MHz)
```

The LUT4 grew by 638: 406 in the deformatter, where each steering copy now
forms its own syndrome (465 LUT4 for the three), 151 in the FIFO for the flag
compares and the pointer one entry ahead, 53 in frame assembly and 28 in the
training.

### What failed

`trace_clk` misses 133 MHz on every seed (best 121.18 MHz on seed 1). On all
four seeds of ca2e022 the limit is the training engine: from a copy's vote of
the step count or the lane number through five or six LUTs into the step
count, the lane's check result or a tap write (8.25 to 8.96 ns, 77 to 81%
routing). The engine decides its step, lane and phase in one clock from a
15-phase state, the step limits, the idle wait and the lane results.

A scratch copy of ca2e022 registered the idle wait's time-out, the end of a
move and the phase time-outs a clock ahead, as the engine already does for
its centre and lane tests, and took the lane's fault test from the registered
lane select. It trained exactly as before (same clock counts on seeds 1 to 3,
every registered term equal to its live value when used) but reached 117.84
and 116.41 MHz on seeds 1 and 2, within the spread between syntheses, because
the phase vote still passes five LUTs into the step count. It was not kept.
Closing the gap needs the step, lane and phase decision split over two
clocks, which changes the engine's timing and its tests.

`decode_clk` meets 100 MHz on all four seeds. It is
limited on seeds 1 to 3 by the deformatter's close path from the clock-loss
monitor (8.58 to 9.58 ns) and on seed 4 by the held frame's load enable
(8.73 ns).

Three checks were shown to fail on a bad input: `make copy-check-capture`
flags 2 of 42 register groups on the netlist of 1f08770 (the shared steering
syndrome and idle check), `lut_split.py` refuses a `stat` output with one
module block removed, and the capture unit test's upset case failed with
misrouted frames on a scratch copy that flips two copies of a beat register
at once. The FIFO's two simulation checks did not fire in any run of the
repository's RTL. On scratch copies of `async_fifo` whose write side ignores
its full flag, or whose read side keeps valid set, the capture unit test
stopped on "write taken while full" and "read taken while empty". Hold was met
on every run (nextpnr-ecp5 lists no hold violation).

Not run: the whole-image place and route with these changes, and the
fault-injection campaign.

## Registered write decision and fetch stage (earlier run)

The trace capture unit (lanes, serial training, frame assembly, frame FIFO
and deformatter) was timed alone with
`make ooc TOP=trace_capture FREQ=133 UNIT=trace_capture_seedN PNR_OPTIONS="--placer heap --threads 2 --router router2 --seed N"`
for seeds 1 to 4, two at a time. The target applies 133 MHz to both clocks,
so `decode_clk` is read against its own out-of-context target of 100 MHz. The
earlier figures were taken the same way from the RTL before these changes.

### Cause and fix

On `trace_clk` the worst path ran from the frame FIFO write pointer's vote
and its Gray-code full compare, through the choice between a loss notice and
a frame, into the block RAM data and byte enables (11.5 to 12.6 ns, about
9.5 ns of it routing). The write decision now uses registered state only: the
FIFO was ready a clock ago and nothing has been written since. A flag marks a
notice that is owed, and the data select reads a vote of its own. The lane
training's step and lane logic was flattened and its lane select registered,
and frame assembly's counters count a clock after the event.

On `decode_clk` the block RAM output (5.05 ns clock to output) fed the
syndrome trees straight into the deformatter's steer copies (12.1 to
13.5 ns). A fetch register now takes the word from the RAM and the syndrome
is formed a clock later, so the deformatter is one decode clock longer and
still takes 2 clocks a frame. The FIFO read request comes from registered
state only.

| Version | LUT4 | FF | trace_clk, seeds 1 to 4 (MHz, target 133) | decode_clk, seeds 1 to 4 (MHz, target 100) |
|---|---|---|---|---|
| before | 9,696 | 3,765 | 84.01, 79.19, 86.80, 83.34 | 73.89, 81.47, 78.91, 82.79 |
| registered write decision and fetch stage | 9,810 | 3,999 | 113.86, 109.67, 111.69, 114.08 | 112.02, 109.47, 96.64, 101.58 |

Two simulation assertions check that the FIFO took every write and that the
held stream's open flag matches its close request, and each fired once on a
deliberately broken copy. The rewritten training step was shown equal to the
previous one with Yosys `equiv_simple` and `equiv_induct` for one-hot or zero
phases. `make test-training` passed 9 of 9 on seeds 1 to 3, `make test-top`
12 of 12 and `make test-top-clock-loss` 16 of 16 (worst 834.7 ns).
`make test-capture` passed 10 of 11, the frame FIFO overflow case failing as
before (known issues list).

### What failed

`trace_clk` misses 133 MHz on every seed and `decode_clk` misses 100 MHz on
seed 3, on a deformatter close path of 10.35 ns (8.4 ns routing). The next
limit is inside `async_fifo` on both sides: voter, Gray compare, ready and
valid, then the vote of the enables into the RAM enables and pointers (8.77
and 9.84 ns on seed 4). A registered ready bit in each pointer copy was tried
in a scratch copy only. Results swing by about 10% between syntheses. Hold
was not checked.
