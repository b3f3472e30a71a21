# One core at the port rate with a 6-byte average

Core 0 fills every frame that the other cores leave free with a 6-byte
average (the generator's `single_core_even` mode), for 1 ms. The seven other
cores are live and idle and send a TIMESTAMP every 2 us, which is the
longest interval that the specification assumes, so each takes one of the
50 frames that the port carries in that time. Core 0 gets the other 43, and
offers 53.75 M records/s, 0.72 records per decode cycle. All of them come
from one stream, so the merge must release a long run from one bank nearly
every cycle. A second run (`single_core_even_one_idle`) keeps only core 1
live beside core 0, which gives core 0 49 frames of 50, 61.25 M records/s or
0.82 records a cycle, close to one core carrying the whole port (0.83).

Both runs passed on the current merge. The buffers match the model bit for
bit, with no OPEN_GAP, GAP, mark or merge discard, and bank 0 never held
more than the records of one 2 us wait (111 and 126 entries). The current
merge therefore releases from one stream at least 0.82 records per cycle
over 1 ms. A merge that released at most 2 records in 3 cycles from one
stream would fill bank 0 at 0.05 records a cycle in the first run (about
1.1 ms to BANK_FULL, so it might not show within the run) and at 0.15 a
cycle in the second (about 360 us), so the second run is the one to watch
when the merge changes.

## Command

```sh
make rate RATE_RUNS="single_core_even single_core_even_one_idle"
```

Each run generates its stimulus with `eltanin_model.gen --full-rate NAME
--duration-us 1000` and runs `build/rate/obj/tb_top +case=NAME
+case_dir=build/rate/NAME +drain_ns=10`. The rate probe fails a run on a
bank at 4,084 entries, a dropped frame, an OPEN_GAP of cause BANK_FULL or
FRAME_LOSS in either buffer, or a merge discard.

## Results

`make rate` on commit e816091, clean working tree, RTL of main at 1f08770.

| Figure | Seven idle cores | One idle core |
|---|---|---|
| Core 0 frames | 43 of 50 | 49 of 50 |
| ADDRESS and SYNC records in the buffer | 53,993 | 61,289 |
| Record rate without the first and last 10 us | 53.98 M/s | 61.28 M/s |
| Records per decode cycle | 0.72 | 0.82 |
| Busiest 10 us of trace | 54.90 M/s | 61.80 M/s |
| Bank 0 peak | 111 | 126 |
| Frame FIFO peak | 2 of 512 | 1 of 512 |
| SDRAM write rate, average and busiest 10 us | 53.98 and 55.40 M/s | 61.25 and 62.50 M/s |
| OPEN_GAP, GAP, marked records, merge discards | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Simulation wall time | 64 s | 74 s |
| Verdict | pass | pass |

```text
rate: single_core_even: bank peak per core 111 2 2 2 2 2 2 2 (limit 4083), core 0 at 250951 ns
rate: single_core_even: merge discards per core 0 0 0 0 0 0 0 0
SDRAM buffer: 54047 words expected, 54047 seen, 0 mismatching
rate: single_core_even_one_idle: bank peak per core 126 2 0 0 0 0 0 0 (limit 4083), core 0 at 250711 ns
rate: single_core_even_one_idle: actual buffer: 61.28 records/us without the first and last 10 us
SDRAM buffer: 61350 words expected, 61350 seen, 0 mismatching
```

## Not checked

- One core with the whole port and seven live cores at once. Every live
  core takes a frame for each TIMESTAMP, so the two cannot be had together.
- The restructured two-stage merge. These runs are to be repeated on it
  with the same command.
- Trace-clock drift, upsets and the buffer's wrap.

## On the RTL of main at 88d2628

The testbench of commit 07dc7c2 on the RTL of main at 88d2628 (see
runs/rate-full-port.md for the command) passed both runs again, with 53.98
and 61.28 M records/s away from the ends, bank 0 peaks of 111 and 126, frame
FIFO peaks of 2, and no gap, mark or discard.
