# Bank array timing with the reread of a failed head

The reread of a failed head (commit b37d465) had not been timed. With it the
bank array met 100 MHz out of context on one seed of four on main, and on none
with the block RAMs where the image puts them. Commits 3f2de69 and fa3b55b
bring it to two seeds of four, and to all four with the RAMs placed. The bank
RTL of the branch head (db0cf49) is that of fa3b55b.

You run the unit alone with `make timing-bankarray BANK_ARRAY_SEED=n` (static
placer, two threads, 100 MHz). `make timing-bankarray-planned
BANK_ARRAY_SEED=n` is the same run with the block RAMs fixed to the sites that
flow/bank_plan.py gives them in the image. Without the plan the placer
scatters a bank's 16 RAMs over the device, which the image never does. The
cell counts come from `make synth-bankarray`, which keeps the hierarchy.

## Cause and fix

On 7c9b96a the worst path of seeds 1 and 2 ran from the head slot through the
merge's steering check into the read pointer's adder of a control copy, with
over 9 ns of routing:

    Info:      logic  0.21  7.34 Source gen_core[0].slice.pop_LUT4_B_1_Z_LUT4_Z.F
    Info:    routing  1.17  8.51 Net gen_core[0].slice.pop_LUT4_B_1_Z[1] (84,21) -> (85,20)
    ERROR: Max frequency for clock 'clk': 87.40 MHz (FAIL at 100.00 MHz)

Commit 3f2de69 registers the head check in three kept flip-flops, one for each
control copy, and a new triplicated flag records that the head slot kept its
word in the last cycle. A copy starts a reread only when both are set, so it
never acts on the check of a word that has moved. A failed head is now good
again after 6 cycles instead of 5. The check is held in three flip-flops
because a false failure seen by every copy would start a reread of a good
head, which the merge could then pop.

The next-state logic of the new flag is the inverse of the head slot's enable,
and synthesis shared the two, so on seed 1 of 3f2de69 the enable of 370 slot
flip-flops passed through copy 0's logic (99.64 MHz). Commit fa3b55b votes the
head flag and the landing slot for the slot controls in a voter of their own.

## Results

| Commit | LUT4 | CCU2C | FF | Seeds 1 to 4 (MHz) | Planned, seeds 1 to 4 (MHz) |
|---|---|---|---|---|---|
| main | 12,775 | 776 | 12,226 | 90.76, 89.06, 100.88, 91.65 | 90.90, 86.44, 90.69, 92.18 |
| 7c9b96a | 12,907 | 776 | 12,338 | 87.40, 83.31, not run, not run | not run |
| 3f2de69 | 12,728 | 776 | 12,386 | 99.64, 87.84, 84.42, 96.17 | 99.91, 107.42, 105.21, not run |
| fa3b55b | 12,774 | 776 | 12,386 | 102.36, 99.67, 103.73, 97.08 | 102.75, 110.73, 102.09, 105.65 |
| 16599ae | 12,774 | 776 | 12,386 | 93.24, 97.79, 86.83, not run | 102.15, 105.92, 98.95, 102.39 |

The main row is the bank RTL of 874e72d, which main still has. Its seeds 1 and
2 miss on the read register's enable, three LUTs after the control votes (9.7
to 9.9 ns of routing), which eb39761 shortened. The fa3b55b row was run on
fa3b55b and, for seed 4 and planned seeds 2 to 4, on db0cf49. Planned seeds 1
and 2 of 3f2de69 ran with two syntheses of the same netlist side by side.

On fa3b55b seed 2 misses on the vote of the write rotation, one net to the
rotation multiplexers of all four sub-bank words (5.13 ns of routing). Seed 4
misses on the held syndrome through the vote, the nibble match and the byte
flip into a slot's parity (8.59 of 10.30 ns routing). Commit 16599ae gave each
sub-bank word a rotation voter of its own. It met 100 MHz on none of seeds 1
to 3, on routes from the slot controls and from a RAM 44 columns from its read
register, and db0cf49 removes it:

    Info:   clk-to-q  5.05  5.05 Source gen_core[7].slice.gen_bank[1].ram.memory.0.1.DOB11
    Info:    routing  4.85  9.90 Net gen_core[7].slice.ram_read_word[101] (10,46) -> (54,45)

Holding the byte flips and the status with the syndrome was also tried. It
added 114 LUT4 and 240 flip-flops and missed at 86.21 and 86.66 MHz on seeds 1
and 4, on the path from the read register into the hold, and was not kept.

| Part (`make synth-bankarray`) | main LUT4 | db0cf49 LUT4 |
|---|---|---|
| shared write path (bank_array itself) | 1,465 | 1,463 |
| writer grants, three copies | 114 | 114 |
| record picks, four pairs | 1,152 | 1,152 |
| shared write control, three copies | 133 | 133 |
| eight slices, own logic | 7,831 | 7,472 |
| slice control, 24 copies | 2,080 | 2,392 |
| slot control voters, eight | none | 48 |
| total | 12,775 | 12,774 |

All 776 CCU2C are in the slices. In the whole-image synthesis (flow/synth.py
with two jobs) `core.banks` takes 12,785 LUT4, 776 CCU2C and 12,386 flip-flops
on db0cf49, against 12,785 and 776 in the whole-image synthesis of 01c1d95.

## Where a slice's LUTs go

One slice synthesized alone takes 1,236 LUT4 and 97 CCU2C with its control
copies. Removing one part at a time from a scratch copy gave:

| Part | LUT4 |
|---|---|
| shifts of the output queue | 290 |
| SECDED correction of the data | 103 |
| merge of the four sub-bank outputs | 93 |
| syndrome | 48 |
| write rows of the sub-banks | 27 |
| head check | 20 |
| status from the syndrome | 8 |
| level output | 4 and 7 CCU2C |

None of these can go without losing a function or a protection. The largest
saving left is outside the slices. The parser writes the same records to all
eight ports of the array, so the eight-way pick serves only the interface. A
scratch copy of 3f2de69 that took the records of port 0 for every core took
11,254 LUT4 against 12,728. It needs a single record port on the array and a
change of its connection in the core, which this work did not make. The level
output is not connected in the core either.

## Checks and what was not run

`make test-bankarray` (seeds 1 to 3 and the collision run) passed at every
commit. Upsets of one held head check are not injected by the testbench.
`make test-top` passed 26 of 26 and `make test-top-trace-reset` passed on
db0cf49. `scripts/tmr_check.py` on the whole-image netlist passed 188 checks, with
every bank group at 204 flip-flops and 204 voters a slice. Seeds above 4 and
placement and routing of the whole image were not run. The planned run
places only the RAMs as in the image, not the copies' regions of
flow/floorplan.py.

## Shared record bus

The parser drives the same records on all eight record ports of the array, so
the eight-way pick in front of the parity check served only the interface.
Commit 8c27e1d gives the array one record bus (`wr_record`, `wr_parity`) with
a write count per core, and eltanin_core connects the parser's port of core 0
to it. The grant in each control copy, the parity check into the mark bit, the
per-bank write registers and the slices are unchanged. Two cores with a count
in one cycle still write only the lowest core's bank, which now takes the
records on the bus. The collision run of `make test-bankarray` fails with 3 of
4 checks when the grants pass every writing core, and passes on 8c27e1d.

The bank RTL of the branch start c517d0c is that of db0cf49, so its timing is
the fa3b55b row above. Both cell counts below come from `make synth-bankarray`.

| Part (`make synth-bankarray`) | c517d0c LUT4 | 8c27e1d LUT4 |
|---|---|---|
| shared write path (bank_array itself) | 1,463 | 1,127 |
| writer grants, three copies | 114 | 114 |
| record picks, four pairs | 1,152 | none |
| shared write control, three copies | 133 | 133 |
| eight slices, own logic | 7,472 | 7,480 |
| slice control, 24 copies | 2,392 | 2,392 |
| slot control voters, eight | 48 | 48 |
| total | 12,774 | 11,294 |

CCU2C stay at 776 and flip-flops at 12,386. The array itself loses the OR of
the four pairs as well as the picks. In the whole-image synthesis `core.banks`
goes from 12,773 to 11,291 LUT4 with 776 CCU2C, and the image from 65,705 to
63,976 LUT4 and from 4,284 to 4,291 CCU2C. `make pack` gives 75,327 logic
cells (90%) against 77,034 (92%) on c517d0c. The other partitions moved with
unchanged RTL: the parser by -136 LUT4 and +7 CCU2C (its ports for cores 1 to
7 are no longer read), the merge by -116, the trigger unit by +13, the SDRAM
capture by -12 and the record FIFO by +4. A second synthesis of c517d0c gave
the same figures as the first.

| 100 MHz, seeds 1 to 4 (MHz) | c517d0c | 8c27e1d |
|---|---|---|
| `make timing-bankarray` | 102.36, 99.67, 103.73, 97.08 | 104.37, 110.77, 98.79, 95.65 |
| `make timing-bankarray-planned` | 102.75, 110.73, 102.09, 105.65 | 98.22, 105.91, 108.64, 111.32 |

Every miss of 8c27e1d lies inside a slice, which the change leaves as it was.
Seed 3 and planned seed 1 miss on the same path, from one control copy's
commit pointer to another copy's voter, through the commit adder and the
readable compare into the readable flag:

    Info:    routing  3.31  3.77 Net banks.gen_core[6].slice.control_q[30] (51,74) -> (51,80)
    Info:    routing  1.46  7.28 Net banks.gen_core[6].slice.gen_copy[0].commit_after[6] (53,80) -> (54,80)
    Info: 2.41 ns logic, 7.77 ns routing

Seed 4 misses on the voted commit pointer into the write enable of a RAM 22
rows away, which the planned run places beside its bank:

    Info:    routing  4.62  6.38 Net gen_core[7].slice.control[31] (62,47) -> (58,48)
    Info:    routing  2.90 10.23 Net gen_core[7].slice.gen_bank[2].ram.memory.0.0_WEA (58,48) -> (51,70)

Taking the next commit pointer from a triplicated field of its own would take
the adder off the first path, at about 36 flip-flops and voters a slice. It
was not tried.

`make test-bankarray` (seeds 1 to 3 and the collision run), `make test-top`
(26 of 26), `make test-top-trace-reset` and `make test-top-decode-reset`
passed on 8c27e1d, and `make tmr-check` passed 189 checks, with 90 flip-flops
and voters in the shared write control and 204 in every slice. Placement and
routing of the whole image, seeds above 4 and the coverage run were not run.
