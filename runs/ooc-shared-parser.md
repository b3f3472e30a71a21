# Shared parser out of context

The shared parsing engine was timed alone with `make timing-sharedparser`:
`read_slang --keep-hierarchy` and `synth_ecp5 -nowidelut` of `shared_parser`,
then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq
100` on four seeds side by side. Two versions were run: the engine as first
committed ("Add the shared parsing engine with per-core context") and the
engine after the PAD skip ("Skip trailing PAD in the shared parser and stage
the next core a beat early"), which is the one in the image.

## Cause and fix

Eight copies of the stream parser needed about 47,800 LUT4 with their
triplicated copies kept, and the design came to 155% of the device's logic
cells. The deformatter hands one beat per cycle to one parser, and the port
carries at most 5 stream bytes per cycle, so one engine with a context per
core does the work of eight. The first engine took 8,455 LUT4.

In the top-level testbench that engine fell behind the port: it walked each
PAD byte as a packet and paid a cycle at each core switch, about 4.7 cycles
per lightly loaded frame against one frame every 3 cycles. Records reached
the banks later and later, and five of twelve cases lost their last records
or placed the TRIGGER early. The engine now skips a run of PAD after the last
packet in the same cycle and stages the next core in a three-beat queue, and
a padded round-robin frame takes 2.0 cycles.

| Version | LUT4 | FF | Fmax, four seeds (MHz) | padded frame (cycles) |
|---|---|---|---|---|
| eight stream parsers | about 47,800 | about 15,400 | 56 to 58 each | 3.0 |
| shared engine, first | 8,455 | 2,918 | 48.3 to 51.7 | 4.66 |
| shared engine with PAD skip (in the image) | 8,758 | about 2,950 | 39.2 to 42.8 | 2.00 |

## What failed

The engine misses its 100 MHz out-of-context target and the 75 MHz decode
clock. The worst path runs from the header walk through the PAD skip and the
drained test into the core switch. Computing each byte's PAD step when the
byte is written reached 43.7 to 45.4 MHz with 11,150 LUT4 and was not kept.
The walk has to be pipelined over two cycles. Full frames of 2-byte packets
take about 2.9 cycles per frame, because the walk takes three packets a
cycle, which leaves 2 to 3% margin against the port.

Not checked here: hold (nextpnr-ecp5 reports none).

## Walk without the store write, after the first record

The engine was timed again alone with the committed target
(`make timing-sharedparser`, run two seeds at a time), which synthesizes with
`synth_ecp5` and no `-nowidelut`, like the figures above. The untouched engine
gave the recorded 39.2 to 42.8 MHz again. On seed 1 its worst path was
23.34 ns (6.03 ns logic, 17.31 ns routing), from the start pointer's voter
through three header lookups and their adders to the walk's end, through the
PAD skip and its adder, and on into the count saved in the context store.

Six changes were kept, each because it measured better. The context store is
written a cycle later from triplicated holding fields, and a read of the same
core in that cycle takes the held value. The three possible walk ends are
prepared side by side with their PAD runs skipped and chosen by the packet
count. Per-position header positions come from constants instead of adders.
The ring write is selected by early signals. Each control copy decides the
core switch from its own vote. The walk reads its start from the other two
copies, so that copy 0's voter no longer drives everything.

| Version | LUT4 | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| engine with PAD skip | 8,758 | 3,041 | 42.84 | 39.82 | 39.22 | 39.36 |
| store written a cycle later, walk ends side by side | 9,503 | 3,152 | 50.38 | 50.15 | 48.91 | 49.39 |

The rates are unchanged: 6.00 bytes per cycle for one core in 2-byte packets,
5.09 to 5.13 for all cores in 2-byte packets, and 2.00 cycles for a padded
round-robin frame. `make test-sharedparser` passed 310 tests on each of four
seeds, `make test-top` 12 of 12, `make rate` 3 of 3 and `make tmr-check` 64
of 64 on this version.

## What failed

The engine still misses 100 MHz and the 75 MHz decode clock. The worst path
(19.9 to 20.5 ns, about 75% routing) runs from the start voter through the
three header lookups and the drained test into the ring write enables of
about 400 flip-flops. The walk was not split over two cycles, because one core
at the full port needs three packets every cycle, and a registered core switch
would add a cycle at each switch (a padded round-robin frame would take about
3.0 cycles against the port's 3). The decoder stage comes next: alone it
reaches 60.49 MHz on seed 1, from the decode-stage tag voter through the bank
low compare into the in-flight record count. Hold was not checked.

## Triplicated contexts, the worst frame and the stage-ahead walk

The engine was timed again with `make timing-sharedparser`, which now
synthesizes with `synth_ecp5 -nowidelut` like the image and places with
`--placer static --threads 2`, two seeds at a time. `make area-sharedparser`
gives the LUT4 of every module with the window and the decoder kept apart,
and `make jumptable-sharedparser` the figures of the stage-ahead table below.
On this flow the engine of commit 1f08770 reaches 43.01 to 46.37 MHz, below
the recorded 48.9 to 50.4 MHz, which were placed by HeAP from a netlist with
wide multiplexers.

### Cause

One core at the full port needs three packets walked in every cycle, so the
walk is a loop: the start pointer's vote, three header lookups chained through
the 16-byte window, the PAD skip, the drained test and the core switch, into
the start pointer and the window's write enables. On every version below the
worst path holds 19 to 22 LUTs and is about 80% routing. Seed 1 of the
final version:

    Info:   clk-to-q  0.46  0.46 Source window.gen_copy[2].copy.q_TRELLIS_FF_Q_78.Q
    Info:                          Sink window.gen_copy[1].copy.voted_LUT4_Z_71.D
    ...
    Info:                          Sink window.ring_TRELLIS_FF_Q_108.CE
    Info:      setup  0.00  24.14 Source window.ring_TRELLIS_FF_Q_108.CE
    Info: 4.83 ns logic, 19.31 ns routing

The decoder alone (`shared_parser_decoder` placed by itself, seed 1) reaches
54.00 MHz, from a core tag's voter through the bank's free count and the
in-flight test into the record emits, so it would limit next.

### Changes kept

The stream states and the switch contexts are now `tmr_reg` copies of the
whole per-core table, each copy rewriting its core's entry from its own vote,
and each copy of the upper timestamp bytes replaces them from its own vote.
The decoder's core tags and each copy's staged context follow that copy's
vote. `make tmr-check` on the whole design now passes 68 groups with 2,272
triplicated bits, 4 of them in the parser (120, 18, 243 and 216 flip-flops
with as many voters) where it found 2 before. In the whole-image synthesis the
parser takes 9,552 LUT4, 205 carry cells and 3,152 flip-flops. This costs 974 LUT4 in the unit's timing
synthesis (1,028 with the window and the decoder kept apart) and 1.8 to
4.1 MHz on the four seeds.

| Module | LUT4, 1f08770 | LUT4, cc82a43 |
|---|---|---|
| window | 5,587 | 6,022 |
| window control copies (3) | 348 | 348 |
| window context copies (3) | 186 | 319 |
| decoder | 2,297 | 2,579 |
| decoder state copies (3) | 114 | 176 |
| decoder tag copies (3) | 28 | 28 |
| decoder upper timestamp copies (3) | 0 (distributed RAM) | 116 |
| top | 6 | 6 |
| total | 8,566 | 9,594 |

On commit cc82a43 the worst frame (2-byte packets, a packet split from the
core's previous frame, a core switch at every frame) takes 3.000 cycles: 2,000 frames in
6,000 cycles for three alignments of the packets, with every record equal to
the unit testbench's byte-by-byte decode. This was measured with a scratch
copy of the unit testbench that is not in the repository. The specification
now derives this figure and the frame FIFO margin.

### Before and after, and the attempts not kept

| Version | Change | LUT4 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| 1f08770 | before | 8,525 | 43.24 | 43.01 | 43.64 | 46.37 |
| cc82a43 | per-copy next state (kept) | 9,499 | 41.43 | 40.39 | 40.28 | 42.32 |
| attempt 1 | walk positions one-hot, each step a selection of AND terms | 11,191 | 42.88 | 44.21 | | |
| attempt 2 | room for the next beat worked out for every start | 9,608 | 40.45 | 43.56 | | |
| attempt 3 | attempt 2, and the switch taken from a register with the staged window built beside the window | 10,289 | 40.35 | 41.68 | | |

The attempts were placed on seeds 1 and 2 only. Every attempt passed the
unit testbench on four seeds with unchanged rates. Attempt 1 replaced the binary lookups by one-hot positions over two
laps of the window. Synthesis mapped the wide OR terms into chains, the path
stayed at 19 LUTs, and the LUT4 rose above the 10,000 limit of the unit's
summary. Attempt 2 removed the adders after the start in the refill test,
which was not on the worst path. Attempt 3 moved the switch out of the
window's write enables into a select of a staged window for the next cycle's
walk, and the worst path then ended in the control copies after the same
walk. None moved the figure outside the spread between seeds.

The stage-ahead restructure was sized before it was built. A three-packet jump
table over the 16 window positions, registered and without the completeness,
SYNC and TIMESTAMP rules, takes 2,614 LUT4 and 144 carry cells, and placed
alone it reaches 57.96 MHz on seed 1 with 19 logic cells on its worst path
(`make jumptable-sharedparser`), so preparing the table is as deep as the walk
it replaces. A table prepared a stage ahead sees the window as it was a cycle
before, and the cycle model in the same target shows what that costs one core
at the full port in 2-byte packets:

| Window | Refill | Tables | Bytes per cycle |
|---|---|---|---|
| 16 | counting the bytes walked | same cycle (as built) | 6.00 |
| 16 | counting the bytes walked | a cycle behind | 5.00 |
| 16 | not counting them | a cycle behind | 3.75 |
| 20 | counting the bytes walked | a cycle behind | 6.00 |
| 24 | not counting them | a cycle behind | 6.00 |

A table a cycle behind also has nothing for a core just switched in, so the
worst frame would take 4 cycles unless a second, staged window keeps tables of
its own. Keeping 6 bytes a cycle and a free switch therefore needs two windows
of 20 to 24 bytes with full tables, several times the 2,614 LUT4 above, and
the table itself would then have to be prepared over more than one cycle. It
was not built.

### What failed or was not run

The engine misses 100 MHz on every seed and stays below its 75 MHz clock. The
walk has to leave the cycle loop for that: the packet boundaries would have to
be found per beat ahead of the window, where the loop is only the entry
offset of the next beat, with the window taking whole packets, and the
decoder's in-flight test has to leave its emit loop. Hold was not checked,
since the unit's target writes no timing report. The whole-image runs, `make rate` and `make tmr-check` on the whole design were not
repeated. The upper timestamp copies are distributed RAM and are not counted
by the netlist check, which only knows `tmr_reg`.

## Bank-full decision out of the decoder's loop, and the staged jump table

### Decoder

The decoder compared the bank's free count, less the records in flight, in the
same cycle as it chose the records of a group, so the free count's multiplexer
and compare sat in the loop from the stream state through the record choice
back into the stream state. The decision is now registered a cycle ahead, from
`bank_free` of the core whose group is about to be decoded, less the records
on the write port, those in the last stage, and 4 for the group in the decode
stage (up to 12 in flight). The specification derives the close at 4,080 to
4,084 entries in use with the reserve of 8 kept.

The decoder was placed alone with the unit's flow (`synth_ecp5 -nowidelut`,
`--placer static --threads 2`, seed 1) from a scratch script that is not in
the repository:

| Version | LUT4 | Fmax, seed 1 (MHz) |
|---|---|---|
| cc82a43, before | 2,899 | 54.00 |
| 96932a1, decision a cycle ahead | 2,917 | 73.29 |

Its worst path now runs from a core tag's voter through the stream state's
three packet steps into the next stream state (about 17 LUTs).

With the records in flight left out of the new count (a scratch copy of the
decoder, not committed), the unit testbench's bank cases fail on seeds 1 and 2:
the free entries fall to 3 to 5 against the testbench's floor of 6, in 12 and
15 of the 32 single-core cases on seeds 1 and 2, and in one of the four
interleaved cases on seed 1.

### Engine

`make timing-sharedparser` on commit 96932a1:

| Version | LUT4 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| cc82a43, before (above) | 9,499 | 41.43 | 40.39 | 40.28 | 42.32 |
| 96932a1 | 9,590 | 42.77 | 42.97 | 44.17 | 41.66 |

The engine is limited by the window as before, and the change is inside the
spread between seeds. The worst path of seed 1 is 20 LUTs, from a control
copy's start through its voter, the three header lookups, the drained test and
the switch into the ring's write enables:

    Info:   clk-to-q  0.46  0.46 Source window.gen_copy[1].copy.q_TRELLIS_FF_Q_78.Q
    Info:                          Sink window.gen_copy[1].copy.voted_LUT4_Z_71.D
    ...
    Info:                          Sink window.ring_TRELLIS_FF_Q_77.CE
    Info:      setup  0.00  23.38 Source window.ring_TRELLIS_FF_Q_77.CE
    Info: 4.62 ns logic, 18.76 ns routing

`make area-sharedparser` gives the decoder 2,635 LUT4 (2,579 before) and the
window 6,022 (unchanged), 9,650 in all. The rates are unchanged:
`make test-sharedparser` passed 310 tests on each of four seeds with 6.00 bytes
per cycle for one core in 2-byte packets, 5.09 to 5.13 for all cores and 2.00
cycles for a padded round-robin frame, and `make test-top` passed 12 of 12.

### Staged jump table

A routed path of 20 LUTs at about 1.15 ns each leaves about 8 LUTs a stage at
100 MHz. `make jumptable-sharedparser` now also places the reduced three-packet
table split over three registered stages, one position lookup each (second
header, third header, PAD run), over 24 positions. It still leaves out the
completeness, SYNC and TIMESTAMP rules.

| Table | Positions | LUT4 | CCU2C | FF | Fmax, seed 1 (MHz) |
|---|---|---|---|---|---|
| one stage | 16 | 2,614 | 144 | 240 | 57.96 |
| three stages | 24 | 4,680 | 216 | 624 | 115.46 |

Synthesized the same way with `read_slang -G POSITIONS=32` and `-G
POSITIONS=36` (not placed), the staged table takes 6,273 and 7,048 LUT4.

The staged table is fast enough, but the walk then sees bytes three cycles
after they are written. The cycle model, extended to tables two and three
cycles behind, gives one core in 2-byte packets:

| Window | Refill | Tables behind (cycles) | Bytes per cycle |
|---|---|---|---|
| 24 | walk counted | 2 | 6.00 |
| 24 | walk not counted | 2 | 5.00 |
| 32 | walk counted | 3 | 6.00 |
| 32 | walk not counted | 3 | 5.00 |
| 36 | walk not counted | 3 | 6.00 |

### What failed or was not run

The window was not rebuilt. With three table stages it needs about 36
positions (32 if the refill counts the bytes walked, which puts the walk back
into the refill), so the table alone takes 7,048 LUT4 (6,273 for 32) before its
rules, and the staged window for the next core needs tables
of its own. That is estimated at more than 14,000 LUT4 for the engine against
the 10,000 of the unit's summary, and the estimate was not built. A table in
fewer stages stays near the 58 MHz of the single stage. The engine therefore
still misses 100 MHz and its 75 MHz clock, limited by the window's walk.

The worst frame was not measured again, because the window is unchanged. Hold
was not checked. The whole-image runs, `make rate` and `make tmr-check` were
not repeated. The check of the staged table's maximum frequency was seen to
fail once, with a stand-in for nextpnr that refused the staged table.

## Per-beat transition tables (commit 2c3a865, not kept)

### Design

The window walk was replaced by a table per beat. Each beat gets one row for
every entry state of its core: the next header 0 to 7 bytes into the beat, a
SYNC whose pattern ends 0 to 7 bytes into the beat, or a hunt for a pattern
ending at byte 0 to 8 or later. The rows are computed from the beat and the
core's last eight bytes over six registered stages (classification, three
doublings of the header jumps, walk ends, rows), so they are outside any loop.
The loop is the choice of one row by the core's carried state, in each control
copy, with the last exit taken when the beat before was of the same core. The
packet starts of the chosen row are ranked and listed behind the loop, cut four
at a time into a 12-entry packet queue, and the queue step takes up to three
packets of one core into the decoder's group. PAD needs no skip, because a PAD
byte never reaches the queue. A close request is taken in a cycle without a
beat.

### Results

`make timing-sharedparser` on commit 2c3a865:

| Version | LUT4 | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| 96932a1, walk engine (above) | 9,590 | not recorded | 42.77 | 42.97 | 44.17 | 41.66 |
| 2c3a865, per-beat tables | 16,162 | 7,009 | 72.77 | 67.00 | 70.63 | 72.31 |

The window no longer limits the engine. On every seed the worst path is the
decoder's, 14 cells from a core tag's voter through the stream state into the
TIMEBASE emit, for example on seed 1:

    Info:   clk-to-q  0.46  0.46 Source decoder.gen_copy_tag[2].copy.q_TRELLIS_FF_Q_4.Q
    Info:                          Sink decoder.gen_copy_tag[0].copy.voted_LUT4_Z.C
    ...
    Info: 3.16 ns logic, 10.58 ns routing

Of the 16,162 LUT4, the window and the decoder outside their copies take
14,299, the window's control copies 1,224 and its context copies 319. The
rates of `make test-sharedparser` were 6.00 bytes per cycle for one core in
2-byte packets, 5.18 to 5.22 for all cores and 2.00 cycles per padded frame.
`make test-top` passed 12 of 12.

A scratch version that cut the packets in the queue-write stage itself
reached 49.13 MHz on seed 1, with 19 cells on its worst path through the
cut, so the cut was given a stage of its own.

### Testbench

The first runs of the tables lost or repeated beats in the interleaved cases.
The testbench set its inputs with non-blocking assignments at the rising edge
and read the ready at the same edge, and under Verilator the order of the
processes decided which beat the design saw. Commit 5c3d11e drives the inputs
1 ns after the edge and reads the ready at the falling edge. The walk engine
passes 310 tests on each of seeds 1 to 4 with it, with its rates unchanged
(6.00, 5.07 to 5.12 and 2.00).

### What failed or was not run

The tables were not kept. `make test-sharedparser` passed 310 tests on seeds
1, 3 and 4 and 309 on seed 2, where 'all cores interleaved, bank full 3'
fails: core 3's stream ends about 370 cycles after its bank starts to drain,
with fewer than 1,024 entries free, so its last bank-full closure has no SYNC
to resume at, and the test counts a closure without a resume as a failure.
The engine also takes 16,162 LUT4 against room for about 14,000, and reaches
67.00 to 72.77 MHz, not 100 MHz. The decoder's stream state loop was not
taken apart, and the table stages, the rank and list stages and the queue
were not sized down. The worst frame of the specification was not measured,
and the specification still describes the walk engine. Hold was not checked,
and the whole-image runs, `make rate` and `make tmr-check` were not run on the
tables.

## Per-beat tables with row slots (fourth attempt)

### Design

The window walk was replaced by the per-beat tables of the third attempt
(commit 2c3a865), so that the only loop left in the window is the choice of
one table row by the core's entry state. Its 12-entry packet queue, which kept
the bytes of every packet, was replaced by three row slots. A row holds the
beat's 16 bytes (the core's last eight and the beat) and its list of packet
starts, at most ten. The packet step takes up to three packets of one core
from the head row and from the row after it when that row is of the same
core, and the packet bytes are read from the slots a cycle later. The three
doubling stages became a forward pass over the beat's eight positions in the
same stages, and the hunt rows take the exit of the first pattern at or after
each byte from a chain. Every list entry carries a parity bit over its
position and slot tests.

The decoder was changed in one place: it reads the stream state of the next
group's core a cycle ahead into a triplicated register (`gen_copy_entry`),
from its own result when both groups share a core, so that its state loop
starts at a register. Two versions of a bank-full test per core were tried and
dropped again (0ccf8ee, db819ef), because they moved the worst path to the
decoder's tag voters.

### Results

`make timing-sharedparser`:

| Version | Change | LUT4 | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| 2c3a865 window on ca2618c (not committed) | third attempt on the current flow | 16,213 | 7,009 | 71.51 | 63.69 | 66.19 | 62.28 |
| 42f815c | row slots, decoder entry register | 14,583 | 6,321 | 77.28 | 76.25 | 76.37 | 77.58 |
| 0ccf8ee | forward pass, bank-full test per core | 13,456 | 6,094 | 66.99 | 71.34 | 64.94 | 71.03 |
| db819ef | hunt chain, ten entries, test per stage core | 12,860 | 5,974 | 76.67 | 74.40 | not run | not run |
| 3793bff | list parity, decoder's own bank-full test | 12,544 | 6,017 | 73.72 | 74.50 | 75.25 | 76.99 |

On 3793bff the worst path is 13 to 14 cells and about 77% routing, on seeds 1
and 4 from a window control copy's voter through the group's core into the
decoder's bank-full test, and on seeds 2 and 3 inside the window's control
copies:

    Info:   clk-to-q  0.46  0.46 Source window.gen_copy[1].copy.q_TRELLIS_FF_Q_3.Q
    ...
    Info:                          Sink decoder.bank_low_next_TRELLIS_FF_DI.DI
    Info: 3.16 ns logic, 10.40 ns routing

`make area-sharedparser` gives, in LUT4:

| Module | 42f815c | 0ccf8ee |
|---|---|---|
| window | 10,477 | 8,919 |
| window control copies (3) | 842 | 842 |
| window context copies (3) | 319 | 319 |
| decoder with its copies | 3,034 | 3,401 |
| total | 14,678 | 13,487 |

The window was also synthesized alone with one part at a time replaced by a
trivial stand-in (scratch copies, not committed). In 42f815c the doubling
stages took about 1,940 LUT4, the packet byte read 1,470, the packet lists
890 and the hunt rows 780. In 0ccf8ee each core's last eight bytes took about
490, the pick stage 420, the row choice in the three copies 390 and the table
parity 200.

Rates on 166c84f, which differs from 3793bff only in the count a bubble
keeps: `make test-sharedparser` passed 310 tests on each of seeds 1 to 4 with
6.00 bytes per cycle for one core in 2-byte packets, 5.17 to 5.21 for all
cores and 2.00 cycles per padded frame. `make test-parserrate` gave 2.9977
cycles per frame on the worst frame, 2.0000 with runs of 5 and 13 PAD between
the packets (3.0 on the walk engine) and 2.1419 with random runs. On 42f815c it
failed with `PARSER_RATE_LIMIT=2.9` as it must. `make lint` passed. A scratch copy that inverts the list
parity bit of the second entry failed 8 of 8 basic tests on seed 1.

### What failed or was not run

The engine misses 100 MHz on every seed. It reaches the 75 MHz decode clock on
seeds 3 and 4 of 3793bff and on all four seeds of 42f815c, so it is not above
75 MHz on every seed. It takes 12,544 LUT4 against 9,661 for the walk engine
and the 10,000 of the unit's summary. The decoder's bank-full test and the
window's control copies now limit it, and the decoder's record placement was
not restructured.

`make tmr-check` on 166c84f fails 1 of 85 groups: 8 of the deformatter's
voted count cells drive the data pins of all three window control copies
directly, because synthesis maps the tag's count load onto the flip-flops'
enable and set. Keeping a bubble's count did not change this. `make
test-top` passed 23 of 23 cases on 166c84f. The whole-image place and route, `make rate`, the four-state runs and
the fault-injection campaign were not run on the new engine, and hold was not
checked.

### After integration

The eight shared cells were the deformatter's copy 0 votes of its close
flags, which the new window registers in every control copy, and its beat
count. Commits a59c173 and 3d8e84b make the deformatter hand each window control
copy the beat count and the close request of its own deformatter copy
(`in_count_tmr`, `close_req_tmr`), as it already did with the valid. `make
tmr-check` on the whole image then passed 170 checks with 88 groups of storage
copies and 3,103 triplicated bits, and none shared.

The decode reset case failed on the engine as merged: core 0 resumed with its
SYNC but without the reset's GAP. The decoder reads the stream state of the
next group's core a cycle ahead, and the gap that the reset opens in the state
table in that cycle did not reach the state read ahead. Commit 01c1d95 opens
it there too, and `make test-top-decode-reset` passed.

On a59c173 all eight rate runs passed (runs/rate-table-parser.md) and `make
test-four-state-traffic` passed with 23 outputs known (runs/four-state.md).
The engine was not timed alone again after these commits.
