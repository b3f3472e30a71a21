# Timestamp merge out of context

The merge was timed alone with `make ooc TOP=timestamp_merge FREQ=100
BUILD=build UNIT=<run> PNR_OPTIONS="--placer static --threads 2 --router
router2 --router2-alt-weights --seed N"`: `flow/synth.py` with the hierarchy
kept and `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA554
--speed 7 --out-of-context --freq 100`, a third above the 75 MHz decode
clock. A second seed of the same netlist was placed by nextpnr with the same
options. The machine ran at a load average of 20 to 47 on 15 cores, so most
runs were stopped once the estimate after placement was known, and only the
runs marked routed went to the end.

## Where the LUTs went

The merge before this change (commit 1f08770) was synthesized with
`read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut` and `stat` per module:

| Part | Instances | LUT4 | CCU2C | FF |
|---|---|---|---|---|
| stream bounds (`merge_stream`) | 8 | 7,184 | 198 | 288 |
| bound copies (`merge_hold`) | 24 | 1,608 | 0 | 1,608 |
| bound and status voters (`tmr_vote`) | 10 | 976 | 0 | 0 |
| control copies (`merge_control`) | 3 | 3,687 | 696 | 0 |
| control registers (`tmr_reg`) | 3 | 3,103 | 0 | 1,998 |
| matrix and output (`timestamp_merge`) | 1 | 2,871 | 1,376 | 72 |
| total | | 19,429 | 2,270 | 3,966 |

Over half of the logic sat in the per-stream bounds and their three copies,
each copy with its own release select, and a third in the triplicated
control state (665 bits, the status counters included) and its next-state
logic.

## Cause and fix

Each control copy took its release decision from bounds that were voted,
compared and selected in the same cycle, and the decision then popped the
bank and reloaded every bound. The loop ran from a voter through the
candidate search into the bound select of all eight streams, 72 to 86%
routing across a block of a third of the device.

The merge now forms the bounds from the bank's head, next entry and entry
after next, compares them once and registers every result in three
flip-flops, one per control copy. Each copy takes the choice for the next
cycle from its own vote of the results, and the banks are popped from the
choice register. Stall timers, status counters and the output queue are out
of the release loop. The same synthesis of commit f53e27e splits as follows:

| Part | Instances | LUT4 | CCU2C | FF |
|---|---|---|---|---|
| bounds, matrix and output queue (`timestamp_merge`) | 1 | 7,271 | 2,420 | 1,176 |
| release loop copies (`merge_control`) | 3 | 4,920 | 48 | 0 |
| triplicated registers with voters (`tmr_reg`) | 15 | 4,499 | 0 | 3,090 |
| status counters (`merge_status`) | 3 | 705 | 264 | 0 |
| stall timers (`merge_stall`) | 3 | 573 | 408 | 0 |
| output queue control (`merge_output_control`) | 3 | 207 | 0 | 0 |
| total | | 18,175 | 3,140 | 4,266 |

## Runs

| Version | Change | LUT4 | CCU2C | FF | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| before (04e3c35) | per-copy bounds, decision in the cycle | 23,472 | | 3,966 | 58.64 | 57.16 |
| 1 | registered compares, operands picked by the decoded choice | 18,522 | 3,140 | 3,498 | 34.43 (routed) | 27.36 (placed) |
| 2 | pop bit in the choice register, parity off the compare path | 18,414 | 3,140 | 3,834 | 34.83 (placed) | not run |
| 3 (31c87a8) | six compares per pair, the pop picks the results | 25,218 | 5,354 | 3,834 | 29.25 (placed) | not run |
| 4 | voters of its own for every stream | 22,522 | 3,140 | 3,834 | 25.07 (placed) | 28.47 (placed) |
| 5 (2a35aaa) | version 2 with the stalled-bound fix, timestamps compared with less-or-equal | 21,739 | 3,140 | 3,834 | 28.53 (placed) | 29.83 (placed) |
| 5, ports registered | version 5 in a harness that registers every port | 21,843 | 3,140 | 3,834 | 29.37 (placed) | not run |
| 7 (f53e27e) | 51-bit less-than on the whole key | 18,165 | 3,140 | 4,266 | 30.25 (placed) | 36.36 (routed) |

LUT4, CCU2C and FF are Yosys `stat` counts of the netlist that was placed
(the `units/top.json.stat` of each run). For version 7, nextpnr packed
24,595 LUT4 with the carry cells. The harness of the registered run is a
scratch file that was not committed. The "before" row is the last run of
the earlier record, made with the unit's own timing target (Yosys without `-nowidelut`); its seeds 3 and 4
gave 59.14 and 56.50 MHz. A placed figure is nextpnr's estimate after
placement, which came within 1% of the routed result for version 1 and
22% below it for version 7, seed 2. Version
6 (169f1be) adds two watermark registers to version 5 and was not timed.

Version 1, seed 1, routed:

```
Info:     Total LUT4s:     24952/83640    29%
Info:      Total DFFs:      3498/83640     4%
ERROR: Max frequency for clock 'clk': 34.43 MHz (FAIL at 100.00 MHz)
```

Its limiting path, 29.05 ns, starts at a flip-flop of the choice register,
passes the voter of copy 0 and the decode of the pop, and then spends 10.0 ns
on one net to the operand select of a stream's after-next entry. From there
it runs through the key select into a 51-bit compare chain and three levels
of the ordering logic into a result flip-flop. The pop of every stream
selected about 150 operand bits, placed across the whole matrix.

Version 7, seed 2, routed (estimate after placement 28.53 MHz):

```
Info:     Total LUT4s:     24595/83640    29%
Info:      Total DFFs:      4266/83640     5%
ERROR: Max frequency for clock 'clk': 36.36 MHz (FAIL at 100.00 MHz)
```

Its limiting path, 27.5 ns with 23.5 ns of routing, starts at a flip-flop of
control copy 0, passes the copy's voter and three levels of a stream's bound
classification (state, stall flag, head valid), then takes 5.7 ns of routing
to the release-key compare of stream 4. The compare's result passes four
levels of the ordering logic into a result flip-flop of copy 1. No net on it
is long by itself; the path crosses the block four times.

The attempts after version 1 each took a different cause:

* Version 2 kept the choice's pop as a flip-flop bit of its own, so that one
  voter drives the operand select, and moved the parity checks off the
  compare path. The estimate rose by 1% on seed 1.
* Version 3 removed the operand select from the compare path altogether by
  comparing all six entry pairs that a pop can bring forward, so the pop
  only picks registered results. The carry cells rose by 70%, routing began
  with 21,590 overused wires, and the estimate fell to 29.25 MHz.
* Version 4 gave every stream voters of its own for the control it reads, so
  that no voter drives the whole matrix. The voters added 4,100 LUT4 and the
  estimates fell to 25.07 and 28.47 MHz.
* Version 7 compares whole 51-bit keys with less-than. Version 5 compared
  the 48-bit timestamps with less-or-equal, which Yosys mapped to a carry
  chain and a separate equality per comparison, 3,560 LUT4 more.

The registered harness gave the same estimate as version 5 (29.37 against
28.53 MHz), so the unplaced ports of the out-of-context run are not the
cause. Routing of version 5, seed 1, was stopped at iteration 155 with 2,581
wires still overused.

## What failed

The merge misses 100 MHz on every run, and also its 75 MHz clock, with 29%
of the device's LUT4 after packing. The best routed figure is 36.36 MHz
(version 7, seed 2), against 56.50 to 59.14 MHz before the change. Its LUT4
count fell from 19,429 to 18,175 in the same synthesis, while its carry
cells rose by 870. What limits every version is the spread of the bound
classification and the compares across the block against a one-cycle path
from the control registers back into the registered results, 80 to 86% of
it routing. The estimate of version 5, seed 2, after placement has about 600
endpoints with a slack between -17 and -23.5 ns against the 10 ns period, so
no single path dominates. A further step would narrow the compares (the
upper timestamp bits change only at a fold), register the classified bounds
before they are compared, and keep the matrix in a region of its own.

Not run: seeds 3 and 4 of any version, routing of versions 2 to 6 and of
version 7 on seed 1 (stopped at iteration 355 with 414 wires overused), hold (nextpnr-ecp5 reports none out of
context). Commit 6d4e3e3 changes only the reload count and was not timed.

## Per-copy compare level

The netlist check that refuses logic shared between the copies of a
triplicated group found 360 cells in `core.merge.gen_copy[*].compare`: every
compare result and stream flag was made by one LUT that fed the result
flip-flop of all three copies. The check was run on the synthesis of commit
a4788c1 with the version of `scripts/tmr_check.py` that carries that test
(commit 0c35298, run from a scratch copy because this branch holds the
earlier version).

Commit 7313675 stops the shared logic one level short. For each order result
it gives the 51-bit compare, a flag that says whether the compare decides and
the value when it does not, and for each stream the terms of its flags before
a record below the release key becomes a discard. Each copy finishes them in
a kept instance of its own (`merge_result`, one LUT4 per result bit) before
its result register. The same check on the full synthesis of 7313675 no
longer names the merge: 2 of 81 groups share next-state logic (the parser
window and the SDRAM capture), against 3 of 81 before. On the merge's own
out-of-context netlists the check gives "1 of 5 groups share next-state
logic" (360 cells) for a4788c1 and "0 of 5" for 7313675 and 684a9f8. The
merge testbench log is the same before and after the commit.

The two versions were synthesized by the out-of-context flow above and split
with `stat` per module:

| Part | a4788c1 LUT4 | 7313675 LUT4 | 684a9f8 LUT4 |
|---|---|---|---|
| bounds, matrix and output queue (`timestamp_merge`) | 7,288 | 7,327 | 7,327 |
| release loop copies (`merge_control`, 3) | 4,920 | 5,412 | 5,817 |
| compare result copies (`merge_result`, 3) | | 1,080 | 1,080 |
| total | 18,192 | 19,806 | 20,211 |

CCU2C (3,140) and flip-flops (4,266) are the same in all three. Of the 1,614 LUT4
added, 1,080 are the copies' own result level and 492 are in the release
loop copies, which since a4788c1 also check the chosen head again in the
releasing cycle and end the drain on empty banks (commits 956830b and
9c0a6fa).

| Commit | Change | LUT4 | Seed 1 | Seed 2 |
|---|---|---|---|---|
| a4788c1 | before these changes | 18,192 | 43.51 (routed), 38.70 (placed) | not run |
| 7313675 | drain end, head check in the releasing cycle, per-copy result level | 19,806 | 38.34 (routed), 35.16 (placed) | stopped during placement |
| 684a9f8 | every head checked in each copy, the choice picks the result | 20,211 | 44.51 (routed), 36.70 (placed) | 35.25 (placed) |

All runs used the options at the top of this record. The seed 2 runs took
the seed 1 netlist straight into `nextpnr-ecp5` with `--seed 2`. nextpnr
packed 26,641 LUT4 for 684a9f8, 31% of the device.

The routed run of 7313675 reports:

```
Info: 2.96 ns logic, 23.12 ns routing
ERROR: Max frequency for clock 'clk': 38.34 MHz (FAIL at 100.00 MHz)
```

Its limiting path, 26.08 ns, runs from a flip-flop of loop copy 1 through
the voter of copy 0 and the decode of the chosen stream into the check of
the chosen head in the releasing cycle, and from there through the epoch and
release-key next state into a loop flip-flop of copy 0. The select of the
chosen head and its parity tree sat behind the voted choice. Commit 684a9f8
checks all eight heads in each copy straight from the bank registers and
lets the choice pick the result.

The routed run of 684a9f8, seed 1, reports:

```
Info: 3.16 ns logic, 19.31 ns routing
ERROR: Max frequency for clock 'clk': 44.51 MHz (FAIL at 100.00 MHz)
```

Its limiting path, 22.47 ns, starts at loop copy 1, passes the voter of
copy 0 and the bound classification of stream 5 (stall flag), the shared
order terms and the result LUT of copy 2 into a result flip-flop of that
copy. The limiting path of a4788c1 (22.98 ns) took the same classification
into a release-key compare chain and the ordering logic. On seed 1 the merge
with all three changes is 2% faster than before them, and the per-copy
result level is not on the limiting path. It still misses 100 MHz and the
75 MHz decode clock, as before.

Not run: a second routed seed of any of the three commits (routing of
684a9f8, seed 2, was stopped at iteration 398 with one wire still
overused), seeds 3 and 4, and hold.

## After the size cut

The merge's size cut (see the run record Timestamp merge size) shortened
the compares and moved the key select. The merge was timed again with the
options at the top of this record, each run from an export of its commit,
and every run below was routed to the end:

| Commit | Change | Seed 1 | Seed 2 | LUT4 after packing |
|---|---|---|---|---|
| 8d1ad0b | before the cut | 42.95 | 42.20 | 26,537 |
| 8db247c | shared upper-bit compares, one-hot key select | 47.74 | not run | 24,359 |
| e046e0f | stall timers counting down, head check once, stream flags decoded in the choice | 48.59 | not run | 22,608 |
| 32d32fa | one discard incrementer, output timestamp from control copy 0 | 47.63 | 46.05 | 22,228 |
| 0e8bee6 | mismatch count from the registered flag | 47.83 | 42.60 | 22,093 |

The limiting path of 8d1ad0b, seed 1 (23.28 ns, 20.12 ns of it routing),
runs from loop copy 1 through the voter of copy 0, the pop select of a
stream's entry and its parity check into the reload count of status copy 2.
That of 0e8bee6, seed 1 (20.91 ns, 16.95 ns routing), runs from loop copy 0
through its voter and a stream's operand select into the upper-bit compare
with the release key and on through the order terms into a result flip-flop
of copy 0. On seed 2, 0e8bee6 is limited by the output record instead (23.48
ns, 20.73 ns routing): the net from the voter of loop copy 0 to the record
build takes 8.02 ns, and the record then passes ten LUTs into the output
queue's RAM, still above the 42.20 MHz of 8d1ad0b on that seed. The merge
still misses 100 MHz and its 75 MHz clock on every run.

Not run: seeds 3 and 4, hold, and a second seed of 8db247c and e046e0f.
