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
