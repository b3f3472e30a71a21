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
