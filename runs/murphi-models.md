# Murphi model runs

Both models were run with rumur v2025.02.02 through `make model`, which
translates each model with `rumur --pack-state off`, compiles the verifier
with `cc -std=c11 -O2 -mcx16 ... -lpthread` and runs it under `timeout 300`.
The machine was shared with other jobs during the runs (load average 20 to
40 on 15 cores), so the times below are longer than on an idle host.

```
make model
PASS host_link: 7751617 states, 73136882 rules fired in 95s.
PASS merge_release: 2867047 states, 45930681 rules fired in 211s.
2 passed, 0 failed
```

| model | states | rules fired | time | result |
|-------|--------|-------------|------|--------|
| host_link.m | 7,751,617 | 73,136,882 | 95 s | no error |
| merge_release.m | 2,867,047 | 45,930,681 | 211 s | no error |

## Release pipeline model after the merge restructure

The merge model now follows the restructured release pipeline cycle by
cycle: it carries out the previous choice, takes the next choice from
registered bounds only (the popped stream's next entry included), and then
registers new bounds. To stay inside the five-minute limit it uses
timestamps 0 and 1 and leaves out clock loss, drain and epoch, TIMEBASE
records and per-record order tags (formal/murphi/README.rst). On the commit
that adds the per-copy compare level and the release-cycle head check
(820f728), `make model` gave:

```
PASS host_link: 7751617 states, 73136882 rules fired in 77s.
PASS merge_release: 2472764 states, 16279869 rules fired in 53s.
2 passed, 0 failed
```

Its progress check found one fault while the pipeline was built: a stalled
stream's OPEN_GAP was treated as a bound that nothing may equal, and against a
gap raised to the release key the merge held back a releasable record for ever
(`merge holds back a releasable record`, 475,324 states). A stalled bound may
now tie. The figures in the table above are those of the model before the
restructure.

## Size cuts

The first complete host link run, with 2 registers, 2 repeats and a sequence
space of 8, passed 148 million states without finishing in 300 s. With a
sequence space of 6, 1 repeat and 2 registers it finished at 28,257,182
states in 317 s, still too long, so the final model has 1 register. The
merge model with timestamps 0 to 3 and the record FIFO's backpressure
passed 6 million states without finishing in 600 s. The final model has
timestamps 0 to 2, no backpressure, one clock loss per run, and stalls
only of a stream that holds another back. The README in formal/murphi lists
what each model leaves out.

## Counterexamples in the host link model

**One stored reply with two requests in flight.** The host sends
`WRITE_REG` with sequence numbers 0 and 1. The probe executes 0, the host
repeats 0 while its reply is under way, the probe executes 1 and then takes
the repeat of 0. With one stored reply (the reply of 1) it can only refuse
0, and the host reads `OUT_OF_WINDOW` for a write that was executed. The
error was `OUT_OF_WINDOW reply for an executed request`. The fix keeps the
replies of the last 2 sequence numbers, as many as the host may have in
flight, and the host issues a new number only while every open request is
less than 2 numbers behind it. Rerunning with `STORE_DEPTH: 1` reproduces
the trace in 593 states.

**Stale stored reply after a skip.** Requests were lost and given up until
the probe had skipped sequence numbers. Its store still held the reply of
a number that the host then issued again after the sequence space wrapped,
so the repeat of the new request was answered from the old reply (`sequence
number reused for another request`, at 8,993,954 states). The fix clears
both stored replies whenever the probe executes a request that is more than
one number ahead of its last one. With 32-bit numbers the wrap cannot
happen in practice, but the clear makes the rule independent of the tag
width.

**Refusal of a request already answered (checker fault).** A duplicate of
request 0, delayed until the probe had executed 2, was refused. The host
had its reply already and drops the refusal, so the check was moved to
refusals of requests that the host still waits for.

## Counterexamples in the merge model

**Late joiner lost without a gap record.** Core 1 sends `SYNC` at 1 after
the join timeout has closed both streams, core 1's records go out and core
0's first `SYNC` at 0 arrives below the release key. It is discarded, but
core 0 never had an `OPEN_GAP`, so nothing in the stream tells the reader
(`record discarded without a gap record`). The fix closes every stream still
waiting at the join timeout as stalled, with an `OPEN_GAP` at timestamp 0.
The stream rejoins at its next record through a `GAP`.

**Epoch decision lost to a second clock loss.** After the drain, core 0
writes `SYNC` at 0 below the release key, and a second clock loss arrives
before it reaches the head. Clearing the pending epoch decision at the clock
loss turned the `SYNC` into an ordinary rejoin, and it was discarded. The
epoch decision now waits for the first `SYNC` or `GAP` at a head after the
drain, whatever happens in between.

**OPEN_GAP below the release key.** Core 0 rejoins after a stall with its
records below the release key (1), all of them discarded, and then
overflows. Its `OPEN_GAP` carries its last timestamp, key 0, and was released
after key 1 (`released key below the previous one`). The fix keys an
`OPEN_GAP` like a `GAP`, at the larger of its own key and the release key.

**Raising a gap past the release key by core.** The first fix for the case
above raised a gap to the smallest key of its own core above the release
key, so core 0's gap after `{3, 1}` took `{4, 0}`. Alternating gaps on the
two cores then pushed the release key one timestamp per gap beyond every
real timestamp, so real records were discarded, and the key left the
model's range (`write of out-of-range value into h`). The final rule gives
a raised gap the release key itself. Its time field is the release key's
timestamp and its core field names its own stream, so within one timestamp
a raised gap can carry a smaller core than the record before it. Timestamps
never decrease.

**Second OPEN_GAP after an epoch.** Moving closed streams back to the join
wait at an epoch made the join timeout close them a second time. Streams
keep their state at an epoch now, and the join wait ends when every stream
is live again.

**Watermark ahead of the records (broken copy).** With the bank's watermark
delay removed (`WM_DELAY: 0`), core 0 writes `ADDRESS` at 0 and moves to 1
in one cycle. The merge sees watermark 1 before the record is visible,
releases core 1's `ADDRESS` at 0 (key 1), and core 0's record (key 0) then
appears below the release key and is dropped (`record discarded without a
gap record`, 5,690 states).

## Bad inputs

`make -f formal/model.mk model MODEL_SOURCE=build/murphi/broken
MODEL_BUILD=build/murphi/broken/run` was run on copies with `STORE_DEPTH: 1`
and `WM_DELAY: 0`. Both runs printed the error, `FAIL ...: verifier exit 1`,
and make exited with status 2.

## Not checked

The host link liveness property was first written as a rumur `liveness`
property. Its proof did not finish in 300 s, so the model checks instead
that every open request can time out or waits only on one that can. The
final merge model was not rerun with timestamps 0 to 3.
