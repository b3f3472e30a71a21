# Bank array, record FIFO and SDRAM capture out of context

Each unit was timed alone with the static placer, a third above its clock.
The bank array was synthesized with `make synth-bankarray` (Yosys,
`synth_ecp5 -nowidelut`, hierarchy kept) and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100
--placer static --router router2 --threads 2 --seed N`, which is `make
timing-bankarray BANK_ARRAY_SEED=N`. The SDRAM capture unit ran with `make
timing-sdram SDRAM_SEED=N` and the record FIFO with `make timing-record-fifo
SDRAM_SEED=N`, both `make ooc` at 133 MHz with the static placer. At most two
runs were on the machine at a time. The figures before this work are from
commit 1f08770 with the same commands, so they differ from the earlier
figures of this record, which used the HeAP placer.

## Bank array

At commit 1f08770 the worst path ran from the read register through the
SECDED decode into the output slots (8 LUT levels, 10.7 of 12.8 ns routing),
and Yosys merged the eight banks' write registers into one set that drove
all 128 RAMs, because every bank registered the same rotated words.

The bank array now registers the rotated write words once, and every bank
registers them again next to its own RAMs. The banks are kept as separate
hierarchy instances, so their write registers stay apart. The read syndrome
is registered (three flip-flops per bit, voted where it is used), so the
decode takes two cycles. Every control copy has its own writer grant. The
output queue grew from 5 to 6 entries, and a pop counts as room for the next
read, so a run of pops keeps the head, the next entry and the new entry after
next valid. The queue's fill, the slots claimed by reads in flight and the
landing slot of the next word are thermometer or one-hot fields of the
control copies, and the commit pointer of the next cycle and the RAM rows of
the next write are registered there too. Each step took LUT levels or an
adder off the worst path of the step before. A record now reaches the head of
an empty bank in 8 cycles instead of 6.

| Version | Commit | LUT4 | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 (MHz) |
|---|---|---|---|---|---|---|---|
| before | 1f08770 | 10,873 | 8,022 | 77.92 | 72.62 | not run | not run |
| write registers apart, after slot | (not committed) | 11,017 | 10,838 | 72.27 | not run | not run | not run |
| registered syndrome, 6 slots | 0427567 | 11,928 | 12,662 | 88.84 | 81.89 | not run | not run |
| queue fill as thermometer | 65dc026 | 12,512 | 12,734 | 86.92 | not run | not run | not run |
| claimed slots, both read compares | e1a75b6 | 13,288 | 12,878 | 98.92 | 91.97 | 87.96 | 94.18 |
| landing slot only | (not committed) | 13,536 | 13,022 | 91.91 | 94.69 | not run | not run |
| landing slot, commit and write rows ahead | 3b01b78 | 15,528 | 14,294 | 108.01 | 106.84 | 101.96 | 89.40 |
| the same with a row pair and no separate commit pointer | (not committed) | 14,768 | 13,550 | 89.41 | 94.14 | not run | not run |

The last version kept the write rows as a row and its successor and dropped
the separate commit pointer, to win back 760 LUT4. It missed on both seeds,
on the slot controls and on the decode, so 3b01b78 stays.

Seed 1 at 1f08770:

    Info:   clk-to-q  0.46  0.46 Source gen_core[7].slice.read_word_TRELLIS_FF_Q_61.Q
    Info: 2.12 ns logic, 10.71 ns routing
    ERROR: Max frequency for clock 'clk': 77.92 MHz (FAIL at 100.00 MHz)

At 3b01b78 the target is met on seeds 1 to 3. Seeds 1 and 2 are limited by
the RAM's clock to output and by the second decode stage:

    Info:   clk-to-q  5.05  5.05 Source gen_core[4].slice.gen_bank[1].ram.memory.0.0.DOB2
    Info: 5.25 ns logic, 4.00 ns routing
    Info: Max frequency for clock 'clk': 108.01 MHz (PASS at 100.00 MHz)
    Info:   clk-to-q  0.46  0.46 Source gen_core[1].slice.gen_syndrome[1].hold.q_TRELLIS_FF_Q_2.Q
    Info: 1.92 ns logic, 7.44 ns routing
    Info: Max frequency for clock 'clk': 106.84 MHz (PASS at 100.00 MHz)

Seed 4 places a bank's sub-bank 34 columns from the bank's read register, and
the route adds 5.81 ns to the RAM's 5.05 ns clock to output:

    Info:   clk-to-q  5.05  5.05 Source gen_core[3].slice.gen_bank[3].ram.memory.0.3.DOB13
    Info:    routing  5.81  10.86 Net gen_core[3].slice.ram_read_word[283] (107,46) -> (73,45)
    ERROR: Max frequency for clock 'clk': 89.40 MHz (FAIL at 100.00 MHz)

The unit test checks the new slot against the expected entry in every cycle,
that it is valid exactly when three entries are queued, that a run of pops
from full banks never finds it empty while more than 6 entries remain, that a
record reaches the head of an empty bank in 8 cycles, and that an upset in one
copy of the held syndrome changes nothing. Three altered copies of the RTL
were run against it: one wired the after outputs to slot 1 (caught by the
per-cycle check), one left the pop out of the read issue (caught with 11,960
pops in a run without the slot valid) and one used syndrome copy 0 alone
(caught with 1,604 errors).

## Record FIFO and SDRAM capture

In the routed image the `sdram_clk` path ran from the record FIFO's read-ahead
select through its SECDED decode and the capture unit's encode and data
selection into `sdram_dq_out`. Alone, the capture unit was limited by its
write decision, which was taken once from copy 0's vote and fed the next
state of all three copies.

The record FIFO's read side now passes each word through a raw register, a
read-ahead queue of four encoded words, a syndrome register (with byte
parity and overall parity) and the output register, so `out_record` and
`out_valid` come from flip-flops. The read control is three `tmr_reg`
copies, each with its own next state, and the queue fill is a thermometer.
The capture unit encodes each record into a pair of input registers used in
turn, so its ready is a flip-flop and the data output register loads a
selection among registers in every cycle. Its control and record counter are
three `tmr_reg` copies with their own decisions and next state, in place of
`tmr_field`. These changes were compared with the unit of commit 1f08770, fed
through the same two-entry input buffer, in a side-by-side simulation with
random records, commands, resets and descriptor words (three seeds, about
3.8 M cycles): every output matched in every cycle, and a copy with one wrong
field bit differed in 81 cycles.

Four versions of the capture unit were timed. Each triplicated copy now
computes its own decisions, which costs about 1,000 LUT4, and the first two
versions were slower than the unit before. Taking the state one-hot, so that
each decision reads its state bit straight from the vote, brought it back to
about the figures before. Writing the wide fields' next values as an OR of
the values that the decisions select, rather than as priority selections,
was slower on both seeds and was not kept. Every version matched the unit
before in the side-by-side simulation.

| Unit | Version | Commit | LUT4 | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 (MHz) |
|---|---|---|---|---|---|---|---|---|
| sdram_capture (target 133) | before | 1f08770 | 2,070 | 1,095 | 85.84 | 94.11 | not run | not run |
| sdram_capture | per-copy decisions, input register and spare, registered data word | bf2c4b6 | 3,056 | 1,245 | 87.12 | 80.30 | not run | not run |
| sdram_capture | input registers used in turn, timer load as an OR | f153746 | 2,988 | 1,107 | 82.66 | 84.79 | not run | not run |
| sdram_capture | one-hot state | d2ae4c9 | 3,105 | 1,134 | 97.60 | 90.99 | 89.87 | 90.75 |
| sdram_capture | wide fields as an OR of the selected values | (not committed) | 3,135 | 1,134 | 81.42 | 86.58 | not run | not run |
| record_fifo rd_clk (target 133) | before | 1f08770 | 1,027 | 423 | 106.99 | 113.12 | not run | not run |
| record_fifo rd_clk | pipelined read side | bf2c4b6 | 1,315 | 798 | 105.17 | 105.36 | not run | not run |
| record_fifo rd_clk | fill as thermometer | a9aba92 | 1,308 | 801 | 95.99 | 101.60 | 105.84 | 103.57 |

The LUT4 and FF counts of the two units are Yosys's for the unit alone, and
the record FIFO's include `async_fifo`. Alone, the record FIFO before this
work did not time its read select and decode, because they ended at its
output ports. The two units were therefore also timed together, with a
scratch top (not in the repository) that connects them as `eltanin_core`
does, at 133 MHz on the `sdram_clk` side:

| Pair | Commit | LUT4 | FF | Seed 1 | Seed 2 (MHz) | Worst path |
|---|---|---|---|---|---|---|
| record FIFO and SDRAM capture | 1f08770 | 2,970 | 1,422 | 74.67 | 75.83 | across the boundary, 12 and 11 logic steps |
| record FIFO and SDRAM capture | 3b01b78 | 4,181 | 1,837 | 94.22 | 91.26 | inside the capture unit's control, 8 and 9 steps |

Before, seed 2 ran from the read-ahead slot through the decode, the encode
and the data selection into the data output register, the path of the
routed image, and seed 1 from the capture unit's control through its ready
into the FIFO's read pointer copies:

    Info:   clk-to-q  0.46  0.46 Source records.slot[0]_TRELLIS_FF_Q_97.Q
    Info:      setup  0.00  13.19 Source sdram_dq_out_TRELLIS_FF_Q.DI
    Info: 2.75 ns logic, 10.44 ns routing

Neither path exists now, because both sides of the boundary are registered.

Seed 1 of `sdram_capture` at d2ae4c9, from a copy's vote through the run
decision into a copy's next state (8 LUT levels):

    Info:   clk-to-q  0.46  0.46 Source gen_copy[1].copy.q_TRELLIS_FF_Q_140.Q
    Info: 2.12 ns logic, 8.12 ns routing
    ERROR: Max frequency for clock 'clk': 97.60 MHz (FAIL at 133.00 MHz)

At a9aba92 the record FIFO's `rd_clk` is limited inside `async_fifo`, from the
synchronized write pointer through the empty compare and the read enable into
the read pointer copies. The record FIFO adds one LUT (its read credit) to
that path. With a stand-in FIFO whose flags are registered (a scratch copy,
not in the repository) the read side reached 115.05 and 105.62 MHz on seeds
1 and 2, limited by the output register's status (7 LUT levels from the
syndrome register) and by the read-ahead queue's enables (7.8 ns of routing).

The record FIFO's new unit test (`make test-recordfifo`, three seeds) checks
order and data under random traffic, one record per read cycle at full rate,
correction of single-bit upsets on the way to the queue, and the mark on
upsets in the syndrome register. It caught two altered copies: one without
the mark on a parity failure, and one with a read credit one short (74 read
cycles without a record).

## What failed or was not run

The bank array meets 100 MHz on seeds 1 to 3 and misses it on seed 4
(89.40 MHz), where a sub-bank is placed far from the bank's read register.
The RAM's output register would take most of the 5.05 ns clock to output off
that path, but Yosys does not infer it. In the whole image `flow/bank_plan.py`
fixes each bank's 16 RAMs to neighbouring sites, which the out-of-context runs
do not do. The SDRAM capture unit misses 133 MHz
on every seed with four different versions (best 97.60 MHz), limited by the
depth of its run decision and next state (8 LUT levels from a vote, about 80%
routing), and it stays below its own 100 MHz clock on every seed. The record
FIFO's read side misses 133 MHz on every seed, limited by the flag path inside
`async_fifo`. The record FIFO's output register holds the corrected record
without check bits until the capture unit encodes it again, so an upset there
is written unmarked. The bank array grew from 10,873 to 15,528 LUT4 and the
capture unit from 2,070 to 3,105, and the whole image packs at 68,934 of
83,640 logic cells (82%, `make pack` on 3b01b78). The image was not packed
at 1f08770 here. The last recorded figure is 61,936 cells (74%) at 07c47c0. Hold was
not checked in these runs, and the whole image was not placed and routed.
`make lint` stops on four PINMISSING warnings, because `eltanin_core` leaves
the bank array's new after outputs unconnected.
