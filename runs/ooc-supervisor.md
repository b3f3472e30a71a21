# Supervisor out of context

The supervisor (`rtl/supervisor`) was timed alone at 67 MHz, a third above
`bus_clk`, with `make timing-supervisor SUPERVISOR_SEED=n`. That target runs
`make ooc TOP=supervisor FREQ=67`: synthesis of `supervisor` by
`flow/synth.py --depth 0` with `synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 67
--placer static --threads 2 --router router2 --router2-alt-weights --seed n`,
at most two at a time. The unit's other clocks drive only the event counts
and the clock dividers, and they meet 67 MHz with a wide margin on every
run. The cell counts per module come from `make area-supervisor`, a
hierarchy-kept synthesis (`-noflatten`) of the supervisor alone, which also
runs `scripts/tmr_check.py` on that netlist.

## Cause and fix

The first complete unit, before commit d348051, reached 53.78 MHz on seed 1.
Its path ran from the block RAM's output (5.05 ns clock to output) through
the SECDED decoder, twelve LUT levels, into the decoded word. Commit d348051
registers the word read before the decoder and reached 59.08 MHz on seed 1,
now limited by the counter update: the 33-bit add, its saturation and the
SECDED encoder of the written word in one cycle, 13.3 ns of its 16.9 ns in
routing.

Commit ab2e3d4 forms the new value in one cycle and encodes it at the write
port in the next, with one encoder shared by counter words and log entries.
Seed 1 then met 67 MHz (69.31 MHz) and seed 2 did not (62.19 MHz). The
remaining paths were control paths of the three copies: the store's issue
logic (candidate address, compare with the words in flight, issue), the
domain of a counted word computed by arithmetic on its index, the address
decode of a waiting store access, a carry chain that formed the lowest
pending event, the choice of a Gray count behind a subtraction, and the log
entry decision behind the count adders. Commits 52ddd72 to b172e70 take each
of these out in turn: a table gives a word's domain, each candidate is
compared only with the writers of its own kind of word, the decode of a bus
access is registered, the lowest pending event comes from a priority loop,
the Gray count is picked by the word address a stage earlier, the entry
decision uses compares instead of sums, and every candidate is compared
with the words in flight in parallel, before the choice.

| Commit | LUT4 | CCU2C | FF | EBR | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| d348051, raw word registered | 5,218 | 512 | 3,238 | 4 | 59.08 | not run | not run | not run |
| ab2e3d4, encode at the write port | 5,139 | 516 | 3,231 | 4 | 69.31 | 62.19 | not run | not run |
| 52ddd72, issue and source paths | 5,071 | 510 | 3,231 | 4 | not run | 65.75 | 66.98 | not run |
| af38546, access decode registered | 5,004 | 500 | 3,240 | 4 | not run | 62.89 | 65.30 | not run |
| c0c0c43, pending event without carry | 4,973 | 495 | 3,084 | 4 | 66.56 | 75.41 | 65.94 | 68.57 |
| 18afbd1, Gray count picked earlier | 4,984 | 482 | 3,121 | 4 | 68.47 | 66.63 | not run | not run |
| 044cdd0, entry decided from compares | 4,968 | 485 | 3,121 | 4 | 65.33 | 70.10 | 66.06 | 62.15 |
| b172e70, candidates compared in parallel | 5,117 | 489 | 3,121 | 4 | 71.26 | 69.73 | 73.55 | 70.49 |

Achieved `bus_clk` frequencies are in MHz against 67 MHz. The cell counts are
the totals of the out-of-context synthesis (`flow/synth.py`, logic kept
flat apart from the triplicated registers). The store needs no logic of its
own from commit c484354 on, which marks its memory `no_rw_check`.

Commit b172e70 meets 67 MHz on all four seeds. From `scripts/report_timing.py`,
seed 3:

    clock              target  achieved  result
    bus_clk             67.00     73.55  ok
    decode_clk          67.00    371.89  ok
    eth_rx_clk          67.00    413.74  ok
    eth_tx_clk          67.00    413.74  ok
    sdram_clk           67.00    413.74  ok
    trace_clk           67.00    426.44  ok
    6 passed, 0 failed

The worst path of seed 2 (69.73 MHz, 14.3 ns) runs from a vote of the state
group through eleven LUT levels of one copy's next-state logic, of which
11.4 ns is routing. The margin over 67 MHz is 4 to 10%, so a change of the
control logic can take a seed below the target again.

## Size

From `make area-supervisor` at commit b172e70:

| Part | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|
| supervisor module: fabric, next-state logic of three copies, SECDED decoder and encoder, read multiplexer | 3,387 | 294 | 578 | 0 |
| state group, copy 0 (voter, mismatch compare) | 518 | 0 | 223 | 0 |
| state group, copies 1 and 2 (voters) | 446 | 0 | 446 | 0 |
| event counts in their domains (38) | 342 | 190 | 760 | 0 |
| kept group, copy 0 (voter, mismatch compare) | 232 | 0 | 98 | 0 |
| kept group, copies 1 and 2 (voters) | 196 | 0 | 196 | 0 |
| synchronizer votes, clock dividers | 38 | 0 | 8 | 0 |
| synchronizers | 0 | 0 | 832 | 0 |
| store | 0 | 0 | 0 | 4 |
| total | 5,159 | 484 | 3,141 | 4 |

The netlist check on the same netlist passes:

    ok    supervisor.gen_copy[*].keep: 294 flip-flops, 294 voters
    ok    supervisor.gen_copy[*].state: 669 flip-flops, 669 voters
    5 passed, 0 failed

The customer's estimate for registers, vote health and clock and reset
supervision is 3,000 LUTs and 2 block RAMs. The unit takes 1.7 times the
LUTs (5,159 LUT4, with 484 CCU2C besides) and twice the block RAMs. The
three copies of 321 control bits cost their voters (963 LUT4), the
reporting copies' compare (about 430) and three copies of the next-state
logic. The 38 event counts in their own domains, each 10 bits with its Gray
register and synchronizer, take 342 LUT4, 190 CCU2C and 760 flip-flops. The four block RAMs hold the 512-entry
log and the 64 counter words in one 1,024 by 72 store, since 576 words do
not fit the 512 words of two block RAMs at 72 bits.

## What failed or was not checked

The unit misses the customer's size estimate, as above. Commits d348051 to
044cdd0 missed 67 MHz on at least one seed each, and only the last commit
was run on all four seeds. The unit's protection gaps (the store's data
registers and the held request fields without check bits, the event counts
and their synchronizers in one copy) are not yet in the known-issues list.
The fault-injection campaign was not run on the unit.

The supervisor is not in the image, so it was neither placed with the other
units nor checked by `scripts/crossing_check.py`. The five `register_target`
instances sit in the units' domains and were synthesized alone (60 LUT4 and
47 flip-flops each, netlist check passed), not timed. Hold was not examined
beyond nextpnr's own report.
