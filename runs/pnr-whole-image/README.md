# Place and route of the whole image

The whole image of commit 2293f1c was synthesized with `make synth`
(partitioned, `-nowidelut`) and placed and routed with `make pnr` on four
seeds: `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer heap
--threads 4`, the LPF of constraints/eltanin.lpf, no allow-fail or
allow-unconstrained option, and `FLOORPLAN=` (no placement regions, see
below). The runs shared the machine with the checks and each other, four at
a time.

## What ran and what failed

The first attempt bound the triplicated copies to regions with
flow/floorplan.py and failed on every seed before placement finished: the
placer could not legalise a carry chain, and after only flip-flops were
bound, a next-state LUT packed with one copy's flip-flop but feeding all
three. The copies of `tmr_field` share one next-state input, so the three
regions pull one cluster apart. The recorded runs therefore use no regions.

Placement then completed on every seed (HeAP 700 s, annealing 665 s on
seed 1). Routing did not finish within the session. router1 had routed 8,500
of 240,872 arcs after 11 minutes on each of the four seeds, so those runs
were stopped and router2 became the flow's router. On seed 1, router2 cut
the overused wires from 98,450 to 32,374 in five iterations of 3 to 10
minutes each under load, and was still running when the session ended. No
routed design, bitstream or routed timing exists yet, so the clocks below
are nextpnr's estimates after placement.

```
Info: 	          TRELLIS_IO:     144/    365    39%
Info: 	              DP16KD:     134/    208    64%
Info: 	             EHXPLLL:       2/      4    50%
Info: 	             IOLOGIC:      17/    224     7%
Info: 	          TRELLIS_FF:   20401/  83640    24%
Info: 	        TRELLIS_COMB:   63964/  83640    76%
Info: Max frequency for clock '$glbnet$trace_clk$TRELLIS_IO_IN': 90.96 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock          '$glbnet$sdram_core_clk': 67.75 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock              '$glbnet$decode_clk': 28.76 MHz (FAIL at 75.00 MHz)
Info: Max frequency for clock                 '$glbnet$bus_clk': 398.88 MHz (PASS at 50.00 MHz)
Info: Clock '$glbnet$eth_tx_clk' has no interior paths
```

| Clock | Target (MHz) | After placement, seed 1 (MHz) |
|---|---|---|
| trace_clk | 100 | 90.96 |
| decode_clk | 75 | 28.76 |
| sdram_clk | 100 | 67.75 |
| bus_clk | 50 | 398.88 |
| eth_tx_clk, eth_rx_clk | 125 | no paths (host link not built) |

| Resource | Used | Device |
|---|---|---|
| logic cells (TRELLIS_COMB) | 63,964 (76%) | 83,640 |
| flip-flops | 20,401 (24%) | 83,640 |
| EBR (DP16KD) | 134 (64%) | 208 |
| I/O | 144 (39%) | 365 |
| PLL | 2 | 4 |

The 17 DELAYF cells packed into I/O logic with their outputs to fabric
registers, so the input vote's path exists in the placed design; its routed
skew is not known yet. Hold was not reported: nextpnr-ecp5 0.11 reports
setup only.

## Cause and next steps

The decode clock is limited by the units that missed their clocks alone: the
shared parser (39 to 43 MHz), the merge (52 MHz) and the bank array (70 MHz)
lose more across the placed device. The congestion that slows routing comes
from the same units: the merge's 665-bit control state in three copies with
their voters and the shared parser's walk. The fixes are listed in the
known-issues list: pipeline the parser's walk and the merge's release
decision, give each copy its own next-state logic so that the regions can be
bound, and finish routing with router2 from the first session that can let it
run to the end.

The placement picture (placement.png) is drawn by scripts/placement_png.py
from a run of seed 1 with `--no-route`, which gave the same estimates. Each
tile takes the colour of the unit with most cells there: trace capture
orange-yellow at the left edge by bank 6, shared parser light blue, banks
green across the upper EBR rows, merge vermilion over the right half, trigger
pink and SDRAM capture dark blue at the top right. The merge alone covers
more than a third of the device.
