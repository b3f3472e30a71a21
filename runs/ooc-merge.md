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
