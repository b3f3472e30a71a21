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
