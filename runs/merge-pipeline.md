# Timestamp merge release pipeline

The merge now compares the bank slots as they stand and shifts the
registered results by the pop of the compare cycle (commits bf34bbc to
184a53c), so no pop sits in front of a compare. This record times that
pipeline alone, the changes made to it from the timing reports, and the
check of its stale-comparison argument. None of the versions reaches the
100 MHz target or the 75 MHz decode clock.

Every figure comes from the unit's own flow. `make timing-merge
MERGE_SEED=n` synthesizes the merge with `read_slang --keep-hierarchy` and
`synth_ecp5` (wide LUTs allowed) and runs `nextpnr-ecp5 --85k --package
CABGA554 --speed 7 --out-of-context --freq 100 --seed n --threads 2` with
its default placer and router. The branch as it stood (184a53c) was timed
with that target on seeds 1 to 3 side by side, and seed 4 was added later
with the same command. Each later commit was
synthesized by the same rule into a folder of its own (`MERGE_TIMING=`), and
the same `nextpnr-ecp5` command was run on a copy of that netlist, so that
three seeds could run while the tree moved on. The machine was shared with
other jobs (load average 5 to 36 on 15 cores). Every run below was routed to
the end. These figures are not comparable with runs/ooc-merge.md and
runs/merge-loop.md, which used `make ooc` (`-nowidelut`, the static placer
and router2).

## Before

| Seed | Routed (MHz) | After placement (MHz) | Limiting path |
|---|---|---|---|
| 1 | 59.00 | 42.54 | mode bit of loop copy 0 through a bound's check flags and the reload select into the reload count of status copy 2, 16.95 ns |
| 2 | 56.59 | 40.90 | release key bit 27 through the release-key compare of a head's upper bits, the codes of a new TIMEBASE and the order function (first_20) into a result flip-flop of copy 2, 17.67 ns |
| 3 | 56.09 | 40.14 | the same through second_20, 17.83 ns |

The unit synthesis gives 23,075 LUT4, 3,158 carry cells and 3,976
flip-flops, and nextpnr packed 29,541 LUT4 (35% of the device). Seed 3:

```
Info: 4.10 ns logic, 13.72 ns routing
ERROR: Max frequency for clock 'clk': 56.09 MHz (FAIL at 100.00 MHz)
```

## Cause

Taking the pop off the compare path worked: no limiting path passes a pop.
What is left is the compare stage itself. From a loop voter it runs through
a bound's classification or its compare with the release key (a chain of 12
carry cells), the pair's order function, the shift by the pop and the
copy's own result level, 8 to 11 LUT levels and a carry chain, with 13 to
15 ns of routing across a block of about 29,000 LUT4. Four other families
of paths were within a nanosecond of it: the reload count, the release
loop's choice, the output queue's pointers behind the push, and the output
record into the queue's RAM (the EPOCH number's increment and its parity).

## Changes

| Commit | Change | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| 184a53c | before | 23,075 | 3,158 | 3,976 | 59.00 | 56.59 | 56.09 | 56.83 |
| b34a71d | queue room and head reload flag registered | 22,002 | 3,158 | 3,982 | 59.38 | 57.68 | 56.47 | not run |
| c503112 | hold, freshness, probe, room and busy flags registered with the values they follow | 22,223 | 3,158 | 4,015 | 59.47 | 57.53 | 58.09 | 56.40 |
| 58131a7 | entry behind a new TIMEBASE compared directly with the other head | 24,240 | 3,890 | 4,015 | 57.59 | 54.73 | 56.21 | not run |
| 92a9724 | 58131a7 taken back, release flag and EPOCH number registered, push added last (27840ba) | 23,160 | 3,158 | 4,018 | 57.74 | 55.24 | 52.96 | not run |
| cd9cbda | each pair's compares in a kept module of their own | 21,649 | 3,158 | 4,018 | 57.60 | 53.39 | 57.66 | 58.03 |
| 3ca41c1 | release key's upper bits plus one registered in the loop | 21,820 | 3,158 | 4,090 | 56.61 | 57.60 | 57.68 | 54.56 |

Figures are routed MHz against 100 MHz. nextpnr packed 28,468, 28,689,
32,170, 28,115 and 28,286 LUT4 for b34a71d, c503112, 58131a7, cd9cbda and
3ca41c1. Main (merge RTL of 874e72d), which pops the banks in front of its
compares, gives 19,437 LUT4, 2,012 carry cells and 3,976 flip-flops in the
same synthesis and routes at 53.34, 52.58, 54.05 and 51.04 MHz on seeds 1
to 4 in the same flow. Over four seeds the averages are 52.75 MHz for main,
57.13 for 184a53c, 57.87 for c503112 and 56.61 for 3ca41c1, so the changes
after 184a53c stay within the spread between seeds.

The image's own synthesis (`flow/synth.py --depth 0` with `-nowidelut`, as
`make ooc` runs it) counts the LUT4 differently:

| RTL | LUT4 | CCU2C | FF |
|---|---|---|---|
| main (874e72d) | 17,992 | 2,012 | 3,976 |
| 184a53c | 19,604 | 3,158 | 3,976 |
| c503112 | 19,924 | 3,158 | 4,015 |
| cd9cbda | 19,908 | 3,158 | 4,018 |
| 3ca41c1 | 19,831 | 3,158 | 4,090 |

The final commit therefore has 1,255 LUT4 fewer than 184a53c in the unit's
own synthesis and 227 more in the image's, and more than main in both. The
114 added flip-flops are the registered flags and the release key plus one,
each with its three voters.

In the whole-image synthesis (`make synth`, then `make pack`) the merge's
partition of 3ca41c1 holds 20,057 LUT4, 3,158 carry cells and 4,090
flip-flops, against 18,117, 2,012 and 3,976 for main (a93ef0e), and the
image packs into 81,610 of 83,640 logic cells (97%) against 76,882 (91%).
Most of the growth is the branch's six compares a pair in place of three.

The registered flags are each computed from the next state that they follow
(for example the hold flag from the next choice and the next change flag),
so they equal the decodes they replace in every cycle, and test-merge and
test-mergerate gave the same case lines before and after each commit.

## Three attempts and what limits them

Registering decoded control (b34a71d, c503112, 27840ba) took the reload
count, the loop's hold and freshness tests and the queue's fill test off
their paths. It moved the limiting path between families and gained at
most 2 MHz on a seed (58.09 against 56.09 on seed 3), because the compare
stage was left at the same depth.

Comparing the entry behind a new TIMEBASE directly with the other head's
upper bits (58131a7) took the release key out of the order results, where
it limited seeds 2 and 3 before. It added 2,017 LUT4 and 732 carry cells,
the placement estimates fell to 38.6 to 40.1 MHz, and the routed results
were slower on all three seeds. The compare stage then limited through the
classification of a bound instead. It was taken back.

Mapping each pair's compares by itself (cd9cbda) gave 1,511 fewer LUT4 than
the same logic flattened and the best placement estimates (45.15, 43.39 and
45.69 MHz), but the module boundary keeps the release-key codes and flags
from merging with the order function, and its limiting paths on seeds 1 and
2 run from release key bit 27 through the key's increment and the code of a
new TIMEBASE into a pair:

```
Info: 4.91 ns logic, 13.82 ns routing
ERROR: Max frequency for clock 'clk': 53.39 MHz (FAIL at 100.00 MHz)
```

Commit 3ca41c1 then registered the key's upper bits plus one in each loop
copy. Seed 2 rose from 53.39 to 57.60 MHz, and the limiting paths on seeds 1
to 3 now start at a stream's upper bits in the loop and pass the head's key
select and its codes against the release key into a pair, 17.3 to 17.7 ns
with 13.7 to 14.0 ns of routing.

The limit is the same in all of them. The compare stage needs at least eight
logic levels from a voter to a result flip-flop (the voter, a key select or
classification, a carry chain, the order function in two levels, the shift
and the copy's own level), and placed across this block each level costs
1.3 to 1.7 ns, most of it routing. At 10 ns no more than about six levels
fit. The one way left is a register between the bounds and the pair
compares, and the pipeline then needs a fourth entry of every bank in view
(one more pop in flight), so that a run of one stream still leaves one
record a cycle. That changes the bank's read side or adds a head queue to
the merge, and neither was tried here.

## Stale comparisons

The specification argues that results formed two cycles before the pop give
the same order as fresh compares. The merge unit test now checks the release
rule again at every pop of an ADDRESS or SYNC of a LIVE stream that is not
below the release key, on what the banks present in that cycle. To see it
fail, `merge_result` was edited locally so that the head-against-head
results were not shifted by the copy's own pop, and `make test-merge` was
run:

```
  error: cycle 1543: pop of 04fff034a2000451 (kind 0 core 2 mark 0 time fff034 payload a2000451) on core 2 at key 000027fff81a2 while core 6 shows key 000027fff818e
case release_rule enable ff: FAIL (3994 errors)
11 passed, 5 failed
```

The new check fired first, 151 cycles before the first wrong word reached
the output (cycle 1,694). The edit was reverted, and the check passes on
every commit from b2d4d17 on (9 to 4,382 pops checked a case). No formal
proof was run.

`scripts/tmr_check.py` on the unit netlist of 3ca41c1, with the kept
instances listed by Yosys:

```
  ok    timestamp_merge.gen_copy[*].compare: 840 flip-flops, 840 voters
  ok    timestamp_merge.gen_copy[*].loop: 1032 flip-flops, 1032 voters
tmr_check: 0 of 5 groups share next-state logic
10 passed, 0 failed
```

## Tests and what was not run

On the final commit `make test-merge` passes 16 of 16 (seed 1), `make
test-mergerate` passes 8 of 8 with the release rates of 184a53c (1.000 for
one stream, 0.972 to 0.996 for the mixes) and fails with the rates scaled by
1.2 as it must, `make lint` and `make lint-merge` are clean, and `make
test-top` passes 26 of 26 (also on cd9cbda). The unit test's case lines
(words, cycles, folds) are the same as on 184a53c. `make tmr-check` on the
whole image passes 171 checks with none failed (0 of 89 groups share
next-state logic).

Not run: seed 4 of b34a71d, 58131a7 and 92a9724, hold (nextpnr-ecp5 reports
none out of context), a formal proof of the stale-comparison argument, the
whole image in place and route, the merge unit test on other stimulus seeds,
and fault injection.

## Outcome

The pipeline of 3ca41c1 is not in the image. It gains about 4 MHz on
average over the present merge, which still misses the 75 MHz clock on every
seed, and it costs 1,940 LUT4 and 1,146 carry cells in the whole-image
synthesis. With the parser's upset fixes of 9deb82c (1,441 LUT4 more) the
image would pack into about 99% of the logic cells. Its commits stay in the
history for the next attempt, which needs the register ahead of the pair
compares described above together with a smaller compare stage. The release
rule check of b2d4d17 was taken into the present merge's unit test, where
it passes 15 of 15 cases.
