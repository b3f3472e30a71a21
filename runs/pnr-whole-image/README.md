# Place and route of the whole image

The whole image now routes. Run K (RTL of commit 07c47c0, flow of commit
b9892c7, `make pnr-seeds FLOORPLAN=`) finished seed 3 after 633 router2
iterations, with no hold violation and a packed bitstream. It misses two of
its clocks: decode_clk reaches 32.24 MHz against 75 and sdram_clk 63.12 MHz
against 100. Seeds 1, 2 and 4 were stopped after about two hours of routing
(iterations 411, 415 and 666) with 1,799, 2,249 and 1,444 overused wires.
Their fewest had been 1,332, 1,597 and 502.

Every run used `nextpnr-ecp5 --85k --package CABGA554 --speed 7`, the LPF of
constraints/eltanin.lpf, no allow-fail or allow-unconstrained option, and no
placement regions for the triplicated copies (`FLOORPLAN=`, known issues
list). Synthesis was `make synth` (partitioned, `-nowidelut`).

## Routed result

Seed 3 of run K, placed in 535 s and routed in 2,248 s:

| Clock | Target (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| trace_clk | 100 | 110.99 | met |
| decode_clk | 75 | 32.24 | missed by 42.76 |
| sdram_clk (`sdram_core_clk`) | 100 | 63.12 | missed by 36.88 |
| bus_clk | 50 | 343.88 | met |
| eth_tx_clk, eth_rx_clk | 125 | no paths | host link not built |

Hold: nextpnr reported no hold violation after routing, and
`scripts/report_timing.py --log` found the log complete. The clock network is
taken as ideal in this analysis (known issues list).

| Resource | Used | Available |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 61,936 (74%) | 83,640 |
| Flip-flops | 21,208 (25%) | 83,640 |
| Block RAM (DP16KD) | 134 (64%) | 208 |
| I/O pins | 144 | 365 PIO sites |
| PLL | 2 | 4 |
| Global buffers (DCCA) | 8 | 56 |
| I/O logic (IOLOGIC, SIOLOGIC) | 17, 7 | 224, 141 |

```
Info:     iter=633 wires=1005137 overused=0 overuse=0 archfail=0
Info: Router2 time 2247.90s
Info: Max frequency for clock '$glbnet$trace_clk$TRELLIS_IO_IN': 110.99 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock          '$glbnet$sdram_core_clk': 63.12 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock              '$glbnet$decode_clk': 32.24 MHz (FAIL at 75.00 MHz)
Info: Max frequency for clock                 '$glbnet$bus_clk': 343.88 MHz (PASS at 50.00 MHz)
```

The decode path (31.02 ns, 26.74 ns of it routing) is the loop between the
merge and the trigger unit that the placement search of commit 1e7afc7 had
named. It starts at the merge's output register, crosses the trigger unit's
filter range compare, its input valid and its ready, returns as the merge's
`out_ready` into control copy 0's release permission and decision, and ends
through `pop[7]` in bank 7's head logic and output slot. The units sit far
apart, and nine of the path's 21 connections take 1.9 to 4.1 ns each.

The sdram path (15.84 ns, 12.47 ns routing) runs from the record FIFO's read
slot through nine LUT levels of its record select and five of the SDRAM
capture unit's data word into the `sdram_dq_out` register. The trace path (9.01 ns)
runs from a frame FIFO write-pointer copy through its voter and the frame
assembly's next state into a frame FIFO RAM address.

nextpnr's largest delays between clock domains after routing are 3.42 ns
(decode_clk to sdram_clk), 2.89 ns (sdram_clk to decode_clk), 2.83 ns
(trace_clk to decode_clk) and 2.31 ns (decode_clk to trace_clk). No script
has yet checked each crossing against its bound.

## Why the earlier runs did not route

Runs A to D (netlists of commits d56407a to 792e68d, 78 to 80% of the logic
cells, router2 with its default weights) never finished. On every seed the
overused wires fell to a floor of 1,250 to 12,500 within 9 to 30 iterations
and then grew again, with the wire count rising from about 1.05 to 1.11
million. The congestion maps (`--router2-heatmap`) put the overuse in the
merge's third of the device, in the short wires (H02, V02, H06, V06). Run K
differs from them in three ways, each tried first on the netlist of commit
1e7afc7:

| Run | Change | Placement | Overused wires by iteration | Outcome |
|---|---|---|---|---|
| E | router1 instead of router2 | seed 1 | 242,272 arcs left after 8 s, 185,106 after 1,111 s | stopped, rate fell from 30 to 18 arcs/s |
| F | router2 `bbMargin` 16 instead of 3 (a setting in the netlist JSON) | seed 1 | 16,050 (7) against 19,508 (7) | stopped, wire count still rising |
| G | synthesis without `-nowidelut` | seed 1 | 11,256 (11) | stopped, 72,470 logic cells (86%) |
| H | router2 `--router2-alt-weights` | seeds 1 and 3 | seed 3: 7,875 (20), 4,631 (50), 3,385 (100), 3,320 (137) | stopped on a plateau, wire count flat |
| I | H with `bbMargin` 16 | seed 3 | 8,390 (18) against 8,375 (18) | stopped, no gain |
| J | H with the bank RAM plan | seeds 1 to 3 | seed 1: 12,115 (10), 4,562 (50), 3,833 (84) | stopped, no clear change from H |
| K | J with the mismatch compare in one copy (commit 07c47c0) | seeds 1 to 4 | seed 3: 9,904 (10), 2,456 (50), 235 (200), 0 (633) | routed on seed 3 |

In the nextpnr source read for this record, router2's default weights add 2 to
the weight of present congestion after every iteration, so by iteration 30 a
shared wire costs about 60 times its base cost. Nets then detour, the detours
add wire in the same crowded region, and the overuse grows (runs A to D). The
alternative weights hold that weight at 5 and grow the history cost more
slowly. With them the wire count stayed near 1.07 million and the overuse kept
falling until it levelled out near 3,400 (run H). A wider routing box for each
net did not stop the divergence with the default weights and gained nothing
with the alternative ones (runs F and I), and router1 was too slow to be
useful (run E). The flow now passes `--router2-alt-weights`.

The static placer had scattered the four RAMs of each sub-bank across the
whole device width (bank 6's sub-bank 2 from X4 to X120), so each sub-bank's
address and data nets crossed the device. flow/bank_plan.py now fixes each
sub-bank to four neighbouring RAM sites, two banks to each of the four RAM
rows, in the middle 32 columns. The sites are bound rather than given as
regions, because the static placer never spread the RAMs within a region
and the RAM overlap stayed at 41%. On seed 1 the plan cut the summed
length of the nets after placement by 8% (star length over the cell
positions, 1.48 to 1.36 million tiles), but the routing course did not
change clearly (run J).

Every `tmr_reg` copy compared itself with the vote, about one LUT per bit in
each copy, although every user of the flags ORs the three. Commit 07c47c0
compares in one copy only, which took the image from 67,133 to 61,936 logic
cells (80 to 74%) and the merge from 20,964 to 19,411 LUT4. On seed 1, run K's
overuse was 13% below run J's at iteration 10 and 20% below at iteration 20,
and on seed 3 it kept falling to zero. The static placer aims at 70% logic
utilisation and inserts no spacing above it (`group COMB pre-spacer
utilisation 74.05% (target 70.00%)`), so the image still has no placement
margin.

## Figures after placement

Run K, before routing:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| trace_clk | 100 | 104.14 | 103.38 | 107.32 | 115.22 |
| decode_clk | 75 | 25.10 | 26.07 | 26.34 | 26.96 |
| sdram_clk | 100 | 78.23 | 73.72 | 76.14 | 73.31 |
| bus_clk | 50 | 398.88 | 398.88 | 398.88 | 398.88 |

On seed 3 the estimate after placement was low for decode_clk (26.34 MHz
against 32.24 after routing) and high for sdram_clk (76.14 against 63.12).

## Not checked

The routed delays of the clock crossings were not checked against their
bounds, the skew of the 17 DELAYF outputs to their sampling registers was
not extracted, and the triplicated copies are not in separate regions. The
hold figures take the global clock network as ideal. The bitstream was packed
but not loaded into a device.

## Next steps

decode_clk needs the merge to trigger loop cut: a registered stage between
the merge's output and the trigger unit, with the post-trigger count started
one record later so that the capture ends where the model says (a first
attempt held one word early in the watchdog_reset_trigger case). The merge
itself reaches 56.5 to 59.1 MHz alone, so it needs a release decision that
does not read the whole matrix in every copy and narrower keys. sdram_clk
needs the record FIFO's read select registered. Bringing the logic below the
static placer's 70% target would give the router margin.

The picture (placement.png) is drawn by scripts/placement_png.py from the
routed design of run K's seed 3. Each tile takes the colour of the unit with
most cells there: trace capture orange-yellow at the lower left, shared
parser light blue at the upper left, banks green, merge vermilion over the
right half, SDRAM capture dark blue at the upper right and trigger pink at the
lower right.
