# Bank array size

The bank array took 17,258 logic cells (LUT4 plus two per CCU2C) in the
whole-image synthesis of commit 8d1ad0b. It takes 12,822 with the slice of
commit 3435d26, which commit 8ce2dbe restores after later attempts were
dropped. The target of 11,000 is missed by 1,822 cells. Every record rule,
every SECDED word, every triplicated group with its voters and mismatch
report, the per-bank write registers and the behaviour at the ports are
kept, apart from the contents of a next or after slot whose valid bit is 0.
The unit still meets 100 MHz out of context on two of three seeds, but
lower than before on seeds 2 and 3.

## Where the cells were

Whole-image synthesis of 8d1ad0b (`make synth`, build/synth/units/unit0.json.stat).
The before figures here and below were run at e62d5de, which adds one make
include to 8d1ad0b and changes no RTL.

| Part | LUT4 | CCU2C | FF | Logic cells |
|---|---|---|---|---|
| shared write path (bank_array itself) | 1,348 | 0 | 576 | 1,348 |
| writer grants, three copies | 114 | 0 | 0 | 114 |
| record picks, four pairs | 1,152 | 0 | 0 | 1,152 |
| shared write control, three copies of 18 bits | 77 | 0 | 54 | 77 |
| eight slices, own logic | 8,471 | 920 | 10,520 | 10,311 |
| slice control, 24 copies of 123 bits | 4,256 | 0 | 2,952 | 4,256 |
| held syndromes | 0 | 0 | 192 | 0 |
| total | 15,418 | 920 | 14,294 | 17,258 |

A slice came to about 1,840 cells. Synthesizing the slice alone with one part
taken out at a time put about 400 cells in the shift multiplexers of the
six-slot queue, 140 in the level sum, 160 in the correction, 100 in the
sub-bank merge and 60 in the syndrome. The rest was the 123 triplicated
control bits (530 cells of voters and mismatch compare) and their three
copies of next-state logic. Of the 2,700 cells of the shared part, the record
pick takes 1,440, the rotation 570 and the four encoders 310, and none of
them changed.

## What changed

The slice's control group went from 123 to 59 bits. A field that was taken
out is now formed from the remaining fields, either in each copy's own
next-state logic or once from copy 0's vote for the datapath, like the
field it replaces.

- The staged and rotated record counts of all eight slices are kept once in
  the shared write control as a count and a core per register (12 bits in
  place of 48). Each slice copy takes the count of the rotation register
  from the shared copy of the same index and keeps only the records in its
  own write register.
- The level is 4,096 less the free count, and empty is a free count of
  4,096, rather than a sum of the pointer difference and seven counts. The
  free count takes the pop and the write in one adder.
- The commit pointer of the next cycle is no longer registered. Each copy
  forms it from the commit pointer and the write register count and
  compares it with both possible read pointers.
- The four 10-bit write rows became the commit pointer's row and the row
  after it, so a write address is one multiplexer from the vote.
- The pointers are 12 bits. The commit pointer never leads the read pointer
  by a whole bank, because a read is issued as soon as an entry is committed
  and entries read count in the level, which is at most 4,096.
- The claimed slots follow from the filled slots and the three read stages,
  and the landing slot from the filled slots and the syndrome register's
  valid bit.
- The output queue has five slots. A read word waits in the read register
  while the slots would have no room for it a cycle later without a pop, so
  the slots and the read register hold six entries as the six slots did.
  The waiting word is covered by SECDED rather than by slot parity.

Four paths became longer. The next commit pointer's carry chain now lies
before the readable compares, a write address passes one multiplexer after
the vote, the slot enables one more LUT level, and the read register's
enable is three levels from the vote and the pop. The issue rule with the
pop counted as room, the 8-cycle write-to-head latency and the 8-cycle
watermark delay are unchanged. The syndrome is still
held in three flip-flops that reload in every cycle. The record pick, the
rotation, the encoders and each slice's own write register are unchanged.

Three forms were measured and not kept. An incrementer for the row after the
commit pointer's row (183d981, 968a1fd) put a carry chain and two long
routes between the vote and the RAM address. Rows stepped through a de
Bruijn sequence (43d2ad8) saved 150 cells out of context, but that build
missed on seeds 1 and 2 on the slot enables. Keeping the landing slot and
the read register's move decision in the copies again (fab3c5a, 4cb7b30)
shortened those two paths but added 290 cells, and the routes from a
sub-bank to the read register then missed.

## After

Whole-image synthesis of 8ce2dbe:

| Part | LUT4 | CCU2C | FF | Logic cells | Before |
|---|---|---|---|---|---|
| shared write path (bank_array itself) | 1,457 | 0 | 576 | 1,457 | 1,348 |
| writer grants, three copies | 114 | 0 | 0 | 114 | 114 |
| record picks, four pairs | 1,152 | 0 | 0 | 1,152 | 1,152 |
| shared write control, three copies of 30 bits | 133 | 0 | 90 | 133 | 77 |
| eight slices, own logic | 6,662 | 632 | 9,928 | 7,926 | 10,311 |
| slice control, 24 copies of 59 bits | 2,040 | 0 | 1,416 | 2,040 | 4,256 |
| held syndromes | 0 | 0 | 192 | 0 | 0 |
| total | 11,558 | 632 | 12,202 | 12,822 | 17,258 |

The whole image falls from 78,002 to 73,198 logic cells in synthesis
(65,966 and 61,740 LUT4, 6,018 and 5,729 CCU2C), before packing.

`make tmr-check` on 8ce2dbe fails only on core.parser.window (5 shared
cells), a miss listed in tests/known_misses.txt, and every bank group
passes:

    ok    eltanin_top.core.banks.gen_copy[*].copy: 90 flip-flops, 90 voters
    ok    eltanin_top.core.banks.gen_core[0].slice.gen_copy[*].copy: 177 flip-flops, 177 voters
    ...
    ok    eltanin_top.core.banks.gen_core[7].slice.gen_copy[*].copy: 177 flip-flops, 177 voters
    FAIL  core.parser.window.gen_copy[*].copy: 5 shared cells (data)
    tmr_check: 77 register groups, 2846 triplicated bits, 1 store groups, 216 stored bits a copy

The check was not run on 8d1ad0b here.

## Out-of-context timing

`make timing-bankarray BANK_ARRAY_SEED=n` at 100 MHz (static placer, two
threads) on the JSON of `make synth-bankarray` at each commit. The logic
cells are from that synthesis, which keeps the hierarchy and differs a
little from the whole image.

| Commit | Logic cells | Seed 1 | Seed 2 | Seed 3 (MHz) |
|---|---|---|---|---|
| 8d1ad0b (before) | 17,368 | 108.01 | 106.84 | not run |
| 183d981 | 14,316 | 74.90 | not run | not run |
| 968a1fd | 12,908 | 86.31 | not run | not run |
| 3435d26 (kept) | 12,838 | 108.37 | 101.52 | 97.09 |
| 43d2ad8 | 12,688 | 87.75 | 93.31 | not run |
| fab3c5a | 12,902 | 79.66 | 107.67 | 87.90 |
| 4cb7b30 | 13,134 | 104.67 | 97.92 | 86.52 |

The RTL of 8ce2dbe is that of 3435d26, so its figures stand. Seed 3 was not
run on 8d1ad0b. The earlier record gives 101.96 MHz for it at 3b01b78, whose
bank RTL matches 8d1ad0b apart from the grant copies' names, and 89.40 MHz
for seed 4. Seed 4 reaches 96.70 MHz at 3435d26, limited like the old seed 4
by a sub-bank placed far (29 columns) from the read register.

At 3435d26, seed 1 is limited by the read register into the held syndrome
(7.73 of 9.23 ns routing), seed 2 by the commit pointer's vote through the
next commit pointer's carry chain into copy 0's next state (7.54 of 9.85 ns
routing), a path this work made longer, and seed 3 by the held syndrome
through the correction into a slot's parity (8.59 of 10.30 ns routing):

    Info: 1.71 ns logic, 8.59 ns routing
    ERROR: Max frequency for clock 'clk': 97.09 MHz (FAIL at 100.00 MHz)

The later commits missed on routing, from a control copy to the slot or read
register enables (9.4 to 11.3 ns of routing on the path), or from a sub-bank
37 to 49 columns from the read register (4.8 to 6.2 ns after the RAM's
5.05 ns clock to output).

## Checks

`make test-bankarray` (seeds 1 to 3 and the collision run) passed at every
commit. `make test-top` passed all 14 cases bit for bit with the model at
183d981, 968a1fd, 3435d26, 43d2ad8, fab3c5a and 4cb7b30. The slice has a new
assertion that the level equals the committed entries not yet read plus the
records in the write path and the entries in flight. It fired when the free
count was made to miss some pops.

From 968a1fd on, each step was also run in lockstep against the 8d1ad0b RTL
on seeds 1 and 2 (149,000 cycles each, with full banks, runs of pops, two
writers in a cycle and single and double RAM upsets), comparing every output
in every cycle. It found no difference except in the record, parity and
status of a next or after slot whose valid bit is 0, which the interface
leaves open. With the issue rule off by one slot it found differences in
over 12,000 cycles. This comparison is not in the repository.

Not run: `make check` as a whole, the rate runs, the fault-injection
campaign, placement and routing of the whole image, seed 4 on the commits
other than 3435d26, and seeds above 4.
