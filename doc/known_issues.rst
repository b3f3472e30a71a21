=======================
eltanin-tp known issues
=======================

This is the project's single list of known issues: missed targets, failing or
missing tests, parts not yet built and weaknesses found in the design. Each
entry gives its reason. An entry leaves the list only when the run or change
that settles it is in the repository.

.. list-table::
   :header-rows: 1
   :widths: 6 24 50 20

   * - No.
     - Issue
     - Reason and effect
     - Status
   * - 1
     - ``DELAYF`` tap state is not triplicated
     - The tap count lives inside the ``DELAYF`` cell and can be neither
       triplicated nor read back. An upset there moves the sample point of
       one lane, and bits can flip before the input vote, giving a wrong
       unmarked record or a misrouted frame. The lane checks in traffic
       report the lane at its next idle frame, and you retrain it.
     - open, no fix planned
   * - 2
     - Supervisor and host link not in the image
     - The supervisor (rtl/supervisor: register bus fabric with the per-domain
       request and acknowledge pairs, the supervisor registers, event and ECC
       counters as SECDED words, the event log with its scrubber, the
       per-domain reset controller and the reload command) is built and passes
       make test-supervisor, and meets 67 MHz alone on seeds 1 to 4 (79.98,
       72.75, 69.82 and 78.52 MHz, commit ebcfe60, runs/hold-release.md). The
       host link (RGMII MAC, ARP, IPv4 and UDP, the command protocol with
       replay, block reads and the register bridge) is built in rtl/host and
       passes make test-host (32 cases under Verilator on seeds 1 to 4 and
       under Icarus). Neither is wired into eltanin_core, the units have no
       register ports, and clock_reset still takes the trace reset from the
       capture unit. Every register setting is still a net in eltanin_core,
       which the top-level testbench forces from the scenario, and the capture
       start is a pulse in the sdram domain. Neither fits the image at its
       present size (known issue 44).
     - open
   * - 4
     - ``DELAYF`` range shorter than a UI
     - The 128 taps of 25 ps (the simulation model's figure) span 3.2 ns, 64%
       of the 5 ns UI. A passing run of taps can be cut by the end of the
       sweep, so the chosen tap can sit nearer one edge of the eye than its
       centre. The tap step of the real device has not been measured here.
     - open
   * - 5
     - Skew of the ``DELAYF`` outputs to their fabric registers not known
     - The input vote needs the delayed lane to reach three fabric
       flip-flops per edge. The 17 ``DELAYF`` cells pack into I/O logic with
       their outputs to fabric, and the image routes (known issue 12), but
       the routed skew among the three copies has not been extracted.
     - open
   * - 7
     - A running capture does not survive a reload without self-refresh or an
       ``sdram`` reset while a PLL is unlocked
     - A requested ``sdram`` reset now suspends a running capture and
       restores it as HELD (make test-top-sdram-reset). At a reload without
       self-refresh, and at a reset while a PLL is unlocked, which cannot
       wait for the handshake, the descriptor's write pointer is the one
       written at start, trigger, hold or self-refresh entry, so a running
       capture cannot be found again and the capture unit comes back IDLE.
     - open, by design
   * - 8
     - Trace domain registers unreachable while the trace clock is stopped
     - Lane settings, lane counters and training status are held in the
       trace domain, so their reads end with ``bus_err`` after 5.12 us while
       the clock is stopped. CLOCK_STATUS shows the reason.
     - open, by design
   * - 9
     - Frames in flight at a trace-clock stop are lost
     - A frame whose bits are still in the input sampling and bit slip
       pipeline when the clock stops is never completed, because no later
       edge pushes it through, and it falls into the CLOCK_LOSS range (the
       specification's rule). With lanes skewed by up to about 21 ns this
       can be the last frame or two before the stop. The RTL also drops the
       frames still in the frame FIFO and the deformatter when the monitor
       trips, within 0.85 us of the stop, where the specification parses
       them first. The FIFO is empty by then unless the decode side was held
       just before the stop. The generator keeps the port idle for the last
       64 trace clocks before a stop, so the top-level cases do not exercise
       either loss.
     - open, by design for the input pipeline
   * - 10
     - Timestamp merge misses its clock and its size estimate
     - The merge has a registered compare stage and a choice register: the
       bounds of every stream (head, next entry, entry after next, watermark)
       are compared once, each result is registered in three flip-flops with
       the last logic level in each copy, and the banks are popped from the
       choice (runs/ooc-merge.md). It releases a run from one stream at one
       record a cycle (merge unit test, 502 words in 503 cycles), follows the
       specification's gap rules and checks the banks' parity. Each pair
       compares its upper timestamp bits once and adds a 24-bit compare of
       the low bits for each of its three comparisons (runs/size-merge.md).
       It takes 18,032 LUT4 and 2,012 carry cells in the whole-image
       synthesis against the 4,000 estimate. Alone it routes at 47.75, 47.45,
       46.34 and 47.68 MHz on seeds 1 to 4 (RTL of ca2618c) against 100 MHz
       targeted, below its 75 MHz clock. Its limiting paths pass 11 to 13
       LUTs with 17.8 to 18.2 ns of routing, from a loop copy's pop through a
       stream's bound and release-key compare into a result flip-flop, or on
       seed 3 through the loop's reread test. Four changes were measured and
       taken out again: per-stream triplicated steering copies,
       classification before the pop, the same copies with a decoded mode,
       and release-key compares on one carry chain (runs/merge-loop.md). None
       was faster on average, because one stream's bound logic is spread over
       the unit by its seven pair compares, so a local copy of its steering
       bits cannot sit beside all its users. The merge needs a shorter
       compare stage (a pipeline stage before the pair compares with one more
       bank entry in view, to keep one record a cycle) or a floorplan that
       keeps each stream's bounds with its pair compares. In the flow of make
       timing-merge (wide LUTs, default placer) the present merge routes at
       53.34, 52.58, 54.05 and 51.04 MHz on seeds 1 to 4. A pipeline that
       compares the bank slots as they stand and shifts the registered
       results by the pop, so that no pop precedes a compare (commits bf34bbc
       to 3ca41c1), routes there at 56.61, 57.60, 57.68 and 54.56 MHz after
       three well-founded attempts at its limiting paths, but its six
       compares a pair add 1,940 LUT4 and 1,146 carry cells to the image, so
       it was not taken (runs/merge-pipeline.md). Both are limited by a
       compare stage of at least eight logic levels at 1.3 to 1.7 ns a level,
       mostly routing. A register ahead of the pair compares needs a fourth
       entry of every bank in view, from the bank's read side or a head queue
       in the merge, and was not tried. The merge unit test checks the
       release rule again at every record pop (commit bf5ec9e). Hold was not
       run alone.
     - open
   * - 11
     - Units miss their out-of-context targets
     - Each unit was timed alone out of context a third above its clock with
       the static placer. Met on at least two of four seeds: the trace capture
       with frame assembly's check bits (RTL of 9d5e3d6) on trace_clk (143.58,
       141.22, 140.08 and 130.33 MHz against 133) and decode_clk (110.95,
       115.02, 96.97 and 96.62 MHz against 100), both on seeds 1 and 2, limited
       by the deformatter's raw-stage enable and a beat's check-bit share
       (runs/ooc-capture-check-bits.md), and the bank array with its reread of
       a failed head and its shared record bus (commit 8c27e1d) at 104.37,
       110.77, 98.79 and 95.65 MHz against 100, met on seeds 1 and 2, and
       98.22, 105.91, 108.64 and 111.32 MHz with the RAMs on the image's sites
       (make timing-bankarray-planned), met on seeds 2 to 4, limited inside the
       slices by one control copy's commit pointer routed to another copy's
       voter and by the voted commit pointer into the write enable of a distant
       RAM (runs/ooc-bank-reread.md). The slot status copies of commit 672d1c9
       were not timed. Missed: the shared parser reaches 77.80, 72.21, 77.44
       and 75.15 MHz on seeds 1 to 4 against 100 (commit 9deb82c,
       runs/parser-upsets.md), with 14,364 LUT4 alone after the upset fixes of
       known issue 46 (77.05, 78.16, 71.15 and 74.93 MHz with 12,724 LUT4
       before them, and 73.72 to 76.99 MHz at 3793bff,
       runs/ooc-shared-parser.md), so its 75 MHz clock is met on three seeds.
       Its worst paths are the packet step inside the window's control copies
       and the decoder's record build into the port's parity register. Three
       local changes, a stage-ahead jump table and a per-beat transition table
       were tried before (runs/ooc-shared-parser.md, fourth attempt), and
       listing the slot tests beside each class gave 75.83 to 78.45 MHz for 754
       LUT4 more. The merge is known issue 10. The trigger unit reaches 94.79,
       87.72, 97.80 and 95.37 MHz on seeds 1 to 4 against 100 (commit 7d94ddb,
       100.38 on seed 3 at 089f33d, runs/record-path.md), on paths of nine LUT
       levels or fewer with 8.3 to 9.7 ns of routing, from the compare register
       through the match compares, from the replay vote into the input stage's
       enables, and from a vote through the decision into the state. The SDRAM
       capture unit with its scrubber reaches 120.80, 117.40, 111.74, 126.21,
       125.34, 120.86, 119.86 and 120.96 MHz on seeds 1 to 8 against 133
       (commit d8d071f, runs/ooc-sdram-capture-restore.md; 100.70 to 110.17 MHz
       at a944870 with seed 3 at 98.56, and 101.38 to 119.25 MHz at 976148b
       before the scrubber), above its 100 MHz clock on every seed, on paths of
       two to six LUTs with 6.2 to 7.7 ns of routing, worst from copy 0's vote
       of the step through the write data select into the command stage, and
       the record FIFO's read side 131.70, 118.64, 124.83 and 127.29 MHz
       (commit 5be6bbc, runs/record-path.md). The host link reaches 144.20,
       146.89, 145.43, 145.35, 138.79, 140.81, 151.06 and 132.07 MHz on
       eth_tx_clk against 167 on seeds 1 to 8 (commit b25009e,
       runs/ooc-host-engine-restore.md; 115.22 to 128.83 MHz at 33b2210 and
       108.42 to 132.43 MHz at ea7f01f), above its 125 MHz clock on every seed.
       On the three slowest seeds the worst paths have two to five LUTs with
       6.0 to 6.3 ns of routing, most of it on one long net. eth_rx_clk reaches
       165.81 to 180.15 MHz on the same runs, met on seven seeds.
     - open
   * - 12
     - Image not routed
     - No run of the present RTL routed. Seed 3 of commit c13800d (RTL of
       01c1d95, 76,882 of 83,640 logic cells, 91%), with every copy in its
       region, was still in strict legalisation after 52 minutes and was
       stopped, as seed 4 of efa953f had been. Commit efa953f (84% of the
       logic cells) placed with its copies in their regions on seeds 1 to 3,
       with estimates of trace_clk 117.91 to 119.92, decode_clk 29.93 to
       31.12 and sdram_clk 86.99 to 89.76 MHz, but routing still had 95,468
       to 96,662 overused wires after eight router2 iterations (2 h 35 min)
       when it was stopped, and seed 4 did not leave strict legalisation
       (runs/pnr-sized-image). decode_clk is limited by the shared parser and
       the merge, which miss their clock alone (known issues 10 and 11). The
       last routed image is seed 3 of run K (RTL of 07c47c0), whose seeds 1,
       2 and 4 did not finish routing (runs/pnr-whole-image). There is no
       routed hold figure and no routed crossing-delay check of the present
       RTL. The SDRAM I/O figures are read from the capture unit alone with
       the image's pins (make pnr-sdram-io, runs/sdram-io-timing.md).
     - open
   * - 13
     - Fault-injection campaign run on samples only
     - make inject flips one flip-flop of the synthesized netlist at a time
       and a sample of block RAM and SDRAM bits, during traffic in the basic
       case, and classifies each upset against the reference model
       (doc/fault_injection.rst). On the RTL of e62d5de, 552 of 32,210
       flip-flops were upset in three campaigns (runs/fault-injection.md).
       Every input sampling register (102), 185 merge comparison results
       (AR-02), 123 slip and assembly copies (AR-05) and 45 other triplicated
       copies left the buffer equal to the model. The 186-upset sample (seed
       1) runs in make check through make test-inject-ci. It draws other
       flip-flops whenever the netlist changes, and on the RTL of 01c1d95
       (33,853 flip-flops) it found six misses, five in the new parser engine
       and one in the trigger unit's output record (known issues 40 and 46),
       which are now listed. On the RTL of 6541466 it found an upset of a
       bank slot's ECC status, which steers the merge, that put a record of
       another core at word 586, and the status is kept in three copies since
       672d1c9. On 672d1c9 it found two more, a parser placement flag and an
       SDRAM address register bit (known issues 46 and 61), now listed. The
       whole-netlist run (about 11 hours on eight cores) has not been made,
       the distributed RAM and the DELAYF tap state are not upset, and every
       upset falls during traffic, none during start-up, training or a clock
       stop.
     - open
   * - 15
     - Four-state run of the top level on the elaborated design only
     - make test-four-state runs eltanin_top as read_slang elaborates it,
       written back as Verilog without optimisation, under Icarus 13 with the
       cell models of sim/cells. In 60 us after reset all 23 outputs and cell
       controls checked are known, and a planted missing reset is caught
       (runs/four-state.md). Icarus 13 does not read the RTL itself (make
       test-four-state-rtl fails): members of elements of unpacked struct
       arrays, variable indices after a member, variable indices into
       multi-dimensional packed arrays followed by a further select, and enum
       assignments from a conditional without a cast. The elaborated model
       turns every process into multiplexers, so an unknown select gives an
       unknown where the RTL would take its else branch.
     - open
   * - 16
     - Decode reset gap does not name its cause
     - After a decode-domain reset in a running capture every enabled
       stream resumes at its first SYNC with a GAP of range start 0,
       and make test-top-decode-reset finds the buffer equal to the
       model. No OPEN_GAP(DECODE_RESET) reaches the buffer: the merge
       treats the end of the reset as a capture start and pops a
       parser OPEN_GAP at a WAIT_JOIN head unreleased, and the group
       of writes that completes a SYNC has no free slot for it. The
       buffer shows the loss but not its cause, as after a
       join-timeout rejoin. Key order also breaks for a stream that
       was closed at the reset and resumes with a SYNC older than
       records already released. Naming the cause needs the merge to
       release such an OPEN_GAP after the join and a write slot for it
       in the parser.
     - open
   * - 17
     - SDRAM capture exports no running flag
     - eltanin_core decides that a capture is running, and which
       states keep a start noted, from the capture unit's state codes
       (6 to 11). A change of that encoding would silently stop the
       trigger unit from re-arming and the parsers from opening their
       gaps after a decode reset.
     - open
   * - 18
     - Trigger unit without the ordered pair
     - The ordered pair (source 4, PAIR_CONTROL, PAIR_WINDOW) is not
       built and source 4 never fires. The match table's write port,
       its scrub port, the commands, the counter clear and the counter
       read port (count_read, count_index) are idle nets in
       eltanin_core, and count_uncorrectable is open, until the
       register bridge and the scrubber are wired. The counters share
       one clear input. The unit testbench (make test-trigger, 16
       cases) covers the match table, the four ranges, ARM_MODE,
       PRETRIGGER_COUNT, LINE_POLARITY and the counter store, and the
       top-level cases match_trigger, filter_ranges, pretrigger_count,
       arm_command and active_low_line load the table through its
       write port and force the other settings.
     - open, the ordered pair in a later release
   * - 22
     - Copies in their regions do not route at the image's size
     - Every routed run binds each triplicated copy to its own region
       (flow/floorplan.py gives each unit three compact regions, and before
       routing it moves back the cells that placement left outside). At
       commit efa953f (84%) seeds 1 to 3 placed, moved 1,270 to 1,395 cells
       back and could not move 91 to 97, and began routing with about 98,000
       overused wires, against 60,394 without regions at 87% (commit
       9cfeb55). Routing removed about 400 a iteration and was stopped. Seed
       4, and all four seeds of an earlier floorplan with the merge over
       three bands (commit 018d148), stayed in strict legalisation for over
       50 minutes. The merge's three regions hold 14,033 cells in one band
       between the middle RAM rows, and the votes between its copies cross
       that band (runs/pnr-sized-image). The static placer ignores regions in
       its global placement and only meets them at legalisation.
     - open
   * - 23
     - Hold is checked with the clock network taken as ideal
     - nextpnr-ecp5 0.11 analyses hold after routing and lists violations
       only when there are some. ``scripts/report_timing.py --log`` counts
       them and accepts a log as clean only when routing and the program
       finished, and ``make test-hold-report`` shows that it catches the
       violation of a small design whose second clock is delayed through
       four LUTs. The analysis takes no delay for a clock on the global
       network, so skew between the global clocks' branches is not in the
       hold figures.
     - open
   * - 24
     - Single-domain resets checked in part
     - A reset of the trace, decode or sdram domain alone in traffic is a
       top-level case: make test-top-trace-reset (1 us by register, a core
       frame on the pins in the first trace cycle after it, taps and slips
       kept, every stream closed with FRAME_LOSS and resumed, buffer equal to
       the model), make test-top-sdram-reset (30 us in a running capture with a
       start in the first sdram cycle after it, or in the start-up wait,
       refused; one start crosses, nothing forwarded, contents and descriptor
       kept, no SDRAM timing violation, buffer equal to the model) and make
       test-top-decode-reset (1 us in mid-traffic of eight cores, a host
       trigger in its first decode cycle, every enabled stream resumed with a
       GAP of range start 0, buffer equal to the model). Port monitors in every
       case fail a transfer across a crossing into a reset. The bus, eth_tx and
       eth_rx resets are not top-level cases, because the supervisor and the
       host link are not in the image. In the host link's own testbench an
       eth_tx reset of 20 to 400 ns falls inside an open register access, with
       a request in the first cycle after it in one round
       (eth_tx_reset_access), and a bus reset alone during an access is not
       tested (known issue 71). A decode reset with no capture running, in a
       held capture, next to a clock stop or another domain reset, or with a
       disabled core is not a top-level case. The time to find frame alignment
       after a trace reset has no bound in the specification; the model assumes
       40 ticks (0.4 us) and the run took 48 clocks in the training unit test.
     - open
   * - 25
     - Unit sizes far above the customer's estimates
     - From the whole-image synthesis of commit 672d1c9, in LUT4 and carry
       cells: merge 18,029 and 2,012 (estimate 4,000), bank array 11,740 and
       776 (5,600 for eight banks), trace capture 8,586 and 377 (2,000),
       shared parser 14,389 and 60 (22,400 for eight parsers), trigger unit
       8,736 and 800 (3,000), SDRAM capture and record FIFO 4,510 and 200
       (3,500). Alone, the host link takes 6,635 and 661 (commit 65d9d9c;
       4,000), 5,016 logic cells of it in the protocol engine, and the
       supervisor 5,684 and 574 with 4 block RAMs (commit bcdd625; 3,000 and
       2). The largest remaining items are the triplicated state itself
       (three flip-flops, three voters and three copies of next-state logic
       per bit, and a mismatch compare), the merge's stream bounds and pair
       compares, the bank array's shared write path (parity check, encoders
       and rotation, about 1,400 LUT4) and its reread of a failed head, the
       parser's per-beat entry-state tables, the trigger unit's table decode,
       watermark tree and counter store (runs/size-merge.md,
       runs/size-banks.md, runs/size-trigger-sdram.md,
       runs/ooc-shared-parser.md, runs/ooc-trigger.md). The estimates are not
       targets, but the sum does not leave the placer room (known issue 44).
     - open
   * - 26
     - Checks with known gaps
     - The planted-bug runner counts a check that fails at lint or build as a
       catch (P004 is caught by the lint step of test-capture). The lane
       error counters of the serial training are one copy with parity, not
       three. If two cores had a write count in one cycle, only the lowest
       core's bank would take the records on the bank array's shared record
       bus (commit 8c27e1d), and the other counts would be dropped without a
       mark. The shared parser never does this, and the bank testbench
       asserts it. The netlist check counts the shared parser's store copies
       but not their votes, which synthesis merges into the users of the read
       values. The shared parser's unit test catches a bank-full count
       without the records in flight (12 and 15 of 32 bank cases on seeds 1
       and 2), but the planted-bug table has no row for it.
     - open
   * - 28
     - Asynchronous FIFO pointer update limits its sides
     - The full and empty flags of async_fifo are registered and raised one
       entry early (commit 9a8586e), and the frame FIFO is on no worst path
       of the capture unit alone. The host link's readout FIFO reaches 144.47
       to 151.49 MHz on its sdram_clk write side, above the 133 MHz target
       (commit 2a13799), but its read side, six to seven LUT levels from the
       flag vote through the take and the empty compares, was the worst
       eth_tx_clk path of three host link runs (runs/ooc-host.md). The module
       is shared with the frame and record FIFOs and was left unchanged.
     - open
   * - 30
     - Words between the frame FIFO and the deformatter carry SECDED,
       not parity
     - The fetch register after the frame FIFO and the stage behind it
       hold the word with its check bits and are corrected a cycle
       later, so an upset there is corrected or marked by the code,
       not by parity. In the SDRAM capture unit the held descriptor
       word is no longer corrected if it is upset after its syndrome
       is taken (start-up only). make test-top-reload takes a held
       capture through self-refresh, a reset of every domain and the
       start-up, and finds it again equal to the model, but it resets
       the domains by dropping PLL A's lock, not by configuring a new
       image, so flip-flops without a reset and the block RAM keep
       their values in that run. The self-refresh request and the
       reload command are stand-in nets until the supervisor is in the
       image (known issue 2).
     - open
   * - 31
     - Retrain check of the lane training unit test fails on some seeds
     - The retrain checks compare two sweeps of the same skews within 2 taps
       and fail when one lane lands 3 taps away. With the two-clock training
       engine of commit 14be546, make test-training failed on seed 3 (retrain
       in traffic, lane 8 at 94 against 91). On the RTL of a93ef0e and of
       db0cf49 it fails on seed 1 (retrain in traffic, lane 1 at 86 against
       83), with equal logs on both, and seeds 2 and 3 pass. On seeds 1 to 10
       the retrain-in-traffic case failed on 7 seeds, against 3 with the
       engine of ca2e022, and the spread of chosen taps against the parallel
       reference is 1.02 taps against 0.95. No cause beyond the testbench's
       edge jitter was found. make check runs test-training as a listed miss.
     - open
   * - 35
     - Shared parser has no margin on the worst frame
     - With a core switch at every frame and 2-byte packets the engine
       takes 3 decode cycles a frame (make test-parserrate, 2.9977
       measured on the per-beat table engine of commit 166c84f; 2.9997
       on the walk engine of 83be84b), equal to the port's frame rate.
       The specification shows that the frame FIFO holds any engine
       figure up to 3.24 cycles over the 275 us burst with the trace
       clock 100 ppm fast, so nothing is lost (the rate run
       fast_clock_eight_core_burst peaked at 2 of 512 frames on the
       walk engine), but a longer burst of such frames would fill the
       FIFO.
     - open
   * - 39
     - Host link weaknesses
     - The RGMII receive hold margin is 0.786 ns less the eth_rx_clk
       insertion delay to the IDDR cells, which a primary clock network
       usually exceeds, and the transmit skew is 0.634 ns plus the routed
       skew against an assumed 0.5 ns. Neither term has been read from a
       routed image, and a fixed DELAYG may be needed. The host link's
       datapath registers (parsed request fields, reply header, byte
       pipeline) carry no parity, so an upset can send a wrong reply with a
       good check sequence or access a wrong address, and a double error in a
       stored reply is sent unflagged. A full readout takes about 2.6 s (9.94
       us a datagram, measured) against the 2.3 s derived, because a
       datagram's words are fetched only after the previous datagram is
       handed to the MAC. A reused sequence number is not detected, and a
       write that times out on the host side may still be performed later.
       The uncorrectable flags of a block datagram sit in distributed RAM,
       out of reach of the flip-flop fault injection. An empty receive FIFO
       takes a frame of 2,046 bytes before its check sequence and drops one
       of 2,047 (test receive_fifo_room), two more than the specification's
       2,044. The decodes registered for timing in commit 2a13799 (byte
       compares, access request, fill clear, byte and token enables, header
       groups) are single registers without parity. A block request's start
       reads busy and the readout FIFO's clear a cycle early, which can only
       delay a start, but no test drives an SDRAM-side reset during one.
       The requester's address register of a block read (96 bits) carries no
       parity either. The acknowledgement's wait for the last cut is not
       exercised in simulation, which has no skew between the two toggles.
       After the readout fixes eth_tx_clk reaches its 125 MHz on two seeds of
       four alone (128.98, 121.05, 115.96 and 132.43 MHz, commit 65d9d9c,
       runs/ooc-host-readout.md).
     - open
   * - 40
     - Single-copy registers on the SDRAM side
     - The trigger unit's compare, decision, queue and output registers and
       the record FIFO's output register carry the record's byte parity,
       which the record FIFO and the capture unit check as they encode the
       record (commits 9dc7a06 and 0710932). The capture unit keeps each
       record's parity beside it in its input registers, and every control
       copy checks the kind, time and upper bytes that it takes through the
       shared multiplexer (commit a43e93a). In make test-recordmarks every
       upset of the record FIFO's read-side registers and of the capture
       unit's input registers, kept parity, command stage and output register
       was corrected or marked (296 upsets, RTL of 672d1c9), and the record
       FIFO's record_q line left tb/inject/known_misses.txt. The misses ahead
       of the record FIFO are known issue 60. The capture unit's input
       registers remain distributed RAM, out of reach of the netlist
       campaign's flip-flop upsets, and faults of the shared multiplexer are
       not tested. The upset samples of e62d5de and 01c1d95 found the trigger
       unit's held_word and out_record written unmarked before these changes,
       and their lines stay listed until a netlist run upsets them again.
     - open
   * - 41
     - Netlist check groups copies by generated names
     - scripts/tmr_check.py takes any storage cell whose generated name carries
       a copy index as a copy, even outside a kept copy instance. On commit
       93bfa43 this made 62 single recovery flip-flops of the SDRAM capture
       unit a failing group, and the capture lanes, training, deformatter and
       trigger output groups depend on the same rule. The bank's three held
       syndrome copies are a datapath triple and are not counted.
     - open
   * - 43
     - Merge details found by its unit test
     - An uncorrectable head during a join wait is discarded without an
       OPEN_GAP, where the specification releases OPEN_GAP(BANK_UNCORRECTABLE)
       first after the wait. The merge's drain ends on empty banks and an empty
       output queue or on the clock's return, and a CLOSED stream's head is
       held during a drain, so records behind an earlier close reach the join
       wait only after the clock returns. Neither is covered by a top-level
       case.
     - open
   * - 44
     - Image too large for the device with room to place
     - The image packs into 77,327 of 83,640 logic cells (92%) at commit
       672d1c9, against 76,882 (91%) at 01c1d95 and 70,416 (84%) at 88061a2,
       above the static placer's 70% target and the plan's estimate of about
       66% with the host link and supervisor included. With its copies in
       their regions the image of 88061a2 did not route, and that of 01c1d95
       did not leave strict legalisation on seed 3 (known issue 12). From the
       whole-image synthesis of 672d1c9, in LUT4 and carry cells: merge
       18,029 and 2,012, shared parser 14,389 and 60, bank array 11,740 and
       776, trigger unit 8,736 and 800, trace capture 8,586 and 377, SDRAM
       capture 3,156 and 140, record FIFO 1,354 and 60; 66,146 LUT4, 4,238
       carry cells, 35,704 flip-flops and 136 DP16KD in all. Since 01c1d95
       the bank array's shared record bus saved 1,482 LUT4 (commit 8c27e1d),
       and the parser's upset fixes added about 1,500 (known issue 46). The
       growth before that came from protection and timing work: the per-beat
       table parser (+3,156 LUT4), the trigger's counters in block RAM with
       SECDED (+2,630) and the banks' reread of a failed head (+1,224), and
       per-copy next-state logic roughly tripled the control logic of every
       unit. A pipelined merge without a pop ahead of its compares would add
       1,940 LUT4 and 1,146 carry cells and was left out
       (runs/merge-pipeline.md). The host link (7,901 logic cells alone at
       commit 2a13799, 6,579 LUT4 and 661 carry cells) and the supervisor
       (5,159 LUT4 and 484 carry cells alone) would bring the image above the
       device's size, so neither is in it. The merge, the parser and the bank
       array, over half of the logic, are the largest items left to cut.
     - open
   * - 45
     - Supervisor registers without check bits
     - In the supervisor, the decoded word, the word being written (counter or
       log entry) and the bus reply registers hold data for one cycle without
       check bits, so an upset writes a wrong counter or entry as a valid
       codeword. The held address and data of each toggle pair are single
       copies, as are the register bridge's request fields and the bus_clk
       registers that drive them onto the bus. The 10-bit event counts in their
       source domains and their synchronizers are single copies, so an upset
       miscounts a VOTE_MISMATCH or ECC counter by up to 1,023. The level that
       stops a blocked domain's counts is taken from the first copy of the
       supervisor's state and crosses in one two-flop synchronizer per domain,
       so an upset there counts or drops the events of a few cycles. A
       DOMAIN_RESET of eth_tx or eth_rx is applied 82 us after the write, not
       on a signal that the reply has been sent.
     - open
   * - 46
     - Parser datapath upsets lose records
     - The specification counts a gap or a wrong record from a single
       datapath upset as a miss. Since commits c1da070 and 9deb82c a failed
       check of the table stages ahead of the walk step retakes the beat (8
       cycles), the walk step's rows and walk ends and the placed timestamps
       are read from a second register when their parity fails, each
       position's header class is carried beside the bytes, and the row
       pick's slot selects are triplicated. make test-parsermarks upsets 97
       registers of the shared parser 18 times each against a clean run
       (three scenarios, seed 1, RTL of 9deb82c), and 264 of 1,746 upset runs
       miss. The table stages, the walk step's registers, the class stages,
       the placed timestamps, the record register and every control copy
       pass. The packet list entries (j_list, row_list, pick_at and their
       meta and check bits) and the packet starts (h_start, i_start, i_rank,
       h_ends, i_total) close a stream with an unmarked
       OPEN_GAP(DECODE_ERROR) or lose records, and the specification's own
       rule that a failed list entry becomes a decode error contradicts the
       architecture's rule that a gap from a single upset is a miss. The
       input and history bytes (a_byte, b_byte, b_hist, the history store) do
       the same when a header or SYNC pattern byte fails its parity, and a
       failed SYNC pattern byte in the hunt loses the core's whole segment.
       The single registers pick_packets, pick_close, the group's kinds, the
       decode stage's flags, bank_low, placed_main, placed_timebase,
       placed_gap and wr_count write lost, extra or wrong records, and the CI
       sample on the RTL of 672d1c9 found the same for placed_timebase (word
       307), and on the RTL of e5af6fa for wr_count (a record sent to
       another core's bank, word 13) and for a decoder register that
       synthesis names after the records it feeds (an ADDRESS record written
       as a GAP, word 333). The close cause stages write a wrong unmarked cause. An upset of
       an upper TIMESTAMP payload byte in a byte stage gives a marked
       TIMEBASE, unmarked records keyed from it and a second unmarked
       TIMEBASE (f_comb bit 77, and j_comb on c1da070). An upset of a kind,
       core, time or TIMEBASE payload byte of written_record is marked by the
       bank but keeps its wrong key. Checks on these registers, or three
       copies of the single ones, are the fixes to try. The fixes so far made
       the parser 1,640 LUT4 larger alone (12,724 to 14,364). make check runs
       the test as a listed miss, and the sample's misses are listed in
       tb/inject/known_misses.txt.
     - open
   * - 47
     - Netlist simulation limits
     - Every register stand-in reaches the netlist as a standin_ input, so
       the host trigger, the arm and disarm commands, the table write port
       and the decode-domain reset run there. On commit efa953f the cases
       basic, host_trigger, filter_ranges and active_low_line pass on the
       netlist, which confirms the filter-range bit order, and the
       decode-domain reset check passes when run on the netlist binary by
       hand (no make target). match_trigger, pretrigger_count and arm_command
       fail on the match table readback only: the net
       core.trigger.table_data_q that the wrapper reads has no driver in the
       synthesized trigger partition and reads zero, while their buffers and
       counters are equal (runs/fault-injection.md). The DP16KD simulation
       model is the project's own and is checked only by these cases.
     - open
   * - 48
     - Trigger event counters cost 2,560 LUT4, and a capture input
       register misses upsets
     - The trigger unit's 25 event counters are held in a block RAM as
       14 SECDED words with triplicated pending counts, visited one
       word a cycle (commit 1dceafa, make test-trigger cases
       counter_errors, counter_rate and trigger_then_start). The count
       view ports that the testbenches read are single registers
       rewritten at every visit, so an upset there lasts at most 14
       cycles, and a second word with an error within one 14-cycle
       round loses the first word's pending events. The store grew the
       trigger unit from 6,185 to 8,743 LUT4 alone and the image's
       block RAM from 134 to 136 DP16KD (known issue 44). In the upset
       sample of commit efa953f (seed 1) one upset of
       core.capture.in_bytes wrote a wrong unmarked record, whose
       cause has not been traced; it is listed in
       tb/inject/known_misses.txt.
     - open
   * - 51
     - An ``sdram`` reset without the handshake breaks the SDRAM timing
     - A requested ``sdram`` reset waits until the capture unit has put the
       devices into self-refresh (make test-top-sdram-reset and make
       test-sdramcapture show no open row and no refresh owed). A reset while
       a PLL is unlocked cannot wait, so a row can stay open past tRAS max
       and refresh stops for the reset and the 100 us start-up wait after it,
       as the specification says. The specification also has the supervisor
       reset the domain without the handshake when reset_ready does not rise
       within 10 us; the supervisor is not in the image, so that fallback is
       not built, and a capture unit that never raises reset_ready holds the
       request.
     - open
   * - 53
     - RTL paths that no top-level case reaches
     - make coverage counts 2,805 of 3,031 RTL lines of the image
       (92.5%) reached by the top-level cases (runs/coverage.md, on
       the RTL of 01c1d95), and the trigger unit alone 87.7%. The 226
       lines left are constant functions evaluated while Verilator
       elaborates, paths that only an upset or a planted error reaches
       (the trigger's counter store among them), inputs tied off in
       eltanin_core (training command, scrub port, tap override,
       counter read port), behaviour that the model leaves out
       (BANK_FULL, malformed packets, a second capture start), and
       lane and PLL conditions that the testbench cannot set. The
       serial training unit test checks idle frames with an ideal
       stand-in, so it does not see the frames that frame assembly
       checks while its beat count realigns; only make
       test-top-trace-reset covers that path, and it is not among the
       coverage runs.
     - open
   * - 54
     - Upset misses of the samples of 88061a2 and 1dceafa
     - The CI sample on the RTL of commit 88061a2 (seed 1, 181 upsets) found
       three new misses. Two are fixed: every domain's reset synchronizer in
       clock_reset is now three chains voted at the output (commit ff8f73d),
       and frame assembly carries SECDED check bits instead of byte parity
       (commit 5f76929), because one failing byte parity poisoned the whole
       frame, which the parser then took as a reserved header and closed with
       an unmarked OPEN_GAP(DECODE_ERROR). The same upsets at the same ticks
       leave the buffer equal to the model on the new netlist
       (runs/fault-injection.md). The third, an upset of
       core.trigger.decide_word written unmarked (payload bit 18 in the
       sample of 1dceafa), came from a decision register without check bits.
       It now carries the record's parity, and in make test-recordmarks every
       upset of it marks its own record (RTL of 672d1c9), but an upset of the
       last record before a block still gives an unmarked block TIMEBASE
       (known issue 60), so its line stays in tb/inject/known_misses.txt.
     - open
   * - 56
     - Unit-local reset synchronizers are single chains
     - The domain resets of clock_reset are voted from three chains,
       but the capture unit's setting and toggle resets, the pulse
       crossing's pair resets and the host link's own synchronizers
       are still one chain each, so an upset there can assert or
       release the reset it drives.
     - open
   * - 57
     - make check near the 20 minutes aimed at
     - make check runs its steps six at a time, and the upset sample's chain
       (synthesis, netlist, Verilator build, 186 runs twelve at a time) is the
       longest. The CI dry run from a clean clone on commit 01c1d95 took 1,590
       s (26.5 minutes) on this machine with one other job beside it: the
       Verilator build of the netlist testbench took 691 s (elaboration 48 s
       after the upset index became a port, conversion 398 s, C++ 199 s on 14
       jobs) and the sample 455 s; every other step had ended after about 11
       minutes. A second dry run, of a0fd1fc, passed in 1,703 s (28.4 minutes).
       The CI run of ca2618c took 2,387 s (runs/ci-duration.md). On this
       machine make check of 6541466 took 795 s and of 672d1c9 733 s (12.2
       minutes), with the sample's chain again the longest (about 12 minutes,
       its Verilator build 435 s). The CI dry run of 441f87c through .ci/run
       from a clean clone took 860 s (14.3 minutes), that of 9e48564 955 s
       (15.9 minutes), that of 8599c91 836 s (13.9 minutes) and that of 751f78c
       734 s (12.2 minutes), the sample's chain again the longest.
     - open
   * - 58
     - Trigger datapath steered by one control copy
     - The trigger unit's record registers, the release key and the written
       word are steered by control copy 0's step and by the decision flags
       that copy 0 holds (decide_flags), which are kept per copy and not
       voted before the datapath uses them. An upset of copy 0's flags is
       voted out of the control state a cycle later, but in that cycle it can
       load, skip or choose a word wrongly, so a word can be dropped or
       changed. The compare, decision and queue registers load in thirds,
       each from its own copy's step, and the release key was loaded the same
       way in commit 5d418cd, where one copy's upset flags could mix bytes of
       two records with every byte's parity intact, so commit 7d94ddb went
       back to copy 0's step. A vote of the three copies' flags ahead of
       every datapath enable is the fix to try, at one LUT level on the
       trigger unit's limiting paths. No test or upset sample has hit these
       flip-flops.
     - open
   * - 59
     - Bank head-check copies not upset by a test
     - The bank array registers each bank's head check in three flip-flops,
       one per control copy, with a triplicated flag for a head slot that
       kept its word (commit 3f2de69), and a failed head is good again after
       6 cycles instead of 5. make test-bankarray does not upset these
       flip-flops, and no upset sample has drawn them.
     - open
   * - 60
     - Record path upsets written without a mark
     - make test-recordmarks upsets the registers from the merge's output to
       the SDRAM word one at a time in traffic and compares each buffer with
       a clean run (seed 1). On the RTL of 672d1c9 it found 40 misses, all
       ahead of the record FIFO, and two failing directed checks. Since
       commit 96950f8 a record that arrives marked puts the capture unit's
       time or upper bits in doubt, so the block TIMEBASE records that took a
       wrong time or wrong upper bits from a record marked further up are
       marked. The SDRAM start-up of e5af6fa is longer (101 cycles of NOP and
       8 refreshes), which moves every decode cycle of the test by about 92
       and so redraws the upsets: 472 upsets, 213 equal, 238 marked and 21
       missed, and the two directed checks fail (472 passed, 23 failed). A
       TIMEBASE that fails at the trigger unit's input or in its compare
       register leaves the upper bits unchanged without the doubt, so the
       unit's own TIMEBASE after the next start carries the old bits
       unmarked (for example trigger.held_bad bit 8 at decode cycle 1721, and
       the two directed checks), and a matching record whose time fails still
       fires, and its TRIGGER record takes that time unmarked (for example
       trigger.input_stage.out_word bit 50 at decode cycle 954). An upset of
       trigger.input_stage.out_word bit 31 at decode cycle 2270 moves a host
       command's TRIGGER record from core 1 at time 0x8E5 to core 4 at 0x8E7,
       unmarked, so it is taken from another record than the one it should
       follow. The misses fall in the merge's output register and the trigger
       unit's input, compare, decision and output registers. No upset of the
       record FIFO's read side or of the capture unit's registers was missed.
       The specification does not say whether a TIMEBASE that failed before
       the decision register counts for the trigger unit's doubt, or whether
       a TRIGGER record that copies a failed time is marked, and the test
       expects the mark in both. make check runs the test as a listed miss,
       with its failures listed in tests/known_misses.txt.
     - open
   * - 61
     - SDRAM address register upsets misplace a word
     - The SDRAM address, bank and command output registers are one flip-flop
       a pin, because each drives a pin. The CI sample on the RTL of 672d1c9
       upset bit 1 of sdram_a during a write, and the word was written to
       another address, where its check bits still matched, so the buffer
       held a wrong unmarked record (word 38). Folding the word's address
       into its check bits would let a read find such a word, and was not
       tried. The line is listed in tb/inject/known_misses.txt.
     - open
   * - 62
     - SDRAM scrubber's burst columns in single registers, and scrubber upsets
       untested
     - The column of each scrub read passes the read pipeline in single
       registers (stage_scrub_column, scrub_column_pipe), which choose the
       word's slot in the write-back RAM. An upset there while a later word of
       a burst passes can store that word in an earlier word's slot, and when
       the earlier word needs a write-back, the later word's data is written to
       the earlier column with good check bits. The flags of the words to write
       back and the column written are in the control copies. No upset test
       covers the scrubber, and a whole pass has been run only in IDLE, with
       the capture unit alone and no SDRAM timing checked
       (runs/sdram-scrub-pass.md). The scrubber's counters are outputs of the
       capture unit, open in eltanin_core with their clears tied low, and give
       the supervisor no ECC_CORRECTED[11] or ECC_UNCORRECTABLE[11] event until
       it is in the image (known issue 2).
     - open
   * - 64
     - Trace domain release after a clock loss can fall after the idle frames
       once the supervisor is in the image
     - In the image the capture unit's clock monitor releases the trace domain
       63 toggle edges (5.0 us) after the clock returns, and training ends at
       least 24.7 us before the first core frame (specification, section Lane
       training). Once the supervisor is in the image it also holds the domain
       after a loss until the merge has drained and TRACE_STEADY_TIME has
       passed. A drain takes up to 470 us, so a clock that returns while full
       banks drain can leave training to start after the processor's 2,048 idle
       frames (81.9 us). Training then runs in core traffic, where the taps
       checked fail and move the centre. Found by reasoning, not run, because
       the supervisor is not in the image.
     - open
   * - 65
     - Crossing check names capturing cells only
     - scripts/crossing_check.py gives each routed crossing path the row of the
       interface description's Clock crossings table that names its capturing
       cell, and fails a path that no row or two rows name. It does not check
       what drives a synchronizer, so logic between the launching register and
       the synchronizer passes under that row. The last flip-flop of a reset
       synchronizer takes its name from a net it drives
       (core.capture.divider.rst, core.start_crossing.source_pair_rst), so a
       renamed net leaves it unnamed and fails the check until the table
       follows. All 174 paths of the packed netlist of 976148b are named. No
       routed image of the present RTL has been checked (known issue 12).
     - open
   * - 67
     - SDRAM I/O margins not read from a routed image, and not checked in
       simulation below the pin delays
     - The specification's SDRAM budget leaves two figures to be read from a
       routed design, each output register to its pad (R) and the clock skew
       between the capture registers and the sdram_clk ODDRX1F (S). Neither has
       been read from a routed image, because the image does not route (known
       issue 12). The unit and top-level testbenches apply the board flights
       and the device's pin delays at both corners as transport delays, but
       their capture flip-flop has no setup or hold window and no routed delay
       from the input buffer, so a capture point inside the valid window by
       less than the routed delay plus setup passes in simulation. The command
       registers' clock to output, for which the interface description gives no
       figure, is left out, and the SDRAM model does not check its own input
       setup and hold (tIS, tIH).
     - open
   * - 68
     - Supervisor counter visit bound leaves out the store pipeline wait
     - The specification's bound on a counter's visit round (Supervisor
       counters) counts one store slot for each register access, but an access
       whose word is still in the store pipeline holds every issue for up to 4
       bus cycles, and the bound leaves that wait out. The longest gap between
       visits seen in the unit test is 91 bus cycles against the 400 allowed,
       also with a bus error every 3 or 4 bus cycles, so the bound is not
       approached, but it is not derived in full.
     - open
   * - 69
     - SDRAM clock skew S cannot be read from a routed design
     - nextpnr gives the DCCA and every arc of the primary clock network a
       delay of 0, and the Trellis database has no delays for that network, so
       the clock skew S between the 72 capture registers and the sdram_clk
       ODDRX1F cannot be read from a routed design, and make pnr-sdram-io fails
       on the four read capture margins that need it. They hold while S lies
       between -4.21 and +2.08 ns (specification, section SDRAM interface
       timing). Every other SDRAM I/O figure of the capture unit alone with the
       image's pins is within the budget (runs/sdram-io-timing.md). The figures
       of the image itself are not known, because the image does not route
       (known issue 12).
     - open
   * - 70
     - SDRAM data enable leaves a thin routed margin
     - One register (sdram_dq_oe) drives the output enable of all 72 data
       pins over three banks, because the top level builds their tristate
       from one enable. In the capture unit alone with the image's pins the
       enable reaches its pads up to 6.86 ns after the clock at the slow
       corner, leaving 0.29 ns of write enable setup on seed 1 and 0.45 ns on
       seed 2. Before each DQM pin had its own register, seed 1 placed the
       unit differently and failed this setup by 0.12 ns, so the margin rests
       on placement, and the image may route the enable further. A copy for
       each byte lane, with a 9-bit enable taken through the core and the top
       level, gave 2.60 ns (seed 1) and 2.82 ns (seed 2) in a place and route
       outside the tree, but both seeds then missed 100 MHz by about 2 MHz on
       the read capture's syndrome path, which synthesis had put after the
       I/O register by reading the status table as a ROM. The status is now
       decoded by compares (commit a944870), with 111.32 MHz and E of 6.90 ns
       on seed 1, and the copies were not tried again
       (runs/sdram-io-timing.md). A
       tristate register in each data pin's I/O logic needs the same port
       change and was not tried.
     - open
   * - 71
     - Register bridge leaves the engine waiting after a bus reset alone
     - The register bridge's host side is reset by eth_tx_rst or bus_rst, so a
       bus_rst alone during a register access returns the host side to idle
       while the host engine waits for access_done, which then never comes, and
       the engine's request is not answered. In the clock and reset plan
       bus_rst comes only while a PLL is unlocked, which resets eth_tx as well,
       so the case cannot arise in the image as planned, but the host link
       alone does not bound it. No test resets bus alone during an access.
       Found by reading the RTL.
     - open
   * - 72
     - Leave-self-refresh command not built
     - The interface description gives CAPTURE_COMMAND[3] as leave
       self-refresh, and the specification's Self-refresh and recovery section
       has that command run the start-up sequence's steps 2 and 3 and return to
       HELD when no reload follows. The capture unit has no input for it and
       leaves SELF_REFRESH only through a reset of the sdram domain. After a
       self-refresh request with no reload, the unit therefore stays in
       self-refresh until the sdram domain is reset (DOMAIN_RESET bit 2), whose
       start-up sequence restores a running or held capture as HELD. The
       register ports of the units are not built yet (known issue 2). Found by
       reading the RTL, and not tested.
     - open
