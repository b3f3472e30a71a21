# Record path checks and trigger unit timing

This record covers the checks added to the record path between the merge
and the SDRAM word, and the timing of the trigger unit, the record FIFO's
read side and the SDRAM capture unit after them. The commit before the
work is 433a08f.

## Checks of the record path

At 433a08f the record's byte parity already passed through the trigger
unit's decision, queue and output registers into the record FIFO, and from
the record FIFO's output register into the capture unit, and both units
checked it as they encoded the record. Three places were still open, and
one crossing passed through logic:

- The trigger unit formed a record's flags from the compare register as the
  record moved on. An upset there in that cycle reached the filter bit, the
  kind and the core unchecked, so the record could be dropped, or taken as a
  TIMEBASE or EPOCH, without a mark.
- The control took the upper timestamp bits from a TIMEBASE in the decision
  register without a check, so an upset there gave all three copies wrong
  bits, and the unit's own TIMEBASE carried them unmarked.
- The capture unit's input registers hold their words with SECDED, but the
  control copies took the kind, time and upper bits of the oldest record
  through one multiplexer with no check. A wrong field gave a wrong block
  TIMEBASE, encoded afresh, or a wrong trigger position.
- The trigger unit's capture_done left a LUT into done_sync in sdram_clk.

Each control copy now notes a record's filter decision, kind, core and
ranges in its own flags as the record enters the compare register. A
failure first seen in the cycle that the record moves on reaches the record
FIFO as a failing parity. The upper bits are taken only from a TIMEBASE
whose payload bytes pass their parity in the decision register, and
otherwise the unit's own TIMEBASE is written marked until one passes. The
capture unit keeps each record's byte parity beside it in the input
registers, and every copy checks the fields it takes. A failed time or
upper byte marks the block TIMEBASE built from it, and a failed kind byte
sets no trigger position. capture_done leaves a register in decode_clk. The
rules are in the specification (Trigger and filter, Record path).

## Trigger unit timing

At 433a08f the worst paths ran from a vote of the table repair's words
taken out through the search for the lowest flagged word into the read
address (seed 3), and from the control votes through the decision into the
state (seeds 1, 2 and 4). A count of LUT levels between flip-flops on the
flattened netlist of the run, made with a short script that is not in the
repository, gave 10 for both:

    Info:   clk-to-q  0.46  0.46 Source u_ctrl.gen_copy[0].copy.q_TRELLIS_FF_Q_170.Q
    Info: 2.54 ns logic, 8.68 ns routing
      clk                100.00     89.10  FAIL (misses by 10.90 MHz)

Each change took the worst path of the run before it, and most of them a
LUT level or two. The repair's flagged words are registered ahead of its
search, which now runs in groups of four. The written word is chosen from
the votes alone, without the tests that only decide whether a word is sent,
and a simulation check compares that choice with the step's. The count
tests sit in a kept instance, so synthesis no longer builds them around the
vote of the reload flag. The tests of the remaining count for 1 and 2 are
control flags, checked against the count in simulation. The bound loads in
every cycle of a note's wait, the reload's pretrigger flag follows the
start, the repair's write is noted a cycle ahead, and the match table's
store is chosen from the repair's phase alone. The counter store encodes
the two halves of its sum apart. The counter store, the match table and the
record FIFO take the SECDED status from a one-hot test of the syndrome,
where synthesis had built the package's bit count as a carry chain. Each
of these keeps every copy's own next-state logic, and
`scripts/tmr_check.py` passes on the image.

The release key was also loaded in three parts, each from its own copy's
step, to split its enable. With one copy's decision flags upset, such a key
could mix bytes of two records with every byte's parity intact, and taking
both changes of 5d418cd out of 54bb894 gave 89.11, 94.44 and 89.79 MHz on
seeds 1 to 3, no worse. The last commit loads the key from copy 0's step
again. Its worst paths run from the compare register and the input stage
through the match compares into the compare results (seeds 1 and 4), from
the compare register's replay vote through its load into the input stage's
enables (seed 2), and from a vote through the decision into the state
(seed 3), nine LUT levels or fewer with 8.3 to 9.7 ns of routing:

    Info:   clk-to-q  0.46  0.46 Source u_ctrl.gen_copy[0].copy.q_TRELLIS_FF_Q_3.Q
    Info: 1.71 ns logic, 9.69 ns routing
      clk                100.00     87.72  FAIL (misses by 12.28 MHz)

A next state formed for both outcomes of the take and chosen by it (the
take settles last) was tried on the last commit. It added 96 LUT4 and left
the deepest path at 9 levels by the netlist count, so it was not placed and
not kept.

| Commit | Change | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| 433a08f | before | 8,790 | 800 | 5,255 | 92.42 | 89.10 | 91.57 | 81.05 |
| 513eb2d | repair search, written word choice, new checks | 8,864 | 800 | 5,307 | 85.06 | 78.79 | 88.71 | not run |
| 6f5f524 | count tests kept apart | 8,860 | 802 | 5,307 | 96.51 | 97.28 | 95.99 | 82.89 |
| 5d418cd | bound from copies 1 and 2, key in three parts | 8,827 | 802 | 5,311 | 93.88 | 86.83 | 92.24 | not run |
| 55062aa | count flags | 8,841 | 800 | 5,317 | 93.13 | 92.82 | 89.87 | not run |
| 8937a41 | bound loaded while a note waits | 8,854 | 800 | 5,317 | 94.36 | 94.40 | 96.89 | not run |
| 54bb894 | pretrigger flag from the start | 8,836 | 800 | 5,317 | 88.63 | 94.30 | 85.48 | not run |
| 0710932 | entry flags in every copy | 8,863 | 800 | 5,350 | 88.25 | 93.96 | 89.03 | not run |
| 3b72f53 | repair write noted ahead, sum encoded in halves | 8,798 | 802 | 5,351 | 90.73 | 88.72 | 80.26 | not run |
| 5be6bbc | SECDED status from a one-hot test | 8,821 | 800 | 5,351 | 88.39 | 90.20 | 92.72 | 95.10 |
| 089f33d | store chosen from the repair's phase | 8,794 | 800 | 5,351 | 96.53 | 94.98 | 100.38 | 91.38 |
| 7d94ddb | release key from copy 0 again | 8,796 | 800 | 5,345 | 94.79 | 87.72 | 97.80 | 95.37 |

Achieved frequencies are in MHz against 100 MHz, from `make timing-trigger
TRIGGER_SEEDS="1 2 3" TRIGGER_JOBS=3` on an export of each commit, and
`make trigger-seed-4` for seed 4. LUT4, CCU2C and FF are the synthesis
totals of that run. Seed 5 gave 91.20 MHz at 6f5f524, 91.94 at 5be6bbc,
98.89 at 089f33d and 98.27 at 7d94ddb. 7d94ddb was timed from an export of
its tree before a rewording of its message (7bf008d). From one commit to
the next the same seed moved by up to 12 MHz while the deepest path fell,
so a single commit's figures say little about its own change. The changes
were kept for their LUT levels, which the netlist count shows directly.

## Record FIFO and capture unit timing

`make timing-record-fifo SEED=n` and `make timing-sdram SEED=n` were run on
exports of 433a08f and 5be6bbc (133 MHz), and seed 1 of the capture unit on
54bb894, whose capture unit is the same. Neither unit changed after
5be6bbc.

| Unit | Commit | LUT4 | CCU2C | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| record FIFO rd_clk | 433a08f | 1,350 | 60 | 124.08 | 125.14 | 113.95 | 115.79 |
| record FIFO rd_clk | 5be6bbc | 1,352 | 60 | 131.70 | 118.64 | 124.83 | 127.29 |
| record FIFO wr_clk | 433a08f | | | 148.57 | 146.95 | 152.49 | 153.12 |
| record FIFO wr_clk | 5be6bbc | | | 137.87 | 138.41 | 145.12 | 156.96 |
| capture | 433a08f | 3,050 | 140 | 105.00 | 113.55 | 119.65 | 106.45 |
| capture | 5be6bbc | 3,152 | 140 | 124.86 | 110.90 | 117.88 | 112.93 |

## Sizes in the image

The image was synthesized with `flow/synth.py` as `make synth` runs it,
with fewer jobs at a time:

| Instance | Commit | LUT4 | CCU2C | FF |
|---|---|---|---|---|
| core.trigger | 433a08f | 8,773 | 800 | 5,255 |
| core.trigger | 7d94ddb | 8,736 | 800 | 5,345 |
| core.records | 433a08f | 1,363 | 62 | 675 |
| core.records | 7d94ddb | 1,348 | 60 | 675 |
| core.sdram | 433a08f | 3,038 | 140 | 1,282 |
| core.sdram | 7d94ddb | 3,168 | 140 | 1,288 |
| image | 433a08f | 65,767 | 4,286 | 33,895 |
| image | 7d94ddb | 65,875 | 4,284 | 33,991 |

`scripts/tmr_check.py` on the image netlist passes 170 of 170 at 433a08f
and 171 of 171 at 7d94ddb, with 3,105 and 3,110 triplicated bits.

## Checks run

On 7d94ddb `make test-trigger` passes 18 of 18 cases and catches its four
planted faults, and `make test-sdramcapture` passes 11 of 11 with two block
TIMEBASE words expected marked, and catches its five planted faults, among
them a copy that never marks a block TIMEBASE. `make test-recordfifo`
passes on three seeds and catches its planted fault. `make test-top` passes
26 of 26 and `make test-top-decode-reset` passes with both bad runs caught,
so the TRIGGER after a decode reset takes the kept key. `make lint` (65
files) and `make lint-top` are clean, and `make model-test` passes 573 of
573. `make test-four-state` passes (23 outputs known after reset, and the
planted copy caught). The two new simulation checks of the trigger unit
failed once each on a copy of the RTL with a planted fault (a written word
chosen without the TIMEBASE flag, and a flag for 2 that never set), and
neither copy was kept.

## What failed or was not checked

The trigger unit still misses 100 MHz alone on every seed at the last
commit (one seed of four met it at 089f33d). The record FIFO's read side
misses 133 MHz on every seed, and so does the capture unit. The new rules
of the trigger unit's compare and decision registers and of the capture
unit's field checks have no directed test of their own apart from the two
marked block TIMEBASE words, and the upset sample was not run on this RTL.
The capture unit's input registers are distributed RAM, so the flip-flop
campaign still cannot upset them. The flags of control copy 0 steer the
written word, so an upset of copy 0's decision flags can still drop or
change a word for one cycle. No image was placed and routed, so the
crossing check did not see the registered capture_done.
