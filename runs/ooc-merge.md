# Timestamp merge out of context

The merge was timed alone with `make -f tb/unit/merge/merge.mk timing-merge`:
`read_slang --keep-hierarchy` and `synth_ecp5` of `timestamp_merge`, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100`,
a third above its 75 MHz clock. The RTL is the merge of commit "Finish the
timestamp merge with bounds in three copies and its unit tests", before the
hold multiplexer was removed from the triplicated registers.

## Cause and fix

Each stream's bound (head key, next key, upper timestamp bits, freshness) feeds
a registered matrix of 84 comparisons: 28 bound against bound, each split into
a 24-bit upper compare, an upper equality and a 24-bit lower compare with the
core tie-break free, and 56 next-entry compares on 24 bits, since a next entry
shares its stream's upper bits. Eight more compare each head with the release
key on 51 bits. The control state (665 bits) is held in three copies, each
with its own release decision, and the voters sit in the release loop.

The first routed version used a single parity-checked bound per stream and
reached 42.7 MHz, its path running through the bound's parity and freshness
into the control copies. Holding the bounds in three copies and storing
freshness with the bound gave 57.1 MHz. Later changes moved logic between
the decision and the datapath without gaining.

| Version | Change | LUT4 | Fmax (MHz) |
|---|---|---|---|
| v5 | hierarchy kept, bound parity | 21,655 | 42.7 |
| v8 | bounds in three copies, freshness stored with the bound | 22,868 | 57.1 |
| v9 | merged-record parity built from parts | 23,392 | 56.9 |
| v10 | release select inside each bound copy | 24,780 | 52.8 |
| committed | datapath decisions in their own cell | 23,860 | 52.3 |

From the committed version:

```
Info:     Total LUT4s:     28352/83640    33%
Info:      Total DFFs:      3963/83640     4%
ERROR: Max frequency for clock 'clk': 52.29 MHz (FAIL at 100.00 MHz)
```

The LUT4 split from Yosys: bound logic 8,600, triplicated register copies
6,470, control copies 4,900, matrix and output 2,760, voters 980. Carry
cells: 1,376 in the matrix and 672 in counters.

## What failed

The unit misses 100 MHz alone and also its 75 MHz clock. The critical path is
19.1 ns, 14.4 ns of it routing, from a control copy's voter through the
candidate search and the release into a stream's bound select. At a third of
the device the loop spans a large area, so the next steps are fewer bits in
the triplicated state (the hold multiplexer of each triplicated bit is
already gone), a placement region of its own, and a release decision
pipelined over two cycles with the next-entry compares covering the gap. The
area is six times the 4,000-LUT estimate.

Not checked here: hold (nextpnr-ecp5 reports none).

## Release choice as the last step in each copy

The merge was timed again with `make -f tb/unit/merge/merge.mk timing-merge
MERGE_SEED=N`: the same synthesis, then nextpnr on seed N with `--threads 2`,
two seeds at a time. On the committed version the worst path on both seeds
ran from the mode bits through their voter, the release permission and the
release search into a stream's next-bound logic, with the release select
buried under about 8 levels of multiplexers by synthesis.

The hold cell now takes the release choice as the last step in each copy, and
its boundary keeps synthesis from folding the choice back into the search.
The search also gives a choice that does not wait for the release permission,
so the next release key is selected once, in `timestamp_merge`, and the
output record is picked by that choice. Each stream compares every key source
with its bound in parallel, the stall limit is compared beside the increment,
and the vote-mismatch count goes through a triplicated flag, so it counts a
cycle later. Each bound copy has its own release select, which costs about
1,600 LUT4.

| Version | LUT4 (Yosys) | LUT4 (nextpnr) | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| committed | 21,865 | 26,357 | 3,963 | 49.15 | 52.71 | not run | not run |
| choice without the permission | 23,220 | 27,760 | 3,966 | 56.51 | 60.56 | not run | not run |
| release choice last in each copy | 23,472 | 28,012 | 3,966 | 58.64 | 57.16 | 59.14 | 56.50 |

Two further versions were stopped before routing finished. Splitting the
release compare and increment carry chains lowered the estimate after
placement to 34.6 and 36.2 MHz, because a carry cell costs only 0.06 ns on
this device. A version with a separate vote of the search state and a
registered release-open flag had the best estimate after placement (42.6 to
44.6 MHz), but router1 still had 63,000 to 69,000 arcs to route after 17 to 18
minutes when it was stopped.

The release rule and rate are unchanged: the burst case of the unit test
releases 4,027 records in 4,324 cycles, as before. `test-merge` passed 12 of
12, `make tmr-check` 64 of 64 (1,998 flip-flops with 1,998 voters in the
merge) and `make test-top` 12 of 12.

## What failed

The merge reaches 56.5 to 59.1 MHz on four seeds, below 100 MHz and below its
75 MHz clock, with 72 to 86% of the critical delay in routing. Two paths are
left: from the release key through the 48-bit increment and the next-bound
choice into a copy's release select, and from a bound's voter through control
copy 0 into the enable of the 72 output flip-flops. The triplicated state was
not cut down, because the unit testbench reaches into the control, bound and
decision structures by name and expects upsets in them to be masked. Hold was
not checked.
