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
