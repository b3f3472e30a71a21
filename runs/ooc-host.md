# Host link out of context

The host link was timed alone at 167 MHz with `make timing-host HOST_SEED=n`:
a flat synthesis of `host_link` by `flow/synth.py --depth 0` with
`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --freq 167 --placer static --threads 2 --router router2
--seed n`, at most three seeds at a time on a shared machine. Every clock of
the unit is held to 167 MHz, a third above the 125 MHz of `eth_tx_clk` and
`eth_rx_clk`.

Sizes are given in logic cells, LUT4 plus two per CCU2C. The split by module
comes from a synthesis that keeps the hierarchy, run by hand: `read_slang
--keep-hierarchy --top host_link` over the files of `HOST_RTL` in
tb/unit/host/host.mk with the primitive stubs, then `synth_ecp5 -nowidelut
-noflatten` and `stat`. Nothing is optimized across a module boundary there,
so its totals are 69 to 83 cells above the flat synthesis.

## Where the cells go

The RTL of 0dc6a73, the last commit, is that of 2a13799, where it was
timed, and seed 1 of 0dc6a73 gave the same cells and frequencies.

| Module | 5208de5 LUT4 | CCU2C | Cells | 2a13799 LUT4 | CCU2C | Cells |
|---|---|---|---|---|---|---|
| Protocol engine (`host_engine`) | 4,642 | 453 | 5,548 | 4,140 | 438 | 5,016 |
| Readout FIFO (`async_fifo`) | 872 | 60 | 992 | 870 | 60 | 990 |
| Receive FIFO (`frame_fifo`) | 757 | 96 | 949 | 797 | 96 | 989 |
| Transmit MAC | 350 | 30 | 410 | 228 | 9 | 246 |
| Receive MAC | 290 | 23 | 336 | 317 | 23 | 363 |
| Register bridge | 254 | 33 | 320 | 254 | 33 | 320 |
| Readout request | 40 | 0 | 40 | 40 | 0 | 40 |
| Joining logic | 6 | 0 | 6 | 6 | 0 | 6 |
| Hierarchy kept, total | 7,211 | 695 | 8,601 | 6,652 | 659 | 7,970 |
| Flat, as timed | 7,140 | 696 | 8,532 | 6,579 | 661 | 7,901 |

At 2a13799 the flat netlist holds 4,183 flip-flops (3,418 at 5208de5), 6
DP16KD and 8 TRELLIS_DPR16X4, and nextpnr packs 8,395 TRELLIS_COMB (9,042 at
5208de5). At 116a994, where this round started, the flat synthesis gave
6,823 LUT4 and 656 CCU2C (8,135 cells) and 4,065 flip-flops.

The link is 631 logic cells smaller than at 5208de5 and holds 765 more
flip-flops. The engine lost 532 cells in the kept hierarchy. Its state bits
are now sums of named transitions instead of the outputs of a select over
all sixteen states, its compares are held as flags a cycle ahead, and its
two counters that only need their last value are kept less two and tested
on their sign bit. The transmit MAC lost 164 cells, most of them with its
count, which is six bits wide since only its low bits are ever tested. The
added flip-flops are the registered datapath steps and checks, the parse
pipeline and the flags held in each copy (the engine's triplicated state
grew from 186 to 193 bits per copy).

## Timing: cause and fix

At 5208de5 every worst `eth_tx_clk` path ran seven to nine LUT levels from
the votes of the engine's copies through its next-state logic, because each
copy decided its next byte index, step, state and block position in one
cycle from compares of its own voted counters. The first six commits of this
branch (735eebb to 116a994) held those compares a cycle ahead, coded the MACs
one hot, registered the receive FIFO's valid, decoded the parse steps with
each byte, registered the request checks and the store's read address, and
ran the store and frame header a cycle behind the control. At 116a994
`eth_rx_clk` passed 167 MHz on every seed and `eth_tx_clk` reached 96.54 to
108.28 MHz, still on six and seven LUT levels in the engine's copies: the
block read's offset and remaining count passed the selects of three states,
the pop and the FIFO read enable were decided from the copy's whole next
state, and the send datapath's byte enable (128 loads) left a LUT.

The fixes of this round, in commit order:

1. efe2b18. The block read is loaded and moved a cycle after the step that
   asks for it, from flags held in each copy, and its compares with zero and
   with 128 words are held a cycle ahead. The bytes left and the words to
   fetch are counted less two, so their sign bit marks the last one. Each
   readout FIFO copy takes its read enable from its own engine copy's
   flip-flop. The header byte pick is split around its token register.
2. 31eae32. Each engine state bit and the pop are written as sums of named
   transitions. The byte enable and clear of the send datapath are
   registered from their next values, with a simulation check that they
   stay equal to the signals they replace. In efe2b18 seed 1 the byte
   enable alone had 4.68 ns of routing.
3. 925683d and af38c05. The frame checks' byte compares, the register
   access request, the fill buffer clear, the block read's stop and the
   parse index ends are registered or held a cycle ahead, and the block
   read flags are sums of their few sources. A register access starts one
   cycle later than before.
4. e3ddbd4 and ea45c14. The fill pipeline's clear, the DECIDE cycle of an
   executed request and the checksum phases are held as flags, and each
   engine copy takes its own receive FIFO copy's valid.
5. 8f0cb67. A fetch enters the word count a cycle late, from the copy's own
   record of it, so the readout FIFO's valid meets no carry chain. 1a612e1
   had used a select instead, which raised the fetch's load and lost 4 to
   8 MHz on seeds 1 and 2.
6. 8cd5ab3 and 8c46464. The block request's start is decided a cycle ahead
   in each copy, so the 51 enables of the request fields start at a
   flip-flop. ea45c14 had instead let the fields follow the engine while no
   request was out, which changes `readout_offset` and `readout_count` after
   the acknowledgement, against the readout port's rule that they are held
   until the next `readout_start`. 8cd5ab3 takes them at the start again.
7. 3ecbf55 to f7969c5. The header token has its own clear and enable
   flip-flops, and the expected header bytes are decoded from constant
   indices instead of arithmetic on the index.
8. 2a13799. Header bytes are picked in nine groups of six fields, the bridge
   error that stops a request is registered, and each engine copy waits on
   its receive FIFO copy's valid flip-flop ahead of the vote. 338024c then
   decided the block request's start from the current IDLE cycle, which
   lost 10 to 14 MHz on seeds 1 and 3, and 0dc6a73 restores 2a13799. A
   trial on 0dc6a73 that took the fill pipeline's valid from a datapath
   vote of the read enable, not committed, gave 124.56, 119.93 and 123.50
   MHz on seeds 1 to 3.

| Commit | Cells | `eth_tx_clk` seeds 1 to 4 | `eth_rx_clk` seeds 1 to 4 |
|---|---|---|---|
| 5208de5, main | 8,532 | 93.56, 89.13, 95.47, 93.01 | 151.93, 145.90, 142.84, 135.91 |
| 116a994, before | 8,135 | 104.19, 96.54, 100.27, 108.28 | 185.87, 181.09, 175.47, 174.83 |
| efe2b18 | 8,114 | 84.48, 107.17, 117.19 | 183.42, 168.66, 181.65 |
| 31eae32 | 7,997 | 110.78, 111.87, 117.87 | 169.15, 175.69, 178.28 |
| 925683d | 7,984 | 117.74, 115.22, 116.80 | 161.42, 181.65, 175.32 |
| af38c05 | 7,896 | 118.23, 127.94, 109.61 | 175.10, 175.59, 164.72 |
| e3ddbd4 | 7,914 | 110.12, 113.65, 119.20 | 157.73, 160.82, 175.65 |
| ea45c14 | 7,891 | 126.10, 130.28, 105.73, 129.95 | 162.71, 180.67, 178.86, 163.91 |
| 1a612e1 | 7,920 | 118.89, 122.17, 116.06 | 175.35, 180.47, 167.36 |
| 8f0cb67 | 7,903 | 119.35, 129.57, 118.11 | 174.19, 166.50, 162.15 |
| 8cd5ab3 | 7,911 | 129.67, 124.84, 124.46, 126.63 | 177.21, 171.12, 179.18, 167.95 |
| 3ecbf55 | 7,916 | 131.34, 123.37 | 177.40, 167.59 |
| d2aa047 | 7,931 | 123.00, 112.60, 131.72, 125.41 | 169.18, 162.52, 179.08, 175.07 |
| 8c46464 | 7,881 | 123.62, 126.10, 129.17, 121.09 | 161.34, 178.38, 180.54, 148.35 |
| f7969c5 | 7,884 | 129.90, 116.82, 132.28, 121.52 | 162.50, 180.05, 170.79, 182.72 |
| 2a13799, after | 7,901 | 132.84, 133.37, 128.73, 122.35 | 160.15, 177.68, 167.70, 167.90 |
| 338024c | 7,892 | 118.50, 131.72, 118.79 | 177.05, 171.06, 157.51 |

Achieved frequencies are in MHz against 167 MHz, and a seed left out was not
run. The cells are those of the flat synthesis of each commit. ea45c14 does
not count, because of its request fields (item 6).

| Commit | `bus_clk` seeds 1 to 4 | `sdram_clk` seeds 1 to 4 |
|---|---|---|
| 5208de5 | 147.56, 174.06, 146.61, 139.06 | 147.19, 149.52, 142.86, 148.54 |
| 2a13799 | 131.39, 125.64, 143.12, 140.81 | 144.47, 151.49, 151.29, 144.74 |

From seed 2 of 2a13799:

    clock              target  achieved  result
    bus_clk            167.00    125.64  FAIL (misses by 41.36 MHz)
    eth_rx_clk         167.00    177.68  ok
    eth_tx_clk         167.00    133.37  FAIL (misses by 33.63 MHz)
    sdram_clk          167.00    151.49  FAIL (misses by 15.51 MHz)

`eth_tx_clk` reaches 125 MHz on three seeds of four at 2a13799, and on two
at 8cd5ab3, d2aa047, 8c46464 and f7969c5. `eth_rx_clk` reaches it on every
seed of every commit. The worst `eth_tx_clk` paths of 2a13799 are 7.50 to
8.17 ns, 5.0 to 6.5 ns of it routing, and they no longer share one cause:
the block offset's carry chain from the step (seed 1), the engine's next
IDLE bit into the registered block request start, seven LUT levels (seeds
2 and 4), and the FIFO read enable through the fetch back into itself
(seed 3). Single nets of 2 to 4 ns between the copies, the FIFOs and the
datapath make up most of the paths of the runs before, and the same RTL
moves by up to 19 MHz from seed to seed.

The readout FIFO's read side, in the shared `async_fifo`, stays at six to
seven LUT levels from its flag vote through the take and the empty compares
into the next flag. It was the worst path of 925683d seed 1, af38c05 seed 2
and e3ddbd4 seed 3. It was left as it is, because the record FIFO and the
trace capture use the same module.

## What failed or was not checked

`eth_tx_clk` misses 167 MHz on every seed, by 33.63 to 44.65 MHz at
2a13799, and `bus_clk` and `sdram_clk` miss it too, so no clock but
`eth_rx_clk` reaches it on two seeds in four. `bus_clk` dropped on seeds 1 to 3 against 5208de5
although the register bridge did not change, and it was not looked at. The
link takes 7,901 logic cells against a target of 5,500 (the customer's
estimate is 4,000), with no function or protection taken out.

`make test-host` passes 24 cases under Verilator and Icarus at 0dc6a73,
and the block read's datagram period stays 9,944 ns. The simulation checks
added here stop the run with `$fatal`: the registered byte enable, send
clear and token enable against the signals they stand for, the fill
pipeline's clear flag against its counters, no byte in the second clear
cycle, and no block request outside IDLE or while busy or cleared. Each
was seen to fail under Icarus on a design with the fault it looks for.
The block request's start reads busy and the readout FIFO's clear a cycle
early. The comment at the start flag in host_engine.sv gives the reason
that this can only delay a start, and no test drives an SDRAM-side reset
during a start.

The triplication check (`scripts/tmr_check.py` with the kept instances of
the synthesis) passed on the flat netlist of 2a13799: 11 register groups,
406 triplicated bits, and 0 of 14 groups sharing next-state logic. Each
readout FIFO copy takes its read enable, and each engine copy its receive
FIFO valid, from the other unit's flip-flop of the same copy instead of
its vote, so an upset there reaches one copy and is voted out. The fault
injection campaign was not run on the link.

Hold was not checked, since the out-of-context runs report setup only. The
link was not placed in the whole image, and `make test-top` was not run,
because the image does not contain the link. The Murphi model was not run,
since the protocol did not change.
