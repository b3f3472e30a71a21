==========================
eltanin-tp design review
==========================

The architecture was reviewed against the requirements before any design
work. Each finding below was shown with a concrete failing case, and the fix
is part of the specification. A second review of the specification's first
draft raised four more cases, and the synthesis of the full design a fifth,
listed in the second table. The Murphi models added the counterexamples of the
third table. The last column names the scenario that you run in the
top-level testbench (``tests/cases/<name>.json``), the make target or the unit
test case that covers each case. A test marked "not yet written" does not
exist in the repository yet, and the known-issues list carries it until it
does.

Severity is critical when the probe would write a wrong or misordered record
without a mark or lose a whole stream, major when records are lost or a
capture is spoiled in a case that a beam test will meet, and minor when a
margin or an estimate is short.


Architecture review
===================

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Core 0 synchronizes first, and its records are released while core
       1's SYNC is still 3 us behind in the processor's FIFO. Core 1 arrives
       below the release key, is refused at every later SYNC, or leaves out
       of order.
     - critical
     - At capture start and after an EPOCH nothing is released until every
       enabled core is LIVE or the join timeout (20 us) expires. A closed
       stream rejoins at its next SYNC whatever its key, with a GAP keyed at
       the larger of its key and the release key, and only its records below
       the release key are discarded and counted.
     - ``late_join``
   * - DR-02
     - Bank words hold only timestamp bits 23:0. Core 0 holds 0x00_00FF_FFFE
       then 0x00_0100_0001, core 1's head is 0x00_00FF_FFFF, and a 24-bit
       comparison releases core 0's 0x000001 first.
     - critical
     - Each parser writes a TIMEBASE into its bank when bits 47:24 change
       and after every SYNC. The merge folds it into that stream's key,
       keeps the upper bits in three copies and orders by full 48-bit keys.
     - ``timestamp_carry``, ``clock_stop_epoch``
   * - DR-03
     - Core 0 fills the port in 2-byte packets while cores 1 to 7 are live
       and silent. Nothing can be released, bank 0 fills in 22 us, and a
       stall limit short enough to save it closes the idle healthy cores.
     - major
     - Every live core is assumed to send a TIMESTAMP at least every 2 us,
       the stall limit defaults to 8 us, a stream closed for stalling
       rejoins at its next ADDRESS or SYNC, and the absorption targets are
       derived with no drain during the lag (33 us for one core, 275 us for
       eight).
     - ``single_core_burst``, full-length runs ``make rate``, ``hung_core``
   * - DR-04
     - Rewriting a ``DELAYF`` that sits at tap 80 takes a reset and 80 steps
       while the lane carries data. The sample point sweeps the eye and bits
       flip before any parity exists, giving wrong source IDs and wrong
       unmarked records at every rewrite.
     - critical
     - Taps move only during training, which runs only while every stream is
       closed. In traffic every lane is checked against the frame-control
       pattern and the idle frames, and a failing lane is reported for
       retraining. The unprotected tap state is on the known-issues list.
     - ``lane_training``
   * - DR-05
     - A SYNC with an alignment pattern, a 32-bit address and a 48-bit
       timestamp needs more than the 8-byte packet limit.
     - major
     - A SYNC packet (pattern and address, 8 bytes) is followed at once by a
       full TIMESTAMP (7 bytes). The parser, the model and the generator
       share this definition.
     - ``sync_split``
   * - DR-06
     - A head key flips from 0x000100 to 0x001100 before the comparison
       matrix is registered. All three copies of the matrix agree on the
       wrong order, and 0x000200 leaves before 0x000100 without a mark.
     - critical
     - Head keys, next-entry keys and watermarks are used only in a cycle in
       which their parity passes. A failed head is read again from the bank,
       a failed watermark blocks release until its next update, and the
       upper timestamp bits are triplicated.
     - upset samples of ``make inject`` and ``make test-inject-ci``
       (runs/fault-injection.md); a bank output slot upset holds the
       merge (known issue 42); the whole campaign not run
   * - DR-07
     - An upset turns source ID 3 into 7 after the frame FIFO. Parser 3
       loses 15 bytes in mid-packet and decodes later bytes as headers, so
       it writes wrong unmarked records until its next SYNC.
     - critical
     - The source ID is held in three copies from frame assembly to the
       parser select. An uncorrectable frame FIFO word closes every stream
       with FRAME_LOSS. A datapath upset that causes a gap or a misrouted
       frame counts as a protection miss.
     - upset samples of ``make inject`` and ``make test-inject-ci``
       (runs/fault-injection.md); the whole campaign not run
   * - DR-08
     - Bank 2 still holds 4,000 records near the release key when the
       processor resets and the clock returns. A new epoch starts at core
       5's SYNC, and core 5's record at 50 leaves before core 2's at 45.
     - major
     - After a clock loss the merge drains every bank (at most 470 us)
       before it accepts new records, and only then decides on a new
       epoch.
     - ``clock_stop_epoch``
   * - DR-09
     - The decode domain is reset while the record FIFO holds entries. Its
       write pointer returns to 0, the SDRAM side sees hundreds of entries
       and writes stale records. A request toggle cleared on one side alone
       repeats the last register access.
     - major
     - Every crossing FIFO and toggle pair is reset as one unit, both sides
       acknowledge before release, and the span lost becomes a gap. No port
       accepts a transfer while the logic behind it is in reset.
     - ``test-top-decode-reset`` for the decode domain (a host trigger in
       the first cycle, buffer equal to the model). ``test-supervisor`` for the register
       toggle pairs of trace, eth_tx and eth_rx: a reset in mid-access, an
       access in the first cycle after it, and a planted outside reset that
       repeats the access. ``test-top-trace-reset`` and
       ``test-top-sdram-reset`` for a reset of the trace or sdram domain alone
       in traffic, with port monitors on the frame FIFO, the record FIFO and
       the start crossing in every top-level case, and ``test-crossing`` for
       the start crossing with a reset of either side at every phase. The
       crossings of bus, eth_tx and eth_rx in the image not yet written
   * - DR-10
     - A monitor that trips after 1 us without a trace clock edge, plus
       synchronizer and handshake delays, detects a stop after about
       1.08 us.
     - minor
     - The monitor runs on ``decode_clk`` with a toggle at ``trace_clk``/16
       and trips after 60 cycles, 0.85 us in the worst case.
     - ``make test-top-clock-loss`` (worst 834.7 ns over 16 phases)
   * - DR-11
     - A full comparison matrix with next-entry comparisons needs 84
       comparators of 51 bits, about 4,000 LUTs before the watermark tests,
       voters and stream logic.
     - minor
     - The specification sizes the merge from its comparator count and
       narrows each comparison to 27 bits with a registered matrix of the
       upper bits, an expected 6,000 LUTs. The estimate is neither padded
       nor cut.
     - merge out-of-context run ``make timing-merge`` (runs/ooc-merge.md)
   * - DR-12
     - The error line fires with a post-trigger count of 0 during a burst.
       The TRIGGER record sits at the last released key while the records
       that preceded the error are still in the banks, and the capture stops
       before they are written.
     - minor
     - For the error and watchdog lines the post-trigger count starts only
       when a word with a timestamp beyond the largest watermark seen at the
       assertion leaves the merge.
     - ``error_trigger_burst``


Second review
=============

The outcome column says where the fix now sits and what was found when the
fix was checked against the RTL and the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 22 25 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Outcome
     - Covered by
   * - a
     - The watchdog line fires and the processor resets. The trace clock
       stops, the banks drain, and the EPOCH clears the release key before
       it has passed the watermark saved at the assertion. The post-trigger
       count never starts, the capture keeps running and the records from
       before the error are overwritten.
     - critical
     - The count starts at the first released word above the saved
       watermark, or as soon as every enabled stream is CLOSED with an empty
       bank, whichever comes first.
     - Fixed in ``rtl/trigger/trigger_filter.sv`` and in the model's
       trigger unit. The RTL takes the watermarks from the banks 1 to 8
       cycles after the assertion, and a stream that has not rejoined after
       an EPOCH still shows its old watermark there (known issue).
     - ``watchdog_reset_trigger``
   * - b
     - A double-bit upset in a bank word reaches a head. Its key and kind
       cannot be trusted, so the merge either waits on it for ever, holding
       all eight streams, or releases it out of order. An upset in a
       stream's stored upper timestamp bits moves every later key of that
       stream and hangs it.
     - major
     - The merge releases a marked OPEN_GAP(BANK_UNCORRECTABLE) at the
       release key, closes the stream and discards its entries up to the
       next SYNC, whose TIMEBASE restores the upper bits. The upper bits of
       every stream are kept in three copies.
     - Fixed in ``rtl/merge``. The model never writes this gap, so the
       top-level comparison does not reach it, and only the unit test shows
       it.
     - merge unit test (``make -f tb/unit/merge/merge.mk test-merge``),
       cases uncorrectable and parity
   * - c
     - An upset in an input register of a trace lane flips a bit before any
       parity exists. A source ID or a packet byte changes, and a wrong
       record leaves the probe without a mark.
     - critical
     - Each lane is sampled after its ``DELAYF`` by three rising-edge and
       three falling-edge fabric registers, the samples of each edge are
       voted, and parity is generated after the vote.
     - Fixed in ``rtl/capture/capture_lanes.sv``. Each of the three copies
       of the bit slip path reads the vote of all three registers. The
       ``DELAYF`` tap state stays unprotected (known issue).
     - fault injection on the input registers: 102 input sampling
       registers upset by ``make inject`` (runs/fault-injection.md)
   * - d
     - A deformatter that passes 5 bytes per decode cycle matches the
       port's rate exactly. A trace clock 100 ppm fast delivers 25.0025 M
       frames/s, the frame FIFO fills slowly and overflows, frames are
       dropped without a record, and each affected parser joins bytes from
       either side of the hole into wrong records.
     - major
     - The deformatter hands a frame on as two beats of up to 8 bytes, one
       frame per 2 decode cycles (37.5 M frames/s, 50% margin). A frame
       dropped at a full FIFO is recorded in a loss mask, a loss notice goes
       before the next frame, and the deformatter closes those streams with
       OPEN_GAP(FRAME_LOSS).
     - Fixed in ``rtl/capture/deformatter.sv`` and
       ``rtl/capture/frame_assembly.sv``. The unit test fills the FIFO by
       holding the parsers, not with a fast clock. The margin assumes that
       every parser takes a beat per cycle, which the shared parser must
       show again (case e).
     - capture unit test (``make -f tb/unit/capture/capture.mk
       test-capture``), case frame FIFO overflow, and the rate runs
       ``fast_clock_full_rate`` and ``fast_clock_eight_core_burst``
   * - e
     - Eight stream parsers of about 5,800 LUT4 each, with the eight banks,
       the merge and the other units, need 130,214 LUT4 (``make pack``,
       triplicated copies kept) against the 83,640 of the device.
     - critical
     - One parsing engine with a context per core. The deformatter hands
       one beat per cycle to one parser, and the port carries at most 5
       bytes per decode cycle, so one engine sees all the work of eight.
     - Fixed: the shared parser takes 8,758 LUT4 and the image packs into
       76% of the logic cells.
     - full-design ``make pack``, ``make test-sharedparser``,
       runs/ooc-shared-parser.md


Murphi counterexamples
======================

The Murphi models (formal/murphi) found the counterexamples below, numbered in
the order of the run record ``runs/murphi-models.md``. Each is fixed in the
rules, and each needs a test of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 36 24

   * - Item
     - Counterexample
     - Rule that fixes it
     - Covered by
   * - H1
     - With one stored reply and two requests in flight, a repeat of the
       older request is refused although it was executed.
     - The probe keeps the replies of the last 2 sequence numbers, and the
       host issues a new number only while every open request is less than
       2 numbers behind it.
     - host link unit test (``make test-host``), case two_in_flight
   * - H2
     - After a skip, a stored reply answers a later request that reuses its
       sequence number.
     - A skip clears both stored replies.
     - host link unit test, case skip_clears_store
   * - H3
     - A late duplicate of a request that the host has already seen
       answered is refused (a fault of the model's check, not of the
       rules).
     - The refusal is dropped by the host. The test sends a late duplicate
       and checks that nothing is executed.
     - host link unit test, case late_duplicate
   * - M1
     - A core whose first SYNC arrives after the join timeout is discarded
       below the release key without any gap record.
     - A stream still waiting at the timeout is closed and rejoins with a
       merge GAP before its records.
     - merge unit test, case join_timeout, and ``late_join``
   * - M2
     - A second clock loss before the first SYNC after a drain reaches its
       head cancels the epoch decision, and that SYNC is discarded.
     - The first SYNC or GAP at a head after the drain decides the epoch,
       whatever happens in between.
     - ``clock_stop_twice``
   * - M3
     - An OPEN_GAP of a stream whose rejoined records were all discarded is
       released below the release key.
     - A GAP or OPEN_GAP below the release key takes the release key's
       timestamp.
     - merge unit test, case gap_rules, and ``rejoin_below_release_key``
   * - M4
     - Raising a gap to the next key of its own core above the release key
       lets alternating gaps push the release key past every real
       timestamp, and real records are discarded.
     - A raised gap takes the release key's timestamp and keeps its core.
     - merge unit test, case gap_rules, and ``rejoin_below_release_key``
       and ``alternating_gaps``
   * - M5
     - Streams moved back to the join wait at an epoch are closed a second
       time by the join timeout.
     - Streams keep their state at an epoch, and the join wait ends when
       every stream is LIVE again or at the timeout.
     - ``epoch_join_timeout``


Review of the changes after the first build
===========================================

The first routed image missed decode_clk and sdram_clk by far, and the plan was
changed (shared comparison matrix in the merge, registered unit boundaries,
prepared packet boundaries in the parser, copies in their own regions). The
changed plan was reviewed in the same way, and the findings below are fixed in
the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AR-01
     - With the choice for the next cycle taken from comparisons registered
       a cycle earlier, and only the head and next entry compared, a stream
       releases at most 2 records in 3 cycles. One core at the full port in
       6-byte packets offers 0.83 records a cycle, so its bank fills in about
       330 us and loses records to BANK_FULL.
     - critical
     - The bank shows the entry after next as well, the merge compares it,
       and the pop is issued from the choice.
     - merge unit test, case single_stream_run (one record a cycle over a
       run of several hundred), ``make test-mergerate`` (release rate from a
       full backlog, 0.99 a cycle from one stream and 0.84 in any mix), rate
       runs ``single_core_even`` and ``single_core_even_one_idle``
       (runs/rate-single-core-even.md)
   * - AR-02
     - An upset in a single registered comparison result flips the order of
       two good heads. All three control copies read the same flop, so the
       later record leaves first and the earlier one is then discarded
       below the release key without a mark.
     - critical
     - Each comparison result is registered in three flip-flops, one per
       control copy, from the shared comparator, and each copy votes them.
     - ``make tmr-check`` (counts the result flip-flops and their voters);
       185 result flip-flops upset by ``make inject``
       (runs/fault-injection.md)
   * - AR-03
     - With a core switch at every frame, a frame of 2-byte packets needs 3
       engine cycles against the port's one frame every 3 cycles. A cycle
       lost per switch would fill the frame FIFO in 82 us.
     - minor
     - The specification derives the engine's cycles on the worst frame (3)
       and the frame FIFO margin over the longest burst the banks absorb
       with the trace clock 100 ppm fast.
     - ``make test-parserrate`` (worst frame, measured 2.9997 cycles), rate
       run ``eight_core_burst`` (runs/rate-eight-core-burst.md)
   * - AR-04
     - The specification described a parallel sweep of 24 trace clocks a
       tap for every lane, 522 us against the 82 us of idle frames after a
       clock start. The engine as built steps a tap every second clock and
       takes lanes in turn.
     - minor
     - The specification gives the serial sweep as built and derives its
       duration against the idle frames.
     - ``clock_return_training`` (training time reported),
       ``make test-training``
   * - AR-05
     - After the input vote each lane passes up to 7 single-copy slip
       registers before frame assembly. An upset there turns a source ID
       into another core's, and that core's parser decodes foreign bytes
       without a mark.
     - major
     - The bit slip and frame assembly are kept in three copies up to the
       point where the source ID is triplicated.
     - capture unit test (``make test-capture``), case upsets before the
       source ID vote; 123 slip and assembly copies upset by ``make
       inject`` (runs/fault-injection.md)

