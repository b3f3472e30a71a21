# Size of the trigger unit and the SDRAM side

The trigger and filter unit and the SDRAM capture unit with its record FIFO
were cut in size without removing a function, a check or a triplicated
group. The unit totals below come from `make synth` (whole image, partitioned,
`synth_ecp5 -nowidelut`), read from `build/synth/utilization.txt`, on commit
8d1ad0b before and commit 07fb32b after. Commit 8bdf463 after it restores a
comment and leaves the logic as it is. A logic cell is a LUT4, and a CCU2C
counts as two.

## Where the cells went

The split per module comes from a scratch synthesis of each unit alone on
the RTL of commit 8d1ad0b: `read_slang --keep-hierarchy`, `setattr -mod -set
keep_hierarchy 1` on `trigger_counter`, `trigger_match_table`, `skid_buffer`
and `sdram_capture_decide` (which are flattened in the project's flow),
`synth_ecp5 -nowidelut` and `stat`. Its totals are within 3% of the
project's.

| Unit | Part | LUT4 | CCU2C | FF | Logic cells |
|---|---|---|---|---|---|
| trigger | `trigger_filter` itself | 2,791 | 648 | 1,252 | 4,087 |
| trigger | match table (`trigger_match_table`) | 2,210 | 0 | 1,050 | 2,210 |
| trigger | 25 event counters (`trigger_counter`) | 325 | 400 | 850 | 1,125 |
| trigger | control group `u_ctrl`, 170 bits (`tmr_reg`) | 795 | 0 | 510 | 795 |
| trigger | match table control, 33 bits (`tmr_reg`) | 144 | 0 | 99 | 144 |
| trigger | input and output skid buffers with their control | 196 | 0 | 312 | 196 |
| SDRAM | `sdram_capture` itself | 1,901 | 231 | 468 | 2,363 |
| SDRAM | decisions, three copies (`sdram_capture_decide`) | 273 | 0 | 0 | 273 |
| SDRAM | control group, 190 bits (`tmr_reg`) | 893 | 0 | 570 | 893 |
| SDRAM | record counter group, 32 bits (`tmr_reg`) | 138 | 0 | 96 | 138 |
| records | `record_fifo` itself | 631 | 0 | 507 | 631 |
| records | read control group, 8 bits (`tmr_reg`) | 34 | 0 | 24 | 34 |
| records | `async_fifo` and its groups (not part of this work) | 866 | 60 | 336 | 986 |

To find what the flat parts hold, single functions were removed from a copy
of the RTL of commit 8d1ad0b (of commit 803ffa9 for the filter ranges and
the watermark parity checks) and the unit was synthesized again alone. The
difference in logic cells is the cost of that function. These runs are
measurements only, and none of them was kept.

| Function removed | Logic cells |
|---|---|
| watermark tree: seven 49-bit compares and their selects | 720 |
| watermark change detect, eight 48-bit compares | 293 |
| watermark parity checks | 134 |
| four filter ranges, eight 32-bit compares | 370 |
| eight match entries, sixteen 32-bit compares (carry cells only) | 512 |
| match table syndromes of the 16 stored words | 801 |
| match table read multiplexer | 570 |
| match table correction | 216 |
| trigger control, next state of copies 1 and 2 | 874 |
| trigger control fields `bound` and `tail_upper` cut to one bit | 591 |
| SDRAM control, next state and decisions of copies 1 and 2 | 1,145 |

Every compare runs at the width of its field in the specification (32-bit
addresses, 48-bit timestamps, 32-bit counts and event counters that
saturate at 0xFFFFFFFF), and no counter is wider than its register. The carry
cells of the trigger unit are the 25 event counters (400), the match and
filter compares (384), the watermark tree (168), the two bound compares (48)
and the three copies of the remaining count (48). Each of the SDRAM unit's
control copies cost about 570 logic cells of next state and decisions.

## Changes

The event counters took their saturation from a 32-input AND of the count.
They now take it from the carry out of a 33-bit increment, which is one more
carry cell. Each counter drops from 45 to 37 logic cells, and its count and
its clear behave as before.

Each trigger control copy selected its remaining count from the pretrigger
count, the post-trigger count and its own decrement. Every load in the cycle
of a start takes the pretrigger count and every other load the post-trigger
count, so that choice depends on the start input only. It is made once, and
each copy now selects between it and its own decrement. The copies still
decide the load from their own votes.

The SDRAM capture unit held the {row, bank} of the row opened ahead as 15
bits of its control group, updated in each copy by a row increment at the
last column, at recovery and at a start. That field always equals the row
after the pointer's, so it is now formed once from the voted pointer where
the ACTIVE command is built. The field, its voters and two row increments per
copy are gone. The descriptor state holds only the codes 0 to 3 and is kept
in 2 bits of the group instead of 8. The column flags compared the column
against 3, 4, 999 and 1000 with carry chains in every copy, and are now
written as plain logic. The flags of the recovered pointer are formed once
and registered for the three copies, since the pointer word lands two
cycles before its copy is judged. The control group shrinks from 190 to 169
bits.

The record FIFO's read-ahead queue of four encoded words shifted toward slot
0, with a multiplexer on every bit of three slots. It is now distributed RAM
written at a tail slot and read at a head slot, and the head is a new 2-bit
field of the triplicated read control. The words stay encoded, so SECDED
covers them as before. This trades 203 LUT4 and 282 flip-flops for 18
`TRELLIS_DPR16X4`.

## Tried and not kept

Reading the match table through a one-hot AND-OR saved about 40 logic cells
(commit 803ffa9, timed at 989db6b), but the read became the unit's worst path, six LUT levels
from the repair's voted state into the read register:

    Info: 2.12 ns logic, 10.58 ns routing
    ERROR: Max frequency for clock 'clk': 78.74 MHz (FAIL at 100.00 MHz)

Seed 2 gave 81.53 MHz, and commit 07fb32b reverts it. Forming the trigger's
`tail_upper` from the upper bits and the decision and queue registers instead
of holding it in the control group cost 33 cells more than it saved. Nine
event counters that never count in the same cycle (NOT_FORWARDED_COUNT and
the eight FILTER_DROP_COUNT) sharing one increment cost 44 cells more, the
selection of the counts outweighing the carry cells. A 3-bit trigger source
and a shared zero test for the end of the count came out 25 cells larger
each.

## Results

| Instance | LUT4 | CCU2C | FF | Logic cells | Target |
|---|---|---|---|---|---|
| core.trigger, 8d1ad0b | 6,430 | 1,048 | 4,049 | 8,526 | |
| core.trigger, 07fb32b | 6,143 | 1,073 | 4,049 | 8,289 | 5,000 |
| core.sdram, 8d1ad0b | 3,156 | 232 | 1,134 | 3,620 | |
| core.sdram, 07fb32b | 2,892 | 141 | 1,074 | 3,174 | |
| core.records, 8d1ad0b | 1,490 | 60 | 867 | 1,610 | |
| core.records, 07fb32b (and 18 `TRELLIS_DPR16X4`) | 1,300 | 60 | 585 | 1,420 | |
| core.sdram and core.records, 8d1ad0b | 4,646 | 292 | 2,001 | 5,230 | |
| core.sdram and core.records, 07fb32b | 4,192 | 201 | 1,659 | 4,594 | 4,000 |

The whole image went from 65,966 LUT4 and 6,018 CCU2C to 65,298 and 5,952,
and from 107 to 125 `TRELLIS_DPR16X4`. The bank array and the trace capture,
whose RTL did not change, came out 82 LUT4 larger and 9 smaller, which is
the spread that a change elsewhere in the elaborated design brings to a
partition's synthesis. `make tmr-check` at 8bdf463 repeated the synthesis
with the same counts and fails only on `core.parser.window` with 5 shared
cells, as on 8d1ad0b. The SDRAM control group has 507 flip-flops and 507 voters (570
before), and the record FIFO's read group 30 (24 before).

At 07fb32b `make test-trigger` passes 13 of 13, `make test-recordfifo` 3 of
3 seeds with 9 tests each, and `make test-top` 14 of 14 cases. `make lint` is
clean.

`make timing-trigger` (seeds 1 to 4 at 100 MHz, two at a time) was run on
07fb32b in the worktree and on 8d1ad0b from an export of that commit with
its own build folder. The achieved frequencies in MHz are:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 8d1ad0b, before | 89.33 | 89.49 | 89.21 | 82.64 |
| 989db6b, one-hot table read | 78.74 | 81.53 | not run | not run |
| 07fb32b, after | 89.13 | 87.51 | 89.90 | 88.04 |

Seeds 1 and 2 are 0.20 and 1.98 MHz slower than before, seeds 3 and 4 0.69
and 5.40 MHz faster, and the slowest seed rose from 82.64 to 87.51 MHz. On
both commits the worst paths are of the kinds that the run record "Trigger
unit out of context" describes: from a control vote through the decision into a control copy
(seeds 1 to 3 after) or the output stage (seed 3 before), and from the
repair's voted state into its read path (seed 4). Seed 2 before ran through
a match compare. No worst path runs through the event counters. Seed 2 at
07fb32b:

    Info:   clk-to-q  0.46  0.46 Source u_ctrl.gen_copy[0].copy.q_TRELLIS_FF_Q_166.Q
    Info: 2.33 ns logic, 9.10 ns routing
    ERROR: Max frequency for clock 'clk': 87.51 MHz (FAIL at 100.00 MHz)

Single seeds move by several MHz with small changes of the netlist. The
netlist of 07fb32b without the shared count load (an export of 07fb32b with
commit 989db6b undone, 8,364 logic cells alone) gave 83.22, 81.17, 89.16 and
90.95 MHz on seeds 1 to 4.

`make timing-sdram SDRAM_SEED=1` and `SDRAM_SEED=2` (133 MHz, two at a
time), in the same way, give:

| Commit | TRELLIS_COMB | Seed 1 | Seed 2 |
|---|---|---|---|
| 8d1ad0b, before | 3,854 | 79.67 | 90.84 |
| 07fb32b, after | 3,287 | 96.33 | 91.22 |

The worst path before and after runs from a control copy's vote through the
run decision into that copy's next state. The row opened ahead, now formed
from the voted pointer, is not on it. The capture unit's RTL at 8d1ad0b is
that of commit dfbbf25, for which the known-issues list gives 82.29 MHz on
seed 1. This run gave 79.67 MHz, and the difference was not traced.

`make timing-record-fifo SDRAM_SEED=1` and `SDRAM_SEED=2` (both clocks at
133 MHz) give:

| Commit | TRELLIS_COMB | rd_clk seed 1 | rd_clk seed 2 | wr_clk seed 1 | wr_clk seed 2 |
|---|---|---|---|---|---|
| 8d1ad0b, before | 1,672 | 96.66 | 113.46 | 145.20 | 133.92 |
| 07fb32b, after | 1,578 | 106.91 | 119.77 | 145.10 | 140.90 |

The packed count includes the cells that the distributed RAM takes, so the
queue in RAM saves 94 packed cells where the synthesis count shows 190
logic cells. The write side is unchanged, and its seed 1 differs by 0.10 MHz. The read side's worst path now
runs from a vote of the queue head through the RAM's read and the overall
parity into the syndrome register:

    Info:   clk-to-q  0.46  0.46 Source gen_copy[2].copy.q_TRELLIS_FF_Q_5.Q
    Info: 2.12 ns logic, 7.23 ns routing
    ERROR: Max frequency for clock 'rd_clk': 106.91 MHz (FAIL at 133.00 MHz)

## What failed or was not run

Neither size target is met. The trigger unit is 8,289 logic cells against
5,000, and the SDRAM capture unit with the record FIFO 4,594 against 4,000.
The record FIFO figure includes `async_fifo`, about 990 logic cells that
belong to another unit. From the measurements above, the trigger unit's
compares (about 980), the match table's syndromes, read multiplexer and
correction (about 1,590), the event counters (925), the watermark tree with
its change detect and parity checks (about 1,150) and the voters of its 203
triplicated control bits (about 940) already add up to about 5,600 logic
cells at the widths the specification gives, before any next-state logic. A
unit of 5,000 therefore needs a function or a protection taken out, or the
specification changed.

The 18 `TRELLIS_DPR16X4` of the record FIFO are not counted as logic cells,
so the packed saving of 94 cells is the fairer figure for the queue.

The trigger unit is 0.20 and 1.98 MHz slower than before on seeds 1 and 2,
though faster on seeds 3 and 4 and on its slowest seed. It still misses 100
MHz on every seed, and the SDRAM capture unit and the record FIFO's read side
still miss 133 MHz. Seeds 3 and 4 of the SDRAM capture unit and the record
FIFO were not run, nor was hold examined beyond nextpnr's own report. The
units were not placed in the whole image, the fault-injection campaign was
not run, and of `make check` only lint, the three tests, synthesis and the
netlist check were run.
