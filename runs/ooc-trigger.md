# Trigger unit out of context

The trigger and filter unit was timed alone at 100 MHz with the commands of
`make timing-trigger`: partitioned synthesis of `trigger_filter` by
`flow/synth.py --depth 0` with `synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100
--placer static --threads 2 --router router2 --router2-alt-weights` on seeds
1 to 4, two at a time. The figures below come from those commands, run by
hand on each commit's netlist. `make timing-trigger` itself, run at commit
87c2585, gave the same four figures and the same synthesis totals, and
ended with a failure because no seed meets 100 MHz.

## Cause and fix

The unit of commit 6b2985f held its control state in three copies, and each
copy compared the scanned watermark with the bound and the incoming key with
the bound from its own vote. Those compares sat between the votes and the
count registers, and 10 to 12 ns of each worst path was routing.

The complete unit computes every compare once. The match compares run from
the input stage into a compare register, with one flip-flop per control copy
for each result, and the record is compared again in place when the table
showed an error in that cycle. W comes from a registered tree of maxima, and
the bound compare runs from a vote of the upper timestamp bits held as
state. A queue register behind the decision register lets the compare
register move on from a registered test of free space, so the decision of a
cycle no longer reaches the input stage. The post-trigger count takes off a
counted word in the next cycle, which keeps the decrement out of the
decision's path. The state is one-hot, the written word's parity is formed
on every candidate before the choice, and table writes land a cycle after
they are chosen.

| Commit | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| 6b2985f, before | 3,483 | 392 | 926 | 78.29 | 69.92 | 75.51 | 73.02 |
| 5a293d1, first complete unit | 6,181 | 1,066 | 3,676 | 73.29 | 73.56 | not run | not run |
| 7ab564b, queue register | 6,578 | 1,064 | 3,933 | 83.42 | 76.44 | not run | not run |
| aa11bfd, shorter control paths | 6,544 | 1,048 | 4,031 | 84.62 | 85.45 | 85.08 | 86.11 |
| 87c2585, counters behind the decision | 6,541 | 1,048 | 4,049 | 85.08 | 86.40 | 83.57 | 81.25 |
| 903a298, own first line sample in every copy | 6,446 | 1,048 | 4,049 | 89.33 | not run | not run | not run |

Achieved frequencies are in MHz against 100 MHz.

The LUT4, CCU2C and FF counts are the synthesis totals of each netlist. At
commit 87c2585 nextpnr packs 8,883 TRELLIS_COMB and 4,049 TRELLIS_FF, against
4,349 and 926 at commit 6b2985f. From `scripts/report_timing.py`, seed 2 of
commit 87c2585:

    clock              target  achieved  result
    clk                100.00     86.40  FAIL (misses by 13.60 MHz)

The worst paths at commit 87c2585 are 11.6 to 12.3 ns, of which 9.4 to
10.3 ns is routing. On seeds 1 and 3 the path runs from a vote of the table
repair's state through the read address select and the 16-to-1 read
multiplexer into the repair's read register. On seed 2 it runs from the
decision register through the decision into the output stage's load enable,
and on seed 4 from a vote of the one-hot state through the decision into a
control copy. Registering the read address a cycle ahead would remove the
first. The second and third are about seven LUT levels that the placement
spreads over the unit's 8,900 cells, and a further cut needs the decision
itself split over two cycles.

## What failed or was not checked

The unit misses 100 MHz alone on every seed, so the target of two seeds in
four is not met. The LUT count is about 1.9 times the unit's before this
work and 2.2 times the customer's estimate of 3,000. Most of the growth is
the match table (16 SECDED words in flip-flops with their syndromes, the
repair's read path and the table write path), the watermark tree and the
24 event counters.

Hold was not examined beyond nextpnr's own report. The unit was not placed
in the whole image.

## Event counters in block RAM, and the unit at 100 MHz

### Counters

The 25 event counters were single 32-bit registers, so an upset changed a
host-visible count (five misses in the upset sample of efa953f). They are now
14 SECDED(72,64) words in one block RAM (`trigger_counters`, two DP16KD), with
two new counts of the store's own corrected and uncorrectable words. Each
control copy notes the events of its own decision in its own registers and
adds them to its own 4-bit pending count of every counter. A pipeline of five
stages visits one word a cycle, so a word comes round every 14 cycles and a
pending count never holds more than 14 events. The specification's section
"Event counters" gives the layout, the stages and the latencies.

The sum is registered with its check bits, and the events added come from a
plain register that is compared with the voted events a stage later. An upset
of any pipeline register therefore reaches the store as a single-bit error,
or makes the visit write the word back as read, and in both cases the events
wait in a triplicated slot for the word's next visit. The hits, the core and
the ranges of a record now travel in each copy's flags, so the decision
register holds the record alone. Its bit 71 was hit bit 3, whose upset
changed MATCH_HIT_COUNT[3] in the upset sample of 88061a2.

The counts are read one at a time through a new read port. The unit also
shows every count as last written, in registers that each visit rewrites, for
the register stand-ins and the testbenches that read them by name.

### Timing

Every figure comes from `make timing-trigger TRIGGER_SEEDS="..." TRIGGER_JOBS=2`
or `TRIGGER_JOBS=3` on the named commit of this work, with the commands given
at the top of this record (one thread a seed). The LUT4, CCU2C and flip-flop
counts are the synthesis totals of the netlist. Commit ca2618c is the unit
before this work, synthesized the same way; it was not placed, and its row
gives the seeds recorded for 07fb32b in the run record "Size of the trigger
unit and the SDRAM side", whose trigger RTL differs only in the assignment
patterns that Icarus reads. Commit 313e484 carries over the reload flag and
the registered table read address of the earlier timing branch, whose
figures there were 88.01, 92.41, 91.27 and 92.49 MHz; it was not timed again.

| Commit | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| ca2618c, before | 6,185 | 1,073 | 4,049 | 89.13 | 87.51 | 89.90 | 88.04 |
| 74e5f07, counters in block RAM | 8,741 | 748 | 4,961 | 58.25 | 66.05 | not run | not run |
| 0c99185, sum registered | 8,918 | 748 | 5,158 | 75.13 | 75.65 | 75.46 | not run |
| bcb4805, events taken at the read | 8,723 | 800 | 5,201 | 87.60 | 88.82 | 92.58 | not run |
| ace6456, events added from a register | 8,816 | 800 | 5,221 | 88.00 | 85.59 | 84.60 | 87.95 |
| 1dceafa, cleared word through the reset | 8,743 | 800 | 5,221 | 95.62 | 93.25 | 92.82 | 91.25 |

Bcb4805 also holds the bound compares as borrow chains and the table's
lowest flagged word one-hot (a6631f8), both from the earlier timing branch.

The first counter store checked, corrected and added in one stage, from the
word read through its syndrome, the correction and the outcome into the
pending counts, eleven LUT levels with 12.18 ns of routing:

    Info:   clk-to-q  0.46  0.46 Source counters.raw_q_TRELLIS_FF_Q_17.Q
    Info: 2.96 ns logic, 12.18 ns routing

Each later commit removed the worst path of the one before it: the sum
registered with its check bits and the word chosen in a stage of its own
(0c99185), the events taken at the read and the word chosen on a nonzero
syndrome alone (bcb4805), and the votes of the events and of the clear flag
taken out of the carry chain (ace6456, 1dceafa). At 1dceafa no worst path
runs through the counter pipeline. They run from a control vote through the
decision into the flag registers (seed 1, 10.46 ns with 8.75 ns of routing)
or a control copy (seed 3), from the table repair's vote through its
corrected flag into the pending count of MATCH_CORRECTED_COUNT (seed 2), and
from the repair's vote into the read address parity (seed 4):

    Info:   clk-to-q  0.46  0.46 Source match_table.control.gen_copy[0].copy.q_TRELLIS_FF_Q_28.Q
    Info: 2.33 ns logic, 8.39 ns routing
      clk                100.00     93.25  FAIL (misses by 6.75 MHz)

The split of the unit comes from a synthesis with `read_slang
--keep-hierarchy` and `keep_hierarchy` on the counter store, the match table
and the skid buffers, as in the size record. The counter store takes 1,708
LUT4, 54 CCU2C, 1,215 flip-flops and two DP16KD of its own, and its
triplicated visit state of 213 bits another 921 LUT4 and 639 flip-flops, of
which 282 LUT4 report vote mismatches. The 25 registers it replaces took 325
LUT4, 400 CCU2C and 850 flip-flops. By a count of the logic per bit, not
measured, about 900 LUT4 of the store are the pending counts with their
voters and adders, and about 600 the check, correction, sum and encode.

### Checks

On 1dceafa `make test-trigger` passes 16 of 16 and catches its two planted
faults: a double-bit error where the counter case plants a single-bit one,
and an upset of one pending count in all three copies of the rate case. The
counter case plants single-bit and double-bit errors in a stored word and
upsets the sum, the events added and the word being written, while records
arrive. The rate case drives an event on all 25 counters of a separate
store in every cycle for 1,000 cycles and expects every count at 1,000. A
copy of the RTL without the compare of the events added failed the counter
case (89 against 90); it was not kept. `make test-top` passes 23 of 23,
`make lint` (64 files) and `make lint-top` are clean, and the image
synthesis (`flow/synth.py` as `make synth` runs it) gives core.trigger 8,748
LUT4, 800 CCU2C, 5,221 flip-flops and 2 DP16KD, and the image 61,191 LUT4,
4,262 CCU2C, 30,920 flip-flops and 136 DP16KD. `scripts/tmr_check.py` on that
netlist, the command of `make tmr-check`, passes 164 of 164 (80 register
groups, 2,968 triplicated bits). `make test-four-state` passes (23 outputs
known after reset, and the planted copy caught).

The upset sample ran on the same netlist, as `make test-inject-ci` runs it
but two runs at a time (`make BUILD=build/inject-ci INJECT_BUILD_JOBS=2
SAMPLE_JOBS=2 test-inject-sample test-inject-planted`):

    inject: 183 passed, 3 listed misses, 0 misses
    test-inject-planted: two silent wrong words caught, two corrected words passed (pass)

It drew five count view registers, five flip-flops of the store's visit
state, the read register and six bits of the store's block RAMs, and all
passed. The six RAM bits lay at addresses above the 14 words in use, so no
upset of a stored count was drawn. One upset of the decision register
(payload bit 18) wrote its record wrong and unmarked, which the listed miss
of the decision register still covers with its reason now given as such. The
listed miss of the old counter registers matches no cell of this netlist
and is removed.

### What failed or was not checked

The unit still misses 100 MHz on every seed: 91.25 to 95.62 MHz at 1dceafa
against 87.51 to 89.90 before. The paths left are those of the control's
decision and of the table repair, which this work did not change. It grew by
2,558 LUT4 and fell by 273 CCU2C, most of it the pending counts and their
voters. The count view registers are single registers. Their upsets last
until the word's next write, at most 14 cycles, and a host read through the
read port is not affected. A second word with an error within one
round loses the first one's events. The host link is not wired, so the read
port and the two new counts are open in eltanin_core and are reached only by
the unit testbench. Hold was not examined beyond nextpnr's own report, and
the unit was not placed in the whole image.
