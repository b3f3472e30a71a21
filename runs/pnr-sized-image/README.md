# Place and route of the sized-down image

The image of commit efa953f, with every unit cut down in size, does not route.
It packs into 70,256 of 83,640 logic cells (84%, down from 96% at 4a2bbbd),
and with every triplicated copy bound to its own region three seeds of four
placed and began routing with about 98,000 overused wires. After eight router2
iterations, in about two and a half hours, each still had 95,500 to 96,700, so
the runs were stopped. The fourth seed was still in strict legalisation when
it was stopped, as were all four seeds of an earlier floorplan (run M1). No
seed wrote a routed design, so there is no routed timing, hold figure,
crossing-delay check or bitstream of this RTL.

Every run used `make pnr-seeds` (`nextpnr-ecp5 --85k --package CABGA554
--speed 7 --placer static --threads 4 --router router2 --router2-alt-weights`
with `flow/bank_plan.py` and `flow/floorplan.py`, the LPF of
constraints/eltanin.lpf) and no allow-fail or allow-unconstrained option.
Synthesis was `make synth` (partitioned, `-nowidelut`, 54 s).

## Runs

| Run | Commit | Logic cells | Floorplan | Seeds | Outcome |
|---|---|---|---|---|---|
| M1 | 018d148 | 70,285 (84%) | merge over three bands of the middle RAM rows | 1 to 4 | all four still in strict legalisation after 50 min, stopped |
| M2 | efa953f | 70,256 (84%) | merge in one band between the two middle RAM rows (commit 8b68549), no flip-flops fixed | 1 to 4 | seeds 1 to 3 placed and routed eight iterations with 95,468 to 96,662 overused wires left, stopped after 2 h 35 min; seed 4 still in strict legalisation, stopped |
| M3 | 654a162 (RTL and flow of efa953f) | 70,256 (84%) | as M2, with `--router2-heatmap` | 1 | placed as M2 seed 1, stopped after router2 iteration 1 to read the congestion maps |

Commit efa953f is the RTL of 8b68549 with the register stand-ins kept in an
instance of their own, so that a netlist simulation can drive them. Its
synthesis differs from 8b68549 by 29 LUT4 fewer and 22 more in the trigger
unit. M1 ran on the machine of an earlier session, whose logs are lost, so
only the figures above remain of it.

## Figures after placement

| Clock | Target (MHz) | M2 seed 1 | M2 seed 2 | M2 seed 3 |
|---|---|---|---|---|
| trace_clk | 100 | 119.92 | 117.91 | 117.91 |
| decode_clk | 75 | 30.32 | 29.93 | 31.12 |
| sdram_clk | 100 | 88.63 | 89.76 | 86.99 |
| bus_clk | 50 | 398.88 | 398.88 | 398.88 |

| | M2 seed 1 | M2 seed 2 | M2 seed 3 |
|---|---|---|---|
| SA placement time | 354 s | 350 s | 315 s |
| HPWL after legalisation | 910,478 | 911,946 | 907,725 |
| cells moved back into their regions before routing | 1,395 | 1,270 | 1,311 |
| cells that could not be moved back | 94 | 97 | 91 |
| overused wires, router2 iteration 1 | 98,249 | 99,143 | 99,509 |
| overused wires, router2 iteration 8 | 95,468 | 96,662 | 96,116 |

```
M2 seed 1 (efa953f)
Info: 	        TRELLIS_COMB:   70256/  83640    83%
floorplan: 20 groups of copies, 36681 cells bound, 4184 carry cells and their flip-flops left free
floorplan: core.merge.region0: 5613 cells in X26..55 Y47..69, 0 flip-flops fixed, 0 fed by shared logic left free
floorplan: 1395 cells moved back into their regions, 94 could not be
Info: Max frequency for clock              '$glbnet$decode_clk': 30.32 MHz (FAIL at 75.00 MHz)
Info:     iter=1 wires=1264749 overused=98249 overuse=116086 archfail=NA
Info:     iter=8 wires=1336785 overused=95468 overuse=109235 archfail=NA
```

With regions, trace_clk now meets its target after placement (117.91 to
119.92 MHz, against 45 to 46 MHz with the strip regions of run L1 in the
record of the restructured image), because the capture unit's three regions
are compact blocks beside its pins. sdram_clk is at 87 to 90 MHz after
placement. decode_clk stays near 30 MHz, well below the 42 to 48 MHz that the
merge and the shared parser reach alone (runs/size-merge.md,
runs/ooc-shared-parser.md). The post-placement report gives no path, so the
worst decode paths of this run are not named here.

## Cause

Routing does not converge because the regions concentrate the logic. Without
regions, commit 9cfeb55 (87%) began routing with 60,394 overused wires; with
regions at 84% every seed begins with about 98,000, and router2 removes only
about 400 a iteration. The merge's three regions hold 14,033 cells in a band
of 72 columns by 23 rows, and its copies exchange their votes across that
band, so the short wires between the regions are used many times over. The
image is still 14 points above the static placer's 70% target, and the host
link and the supervisor are not yet in it (known issue 44).

The next step follows from this. The logic must shrink further before the
regions can route: the merge (18,077 LUT4 and 2,012 carry cells in this
synthesis, against the specification's estimate of 4,000) and the bank array
(11,591 and 632) hold half of it. Loosening the regions would trade the
separation of the copies, which the requirements fix, for routability, so it
was not tried.

## Where the overuse sits

Run M3 repeated M2 seed 1 on the same netlist (the RTL of efa953f, which
654a162 still has) with `--router2-heatmap`, and was stopped after router2's
first iteration. Placement was identical to M2 seed 1 (the same estimates,
1,395 cells moved back, 98,249 overused wires). The congestion maps of that
iteration give the cause more precisely than the cell counts above.

Overuse summed over blocks of 16 columns by 12 rows is 9,000 to 11,200 in the
blocks that cover X48 to X79, Y48 to Y83, and 1,100 to 3,800 in most other
blocks, so the middle of the device, the merge band and the bank rows on
either side of it, carries three to four times the overuse of the rest. By
net, the merge's nets carry 45% of the summed overuse, the bank array 18%,
the shared parser 9%, the trace capture 9% and the trigger unit 6%. The
worst single nets are fan-outs that cross the merge band:

| Net | Overuse on its wires |
|---|---|
| core.merge_start (capture start to the merge, trigger and banks) | 885 |
| core.merge.loop_vote[605] to [612] (copy 0's voted choice, which steers the shared datapath) | 215 to 281 each |
| core.merge.loop_vote[922] to [929] | 119 to 154 each |
| core.banks.granted[0] to [7] (the shared write path's grants) | 155 to 187 each |
| core.parser.window.control[77] to [80] | 147 to 210 each |

```
Info:     iter=1 wires=1264749 overused=98249 overuse=116086 archfail=NA
WIRE_TYPE_H02,84439,99274,6618,615,58,3,1,0,
WIRE_TYPE_H06,38419,35465,14265,4979,1748,506,115,7,
WIRE_TYPE_V02,84466,91985,14208,1221,99,18,3,0,
```

The short wires (H02, V02) are the most overused, and the six-tile wires
(H06) the most overused several times over, as in runs A to D of the first
image. The steering vote of copy 0 is the merge's one-hot choice and its
action, which select the released record among eight banks and pop the banks,
so a few bits drive hundreds of LUTs spread between the merge band and the
bank read side. The next run should register these steering bits once more
near their users (one copy per bank row, from the voted value, as the output
register already is), drive the capture start to its users through a
register tree, and shrink the merge, since no placement option removes the
demand in the middle rows.

## Not run or not checked

No seed routed, so there are no routed clock figures, no hold figures, no
crossing-delay check and no placement check of a routed design. Seed 4 of
M2 did not leave strict legalisation. The worst paths after placement were not
extracted. The runs shared the machine with a placement-only run for the
picture below and with `make check`.

## Placement picture

placement.png is a placement-only run of commit efa953f, seed 1
(`--no-route`, SA placement 325 s, the same estimates as M2 seed 1), drawn by
`scripts/placement_png.py` with the regions of `flow/floorplan.py` as
outlines: trace capture orange-yellow, shared parser sky blue, bank array
green, merge vermilion, trigger unit pink, SDRAM side dark blue, other grey.
The merge's three regions fill the band between the middle RAM rows. Because
a placement-only run stops before the step that moves cells back into their
regions, the picture's placement check reports 86 problems, among them 66 of
the trigger unit's 232 cells of its second region placed outside. The check
also lists flip-flops that `flow/floorplan.py` leaves free because a LUT of
theirs feeds more than one cell (207 to 231 in each trigger region), which is
a placement rule and not the netlist check of `make tmr-check`, which finds
no group sharing next-state logic.
