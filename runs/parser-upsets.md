# Parser upset misses and the parser's timing

The CI upset sample on the RTL of 01c1d95 found five misses in the shared
parser (known issue 46). An upset of a table stage (g_ends) failed the stage
parity and turned the beat into a decode error. Upsets of the byte stages
(r_comb, j_comb) did the same through the header byte, because the packet
list classified that byte again. The row pick's slot select (pick_slot) had
no check. Read from the sample's words, the decoder's placed timestamps
(placed_stamp) and its record register before the bank write
(written_record) gave records keyed wrong, so the merge put them and the
records behind them out of order. Each upset closed a stream with an unmarked
OPEN_GAP, lost records or reordered them, and the specification counts each
of these as a miss.

## Fixes

- A failed check of the table stages ahead of the walk step now withholds the
  walk step and starts a retake. The stages from the history stage to the
  stage after the walk step are closed into a ring of eight. They turn until
  the failed beat reaches the walk step again, with its tables rebuilt from
  its bytes. The input stage takes no beat for the 8 cycles.
- The rows and walk ends in the walk step's own stage, the placed timestamps
  and (in c1da070 only) the bytes on the bank write port have a second
  register (`shared_parser_spare`, a hierarchy of its own so that synthesis
  does not merge the two). A value whose parity fails is read from it.
- The header class of every byte position is found when the beat enters the
  table stages and is carried beside the bytes. The packet list takes it when
  the byte's parity fails, and the group takes its headers from the list
  entries.
- The three slot selects of the row pick are fields of the window's control
  copies.

The first version (c1da070) checked the rows and walk ends in the walk step
and made the input ready depend on that check. The ready then ran through a
250-bit parity tree into the deformatter, and the bytes on the bank write port
passed a parity test and a multiplexer after the decoder's last register.
Both broke the rule that a signal leaves a flip-flop or a voter at a unit
boundary. Commit 9deb82c reads the rows from a second register instead, so
that the retake starts only from the registered check of the earlier stages,
and it sends the record register to the bank as before. An upset of the
record register is therefore marked by the bank, and is not rebuilt.

## Unit tests

`make test-sharedparser` has 36 new upset cases on each seed. Each case
inverts one bit of a live entry while every core runs: g_ends, c_walk or
e_walk (one retake expected), the picked row of r_rows or r_ends (read from
the second register, no retake), a header byte in h_comb or j_comb, a slot
select bit of one control copy, or a placed timestamp bit. The records must
equal the golden decode with no byte failing its parity.

Each case was seen to fail on a scratch copy of c1da070 with its protection
taken out (not committed). With the table check tied off, all 20 table cases
failed on seed 1 because no retake started. With the carried class left out, all 8 header
byte cases failed. With the second timestamp register left out, 2 of the 4
timestamp cases failed, and the other 2 had inverted a byte that no record
used. On 9deb82c, with the second registers of the rows and walk ends left
out, 4 of 4 row cases and 3 of 4 walk-end cases failed on seeds 1 and 2 once
the walk-end case aimed at the packet starts that a core in sync reads.

| Run | c1da070 | 9deb82c |
|---|---|---|
| `make test-sharedparser`, seeds 1 to 4 | 350 passed each | 346 passed each |
| `make test-parserrate`, worst frame | 2.9977 cycles | 2.9977 cycles |
| `make test-top` | 26 passed | 26 passed |

The rates of the unit tests are unchanged: 6.00 bytes per cycle for one core
in 2-byte packets, 5.17 to 5.21 for all cores and 2.00 cycles for a padded
round-robin frame.

## Netlist runs on c1da070

The image of c1da070 was synthesized with `make synth` from a snapshot of the
commit (BUILD=build/inject-fix), and the netlist testbench was built with
`make inject-bin`. `scripts/tmr_check.py` passed 170 checks on it with 3,112
triplicated bits (3,103 before). The 9 new bits are the slot selects and the
retake count.

Two campaigns were run with `scripts/inject/campaign.py` on the basic case
(seed 1, 4 runs at a time, without the list of known misses). The first drew
64 upsets from the named registers (`--cell-pattern` on g_ends, r_comb,
j_comb, placed_stamp and written_record). The second took all 18 flip-flops
of the slot selects in the three control copies.

```
     11 core.parser.decoder.placed_stamp,equal
     17 core.parser.decoder.written_record,equal
     14 core.parser.window.g_ends,equal
      8 core.parser.window.j_comb,equal
      1 core.parser.window.j_comb,marked
      1 core.parser.window.j_comb,miss
     10 core.parser.window.r_comb,equal
      2 core.parser.window.r_comb,marked
inject: MISS, job 46 ff core.parser.window.j_comb_TRELLIS_FF_Q_32 at tick 8650: word 216: 080011735b1efbb7 against 040011708a5d90a8
inject: 64 runs, 8.7 s a run on average, 234 s in all with 4 at a time
inject: 18 runs, 13.0 s a run on average, 192 s in all with 4 at a time
inject: 18 passed, 0 listed misses, 0 misses
```

The remaining miss is bit 5 of byte 11 of j_comb (`j_comb[104]`), a byte of
the beat. The unit testbench showed the same effect on seeds 1 and 3 before
its byte cases were limited to header bytes. When the upset byte is a
TIMESTAMP payload byte, the decoder takes it into the stream's timestamp with
its parity failing. The parser then writes a marked TIMEBASE, the records
after it are keyed from that byte, and the merge orders by it.

## Netlist runs on 9deb82c

The image of 9deb82c was synthesized and built in the same way
(BUILD=build/inject-final), and the same two campaigns were run on it. The
first drew 72 upsets from g_ends, the rows and walk ends of the walk step's
stage, c_walk, r_comb, j_comb, placed_stamp and written_record:

```
      9 core.parser.decoder.placed_stamp,equal
     13 core.parser.decoder.written_record,equal
      1 core.parser.decoder.written_record,marked
      7 core.parser.window.c_walk,equal
      5 core.parser.window.g_ends,equal
      9 core.parser.window.j_comb,equal
      1 core.parser.window.j_comb,marked
      5 core.parser.window.r_comb,equal
      2 core.parser.window.r_comb,marked
      9 core.parser.window.r_ends,equal
     11 core.parser.window.r_rows,equal
inject: 72 runs, 9.2 s a run on average, 279 s in all with 4 at a time
inject: 72 passed, 0 listed misses, 0 misses
```

The marked record register upset hit payload byte 1 of the first write slot
(`wr_record[8]`), and the word was marked in place. All 18 slot select
flip-flops gave equal runs again (150 s). No TIMESTAMP payload byte was drawn
in the byte stages this time.

The sample of `make test-inject-sample` was then run on the same netlist with
its settings (`campaign.py` called directly with seed 1, 150 flip-flops, 6
bits of each memory, 12 SDRAM bits, the list of known misses, 4 at a time).
Its 31 parser upsets were all equal, and the three listed misses are those of
the capture unit's input bytes and the trigger unit's decision and output
registers:

```
parser     parity-protected datapath            4         0         0         0         0
parser     triplicated copy                     9         0         0         0         0
parser     unprotected                         18         0         0         0         0
total                                         167        12         5         3         0
inject: 187 runs, 9.5 s a run on average, 544 s in all with 4 at a time
inject: 184 passed, 3 listed misses, 0 misses
```

## Timing

`make timing-sharedparser` on seeds 1 to 4, two at a time, each run from a
snapshot of the RTL in the build folder. Fmax is in MHz.

| Version | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| a93ef0e, before | 12,724 | 106 | 6,045 | 77.05 | 78.16 | 71.15 | 74.93 |
| c1da070, upset fixes | 14,297 | 109 | 7,182 | 68.36 | 61.89 | 68.98 | 71.12 |
| ring entered at the history stage, history shift and bank test without priority chains | 13,953 | 60 | 7,182 | 67.20 | 71.75 | 71.42 | 70.31 |
| a parity bit per row, checked on the picked row (not kept) | 14,050 | 60 | 7,426 | 66.56 | 62.67 | 61.66 | 64.74 |
| walk ends from a second register, one check over all rows | 14,047 | 60 | 7,402 | 71.91 | 66.18 | 70.00 | 77.11 |
| input hold in a hierarchy of its own | 14,132 | 60 | 7,402 | 71.80 | 71.24 | 78.14 | 77.57 |
| 9deb82c, rows from a second register | 14,364 | 60 | 7,364 | 77.80 | 72.21 | 77.44 | 75.15 |
| slot tests listed beside each class (not kept) | 15,118 | 60 | 7,536 | 76.82 | 78.45 | 77.89 | 75.83 |
| slot tests decoded ahead of the cursor's select (not kept) | 14,393 | 60 | 7,364 | 76.50 | 75.92 | 69.43 | 79.05 |

Before the change, the worst paths ran from a window control copy's voter
through the group's core into the decoder's bank-full test (seeds 1 and 3),
and from a copy's voter through the beat count into the history write (seeds
2 and 4). Both ended in a chain of equality tests, one LUT per possible value
(13 for the records in flight, 8 for the beat count). The bank test is now a
comparison with the free count and the history write a shift in four steps,
and neither limits any more. After the upset fixes, the retake check drove the
control copies' next state, the input stage's enable and the context writes
through one LUT. Synthesis shared that LUT between copy 0 and the input
stage, and placed it near the input registers:

```
Info:      logic  0.21  9.65 Source window.control_next_LUT4_Z_251_..._LUT4_D.F
Info:    routing  3.03 12.68 Net ... (70,39)
Info:                          Sink window.front_LUT4_Z.D
Info:    routing  3.01 15.89 Net ... (31,52)
```

On 9deb82c the worst paths stay inside the window's control copies on seeds 2
to 4. On seeds 2 and 4 they pass the packet step (13.85 ns on seed 2, 77% of it
routing). On seed 1 the worst path is the decoder's record build into the
port's parity register. Two ways of taking the decode of the header class out
of the packet step were tried on top of 9deb82c. Listing the slot tests beside
each class put every seed at or above 75 MHz, but it cost 754 LUT4. Decoding
the tests from the row slots ahead of the cursor's select stayed within the
spread between seeds. Neither was kept.

The whole image was synthesized with `make synth` from snapshots of c1da070
and of 9deb82c (the RTL of a93ef0e equals that of 01c1d95).
`scripts/tmr_check.py` passed 170 checks on both, with 3,112 triplicated bits.

| Whole-image synthesis | Parser LUT4 | Parser CCU2C | Parser FF | Image LUT4 | Image FF |
|---|---|---|---|---|---|
| 01c1d95 (known issues) | 12,817 | 106 | not given | 65,565 | 33,853 |
| c1da070 | 14,331 | 113 | 7,182 | 67,022 | 34,990 |
| 9deb82c | 14,258 | 60 | 7,364 | 66,804 | 35,172 |

## What failed or was not run

The unit misses 100 MHz on every seed. It is at or above the 75 MHz decode
clock on seeds 1, 3 and 4, and it grew by 1,640 LUT4 and 1,319 flip-flops.
The carried header classes take 576 of the flip-flops and the second
registers most of the rest. The upset of a TIMESTAMP payload byte in the byte
stages is still a miss. So is an upset of the record register on the bank
write port that hits a kind, core or time byte, or the payload of a
TIMEBASE. A bank that took a second copy of the port, and chose each byte by
its parity in its input stage, would close it. The stage registers after the
walk step's stage (h_ends, h_start, i_rank, i_start, the list registers and
the row slots) and the group register still have no second source. A packet
whose list entry fails its check is still a decode error. The sample was run
by calling the campaign script on a netlist synthesized from a snapshot, not
through `make test-inject-sample` from a clean checkout. The whole-netlist
campaign, the rate runs (`make rate`) and hold were not run.
`make test-top-decode-reset` passed on 9deb82c.
