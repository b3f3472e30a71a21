# SDRAM capture and record FIFO at 133 MHz

The SDRAM capture unit and the read side of the record FIFO were restructured
to reach 133 MHz out of context, a third above sdram_clk. The record FIFO's
read side now reaches it on one seed of four and misses by 0.34 MHz on a
second. The capture unit reaches 97 to 123 MHz and misses on every seed.
Every triplicated group keeps its three copies, each with its own next state
from its vote, and every stored word keeps SECDED.

Every figure below comes from `make timing-sdram SEED=n` and
`make timing-record-fifo SEED=n`, run from an export of the named commit
with its own build folder, three seeds at a time. The targets run
nextpnr-ecp5 with `--placer static --threads 1 --router router2
--router2-alt-weights --seed n` and `--out-of-context`. The commit before
the work is 654a162. LUT4 is the unit's synthesis alone (`Totals` of the
run), and TRELLIS_COMB the packed count.

## Capture unit

Before, every control copy decided and applied its next state in one
cycle: a vote, the run decision and the field selections, eight LUT levels
with the command outputs of copy 0 on the same nets. The worst path on
seed 1 ran from a copy's vote of `refresh_due` through the stop and the run
decision into the copy's input register select:

    Info: 2.12 ns logic, 9.81 ns routing
    ERROR: Max frequency for clock 'clk': 83.79 MHz (FAIL at 133.00 MHz)

The copies now register their decisions as part of their state and apply
them in the next cycle, so that a field's next state is a selection by
voted decision bits. The stop is registered from its causes. Copy 0's
decisions form the command, address and data word in a command stage ahead
of the output registers. A decision other than a write is taken on every
second cycle, marked by a toggling field, and never while a write applies.
Writes follow each other in every cycle, each deciding the next from the
column after its own. The input registers are addressed from flip-flops
that follow copy 0's next state. The first version gated every decision
with a test that no registered decision applies, a 27-input NOR in front of
every decision, which was the worst path at c7fc86c. The toggling field
replaced it at de519ca. The source above is copy 2's registered write
decision, voted in copy 1.

At the commit kept (3ee8cb4, the RTL of 5575617) the worst paths run from
a vote through one to four LUTs into another copy field, with most of the
delay in routing across the unit. Seed 4:

    Info:   clk-to-q  0.46  0.46 Source gen_copy[2].copy.q_TRELLIS_FF_Q_200.Q
    Info:    routing  1.44  2.92 Net ctrl_voted[405] (55,51) -> (63,43)
    Info: 1.50 ns logic, 8.78 ns routing
    ERROR: Max frequency for clock 'clk': 97.29 MHz (FAIL at 133.00 MHz)

Two more changes were measured and not kept (bbb9adb, 5a1536b): the SECDED
status from a table of uncorrectable syndromes with a constant timer
decrement, then the descriptor read syndrome in two registered halves. The
first moved the worst path into the read syndrome's XOR tree, which
synthesis had chained through the other check bits' trees to nine levels.
The second removed that, and the worst paths became one or two LUT levels
with 8.4 to 8.8 ns of routing. Both were slower than the kept RTL, and
commit 3ee8cb4 reverts them. The remaining paths are routing between the
three copies and the datapath that the static placer spreads over the
unit's 3,500 cells, which logic changes inside the unit did not shorten.

The descriptor read took each word a cycle before its data since the
syndrome register was added, so no held capture was restored at start-up.
The new unit testbench found it (a reset in a burst came back IDLE), and
commit 5575617 counts CL + 4 cycles. The held capture is then restored and
read back equal.

## Record FIFO read side

Before, the syndrome and the overall parity were taken from the queue head
through the head's vote and the distributed RAM:

    Info:   clk-to-q  0.46  0.46 Source gen_copy[2].copy.q_TRELLIS_FF_Q_5.Q
    Info: 2.12 ns logic, 6.42 ns routing
    ERROR: Max frequency for clock 'rd_clk': 117.00 MHz (FAIL at 133.00 MHz)

The head word is now registered before the syndrome (eb8232e). The read
enable, formed from the voted queue fill and fed into the FIFO's pointer
logic, now comes from room flags registered for either outcome of the
present cycle's read (cab2826). The loads of the output, syndrome and head
registers are written out flat, the datapath reads copy 0 through a kept
instance so that the copies' next state no longer runs through the
datapath's strobes, and a parity failure of the syndrome register is held
in its own flag that marks the record at the output (208b4db). The worst
path at the commit kept runs from the syndrome register through the status
of the correction into `record_q` and `status_q`, six LUT levels:

    Info:   clk-to-q  0.46  0.46 Source check_syndrome_TRELLIS_FF_Q_1.Q
    Info: 1.71 ns logic, 5.83 ns routing
    ERROR: Max frequency for clock 'rd_clk': 132.66 MHz (FAIL at 133.00 MHz)

Taking that status from a table (bbb9adb) let synthesis fold the syndrome
register's enable into the XOR trees, and the read side fell to 98 to 123
MHz. Passing the check terms through a kept instance (5a1536b) did not
recover it (99 to 109 MHz). Both were reverted.

## Results

Achieved frequency in MHz, per seed:

| Unit | Commit | LUT4 | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| capture | 654a162, before | 2,846 | 3,300 | 83.79 | 84.93 | 93.66 | 88.14 |
| capture | c7fc86c, registered decisions | 3,056 | 3,510 | 103.18 | 100.62 | 96.83 | not run |
| capture | 208b4db, decisions on alternate cycles | 3,053 | 3,507 | 121.61 | 103.47 | 120.51 | not run |
| capture | bbb9adb, status table, not kept | 2,998 | 3,452 | 112.87 | 108.67 | 123.93 | 94.59 |
| capture | 5a1536b, split syndrome, not kept | 3,000 | 3,454 | 101.30 | 108.60 | 108.34 | 101.49 |
| capture | 3ee8cb4, kept | 3,043 | 3,497 | 108.12 | 123.09 | 111.01 | 97.29 |
| record FIFO rd_clk | 654a162, before | 1,300 | 1,578 | 117.00 | 113.83 | 107.30 | 114.32 |
| record FIFO rd_clk | eb8232e, head register | 1,288 | 1,566 | 123.67 | 122.31 | 116.41 | 126.81 |
| record FIFO rd_clk | cab2826, room flags | 1,325 | 1,603 | 119.77 | 118.48 | 128.07 | 122.00 |
| record FIFO rd_clk | 3ee8cb4 (RTL of 208b4db), kept | 1,323 | 1,601 | 144.38 | 132.66 | 129.23 | 129.94 |
| record FIFO rd_clk | bbb9adb, status table, not kept | 1,283 | 1,561 | 98.48 | 109.05 | 105.76 | 122.87 |
| record FIFO rd_clk | 5a1536b, kept check terms, not kept | 1,285 | 1,563 | 109.37 | 98.65 | 107.68 | 109.02 |
| record FIFO wr_clk | 654a162, before | | | 149.72 | 142.57 | 133.35 | 148.19 |
| record FIFO wr_clk | 3ee8cb4, kept | | | 156.57 | 149.50 | 150.42 | 136.28 |

The capture unit at 208b4db has the descriptor read a cycle early, as
before, and its figures are of that RTL.

In the whole-image synthesis (`make synth`, partitioned, from
`build/synth/utilization.txt`) `core.sdram` went from 2,895 LUT4, 140 CCU2C
and 1,074 flip-flops at 654a162 to 3,043, 140 and 1,282 at 6b307ee (the RTL
of 3ee8cb4), and `core.records` from 1,287 LUT4, 61 CCU2C and 585 flip-flops
to 1,318, 60 and 667. The whole image went from 58,307 to 58,486 LUT4. The record FIFO's LUT4 include
`async_fifo`. The capture unit grew by about 200 LUT4 and 200 flip-flops for
the registered decisions (27 bits in each copy), the stop, the start fields
and the command stage. The record FIFO's 667 flip-flops include the head
register.

## What failed or was not run

Neither unit meets its target on two seeds of four. The capture unit misses
133 MHz on all four seeds, and on seed 4 it is below its own 100 MHz clock.
The record FIFO's read side meets it on seed 1 and misses by 0.34, 3.77 and
3.06 MHz on seeds 2 to 4. Seed 4 of the capture unit was not run at c7fc86c
and 208b4db. The seeds before the work were run with the flow above, not
with the two threads and default router weights of the earlier record, which
gave 96.33 and 91.22 MHz for the capture unit on seeds 1 and 2. Hold was not
examined beyond nextpnr's own report, the units were not placed in the
whole image, and the fault-injection campaign was not run. At 6b307ee `make tmr-check` passed 159
checks with no group of copies sharing next-state logic, the SDRAM control
group holding 609 flip-flops with 609 voters.

In the unit testbench (`make test-sdramcapture`, 6b307ee) a capture fed back
to back wrote 1,500 words in 1,533 cycles of RUNNING, and a reset request
in a running capture was ready 545 ns after it was raised.
