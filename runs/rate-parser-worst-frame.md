# Shared parser on the worst frame

The shared parser was driven with long sequences of the frames that cost it
the most: 2-byte ADDRESS packets, a core switch at every frame, the first byte
of each frame finishing a packet split from that core's previous frame, and a
run of PAD. Every frame also ends with the first byte of a packet, so the
split recurs in every frame. The testbench (`tb/unit/parserrate`) measures
the cycles per frame with the frame FIFO never empty, checks every ADDRESS
record against the stream, and fails a case above the limit.

The specification does not yet give a cycles-per-frame figure for the worst
frame, so the limit is the port's own frame rate, one frame every 3 decode
cycles (25 M frames/s at 75 MHz). The engine takes 3 cycles a frame on every
sequence, with 8 to 14 packet ends in a frame, so it meets the port's rate
with no margin. The cost comes from the core switch and not from the packet
ends. In a scratch run without the switch (every frame from core 0, not
committed) the same frames took 2.0 cycles with a PAD run of 5 or 13 bytes
and 3.0 cycles with a single PAD.

## Command

```sh
make test-parserrate                          # limit 3.0, seed 1
make test-parserrate PARSER_RATE_LIMIT=2.9    # must fail
```

Each case plays 6,880 frames, the frames of the 275 us eight-core burst at
the port rate, after one SYNC frame per core. A second pass plays the same
frames at the port rate with the trace clock 100 ppm fast (a frame every
2.9997 cycles) into a model of the 512-frame FIFO and reports its peak.

## Results

Commit 83be84b (the RTL of main at 1f08770), seed 1. Seed 2 gave the same
figures.

| Case | PAD run | Packet ends a frame | Cycles for 6,880 frames | Cycles a frame | FIFO peak |
|---|---|---|---|---|---|
| single PAD | 1 | 8 | 20,638 | 2.9997 | 1 of 512 |
| five PAD | 5 | 10 | 20,638 | 2.9997 | 1 of 512 |
| thirteen PAD | 13 | 14 | 20,638 | 2.9997 | 1 of 512 |
| random PAD runs | 1 to 13 | 8 to 14 | 20,638 | 2.9997 | 1 of 512 |

```text
case thirteen PAD, 14 packet ends: 6880 frames in 20638 cycles with the FIFO never empty, 2.9997 cycles per frame (limit 3.000), 89448 PAD bytes
case thirteen PAD, 14 packet ends: 20638 cycles at one frame every 2.9997 cycles, frame FIFO peak 1 of 512
parser rate: worst 2.9997 cycles per frame, limit 3.000
4 passed, 0 failed
```

The 20,638 cycles are 3 cycles for each of the 6,880 frames less two at the
start, so the steady rate is exactly 3 cycles a frame. With the trace clock
100 ppm fast the FIFO would gain one frame in 10,000, less than one over the
burst.

With `PARSER_RATE_LIMIT=2.9` every case fails with
`ERROR: 2.9997 cycles per frame is above the limit of 2.900` and
`0 passed, 4 failed`, and without a limit the testbench fails at once.

## Not checked

- A specification figure of its own. The check uses the port's 3 cycles.
- Frames from the deformatter of the real capture unit. The testbench hands
  each frame over as two beats in consecutive cycles, as the specification
  describes the deformatter.
- Bank back-pressure. The bank model is always empty.
