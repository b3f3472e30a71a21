# Timestamp merge size

The merge was rebuilt in smaller parts without taking out a record rule, a
parity check, a triplicated group or its voters. In the whole-image synthesis
it falls from 26,862 to 22,086 logic cells (LUT4 plus two per CCU2C), 18%
fewer, and it routes alone at 47.83 MHz on seed 1 against 42.95 MHz for
8d1ad0b and 44.51 MHz for 684a9f8. The aim of 14,000 logic cells was not
reached.

## Where the cells were

Whole-image synthesis (`make synth`, the per-module lines of the merge's
partition in `build/synth/units`) of 8d1ad0b, run on e62d5de, which changes
no RTL:

| Part | Instances | LUT4 | CCU2C | FF | Logic cells |
|---|---|---|---|---|---|
| bounds, compares, output record (`timestamp_merge`) | 1 | 7,614 | 2,420 | 1,177 | 12,454 |
| release loop copies (`merge_control`) | 3 | 5,856 | 48 | 0 | 5,952 |
| compare result copies (`merge_result`) | 3 | 1,080 | 0 | 0 | 1,080 |
| registers and voters, reporting copies (`tmr_reg`) | 5 | 2,490 | 0 | 1,030 | 2,490 |
| registers and voters, other copies (`tmr_reg`) | 10 | 2,060 | 0 | 2,060 | 2,060 |
| stall timers (`merge_stall`) | 3 | 573 | 408 | 0 | 1,389 |
| status counters (`merge_status`) | 3 | 708 | 264 | 0 | 1,236 |
| output queue control (`merge_output_control`) | 3 | 201 | 0 | 0 | 201 |
| total | | 20,582 | 3,140 | 4,267 | 26,862 |

The carry cells were mostly the 84 pairwise compares of 51-bit keys and the
16 compares with the release key. Each control copy spent over 700 LUT4 on
the next value of its release key, most of it picking the chosen stream's
head key and watermark, and about 270 on a parity check of every head. The
compare result register held 360 bits a copy, 192 of them stream flags that
follow from fewer bits.

## Changes

Each step was measured with the synthesis step of `make ooc
TOP=timestamp_merge` (`flow/synth.py`, hierarchy kept, `synth_ecp5
-nowidelut`), which counts 140 to 480 LUT4 fewer than the merge's partition
in the whole image.

| Commit | Change | LUT4 | CCU2C | Logic cells |
|---|---|---|---|---|
| e62d5de | before | 20,107 | 3,140 | 26,387 |
| 2448a40 | one upper-bit compare per pair and per release-key compare | 20,075 | 2,372 | 24,819 |
| 8db247c | key picked by the one-hot choice, per-stream state writes, fold bits dropped | 19,465 | 2,372 | 24,209 |
| 35fc622 | stall timers count down | 19,462 | 2,180 | 23,822 |
| a4ef0ab | head check made once for the three copies | 18,793 | 2,180 | 23,153 |
| e046e0f | stream flags decoded in the choice | 18,098 | 2,180 | 22,458 |
| 54a073d | one discard incrementer per status copy | 18,233 | 2,012 | 22,257 |
| 32d32fa | released timestamp taken from control copy 0 | 18,054 | 2,012 | 22,078 |
| 0e8bee6 | mismatch counted from the registered flag | 17,919 | 2,012 | 21,943 |

A next bound is used only when it is an ordinary record behind a popped head.
A TIMEBASE there is folded as a chore before anything is released, and a
watermark there holds every release, so the order results of such bounds are
never read. The next bound's upper timestamp bits are then those of the head,
and `merge_bound` gives it the head's upper bits. Each pair compares the
upper bits once (24 bits, less-than and equality) and adds a 24-bit compare
of the low bits for each of its three comparisons. The core bits are left
out, because the lower stream goes first on equal timestamps, so a goes
before b when b's timestamp is not below a's. The release-key compares share
their upper bits the same way. Commit 2f72910 adds a simulation check for
the one exception: when a stream pops with a live TIMEBASE behind its head,
control copy 0 must have a chore to choose or release nothing. The check
passes on the merge unit test and the top-level cases, and it stops the unit
test in `single_stream_run` when a popping stream's chore is withheld in a
scratch copy of `merge_control`:

```
%Error: timestamp_merge.sv:330: Assertion failed in tb_timestamp_merge.dut.unnamedblk3.unnamedblk4: timestamp_merge: stream 3's next TIMEBASE bound can steer a release
```

The control copies pick the chosen stream's head time, upper bits and
watermark by an AND-OR on the one-hot choice, and write each stream's state,
closing cause and upper bits through that stream's own select, so a fold
needs no multiplexer. The fold bits of the choice register were never read.
The head check in the releasing cycle reads only bank registers, so it is
made once and each copy picks its result with a LUT of its own, as with the
compare results. The candidate, fresh-key, uncorrectable, chore and pop flags
of a bound follow from its action and parity result, so the copies register
the action (a record below the release key already turned into a discard),
the parity result and the raise, and decode the rest where they choose. The
compare result register falls from 360 to 272 bits a copy (the message of
e046e0f says 264, which is wrong). The output stage takes the released
record's timestamp from control copy 0, which picks it by the same vote, with
the parity still from the head or watermark register.

The stall timers count down from one below STALL_LIMIT and stall at zero,
which replaces a 16-bit compare in every stream of every copy. With a
constant limit the stall comes in the same cycle, and a limit written during
a count takes effect at the count's next start, which the specification's
stall section now says. One incrementer serves the eight discard counters of
each status copy, because a cycle discards at most one record. The vote
mismatch count follows the merge's registered mismatch flag, without a
triplicated copy of it.

Two more changes were measured and dropped. A per-bound precompute of the
order flags was proved equal to the old order function with a Yosys SAT
miter (a broken copy of it failed the same proof) but added 79 LUT4, and a
one-hot select of the output record's operands added 117.

## Figures after

Whole-image synthesis of 0e8bee6 (2f72910 adds only simulation code, and its
merge synthesis gives the same counts):

| Part | Instances | LUT4 | CCU2C | FF | Logic cells |
|---|---|---|---|---|---|
| bounds, compares, output record (`timestamp_merge`) | 1 | 6,831 | 1,652 | 1,177 | 10,135 |
| release loop copies (`merge_control`) | 3 | 4,599 | 48 | 0 | 4,695 |
| compare result copies (`merge_result`) | 3 | 816 | 0 | 0 | 816 |
| registers and voters, reporting copies (`tmr_reg`) | 5 | 2,336 | 0 | 933 | 2,336 |
| registers and voters, other copies (`tmr_reg`) | 10 | 1,866 | 0 | 1,866 | 1,866 |
| stall timers (`merge_stall`) | 3 | 570 | 216 | 0 | 1,002 |
| status counters (`merge_status`) | 3 | 843 | 96 | 0 | 1,035 |
| output queue control (`merge_output_control`) | 3 | 201 | 0 | 0 | 201 |
| total | | 18,062 | 2,012 | 3,976 | 22,086 |

```
eltanin_top                  63402     0     0     4885    31919   134
eltanin_top.core.merge       18062     0     0     2012     3976     0
```

`make pack` of the same synthesis packs the image into 76,193 of 83,640
logic cells (91%), against the README's 81,067 (96%) for 8d1ad0b, which was
not packed again here:

```
Info: 	        TRELLIS_COMB:   76193/  83640    91%
```

`make tmr-check` on it lists the merge's five groups with three flip-flops
and three voters for every bit (loop 951, compare 816, stall 408, status 528,
output 96 flip-flops) and no merge cell shared between copies. It fails only
on the parser window's five shared cells, a listed miss:

```
tmr_check: 1 of 80 groups share next-state logic
157 passed, 1 failed
```

`make test-merge` passes 15 of 15 after every commit, with the same case
lines as before the changes on stimulus seed 1 (502 words in 503 cycles, the
fold across the carry in 3 cycles, OPEN_GAP(STALL) 206 and 208 cycles after
the watermark stopped), and on seeds 2 to 5 at 32d32fa and 6 to 8 at 0e8bee6.
`make test-top` passes 14 of 14 cases at 2448a40, 32d32fa, 0e8bee6 and
2f72910, every buffer equal to the reference model.

## Out of context

The merge was timed alone with `make ooc TOP=timestamp_merge FREQ=100
BUILD=build UNIT=seedN PNR_OPTIONS="--placer static --threads 2 --router
router2 --router2-alt-weights --seed N"`, the options of the earlier runs,
each from an export of its commit. Every run routed:

| Commit | Seed 1 | Seed 2 | LUT4 after packing |
|---|---|---|---|
| 684a9f8 (earlier record) | 44.51 | stopped in routing | 26,641 |
| 8d1ad0b | 42.95 | 42.20 | 26,537 |
| 8db247c | 47.74 | not run | 24,359 |
| e046e0f | 48.59 | not run | 22,608 |
| 32d32fa | 47.63 | 46.05 | 22,228 |
| 0e8bee6 | 47.83 | 42.60 | 22,093 |

0e8bee6, seed 1:

```
Info: 3.96 ns logic, 16.95 ns routing
ERROR: Max frequency for clock 'clk': 47.83 MHz (FAIL at 100.00 MHz)
```

Its limiting path, 20.91 ns, starts at loop copy 0, passes the copy's voter
and the pop select of a stream's operands into the upper-bit compare with
the release key (12 carry cells), and from there through the order terms and
the result LUT of copy 0 into a result flip-flop. The compares with the
release key are half as long as before, and on seed 1 the merge is 11%
faster than 8d1ad0b and 7% faster than 684a9f8, but it still misses 100 MHz
and the 75 MHz decode clock. On seed 2, 0e8bee6 is limited by the output
record instead (23.48 ns): the net from the voter of loop copy 0 to the
record build takes 8.02 ns on that placement. That is still above the 42.20
MHz of 8d1ad0b on seed 2, and 32d32fa, which differs by one status bit,
reached 46.05 MHz on the same seed.

## What is left

The remaining cells are spread thin. The eight stream bounds take about
4,200 LUT4 (entry select by the pop, two parity checks, the watermark check,
classification and the release-key compares), the pair compares 1,344 carry
cells, the output record about 1,100 LUT4, and each control copy about 700
LUT4 for its release key's next value. The triplicated registers hold 933
bits a copy, each with three voters and a mismatch compare in one copy.
Reaching 14,000 needs a change of structure, for example comparing only the
low timestamp bits with each bound's upper bits related to a separate upper
base. Relating them to the release key alone deadlocks when every live
stream is above it, as at capture start and after each carry into bit 24, so
the base needs its own update rule, and the fold across a carry in 3 cycles
that the unit test checks limits how late that update may come.

Not run: `make check` as a whole, the rate runs, fault injection (no test
upsets the merge's control state), hold, seeds 3 and 4, and the top-level
and whole-image runs on the other intermediate commits.
