==========================
eltanin-tp design review
==========================

The architecture was reviewed against the requirements before any design
work. Each finding below was shown with a concrete failing case, and the fix
is part of the specification. A second review of the specification's first
draft raised four more cases, listed in the second table. The last column
names the scenario that you run in the top-level testbench
(``tests/cases/<name>.json``) or the make target that covers each case. A test marked "not yet
written" does not exist in the repository yet, and the known-issues list
carries it until it does.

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
     - ``single_core_burst``, full-length run ``make rate`` (not yet
       written), ``hung_core`` (not yet written)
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
     - ``lane_training`` (not yet written)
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
     - upset campaign ``make inject`` (not yet written)
   * - DR-07
     - An upset turns source ID 3 into 7 after the frame FIFO. Parser 3
       loses 15 bytes in mid-packet and decodes later bytes as headers, so
       it writes wrong unmarked records until its next SYNC.
     - critical
     - The source ID is held in three copies from frame assembly to the
       parser select. An uncorrectable frame FIFO word closes every stream
       with FRAME_LOSS. A datapath upset that causes a gap or a misrouted
       frame counts as a protection miss.
     - upset campaign ``make inject`` (not yet written)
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
     - ``reset_each_domain`` (not yet written)
   * - DR-10
     - A monitor that trips after 1 us without a trace clock edge, plus
       synchronizer and handshake delays, detects a stop after about
       1.08 us.
     - minor
     - The monitor runs on ``decode_clk`` with a toggle at ``trace_clk``/16
       and trips after 60 cycles, 0.85 us in the worst case.
     - ``clock_loss_phase`` (not yet written)
   * - DR-11
     - A full comparison matrix with next-entry comparisons needs 84
       comparators of 51 bits, about 4,000 LUTs before the watermark tests,
       voters and stream logic.
     - minor
     - The specification sizes the merge from its comparator count and
       narrows each comparison to 27 bits with a registered matrix of the
       upper bits, an expected 6,000 LUTs. The estimate is neither padded
       nor cut.
     - merge out-of-context run ``make ooc``
   * - DR-12
     - The error line fires with a post-trigger count of 0 during a burst.
       The TRIGGER record sits at the last released key while the records
       that preceded the error are still in the banks, and the capture stops
       before they are written.
     - minor
     - For the error and watchdog lines the post-trigger count starts only
       when a word with a timestamp beyond the largest watermark seen at the
       assertion leaves the merge.
     - ``error_trigger_burst`` (not yet written)


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - a
     - The watchdog fires and the processor then resets. The trace clock
       stops, the banks drain, and the next epoch clears the release key,
       so it never passes the largest watermark seen at the assertion. The
       count never starts, the capture keeps running and the records before
       the error are overwritten.
     - critical
     - The count starts when a word beyond the watermark leaves the merge or
       when every enabled stream is CLOSED with an empty bank, whichever
       comes first.
     - ``watchdog_reset_trigger`` (not yet written)
   * - b
     - A double-bit upset in a bank word reaches the head. Its key and kind
       are unknown, so the merge can hang on it or release it out of order,
       and if it was a TIMEBASE every later key of that stream is wrong.
     - major
     - The merge releases a marked OPEN_GAP(BANK_UNCORRECTABLE) at the
       release key, discards the stream's entries up to its next SYNC (whose
       TIMEBASE restores the upper bits), and the stream rejoins there. The
       per-stream upper bits are triplicated, so a single upset there can
       neither hang nor misorder the merge.
     - ``bank_uncorrectable`` (not yet written)
   * - c
     - An upset in an input register of a trace lane flips a bit before any
       parity is generated. A source ID or packet byte changes, and the
       record is wrong and unmarked.
     - critical
     - Each lane is sampled after its ``DELAYF`` by three rising-edge and
       three falling-edge fabric registers, voted, and parity is generated
       after the vote. These registers are in the fault-injection campaign.
       The ``DELAYF`` state stays unprotected and is on the known-issues
       list.
     - ``input_register_upset`` (not yet written), upset campaign
       ``make inject`` (not yet written)
   * - d
     - The frame FIFO overflows while the decode side is held. Frames are
       dropped without trace, and each affected parser joins bytes from
       either side of the hole into wrong records.
     - major
     - A full FIFO drops the frame and records the core in a loss mask, and
       a loss notice is written before the next frame. The deformatter closes
       those streams with OPEN_GAP(FRAME_LOSS) until their next SYNC. The
       8-byte deformatter path gives the decode side 50% margin over the port
       rate, so the FIFO fills only while the decode side is held.
     - ``frame_fifo_overflow`` (not yet written)
