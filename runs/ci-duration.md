# Duration of make check

`make check` took 2,387 s in its last CI run and the aim is 20 minutes. The
changes of commits 5043f0a to 50f7d95 run the independent steps six at a time,
build the netlist testbench in 30% less time and run the CI upset sample
twelve at a time beside the planted words. From clean build folders on the
shared 15-core build machine, make check took 3,245 s before (commit ca2618c)
and 2,747 s after (commit ae119a0), with the other jobs of the machine putting
a mean load of 23 and 29 on the two runs. The aim is not met. Every step but
the upset sample now ends within 12 minutes, and the sample's own chain of
synthesis, netlist, testbench build and upset runs is estimated at about 30
minutes on an otherwise idle machine, or 26 minutes with the combinational
optimiser of the build turned off (commit 50f7d95). Most of that chain is
Verilator's front end on the flattened netlist, which neither the compile
options nor the jobs change.

## Method

Each run took a fresh clone of its commit and an empty build folder, and ran
`make check` with an empty HOME, TMPDIR=/tmp and /usr/local/bin first in the
path, as `.ci/run` sets them, under `/usr/bin/time -v`. `MAKE` pointed at a
wrapper that ran every make call under `/usr/bin/time`, for the wall and CPU
seconds of each step and of the stages inside test-inject-ci. The load average
was sampled every 30 s. The machine was shared with other jobs, which ran
their own syntheses, netlist builds and place-and-route beside both runs, and
the front-end measurements below ran beside the run before (one to three
processes). Wall-clock figures of the two runs are therefore not those of a CI
machine, which runs nothing else, and the CPU seconds are the steadier
comparison.

| Run | Commit | Time (UTC) | Wall | CPU | Load, mean and peak |
|---|---|---|---|---|---|
| before | ca2618c | 23:47 to 00:41 | 3,245 s | 11,807 s | 22.8, 61.6 |
| after | ae119a0 | 00:43 to 01:29 | 2,747 s | 11,460 s | 29.0, 80.5 |

## Steps

Before, the steps ran one at a time, with synth, planted and test-inject-ci
started at once in the background. After, six run at a time with synth before
pack and tmr-check, one build of the top-level testbench before the five steps
that run it, pack and tmr-check never together, and every step but
test-inject-ci at nice 10. The planted step has no prerequisite, because
each planted copy builds and runs its checks in a build folder of its own and
never reads the main synthesis. The durations are each step's own, wall and
CPU seconds.

| Step | Before, wall | Before, CPU | After, wall | After, CPU |
|---|---|---|---|---|
| lint | 13 | 13 | 16 | 15 |
| model-test | 37 | 36 | 33 | 32 |
| test-bankarray | 49 | 79 | 52 | 70 |
| test-capture | 89 | 136 | 117 | 138 |
| test-crossing | 20 | 40 | 32 | 40 |
| test-host | 116 | 237 | 206 | 256 |
| test-merge | 86 | 266 | 194 | 288 |
| test-parserrate | 18 | 58 | 54 | 78 |
| test-recordfifo | 8 | 18 | 19 | 23 |
| test-sdramcapture | 47 | 173 | 150 | 210 |
| test-sharedparser | 51 | 190 | 153 | 224 |
| test-supervisor | 90 | 165 | 113 | 152 |
| test-training (listed miss) | 73 | 156 | 105 | 153 |
| test-trigger | 22 | 54 | 41 | 56 |
| top-level testbench build | in the next step | | 140 | 207 |
| test-top-trace-reset | 86 | 246 | 32 | 31 |
| test-top-sdram-reset | 43 | 83 | 52 | 87 |
| test-top | 334 | 350 | 343 | 346 |
| test-top-clock-loss | 4 | 4 | 5 | 4 |
| test-top-decode-reset | 8 | 8 | 11 | 10 |
| test-four-state | 155 | 157 | 167 | 165 |
| synth | 235 | 574 | 490 | 667 |
| pack | 21 | 21 | 22 | 21 |
| tmr-check | 9 | 9 | 12 | 11 |
| test-tmr-check | 10 | 9 | 9 | 7 |
| test-hold-report | 3 | 3 | 3 | 2 |
| check-constraints | 0 | 0 | 1 | 0 |
| pins-check | 0 | 0 | 1 | 0 |
| planted | 458 | 1,079 | 702 | 1,117 |
| test-inject-ci | 3,244 | 7,633 | 2,746 | 7,049 |

Before, the steps other than test-inject-ci ended 32 minutes after the start,
and after, 12 minutes after it. A step takes longer alone when it shares the
cores, but the steps now fit well inside the upset sample's chain, so that
chain alone sets the duration of make check.

## The upset sample's chain

| Stage | Before | After |
|---|---|---|
| synthesis of its own netlist | 237 s | 490 s |
| flattening and writing the netlist | 178 s | 162 s |
| Verilator front end | 867 s (elab 217, cvt 651) | 840 s (elab 296, cvt 544) |
| C++ compile | 1,033 s with 8 jobs, 3,360 CPU s | 472 s with 14 jobs, 2,058 CPU s |
| upset sample | 742 s, 4 at a time | 726 s, 12 at a time, planted words beside it |
| planted words | 151 s | |
| whole step | 3,244 s | 2,746 s |

The synthesis took twice as long after because another job's synthesis of
the same netlist ran beside it at the same priority. Its 237 s before, with
the main synthesis beside it, is the better figure for a CI machine. The
upset runs had about a third of a core each (37.3 s a run on average against
13.2 s before). At 13.2 s a run, twelve at a time take about 200 s after the
137 s that the simulation needs to reach the first upset, about 340 s in all.

The estimate for an idle 15-core machine is 235 s of synthesis, 170 s of
netlist, 870 s of front end, 170 s of compile (2,058 CPU s on 14 jobs and the
two precompiled headers) and 340 s of sample, about 1,790 s or 30 minutes. The
same estimate for the chain before gives about 2,600 s, close to the 2,387 s
of the last CI run. With the optimiser off, the committed rule (commit
74368e3, `make BUILD=build/inject-ci INJECT_BUILD_JOBS=3 inject-bin` on the
netlist of the run after) built the testbench in 1,018 s at a load of 5, with
611 s of front end (elab 229, cvt 381) and 372 s of compile on three jobs, and
`make test-inject-planted` then passed on it. With that front end and the
compile about 15 s longer than above, the estimate is about 1,540 s or 26
minutes.

## Front end of the netlist build

Verilator's `--stats` gave the time of each stage of the front end on the
netlist of the run before, with the build options of commit ca2618c and three
threads (979 s in all):

```
  Stage, Elapsed time (sec), 009_param                    199.191084
  Stage, Elapsed time (sec), 059_dfg-optimize              75.527983
  Stage, Elapsed time (sec), 032_dfg-optimize              68.973290
  Stage, Elapsed time (sec), 035_dfg-optimize              58.752829
  Stage, Elapsed time (sec), 069_sched-initial             57.952366
  Stage, Elapsed time (sec), 112_emit                      32.167097
```

The parameter stage makes a module of its own for each of the 29,748
`inject_ff` instances, because each has its own `INJECT_INDEX` parameter. The
three combinational optimiser passes (`dfg`) ran before inlining, after it and
on the scoped design.

| Front end | Wall | CPU | C++ written | Memory |
|---|---|---|---|---|
| build options of ca2618c | 992 s | 1,018 s | 183.6 MB in 232 files | 3.8 GB |
| `-fno-dfg-pre-inline -fno-dfg-post-inline` | 904 s | 839 s | 182.7 MB in 236 files | 4.5 GB |
| `-fno-dfg` | 813 s | 751 s | 199.5 MB in 286 files | 4.5 GB |
| the second, with the index as a port (not committed) | 614 s | 588 s | 181.6 MB in 242 files | 4.5 GB |

The second and third rows ran side by side under a higher load than the first
(the parameter stage alone took 256 s and 248 s in them against 199 s), so the
stages other than the parameter stage are the fair comparison: 780 s, 627 s
and 536 s. Turning off the two passes around inlining saves about 150 s and
leaves the C++ at the same size, which the run after used. Turning off the
third as well saves 90 s more and writes 9% more C++. Built with the compile
options above (three jobs, 1,770 CPU s), this model ran the basic case in
198.9 s against 197.9 s for the model of the run after, the two side by side,
with the same buffer, and its sample (two at a time) gave the same results for
all 182 jobs as the run before. The build now turns the optimiser off
(`-fno-dfg`, commit 50f7d95). The last row gave `inject_ff` its index as an input port in a copy of the netlist and of the
model, which took the elaboration from 322 s to 46 s. That change belongs to
scripts/inject/netlist.py and tb/inject/inject_ff.sv and is not made here.

## C++ compile

Verilator groups the C++ into as many files as build jobs, fast path and
slow path apart. Before, the slow path (constructors, initial values and
settling, which run once before the first fork) was compiled at -O1 like the
rest, because `-CFLAGS -O1` comes after `OPT_SLOW` on the compile line. The
CPU seconds of single files, compiled one at a time with Verilator's
precompiled header:

| File | Size | -O1, CPU | -O0, CPU |
|---|---|---|---|
| slow path, part 88 | 2.0 MB | 39.5 s | 1.8 s |
| slow path, part 46 | 0.8 MB | 11.8 s | 2.0 s |
| slow path, part 41 | 0.7 MB | 16.6 s | 1.7 s |
| fast path, part 7 | 2.1 MB | 35.1 s | 2.1 s |
| fast path, part 33 | 1.0 MB | 5.4 s | 2.3 s |
| fast path, part 87 | 0.8 MB | 13.2 s | 1.7 s |

The build now passes `OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1` to the
generated makefile and no `-CFLAGS`, and the CI build uses 14 jobs. The fast
path stays at -O1 because the upset runs spend their time in it. In the run
after, the 14 slow groups were done 71 s after the compile started and the 14
fast groups between 4 and 8 minutes after it, under a load of 23. The largest
fast group (10.8 MB) took 114 CPU s as one file and 102 CPU s as its nine
parts one by one, so grouping costs little and the compile's length is set by
the load. The model runs on one thread (no `--threads`), so it has no threads
to take away.

## Upset runs

The sample runs twelve at a time (`SAMPLE_JOBS=12` in test-inject-ci) and the
planted words run beside it on the same binary, which test-inject-ci builds
alone first. The results of the two runs are the same for all 182 jobs (kind,
cell, tick, word, bit, verdict and listing, compared field by field, with a
doctored copy of the results seen to fail the comparison):

```
inject: 181 runs, 13.2 s a run on average, 742 s in all with 4 at a time
inject: 167 passed, 14 listed misses, 0 misses
inject: 181 runs, 37.3 s a run on average, 724 s in all with 12 at a time
inject: 167 passed, 14 listed misses, 0 misses
test-inject-planted: two silent wrong words caught, two corrected words passed (pass)
```

## Failing steps

A listed miss still runs and is reported without being counted, and both runs
ended with `28 passed, 0 failed` and test-training as the listed miss. A
shorter make check from the worktree at commit ae119a0 planted a failing
step and a failing prerequisite:

```
make check BUILD=<empty folder> CHECK_STEPS="lint test-training check-constraints pins-check test-top-clock-loss" \
  LPF=<copy with trace_lane[5] at LVCMOS25> TOP_RTL_ROOT=<missing folder>
```

```
[3/5] check-constraints: FAILED in 1 s, 0 CPU s (status 2, log .../check/check-constraints.log)
      |   FAIL  trace_lane[5] IO_TYPE LVCMOS25, expected LVCMOS18
[make] .../toptb/obj/tb_top: FAILED in 1 s (status 2, log ...)
[5/5] test-top-clock-loss: FAILED without running because .../toptb/obj/tb_top failed
[2/5] test-training: FAILED in 53 s, 137 CPU s (status 2, ...), a listed miss: the retrain-in-traffic case ...
listed misses, failing as known: test-training
failed steps: check-constraints test-top-clock-loss
2 passed, 2 failed
make: *** [Makefile:220: check] Error 1
```

## Not done

- The 20-minute aim is not met. The next savings lie outside the files of
  this change: the index of `inject_ff` as a port (about 250 s of front end),
  and the synthesis and the netlist writing (about 400 s before the build can
  start).
- `-fno-dfg` was checked by its parts (front end, compile, the basic case
  and the sample), not by a make check.
- No third make check was run on the changed build, and there was no run on an
  idle machine. The 30 and 26-minute figures are estimates from the stage
  figures.
- The documented build options and `INJECT_BUILD_JOBS` of the fault-injection
  document's netlist testbench section still describe the old build.

## Dry run of 01c1d95

The upset index became a port of `inject_ff` (commit da4bc86), and the fault
injection document now gives the build options. `.ci/run` was then run from
a clean clone of commit 01c1d95 with an empty HOME, with `make coverage`
running beside it for about six minutes. It took 1,590 s. Every step but
test-inject-ci had ended about 11 minutes in (planted 574 s, test-top 434 s),
and the Verilator build of the netlist testbench took 691 s:

```
- Verilator: Walltime 690.925 s (elab=47.502, cvt=397.801, bld=199.076); cpu 534.880 s on 14 threads; allocated 5968.414 MB
inject: 186 runs, 18.0 s a run on average, 455 s in all with 12 at a time
exit 2 after 1590 s
```

Elaboration fell from about 322 s to 48 s, as the trial had shown. The run
failed only on six upset misses that the sample drew on the new parser
engine and the trigger unit's output record; they were listed, and
test-inject-ci was run again in that clone. The 20-minute aim is still
missed by 6.5 minutes, nearly all of it in the conversion and compile of the
netlist testbench and the sample itself.

A second dry run from a clean clone of a0fd1fc, with the six misses listed,
passed 30 steps with test-training as its listed miss, in 1,703 s:

```
[1/31] test-inject-ci: passed in 1702 s, 6914 CPU s
check finished in 1703 s, 12776 CPU s, load 10.8
30 passed, 0 failed
```
