# Eight cores in 2-byte packets for 275 us

All eight cores fill the port with 2-byte ADDRESS packets for 275 us, the
burst that the specification derives for the eight banks together (Sizes and
margins, Burst absorption), and then go quiet for the rest of the 1 ms run
while the banks drain. Each core keeps its trace FIFO topped up, takes every
eighth frame and sends a TIMESTAMP only every 2 us, all cores on the same
ticks, so nothing can be released for up to 2 us at a time. The port then
carries 7.5 records a frame, 2.5 records per decode cycle in all, against a
drain of at most one word a cycle. The stimulus is the generator's
`eight_core_burst` mode.

The run passed. The buffer matches the model bit for bit, with no OPEN_GAP,
GAP, mark or merge discard. The banks peaked at 3,722 to 3,774 entries at the
end of the burst, 310 entries below the 4,084 at which the parser closes a
stream for BANK_FULL, and the frame FIFO never held more than one frame, so
the shared parser kept up with a core switch at every frame.

## Command

```sh
make rate RATE_RUNS=eight_core_burst
```

This generates the stimulus with `eltanin_model.gen --full-rate
eight_core_burst --duration-us 1000` and runs `build/rate/obj/tb_top
+case=eight_core_burst +case_dir=build/rate/eight_core_burst +drain_ns=10`.
The rate probe fails the run on a bank at 4,084 entries, a dropped frame, an
OPEN_GAP of cause BANK_FULL or FRAME_LOSS in either buffer, or a merge
discard.

## Results

`make rate` on commit e816091, clean working tree, RTL of main at 1f08770.

| Figure | Value |
|---|---|
| Burst | 275 us, from 190.8 us of simulated time |
| Records written by the parsers, per core | 6,353 |
| Records per decode cycle during the burst | about 2.46 (6,353 per core in 275 us, SYNCs and TIMEBASEs included) |
| Bank peaks (model, nominal release) | 3,722 to 3,774 (3,722 to 3,753) |
| Core 0 bank peak | at 471.0 us, at the end of the burst |
| Frame FIFO peak | 1 of 512 |
| SDRAM write rate, busiest 10 us | 76.60 M words/s |
| Words in the buffer | 50,603 |
| OPEN_GAP, GAP, marked records, merge discards | 0, 0, 0, 0 |
| Simulation wall time | 72 s |
| Verdict | pass |

```text
rate: eight_core_burst: bank peak per core 3722 3722 3722 3733 3746 3760 3772 3774 (limit 4083), core 0 at 470955 ns
rate: eight_core_burst: frame FIFO peak 1 of 512 at 190335 ns, dropped frames 0
rate: eight_core_burst: SDRAM 12 writes before the first record, then 50603 from 191182 to 1182952 ns, 51.02 words/us, busiest 10 us 76.60 words/us
rate: eight_core_burst: merge discards per core 0 0 0 0 0 0 0 0
SDRAM buffer: 50603 words expected, 50603 seen, 0 mismatching
```

The peaks rise from core 0 to core 7 by up to 52 entries, and they lie
within 21 entries of the model's, whose release takes one word every decode
cycle.

## Not checked

- A burst longer than 275 us, to find where BANK_FULL starts.
- The trace clock 100 ppm fast. At exactly 3 decode cycles a frame the
  shared parser has no margin on these frames (runs/rate-parser-worst-frame.md),
  so a fast clock would add about one frame to the frame FIFO over the
  burst.
- Cores whose TIMESTAMPs fall on different ticks, which would stretch the
  wait of some banks.

## On the RTL of main at 88d2628

The testbench of commit 07dc7c2 on the RTL of main at 88d2628 (see
runs/rate-full-port.md for the command) passed the run again with the same
bank peaks (3,722 to 3,774), a frame FIFO peak of 2 and no gap, mark or
discard.
