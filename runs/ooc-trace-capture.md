# Trace capture out of context

The trace capture unit (lanes, serial training, frame assembly, frame FIFO
and deformatter) was timed alone with
`make ooc TOP=trace_capture FREQ=133 UNIT=trace_capture_seedN PNR_OPTIONS="--placer heap --threads 2 --router router2 --seed N"`
for seeds 1 to 4, two at a time. The target applies 133 MHz to both clocks,
so `decode_clk` is read against its own out-of-context target of 100 MHz. The
earlier figures were taken the same way from the RTL before these changes.

## Cause and fix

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

## What failed

`trace_clk` misses 133 MHz on every seed and `decode_clk` misses 100 MHz on
seed 3, on a deformatter close path of 10.35 ns (8.4 ns routing). The next
limit is inside `async_fifo` on both sides: voter, Gray compare, ready and
valid, then the vote of the enables into the RAM enables and pointers (8.77
and 9.84 ns on seed 4). A registered ready bit in each pointer copy was tried
in a scratch copy only. Results swing by about 10% between syntheses. Hold
was not checked.
