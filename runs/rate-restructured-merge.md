# Rate runs on the restructured merge

The six rate runs were repeated on commit 820f728, the first commit with the
restructured merge (registered compare stage, choice register, entry after
next), the bank's two-cycle read decode and six-slot output queue, the
complete trigger unit with its four stages, and the pipelined record FIFO
and SDRAM data word. The tree was clean (`make rate` checks it), and every
run passed: the buffer and counters match the reference model bit for bit,
with no OPEN_GAP, GAP, mark, merge discard or dropped frame.

```
rate: commit 820f728b15f6a04d281d8848a33a6c66cdd93b1d
rate: even: SDRAM rate over buffer rate 0.9998, at least 0.9800 required
rate: single_core_even_one_idle: bank peak per core 127 2 0 0 0 0 0 0 (limit 4083), core 0 at 192687 ns
rate: eight_core_burst: bank peak per core 3722 3722 3722 3730 3730 3739 3752 3760 (limit 4083), core 0 at 470982 ns
```

| Run | Carried (words/us) | Bank peak (limit 4,083) | Frame FIFO peak | Simulated in |
|---|---|---|---|---|
| even (full port, 6-byte average, 1 ms) | 62.57 | 6 | 2 | 106 s |
| single_core_even (core 0 at 43 of 50 frames) | 53.98 | 112 | 2 | 82 s |
| single_core_even_one_idle (49 of 50 frames) | 61.26 | 127 | 2 | 66 s |
| single_core_burst (33 us of 2-byte packets) | 73.15 | 3,735 | 1 | 11 s |
| burst (1 ms, a 33 us burst every 100 us) | 61.18 | 3,738 | 2 | 64 s |
| eight_core_burst (275 us) | 51.02 | 3,722 to 3,760 | 2 | 57 s |

Against the runs on the merge before the change (commit e816091, the other
rate records), the bank peaks moved by a few entries at most: 111 to 112 and
126 to 127 for one core at the port rate, 3,732 to 3,735 for the single-core
burst and 3,774 to 3,760 at most for the eight-core burst. The restructured
merge releases a run from one stream at one record a cycle (its unit test
shows 502 words in 503 cycles), so bank 0 holds only the records of one 2 us
wait while one core carries the port.

Not run: a fast or drifting trace clock, upsets, a buffer wrap, and the
trigger unit's change after 820f728 (commit 903a298, which re-encodes the line
flag and leaves the record stream of these runs unchanged).

## Repeated after the size work

The six runs were repeated on commit f65e023, which has the smaller merge
(shared upper-bit compares, stall timers counting down), the bank array with
five queue slots and a waiting read word, the trigger unit's and the capture
unit's smaller logic, and the fixes to the capture hold and the line reset.
The tree was clean, and every run passed with the buffer and counters equal
to the reference model, no OPEN_GAP, GAP, mark, merge discard or dropped
frame. `make rate` took 9 min 43 s with four place-and-route runs sharing the
machine.

```
rate: commit f65e02329bd48cbed696c7d3844c0ed14b567422
rate: even: SDRAM rate over buffer rate 0.9999, at least 0.9800 required
rate: single_core_even_one_idle: bank peak per core 127 2 0 0 0 0 0 0 (limit 4083), core 0 at 192967 ns
rate: eight_core_burst: bank peak per core 3722 3722 3722 3730 3730 3739 3752 3760 (limit 4083), core 0 at 471262 ns
```

| Run | Carried (words/us) | Bank peak (limit 4,083) | Frame FIFO peak |
|---|---|---|---|
| even | 62.57 | 6 | 2 |
| single_core_even | 53.98 | 112 | 2 |
| single_core_even_one_idle | 61.26 | 127 | 2 |
| single_core_burst | 73.21 | 3,735 | 1 |
| burst | 61.18 | 3,738 | 2 |
| eight_core_burst | 51.02 | 3,722 to 3,760 | 2 |

The bank peaks are those of 820f728. The carried rates match to the last
digit but for the single-core burst (73.21 words/us against 73.15), whose
difference was not looked into.
