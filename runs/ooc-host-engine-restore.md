# Host link eth_tx_clk restored after the readout repairs

The host link was timed alone with `make timing-host HOST_SEED=n` on seeds 1
to 8, the flow of runs/ooc-host.md: a flat synthesis of `host_link`, then
nextpnr-ecp5 out of context at 167 MHz with `--placer static --threads 2
--router router2 --seed n`, four seeds at a time. The work started from
5a42c02 and ends at a1fc6cd (RTL) on top of 2bcb754. The figures of 976148b
are those stated for it before this work and were not run again here. Those
of ea7f01f were read from the reports of `make timing-host` on ea7f01f. Those
of 5a42c02 and a1fc6cd were run here.

## Cause and fix

The readout repairs (46ce1a6 to 5a42c02) left the engine's deepest cone at
seven LUT levels with the vote, as at 976148b when counted on the two flat
netlists, but they added logic on three of its worst paths. The
requester exchange decided the 192 enables of the peer and requester
registers from `exchange_line` and the parse flags through four LUT levels.
`requester_in_peer` became a sixth input of `idle_fill`, which feeds the next
IDLE bit and through it `start_due`. Seed 5 of ea7f01f ended on the exchange
(lines of the report's critical path and of the log):

    routing  3.86  6.19  engine.pop_line_valid_TRELLIS_FF_DI_Q_LUT4_B_Z[1]  (52, 44)->(75, 39)
    routing  1.44  9.22  engine.take_peer_ip_LUT4_C_Z_LUT4_Z_C_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_CE_Q_LUT4_B_Z
    setup    0.00  9.22  engine.requester_ip_port_TRELLIS_FF_Q_8.CE
    ERROR: Max frequency for clock 'eth_tx_clk': 108.42 MHz (FAIL at 167.00 MHz)

Seeds 1, 2 and 6 ended on `start_due` (nxt[103]) through the next IDLE bit
(nxt[177]), and seeds 4, 7 and 8 on the header groups behind `token_clear`
and `token_load`, with 4.2 ns on one net.

The exchange and the four shifts are now registered a cycle ahead from the
parse's index line, so their enables and byte selects leave flip-flops. Each
engine copy holds its FILL and IDLE conditions a cycle ahead (`fill_ready`,
`fill_stop`, `leave_due`, `timer_due`, `then_load`, `then_prepare`,
`load_end`, `prepare_end`, `to_fetch_zero`). This takes back the input that
`requester_in_peer` added to `idle_fill` and keeps the sixteen-bit compare of
an empty state vote out of the next IDLE bit. `start_due` is formed from the
transitions into IDLE that can leave a request pending. The fields a readout
fetch changes are picked by the fetch in a kept select ahead of their
flip-flops, and the copies count from a second record of the read enable, so
that the FIFO's enables keep their own flip-flops. The header token and groups
move on clock enable and reset. The expected header bytes, the request status,
the failed-word bits and the checksum steps were flattened or given registered
selects, and the transmit MAC marks its last preamble byte a cycle ahead. Most
changes are exact. The few that hold only on the states the engine reaches are
listed at the end, with the checks that hold them.

After the change the worst paths are spread over the readout FIFO's read
flag, which runs through the engine's read enable, the engine copies' FILL
fields and the parse's mismatch flags. Seed 2 of a1fc6cd:

    routing  1.66  3.14  readout_valid[2]  (59, 43)->(59, 62)
    routing  1.92  5.27  engine.gen_copy[2].settled_LUT4_Z_117_A_LUT4_C_1_Z[1]  (59, 62)->(60, 42)
    setup    0.00  8.14  readout_fifo.gen_rd_copy[2].copy.q_TRELLIS_FF_Q_30.DI
    ERROR: Max frequency for clock 'eth_tx_clk': 122.80 MHz (FAIL at 167.00 MHz)

## Results

| Commit | `eth_tx_clk` seeds 1 to 8 (MHz) | At 125 or above | Worst | Mean |
|---|---|---|---|---|
| 976148b | 132.84, 133.37, 128.73, 122.35, 125.96, 126.15, 132.26, 119.35 | 6 | 119.35 | 127.6 |
| ea7f01f | 128.98, 121.05, 115.96, 132.43, 108.42, 127.16, 119.88, 129.50 | 4 | 108.42 | 122.9 |
| 5a42c02 | 125.49, 126.66, 129.90, 126.41, 130.55, 122.74, 118.55, 126.49 | 6 | 118.55 | 125.8 |
| a1fc6cd | 129.57, 122.80, 125.80, 131.67, 130.87, 134.43, 139.35, 127.89 | 7 | 122.80 | 130.3 |

| Commit | `eth_rx_clk` | `bus_clk` | `sdram_clk` |
|---|---|---|---|
| ea7f01f | 179.60, 177.65, 178.95, 189.21, 176.68, 182.65, 181.29, 164.55 | 159.26, 130.14, 135.26, 127.57, 145.90, 126.52, 123.78, 155.42 | 154.92, 139.18, 142.37, 149.52, 155.57, 144.53, 156.52, 148.02 |
| 5a42c02 | 182.58, 174.13, 182.15, 164.20, 168.01, 158.58, 170.07, 171.20 | 116.75, 124.15, 104.44, 155.33, 148.92, 160.90, 134.83, 147.97 | 152.23, 152.37, 146.58, 143.74, 134.52, 146.61, 157.04, 149.32 |
| a1fc6cd | 175.81, 179.53, 166.75, 178.79, 176.74, 177.05, 165.13, 173.13 | 150.49, 166.50, 147.97, 160.44, 151.52, 131.13, 124.04, 132.19 | 145.41, 146.18, 144.65, 148.43, 149.68, 139.96, 148.21, 144.86 |

All figures are in MHz against the unit's 167 MHz, seeds 1 to 8. The other
clocks stay far above their own clocks (125, 50 and 100 MHz). The flat
synthesis of a1fc6cd has 6,536 LUT4, 642 CCU2C and 4,408 flip-flops
against 6,633, 663 and 4,353 at 5a42c02, and nextpnr packs 8,298
TRELLIS_COMB against 8,451 at ea7f01f.

Eight versions between 5a42c02 and a1fc6cd were timed on the same seeds and
not committed, each adding to the one above unless the row says otherwise.
Each moved the worst path to another structure at about the same delay,
which shows how much of the figure is placement:

| Trial | `eth_tx_clk` at 125 or above | Worst | Worst path on most seeds |
|---|---|---|---|
| exchange, FILL flags, offset select ahead of the adders, `fill_valid` from a vote of the FIFO reads | 5 | 109.93 | readout FIFO read flag, sharing logic with the vote |
| vote of the FIFO reads dropped, IDLE entries, SKIP and part flags, header groups on enable | 4 | 104.21 | expected header byte decode |
| with the expected bytes in two steps and the status as a sum | 6 | 117.47 | fetch into the FILL fields |
| with a kept select taking the read enable and the FIFO's valid | 4 | 107.70 | readout FIFO read flag |
| select on the fetch | 5 | 119.77 | block load into the offset adders |
| with the load select after the adders and one checksum adder | 3 | 105.56 | readout FIFO read flag |
| select removed, second read enable record kept | 5 | 114.34 | failed-word bits, fetch fields |
| select for the fetch fields including the read enable record, registered step decode | 4 | 116.63 | read enable record behind `fill_stay` and the count's sign |

## What failed or was not checked

`eth_tx_clk` is below 125 MHz on seed 2 (122.80), and every clock misses the
unit's 167 MHz except `eth_rx_clk`. The worst paths of seeds 2 and 3 run
through the readout FIFO's read flag logic in `async_fifo`, which was not
changed. ea7f01f and 5a42c02 differ by one compare and gave four and six
seeds of eight at 125 MHz, so a single set of eight seeds tells a change of
a few MHz apart from placement only roughly.

Hold was not checked, since `make timing-host` does not pass its log to the
hold check. `make test-host` (Verilator and Icarus, 30 tests each) and
`make test-fifo` pass at a1fc6cd, and `make test-host` passes at 2bcb754.
The triplication check (`scripts/tmr_check.py` on the unit's netlist with
its kept instances) passed on a1fc6cd with no shared next-state logic. The
whole image, the fault injection campaign and the formal checks were not
run.

The five simulation checks added in a1fc6cd were each seen to fail once,
with `make test-host-verilator` on a planted fault: the MAC byte shift one
byte short, the cleared header group picking field 1, the no-fetch
`in_flight` without its write, `last_fetch` without the fetch term, and
`start_due` without the way from SKIP. Each run stopped at its check's
`$fatal`.

Four changes hold only on the states the engine reaches. Three are compared
with the terms they replace by `$fatal` checks in simulation: the reduced
`start_due` terms (no request is pending in FILL, none becomes pending in
IDLE), the held header groups (their fields stand still from PREPARE to the
end of the frame) and the address shifts with the ethertype compare a cycle
older. The failed-word decode of the step from the cycle before rests on
WAIT never being left and entered again in one cycle, which no check tests
by itself. An all-zero state vote, which needs two copies upset alike, now
returns to IDLE a cycle later than before, and no simulation covers it.

# Merged RTL, second round

The merge of a1fc6cd with the register bridge's bus-side open-access group
and the readout control's reset (33b2210) left eth_tx_clk at 125 MHz or
above on four seeds of eight, worst 115.22 MHz. This round ends at b25009e
(RTL) on top of 33b2210. The figures of 33b2210 were read from the reports
of `make timing-host` on that commit. Those of b25009e come from `make
timing-host HOST_SEED=n` on it, six seeds at a time. The commits between
were timed with the same nextpnr options on a synthesis of each commit by
flow/synth.py outside the target, which gives the target's figures exactly
on b25009e.

## Cause and fix

At 33b2210 the worst paths ran through three structures. Seed 1 went from
the vote of executing through the next block_active and the fetch select
into leave_due, five LUTs with a 4.06 ns net. Seeds 2, 3 and 5 to 7 went
through carry chains of the copies' next state: the words to fetch less the
late fetch into their compare with zero, and the zeroed step into the block
read's offset adders. Seeds 4 and 8 went from copy 1's read enable to the
readout FIFO's read flag:

    routing  3.10  3.56  readout_read[1]  (98, 41)->(55, 49)
    logic    0.21  5.07  readout_fifo.gen_rd_copy[1].nxt_LUT4_Z_15_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z
    setup    0.00  8.51  readout_fifo.gen_rd_copy[1].copy.q_TRELLIS_FF_Q_30.DI
    ERROR: Max frequency for clock 'eth_tx_clk': 117.58 MHz (FAIL at 167.00 MHz)

The enable was a bit of the engine's triplicated state. Seed 4 run again on
the netlist of 33b2210 with its placement written out put the three enables
at x = 97 and 98, beside the other copies' voters of the bit, whose output
is unused, and copy 0's mismatch compare at x = 90 to 95. Their FIFO logic
sat at x = 55.

The depth has one cause. abc9 maps a module for the best delay of its
slowest path and then recovers area on every other path up to that delay.
The host link is one module apart from its kept instances, and its slowest
path was 2,939 ps in abc9's model, so the FIFO's read flag came out six LUT
levels behind the vote, and start_due, the read enable, fetching and
leave_due five or six, where three or four suffice. The first round's
trials each moved the worst path to another cone of the same depth for this
reason.

| Commit | Change | eth_tx_clk, 8 seeds: at 125 or above, worst, mean |
|---|---|---|
| 33b2210 | | 4, 115.22, 122.8 |
| df60f40 | readout FIFO instance kept, mapped on its own | 8, 129.70, 135.1 |
| 52d90e2 | each FIFO copy's read enable a flip-flop of its own outside the vote | 8, 126.04, 131.1 |
| 8ab8d75 | words to fetch compared with zero and one a cycle ahead, block read advance held a cycle ahead | 8, 127.21, 133.0 |
| f99a1cd | copies' decisions in kept host_engine_decide, fetch fields in kept host_engine_fetch, select on the read record and the FIFO's valid | 8, 136.52, 139.9 |
| 433bd8a | block request started from the vote of start_due | 8, 131.98, 137.5 |
| b25009e | store write word and SECDED syndromes in kept instances, one-bit syndrome by compares | 8, 132.07, 143.1 |

52d90e2 and 433bd8a gain nothing on these seeds by themselves. Each takes a
LUT or a load off a path that was worst on some seed, and the worst path
then moved to another structure. One more trial, a reset copy of parse_byte
for the MAC, ARP and IP compares, gave 130.57 to 146.41 MHz (mean 139.9)
and was not committed.

Counted from flip-flop to flip-flop on the synthesized netlist, with the
vote as one level, by a script that is not in the tree, the engine copies'
deepest next-state paths went from six LUTs to five for the fetch fields
(through the select) and four for the rest, the FIFO's read flag from six
levels behind the vote and five behind the enable to four and four, and the
unit's endpoints at six LUTs or more from 37 to 0. abc9 maps the host
link's module against 2,374 ps, the decisions against 1,829 and the fetch
fields against 1,695. The flat synthesis has 6,780 LUT4, 644 CCU2C and 4,484
flip-flops against 6,546, 644 and 4,460 at 33b2210, and nextpnr packs 8,550
TRELLIS_COMB against 8,316.

## Results

| Commit | `eth_tx_clk` seeds 1 to 8 (MHz) | At 125 or above | Worst | Mean |
|---|---|---|---|---|
| 33b2210 | 115.22, 126.58, 124.52, 117.58, 127.81, 116.24, 128.83, 125.69 | 4 | 115.22 | 122.8 |
| b25009e | 144.20, 146.89, 145.43, 145.35, 138.79, 140.81, 151.06, 132.07 | 8 | 132.07 | 143.1 |

| Commit | `eth_rx_clk` | `bus_clk` | `sdram_clk` |
|---|---|---|---|
| 33b2210 | 182.02, 175.81, 166.31, 167.11, 172.77, 153.09, 183.42, 183.25 | 141.42, 129.35, 117.03, 125.93, 122.64, 145.94, 135.24, 120.88 | 138.41, 140.79, 144.22, 151.95, 135.70, 145.03, 152.88, 139.30 |
| b25009e | 179.86, 180.15, 168.21, 167.79, 165.81, 171.38, 167.06, 174.43 | 129.53, 137.49, 119.30, 157.18, 152.32, 126.73, 136.04, 151.47 | 145.94, 150.06, 137.97, 150.63, 152.30, 154.92, 158.38, 146.93 |

At b25009e the worst paths are long nets into short logic: the readout
FIFO's voted write pointer into its read flag (seed 8), parse_byte into
the MAC compare (seed 6, 4.48 ns net) and the block header step into the
reply fields' enables (seed 5). Seed 8:

    routing  3.21  4.71  readout_fifo.gen_rd_copy[1].seen[7]  (65, 29)->(60, 30)
    setup    0.00  7.57  readout_fifo.gen_rd_copy[1].copy.q_TRELLIS_FF_Q_30.DI
    ERROR: Max frequency for clock 'eth_tx_clk': 132.07 MHz (FAIL at 167.00 MHz)

## What failed or was not checked

Every clock misses the unit's 167 MHz except `eth_rx_clk` on seven seeds
(165.81 on seed 5). The other clocks stay above their own clocks. The
readout FIFO's read side is still the worst on seed 8, through
`async_fifo`, which was not changed. At 433bd8a seed 8 ended on the FIFO's
block RAM output into fill_word, 5.05 ns clock to output and a 2.53 ns
net with no logic, so that path has little room whatever the logic does.

Hold was not checked. `make test-host` (Verilator seeds 1 to 4 and Icarus,
32 cases each), `make test-fifo` and `make lint` pass at b25009e. The
commits between were run with `make test-host-verilator` only, and df60f40
with `make test-host`. The triplication check passed on the netlist of
b25009e with its kept instances, 0 of 15 groups sharing next-state logic.
The read enables form a group of their own (`engine.gen_copy[*]`). An upset
in one of them now shows in the FIFO's mismatch flag instead of the
engine's. The whole image, its floorplan with the new kept instances, the
fault injection campaign and the formal checks were not run.

Two changes hold only on the states the engine reaches, and simulation
checks compare them in copy 0: the compares of the words to fetch with zero
and one follow the count, and the held advance equals the step when PREPARE
part 0 of a block datagram set it. Starting the request from start_due alone
rests on start_due being set only with IDLE, which the existing check of
start_due against the next IDLE bit holds. The check of the fetch select now
compares it with the plain next-state rules. Each was seen to stop at its
`$fatal` with `make test-host-verilator HOST_SEEDS=1` on a planted fault:
the one flag set from a compare with three, the advance taken at part 1, a
read enable that ignores the last fetch, and start_due set in SKIP.
