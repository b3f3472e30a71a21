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
     - Host link, supervisor and register bridge not built
     - The Ethernet MAC, ARP, the UDP command protocol, the readout, the
       register bridge and the supervisor (registers, domain resets, vote
       and ECC counters, event log and its scrubber) are not in the image.
       Every register setting is a net in ``eltanin_core`` at its reset
       value, which the top-level testbench forces from the scenario, and
       the capture start is a pulse in the sdram domain. Nothing that the
       host protocol, the registers or the block datagrams describe can be
       exercised.
     - open
   * - 3
     - Scenarios and tests not yet written
     - The design review names tests that do not exist yet (marked "not
       yet written" there), the host link tests for the Murphi
       counterexamples among them. Until they exist, the findings they
       cover are shown only by the specification's arithmetic, the Murphi
       runs and the tests that do exist.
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
   * - 6
     - A parity failure at the trigger unit's input can lose a trigger
     - A record whose parity fails where the trigger unit reads it is marked
       and matches nothing. If that record would have fired an address match
       or the ordered pair, the capture differs from the model by more than
       a mark, which the fault-injection campaign counts as a miss.
     - open
   * - 7
     - A running capture does not survive an ``sdram`` reset or a reload
       without self-refresh
     - The descriptor's write pointer is written at start, trigger, hold and
       self-refresh entry only, so a running capture cannot be found again.
       The capture unit comes back IDLE.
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
     - The merge reaches 56.5 to 59.1 MHz alone on four seeds against
       100 MHz, and below its 75 MHz clock, with 23,472 LUT4 against the
       4,000 estimate (runs/ooc-merge.md). Its paths are 72 to 86% routing,
       from the release key through the 48-bit increment into a copy's
       release select, and from a bound's voter through a control copy into
       the output enable. The same wiring made the whole image hard to
       route (known issue 12). The unit testbench reaches into the control, bound
       and decision structures by name, so the triplicated state cannot be
       cut down without changing it. The merge also ignores the banks'
       ``head_parity`` and ``next_parity`` (it has no ports for them), so an
       upset in a bank's output slot is not seen, and the counts of upsets
       and marked gaps in the unit test's control_upsets case change with
       the merge's structure while its output does not.
     - open
   * - 11
     - Shared parser, trace capture, bank array and SDRAM capture miss their clocks
     - Alone, each unit misses its out-of-context target, a third above its
       clock. The shared parser reaches 48.9 to 50.4 MHz against 100 MHz,
       below its 75 MHz clock, on a path from the start voter through the
       header walk and the drained test into the ring write enables
       (runs/ooc-shared-parser.md). The walk cannot be split over two cycles
       without losing the single-core rate or a cycle per core switch. The
       trace capture unit reaches 109.7 to 114.1 MHz on ``trace_clk``
       against 133 MHz and 96.6 to 112.0 MHz on ``decode_clk`` against
       100 MHz, next limited inside ``async_fifo`` (runs/ooc-trace-capture.md).
       The bank array reaches 75.2 to 78.9 MHz against 100 MHz, and the SDRAM
       capture unit 84.0 to 96.2 MHz against 133 MHz, below its own 100 MHz
       clock (runs/ooc-bank-array-sdram.md). Full frames of 2-byte packets
       take about 2.9 cycles a frame against the port's 3, a margin of 2 to
       3%.
     - open
   * - 12
     - Image misses decode_clk and sdram_clk after routing
     - Seed 3 of the routed run (RTL of commit 07c47c0, flow of commit
       b9892c7) reaches trace_clk 110.99 MHz against 100, decode_clk 32.24
       against 75, sdram_clk 63.12 against 100 and bus_clk 343.88 against
       50, with no hold violation (runs/pnr-whole-image). The decode path
       is the loop from the merge's output through the trigger unit's
       filter compare and ready back into the merge's release decision and
       a bank's pop, 86% routing between units placed apart. The sdram path
       runs through the record FIFO's read select (nine LUT levels) and the
       SDRAM capture unit's data word (five more) into the data output
       register. Seeds 1, 2 and 4 did not finish routing (known issue 34).
       The logic fills 74% of the cells, above the static placer's 70%
       target, so the placement has no spare room.
     - open
   * - 13
     - Fault-injection campaign not run
     - The upset campaign (``make inject``) does not exist yet, so the
       protection of the input registers, the datapath parity and the
       triplicated control state is shown only by the unit tests that
       inject upsets (merge cases upsets and control_upsets, capture case
       trace datapath parity).
     - open
   * - 14
     - Rate runs incomplete
     - ``make rate`` shows the full port at a 6-byte average for 1 ms, the
       33 us single-core burst and 1 ms of bursts without loss
       (runs/rate-full-port.md, runs/rate-single-core-burst.md), but the
       even scenario carries 62.1 M records/s rather than 62.5 M, and the
       eight-core burst of 275 us has no scenario and was not run.
     - open
   * - 15
     - Four-state Icarus run not possible
     - ``rtl/merge/merge_pkg.sv`` uses ``inside``, and the ``DELAYF`` cell
       model and ``tb/top/tb_top.sv`` use constructs that Icarus 13 does not
       accept. The top level runs only under Verilator, whose unknown
       values are replaced by random ones (``--x-assign unique
       --x-initial unique``), so an X reaching an output is not seen as X.
     - open
   * - 16
     - No gap records for a decode-domain reset
     - The specification has every parser close its stream with
       OPEN_GAP(DECODE_RESET) as the decode domain leaves reset in a
       running capture. The RTL has no such path: the parsers restart and
       open with TIMEBASE and SYNC, so the records lost during the reset
       leave no gap in the capture. The key that such an OPEN_GAP takes in
       the merge's join wait is not yet fixed, and the model does not model
       a domain reset.
     - open
   * - 17
     - SDRAM capture exports no running flag
     - ``eltanin_core`` decides that a capture is running from the capture
       unit's state codes (7, 8 and 9). A change of that encoding would
       silently stop the trigger unit from re-arming after a decode reset.
     - open
   * - 18
     - Trigger unit incomplete
     - ``rtl/trigger/trigger_filter.sv`` has the error line, the watchdog
       line and the host command only. The address-match table, the ordered
       pair, PRETRIGGER_COUNT, ARM_MODE with the arm and disarm commands and
       LINE_POLARITY are missing, the filter has 2 address ranges instead of
       4, and the filter drops share one counter.
     - open
   * - 19
     - Trigger unit differs from the specification
     - A line is accepted on one synchronized sample instead of two, so a
       glitch of one decode cycle can fire it. :math:`W` is taken from the
       banks' present watermarks 1 to 8 cycles after the assertion, not
       from the last watermarks since the capture start or the last EPOCH.
       A stream that has not rejoined after an EPOCH still shows its old,
       larger watermark, so the count then starts only when every stream is
       closed and empty. A TRIGGER can be inserted between a merge TIMEBASE
       and its record, and a reader then decodes its time with the new upper
       bits. The register holding the last released record, whose key the
       TRIGGER takes, has no parity. Found by reading the RTL. The
       top-level cases place their events in quiet stretches and do not
       show these.
     - open
   * - 20
     - Merge raises a gap by core
     - When a GAP or OPEN_GAP below the release key has a smaller core than
       the release key, ``rtl/merge/merge_stream.sv`` raises it to the next
       timestamp instead of the release key's own timestamp, so the keys
       leave in full 51-bit order. This is the
       rule that the Murphi run rejected (design review, M4): alternating
       gaps push the release key one tick per gap past the real timestamps,
       and real records are discarded. The merge unit test checks full 51-bit
       key order and so expects the RTL's rule, and the top-level cases keep
       rejoins well above the release key.
     - open
   * - 21
     - Merge passes the parser's GAP payload unchanged
     - The specification gives every released GAP the range start of the
       last OPEN_GAP released for its core. The merge passes the range start
       that the parser wrote, which differs when the parser's OPEN_GAP was
       raised to the release key or popped because the merge had already
       closed the stream (STALL, BANK_UNCORRECTABLE, join timeout). Only the
       GAP's payload differs, and the capture then differs from the model.
     - open
   * - 22
     - Placement regions of the triplicated copies cannot be legalised
     - ``flow/floorplan.py`` binds each copy's flip-flops to a region of
       its own. nextpnr then fails to legalise clusters whose next-state
       LUT feeds the flip-flops of all three copies (one ``next`` shared by
       the copies of ``tmr_field``), because the LUT is packed with one of
       them. The routed runs use ``FLOORPLAN=`` and no regions, so the
       separation of the copies is not shown by placement. The copies need
       next-state logic of their own before they can be bound. The static
       placer also does not spread cells within a region: with the bank
       RAMs given as regions, the RAM overlap stayed at 41% and the
       placement never legalised, so ``flow/bank_plan.py`` binds the RAMs to
       sites instead.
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
     - A decode-domain reset is checked only in part
     - ``make test-top-decode-reset`` resets the decode domain for 200 ns,
       600 ticks into the basic case, and gives a host trigger in the first
       decode cycle after the reset. It checks that exactly one capture
       start crosses into the decode domain and that the trigger writes its
       TRIGGER record, and it fails on the RTL before the fix (two starts,
       no TRIGGER). The buffer is not compared with the reference model,
       which keeps the records that the reset loses in the banks and closes
       the parsers at their old timestamps (known issue 16). A reset of the
       ``sdram`` domain alone clears the source toggle of the start crossing
       and can show in the decode domain as one extra capture start while
       the capture unit is not running. The trigger unit then forwards
       nothing, and the next start command restarts it. Resets of the other
       domains alone are not tested.
     - open
   * - 25
     - Unit sizes above the customer's estimates
     - From synthesis of commit 07c47c0, in LUT4 and CCU2C carry cells:
       trace capture 8,413 and 354 (estimate 2,000), merge 19,411 and 2,270
       (4,000), bank array 10,929 and 680 for eight banks (5,600), shared
       parser 8,518 and 202 (22,400 for eight parsers). The estimates are
       not targets. The figures are recorded because the merge and the
       banks hold most of the routing load.
     - open
   * - 26
     - Checks with known gaps
     - The netlist check counts only ``tmr_reg`` copies, so the shared
       parser's three per-core store copies are not counted. The shared
       parser's unit test did not catch a planted fault that ignores the
       records in flight in the bank-full decision. The planted-bug runner
       counts a check that fails at lint or build as a catch (P004 was
       caught by the lint step of ``test-capture``). The lane error
       counters of the serial training are one copy with parity, not
       three. If two cores wrote the bank array in one cycle, the higher
       core's records would be lost without a mark; the shared parser never
       does this, and the testbench asserts it.
     - open
   * - 27
     - Capture unit test fails its frame FIFO overflow case
     - ``make test-capture`` passes 10 of 11 on the default seed and on
       seeds 3 and 5, and 11 of 11 on seeds 1, 2, 4, 6, 7 and 8. A logged
       run of the overflow case on the default seed shows the unit
       following the specification: the stall drops 185 frames of cores 0
       to 6, and their loss notice closes them. Afterwards the testbench's
       parsers still refuse a beat on about 30% of cycles, so they take
       about 26 M frames/s against the 25 M frames/s that arrive back to
       back, and the full FIFO drops 14 more frames, one or two of them
       from core 7. Each drop closes its core with FRAME_LOSS, as
       the specification requires (Frame FIFO word, Deformatter). The case
       expects no drop after the stall, so it counts 15 closes instead of 7
       and calls core 7 untouched. With the parsers always ready in the
       second burst (a copy of the testbench outside the repository) it
       passes on the default seed and seeds 1, 3 and 5. The check stays as
       written until its expectation is corrected against the
       specification. ``make check`` runs it as a listed miss, and planted
       row P004 is checked by ``lint-capture``, the step of
       ``test-capture`` that sees it.
     - open
   * - 28
     - Both frame FIFO sides limited inside ``async_fifo``
     - Each side of ``async_fifo`` runs from a pointer voter through the Gray
       compare, the ready or valid flag and the vote of the enables into the
       RAM enables and the pointers (8.77 ns on ``trace_clk`` and 9.84 ns on
       ``decode_clk`` on seed 4 of the capture unit alone). A registered ready
       bit in each pointer copy was tried only in a scratch copy, with
       results inside the spread between syntheses. The record FIFO uses the
       same module.
     - open
   * - 29
     - A clock-loss close can be reported as FRAME_LOSS
     - Found by reading the deformatter: when the clock-loss monitor trips
       while a FRAME_LOSS close is still pending for a stream, the CLOCK_LOSS
       close is merged into it, and that parser writes FRAME_LOSS. No test
       covers the case.
     - open
   * - 30
     - Words between the frame FIFO and the deformatter carry SECDED, not parity
     - The fetch register after the frame FIFO and the stage behind it hold
       the word with its check bits and are corrected a cycle later, so an
       upset there is corrected or marked by the code, not by parity. In the
       SDRAM capture unit the held descriptor word is no longer corrected if it
       is upset after its syndrome is taken (start-up only), and during the
       start-up descriptor read the recovered pointer and trigger outputs
       change a cycle later than before. The top-level testbench exercises
       neither self-refresh nor descriptor recovery.
     - open
   * - 31
     - Possibly unstable retrain check in the capture unit test
     - In two scratch variants of the capture RTL, the retrain case's new
       sweep landed 3 taps from the first training against the 2 allowed
       (lane 6 at 36 against 39, lane 11 at 88 against 85). It was not seen
       with the repository's testbench on nine seeds. The idle wait time-out
       case of ``test-training`` needs a second training attempt on seed 1.
     - open
   * - 32
     - Bank array write registers merged by synthesis
     - Yosys merges the eight per-core write registers of the bank array
       into one 288-bit set that drives all 128 RAMs, and its route (about
       12 ns) limits two of four seeds of the unit alone.
     - open
   * - 33
     - Routed delays of the clock crossings not checked path by path
     - The crossing table of the interface description bounds the routed
       delay of every crossing path, but no script checks them. On seed 3 of
       the routed run nextpnr's largest delay between two clocks is 3.42 ns
       (decode_clk to sdram_clk), below the smallest bound among the built
       domains (10 ns), so no crossing path of that run exceeds its bound.
       Other seeds and later netlists are not covered by this reading.
     - open
   * - 34
     - Seeds 1, 2 and 4 of the image do not finish routing
     - With the flow of commit b9892c7 seed 3 routed after 633 router2
       iterations, but seeds 1, 2 and 4 still had 1,799, 2,249 and 1,444
       overused wires after about two hours of routing (iterations 411,
       415 and 666, fewest 1,332, 1,597 and 502) and were stopped. The
       release rule of four reported seeds therefore has one routed seed.
       The congestion sits in the merge's part of the device (known issues
       10 and 12).
     - open
