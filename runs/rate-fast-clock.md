# Rate runs with a fast trace clock

The design review's case d asks that a trace clock running 100 ppm fast never
fills the frame FIFO at the full port rate. Two rate runs were added for it.
They repeat the full-port run at a 6-byte average (`fast_clock_full_rate`) and
the eight-core burst of 2-byte packets (`fast_clock_eight_core_burst`) with a
trace clock period of 9,999 ps instead of 10,000 ps. The generator gives them
`drift_ppm` -100, and the testbench drives the trace clock from the case's
`trace_period_ps`.

The runs were made with `make rate RATE_RUNS="fast_clock_full_rate
fast_clock_eight_core_burst"` (1 ms each) on commit 99f18f7, whose RTL is
that of ca2618c. Both passed, bit for bit against the reference model, with
no probe-side loss:

```
rate: fast_clock_full_rate: actual buffer: 62.50 records/us without the first and last 10 us
rate: fast_clock_full_rate: frame FIFO peak 2 of 512 at 190892 ns, dropped frames 0
rate: fast_clock_eight_core_burst: bank peak per core 3722 3722 3722 3730 3730 3739 3753 3762 (limit 4083), core 0 at 471302 ns
rate: fast_clock_eight_core_burst: frame FIFO peak 2 of 512 at 274883 ns, dropped frames 0
rate: fast_clock_eight_core_burst: 0 errors
2 passed, 0 failed
```

| Run | Records/us | Frame FIFO peak | Bank peak | Words | Simulation |
|---|---|---|---|---|---|
| fast_clock_full_rate | 62.50 | 2 of 512 | 6 | 62,646 | 97 s |
| fast_clock_eight_core_burst | 49.89 | 2 of 512 | 3,762 of 4,083 | 50,603 | 95 s |

The frame FIFO never held more than two frames. In 1 ms a clock 100 ppm fast
brings 25 more frames than a nominal one, which the shared parser's slack
absorbs frame by frame, so the FIFO depth is not reached in these runs. The
runs do not show the worst frame of the specification (a packet split from
the core's previous frame at every frame switch) over the whole burst; that
is `make test-parserrate`. The other rate runs were not repeated on this
commit.
