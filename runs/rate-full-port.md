# Full port at a 6-byte average packet, 1 ms

All eight cores share the trace port at its full rate with a 6-byte average
packet for 1,000 us of trace, and the SDRAM buffer is compared bit for bit
with the reference model. The run also checks that the probe loses nothing on
the way: no OPEN_GAP of cause BANK_FULL (2) or FRAME_LOSS (7) in either
buffer, no frame dropped at the frame FIFO, and an SDRAM write rate that keeps
up with the records' own rate. A rate probe (`tb/top/rate_probe.sv`, bound
into `tb_top`) reads the bank levels, the frame FIFO pointers, the merge
output and the SDRAM model's write count, and reports at the compare tick.

The run passed. The buffer holds 62,161 words, equal to the model's, with
zero OPEN_GAP or GAP records, and every bank stayed below 122 entries.

## Command

```sh
make rate RATE_RUNS=even
```

This generates the stimulus with
`PYTHONPATH=model /usr/bin/python3 -m eltanin_model.gen --full-rate even --duration-us 1000`,
builds the testbench with the probe into `build/rate/obj`, and runs
`build/rate/obj/tb_top +case=even +case_dir=build/rate/even +drain_ns=10 +rate_min_ratio=0.98`.
`make rate` without `RATE_RUNS` also runs both burst cases.

The testbench was built from commit 19e0f869b4d9cab9e8acb54fe55e504805c7fa32
with uncommitted changes in the working tree (`git diff HEAD` over rtl, sim,
tb and model hashes to 198c1d1b27cdd6dc). The changed RTL files were
`rtl/capture/lane_training.sv`, `rtl/merge/merge_stream.sv` and
`rtl/sdram/sdram_capture.sv`, and `tb/top/tb_top.sv`, `tb/top/lane_driver.sv`,
`tb/top/sdram_model.sv` and four model files were also changed.
An earlier build from the same commit with another working tree (hash
f851a943133dd730, which also changed `rtl/merge/merge_hold.sv`) gave the same
figures.

## Results

| Figure | Value |
|---|---|
| Trace time in the buffer (timestamps 4,096 to 104,095) | 1,000.0 us |
| ADDRESS and SYNC records | 62,099 |
| Words in the buffer (with 61 block TIMEBASEs) | 62,161 |
| Record rate from the buffer's timestamps | 62.10 M records/s |
| Busiest 10 us of trace | 69.40 M records/s |
| Stream bytes per ADDRESS record (generator) | 6.03 |
| SDRAM writes after the first record (191.1 to 1,198.7 us) | 62,161 |
| SDRAM write rate, average | 61.69 M words/s |
| SDRAM write rate, busiest 10 us | 65.50 M words/s |
| Bank peak per core | 97 119 119 96 108 56 121 119 |
| Frame FIFO peak | 1 of 512 |
| OPEN_GAP (any cause), GAP, marked records | 0, 0, 0 |
| Simulation wall time (Verilator, 1.25 ms simulated) | 128 s |
| Verdict | pass |

```text
SDRAM buffer: 62161 words expected, 62161 seen, 0 mismatching
counters: WRITE_POINTER, WRAPPED, EPOCH_COUNT, DISCARD_COUNT, STREAM_STATE, HELD, TRIGGER_POSITION compared, 0 differing
rate: even: SDRAM rate over buffer rate 0.9934, at least 0.9800 required
rate: even: record FIFO read side: 62098 cycles taken, 2714 offered and refused, 31319 with words in the FIFO and none offered
```

The scenario delivers 62.10 M records/s rather than 62.5 M, because the
generator's 6.03 bytes per record include the TIMESTAMP packets and some
frames are idle. The bank peaks agree with the model's nominal figures
(97 to 120) within two entries.

## SDRAM write ceiling

The SDRAM writes never exceeded 65.5 M words/s in any 10 us window, in this
run or in the burst runs, against the 70 M records/s that the specification
assigns to the drain. The cause is the record FIFO's read-ahead
(`rtl/top/record_fifo.sv`). It reads a new word only while its stored count
plus the word in flight is below two, and it does not count the word that
leaves in the same cycle as free. With a record taken every cycle it therefore
delivers two words in every three `sdram_clk` cycles (66.7 M/s before refresh
and row changes). The probe shows it directly: in 31,319 cycles the FIFO held
words while nothing was offered to the controller, about one cycle for every
two records written. Here the banks absorb the difference, because the full
port gives 62.1 M records/s and the busiest stretches last only a few
microseconds.

## Not checked

- A full 62.5 M records/s. The generator's even mode reaches 62.10 M, so a
  scenario with slightly denser packets is needed to show the requirement's
  figure itself.
- Trace-clock drift, clock stops, upsets and marked records. The run uses the
  nominal trace period and injects nothing.
- The eight-core 2-byte burst (the 275 us absorption target). No scenario
  exists for it, and the 65.5 M words/s ceiling above would shorten it.
- The trigger, the filter, the host link and the buffer's wrap. The capture is
  free running and 1 ms fills 0.2 % of the buffer.

## Rerun with the shared parser and the bank array

`make rate RATE_RUNS="even single_core_burst"` was run again on commit 65e5b07,
which has the shared parser, the bank array, serial lane training and the
record FIFO's read-ahead fix. The 1 ms run still matches the model bit for
bit with no gap: 62,161 words, 62.10 records/us, bank peak 121 entries,
frame FIFO peak 2 of 512, no dropped frame, and the SDRAM writing 61.74
words/us on average and 74.00 in its busiest 10 us (ratio 0.9942 against the
0.98 required).

`make rate` was run again on commit 792e68d with a clean working tree, after
the frame FIFO fetch stage, the parser's delayed context write, the bank's
nibble decode, the SDRAM controller's registered flags and the merge's
per-copy release choice. All three runs passed. The 1 ms run matches the
model bit for bit with no gap, and its figures are the same as on commit
65e5b07: 62,161 words, bank peak 121 entries, frame FIFO peak 2 of 512, no
dropped frame, 61.74 words/us written on average and 74.00 in the busiest
10 us (ratio 0.9942). The simulation took 73 s.

## Generator at the full port rate

The earlier runs carried 62.10 M records/s because of the generator, not
the probe. Its even mode drew 0.077 records per tick per core, 61.6 M
records/s in all, with a TIMESTAMP before nearly every record, and a core
whose trace FIFO held fewer than 15 bytes that had reached the port sent a
frame padded with PAD. The offered stream was therefore below the port's
375 MB/s, and 6.03 stream bytes per record at a full port would still have
given only 62.2 M.

Each core now keeps its trace FIFO topped up, so every frame carries 15
stream bytes, and it adds at most one record a tick, each with its own
TIMESTAMP. It picks the size of each ADDRESS so that its stream bytes per
ADDRESS or SYNC record stay at 6.0, SYNCs and TIMESTAMPs included. The port
then offers 25 M frames/s x 15 bytes / 6 = 62.5 M records/s. The model tests
measure it from the decoded port (`test_even_mode_fills_the_port_at_six_bytes`
in `tests/model/test_generator.py`, 62.50 M over 200 us), and the same test
on the previous settings gives 62.1 M and fails.

`make rate` on commit e816091 (clean working tree, RTL of main at 1f08770)
passed this run and the five others.

| Figure | Commit 792e68d | Commit e816091 |
|---|---|---|
| ADDRESS and SYNC records in the buffer | 62,099 | 62,583 |
| Words in the buffer | 62,161 | 62,646 |
| Record rate over the buffer | 62.10 M/s | 62.58 M/s |
| Record rate without the first and last 10 us | not measured | 62.50 M/s |
| Busiest 10 us of trace | 69.40 M/s | 70.90 M/s |
| SDRAM write rate, average and busiest 10 us | 61.74 and 74.00 M/s | 62.57 and 64.10 M/s |
| Bank peak | 121 | 10 |
| Frame FIFO peak | 2 of 512 | 2 of 512 |
| OPEN_GAP, GAP, marked records, merge discards | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Simulation wall time | 73 s | 71 s |

```text
rate: even: actual buffer: timestamps 4096 to 104094, 1000.0 us of trace, 62.58 records/us, busiest 10 us 70.90 records/us
rate: even: actual buffer: 62.50 records/us without the first and last 10 us
rate: even: bank peak per core 9 9 10 9 10 10 10 10 (limit 4083), core 0 at 252324 ns
rate: even: SDRAM rate over buffer rate 0.9997, at least 0.9800 required
SDRAM buffer: 62646 words expected, 62646 seen, 0 mismatching
```

The whole buffer shows 62.58 M rather than 62.50 M because each core's trace
FIFO still holds about 64 bytes when the traffic ends, and those records
carry timestamps from inside the traffic. Away from the ends the rate is the
port's. The bank peaks fall from 121 to 10 because every record now carries
its own TIMESTAMP, so the watermarks of all eight cores move every few ticks.

`make rate` now refuses a working tree that differs from its commit, and it
also fails a run on any merge discard.

The six runs were repeated with the testbench of commit 07dc7c2 on the RTL of
main at 88d2628, exported with `git archive 88d2628 rtl` into
`build/main88` and selected with
`make rate BUILD=build/main88 TOP_RTL_ROOT=build/main88/rtl`. All six passed.
This run again carried 62.50 M records/s away from its ends, with bank peaks
of 10, a frame FIFO peak of 2 and the SDRAM writing 62.57 words/us on
average and 64.20 in its busiest 10 us.
