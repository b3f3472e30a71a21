# Timestamp merge release loop

The merge was timed alone on four seeds before this work, and four changes
of the compare stage and the release loop were built, proved or simulated
equal to the merge before them, and timed on two to four seeds each. None
reaches 100 MHz, or the 75 MHz of decode_clk, on any seed. Only the steering
copies were faster on any seed (seeds 2 and 3), and they were slower on
average over four seeds (46.46 against 47.31 MHz), so every change was taken
out again. The RTL at the end of the work is that of ca2618c.

Every run used `make ooc TOP=timestamp_merge FREQ=100 UNIT=seedN
PNR_OPTIONS="--placer static --threads 2 --router router2
--router2-alt-weights --seed N"`, from a clean tree at the named commit or
an export of it with its own build folder (`BUILD=`), two or three runs side
by side on a machine shared with other jobs. The synthesis is
`flow/synth.py` with the hierarchy kept and `synth_ecp5 -nowidelut`. Every
run below was routed to the end. The commit before the work is ca2618c,
whose merge RTL is that of 0e8bee6 with the simulation check of 2f72910.

## Before

| Seed | Routed (MHz) | Estimate after placement (MHz) | Limiting path |
|---|---|---|---|
| 1 | 47.75 | 41.58 | pop of loop copy 0 through stream 5's bound and release-key compare into a result of copy 2, 20.94 ns |
| 2 | 47.45 | 39.92 | a loop copy 0 voter through stream 1's bound and release-key compare into a result of copy 2, 21.08 ns |
| 3 | 46.34 | 45.05 | chosen stream of loop copy 2 through its reread test and next state into a loop flip-flop, 21.58 ns |
| 4 | 47.68 | 38.95 | pop of loop copy 0 through stream 1's bound and release-key compare into a result of copy 2, 20.97 ns |

The record of 0e8bee6 gives 47.83 MHz on seed 1 and 42.60 MHz on seed 2 for
the same RTL, so a seed's result moves by several MHz between runs on this
machine. nextpnr packed 22,166 LUT4 and 3,976 flip-flops. The limiting paths
of seeds 1, 2 and 4 pass 11 to 13 LUTs, the voter included, with 17.8 to
18.2 ns of routing. On seeds 2 and 4, four and five of those LUTs belong to
the release-key compare (`now_below`, `next_below`), and the compare of one
stream sits in two places 40 to 70 columns apart. Seed 1:

```
Info:    routing  3.44  16.21 Net comparison_LUT4_Z_311_D_LUT4_Z_A_LUT4_Z_B[2] (80,63) -> (23,66)
Info:                          Sink gen_stream[5].stream.now_below_LUT4_Z_B_LUT4_A_1_Z_LUT4_Z_D_LUT4_Z_C_LUT4_C_Z_LUT4_D_Z_LUT4_Z.A
Info:    routing  2.60  19.01 Net gen_stream[5].stream.now_below_LUT4_Z_B_LUT4_A_1_Z_LUT4_Z_D_LUT4_Z_C_LUT4_C_Z_LUT4_D_Z[1] (23,66) -> (68,66)
Info: 2.75 ns logic, 18.19 ns routing
ERROR: Max frequency for clock 'clk': 47.75 MHz (FAIL at 100.00 MHz)
```

On seed 3 the loop's own next state limits. The vote of one chosen-stream
bit in copy 2 drives 102 cell inputs of that copy (the record and stall key
selects, the reread test, the state writes), and its net to the reread test
takes 8.65 ns.

The merge's own synthesis of ca2618c, split by module (`stat` of the netlist
per module, summed over the instances):

| Part | Instances | LUT4 | CCU2C | FF |
|---|---|---|---|---|
| bounds, compares, output record (`timestamp_merge`) | 1 | 6,812 | 1,652 | 1,177 |
| release loop copies (`merge_control`) | 3 | 4,554 | 48 | 0 |
| registers and voters (`tmr_reg`) | 15 | 4,190 | 0 | 2,799 |
| status counters (`merge_status`) | 3 | 843 | 96 | 0 |
| compare result copies (`merge_result`) | 3 | 816 | 0 | 0 |
| stall timers (`merge_stall`) | 3 | 570 | 216 | 0 |
| output queue control (`merge_output_control`) | 3 | 207 | 0 | 0 |
| total | | 17,992 | 2,012 | 3,976 |

The whole-image synthesis (`make synth`) of the final commit puts 18,032
LUT4, 2,012 carry cells and 3,976 flip-flops in the merge's partition.

## Steering copies (7455995, 3f65762)

Commit 7455995 gave every stream a triplicated register of its own for the
steering bits its bounds read: the pop, the mode, the stream state and the
closing cause. Each copy is a `tmr_reg` (`gen_stream[j].gen_steer_copy[k]`)
loaded with the next value of the matching loop copy, so it holds the loop's
value in every cycle, and the stream's bounds read the vote of its copy 0.
The output record took the chosen stream, action and raise from a group of
its own (`gen_record_copy[k]`) in the same way. The kept hierarchy of
`tmr_reg` keeps the copies from being merged with the loop's flip-flops, so
no keep attribute was needed. `scripts/tmr_check.py` on the merge's own
netlist counts them apart:

```
  ok    timestamp_merge.gen_copy[*].loop: 951 flip-flops, 951 voters
  ok    timestamp_merge.gen_record_copy[*].choice: 39 flip-flops, 39 voters
  ok    timestamp_merge.gen_stream[0].gen_steer_copy[*].steer: 24 flip-flops, 24 voters
tmr_check: 0 of 14 groups share next-state logic
28 passed, 0 failed
```

The flip-flop count rose by exactly the 231 bits of the new groups, from
3,976 to 4,207. Commit 3f65762 decoded the mode and the closing cause ahead
of the copies, which took the decode out of the eight streams and one bit
out of each copy.

On three seeds of four the limiting path then started at a stream's own
copy, but the stream's bound logic is still spread across the unit, so the
voter cannot sit next to all of its users. The path of 7455995 on seed 4
runs from the copy's voter at (44,20) to (75,20), to (38,28), to (18,27),
and on through the release-key compare into a result flip-flop at (58,31),
19.09 ns of it routing. On seed 1 the loop's reread path of the before run
on seed 3 limits instead, with a 8.31 ns net from a voter to the reread
test. Both commits were taken out again by 1467cab.

## Classification before the pop (a4c346f)

Commit a4c346f classified the head, the next entry and the entry after next
on their own, compared each with the release key, and let the pop pick among
the results, so that the pop came last on the paths into the compares and
the order terms. It was proved equal to the bounds before it with a Yosys
SAT miter of the old and new `merge_bound` for streams 0, 5 and 7 (`miter
-equiv -flatten`, then `sat -verify -prove trigger 0`), and the same proof
found the planted fault of a copy that compares the next bound's low bits
where those of the entry after next belong. The third classification and the
extra compares added 1,273 LUT4 and 198 carry cells, and nextpnr packed
24,273 LUT4. Its limiting paths started at the local mode or pop copy and
still passed 13 to 14 LUTs, and it was slower on both seeds, so 338dd53
reverted it. The miter was first run with `-ignore_gold_x`, which hid a
planted fault (`<=` in place of `<`), so every proof in this record was
repeated without it, where each planted fault is found.

## Release-key compare on one carry chain (080fe08)

Commit 080fe08 went back to the RTL of ca2618c and formed each below result
of a bound against the release key with one 51-bit less-than, which Yosys
maps to a chain of 26 carry cells, in place of the shared upper compare, its
equality tree and the joining LUT. The equality results still share the
upper bits. The same SAT miter proves it equal to the bounds before it for
streams 0, 5 and 7 and finds the planted `<=`. It saved 50 LUT4 for 96 carry
cells. The limiting paths became shorter in LUTs (eight and a chain on seed
2, eleven and a chain on seed 1) but longer in routing, because each chain
sits in one column and pulls its 102 operand bits to it:

```
Info: 3.98 ns logic, 19.71 ns routing
ERROR: Max frequency for clock 'clk': 42.22 MHz (FAIL at 100.00 MHz)
```

Commit 7316801 reverted it.

## Results

| Commit | Change | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| ca2618c | before | 17,992 | 2,012 | 3,976 | 47.75 | 47.45 | 46.34 | 47.68 |
| 7455995 | steering copies for each stream and the output record | 18,431 | 2,012 | 4,207 | 44.93 | 48.19 | 47.77 | 44.93 |
| a4c346f | 7455995 and classification before the pop | 19,703 | 2,210 | 4,207 | 47.17 | 44.77 | not run | not run |
| 3f65762 | 7455995 with the mode and closing cause decoded ahead of the copies | 18,291 | 2,012 | 4,183 | 45.36 | 44.42 | not run | not run |
| 080fe08 | ca2618c and the release-key compares on one carry chain | 17,942 | 2,108 | 3,976 | 41.19 | 42.22 | not run | not run |

LUT4, CCU2C and FF are the merge's own synthesis. Figures are routed MHz
against the 100 MHz target. nextpnr packed 22,166, 22,605, 24,273, 22,465
and 22,308 LUT4 for the five rows.

The estimates after placement were 41.58, 39.92, 45.05 and 38.95 MHz for
ca2618c, 38.81, 39.38, 40.28 and 38.61 MHz for 7455995, 41.44 and 37.71 MHz
for a4c346f, 41.47 and 38.54 MHz for 3f65762, and 33.81 and 37.07 MHz for
080fe08, on seeds 1 to 4 in that order.

## What limits

The fan-out of the loop's voters is not what holds the merge back. With a
copy beside every stream, the limiting paths keep 17 to 20 ns of routing,
because the logic of one stream's bounds is itself spread over the unit. It
feeds the seven pair compares of its stream, which the static placer puts
wherever their other operands pull them, and a path from a stream's pop
crosses the block several times before it reaches a result flip-flop. The
paths also pass 11 to 14 LUTs, which leaves about 0.5 ns of routing a LUT at
10 ns, where these paths spend 1.3 to 1.6 ns. The one change that cut LUT
levels (080fe08) spread the cells further.

A merge at 100 MHz therefore needs a shorter compare stage, not better
placed voters. Two ways are left: a pipeline stage between the bounds and
the pair compares, which needs one more entry per bank in view to keep the
release of one stream at one record a cycle, or a floorplan that keeps each
stream's bounds with its pair compares. Neither was tried here.

## Checks on the final commit

The RTL of the final commit is that of ca2618c. On it, `make lint` is clean
(64 files), `make test-merge` passes 15 of 15 with the case lines of ca2618c
(502 words in 503 cycles), `make test-top` passes 23 of 23, and `make
tmr-check` passes 163 with none failed (79 register groups, 2,753
triplicated bits, 0 of 83 groups sharing next-state logic). The merge unit
test passed 15 of 15 with the same case lines on every commit above.

Not run: hold (nextpnr-ecp5 reports none out of context), seeds 3 and 4 of
a4c346f, 3f65762 and 080fe08, `make tmr-check` on the whole image with the
steering copies (only the merge's own netlist was checked), the top-level
cases on any commit but the final one, the rate runs (the release pipeline
did not change), fault injection, and the whole image in place and route.
