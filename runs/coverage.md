# Line coverage of the RTL by the top-level testbench

The release asks that the testbench cover 90% of the RTL's lines. The figure
was measured with `make coverage` on commit a1ba4a3, whose RTL, testbench and
cases are those of commit 654a162 (a1ba4a3 adds only the coverage target and
its report script). Every one of the 21 runs passed, and the testbench covers
2,407 of the 2,575 coverable lines of the RTL in the image, 93.4% against the
90% required. The target is met. The whole target took 204 s on the shared
machine, of which 70 s went to building the testbench.

```
coverage: 21 runs passed, 0 failed
coverage: merging 21 coverage files
coverage_report: 2964 line-coverage points in 46 files
coverage_report: 3950 lines agree with build/coverage/merged.info
coverage: 2407 of 2575 RTL lines covered, 93.4% against 90% (pass)
coverage: report in build/coverage/report.md, took 204 s
```

## How it is measured

`make coverage` builds tb/top/tb_top.sv a second time, with the sources and
flags of `test-top` and Verilator's `--coverage-line`, into build/coverage/obj.
Only the job count differs (3 instead of one per CPU). It then makes the runs
of `test-top` (every case in tests/cases, with the same stimulus and
plusargs), the run of `test-top-clock-loss` and the run of
`test-top-decode-reset`, three at a time, each with its own coverage file and
the same verdict as its own target. A failing run fails the target, and no
figure is given. The files are merged with `verilator_coverage --write`, the
annotated sources are written to build/coverage/annotated, and
scripts/coverage_report.py writes the tables below to build/coverage/report.md.
The target fails when the total is under 90%.

The generated main of the coverage build is changed so that `$fatal` ends a
run in the way `$finish` does, with exit status 1. Without this, a run that
ends in `$fatal` writes no coverage file, and the decode-domain reset run
always does, because its buffer comparison fails by design (the model does not
model the reset). Its verdict is the decode-reset check, as in
`test-top-decode-reset`.

A line is counted as follows. Verilator 5.046 places a line-coverage point on
every procedural block and on every branch of an `if`, `case` or `?:`, and
each point names its first line and the lines of its block. A line of an RTL
file is coverable when at least one point names it, and covered when at least
one of those points was reached, in any instance of its module. This is the
rule by which verilator_coverage writes its lcov output, and the script checks
its lines against that output one by one. Points in the testbench (tb/) and in
the cell models (sim/cells/) are left out. Note that the total that
verilator_coverage prints itself (3,085 of 3,950 lines on a1ba4a3) includes the
testbench.

Continuous assignments, instance connections and the functions of a package
carry no points. Twelve files of the image therefore have no coverable line:
the three packages (eltanin_pkg, merge_pkg, parser_pkg) and nine files of
assignments and instances only (clock_toggle, frame_steer, trace_capture,
shared_parser, bank_array_pick, sdram_copy_inputs, tmr_vote, clock_reset,
register_standin). Their logic is not counted, whether or not the runs
exercise it. Toggle and expression coverage were not measured.

The script fails on a line of the coverage data or of the lcov output that it
cannot parse, on a missing file and on data without a coverable RTL line. The
target shows this on doctored copies of the merged data every time it runs:

```
coverage-doctored: unparsed: coverage_report: FAIL, build/coverage/doctored/unparsed.dat:100: not a coverage point: ...
coverage-doctored: unparsed: refused (pass)
coverage-doctored: missing: coverage_report: FAIL, [Errno 2] No such file or directory: 'build/coverage/doctored/missing.dat'
coverage-doctored: missing: refused (pass)
coverage-doctored: empty: coverage_report: FAIL, no coverable line in the RTL folders
coverage-doctored: empty: refused (pass)
```

## Results per unit

The last two columns are those of commit fceb912, which adds the three cases
described below and makes 24 runs. Its target took 107 s with the testbench
already built. It was repeated from an empty build folder on commit 017ae47,
which changes no source of the runs, with the same figures in 280 s, 92 s of
them spent building.

| Unit | a1ba4a3 covered | Coverable | Covered (%) | fceb912 covered | Covered (%) |
|---|---:|---:|---:|---:|---:|
| rtl/capture | 595 | 660 | 90.1 | 595 | 90.1 |
| rtl/parser | 573 | 588 | 97.4 | 573 | 97.4 |
| rtl/bank | 154 | 156 | 98.7 | 154 | 98.7 |
| rtl/merge | 399 | 422 | 94.5 | 401 | 95.0 |
| rtl/trigger | 382 | 418 | 91.3 | 384 | 91.8 |
| rtl/sdram | 172 | 196 | 87.7 | 172 | 87.7 |
| rtl/top | 45 | 45 | 100.0 | 45 | 100.0 |
| rtl/common | 87 | 90 | 96.6 | 87 | 96.6 |
| total | 2,407 | 2,575 | 93.4 | 2,411 | 93.6 |

The files below 95% on a1ba4a3 are these. Every other file with points is at
100% but for merge_control.sv (97.1%) and timestamp_merge.sv (95.1%).

| File | Covered | Coverable | Covered (%) |
|---|---:|---:|---:|
| rtl/trigger/trigger_match_table.sv | 66 | 82 | 80.4 |
| rtl/merge/merge_bound.sv | 97 | 111 | 87.3 |
| rtl/sdram/sdram_capture.sv | 166 | 190 | 87.3 |
| rtl/capture/frame_assembly.sv | 86 | 98 | 87.7 |
| rtl/capture/deformatter.sv | 122 | 136 | 89.7 |
| rtl/capture/lane_training_serial.sv | 351 | 390 | 90.0 |
| rtl/trigger/trigger_filter.sv | 303 | 323 | 93.8 |
| rtl/common/async_fifo.sv | 51 | 54 | 94.4 |
| rtl/bank/bank_array.sv | 34 | 36 | 94.4 |
| rtl/parser/shared_parser_decoder.sv | 271 | 286 | 94.7 |

The host link (rtl/host, 8 files, 2,708 source lines) and the supervisor
(rtl/supervisor, 6 files, 1,225 source lines) are not in the image, so the
top-level testbench never reaches them and they are not in the total. They
are not covered by this measurement. Their own testbenches (`make test-host`,
`make test-supervisor`) were not run with coverage.

## Uncovered lines

The 168 uncovered lines on a1ba4a3 fall into 51 blocks, a block being a run of
uncovered lines that no covered line interrupts. The table lists every block
of three lines or more (26 blocks, 127 lines). The report of the target lists
the first twenty, and blocks 14 to 26 all have three lines.

| No. | File | Lines | What they do | Reached by |
|---|---|---|---|---|
| 1 | capture/lane_training_serial.sv | 186-213 | `cut_table`, a constant table | elaboration only |
| 2 | parser/shared_parser_decoder.sv | 298-307 | close on a nearly full bank, OPEN_GAP(BANK_FULL) | bank_full |
| 3 | trigger/trigger_match_table.sv | 151-160 | repair of a table word that read back uncorrectable | an upset |
| 4 | capture/deformatter.sv | 118-124 | `reset_state`, a constant | elaboration only |
| 5 | sdram/sdram_capture.sv | 189-195 | `reset_control`, a constant | elaboration only |
| 6 | capture/deformatter.sv | 43-48 | `single_table`, a constant table | elaboration only |
| 7 | trigger/trigger_filter.sv | 854-860 | word of an undecided TRIGGER and of the unit's own TIMEBASE | an upset, capture_restart |
| 8 | capture/frame_assembly.sv | 42-45 | `near_idle_table`, a constant table | elaboration only |
| 9 | capture/frame_assembly.sv | 253-256 | FRAME_LOSS of every core when training restarts in traffic | retrain_in_traffic |
| 10 | merge/merge_bound.sv | 121-124 | head of a closed stream during a drain, and a bad word there | hung_core_clock_stop, an upset |
| 11 | merge/timestamp_merge.sv | 414-417 | OPEN_GAP(BANK_UNCORRECTABLE) | an upset |
| 12 | sdram/sdram_capture.sv | 492-495 | pointer of a recovered descriptor | held_capture_reload |
| 13 | trigger/trigger_filter.sv | 525-528 | sending an undecided TRIGGER | an upset |
| 14 | capture/lane_training_serial.sv | 543-545 | skip to the next lane when a lane shows no idle frames | training_lane_search |
| 15 | capture/lane_training_serial.sv | 650-652 | PLL lock lost during the lock check | pll_unlock |
| 16 | capture/lane_training_serial.sv | 663-665 | training command while running | retrain_in_traffic |
| 17 | merge/merge_bound.sv | 104-106 | uncorrectable head of a LIVE stream | an upset |
| 18 | merge/merge_bound.sv | 152-154 | stream state outside the three used | none |
| 19 | merge/merge_control.sv | 243-245 | close of a stream with an uncorrectable head | an upset |
| 20 | parser/shared_parser_decoder.sv | 376-378 | malformed packet closes the stream | packet_error |
| 21 | sdram/sdram_capture.sv | 448-450 | self-refresh request while a capture runs | reload_in_capture |
| 22 | sdram/sdram_capture.sv | 455-457 | self-refresh request while no row is open | reload_in_capture |
| 23 | sdram/sdram_capture.sv | 506-508 | trigger position of a recovered descriptor | held_capture_reload |
| 24 | trigger/trigger_filter.sv | 533-535 | the unit's own TIMEBASE after a start | capture_restart |
| 25 | trigger/trigger_filter.sv | 689-691 | arm command in the cycle of a capture start | command_at_start |
| 26 | trigger/trigger_match_table.sv | 171-173 | scrub read of the match table | none in the image |

The 168 lines fall into these classes.

| Class | Lines | Blocks |
|---|---:|---|
| constant functions, evaluated while Verilator elaborates | 48 | 1, 4, 5, 6, 8 |
| paths that only an upset reaches (parity, SECDED, votes) | 39 | 3, 7 (854-856), 10 (123-124), 11, 13, 17, 19, and 11 lines in smaller blocks |
| inputs tied off in eltanin_core (training command, self-refresh request, scrub port, tap override) | 20 | 9, 16, 21, 22, 26, and 4 lines in smaller blocks |
| behaviour that the model or the scenario format leaves out | 42 | 2, 7 (858-860), 12, 20, 23, 24, 25, and 13 lines in smaller blocks |
| lane and PLL conditions that the testbench cannot set | 7 | 14, 15, and line 744 of lane_training_serial.sv |
| behaviour that cases with the present model can reach | 7 | 10 (121-122), and 5 lines in smaller blocks |
| state encodings that are never used | 5 | 18, and lines 139 and 197 of async_fifo.sv |

The constant tables and reset values are computed while Verilator elaborates,
so their points never count. They are kept in the total, which would be 95.25%
without them. The paths of the second class are reached by the
fault-injection campaign on the netlist, which measures no line coverage.

## Cases that would reach them

The names are proposals. Most need the testbench or the model to grow first,
because the model leaves out BANK_FULL, FRAME_LOSS, the descriptor, a domain
reset and every upset, and the scenario format has one capture start.

| Case | Behaviour of the specification | Needs |
|---|---|---|
| bank_full | A live core keeps its watermark low while another fills its bank to within the BANK_FULL limit (a stall limit above the fill time), so the parser closes the stream with OPEN_GAP(BANK_FULL) and resumes at its next SYNC. | the model to decide BANK_FULL |
| retrain_in_traffic | A training command in traffic loses frames of every core, which the frame assembly reports as FRAME_LOSS, and the FIFO clear closes every stream. | a testbench force of `train_start`, FRAME_LOSS in the model |
| frame_fifo_overflow | A decode domain held in reset longer than the frame FIFO lasts drops frames (FRAME_LOSS notice). | a longer decode reset than `test-top-decode-reset` uses, and a check like its own |
| held_capture_reload | The SDRAM holds a HELD or SUSPENDED descriptor at start-up, and the capture unit recovers pointer, trigger position and upper time bits. | an SDRAM model loaded with a held capture, and the descriptor in the model |
| reload_in_capture | A reload request during a running capture suspends the descriptor and enters self-refresh. | a testbench force of `self_refresh_request` |
| packet_error | A core sends a malformed packet header, and the parser closes the stream and counts a decode error. | a generator option for a bad packet |
| timestamp_backwards | A TIMESTAMP below the last one without a clock stop closes the stream. | a generator option for it |
| capture_restart | A second capture start from HELD begins a new capture, and the trigger unit writes its own TIMEBASE before the first record. | more than one capture start in a scenario |
| command_at_start | An arm or disarm command in the cycle of a capture start acts after the start. | a testbench event tied to the start |
| pll_unlock, training_lane_search | A PLL unlock during the lock check fails the training, and a lane without idle frames at tap 0 is skipped. | PLL and lane controls in the testbench |
| simultaneous_rejoin | Two streams whose GAPs are both below the release key in one cycle (timestamp_merge.sv line 260). | the present model, with the timing chosen for it |
| upset cases | Two flipped bits in a bank word or a match-table word, a parity error into the bank and the trigger unit, a phase vote without a bit set. | testbench plusargs that flip bits in the RAM and registers |

## Cases added

Three cases were written for behaviour that the model does cover, and each
passes in `make test-top` and under the coverage build.

| Case | Lines reached |
|---|---|
| disarm_pending_arm (a disarm command cancels a pending automatic arm) | trigger_filter.sv 647 |
| watchdog_reset_no_count (a line trigger with no post-trigger count, then a processor reset) | trigger_filter.sv 667 |
| hung_core_overflow (a parser OPEN_GAP(OVERFLOW) on a stream the merge closed for stalling) | merge_bound.sv 131-132 |

A fourth case, hung_core_clock_stop, failed on the RTL of 654a162. Core 3 hangs until the merge closes it for
stalling, and the trace clock then stops for 5 us with core 3 still closed.
The buffer was equal to the model, word for word, but the RTL counted a
discard:

```
SDRAM buffer: 1192 words expected, 1192 seen, 0 mismatching
  DISCARD_COUNT[3] 1, expected 0
case hung_core_clock_stop: FAIL (1 errors)
```

The parser's OPEN_GAP(CLOCK_LOSS) reaches the head of the closed stream. It
is held through the drain (merge_bound.sv lines 121-122, reached by no other
run), and once the drain ends and every stream is set to WAIT_JOIN, the join
wait pops it as a discard (merge_bound.sv line 149) and counts it. The
specification's merge actions make a parser OPEN_GAP of a closed stream, and
any record of a stream that is not open, a pop without a count, and the
interface's DISCARD_COUNT counts only records below the release key and those
after an uncorrectable head. The same case with core 3 rejoined before the
stop passes. The fix belongs in merge_bound.sv (an OPEN_GAP in WAIT_JOIN
popped without a count), and the case is the following, from seed 89:

```
{
  "name": "hung_core_clock_stop",
  "seed": 89,
  "traffic_ticks": 12000,
  "tail_ticks": 700,
  "cores": {
    "default": {"rate": 0.05, "latency_ticks": 200},
    "3": {"latency_ticks": 10,
          "segments": [{"at": 800, "hang": true}, {"at": 2200, "hang": false}]}
  },
  "clock_stops": [{"at": 2000, "ticks": 500, "processor_reset": false}]
}
```

The case is now tests/cases/hung_core_clock_stop.json, and merge_bound.sv
pops a parser OPEN_GAP in the join wait without a count. The case passes on
that commit, as do hung_core, late_join and clock_stop_epoch run with it
(`make test-top TOP_TB_CASES=...`). The coverage figures above are from the
commits named there and were not measured again with the fix.

## Not run

These were not part of the measurement:

- the two runs of `test-top-compare`, which fill the SDRAM model through the
  back door before the trace starts, and the SDRAM model's own check
- the full-length rate runs (`make rate`) and the netlist smoke test
- the unit testbenches, and the host link's and the supervisor's testbenches
- toggle and expression coverage, and any seed or lane skew other than the
  cases' own

## Coverage of the RTL of 01c1d95

`make coverage` was run again on commit 01c1d95 with the coverage target's
decode reset run moved to the case `tests/cases/resets/decode_reset.json`
(the commit after it), because the decode reset now has a case of its own and
the old run on the basic case no longer passes its check. All 28 runs passed,
with the three cases added since 654a162 (clock_stop_twice,
epoch_join_timeout, alternating_gaps). The per-beat table parser, the trigger
unit's counter store, the banks' reread and the voted reset synchronizers
are in this RTL.

| Unit | Lines covered | Lines coverable | Covered (%) |
|---|---:|---:|---:|
| rtl/capture | 606 | 672 | 90.1 |
| rtl/parser | 751 | 782 | 96.0 |
| rtl/bank | 159 | 174 | 91.3 |
| rtl/merge | 405 | 424 | 95.5 |
| rtl/trigger | 489 | 557 | 87.7 |
| rtl/sdram | 250 | 274 | 91.2 |
| rtl/top | 51 | 51 | 100.0 |
| rtl/common | 94 | 97 | 96.9 |
| total | 2805 | 3031 | 92.5 |

```
coverage: 2805 of 3031 RTL lines covered, 92.5% against 90% (pass)
coverage: report in build/coverage/report.md, took 349 s
```

The target is met for the image as a whole. The trigger unit is below 90%
on its own, mostly in the counter store's error paths, which only a planted
error or an upset reaches, and the unit testbench covers them. The reset
cases of tests/cases/resets other than the decode reset, the reload case and
the rate runs are not among the coverage runs.
