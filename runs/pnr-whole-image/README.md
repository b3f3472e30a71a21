# Place and route of the whole image

The whole image places on every seed in 9 to 15 minutes, but router2 does not
finish routing it. On every seed and in every variant below, the overused
wires fall to a floor between 1,250 and 12,500 within 9 to 30 iterations and
then grow again. The overuse sits in the merge's part of the device, so the
image has no routed timing, no hold figures and no routed bitstream yet.

Each run used `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --threads 4
--router router2`, the LPF of constraints/eltanin.lpf, no allow-fail or
allow-unconstrained option, and `FLOORPLAN=` (no placement regions, known
issues list). Synthesis was `make synth` (partitioned, `-nowidelut`). The
runs shared the machine with unit timing runs and simulations.

## Runs

| Run | Netlist | Placement | Routing | Fewest overused wires (iteration) | Stopped at |
|---|---|---|---|---|---|
| A | d56407a | static, seeds 1 to 4 | router2, timing-driven | 7,479 (12), 8,690 (10), 1,252 (30), 7,947 (13) | 10,120 to 10,703 after 19 to 44 iterations |
| B | 4fc63d5, resets on DCCA | static, seeds 1 to 4 | router2, timing-driven | 7,722 to 23,321 when stopped | 4 to 9 iterations, to change the routing |
| C | 4fc63d5 | static, seeds 1 to 4, timing-driven | router2 on the placed design with `--no-tmdriv` | 7,006 (14), 9,514 (12), 6,807 (13), 8,462 (11) | 10,540 and 11,103 after 22 and 21 iterations |
| D | 792e68d, units retimed | static, seeds 1 to 4 (`make pnr-seeds FLOORPLAN=`) | router2, timing-driven | 5,427 (13), 12,534 (9), 8,537 (11), 6,881 (13) | 13,043 to 13,791 after 13 to 25 iterations |

An earlier run of the netlist of commit 2293f1c with the HeAP placer left
32,374 overused wires after five iterations of 3 to 10 minutes. With the
static placer, the first iterations took 1 to 2 minutes and the overuse at
iteration 6 was about half as large, so the static placer became the flow's
placer.

For run A the fewest overused wires are those of the iterations read while it
ran, because run B overwrote its logs.

Run B moved the three large resets onto global nets. A congestion map of
run A's seed 2 (`--router2-heatmap`) had put the decode reset at the top of
the overused nets: it drives 7,839 flip-flop LSR inputs (trace reset 2,605,
sdram reset 983). nextpnr promotes only clock nets by itself, so each reset now
leaves its synchronizer through a DCCA. The resets were routed on globals 5 to
7, and the course of the overuse did not change.

Run C tested whether the timing weights keep router2 from converging.
router2 scales an arc's congestion cost by 1 - criticality^2, at least 0.05,
and the decode paths are more than twice their period. Routing the placed
design without timing weights gave the same floor and the same growth, so the
weights are not the cause, and the flow routes timing-driven again.

One placement of run C's netlist with HeAP at a density cap of 0.6
(`--placer-heap-beta 0.6`, seed 1) spread the cells to test whether density
alone is the cause. It estimated decode_clk at 31.93 MHz and sdram_clk at
79.23 MHz after placement, but its wire length was 593,000 against about
450,000 for the static placer, and router2 still had 24,015 overused wires at
iteration 6 when it was stopped.

## Cause

The congestion maps of run A (seed 2, iteration 5) and run C (seed 3,
iteration 9) put the overuse in one block of the device, columns 64 to 112
and rows 20 to 50, which the placement picture shows as the merge. The
overused wires are the short general routing (H02, V02, H06, V06, H01, V01)
rather than any special resource. The nets with most overused wires at
iteration 9 of run C:

```
core.trigger.c[139],58
core.merge.gen_copy[0].control.candidate[5],49
core.trigger.c[138],47
core.merge.gen_copy[0].control.candidate[7],41
core.merge.gen_copy[0].control.candidate[0],37
core.parser.wm_in_valid_TRELLIS_FF_Q_3_CE[0],30
core.merge.gen_stream[5].stream.bound_next_LUT4_Z_10_D_LUT4_Z_D_LUT4_Z_1_D_LUT4_D_1_Z[0],30
core.merge.fact[34],26
```

The merge takes about 28,000 of the 84,900 placed cells. Its comparison
matrix reads every stream's bound in three copies, and its release decision
reads the whole matrix in each control copy, so the wiring it needs in its
third of the device exceeds what the channels carry. Its start input fans
out to 1,641 LUT inputs. The trigger's two busy nets are the scan index
that selects one of eight 48-bit watermarks.

## Figures after placement

From run D, netlist of commit 792e68d, after placement:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| trace_clk | 100 | 104.92 | 107.38 | 114.22 | 104.98 |
| decode_clk | 75 | 29.88 | 28.04 | 28.79 | 26.96 |
| sdram_clk | 100 | 68.36 | 73.34 | 49.76 | 55.65 |
| bus_clk | 50 | 398.88 | 398.88 | 398.88 | 398.88 |

The units of this netlist reach 48.9 to 59.1 MHz alone on `decode_clk`, but
the image estimate stays near 28 MHz, so its worst decode path runs between
units placed apart. nextpnr prints the path only after routing. A longest-path
search over seed 1's placed design, written for this run and not kept (0.4 ns
a LUT, 0.4 ns clock to output, 0.3 ns plus 0.06 ns a tile of Manhattan
distance a connection), put the worst decode endpoints at about 30 ns, all on
one path: from a bank's triplicated level through the bank array's bank-free
compare into the shared parser's bank-full decision and its record emission.
The unit tests cannot see it, because each unit is placed alone there.

Commit 1e7afc7 keeps each bank's free count as a triplicated register that
follows the records written and popped, so the parser reads a voted register.
One placement of that netlist (seed 1, `--no-route`) estimated decode_clk at
25.19 MHz, trace_clk at 91.27 MHz and sdram_clk at 44.71 MHz, within the spread
between placements seen above, and the same search no longer found the
bank-free path. Its worst decode path, at about 33 ns, now runs from the
merge's output register through the trigger unit's counter compares to the
trigger unit's ready, back through the merge's release decision into a bank's
pop and output slot. A registered skid stage between the merge and the
trigger unit cut that loop, but in the watchdog_reset_trigger case the capture
then held one word early (704 of 705 words), so it was not kept. Run D packed 65,737 logic cells (78%) and 20,896
flip-flops and placed in 594 to 732 s.

From run C, netlist of commit 4fc63d5, after placement:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| trace_clk | 100 | 89.84 | 98.55 | 97.24 | 100.82 |
| decode_clk | 75 | 26.42 | 27.42 | 27.56 | 26.73 |
| sdram_clk | 100 | 44.42 | 59.96 | 64.57 | 59.42 |
| bus_clk | 50 | 398.88 | 398.88 | 398.88 | 398.88 |
| eth_tx_clk, eth_rx_clk | 125 | no paths (host link not built) | | | |

```
Info: 	          TRELLIS_IO:     144/    365    39%
Info: 	                DCCA:       8/     56    14%
Info: 	              DP16KD:     134/    208    64%
Info: 	             EHXPLLL:       2/      4    50%
Info: 	             IOLOGIC:      17/    224     7%
Info: 	          TRELLIS_FF:   20428/  83640    24%
Info: 	        TRELLIS_COMB:   64099/  83640    76%
Info: SA placement time 723.36s
```

## Not checked

Without a routed design there is no routed timing, no hold figure, no skew
of the 17 DELAYF outputs to their sampling registers and no bitstream of a
routed image. The flow's hold check (`scripts/report_timing.py --log`) is
shown working only on the small design of `make test-hold-report`.

## Next steps

The merge needs less wiring in its region: fewer bits in three copies, a
release decision that does not read the whole matrix in every copy, and a
registered start with a smaller fan-out. Its timing (56.5 to 59.1 MHz alone
against 100 MHz) asks for the same changes. Until then a routed image is not
expected from any seed.

The picture (placement.png) is drawn by scripts/placement_png.py from the
placement of run C's seed 3. Each tile takes the colour of the unit with most
cells there: trace capture orange-yellow at the left edge, shared parser
light blue, banks green, merge vermilion over the upper right, trigger pink
and SDRAM capture dark blue at the right edge.
