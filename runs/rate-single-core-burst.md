# One core at the full port in 2-byte packets

Core 0 fills the trace port with 2-byte ADDRESS packets for 33 us, the burst
length that the specification derives for one bank, and sends a TIMESTAMP only
every 2 us. Core 1 is live and silent, with its TIMESTAMPs just ahead of core
0's, so each batch of core 0's records waits the full 2 us before the merge may
release it. Bank 0 therefore fills at the worst single-core rate. The case is
`tests/cases/single_core_burst.json`. The 1 ms run (`--full-rate burst`)
repeats the same burst every 100 us, ten times in all.

Both runs passed. The buffers match the model bit for bit, hold no OPEN_GAP or
GAP record, and bank 0 peaked at 3,729 and 3,736 entries. The parser closes
its stream for BANK_FULL above 4,084 entries, so at least 348 entries were
left.

## Command

```sh
make rate RATE_RUNS="single_core_burst burst"
```

This generates the stimulus with `eltanin_model.gen --case
tests/cases/single_core_burst.json` and `--full-rate burst --duration-us 1000`,
and runs `build/rate/obj/tb_top +case=NAME +case_dir=build/rate/NAME
+drain_ns=10` for each. The rate probe (`tb/top/rate_probe.sv`) reports the
bank levels, the frame FIFO level and the SDRAM writes at the compare tick. It
fails the run if a bank reaches 4,084 entries, if the frame FIFO drops a frame,
or if either buffer holds an OPEN_GAP of cause BANK_FULL (2) or FRAME_LOSS (7).

The testbench was built from commit 19e0f869b4d9cab9e8acb54fe55e504805c7fa32
with uncommitted changes in the working tree (`git diff HEAD` over rtl, sim, tb
and model hashes to 198c1d1b27cdd6dc), in the same build as the full-port run.
The changed RTL files were `rtl/capture/lane_training.sv`,
`rtl/merge/merge_stream.sv` and `rtl/sdram/sdram_capture.sv`.

## Results

| Figure | 33 us case | 1 ms, ten bursts |
|---|---|---|
| Trace time in the buffer | 39.6 us | 992.0 us |
| ADDRESS and SYNC records | 6,070 | 60,508 |
| Words in the buffer | 6,077 | 60,569 |
| Records per second over the buffer | 153.06 M | 61.00 M |
| Busiest 10 us of trace | 184.60 M records/s | 184.60 M records/s |
| Stream bytes per ADDRESS record (generator) | 2.07 | 2.06 |
| SDRAM write rate, average | 63.77 M words/s | 60.87 M words/s |
| SDRAM write rate, busiest 10 us | 65.40 M words/s | 65.50 M words/s |
| Bank 0 peak (model, nominal release) | 3,729 (3,718) | 3,736 (3,718) |
| Frame FIFO peak | 1 of 512 | 1 of 512 |
| OPEN_GAP (any cause), GAP, marked records | 0, 0, 0 | 0, 0, 0 |
| Simulation wall time | 20 s (0.29 ms) | 130 s (1.25 ms) |
| Verdict | pass | pass |

```text
rate: single_core_burst: bank peak per core 3729 2 0 0 0 0 0 0 (limit 4083), core 0 at 225579 ns
rate: single_core_burst: record FIFO read side: 6069 cycles taken, 240 offered and refused, 3031 with words in the FIFO and none offered
SDRAM buffer: 6077 words expected, 6077 seen, 0 mismatching
rate: burst: bank peak per core 3736 3 0 0 0 0 0 0 (limit 4083), core 0 at 425571 ns
SDRAM buffer: 60569 words expected, 60569 seen, 0 mismatching
```

The busiest 10 us carry 184.6 M records/s, 2.46 records per decode cycle, as
the model's 49 frames in every 50 predict. The peak falls at the end of each
burst (225.6 us in the case, with the burst starting near 191.8 us).

## Drain rate

The bank peaks lie 11 and 18 entries above the model's nominal figure,
although the SDRAM drained at most 65.5 M words/s, below both the merge's
75 M/s and the 70 M/s of the model's slow bound (3,873 entries). The record
FIFO takes the difference. The merge keeps releasing one word per decode cycle
while the FIFO fills, and over 33 us the FIFO needs about 310 of its 512
entries ((75 - 65.5) M/s for 33 us). A longer burst would fill it and then the bank. The SDRAM ceiling
itself comes from the record FIFO's read-ahead, which offers two words in
every three `sdram_clk` cycles (3,031 cycles with words waiting in the FIFO
and none offered, against 6,069 records taken). The full-port run record
gives the cause in detail.

## Not checked

- The eight-core 2-byte burst and its 275 us absorption target. No scenario
  exists for it, and the drain ceiling above would shorten it.
- A burst longer than 33 us, or one with the drain at the specification's
  70 M/s, to find the actual BANK_FULL margin.
- Trace-clock drift, lane upsets, a trigger during the burst (the
  specification's cover for the external-line trigger) and the buffer's wrap.

## Rerun with the shared parser and the bank array

The same case was run again on commit 65e5b07 (shared parser, bank array,
serial lane training, record FIFO read-ahead fix). It matches the model bit
for bit with no gap: 6,077 words, bank 0 peaking at 3,732 entries against
the 4,083 limit, frame FIFO peak 1 of 512, no dropped frame, and the SDRAM
writing 73.07 words/us, 75.10 in its busiest 10 us.

On commit 792e68d (`make rate`, clean working tree) the case again matches
the model bit for bit with no gap: 6,077 words, bank 0 peaking at 3,732
entries against the 4,083 limit, frame FIFO peak 1 of 512, no dropped frame,
and the SDRAM writing 73.08 words/us, 75.10 in its busiest 10 us.

`make rate` on commit e816091 (clean working tree, RTL of main at 1f08770)
ran both again with the other four rate runs, and both passed. The case
matches the model with bank 0 peaking at 3,732 entries, and the 1 ms run at
3,739, with no OPEN_GAP, GAP, mark or merge discard. The eight-core burst
that was not checked above now has its own run (runs/rate-eight-core-burst.md).
On the RTL of main at 88d2628, with the testbench of commit 07dc7c2, both
passed again, with bank 0 peaks of 3,732 and 3,739.
