==========================================
eltanin-tp reference model and generator
==========================================

The reference model is a Python package, ``eltanin_model`` in ``model/``,
that turns a scenario into the trace port's lane bits and into the records
that the SDRAM buffer must hold afterwards. The generator builds the eight
cores' packet streams and interleaves them on the port. The model then runs
the same frames through eight stream parsers, the merge, the trigger and
filter unit and the capture buffer, and writes the expected words bit for bit.
It needs only Python 3 and its standard library.

.. contents::
   :local:
   :depth: 1


Running it
==========

Run the generator from the repository root with ``model`` on the module path:

.. code-block:: sh

   PYTHONPATH=model /usr/bin/python3 -m eltanin_model.gen \
       --case tests/cases/basic.json --out build/tb/basic

It writes ``lanes.hex``, ``expected.hex``, ``events.txt`` and ``meta.json``
into the output folder and exits with status 1 if the scenario is malformed or
if its result depends on the hardware's latency (see `Timing decisions`_).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Option
     - Effect
   * - ``--case FILE``
     - scenario file
   * - ``--out DIR``
     - output folder, created if needed
   * - ``--seed N``
     - replace the scenario's seed
   * - ``--full-rate MODE``
     - a full-rate run in place of a scenario file (see `Full-rate runs`_)
   * - ``--duration-us N``
     - length of a full-rate run (default 1,000)
   * - ``--no-check``
     - skip the reruns under the latency bounds

The full-rate runs are for rate measurements outside CI. The lanes are
written while the trace is generated, and the model keeps only the frames'
payloads (about 25,000 frames per millisecond). A 1 ms run takes about 20 s.

Full-rate runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mode
     - Trace
   * - ``even``
     - all eight cores share the whole port with a 6-byte average
   * - ``single_core_even``
     - core 0 at a 6-byte average in every frame that seven live and idle
       cores leave free
   * - ``single_core_even_one_idle``
     - the same with one idle core, the other six disabled
   * - ``burst``
     - core 0 fills the port with 2-byte packets for 33 us in every 100 us,
       while core 1 stays live and silent (see `Burst`_)
   * - ``eight_core_burst``
     - all eight cores fill the port with 2-byte packets for 275 us, then
       the banks drain for the rest of the run

The 6-byte modes give the port's full record rate. Each busy core keeps its
trace FIFO topped up (``fill_bytes``), so no frame carries PAD, and adds at
most one record a tick, so every record gets its own TIMESTAMP packet. It
chooses the low bytes of each ADDRESS so that its stream bytes (SYNCs and
TIMESTAMPs included) per ADDRESS or SYNC record stay at ``mean_bytes``
(6.0). With 15 stream bytes in every frame the port then carries
:math:`25 \times 15 / 6 = 62.5` M records/s. The buffer of a 1 ms ``even``
run gives 62.58 records/us over its whole span and 62.50 without its first
and last 10 us, because about 64 bytes per core are still in the trace FIFOs
when the traffic ends.

An idle core sends a TIMESTAMP every 2 us, and each takes one of the 50
frames that the port carries in that time. With seven idle cores, core 0
gets 43 frames of 50, 53.75 M records/s or 0.72 records per decode cycle.
With one idle core it gets 49 of 50, 61.25 M records/s or 0.82 a cycle.

``model/smoke.py`` runs every file in ``tests/cases/`` through the model,
checks the bounds, decodes the expected buffer and compares each core's
ADDRESS records with the ones the generator emitted. It prints one line per
case and ends with ``N passed, N failed``.


Time base
=========

The generator counts time in ticks of 10 ns, one trace-clock cycle. The
processor's 48-bit global timestamp counts the same ticks, so a record's
timestamp is the tick at which its core emitted it, plus an offset. Tick 0 is
the first trace-clock cycle. The trace starts with 2,048 idle frames (8,192
ticks), and every tick in a scenario file is counted from the end of that
training (tick 8,192 of the timeline). The timestamp at that point is the
scenario's ``timestamp_start``.

The model converts ticks to decode cycles with the nominal ratio of 0.75.
Trace-clock drift is written into ``meta.json`` for the testbench to apply and
is covered by the latency bounds below.


Public interface
================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``secded``
     - ``encode(data64)`` returns the 8 check bits. ``decode(word72)``
       returns ``(data64, status)`` with status ``"ok"``, ``"corrected"``
       or ``"uncorrectable"``. ``word(data64)`` returns the 72-bit word.
       ``COLUMNS`` holds the 64 data-bit columns.
   * - ``record``
     - ``KIND_ADDRESS`` (0) to ``KIND_EPOCH`` (6), ``CAUSE_OVERFLOW`` (1)
       to ``CAUSE_BANK_UNCORRECTABLE`` (8), ``TRIGGER_ERROR_LINE`` (1) to
       ``TRIGGER_HOST`` (5). ``Record(kind, core, mark, time24, payload)``
       with ``pack()`` and ``Record.unpack(value)``, and constructors
       ``address``, ``sync``, ``timebase``, ``gap``, ``open_gap``,
       ``trigger`` and ``epoch`` that take a 48-bit timestamp.
   * - ``packets``
     - ``address(prev, new)`` and ``timestamp(prev, new)`` with the fewest
       low bytes, ``sync(address, timestamp)`` (SYNC and full TIMESTAMP, 15
       bytes), ``overflow()``, ``pad()``, ``length(header)``.
   * - ``parser``
     - ``StreamParser(core)``: ``feed(bytes)`` returns every record the
       parser writes into its bank, TIMEBASE, GAP and OPEN_GAP included.
       ``close(cause)`` closes the stream. ``watermark`` is the largest
       timestamp seen, or ``None`` while the stream is closed.
   * - ``generator``
     - ``Generator(scenario)``: ``items()`` yields the port timeline,
       ``stats()`` the per-core counts. ``lane_lines(frame)`` turns 16 frame
       bytes into four ``lanes.hex`` lines.
   * - ``merge``
     - ``Merge``, the cycle model of the release rule, join wait, stall,
       rejoin, discard and epoch (see `Merge and capture units`_).
       ``NOMINAL`` and ``BOUNDS`` are the latency assumptions.
   * - ``capture``
     - ``TriggerFilter`` (arming, trigger sources, match table, post-trigger
       count, filter and their counters), ``CaptureBuffer`` (circular buffer
       with the block TIMEBASE) and ``match_table_words(match)``, the 16
       table words of a scenario's ``match`` list.
   * - ``reference``
     - ``run(scenario)`` returns ``{"words", "state", "timing"}``: the
       buffer in address order, the host-visible values by register name,
       and values that depend on timing. ``check(scenario)`` reruns under
       every bound and raises ``ScenarioError`` on a difference.
   * - ``scenario``
     - ``load(path)``, ``normalise(dict)``, the constants, and
       ``ScenarioError``.

Merge and capture units
-----------------------

The merge and the trigger unit can be driven without a scenario, which is
how the tests build short cases by hand. Every time is in decode cycles.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Call
     - Effect
   * - ``Merge(inputs, enabled, sink, timing, join_timeout, stall_limit)``
     - ``inputs[c]`` lists core c's bank writes as ``(cycle, records,
       watermark)`` in write order, where ``records`` are ``Record``
       objects and ``watermark`` is the parser's value after them (``None``
       once the stream is closed). ``enabled`` holds 8 flags, ``timing`` is
       ``NOMINAL`` or an entry of ``BOUNDS``.
   * - ``Merge.capture_start(cycle)``
     - starts the join wait. Nothing is released before the first call.
   * - ``Merge.clock_loss(cycle)``
     - starts the drain. The close requests themselves come as OPEN_GAP
       records in ``inputs``.
   * - ``Merge.step(cycle)``
     - runs one decode cycle. Call it for every cycle in order.
   * - sink
     - any object with ``put(cycle, record, timestamp)``, called for every
       released word with its 48-bit timestamp, and ``cycle(merge,
       cycle)``, called once per step before the release.
       ``TriggerFilter`` is one.
   * - ``TriggerFilter(trigger, filter, buffer)``
     - takes the ``trigger`` and ``filter`` objects of a scenario and a
       ``CaptureBuffer``. ``schedule(cycle, action)`` presents an accepted
       line assertion (source 1 or 2), a host command (5) or the command
       ``"arm"`` or ``"disarm"`` at that cycle. ``state`` is the
       TRIGGER_STATE name and ``held`` is true once the post-trigger count
       has run out. ``hits``, ``dropped``, ``range_dropped``, ``ignored``
       and ``line_counts`` are the unit's counters.
   * - ``CaptureBuffer(depth_words)``
     - ``words`` holds the buffer by address, ``pointer`` the next address
       to write and ``wrapped`` whether it has wrapped.


Scenario files
==============

A scenario is a JSON object. Every key is optional except the ones a case
needs, and an unknown key is an error.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Key
     - Default
     - Meaning
   * - ``name``, ``description``
     -
     - names the case in the outputs
   * - ``seed``
     - 1
     - seed of every random choice
   * - ``traffic_ticks``
     - 1,000
     - ticks in which cores emit records and periodic SYNCs
   * - ``tail_ticks``
     - 1,000
     - ticks after the traffic in which cores send only TIMESTAMP packets.
       It must be at least the largest core latency plus two keepalive
       intervals plus 300.
   * - ``timestamp_start``
     - 0x1000
     - timestamp at the end of training
   * - ``capture_start``
     - -100
     - tick of the capture start, before the first core frame
   * - ``drift_ppm``
     - 0
     - trace-clock period error, applied by the testbench
   * - ``skew_ps``
     - random
     - 17 lane skews in ps (lanes 0 to 15, then the frame lane), otherwise
       drawn from 0 to ``max_skew_ps`` (21,000)
   * - ``cores``
     -
     - ``"default"`` and ``"0"`` to ``"7"``, each an object of the core keys
       below
   * - ``clock_stops``
     - none
     - list of ``{"at", "ticks", "processor_reset", "reset_timestamp"}``
   * - ``events``
     - none
     - list of ``{"at", "event"}`` with event ``host_trigger``,
       ``error_line``, ``watchdog_line`` (an assertion of ``width_ticks``,
       default 100), ``arm`` or ``disarm``, or ``{"at", "event", "ticks"}``
       with event ``trace_reset``, ``decode_reset`` or ``sdram_reset`` (a
       domain reset of that length). A ``decode_reset`` may add
       ``"access": "host_trigger"``
   * - ``bad_frames``
     - none
     - ticks at which a frame with the illegal source ID 0x5A is sent
   * - ``merge``
     - 1,500 and 600
     - ``join_timeout_cycles`` and ``stall_limit_cycles``
   * - ``trigger``
     - free running
     - ``post_count`` (``null`` never holds), ``pretrigger_count`` (0),
       ``arm_mode`` (``"auto"`` or ``"manual"``), ``active_low`` (line
       sources 1 and 2 that are active low), ``enable`` (source numbers,
       1, 2, 3 and 5), ``match`` (up to 8 table entries, see below)
   * - ``filter``
     - nothing dropped
     - ``drop_kinds`` (0 and 1), ``drop_cores``, ``drop_ranges`` (up to 4
       inclusive address pairs, ranges 0 to 3 in order)
   * - ``capture``
     - 33,553,408
     - ``depth_words``, a multiple of 1,024
   * - ``compare_after_ns``
     - 3,000
     - time after the last lane line at which the buffer is compared
   * - ``training_check``
     - false
     - the testbench fails the case unless every clock loss puts the trace
       domain into reset and the training after it ends within the 2,048
       idle frames that follow the clock's return

Entry :math:`e` of ``match`` is table entry :math:`e`, and the testbench
writes it as MATCH_LOW[e], MATCH_HIGH[e] and MATCH_CONTROL[e]. The entries
after the list are left at zero, which matches nothing.

.. list-table:: Match entry keys
   :header-rows: 1
   :widths: 24 14 62

   * - Key
     - Default
     - Meaning
   * - ``lo``, ``hi``
     -
     - inclusive payload bounds (MATCH_LOW and MATCH_HIGH)
   * - ``cores``
     - all
     - cores whose records match (MATCH_CONTROL[7:0])
   * - ``kinds``
     - [0, 1]
     - record kinds that match, 0 for ADDRESS and 1 for SYNC (MATCH_CONTROL[9:8])
   * - ``fire``
     - true
     - the entry fires the trigger by itself (MATCH_CONTROL[10]). An entry
       that does not fire only counts its hits.

.. list-table:: Core keys
   :header-rows: 1
   :widths: 24 14 62

   * - Key
     - Default
     - Meaning
   * - ``enabled``
     - true
     - a disabled core sends nothing and is disabled in the merge
   * - ``latency_ticks``
     - 40
     - delay from emission to the port
   * - ``start``
     - 0
     - tick of the core's first SYNC
   * - ``rate``
     - 0.05
     - mean records per tick (above 1, several records share a timestamp)
   * - ``address_bytes``
     - [2, 4, 2, 1]
     - weights of ADDRESS packets with 1 to 4 low bytes
   * - ``segments``
     - none
     - list of ``{"at", ...}`` that change ``rate``, ``address_bytes``,
       ``fill_bytes``, ``shared_timestamps``, ``mean_bytes`` or ``hang``
       from that tick on.
       A hung core sends nothing at all.
   * - ``sync_interval_ticks``
     - 3,000
     - period of the SYNC packets
   * - ``keepalive_ticks``
     - 100
     - a TIMESTAMP packet is sent when none was sent for this long
   * - ``fifo_bytes``
     - 4,096
     - the core's trace FIFO. A packet that does not fit is lost, and the
       core sends OVERFLOW and a SYNC once 64 bytes are free.
   * - ``overflows``
     - none
     - list of ``{"at", "lost"}``: drop this many packets, then send
       OVERFLOW and a SYNC
   * - ``sync_split``
     - none
     - list of split points (1 to 14). A SYNC that starts a frame is moved
       so that this many of its 15 bytes fall into the frame, the next
       point for each SYNC. A SYNC that the packets ahead of it already
       place across a frame boundary uses no point, so give each core its
       own starting point to cover the list in a short case.
   * - ``fill_bytes``
     - 0
     - above 0, ``rate`` is ignored and every tick the core adds records
       until its trace FIFO holds this many bytes more than its latency
       needs, so its packets follow each other on the port with no gap
   * - ``shared_timestamps``
     - false
     - records take the last TIMESTAMP sent, and a TIMESTAMP goes ahead of
       a record only once ``keepalive_ticks`` have passed since the last one.
       When false, every record whose timestamp has moved gets a TIMESTAMP.
   * - ``mean_bytes``
     - none
     - with ``fill_bytes``, the stream bytes per record that the ADDRESS
       sizes are chosen to keep, in place of ``address_bytes``, with at
       most one record a tick

Every 4 ticks the port sends one frame. It serves the cores whose trace FIFO
holds bytes that have reached the port, in turn, and takes up to 15 bytes
from one of them, padding the rest with PAD. With no such core it sends an
idle frame. For the last 64 ticks before a clock stop (``STOP_QUIET_TICKS``)
the port sends only idle frames, because the probe loses a frame whose bits
are still in its input pipeline when the clock stops, and the expected buffer
would then depend on the lane skews. A clock stop flushes every trace FIFO. The trace then restarts
with 2,048 idle frames, every core opens with a SYNC, and after a processor
reset the timestamp restarts from ``reset_timestamp`` at the clock's return.


Output files
============

lanes.hex
---------

One line per trace-clock cycle, two 17-bit values in hex separated by a
space: the lanes on the rising edge, then on the falling edge. Bits 15:0 are
``trace_lane[15:0]`` and bit 16 is ``trace_frame``. The values are before any
skew. A line ``@stop N`` means that the clock stops after the previous cycle
for N ticks (N times the trace period) and the next line is its first cycle
after the return.

.. code-block:: text

   1ffff 1ffff
   00000 0ffff
   00000 00000
   00000 0ffff
   @stop 500

Read it with ``$fscanf(fd, "%s", token)``: a token that starts with ``@`` is
followed by the stop length, any other token is the rising value and the next
``%h`` is the falling value. Tick ``k`` of the timeline, counted over cycles
and stops, starts at ``k * trace_period_ps``.

expected.hex
------------

The SDRAM buffer, one 64-bit record per line in 16 hex digits, from word 0 up
to the last word written. The file can be read with ``$readmemh``. If the
buffer wrapped (``WRAPPED`` in ``meta.json``), the line number is still the
word address, and ``WRITE_POINTER`` gives the oldest word. Word 0 of every
1,024-word block is a block TIMEBASE. The check bits are not in the file, and
``secded.encode`` gives them.

events.txt
----------

One control event per line: the tick, the event name and a value, separated
by spaces, in tick order.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Event
     - Value
     - Action in the testbench
   * - ``capture_start``
     - 1
     - start the capture (register command)
   * - ``host_trigger``
     - 1
     - host trigger command
   * - ``error_line``
     - 1 or 0
     - drive ``proc_error`` to this level. An assertion of an active-low
       line is written as 0 and its end as 1.
   * - ``watchdog_line``
     - 1 or 0
     - drive ``proc_watchdog`` to this level, as for the error line
   * - ``arm``
     - 1
     - arm command (TRIGGER_COMMAND[0])
   * - ``disarm``
     - 1
     - disarm command (TRIGGER_COMMAND[1])
   * - ``decode_reset``
     - ticks
     - hold the decode domain in reset for this many ticks
   * - ``decode_reset_access``
     - 1
     - give a host trigger in the first decode cycle after the next decode
       reset
   * - ``end``
     - 1
     - the last lane line has been sent. Keep the clock running with idle
       frames and compare the buffer at ``compare_tick``.

meta.json
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Key
     - Meaning
   * - ``trace_period_ps``
     - trace-clock period including drift
   * - ``skew_ps``
     - skew of lanes 0 to 15 and of the frame lane, in ps
   * - ``traffic_start_tick``, ``capture_start_tick``, ``end_tick``,
       ``compare_tick``
     - timeline marks. Compare at ``compare_tick`` and well before
       ``end_tick`` plus the stall limit, when the merge would close the
       now silent streams.
   * - ``clock_stops``
     - tick, length and processor reset of every stop
   * - ``lanes``
     - line, cycle and stop counts of ``lanes.hex``
   * - ``config``
     - register settings the testbench must load: ``enabled_mask``,
       ``join_timeout_cycles``, ``stall_limit_cycles``, ``post_count``,
       ``pretrigger_count``, ``arm_mode`` (ARM_MODE, 1 for the automatic
       arm), ``line_polarity`` (LINE_POLARITY), trigger sources, the
       scenario's ``trigger_match`` list, ``match_table`` (the 16 table
       words in hex, word :math:`2e` holding MATCH_HIGH[e] and MATCH_LOW[e]
       and word :math:`2e+1` MATCH_CONTROL[e]), filter, ``depth_words``.
       The lines rest at their inactive level.
   * - ``training_check``
     - the scenario's ``training_check``
   * - ``expected_words``
     - lines in ``expected.hex``
   * - ``counters``
     - host-visible values by register name (``WRITE_POINTER``,
       ``TRIGGER_POSITION``, ``TRIGGER_STATE``, ``DISCARD_COUNT``,
       ``STALL_COUNT``, ``FILTER_DROP_COUNT``, ``FILTER_RANGE_DROP_COUNT``,
       ``MATCH_HIT_COUNT``, ``IGNORED_TRIGGER_COUNT``, ``ERROR_LINE_COUNT``,
       ``WATCHDOG_LINE_COUNT``, ``RELEASED_COUNT``, ``EPOCH_COUNT`` and
       others) that do not depend on timing
   * - ``model_timing``
     - values that do depend on timing, for information: bank peaks under
       the nominal latency and ``WAIT_KEY``
   * - ``generator``
     - per-core packet, record, SYNC, split-SYNC and overflow counts, and
       the average packet bytes per record


Timing decisions
================

Most of the output is a function of the streams alone, since the merge
releases in key order. A few outcomes depend on when something happens: the
end of the join wait, a stall, which records of a rejoining stream fall below
the release key, where a TRIGGER for an external line or host command goes
and where its count starts, which records an arm or disarm command lets
fire, and which frames a close request cuts off. The
model decides them from the frame arrival times in the generator's timeline
and the hardware's constants (join timeout 1,500 cycles, stall limit 600
cycles, release of one word per decode cycle, clock loss detected 60 cycles
after the last toggle).

The hardware's latencies are not fixed to the cycle, so the model runs each
scenario once under the nominal latencies and again under four bounds. The
case is accepted only if every run gives the same words and counters. The
slowest release, 1.07 cycles per word, is the SDRAM's specified 70 M
records/s. The record FIFO lets the merge release faster while it fills, and
a slower drain would fill a bank in the burst case before the specification's
33 us.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Latency (decode cycles)
     - nominal
     - fast
     - slow
     - fast frames, slow events
     - slow frames, fast events
   * - frame end to records and watermark at the bank head
     - 24
     - 8
     - 80
     - 8
     - 80
   * - close request to OPEN_GAP at the head
     - 4
     - 2
     - 12
     - 2
     - 12
   * - line or command to the trigger unit
     - 8
     - 2
     - 40
     - 40
     - 2
   * - last trace-clock edge to the close requests
     - 64
     - 61
     - 120
     - 120
     - 61
   * - cycles per released word
     - 1
     - 1
     - 1.07
     - 1
     - 1.07
   * - release before the compare time, at least
     - 40
     - 10
     - 150
     - 10
     - 150
   * - end of a decode reset to the first frame parsed (ticks)
     - 8
     - 0
     - 40
     - 40
     - 0

A scenario meets these conditions:

* Capture starts before the first core frame.
* Every core's first SYNC reaches the port within the join timeout of the
  capture start, unless the case is about the timeout.
* A rejoining stream (after an overflow, a stall or a late join) resumes with
  a key well above the release key, or the other cores are quiet around the
  rejoin. A core with a short latency among cores with long ones gives such a
  margin (10 ticks against 200 in ``overflow_resume``).
* A hang lasts well beyond the stall limit, so that the stall close and the
  core's first record after the hang are far apart.
* A line assertion or host command falls in a stretch in which no core emits
  records, starting at least 3 us before it and ending at least 3 us after.
  The cores keep sending TIMESTAMP packets, so the largest watermark lands
  inside the quiet stretch and the count starts at its first record.
* An arm or disarm command comes after the capture start, and no record
  that could fire is emitted from 3 us before it to 1 us after it. Under
  the slow bound a record can be released more than 2 us after it was
  emitted.
* A line pulse is at least 40 ns long (3 decode cycles), which is always
  accepted, or shorter than a decode cycle (13.3 ns, one tick), which is
  never accepted. The model refuses a pulse in between.
* A clock stop lasts longer than the detection time, and the banks drain
  within the 2,048 idle frames that follow the clock's return.
* No bank comes within 64 entries of the BANK_FULL limit. The model stops
  with an error instead of deciding a BANK_FULL.
* The tail is long enough that every record is released before the compare
  time.

A close request always cuts the stream behind every frame that reached the
port before the clock stopped. A decode reset loses whatever the decode
domain holds at that moment, so the model refuses one while a record waits in
a bank or a word has been forwarded within 150 decode cycles (2 us) before
it. The cores must therefore send no records for about 5 us before the
reset, as the ``decode_reset`` case does. After the reset every
parser hunts from a frame that depends on the reset's timing, which the model
takes as 0 to 40 ticks after its end, so each core's first SYNC must come
later than that. The model takes one decode reset per scenario, in a running
capture before any trigger, and without clock stops or other domain resets.


Model rules
===========

The model is the bit-exact reference for the specification's rules, and every
rule it applies is stated there (sections Parser, Merge, Trigger and filter,
and SDRAM capture). Its own choices are limited to the following:

* A close request reaches the merge as an OPEN_GAP record in ``inputs``, and
  ``Merge.clock_loss`` only starts the drain.
* A resumed stream whose records reach its head before the drain has ended
  stops the model with an error, because the scenario would then depend on
  the drain time.
* A bank that comes within 64 entries of the BANK_FULL limit stops the model
  with an error instead of deciding a BANK_FULL.
* The trigger unit's watermark history is cleared at capture start and at
  every EPOCH record it receives.
* An accepted line assertion reaches the trigger unit from the start of its
  pulse, with the latency of a command.


Burst
=====

``single_core_burst`` and ``--full-rate burst`` give a bank the fastest fill
that the specification allows. Core 0 keeps its trace FIFO topped up with
2-byte ADDRESS packets for 33 us and sends a TIMESTAMP only every 2 us, so
its records share timestamps. Core 1 is live and silent, and its TIMESTAMPs
come one tick ahead of core 0's, so that each batch of core 0's records
waits the full 2 us for core 1's next watermark. The other cores are
disabled, because every live core takes at least one of the 50 frames in
each 2 us. Core 0 therefore gets 49 frames of 50, 2.45 records per decode
cycle, the worst single-core rate that the specification derives, and on the
port its TIMESTAMPs are 196 to 204 ticks apart.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Release
     - cycles per word
     - bank peak (33 us)
   * - nominal
     - 1
     - 3,718
   * - SDRAM's 70 M records/s
     - 1.07
     - 3,873

The peak stays below the 4,080 entries at which the parser closes its stream
for BANK_FULL at the earliest. Each full-rate burst gives the same peak.

In ``eight_core_burst`` every core keeps its trace FIFO topped up with
2-byte packets for 275 us and sends a TIMESTAMP only every 2 us, all cores
on the same ticks. The port then carries 2.5 records per decode cycle in
all, and under the nominal release the eight bank peaks are 3,722 to 3,753
entries.


What the model leaves out
=========================

The model never sets a mark bit and never writes BANK_FULL, FRAME_LOSS or
BANK_UNCORRECTABLE gaps, because the scenarios inject no upsets and keep
every bank and FIFO clear of its limit. It does not model the ordered-pair
trigger, the match table's repair and scrub port, a reset of a whole clock
domain, the descriptor, the scrubber or the host link. Lane skew
and drift are only passed to the testbench.
