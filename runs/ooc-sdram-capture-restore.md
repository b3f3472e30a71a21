# SDRAM capture unit out of context, restored

The capture unit timed alone had slowed with the scrubber, the descriptor in
the specification's format, the descriptor write after every TRIGGER record,
the read capture at CL + 2 and the read status decoded by compares. At
ea7f01f (RTL of a944870) seed 3 reached 98.56 MHz, below the unit's own
100 MHz clock, where 976148b had reached 101.38 MHz or more on every seed.
At d8d071f every seed of eight reaches 111.74 MHz or more. The target of
133 MHz is still missed on every seed. Every repair is kept, and the ports,
the SDRAM command timing, CL, the capture at CL + 2, the descriptor format
and the scrub rate are unchanged.

Every figure below comes from `make timing-sdram SEED=n`, which runs
nextpnr-ecp5 with `--placer static --threads 1 --router router2
--router2-alt-weights --seed n` and `--out-of-context --freq 133`, five
seeds at a time. d8d071f was run in its worktree, 976148b from an export
of the commit with its own build folder, and the figures of ea7f01f are
read from the reports of the same target on that commit.

## Cause

The worst paths at ea7f01f ran into wide fields of the control copies whose
enables the repairs had lengthened. On seed 3 the path ran from the input
register's read address through the kind byte's parity check and the write
decision into the trigger position of copy 0:

    Info:   clk-to-q  0.46  0.46 Source read_slot_TRELLIS_FF_Q.Q
    Info:    routing  2.18  2.64 Net read_slot (39,47) -> (39,44)
    Info:      logic  0.21  2.85 Source input_word.0.15$DPRAM_COMB3.F
    Info:    routing  1.89  4.74 Net gen_copy[2].own[64] (39,44) -> (40,47)
    ...
    Info:      logic  0.21 10.02 Source gen_copy[0].next_copy_LUT4_Z_183.F
    Info:    routing  0.12 10.15 Net gen_copy[0].next_copy[154] (56,53) -> (56,53)
    Info: 1.71 ns logic, 8.44 ns routing
    ERROR: Max frequency for clock 'clk': 98.56 MHz (FAIL at 133.00 MHz)

Since a later TRIGGER record moves the position, its enable takes the full
parity check of the kind byte, and it also took the first-column test
behind the write decision's vote. Seeds 2, 4 and 8 failed on the same
enables from that vote, and seeds 1 and 5 on upper_time from the recover
and write votes. Seeds 6 and 7 failed from read_syndrome through the
correction into the 64-bit compare of the magic word, six LUTs, and
synthesis had merged the status compares with the correction's compares,
which left the scrub outcome registers seven LUT levels behind
read_syndrome.

The mapping made these paths deeper than their logic needs. Yosys's abc9
maps a module for the best delay of its slowest path and then recovers area
on every other path up to that delay. With the new logic in the unit's one
module the slowest paths were seven LUT levels deep, and the trigger
position, the record times, the decisions and the choice of a descriptor
copy came out five to six levels deep where three or four suffice. The
levels here are counted from flip-flop to flip-flop on the synthesized
netlist, with the vote and the distributed RAM's read as one level each, by
a script that is not in the tree.

## Fix

| Commit | Change |
|---|---|
| 2c68c35 | The magic word is compared a byte at a time into a register, and its flag is set a cycle later, at least five cycles before the copies are judged. The status takes read_syndrome through a kept `sdram_copy_inputs` instance. The decisions `run_record` (a write of a record, not of a block TIMEBASE) and `write_last` (the last descriptor word) are registered with the others. |
| ed5fdd8 | A TRIGGER record's kind byte is checked on its tag and parity bits, since its kind bits have a known parity. The result is the same for every record. |
| 006b3c5 | The descriptor word that arrives is decoded a stage ahead into a one-hot register of copy and word, which gives the field enables. |
| 4d7fa99 | `sdram_capture_record`, one for each copy, forms the next trigger position, triggered, descriptor_due, last_time and upper_time, and `sdram_capture_choose` forms the chosen copy. Both are kept instances, each mapped on its own. |
| d8d071f | `sdram_capture_decide` is kept as well, with the free cycle, the idle reads and the pending write-backs formed inside it. |

The new modules sit in `sdram_capture.sv`, so the testbenches' source lists
take them in. Each copy keeps its own decide and record instance behind its
own vote and input instance. By the same count the trigger position and the
decisions went from six levels to four, upper_time from five to four, the
magic flag from seven to five, and the endpoints at six or seven levels
from 176 to 84. The unit's synthesis alone went from 4,485 to 4,476 LUT4
and from 1,866 to 1,891 flip-flops (283 CCU2C and 38 TRELLIS_DPR16X4 at
both), and the packed design from 5,393 to 5,384 TRELLIS_COMB.

At d8d071f the worst path of the eight seeds, on seed 3, runs from copy 0's
vote of the step through the write data select into the command stage:

    Info:   clk-to-q  0.46  0.46 Source gen_copy[2].copy.q_TRELLIS_FF_Q_139.Q
    Info:    routing  1.82  2.28 Net ctrl_q[139] (49,52) -> (63,45)
    Info:      logic  0.21  2.48 Source gen_copy[0].copy.voted_LUT4_Z_176.F
    Info:    routing  2.57  5.06 Net c[139] (63,45) -> (63,47)
    ...
    Info:      logic  0.21  8.83 Source cmd_data_LUT4_Z_30.F
    Info:    routing  0.12  8.95 Net cmd_data[24] (66,43) -> (66,43)
    Info: 1.29 ns logic, 7.66 ns routing
    ERROR: Max frequency for clock 'clk': 111.74 MHz (FAIL at 133.00 MHz)

## Results

Achieved frequency of `clk` in MHz, target 133 MHz:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 | Worst |
|---|---|---|---|---|---|---|---|---|---|
| 976148b, before the repairs | 109.09 | 102.27 | 119.25 | 114.67 | 101.38 | 104.03 | 107.38 | 103.63 | 101.38 |
| ea7f01f, RTL of a944870 | 100.70 | 109.75 | 98.56 | 110.17 | 101.21 | 103.19 | 109.97 | 107.91 | 98.56 |
| 2c68c35 | 112.06 | 119.33 | 109.90 | 115.90 | 116.01 | not run | not run | not run | |
| ed5fdd8 | 122.12 | 118.06 | 122.14 | 107.08 | 120.80 | not run | not run | not run | |
| 006b3c5 | 117.95 | 115.61 | 118.18 | 106.68 | 109.22 | not run | not run | not run | |
| 4d7fa99 | 127.68 | 115.62 | 119.85 | 105.41 | 117.05 | 124.39 | 100.79 | 122.59 | 100.79 |
| d8d071f | 120.80 | 117.40 | 111.74 | 126.21 | 125.34 | 120.86 | 119.86 | 120.96 | 111.74 |

The intermediate commits were run from a copy of their tree before each was
committed, with the same sources. Their figures move by 10 MHz from seed to
seed with placement, so each one's gain is judged on the paths it removed.

## Checks

Run on d8d071f in its worktree:

| Check | Result |
|---|---|
| `make test-sdramcapture` | 32 passed, 0 failed at the fast and at the slow corner, the five planted faults each fail their own check, and the reset without the handshake is caught |
| `make test-top-sdram` | 3 passed, 0 failed (scrub 8 of 8, reload 4 of 4, sdram_reset 4 of 4) |
| `make test-top-reload` | pass at the fast corner, the corrupted word caught, pass at the slow corner |
| `make test-sdram-scrub-pass` | 7 passed, 0 failed, one pass in 4.1943 s, rows open for 22 to 38 cycles, about 15 minutes |
| `make test-recordfifo` | 3 of 3 seeds passed, the planted fault caught |
| `make test-recordmarks` | 472 passed, 23 failed, exactly the listed miss of known issue 60 |
| `make pnr-sdram-io`, seed 1 | 28 passed, 4 failed, the four failures the S margins, 72 of 72 data pins captured in their I/O tiles, `sdram_core_clk` 113.73 MHz against 100 (111.32 at a944870) |
| `make tmr-check` | 188 passed, 0 failed, 0 of 106 groups share next-state logic, the capture unit's control group 864 flip-flops with 864 voters |
| `make lint` | 69 files clean |

In the image's synthesis (`make synth`, partitioned) `core.sdram` has 4,482
LUT4, 283 CCU2C and 1,891 flip-flops.

The ports were also compared cycle by cycle against a944870 in a
co-simulation of both units side by side, which is not in the tree. It
drives random records with parity failures and marks, starts, holds,
self-refresh, reset requests and restarts with the SDRAM kept, and flips one
or two bits of some read words, with INIT_WAIT 20, REFRESH_INTERVAL 60 and
SCRUB_INTERVAL 9. Each commit above gave the same outputs in every cycle on
6 seeds, and d8d071f on 40 seeds (about 200,000 cycles each, with restores,
trigger moves, corrected and uncorrectable scrub words). A copy of d8d071f
with the TRIGGER kind replaced by the TIMEBASE kind in the record instance's
check differed within the first 510 cycles, in the first capture, on each of
seeds 1 to 3.

## What failed or was not run

The 133 MHz target is missed on every seed, as it was at 976148b. The
intermediate commits were timed on the seeds in the table only, and the
testbenches above ran on d8d071f only. Hold was not examined beyond
nextpnr's own report. The unit was not placed in the whole image, and
`make check`, `make test-top` and the fault-injection campaign were not run.
The paths that now limit the unit are the write data select from copy 0's
vote of the step into the command stage (seeds 3, 6 and 7), the timer
(seeds 2 and 4), the read data's correction into the magic compare and the
copies' fields (seeds 1 and 8) and the trigger flag from the input register
(seed 5), with 6.2 to 7.7 ns of routing on two to six LUTs.
