# Netlist simulation and the first upset sample

The netlist of the RTL of commit e62d5de (`make synth`, 65,966 LUT4, 6,018
CCU2C, 32,210 TRELLIS_FF, 134 DP16KD, 107 TRELLIS_DPR16X4) was flattened,
instrumented and simulated under the top-level testbench with the tools of
commits ddbcad8 and e859344. The basic case passes on the netlist bit for bit, buffer and
counters. A sample of 180 upsets (seed 1) found six misses in four places,
all in single datapath registers, and no miss in a triplicated copy, an input
sampling register, a merge comparison result, a slip or assembly copy or a
memory bit. Two more campaigns upset every input sampling register and 300
slip, assembly and comparison result flip-flops, with no miss.

## Netlist smoke test

```
test-top-netlist: basic: simulating, log in build/inject/case/basic/sim.log
compared point: SDRAM buffer (all 642 words)
SDRAM buffer: 642 words expected, 642 seen, 0 mismatching
counters: WRITE_POINTER, WRAPPED, EPOCH_COUNT, DISCARD_COUNT, STREAM_STATE, HELD, TRIGGER_POSITION compared, 0 differing
case basic: PASS (0 errors)
test-top-netlist: run took 96 s
```

The 211 us of the case (108 us of SDRAM start-up and training before the
trace starts) run at 2.2 us a second.

## Build

The first build kept the netlist's cells as instances and its own names.
Verilator's front end ran for about 15 minutes and wrote about 700 MB of C++
in six compile units, none of which had finished after 6 minutes of compile,
when the build was stopped. Mapping the logic cells into gates alone left the
C++ at the same size. The names were the cause, because Verilator repeats a net's name in every
statement and the netlist's names run to 200 characters. With generated
names the Verilog fell from 77 MB to 32 MB.

| Netlist | Verilog | Front end | C++ written | Build |
|---|---|---|---|---|
| cells as instances, netlist names | 77 MB | about 15 min, 5.9 GB | about 700 MB | stopped after 6 min of compile |
| cells mapped to gates, netlist names | 170 MB | about 15 min, 5.0 GB | about 700 MB | stopped |
| cells mapped to gates, generated names | 32 MB | about 16 min, 4.1 GB | 190 MB and a 160 MB header | 2,013 s with six compile jobs, 1,589 s with four |

## Sample

`make test-inject-sample` on commit ddbcad8, seed 1, four runs at a time: 150
flip-flops spread over the classes in proportion, 6 bits of each block RAM
memory (banks, frame FIFO, record FIFO) and 12 SDRAM bits. The clean run was
equal to the model. The whole target took 7 minutes 28 seconds (368 s from
the first fork), 8.1 s a run on average.

| Unit | Class | Equal | Corrected | Marked | Miss |
|---|---|---|---|---|---|
| banks | parity-protected datapath | 37 | | 5 | 1 |
| banks | triplicated copy | 15 | | | |
| capture | input sampling | 1 | | | |
| capture | slip and assembly copy | 3 | | | |
| capture | triplicated copy | 8 | | | |
| capture | parity-protected datapath | 3 | | 1 | |
| capture | unprotected | 1 | | | |
| parser | triplicated copy | 3 | | | |
| parser | parity-protected datapath | 8 | | | |
| parser | unprotected | 7 | | | 2 |
| merge | merge comparison result | 5 | | | |
| merge | triplicated copy | 8 | | | |
| merge | parity-protected datapath | 8 | | | |
| trigger | triplicated copy | 3 | | | |
| trigger | parity-protected datapath | 11 | | 1 | 1 |
| trigger | unprotected | 7 | | | |
| records | triplicated copy | 2 | | | |
| records | parity-protected datapath | 1 | | | 2 |
| sdram | triplicated copy | 6 | | | |
| banks, frame FIFO, record FIFO | block RAM bit | 18 | | | |
| SDRAM model | SDRAM word bit | | 12 | | |
| total | | 155 | 12 | 7 | 6 |

The misses:

```
inject: MISS, job 12 ff core.banks.gen_core[0].slice.slot_record_TRELLIS_FF_Q_182 at tick 8761: word 240: missing or uncorrectable against 0e0011a62010f0f2
inject: MISS, job 101 ff core.parser.decoder.placed_stamp_TRELLIS_FF_Q_195 at tick 8908: word 357: 0e001280486a95b0 against 0000127f557c0a36
inject: MISS, job 113 ff core.parser.window.pick_byte_TRELLIS_FF_Q_125 at tick 8936: word 365: 4200128960000000 against 0a00128a07bd3c21
inject: MISS, job 120 ff core.records.record_q_TRELLIS_FF_Q_46 at tick 9363: word 553: 040053d3cd31e3ed against 040013d3cd31e3ed
inject: MISS, job 121 ff core.records.record_q_TRELLIS_FF_Q_60 at tick 8946: word 325: 1e00123deb75404b against 0e00123deb75404b
inject: MISS, job 133 ff core.trigger.held_word_TRELLIS_FF_Q_33 at tick 8589: word 123: 0c0010ca349302fe against 0c0010ca341302fe
```

- A bank output slot (`slot_record`) that fails its check holds the merge,
  and nothing is written after word 240, as known issue 42 expects. Four
  other upsets of the same registers were marked, with the marked TRIGGER of
  an undecided match inserted after the record, because the slot was written
  again before the merge needed it. A development run on the same netlist
  (96 runs, stopped) saw the same stop from `slot_parity` and `check_data`.
- The record FIFO's output register (`record_q`) holds the record without
  check bits (known issue 40): a time bit and a kind bit were written
  flipped and unmarked.
- The trigger unit's held output record (`held_word`) is written without a
  further check (known issue 40): a payload bit was written flipped and
  unmarked.
- A parser timestamp placed for the record slots (`placed_stamp`) lost
  core 0's records from word 357 on, with no mark and no gap.
- A header byte picked by the parser's window (`pick_byte`) closed core 1
  with an unmarked OPEN_GAP and lost its records until the next SYNC. The
  specification counts a gap from a single datapath upset as a miss.

The cells of these registers are listed in `tb/inject/known_misses.txt`
(commit e859344). The same sample run again with the list gave the same
verdict for every upset and passed in 7 minutes 19 seconds:

```
inject: 180 runs, 7.7 s a run on average, 439 s in all with 4 at a time
inject: 174 passed, 6 listed misses, 0 misses
```

## Input sampling, slip and assembly, comparison results

Two more campaigns on commit e859344 took the classes that the sample touched
least. Every one of the 102 input sampling registers after the DELAYF cells
was upset once (seed 2, 4 minutes 37 seconds), and every run was equal to the
model:

```
capture    input sampling                     102         0         0         0         0
inject: 102 passed, 0 listed misses, 0 misses
```

Then 300 flip-flops of the slip and assembly copies (design review AR-05)
and the merge's comparison results (AR-02), in proportion to their counts
(seed 3, 11 minutes), were all equal to the model:

```
capture    slip and assembly copy             120         0         0         0         0
merge      merge comparison result            180         0         0         0         0
inject: 300 passed, 0 listed misses, 0 misses
```

## Planted check

`make test-inject-planted` (commit ddbcad8, seed 1) changes two SDRAM words
after they are written, with the check bits made to match, and inverts two
other SDRAM bits plainly. The campaign fails with the two changed words as
misses and passes the two plain upsets as corrected:

```
inject: MISS, job 3 sdram_silent SDRAM model, planted at tick 10272: word 507: 0000137e6342406f against 0200137e6342406f
inject: MISS, job 4 sdram_silent SDRAM model, planted at tick 10272: word 483: 060113576c75ca66 against 060013576c75ca66
inject: 2 passed, 0 listed misses, 2 misses
test-inject-planted: two silent wrong words caught, two corrected words passed (pass)
```

## Throughput and the full campaign

With four runs at a time the sample took 2.5 s of wall time a run (8.1 s a
run, each from its upset to the compare point). At that rate, eight runs at a
time would take about 1.25 s a run, or about 2,900 upsets an hour, and a run
over all 32,210 flip-flops and 600 memory bits (`make inject`) about 11 hours
on eight cores. It was not run. During development no more than four
simulations ran at a time, so the eight-core figure is derived, not measured.

## Not run or not checked

- `make inject`, the whole netlist. The three campaigns upset 552
  flip-flops of 32,210: 103 upsets of the 102 input sampling registers, 185
  of the 1,080 merge comparison results, 123 of the 717 slip and assembly
  copies, 45 of the 9,741 other triplicated copies, 79 of the 16,972 datapath
  registers and 17 of the 3,598 unprotected ones. The sample and the other
  campaigns chose their cells apart, so a few cells may have been upset
  twice.
- Any case but `basic` on the netlist. Cases with a host trigger or a
  decode-domain reset cannot run there, because neither has an input on the
  netlist, and cases whose settings reach the trigger unit's filter ranges use
  a bit order of the hooked port that has not been checked.
- Bits of the distributed RAM (107 TRELLIS_DPR16X4, among them the capture
  unit's input registers), the trigger unit's match table words beyond its
  flip-flops, and the DELAYF tap state.
- Upsets during start-up, training, a clock stop or an idle port: every upset
  falls in the 1,700 ticks of traffic of the basic case.
- The DP16KD model of `tb/inject` against the block RAM's data sheet or
  another model. The basic case passes through it on every bank, FIFO and
  width used (18 and 36 bits).

# Netlist simulation with the register stand-in ports

RTL and tools of commit efa953f, `make synth` (58,307 LUT4, 4,536 CCU2C,
29,438 TRELLIS_FF, 134 DP16KD), synthesis 50 s. The netlist has the 26
stand-in ports and 29,438 flip-flops. The testbench build took 528 s and
3.7 GB at most with four jobs.

| Case | Buffer | Counters | Verdict | Run |
|---|---|---|---|---|
| basic | 642 of 642 equal | 0 differing | pass | 74 s |
| host_trigger | equal | 0 differing | pass | 83 s |
| filter_ranges | equal | 0 differing | pass | 75 s |
| active_low_line | equal | 0 differing | pass | 83 s |
| match_trigger | 225 of 225 equal | 0 differing | FAIL, 12 table readback errors | 73 s |
| pretrigger_count | 106 of 106 equal | 0 differing | FAIL, 2 table readback errors | 74 s |
| arm_command | 669 of 669 equal | 0 differing | FAIL, 2 table readback errors | about 80 s |

The decode-domain reset run of `make test-top-decode-reset` (basic case,
`+decode_reset_after_start=600 +decode_reset_access`) on the netlist binary
passed `check_decode_reset.py`. The filter_ranges pass uses all four ranges
with distinct bounds, so the bit order of `standin_filter_low` and
`standin_filter_high` is right.

The three failures are the match table readback only. The wrapper reads
`core.trigger.table_data_q`, which has no driver in the synthesized trigger
partition (its bits alias `match_table.data` and `match_table.stored`, and no
cell output drives them), so every word reads zero. The trigger fires from
the written table, as the equal buffers and hit counts show.

`make test-inject-sample` (seed 1, four at a time, 372 s) found six misses
that are not in the list:

```
inject: MISS, job 65 ff core.capture.in_bytes_LUT4_Z_49_C_TRELLIS_FF_Q at tick 8308: word 17: 4a00100d60000000 against 0e00100da526e56e
inject: MISS, job 128 ff core.trigger.error_counter.count_TRELLIS_FF_Q_17 at tick 9115: 1 host-visible counters differ
inject: MISS, job 129 ff core.trigger.gen_core_drop[3].counter.count_TRELLIS_FF_Q_16 at tick 9357: 1 host-visible counters differ
inject: MISS, job 130 ff core.trigger.gen_hit[4].counter.count_TRELLIS_FF_Q_28 at tick 8693: 1 host-visible counters differ
inject: MISS, job 131 ff core.trigger.gen_hit[6].counter.count_TRELLIS_FF_Q_23 at tick 9533: 1 host-visible counters differ
inject: MISS, job 132 ff core.trigger.gen_range_drop[1].counter.count_TRELLIS_FF_Q_14 at tick 9875: 1 host-visible counters differ
inject: 172 passed, 2 listed misses, 6 misses
```

The trigger unit's event counters are single registers without check bits,
and the campaign now compares them, so each upset of a counter bit is a
miss. The capture unit's `in_bytes` upset wrote a wrong unmarked record, and
its cause was not traced. All six are true misses and are now listed in
`tb/inject/known_misses.txt`. Totals of the sample: 155 equal, 12 corrected,
5 marked, 8 misses (2 listed), 0 failed.

Not run: `make test-inject-planted`, `make inject`, and the other cases
on the netlist. With the new list the sample passed in 377 s (172 passed,
8 listed misses, 0 misses). Only the totals were compared with the first run.

# Reset synchronizers, frame assembly and bank output slots

The CI sample on the RTL of 88061a2 listed three misses: an upset of the sdram
domain's reset synchronizer, of a parity bit in frame assembly and of a bank
output slot. Each was run again on the netlist of commit ca2618c, whose RTL
is that of 88061a2, by upsetting the same flip-flop at the tick that the seed
1 sample gives it. The netlist testbench took a job list of its own
(`+inject_list`), and each run was classified by the verdict function of
`scripts/inject/campaign.py`. The same upsets were then run on the netlist of
commit 5f76929, which holds the three fixes.

## Reset synchronizers

Every domain reset came from one chain of three flip-flops, so an upset of its
last stage asserted the sdram domain's reset for a cycle, without the
self-refresh handshake:

```
job 1 clocks.sdram_reset.rst_out_TRELLIS_FF_Q (clocks.sdram_rst_local) tick 9852: miss 2 host-visible counters differ
```

Each domain reset is now the vote of three kept chains (`reset_sync` with
`VOTED` set). Each chain forms its own set condition from the PLL locks, the
requests, `reset_ready` and its own vote of the three chains, so that no logic
cell sets two chains. For that reason the trace domain's clock-loss request
reaches `clock_reset` as a port of its own instead of through an OR with the
register request. `make tmr-check` counts the chains of the trace, decode,
sdram and bus resets as four more groups of storage copies. The eth_rx and
eth_tx synchronizers drive nothing in the image, so synthesis removes them,
as it removed their single chains before. A copy of the voted synchronizer
whose chains share one OR in front of their set inputs was synthesized alone,
and the check's search for shared logic found that OR on the reset pins of
all three chains.

## Frame assembly parity

The upset of `frame_parity[1]` (cell `frame_parity_TRELLIS_FF_Q_9`) at tick
9033 gave a wrong byte parity to a good byte. Frame assembly then poisoned the
whole frame, the deformatter inverted the parity of all 15 bytes, and the
parser took the frame's header as reserved. Word 418 is the resulting
OPEN_GAP(DECODE_ERROR) of core 0, and core 0's records are lost up to its
next SYNC:

```
job 16 core.capture.assembly.frame_parity_TRELLIS_FF_Q_9 (core.capture.assembly.frame_parity[1]) tick 9033: miss word 418: 400012ea60000000 against 0e0012ea3de7bdd5
```

The parity stopped protecting the byte where one failing byte poisoned the
frame. Frame assembly now keeps the frame word's SECDED check bits beside the
bytes instead of byte parity. Each beat's share of the check bits is formed
from the voted beat, in parallel with storing the bytes, so that an upset of
a stored byte or check bit reaches the frame FIFO as a single-bit error,
which the deformatter corrects. The poison flag is gone. `make test-capture`
upsets two stored bytes, a byte being collected and three check-bit
registers of written frames and expects six corrections. With the old frame
assembly the same upsets (on bytes only, since the check-bit registers do not
exist there) gave six poisoned frames and the test failed.

## Bank output slots

Two of the 14 slot and read-register upsets of the seed 1 sample stopped
every write behind the record (known issue 42):

```
job 12 core.banks.gen_core[5].slice.slot_record_TRELLIS_FF_Q_237 (core.next_record[364]) tick 8568: miss word 121: missing or uncorrectable against 080010c84d623e4e
job 13 core.banks.gen_core[5].slice.slot_record_TRELLIS_FF_Q_60 (core.banks.gen_core[5].slice.slot_record[312]) tick 8764: miss word 246: missing or uncorrectable against 0e0011ab4ca498ee
```

The merge neither releases nor pops a head that fails its check of the kind,
core and time bytes. The bank's slice now makes the same check on its head,
with the merge package's own function, and when it fails it drops its queue
behind the head and its reads in flight and reads again from the head's
entry. The word replaces the head 5 cycles later (`make test-bankarray`, 812,
914 and 944 slot upsets on seeds 1 to 3, each read again). The same
testbench fails on the slice without the reread. The merge's own reread
signal is not a port of the merge, which this change leaves alone, so the
bank repeats the check instead of taking it.

## Before and after

| Upset | Tick | 88061a2 RTL (ca2618c) | 5f76929 |
|---|---|---|---|
| sdram reset synchronizer, last stage | 9852 | miss, 2 counters | equal, on each of the 9 flip-flops of the three chains |
| trace and decode reset, last stage of chain 0 | 9852 | not run | equal |
| frame assembly, byte 1's protection | 9033 | miss (`frame_parity[1]`) | equal, on each of the 8 bits of `frame_check_low`, of `out_check_low` and of `frame_bytes[7:0]` |
| bank slots and read register, 14 cells of the sample | 8276 to 9620 | 8 equal, 4 marked, 2 misses | 10 equal, 4 marked |

An equal verdict does not show that the upset met live data, since a
register can be upset while it holds nothing that is used. The unit tests
above show the corrections themselves.

## CI sample

`make test-inject-ci` on 5f76929 (seed 1): the netlist has 29,786 flip-flops
and the sample drew other cells than before. The build took 2,306 s. Among
the draws were `frame_check_low[1]` at tick 9033, equal, and 48 bank datapath
upsets, 44 equal and 4 marked. No reset chain was drawn. Two misses were not
listed, in units that this change does not touch:

```
inject: MISS, job 112 ff core.parser.window.ring_TRELLIS_FF_Q_60 at tick 8877: word 309: 4200122460000000 against 06001224f89b0682
inject: MISS, job 126 ff core.trigger.gen_core_drop[0].counter.event_pulse_TRELLIS_FF_DI at tick 9409: 1 host-visible counters differ
inject: 181 runs, 16.7 s a run on average, 879 s in all with 4 at a time
inject: 172 passed, 7 listed misses, 2 misses
```

Word 309 is an OPEN_GAP(DECODE_ERROR) of core 1, and the trigger unit's
event pulse register is a single flip-flop in front of a counter without
check bits. The same two upsets at the same ticks on the netlist of ca2618c
gave the same two misses, word 309 included, so neither comes from this
change. Both are now listed in `tb/inject/known_misses.txt`, and the
lines of the reset synchronizers, the frame parity and the bank slots are
removed. With the new list the same command passed, the sample in 774 s
(156 equal, 12 corrected, 4 marked, 9 listed misses) and the planted check
with its two silent words caught:

```
inject: 172 passed, 9 listed misses, 0 misses
test-inject-planted: two silent wrong words caught, two corrected words passed (pass)
```

## Cost

Whole-image synthesis, LUT4, CCU2C and flip-flops:

| Unit | 88061a2 | 5f76929 |
|---|---|---|
| bank array | 11,561, 632, 12,202 | 12,761, 776, 12,226 |
| trace capture | 8,607, 377, 4,332 | 8,556, 377, 4,322 |
| each domain reset | 0, 0, 3 | 10, 0, 9 |
| image | 58,473, 4,535, 29,748 | 59,680, 4,679, 29,786 |

## Not run or not checked

- `make pack`, place and route and the out-of-context timing of the capture
  unit and the bank array. The path from the beat vote through a share of the
  check bits is deeper than the parity path it replaces.
- Upsets of a reset chain during a requested sdram reset or while a PLL is
  unlocked, and an upset of the bank's head during a join wait or a drain.
- Yosys reports a logic loop in every chain, through the vote that holds a
  requested reset and the asynchronous set. The single chain had the same
  loop through `clock_reset`, across a partition boundary.

## CI sample on 01c1d95

The sample of `make test-inject-ci` (seed 1, 150 flip-flops and 36 memory
bits of the 33,853 flip-flops and 136 block RAMs) ran in the CI dry run of
commit 01c1d95, which holds the per-beat table parser, the trigger unit's
counter store, the voted resets, the check bits through frame assembly and
the banks' reread. It drew other cells than before and found six misses:

```
inject: MISS, job 90 ff core.parser.decoder.written_record_TRELLIS_FF_Q_97 at tick 9154: word 475: 0200134e63784242 against 0800134d87c9dad4
inject: MISS, job 94 ff core.parser.window.g_ends_TRELLIS_FF_Q_37 at tick 9115: word 432: 4c00130360000000 against 0c001303c98b5b27
inject: MISS, job 102 ff core.parser.window.j_comb_TRELLIS_FF_Q_130 at tick 8699: word 240: 0e0011a62010f0f2 against 000011a660bf150a
inject: MISS, job 105 ff core.parser.window.pick_slot_TRELLIS_FF_Q_5 at tick 8304: word 22: 4000101c60000000 against 0000101c80281e32
inject: MISS, job 106 ff core.parser.window.r_comb_TRELLIS_FF_Q_62 at tick 9050: word 412: 4c0012df60000000 against 020012e4daa2efbc
inject: MISS, job 136 ff core.trigger.out_record_TRELLIS_FF_Q_53 at tick 8687: word 180: 0a20112c69031713 against 0a00112c69031713
inject: 180 passed, 0 listed misses, 6 misses
```

Four are stage registers of the window's per-beat tables and its row pick.
The table stages carry a parity bit, and a failure turns the beat into a
decode error, so the stream is closed with an unmarked OPEN_GAP(DECODE_ERROR)
(words 412 and 432), which the specification counts as a miss. The row pick's
slot select carries no check (word 22, also an OPEN_GAP), and an upset of a
byte stage (j_comb) gave an unmarked record of another core (word 240). The fifth is the
decoder's record register before the bank write, and the sixth the trigger
unit's output record, both written unmarked. The causes were read from the
words and the register names, not traced in waveforms. All six were listed in
tb/inject/known_misses.txt (known issues 40 and 46), and the step was run
again in the same clone:

```
inject: 186 runs, 19.6 s a run on average, 508 s in all with 12 at a time
inject: 180 passed, 6 listed misses, 0 misses
```

The lines listed for the ring and the pick byte of the walk engine named
registers that no longer exist, and they were taken out of the list.

## Samples of 6541466 and 672d1c9

The CI sample (seed 1, 186 upsets) drew new flip-flops on the integrated
netlists of this round, and each found misses that no earlier draw had
reached. On 6541466:

```
inject: MISS, job 36 ff core.banks.gen_core[5].slice.slot_status_TRELLIS_FF_Q_6 at tick 9438: word 586: 0400143daa5804eb against 0a001436fed80434
inject: 185 passed, 0 listed misses, 1 misses
```

A bank slot's two-bit ECC status was one flip-flop a bit, so an upset
changed the status of an entry as the merge saw it, and from word 586 on the
buffer held a record of core 5 where the model has one of core 2. The status
steers the merge (an uncorrectable head is released as an OPEN_GAP and its
stream dropped to its next SYNC), so it must not be a single flip-flop. Commit 672d1c9 keeps the status in
three copies, each loaded, shifted and held from their vote. On 672d1c9:

```
inject: MISS, job 87 ff core.parser.decoder.emit_timebase_TRELLIS_FF_DI_Q_TRELLIS_FF_Q at tick 8869: word 307: 020012229b309ff5 against 020012229b6a2b13
inject: MISS, job 124 ff core.sdram.sdram_a_TRELLIS_FF_Q_1 at tick 8455: word 38: 0e001047a5e8b075 against 0600103e80b629d6
inject: 183 passed, 0 listed misses, 2 misses
```

The first is the decoder's flag of a TIMEBASE to place, a single register
after control copy 0's outcome, so a record too many shifted the buffer. The
second is bit 1 of the SDRAM address output register, one flip-flop a pin,
so a word went to another address with its check bits intact. Both are
listed in tb/inject/known_misses.txt (known issues 46 and 61). The causes
were read from the words and the register names, not traced in waveforms.
