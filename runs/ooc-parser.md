# Stream parser out of context

The stream parser was timed alone with `nextpnr-ecp5 --85k --package CABGA554
--speed 7 --out-of-context --freq 100`, a third above its 75 MHz clock, after
`synth_ecp5` of `stream_parser` read with `read_slang` (without
`--keep-hierarchy`, so the LUT4 figures are low by the triplicated copies that
Yosys merged). Three seeds ran side by side for each version. The RTL is the
parser of commit "Restructure the stream parser around a byte ring with stored
header lengths".

## Cause and fix

The first parser shifted an 8-byte window by the bytes consumed and decoded
four packets a cycle with their timestamp checks in series. It reached
24.3 MHz, with 41 logic levels from the bank-full check through four
carry-chain compares. The restructured parser writes a 16-byte ring a beat at
a time and stores each byte's length as a header beside it, so a three-step
walk finds up to three packets by table lookup. The timestamp checks of the
three slots run side by side, and record placement has a stage of its own.

| Version | LUT4 | CCU2C | FF | Fmax, seeds 1 2 3 (MHz) |
|---|---|---|---|---|
| byte shifter, four packets | 9,563 | 521 | 1,836 | 24.3 |
| ring, one-hot walk | 7,632 | 322 | 1,471 | 52.2, 51.6, not run |
| records from per-slot selects | 7,596 | 75 | 1,470 | 59.2, 59.0, 56.9 |
| walk by table lookup | 6,027 | 83 | 1,458 | 58.4, 58.0, 59.2 |
| header marks stored per byte | 6,065 | 83 | 1,618 | 62.5, 63.1, 63.1 |
| free count by subtraction | 5,828 | 83 | 1,618 | 62.6, 65.3, 59.0 |
| bank limits by table, placing stage (committed) | 5,757 | 110 | 2,018 | 62.7, 65.4, 64.8 |
| refill bound from a one-hot table (reverted) | 6,365 | 105 | 2,018 | 56.7, 57.9, 56.8 |

From the committed version, seed 2:

```
Info:     Total LUT4s:      5977/83640     7%
Info:      Total DFFs:      2018/83640     2%
ERROR: Max frequency for clock 'clk': 65.40 MHz (FAIL at 100.00 MHz)
```

## What failed

The unit misses its 100 MHz out-of-context target by a third. The critical
path is 16.0 ns, about 60% routing, from the voted ring pointers through the
first packet's length and completion to the refill decision and the ring's
byte enables. A 24-byte ring with a registered refill decision and the walk
split over two cycles is the next step. The area is also more than twice the
unit's 2,800-LUT estimate, and eight parsers do not fit the device beside the
rest of the design, which led to the shared parsing engine.

Not checked here: hold (nextpnr-ecp5 reports none), and the figures with the
triplicated copies kept apart.
