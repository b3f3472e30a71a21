# Rate runs with the per-beat table parser

The shared parser was rebuilt with per-beat entry-state tables and row slots
(runs/ooc-shared-parser.md, fourth attempt). Every rate run was made again
on it with `make rate` (1 ms each, eight runs) on commit a59c173, which holds
that parser and the triplicated beat count. All eight passed, bit for bit
against the reference model, with no probe-side loss, no GAP and no marked
record.

| Run | Records/us | Frame FIFO peak | Bank peak | Words | Simulation |
|---|---|---|---|---|---|
| even | 62.50 | 2 of 512 | 6 | 62,646 | 119 s |
| single_core_even | 53.98 | 2 of 512 | 111 | 54,047 | 107 s |
| single_core_even_one_idle | 61.28 | 2 of 512 | 126 | 61,350 | 103 s |
| single_core_burst | 186.36 | 1 of 512 | 3,734 of 4,083 | 6,077 | 18 s |
| burst | 60.73 | 2 of 512 | 3,737 of 4,083 | 60,569 | 97 s |
| eight_core_burst | 49.89 | 2 of 512 | 3,760 of 4,083 | 50,603 | 94 s |
| fast_clock_full_rate | 62.50 | 2 of 512 | 6 | 62,646 | 107 s |
| fast_clock_eight_core_burst | 49.89 | 2 of 512 | 3,762 of 4,083 | 50,603 | 100 s |

Records/us is the run's buffer without its first and last 10 us. The figures
match those of the walk engine (runs/rate-restructured-merge.md and
runs/rate-fast-clock.md) within a few records per microsecond, and the bank
peaks within a few entries.

```
rate: eight_core_burst: bank peak per core 3722 3722 3722 3730 3730 3739 3752 3760 (limit 4083), core 0 at 471475 ns
rate: eight_core_burst: frame FIFO peak 2 of 512 at 190740 ns, dropped frames 0
8 passed, 0 failed
```

Commit a59c173 still took each window control copy's close request from one
deformatter copy (fixed in the next commit, with no change of behaviour), and
the decode reset's read-ahead fix of 01c1d95 came after it. Neither change
touches a run without a decode reset, and the runs were not repeated on
01c1d95.
