# Trace and sdram domain resets alone

Two top-level cases reset one clock domain alone in mid-traffic, as a write to
DOMAIN_RESET would, and compare the SDRAM buffer with the reference model,
which now models both resets. Port monitors in the testbench watch every
crossing in every case. On commit a27d1ca both reset targets fail, for the
faults that known issues 24, 49, 50 and 51 describe, and both are listed in
tests/known_misses.txt. Every case of `make test-top` passes with the monitors
in, and the monitors find one further fault in the decode-domain reset run.

## The cases

| Case | Traffic | Reset | Access after the reset |
|---|---|---|---|
| `tests/cases/resets/trace_reset.json` | eight cores at about 80% of the port | trace domain, 1 us (100 ticks) at tick 1,200 | core frames on the pins from the first trace cycle after the reset |
| `tests/cases/resets/sdram_reset.json` | eight cores at about 80% of the port | sdram domain, 30 us (3,000 ticks) at tick 1,200 | a start command in the first sdram cycle after the reset, or 50 us into the start-up wait |

The cases lie in a folder of their own, so `make test-top` does not pick them
up. A scenario gives a reset as an event, for example `{"event":
"trace_reset", "at": 1200, "ticks": 100}`, and the testbench forces the
domain's bit of `domain_reset_request` for that many ticks.

Each case keeps its result free of the hardware's latency, as every model case
must:

- The port is idle for 64 ticks before a trace reset, so every frame before
  it has been parsed when the streams close. The frames from the start of the
  reset until frame alignment is found again are lost. The model takes that
  time as 40 ticks and checks 4 and 200. The cores' SYNCs come 32 ticks apart
  and the cores send no records while they resume, so that no stream rejoins
  behind the release key, which would depend on the parser's timing per core.
- The cores send no records for 6 us before the sdram reset and resume as it
  begins. The model refuses a case in which a word is forwarded within 150
  decode cycles (2 us) before the reset, because the capture's last word would
  then depend on the record path.

## What is checked

Trace reset (`make test-top-trace-reset`, `tb/top/check_trace_reset.py`):

- the buffer equals the model's: every open stream closes with
  OPEN_GAP(FRAME_LOSS) keyed at the last timestamp it showed, and resumes at
  its next SYNC behind a GAP that names that timestamp,
- the DELAYF taps and the taps and slips in use are the same after the reset,
  and no MOVE or LOADN pulse reaches a delay cell, so no training runs,
- every enabled core writes records again after the reset, so frame alignment
  was found again,
- no port monitor reports.

Sdram reset (`make test-top-sdram-reset`, `tb/top/check_sdram_reset.py`),
once with each access:

- the start command falls in INIT, where the specification refuses it, and
  exactly one capture start (the case's own) reaches the decode domain,
- the capture unit is IDLE after its start-up, with WRITE_POINTER 0, and the
  trigger unit shows IDLE,
- every buffer word and the three descriptor copies are unchanged, the SDRAM
  sees no write after the reset, and the buffer ends at the model's last word,
- the SDRAM model reports no timing violation (refresh owed, tRAS max and the
  rest),
- no port monitor reports, so the record FIFO took nothing during the reset
  and the trigger unit forwarded nothing while the capture unit was not
  running.

## Port monitors

The monitors run in every case of the top-level testbench, and each report
fails the case.

| Monitor | Clock | Fails on |
|---|---|---|
| frame FIFO write | trace_clk | a write while the trace or the decode domain is in reset |
| frame FIFO read | decode_clk | a read while the decode or the trace domain is in reset |
| record FIFO write port | decode_clk | a transfer while the decode or the sdram domain is in reset, or while the capture unit is in its start-up or IDLE |
| record FIFO read and handoff | sdram_clk | a read, or a record handed to the capture unit, while the sdram or the decode domain is in reset |
| capture start crossing | decode_clk | a start while the sdram domain is in reset, or more starts than the capture unit accepted in IDLE or HELD |

A side learns of the other side's reset through a two-flop synchronizer and a
register, so a transfer in the first 3 cycles of its own clock after the other
side's reset is asserted is allowed. The same 3 cycles are allowed after the
capture unit stops running. A transfer while a side's own domain is in reset
is never allowed.

## Results

Commands, run on commit a27d1ca:

```sh
make model-test
make test-top
make test-top-decode-reset
make test-top-clock-loss
make test-top-trace-reset
make test-top-sdram-reset
```

| Target | Result | Wall time |
|---|---|---|
| `model-test` | pass, 470 tests (15 of them new) | 30 s |
| `test-top` | pass, 19 of 19 cases, no monitor report | not timed |
| `test-top-decode-reset` | pass, with one monitor report in its log (below) | 14 s |
| `test-top-clock-loss` | pass, 16 of 16 phases | 5 s |
| `test-top-trace-reset` | fail, listed miss (known issue 49) | 40 s |
| `test-top-sdram-reset` | fail, listed miss (known issues 24, 50, 51) | 55 s |

### Trace reset

The streams close as specified: the first 567 words, the eight
OPEN_GAP(FRAME_LOSS) records among them, equal the model's. The reset then
reloads every delay cell and training runs again, so nothing is decoded after
it before the run ends.

```text
202094 ns: tick 9392 trace-domain reset for 100 ticks
203130 ns: tick 9495 trace-domain reset ends, the port carries a core frame
203770 ns: trace reset: taps and slips kept on 0 of 17 lanes
trace reset: 1011 MOVE and 1846 LOADN pulses to the delay cells after the reset
trace reset: records written per core after the reset 0 0 0 0 0 0 0 0
SDRAM buffer: 984 words expected, 567 seen, 417 mismatching
monitors: 1 capture starts accepted by the capture unit, 1 crossed, 0 monitor errors
```

The same case was run with the testbench of commit bd9528b on a copy of the
RTL outside the repository in which the lane training is not reset by a
register reset of the trace domain (its reset input gated off while the
testbench holds the reset). There every check passed: the taps, slips and
delay cells were kept, all eight cores decoded again, and the buffer equalled
the model's 984 words with no counter differing. That run shows the case and
the model's records after the reset to be right, and places the fault in the
lane training's reset.

### Sdram reset

The buffer, the descriptor and the capture's end are as specified, and the
start command is taken in INIT. Three faults remain:

| Check | Start in the first cycle | Start in the start-up wait |
|---|---|---|
| capture starts in the decode domain (1 allowed) | 3 | 3 |
| records forwarded while the capture unit is not running | 14 | 534 |
| SDRAM timing violations | 2 | 2 |
| buffer and descriptor words changed, SDRAM writes after the reset | 0, 0 | 0, 0 |
| buffer against the model (306 words) | equal | equal |
| capture unit after its start-up | IDLE | IDLE |

```text
202094 ns: tick 9392 sdram-domain reset for 3000 ticks, capture state 7
202126 ns: ERROR: monitor: capture start 2 reached the decode domain, 1 accepted by the capture unit
232137 ns: capture start in the first sdram cycle after the reset, capture state 0
232178 ns: ERROR: monitor: capture start 3 reached the decode domain, 1 accepted by the capture unit
232205 ns: ERROR: monitor: trigger unit forwarded a record while the capture unit is not running (state 0)
274779 ns: SDRAM ERROR: refresh interval: 9 refreshes owed at 7812.5 ns each
320727 ns: SDRAM ERROR: bank 0 open longer than tRAS max
sdram reset: 0 of 1342 buffer and descriptor words changed, 318 written before the reset
```

The second start appears 32 ns into the reset, when the reset clears the start
crossing's toggle, and the third is the refused start passed on. The decode
side restarts for each, so the merge discards records and the trigger unit
arms again (DISCARD_COUNT and TRIGGER_STATE differ from the model). It then
forwards records into the record FIFO while the capture unit is in INIT. This
confirms the last point of known issue 50. The record FIFO took nothing during
the reset itself.

### Decode-domain reset

In `make test-top-decode-reset` the record FIFO hands a record to the capture
unit 7 sdram cycles after the decode domain enters reset:

```text
195104 ns: decode-domain reset for 200 ns
195168 ns: ERROR: monitor: record FIFO handed a record on 7 sdram cycles into a decode-domain reset
```

The record FIFO leaves the joint reset's read-side clear unused, so the words
already in its read-ahead queue still reach the capture unit. The
specification clears the record FIFO with its other side in a decode reset.
The records are ones forwarded before the reset, so the buffer keeps records
that the specification drops. The target's check counts the capture starts and
the TRIGGER record only, so it still passes.

### Bad runs

Each target also runs bad inputs, which must fail:

| Target | Bad run | Caught by |
|---|---|---|
| `test-top-trace-reset` | `+skip_domain_resets` | the check: no reset in the log |
| `test-top-trace-reset` | `+plant_trace_transfers`, frame FIFO reads and writes 500 ns into the reset | `monitor: frame FIFO read while the trace domain is in reset` and `frame FIFO written while the trace domain is in reset` |
| `test-top-sdram-reset` | `+plant_sdram_transfers`, valid and ready on the record FIFO's write port and record FIFO reads 10 us into the reset | `monitor: record FIFO written while the sdram domain is in reset` and `record FIFO read while the sdram domain is in reset` |
| `test-top-sdram-reset` | `+skip_domain_resets` | the check: no reset in the log |

All four were caught on a27d1ca. The capture start, forwarding and handoff
reports fired on the RTL itself, as above. The reports for a frame FIFO or
record FIFO transfer while the decode domain is in reset, for a handoff while
the sdram domain is in reset and for a start while either domain is in reset
were not seen to fire.

## Not run

- A decode-domain reset in the model. The key of its OPEN_GAP(DECODE_RESET)
  is not fixed by the specification.
- The sdram case on RTL with the faults above fixed, so TRIGGER_STATE IDLE
  after the reset and the merge's wait during it are checked only against the
  model.
- Resets at other points of the traffic, longer trace resets, an sdram reset
  of a held capture, and the cases on the netlist or under Icarus.

# After the fixes

The faults that the runs above found were fixed in the RTL, and both targets
were run again on the merged tree before commit f575c19 (the lane settings
kept through a trace reset by register, the start crossing reset on both
sides together and fed only by starts that the capture unit takes, the
trigger unit reset with the sdram domain, the sdram reset taken through a
self-refresh handshake, and frame assembly comparing only frames aligned
from their source ID with the idle pattern).

| Target | Result |
|---|---|
| `make test-top-trace-reset` | pass: taps and slips kept on 17 of 17 lanes, no MOVE or LOADN pulse, records decoded after the reset on every core, buffer equal to the model (984 words); both bad runs caught |
| `make test-top-sdram-reset` | pass in both runs: one start crossed, nothing forwarded while the unit was not running, contents and descriptor kept, no write after the reset, 0 SDRAM timing violations, capture HELD after its start-up, buffer equal to the model (306 words); both bad runs caught |
| `make test-top-decode-reset` | pass, with 0 monitor errors |

The specification now restores a capture that was running at a requested
sdram reset as HELD, with its write pointer, so the testbench, its check
and the model expect HELD where they expected IDLE above. The monitor report
of `test-top-decode-reset` (a record handed on 8 sdram cycles into a decode
reset) came from the record FIFO's read side, which ignored the joint reset's
clear. Its read-ahead words are now dropped while the FIFO is cleared, and
`check_decode_reset.py` fails on any monitor error; on the run before that
fix it reported `FAIL, 1 port monitor errors`.

# Decode-domain reset against the model

The specification had every parser of an enabled core write
OPEN_GAP(DECODE_RESET) as the decode domain left reset in a running capture,
without saying what key it takes. The RTL wrote nothing: the parsers started
again from their reset state and opened with TIMEBASE and SYNC, so the
records lost in the reset left no mark in the buffer. The model did not model
the reset, and `make test-top-decode-reset` compared nothing but the capture
starts and the TRIGGER record.

Reading the merge settled the rule. The end of a decode reset is a capture
start for the merge (`merge_start` is the crossed start or the decode side's
release), so it waits for every enabled core as at capture start. In that
join wait a parser OPEN_GAP at the head of a WAIT_JOIN stream is popped
without being released (ACT_DROP in `merge_bound`), so an OPEN_GAP written
ahead of a stream's first SYNC can never reach the buffer, whatever its key.
The group that completes a SYNC can also already fill the four write slots
(TIMEBASE, GAP, SYNC and one more packet). The rule is therefore that the
parser of every enabled core closes its stream without a record, in the cycle
in which the trigger unit arms again, and resumes at its first SYNC with
TIMEBASE, GAP and SYNC, the GAP carrying range start 0. The merge releases
that GAP at the SYNC's key with range start 0, so the buffer stays in key
order against the records written before the reset.

The decoder takes one pulse per control copy (the re-arm cycle with the
running flag crossed) and the core enables, and keeps a flag per core in its
triplicated state so that the GAP's payload is 0. The model gained the reset
as an event with its length in ticks, and the target now runs a case of its
own against the model.

## The case

| Case | Traffic | Reset | Access after the reset |
|---|---|---|---|
| `tests/cases/resets/decode_reset.json` | eight cores at about 80% of the port | decode domain, 1 us (100 ticks) at tick 1,400 | a host trigger in the first decode cycle after the reset |

The cores send no records for 5 us before the reset, so every record before
it is in the buffer when it begins. The model refuses a reset while a record
waits in a bank or within 150 decode cycles (2 us) of a forwarded word. The
traffic goes on through the reset, and the cores' first SYNCs after it come
at ticks 1,600 to 1,824, clear of the 0 to 40 ticks after the reset in which
the first frame parsed again is taken to fall.

## What is checked

`make test-top-decode-reset` (`tb/top/check_decode_reset.py`):

- the decode domain was reset and the host trigger fell in the first decode
  cycle after it,
- exactly one capture start crossed to the decode domain,
- one TRIGGER record, and after it every enabled core's first GAP, SYNC or
  OPEN_GAP is a GAP with range start 0 followed by its SYNC,
- no port monitor reports,
- the buffer, the counters and the trigger state equal the model's.

A run whose parsers open no gap (`+plant_no_reset_gap`, the pulse forced to 0,
which behaves as the parsers did before) and a run without the reset
(`+skip_domain_resets`) must fail the check.

## Results

Commands, run on commit 069e6e1 with a clean tree:

```sh
make model-test
make test-top
make test-top-decode-reset
make test-top-trace-reset
make test-top-sdram-reset
make test-top-clock-loss
make test-sharedparser
make test-capture
make test-deformatter
make tmr-check
make lint
make lint-top
make test-four-state-run
make test-top-netlist INJECT_BUILD_JOBS=3
```

| Target | Result | Wall time |
|---|---|---|
| `model-test` | pass, 534 tests | 35 s |
| `test-top` | pass, 23 of 23 cases | 8 min 42 s with the testbench build |
| `test-top-decode-reset` | pass, buffer equal to the model (1,079 words), both bad runs caught | 15 s |
| `test-top-trace-reset` | pass, both bad runs caught | 2 min 4 s |
| `test-top-sdram-reset` | pass, both bad runs caught | 49 s |
| `test-top-clock-loss` | pass, 16 of 16 phases | 4 s |
| `test-sharedparser` | pass, 4 of 4 (310 checks) | not timed |
| `test-capture` | pass, 12 of 12 | 3 min 12 s |
| `test-deformatter` | pass, 5 of 5, planted copy caught | not timed |
| `tmr-check` | pass, 163 passed, 0 of 83 groups share next-state logic | 5 min 16 s |
| `lint`, `lint-top` | clean | 25 s, 22 s |
| `test-four-state-run` | pass, no unknown output after reset | 2 min 26 s |
| `test-top-netlist` | pass, basic case on the synthesized netlist | 38 min with the netlist build |

```text
204175 ns: tick 9592 decode-domain reset for 100 ticks
205219 ns: host trigger in the first decode cycle after the reset
SDRAM buffer: 1079 words expected, 1079 seen, 0 mismatching
counters: WRITE_POINTER, WRAPPED, EPOCH_COUNT, DISCARD_COUNT, STREAM_STATE, HELD, TRIGGER_POSITION and the trigger unit's compared, 0 differing
monitors: 1 capture starts accepted by the capture unit, 1 crossed, 0 monitor errors
case decode_reset: PASS (0 errors)
```

| Decode reset case | Parsers without the gap (`+plant_no_reset_gap`) | Commit 069e6e1 |
|---|---|---|
| GAP records after the reset | 0 | 8, range start 0 |
| buffer words seen (1,079 expected) | 1,071 | 1,079 |
| words against the model | 601 mismatching | equal |
| streams LIVE after the join wait | 8 | 8 |

The buffer holds the TRIGGER of the host command at word 476 with time 0 and
core 0, after the records written before the reset and ahead of every record
after it, because the trigger unit has lost the key of the last released
record. The model does the same, and the specification now says so.

The tmr-check count went from 164 to 163 with the deformatter change below.
The netlist of commit d7716b6 held one flip-flop named after the deformatter's
next state in its copy 0 only, which the check counted as a group of its own.
That flip-flop is gone from the netlist of 069e6e1, and every other group is
the same in both.

### Bad runs

| Check | Bad run | Caught by |
|---|---|---|
| `test-top-decode-reset` | `+plant_no_reset_gap` | the check: no GAP of range start 0 on any core, buffer 1,071 words with 601 mismatching |
| `test-top-decode-reset` | `+skip_domain_resets` | the check: no reset in the log, no TRIGGER, 603 words mismatching |
| `make model-test`, decode reset tests | a copy of `model/` whose parser opens no gap, through `MODEL_DIR` | 4 of 12 tests failed, among them the case generation and the parser's lost range |
| `test-deformatter` | a copy of the deformatter without the takeover below | `FAIL the clock loss takes over the waiting close of core 2: request 1, cause 7, 4 expected` |

## Clock loss during a waiting close

A CLOCK_LOSS close that found a FRAME_LOSS close of the same stream still
waiting for its parser was dropped, so that parser wrote FRAME_LOSS. The
pending cause now turns into CLOCK_LOSS, which the parser writes unless it has
already taken the close. `make test-deformatter` holds one parser busy with a
waiting FRAME_LOSS close, loses the clock, and expects CLOCK_LOSS on that
request, and it checks that a later loss notice leaves a waiting CLOCK_LOSS as
it is. The top-level cases, the clock-loss phases and `test-capture` pass with
the change.

## Not run

- The drop of a parser OPEN_GAP at a WAIT_JOIN head is taken from the merge's
  RTL and its specification, and no run with such an OPEN_GAP was made.
- A decode reset with no capture running, in a held capture, after a trigger,
  near a clock stop or another domain reset, and with a disabled core on the
  top level (the model covers the disabled core). The model refuses the
  cases it does not take.
- The shared parser's unit testbench ties the new inputs off and does not
  test them. The decoder was not run out of context after the change.
- The decode reset case on the netlist and under Icarus.
