# Host link out of context

The host link was timed alone at 167 MHz with `make timing-host HOST_SEED=n`:
a flat synthesis of `host_link` by `flow/synth.py --depth 0` with
`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --freq 167 --placer static --threads 2 --router router2
--seed n`, two seeds at a time on a shared machine. Every clock of the unit is
held to 167 MHz, a third above the 125 MHz of `eth_tx_clk` and `eth_rx_clk`.

Sizes are given in logic cells, LUT4 plus two per CCU2C. The split by module
comes from a synthesis that keeps the hierarchy, run by hand: `read_slang
--keep-hierarchy --top host_link` over the files of `HOST_RTL` in
tb/unit/host/host.mk with the primitive stubs, then `synth_ecp5 -nowidelut
-noflatten` and `stat`. Nothing is optimized across a module boundary there,
so its totals are about 70 cells above the flat synthesis.

## Where the cells go

| Module | e62d5de LUT4 | CCU2C | Cells | 5208de5 LUT4 | CCU2C | Cells |
|---|---|---|---|---|---|---|
| Protocol engine (`host_engine`) | 4,699 | 450 | 5,599 | 4,642 | 453 | 5,548 |
| Readout FIFO (`async_fifo`) | 880 | 60 | 1,000 | 872 | 60 | 992 |
| Receive FIFO (`frame_fifo`) | 755 | 93 | 941 | 757 | 96 | 949 |
| Transmit MAC | 362 | 30 | 422 | 350 | 30 | 410 |
| Receive MAC | 295 | 23 | 341 | 290 | 23 | 336 |
| Register bridge | 254 | 33 | 320 | 254 | 33 | 320 |
| Readout request | 40 | 0 | 40 | 40 | 0 | 40 |
| Joining logic | 6 | 0 | 6 | 6 | 0 | 6 |
| Hierarchy kept, total | 7,291 | 689 | 8,669 | 7,211 | 695 | 8,601 |
| Flat, as timed | 7,245 | 686 | 8,617 | 7,140 | 696 | 8,532 |

At commit 5208de5 the flat netlist also holds 3,418 flip-flops, 6 DP16KD and
8 TRELLIS_DPR16X4, and nextpnr packs 9,042 TRELLIS_COMB (9,067 at e62d5de).

The engine holds about two thirds of the link. Its own triplicated state
costs 1,004 cells at 5208de5 in the register copies, their voters and the
mismatch compare of copy 0, with the datapath's vote. Each copy's next-state
logic is about 645 cells: holding copies 1 and 2 at their vote takes 1,290
cells off the engine of commit e62d5de synthesized alone. In the engine of
commit 76b83a8, the block read's offset and count arithmetic takes 393 cells
in the three copies and the sequence distance 192. The transmit header (its
54-way byte select with the fields that only it reads) takes 774 cells and
the two SECDED decoders 189 (both in the engine of e62d5de). The two FIFOs
take 1,941 cells, 708 of them in their pointer copies, voters and mismatch
compares, and most of the rest in each copy's pointer arithmetic.

The cuts made here are small. The uncorrectable flags of a block datagram
(128 flip-flops, a set decoder, a clear and a 16-way byte select, 329 cells)
became eight 16x1 distributed RAMs read through a mask by word count. The
frame length is added up once in the datapath instead of in each copy, the
receive FIFO tests for room on one bit, and the datapath vote covers 127 of
the engine's state bits instead of all of them. The one-hot state, the
two-cycle classification and the other timing changes below added cells
again, and the flat synthesis went from 8,617 to 8,532 cells in all.

## Timing: cause and fix

At commit e62d5de every worst `eth_tx_clk` path was 11.65 to 12.14 ns, of
which 9.2 to 10.0 ns was routing. They ran from a vote of the engine's copies
through the next-state logic into a copy, or through decodes of the datapath
vote into the datapath's enables (the reply fields, the store's read
address, the transmit MAC). On `eth_rx_clk` seed 1 ran from the receive
MAC's copies through the frame start decision into the CRC update (8.03 ns),
and seeds 2 to 4 from the receive FIFO's write copies through the room
compare (7.22 to 8.31 ns). From seed 1 of e62d5de:

    clock              target  achieved  result
    eth_rx_clk         167.00    124.47  FAIL (misses by 42.53 MHz)
    eth_tx_clk         167.00     83.93  FAIL (misses by 83.07 MHz)

Five runs followed, each with the fixes of the worst paths of the run
before:

1. 0c1a520 and 9e4a31d. The receive CRC takes each byte a cycle after the
   decision, and a frame is judged a cycle later. The transmit CRC and the
   ready to the engine are steered by flags registered from copy 0's next
   state. The engine's datapath enables come from flags registered the same
   way, so every datapath load starts at a flip-flop.
2. 76b83a8, with c7318ed. One-hot engine state, busy and cut of the
   readout request from registers, and the receive FIFO's Gray conversion
   over two registered stages.
3. cfaacba. The op checks are registered before the status is picked, and
   the sequence distance is compared in one cycle and judged in the next,
   with its four results held in each copy.
4. 96b93aa. The later steps of PREPARE follow its first through a shift
   register, and tx_last compares the voted byte index.
5. 5208de5. The receive FIFO subtracts its reader pointer less two, so the
   room test is the top bit of the difference.

| Commit | Cells | `eth_tx_clk` seeds 1 to 4 | `eth_rx_clk` seeds 1 to 4 |
|---|---|---|---|
| e62d5de, before | 8,617 | 83.93, 85.19, 82.39, 85.81 | 124.47, 138.41, 120.39, 128.55 |
| 9e4a31d | 8,621 | 87.23, not run | 132.03, not run |
| 76b83a8 | 8,494 | 89.83, 87.31 | 133.39, 137.74 |
| cfaacba | 8,544 | 88.14, 88.07 | 129.30, 136.78 |
| 96b93aa | 8,513 | 80.17, 83.75, 88.61, 93.81 | 149.25, 144.59, 120.54, 136.56 |
| 5208de5 | 8,532 | 93.56, 89.13, 95.47, 93.01 | 151.93, 145.90, 142.84, 135.91 |

Achieved frequencies are in MHz against 167 MHz. The cells are those of the
flat synthesis of each commit.

| Commit | `bus_clk` seeds 1 to 4 | `sdram_clk` seeds 1 to 4 |
|---|---|---|
| e62d5de, before | 133.44, 135.32, 132.80, 141.08 | 137.74, 151.13, 150.56, 143.99 |
| 96b93aa | 146.31, 136.82, 172.74, 134.12 | 142.49, 143.37, 146.31, 137.78 |
| 5208de5 | 147.56, 174.06, 146.61, 139.06 | 147.19, 149.52, 142.86, 148.54 |

`eth_rx_clk` gained 7 to 27 MHz on every seed and stays 15 to 31 MHz short
at 5208de5. Its worst paths are now the receive FIFO's write copies, 6.58
to 7.36 ns from a copy through its vote, the write decision and the pointer
increment into the tentative pointer, 4.75 to 5.65 ns of it routing.

`eth_tx_clk` gained 4 to 13 MHz and stays near half its target. At 5208de5
the worst paths are 10.48 to 11.22 ns, 7.66 to 8.42 ns of it routing.
Seed 1 runs from a copy's byte index through its vote, the end-of-frame
compare, the pop and the one-hot branch select into the next state of copy 0
and then into the datapath's flag for the first cycle of PREPARE, nine LUT
levels. Seed 2 runs from the parsed sequence number through the 32-bit
sequence distance and its compare into a copy.

Every run moved the worst path to another branch of the same next-state
logic, which is seven to nine LUT levels deep from the votes to the state
registers, because each copy decides the next byte index, step, state and
block position in one cycle from compares of its own voted counters. A
further cut needs those compares held as state a cycle ahead (byte index
at the frame's end, step at the fill count, fetched at step) and the
datapath run a cycle behind the control instead of from copy 0's next
state.

## What failed or was not checked

`eth_tx_clk` and `eth_rx_clk` miss 167 MHz on every seed, so neither reaches
it on two seeds in four, and `eth_tx_clk` stays below its own 125 MHz. The
link takes 8,532 logic cells against a target of 5,500 (the customer's
estimate is 4,000), with no function or protection taken out. The largest
share is the triplicated control: the votes, the mismatch compares and three
copies of the next-state logic in the engine and in the two FIFOs.

Three tests were added to `make test-host`, which passes 24 cases under
Verilator and Icarus at 5208de5. Each fails under Verilator on a design with
the fault it looks for: block_short_flags without the flags mask,
block_errors without the block address check, and receive_fifo_room with
the room threshold one word lower. receive_fifo_room shows that an empty
receive FIFO takes a frame of 2,046 bytes before its check sequence and
drops one of 2,047, where the specification gives 2,044. The frame FIFO of
e62d5de behaves the same.

The triplication check (`scripts/tmr_check.py` with the kept instances of
the synthesis) passed on the flat netlist of 5208de5: 11 register groups,
381 triplicated bits, and 0 of 15 groups sharing next-state logic. The
uncorrectable flags now sit in distributed RAM, which the fault-injection
campaign's flip-flop upsets do not reach. Like the other datapath registers
of the link they carry no parity.

Hold was not checked, since the out-of-context runs report setup only. The
link was not placed in the whole image.
