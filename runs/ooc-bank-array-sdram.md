# Bank array and SDRAM capture out of context

The bank array was timed alone at 100 MHz, a third above `decode_clk`, with
`make synth-bankarray` and then `nextpnr-ecp5 --85k --package CABGA554
--speed 7 --out-of-context --freq 100 --router router2 --threads 2 --seed N`
(`make timing-bankarray BANK_ARRAY_SEED=N`). The SDRAM capture unit was timed
alone at 133 MHz, a third above `sdram_clk`, with `make timing-sdram
SDRAM_SEED=N`, which runs `make ooc TOP=sdram_capture FREQ=133` with the
heap placer. Seeds 1 to 4 ran two at a time.

## Cause and fix

In the bank array the worst path on every seed ran from the RAM's read word
through the SECDED decode into the output slots' status and parity (9 levels,
12.4 of 15.0 ns routing). The decode now works from the syndrome's nibbles and
the weight classes of the syndrome, and the correction is applied as the slot
loads. The new status logic was compared with the package's `secded_decode`
over 20,000 words and all 256 syndromes without a difference, and a planted
error in it was caught.

In the SDRAM capture unit the worst path ran from the triplicated state
through the state decode, the timer test, the column compares and the write
decision into the next pointer (10 levels, 13.2 of 15.7 ns routing). The timer
test, the column flags of the pointer and the next row are now registered
fields of the triplicated state. Each field is an OR of the values its
decisions select, the record counter selects its incremented value, and the
check bits of the block TIMEBASE and descriptor words are encoded a cycle
ahead. A simulation assertion checks the check bits of every written word.
The descriptor read's syndrome is registered, so its latency grew from 4 to 5
cycles and its settle count fell from 3 to 2, which leaves the SDRAM command
sequence unchanged.

| Unit | Version | LUT4 | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 (MHz) |
|---|---|---|---|---|---|---|---|
| bank_array (target 100) | before | 10,949 | 7,710 | 66.78 | 68.18 | 66.54 | 71.63 |
| bank_array (target 100) | nibble decode | 10,849 | 7,710 | 78.28 | 75.16 | 78.51 | 78.85 |
| sdram_capture (target 133) | before | 2,645 | 975 | 63.60 | 66.69 | 61.78 | 64.72 |
| sdram_capture (target 133) | registered flags | 2,576 | 1,095 | 88.93 | 89.86 | 84.04 | 96.20 |

Three other versions of the bank array measured worse and were dropped: a
write register loaded only when the core has staged records (68.71 MHz on
seed 1), the decode over three stages (71.14 and 69.30 MHz, write-to-head
latency 7) and the same with registered RAM controls in three copies
(63.68 MHz, 18,465 LUT4). nextpnr models the DP16KD clock to output as 5.05 ns
without its output register and 0.84 ns with it, and Yosys does not infer that
register.

`make test-bankarray` passed 15 tests on each of seeds 1 to 3 and its
collision run, and `make test-top` passed 12 of 12. The old and the new SDRAM
capture unit were also run side by side on random inputs in a scratch
simulation outside the repository (descriptor recovery, self-refresh, hold,
triggers and pointer wrap, five runs of about 1.2 M cycles): the SDRAM pins
matched in every cycle.

## What failed

Both units miss their targets, and the SDRAM capture unit is also below its
own 100 MHz clock. In the bank array, Yosys merges the eight per-core write
registers into one 288-bit set that drives all 128 RAMs, and that route
(about 12 ns) limits seeds 1 and 3. In the SDRAM capture unit the limit is the
path from the voted state through the run and write decision into selects
that feed all three copies (6 to 7 levels, about 84% routing). The path from
the record FIFO's output through the capture unit's encode to the SDRAM data
pins is not timed alone. During the start-up descriptor read, the recovered
pointer and trigger outputs now change a cycle later, and the held descriptor
word is no longer corrected if it is upset after its syndrome is taken. Hold
was not checked.
