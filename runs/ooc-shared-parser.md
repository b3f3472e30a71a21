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
