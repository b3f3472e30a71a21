# Place and route of the restructured image

No run of the restructured RTL routed. The units were restructured to close
timing alone (registered unit boundaries, the merge's registered compare
stage, per-copy next-state logic, pipelined SDRAM side, complete trigger
unit), and the image grew from 61,936 logic cells (74%, run K) to 80,702
(96%, commit 4a2bbbd). With the copies bound to their placement regions, as
every routed run must now be, the image does not fit: at 88% one seed of four
failed to legalise, one was still legalising after 52 minutes, and two began
routing with 122,000 overused wires and did not finish their second router
iteration in 52 minutes. At 96% the floorplan finds no room for the merge's
copies. Without regions, at 87%, the image placed, and routing still had
12,185 overused wires after 63 iterations (fewest 12,066).

Every run used `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer
static --threads 4 --router router2 --router2-alt-weights`, the LPF of
constraints/eltanin.lpf, `flow/bank_plan.py`, and no allow-fail or
allow-unconstrained option. Synthesis was `make synth` (partitioned,
`-nowidelut`). The machine was shared with other jobs at a load average of
15 to 45 on 15 cores, so the times are longer than on an idle host.

## Runs

| Run | Commit | Logic cells | Regions | Seeds | Outcome |
|---|---|---|---|---|---|
| L0 | 9cfeb55 | 73,391 (87%) | none | 1, 3 | placed; seed 1 routing with 12,185 overused wires at iteration 63 (fewest 12,066 at 61), stopped after 1 h 56 min in all; seed 3 stopped at iteration 10 (17,986) to free the machine |
| L1 | d6b09e7 | 73,681 (88%) | `flow/floorplan.py` (`make pnr-seeds`) | 1 to 4 | seed 3: "Unable to find legal placement"; seed 4 still legalising after 52 min; seeds 1 and 2 placed, 122,262 and 122,579 overused wires after iteration 1, no second iteration in 52 min; stopped |
| L2 | 820f728 | 80,839 (96%) | `flow/floorplan.py` | 1 | "floorplan: no room for the copies of core.merge ([6327, 4867, 4867] cells)" before placement |
| P0 | 820f728 | 80,839 (96%) | none | 1 | placement only (`--no-route`), for the picture below |

Commit 9cfeb55 has every change of this work except the restructured merge,
the complete trigger unit and the SDRAM copy inputs. Commit d6b09e7 adds the
SDRAM copy inputs and the placement regions. Commit 820f728 is the RTL of
4a2bbbd but for the trigger unit's line flag.

## Estimates after placement

| Clock | Target (MHz) | Run K, routed | L0 seed 1 | L1 seed 1 | L1 seed 2 | P0 seed 1 |
|---|---|---|---|---|---|---|
| trace_clk | 100 | 110.99 | 115.02 | 46.32 | 45.28 | 156.40 |
| decode_clk | 75 | 32.24 | 38.47 | 24.96 | 24.88 | 37.75 |
| sdram_clk | 100 | 63.12 | 105.17 | 78.63 | 79.52 | 84.38 |
| bus_clk | 50 | 343.88 | 358.29 | 310.85 | 398.88 | 291.55 |

Without regions the SDRAM side now meets its clock after placement (105.17
MHz against 63.12 routed in run K), because the record FIFO's read side and
the capture unit's data word are registered. decode_clk stays far below 75
MHz: the shared parser and the merge miss even their own clock alone (known
issues 10 and 11). With regions every clock falls, trace_clk to under half,
because the trace capture's three copies only found room as three long
strips across the top of the device and the merge's copies fill the rows
between the middle RAM rows.

```
L0 seed 1 (9cfeb55, no regions)
Info: 	        TRELLIS_COMB:   73391/  83640    87%
Info:     iter=1 wires=1140850 overused=60394 overuse=64241 archfail=NA
Info:     iter=20 wires=1179771 overused=14676 overuse=14878 archfail=NA
Info:     iter=61 wires=1190758 overused=12066 overuse=12166 archfail=NA
Info:     iter=63 wires=1191520 overused=12185 overuse=12305 archfail=NA

L1 seed 1 (d6b09e7, regions)
floorplan: 20 groups of copies, 38424 cells bound, 5676 carry cells and their flip-flops left free
floorplan: 1521 cells moved back into their regions, 478 could not be
Info:     iter=1 wires=1382870 overused=122262 overuse=146219 archfail=NA

L1 seed 3
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

## Cause

The image no longer leaves the placer room. From the whole-image synthesis of
4a2bbbd, in LUT4 and carry cells: merge 20,217 and 3,140, bank array 15,418
and 920, trace capture 9,209 and 377, shared parser 9,581 and 228, trigger
unit 6,430 and 1,048, SDRAM capture and record FIFO 4,646 and 292. Giving
every copy its own next-state logic roughly triples the control logic of each
unit (the bank array alone grew by about 4,700 LUT4), the complete trigger
unit doubled, and the restructured merge did not shrink. The host link (7,027
LUT4 and 660 carry cells alone) and the supervisor are not yet in the image,
so the plan's total cannot be reached at these sizes.

The next step follows from this, not from a sweep of settings: the image must
shrink below about 70% of the logic cells before its regions can be placed.
The largest items are the merge's comparison matrix and stream logic, the
bank array's triplicated pointers with their own next-state logic, and the
per-copy state of the trigger unit and the capture unit.

## Not run or not checked

No routed result, so no hold figures, no crossing-delay check and no
placement check of regions on a routed run of this RTL. Seeds 2 and 4 of L0,
seeds 2 to 4 of L2 and P0 were not run. The placement picture is of P0, with
no regions, since no run with regions wrote a placed design.

## Placement picture

placement.png is P0 (commit 820f728, seed 1, no regions, placed in 1,172 s of
simulated annealing), drawn by `scripts/placement_png.py`: trace capture
orange-yellow (14,335 cells), shared parser sky blue (13,635), bank array
green (31,779), merge vermilion (30,939), trigger unit pink (12,627), SDRAM
side dark blue (5,043), other grey (5,109), counted in nextpnr's cells. The
merge and the banks fill the middle and the bottom of the device, and no area
is left free.

