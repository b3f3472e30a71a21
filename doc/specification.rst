=========================
eltanin-tp specification
=========================

eltanin-tp is a trace probe for an eight-core flight processor under beam test.
It receives the processor's trace port, splits it into the eight per-core
packet streams, expands each stream into 64-bit records and keeps each core's
records in a reorder bank. A merge releases the records of all cores in global
timestamp order, a trigger and filter unit watches the merged stream, and a
capture unit keeps the most recent half second of it as a circular buffer in
SDRAM. When the trigger fires and the post-trigger count has run out, the
capture is held, and you read it over gigabit Ethernet. The device is an
LFE5U-85F, speed grade 7, in the CABGA554 package.

Control state is triplicated, stored words carry SECDED and datapath
registers carry byte parity, so that an upset in the probe either leaves the
output unchanged or marks the records it touched.

The ports, registers, host messages and clock crossings are listed in the
eltanin-tp interface description. This document gives the formats, the rules
and the sizes.

.. contents::
   :local:
   :depth: 1


Units and clocks
================

.. list-table::
   :header-rows: 1
   :widths: 28 10 14 48

   * - Unit
     - Count
     - Clock
     - Job
   * - Trace capture and deformatter
     - 1
     - trace, decode
     - lane sampling, delay and bit slip, lane training and checking, frame
       assembly, frame FIFO, deformatter, trace clock monitor
   * - Shared parser
     - 1
     - decode
     - packet decoding of all eight streams with a context per core,
       timestamp and address expansion, gap handling
   * - Reorder bank
     - 8
     - decode
     - 4,096 records with SECDED, up to 4 writes and 1 read per cycle
   * - Timestamp merge
     - 1
     - decode
     - ordered release of one record per cycle
   * - Trigger and filter
     - 1
     - decode
     - trigger sources, match table, ordered pair, post-trigger count,
       record filter
   * - SDRAM capture
     - 1
     - sdram
     - circular buffer, SECDED, refresh, descriptor, self-refresh, scrubber
   * - Host link
     - 1
     - eth_rx, eth_tx
     - RGMII MAC, ARP, UDP command protocol, register bridge, readout
   * - Supervisor
     - 1
     - bus
     - registers, vote health, ECC event counters, event log, clock
       monitors, domain resets

.. list-table::
   :header-rows: 1
   :widths: 18 10 40 32

   * - Clock
     - MHz
     - Source
     - Contents
   * - ``trace_clk``
     - 100
     - processor, PCLK input in bank 6
     - lane sampling, frame assembly, frame FIFO write
   * - ``decode_clk``
     - 75
     - PLL A (25 MHz reference, VCO 600 MHz) divided by 8
     - frame FIFO read, parsers, banks, merge, trigger and filter
   * - ``sdram_clk``
     - 100
     - PLL A divided by 6
     - SDRAM controller, descriptor, SDRAM scrubber
   * - ``bus_clk``
     - 50
     - PLL A divided by 12
     - register bus, supervisor, block-RAM scrubber
   * - ``eth_tx_clk``
     - 125
     - PLL B (VCO 625 MHz) divided by 5
     - MAC transmit, UDP engine, stored reply
   * - ``eth_rx_clk``
     - 125
     - PHY receive clock, PCLK input in bank 0
     - MAC receive
   * - ``osc_clk``
     - 25
     - oscillator, PLL input pin in bank 0
     - PLL reference only

Both PLLs take ``osc_clk`` with CLKI_DIV 1 and feedback from CLKOP. PLL A has
CLKFB_DIV 3, CLKOP_DIV 8 (``decode_clk``), CLKOS_DIV 6 (``sdram_clk``) and
CLKOS2_DIV 12 (``bus_clk``), for a VCO of 600 MHz. PLL B has CLKFB_DIV 5 and
CLKOP_DIV 5 (``eth_tx_clk``), for a VCO of 625 MHz.

Every crossing between two of these clocks is treated as asynchronous, even
between outputs of PLL A. No crossing relies on a timing exception.


Sizes and margins
=================

The figures below are derived once here. The full-length simulations must show
the burst-absorption and rate figures without probe-side loss.

Trace port
----------

The port has 16 data lanes at double data rate on the 100 MHz trace clock:

.. math::

   16 \times 2 \times 100\ \text{MHz} = 3.2\ \text{Gb/s} = 400\ \text{MB/s}

A frame is 16 bytes and one of them is the source ID, so the stream bytes are
:math:`400 \times 15/16 = 375` MB/s. At the 75 MHz decode clock that is
:math:`375 / 75 = 5` stream bytes per decode cycle. A frame takes 4 trace
clocks, so the port carries :math:`100/4 = 25` M frames/s.

Deformatter capacity
--------------------

The deformatter hands each frame to the parser as two beats of at most 8
bytes, one beat per decode cycle, so a frame takes 2 decode cycles. Its
capacity is :math:`75/2 = 37.5` M frames/s against the 25 M frames/s of the
port, a margin of 50%. A trace clock 100 ppm fast delivers 25.0025 M frames/s
and is absorbed with the same margin. The frame FIFO therefore fills only while
the decode side is held (a decode-domain reset, or a parser that does not
accept a beat). It always takes 511 of its 512 frames (see `Frame FIFO word`_),
so it bridges such a hold for :math:`511 / 25\ \text{M/s} = 20.4` us.

Parser cycles per frame
-----------------------

One parsing engine serves the eight streams (see `Parser`_). It takes one
beat a cycle into its pipeline, and in each cycle its packet step hands the
decoder up to 3 packets of one core, so a frame costs the 2 cycles of its
beats or its packet ends in threes, whichever is more. PAD bytes and the bytes
dropped while hunting never take a packet slot. The packet step continues from
one beat's packets into the next beat's only within one core, so a frame for a
core other than that of the frame before it always starts a new group.

The worst frame has the most packet ends. Its packets are 2 bytes long (a
header and one payload byte, the shortest packet that yields a record), its
first byte completes a packet split from the same core's previous frame, and
every frame is for a different core from the frame before it. Its 15 bytes are
then one byte and seven whole packets, 8 packet ends, and it takes

.. math::

   \lceil 8 / 3 \rceil = 3\ \text{cycles}

That core's next frame starts on a packet boundary and holds 7 packet ends and
the header of the next split packet, which takes 3 cycles too. PAD anywhere in
a frame only removes packet ends. A frame of 6-byte packets holds at most 3
packet ends and takes the 2 cycles of its beats. A frame needs 3 cycles only
with more than 6 packet ends, so a mix that averages 6 bytes a packet stays
close to 2 cycles a frame.

The engine's figure on the worst frame is 3 cycles, and a test measures it
as follows. Every core's stream is a SYNC with its full TIMESTAMP (15 bytes,
exactly one frame), followed only by ADDRESS packets with one payload byte
(0x11 and a byte), so that every second frame of a core begins with the second
byte of a packet. The frames go to cores 0 to 7 in turn, and each frame is
offered as its two beats (8 and 7 bytes) in the first cycles in which the
parser takes them. From the cycle in which the parser takes the first beat of
frame 101 to the cycle in which it takes the first beat of frame 1,101, at
most 3,000 decode cycles may pass, and every record written must equal that of
a byte-by-byte decode of the same stream.

Frame FIFO margin
-----------------

The port delivers a frame every 3 decode cycles, 25 M frames/s, and the
engine takes worst frames at :math:`75/3 = 25` M frames/s. With the trace
clock 100 ppm fast the port delivers 25.0025 M frames/s, so the frame FIFO
gains 2,500 frames/s. A burst of 2-byte packets is taken to last at most as
long as the banks absorb it, 275 us for eight cores (see `Burst absorption`_),
because a longer burst loses records to BANK_FULL in any case. Over 275 us the
FIFO gains

.. math::

   2500\ \text{frames/s} \times 275\ \text{us} = 0.69\ \text{frames}

of its 512. The FIFO would hold the deficit of any engine figure :math:`C`
with

.. math::

   \left(25.0025 - \frac{75}{C}\right)\ \text{M/s} \times 275\ \text{us}
   \le 512, \quad C \le 3.24\ \text{cycles}

so the engine's 3 cycles leave 0.24 cycles per frame. A cycle lost at every
core switch would give 4 cycles a frame, 18.75 M frames/s, and fill the FIFO
in :math:`512 / 6.25\ \text{M/s} = 82` us. Frames of 6-byte packets take 2
cycles, 37.5 M frames/s, 50% above the port, which holds indefinitely.

Record rate
-----------

At the customer's 6-byte average packet the port yields
:math:`375 / 6 = 62.5` M records/s. A record is 8 bytes, so the merged stream
is :math:`62.5 \times 8 = 500` MB/s. The merge releases at most one record per
decode cycle (75 M records/s), 20% above the full-port rate.

From a full backlog the merge must release at least 0.84 records a decode
cycle (:math:`62.5/75 = 0.833`) whatever the mix of streams, and at least 0.99
a cycle during a run from one stream, because a core's records between two
timestamp packets share one key. ``make test-mergerate`` holds the merge to
both figures on single-stream, alternating, rotating, run-length and random
mixes.

SDRAM bandwidth
---------------

The SDRAM is 72 bits wide (64 data, 8 check) at 100 MHz, a peak of 800 MB/s
of record data. The full-port stream needs :math:`500/800 = 62.5\%` write
efficiency. The controller is specified at 70% including refresh, which is
560 MB/s or 70 M records/s. The 12% above the full-port rate covers the merge's
TIMEBASE records, gap and trigger records, the block TIMEBASE (1 word in
1,024, 0.1%) and row changes. During capture the SDRAM is only written, in
sequential bursts with bank interleaving, so the efficiency reached should be
well above 70%.

Burst absorption
----------------

The merge can release a record only after every live core has shown a later
timestamp, so its release lags the newest record by up to the interval between
one core's TIMESTAMP packets. That interval is taken as 2 us (150 decode
cycles, assumed, see `Assumptions`_), and during the lag nothing drains.

The port carries 50 frames in 2 us, and every live core takes at least one of
them for its TIMESTAMP packet. When one core fills the rest of the port with
2-byte packets while one other core is live and silent, it gets 49 frames of
50, :math:`49 \times 15 / 2 / 150 = 2.45` records per decode cycle. With seven
other live cores it gets 43 frames, 2.15 records per cycle, so 2.45 is the
worst single-core rate. During the 150-cycle lag its bank takes
:math:`2.45 \times 150 = 368` records. After that the bank drains at the
SDRAM's 70 M records/s, which is :math:`70/75 = 0.933` records per decode
cycle, and fills at :math:`2.45 - 0.933 = 1.52` records per cycle net. The
parser closes the stream at 4,080 entries at the earliest (see `Reorder
bank`_), so:

.. math::

   150 + \frac{4080 - 368}{1.52} \approx 150 + 2440 \approx 2590\ \text{cycles}
   \approx 35\ \text{us}

When all eight cores burst evenly in 2-byte packets, the port carries at most
2.5 records per cycle in total, and the 32,768 entries of the eight banks fill
at :math:`2.5 - 0.933 = 1.57` records per cycle net:

.. math::

   150 + \frac{32768 - 375}{1.57} \approx 20800\ \text{cycles} \approx 275\ \text{us}

The burst-absorption targets are 33 us for one core and 275 us for eight. The
reference model's ``single_core_burst`` case runs the one-core burst for
33 us and gives the bank peaks (eltanin-tp reference model and generator,
section Burst), both below 4,080.

SDRAM depth
-----------

The buffer is five x16 SDR devices of 512 Mbit, each with 4 banks of 8,192
rows and 1,024 columns (assumed parts), used 72 bits wide. It holds
:math:`4 \times 8192 \times 1024 = 2^{25} = 33{,}554{,}432` words of 72 bits.
The top 1,024 words are the descriptor region, so the circular buffer is
:math:`2^{25} - 1024 = 33{,}553{,}408` words, or 32,767 blocks of 1,024 words.
Each block is one block TIMEBASE and 1,023 records, so the buffer holds
:math:`32767 \times 1023 = 33{,}520{,}641` records, which is 0.536 s at
62.5 M records/s.

Drain after a clock loss
------------------------

The eight banks hold at most 32,768 records. At the SDRAM's 70 M records/s
they drain in at most :math:`32768 / 70\ \text{M/s} = 468` us, so a drain ends
within 470 us.

Clock-loss detection
--------------------

The trace clock is watched from ``decode_clk`` through a toggle that changes
every 8 trace clocks (every 80 ns, a period of 160 ns). The toggle passes a two-flop
synchronizer and an edge detector (at most 3 decode cycles, 40 ns), and a
counter cleared by each edge trips at 60 decode cycles (800 ns). In the worst
case the clock stops just after a toggle edge, and the monitor trips after
:math:`40 + 800 + 13.3 = 853` ns, so a stop is detected within 0.85 us, inside
the required 1 us. Between two toggle edges of a running clock there are 6
decode cycles, so the monitor does not trip on a trace clock slower than
nominal by up to a factor of 10.

The receive clock of the PHY is watched from ``bus_clk`` in the same way, with
a toggle at ``eth_rx_clk``/16 (128 ns) and a trip at 50 bus cycles (1 us).

Scrubbing
---------

The event log (512 words of 72 bits) is scrubbed at ``bus_clk`` one word per
64 bus cycles. A pass takes :math:`512 \times 64 / 50\ \text{MHz} = 655` us,
well under the required 10 ms. The held capture is scrubbed in 8-word bursts
due on a fixed schedule, one every 100 SDRAM cycles (1 us), so a pass over
:math:`2^{25}/8 = 4{,}194{,}304` bursts takes 4.2 s, under the required 10 s.
A due burst waits at most for one other burst (0.7 us), so refresh and host
reads do not lengthen the pass.

Banks and FIFOs hold a word only until it is released or read, which is well
under 1 ms, so they are not scrubbed.

Supervisor counters
-------------------

The supervisor keeps its 64 counter words beside the event log and visits
them in turn, one a bus cycle, adding the events of each source since its last
visit. Other work takes a visit slot from time to time: a register access (at
most one in 3 bus cycles), a scrub read (one in 64) and the write of a log
entry (at most one per source in a round, 46 sources). A round of :math:`L`
bus cycles therefore obeys :math:`L \le 64 + L/3 + L/64 + 46`, so
:math:`L \le 169`, well inside the 400 bus cycles (8 us) allowed here. A
source in ``eth_tx_clk`` adds at most one event a cycle, which is
:math:`400 \times 125/50 = 1{,}000` events in 400 bus cycles, so a 10-bit
Gray count (1,023) never wraps between two visits.

The Gray counts are never reset, not even by their own domain's reset, so
that a reset cannot move a count away from the value that the supervisor
last added. Instead the counts of a domain stop while it is in reset or
about to be, and at every visit the supervisor adds the difference between
the count it sees and the count it recorded at the previous visit.

The supervisor stops a domain's counts with a flip-flop of its own. It sets
the flip-flop at the bus edge after it raises the domain's reset request or
first sees the domain's reset status, and clears it at the bus edge after it
sees the status fall with no request left. The requests are DOMAIN_RESET and
DOMAIN_HOLD writes, a trace clock loss and the end of the 4,096-cycle delay
of an eth_tx or eth_rx reset. The status crosses into ``bus_clk`` through a
two-flop synchronizer, and the flip-flop reaches the counts through a
two-flop synchronizer in the domain's clock. A count therefore takes the
events sampled up to the second rising edge of its clock after the
flip-flop is set, and again from the third edge after it is cleared, one
edge later when a synchronizer flop goes metastable.

Every event before the bus edge that takes a DOMAIN_RESET or DOMAIN_HOLD
write is counted, and so are the events of at most one bus cycle and two
domain cycles after it. A reset that comes from elsewhere stops the counts
three bus cycles and two domain cycles after it begins, and the domain's
logic sends no events in reset. Every count runs again three bus cycles and
three domain cycles after its domain leaves reset. A count whose clock has
stopped keeps its value and takes the stop when the clock returns, so the
supervisor never waits for it.

The events that the supervisor sees itself (resets, clock losses, bus errors
and scrub passes) are counted in its own state and added to their word
whenever the word passes through the store, at its visit or at a register
access to it. Resets and bus errors can come every 3 bus cycles, faster
than one word can pass (every 5), so each of these counts has 8 bits for
the at most :math:`400/3 = 134` events between two visits.

SDRAM refresh
-------------

The devices need 8,192 refreshes in 64 ms, one every 7.81 us. A refresh
falls due every 751 SDRAM cycles (7.51 us), which leaves
:math:`64\ \text{ms} \times (1 - 7.51/7.81) = 2.5` ms of slack in every 64
ms. A refresh that falls due waits for the rows to close: a running capture
stops, closes its rows and returns after the refresh, and a descriptor write
in progress finishes first. The wait is at most 64 cycles, so two refreshes
are never more than 815 cycles (8.15 us) apart while the devices run on the
controller's refresh, and the average interval stays 7.51 us.

The devices refresh themselves in self-refresh, which the controller enters
before a requested ``sdram`` reset (see `Reset request`_), so such a reset
and the 100 us pause of the start-up sequence after it cost no refresh. A
reset while a PLL is unlocked and the pause after configuration are not
covered by self-refresh. The 100 us pause then fits in the slack, but the
reset itself has no bound (see `Resets`_).

SDRAM interface timing
----------------------

``sdram_clk`` leaves the device through an ``ODDRX1F`` with D0 = 1 and D1 = 0,
in phase with the controller's clock. The controller launches commands,
addresses, DQM and write data from registers in the fabric at its rising
edge. Each DQM pin has its own register, kept apart from the other eight
through synthesis so that it can be placed beside its pad. ``sdram_dq_oe``
is a single register, and it enables the data pins' output buffers through
an inverter for each pin. ``sdram_cs_n`` is held low,
because every command the controller issues selects the devices, so it has
no register. The devices run at CAS latency 2 with single-word bursts. Read
data are captured on the rising edge 4 cycles (CL + 2, 40 ns) after the read
command leaves its register, by input registers in the I/O tiles of the data
pins (``read_word``), so that the delay from pad to register is fixed. The
syndrome register follows, and the controller takes the corrected word at
CL + 4 = 6 cycles.

The budget counts the device's own delays in the same way as the RGMII
timing in the interface description, with the speed grade 7 entries of the
Trellis timing database for LVCMOS33 pins. The board and SDRAM figures are
assumed (see `Assumptions`_) and must be checked against the board layout
and the parts' data sheets.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Figure
     - Value
     - Source
   * - board flight of ``sdram_clk``
     - 3.5 ns
     - assumed
   * - board flight of commands and write data
     - 5.0 ns
     - assumed
   * - board flight of read data
     - 2.0 ns
     - assumed
   * - SDRAM access time from the clock, CL 2 (tAC), maximum
     - 5.4 ns
     - assumed (-7E part)
   * - SDRAM output hold (tOH), minimum
     - 3.0 ns
     - assumed (-7E part)
   * - SDRAM input setup and hold (tIS, tIH)
     - 1.5 ns, 0.8 ns
     - assumed (-7E part), not checked by the testbench's SDRAM model
   * - ``ODDRX1F`` clock to output
     - 0.861 to 0.865 ns
     - Trellis database
   * - ``ODDRX1F`` output to its pad
     - 0.10 ns
     - nextpnr's fixed wire
   * - output buffer to pad, LVCMOS33
     - 1.903 to 2.433 ns
     - Trellis database
   * - output enable to pad, LVCMOS33
     - 2.158 to 2.783 ns
     - Trellis database
   * - pad to fabric, LVCMOS33 input
     - 0.956 to 1.055 ns
     - Trellis database
   * - pad input to the I/O input register
     - 0.05 ns
     - nextpnr's fixed wire
   * - I/O input register setup and hold
     - 0.378 ns, 0.285 ns
     - Trellis database
   * - fabric flip-flop clock to output
     - 0.378 to 0.460 ns
     - Trellis database

Three delays come from the routed design. :math:`R` is the routed delay
from a command, address, DQM or write data register to its pad, one for
each pin. :math:`E` is the routed delay from the ``sdram_dq_oe`` register
through a data pin's inverter to the pad's output enable. :math:`S` is the
time by which the clock reaches the read data registers after it reaches the
``ODDRX1F`` of ``sdram_clk``. The clock's insertion delay is common to both
and cancels. Times are in ns from the rising edge that launches a command,
at the fast corner and at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Event
     - Fast
     - Slow
   * - clock edge at the devices (``ODDRX1F``, wire, output buffer, flight)
     - 6.36
     - 6.90
   * - command at the devices (flip-flop, :math:`R`, output buffer, flight)
     - 7.28 + :math:`R`
     - 7.89 + :math:`R`
   * - write data driven at the devices (flip-flop, :math:`E`, output
       enable, flight)
     - 7.54 + :math:`E`
     - 8.24 + :math:`E`
   * - command sampled at the next device edge
     - 16.36
     - 16.90
   * - read data valid at the devices (10 ns after that edge, and tAC)
     - 31.76
     - 32.30
   * - read data valid at the input register (flight, input buffer, wire)
     - 34.77
     - 35.40
   * - read data change at the input register (tOH after the following
       edge, flight, input buffer, wire)
     - 42.37
     - 43.00
   * - capture edge
     - 40 + :math:`S`
     - 40 + :math:`S`

The margins below are rounded towards the smaller margin.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Margin
     - Fast
     - Slow
   * - command and write data setup at the devices (tIS)
     - 7.58 - :math:`R`
     - 7.50 - :math:`R`
   * - command and write data hold at the devices (tIH)
     - 0.11 + :math:`R`
     - 0.19 + :math:`R`
   * - command and write data hold, clock path slow and command path fast
     - :math:`R` - 0.42
     - :math:`R` - 0.42
   * - write data enable setup at the devices (tIS)
     - 7.32 - :math:`E`
     - 7.15 - :math:`E`
   * - write data enable hold at the devices (tIH)
     - 0.37 + :math:`E`
     - 0.54 + :math:`E`
   * - write data enable hold, clock path slow and enable path fast
     - :math:`E` - 0.17
     - :math:`E` - 0.17
   * - read data setup at the input register
     - 4.85 + :math:`S`
     - 4.21 + :math:`S`
   * - read data hold at the input register
     - 2.08 - :math:`S`
     - 2.71 - :math:`S`

Because the clock reaches the devices after the command, each command is
sampled one full cycle after its launch. Every delay of the read loop adds
to the arrival, so the fast column gives the earliest change and the slow
column the latest arrival. The clock and command paths pass the same kind
of buffer, and with a slow clock path and a fast command path the command
hold falls to :math:`R - 0.42` ns, so every routed :math:`R` must exceed
0.42 ns at either corner. The output enable's buffer is slower than the
output buffer by 0.255 to 0.350 ns, so :math:`E` needs only 0.17 ns. The
read capture keeps both margins positive while :math:`S` lies between
-4.21 and +2.08 ns.

The routed figures come from ``make pnr-sdram-io``, because the whole image
does not route (known issues, Image not routed). It places and routes the
capture unit alone with the image's SDRAM pins, I/O standards and clock
constraints, its PLLs and its ``sdram_clk`` output, and then checks every
routed figure against the margins above. The check reads the margin table
and the two fixed wires from this section, so every margin must keep the
form of a number plus or minus one of :math:`R`, :math:`E` and :math:`S`.
On seed 1 it reads, in ns:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Routed figure
     - Fast
     - Slow
   * - :math:`R`, CKE, command and address (19 registers)
     - 1.28 to 2.56
     - 1.65 to 3.13
   * - :math:`R`, DQM (9 registers)
     - 0.48 to 0.89
     - 0.65 to 1.15
   * - :math:`R`, write data (72 registers)
     - 0.68 to 3.01
     - 0.89 to 3.69
   * - :math:`E` (one register for the 72 pins)
     - 3.07 to 5.63
     - 3.74 to 6.86
   * - :math:`S`
     - not read
     - not read

Every margin in :math:`R` and :math:`E` is positive. The smallest are the
command hold with a slow clock path, 0.06 ns at ``sdram_dqm[3]``, whose
register sits beside its pad, and the enable setup at the slow corner,
0.29 ns at ``sdram_dq[68]``, which the single ``sdram_dq_oe`` register
reaches across three banks. In the image the registers can be placed
further from their pads than in the unit alone. nextpnr gives the DCCA
after the PLL and every arc of the primary clock network to the ``ODDRX1F``
and the 72 capture registers a delay of 0, and the Trellis database has no
delays for that network, so :math:`S` cannot be read from a routed design
and the read margins rest on :math:`S` lying between -4.21 and +2.08 ns.

The controller spaces its commands with timers counted in ``sdram_clk``
cycles, and it decides a command other than a write only on every second
cycle. Each spacing at the pins is therefore the timer's figure plus one,
rounded up to an even number of cycles. The figures the controller relies on
are those of a 512 Mbit x16 part of the -7E speed grade, which the
testbench's SDRAM model checks:

.. list-table::
   :header-rows: 1
   :widths: 40 14 24 22

   * - Figure
     - Assumed
     - Controller
     - At the pins, 100 MHz
   * - tRCD, ACTIVE to READ or WRITE
     - 15 ns
     - ``T_RCD`` = 3
     - 4 cycles, 40 ns
   * - tRP, PRECHARGE to ACTIVE or REFRESH
     - 15 ns
     - ``T_RP`` = 3
     - 4 cycles, 40 ns
   * - tRAS, ACTIVE to PRECHARGE, minimum
     - 37 ns
     - the stop's timer of 5
     - 10 cycles, 100 ns
   * - tRAS, maximum
     - 120 us
     - ``REFRESH_INTERVAL`` = 750
     - rows close for every refresh, under 8.2 us
   * - tRC, ACTIVE to ACTIVE in one bank
     - 60 ns
     - tRAS and tRP
     - 14 cycles, 140 ns
   * - tRRD, ACTIVE to ACTIVE in another bank
     - 14 ns
     - ``T_RCD`` = 3
     - 4 cycles, 40 ns
   * - tRFC, REFRESH to the next command
     - 66 ns
     - ``T_RFC`` = 7
     - 8 cycles, 80 ns
   * - tWR, last WRITE to PRECHARGE
     - 14 ns
     - ``T_WR`` = 2
     - 4 cycles, 40 ns
   * - tMRD, LOAD MODE to the next command
     - 2 cycles
     - ``T_MRD`` = 2
     - 4 cycles
   * - tXSR, CKE high to the first command
     - 67 ns
     - ``CKE_WAIT`` = 100
     - 101 cycles, 1,010 ns

A row opened ahead and a stop at once give the shortest tRAS. The stop is
decided 2 cycles after the ACTIVE, and its timer of 5 puts the precharge 8
cycles after the stop. CKE rises with a state change and not with a
decision, so the first command follows it by ``CKE_WAIT`` + 1 cycles.

Merge comparators
-----------------

The merge's size follows from its comparators (see `Release pipeline`_).
Every pair of the eight streams is compared three times, head against head
and each next entry against the other head, 84 comparisons in all. A next
entry that counts has the upper timestamp bits of its head, so each pair
compares its upper bits (47:24) once, for less than on 12 carry cells and
for equality on about 8 LUTs, and each of its three comparisons adds a
less-than of the low bits (23:0) on 12 carry cells. The core bits need no
compare, because the lower stream goes first on equal timestamps. Each of
the 16 bounds is also compared with the release key, its stream's upper bits
once on 12 carry cells and its low 27 bits on 14. That makes
:math:`28 \times 48 = 1{,}344` carry cells for the pairs and
:math:`8 \times 40 = 320` for the release key. The results (168 order bits
and 104 flags) are registered three times, 816 flip-flops with one voter
each.

The compare stage also classifies two entries of every stream and picks its
operands by the choice of the cycle, about 4,200 LUTs for the eight streams,
and the output stage picks the released record, about 1,100. Each of the
three control copies takes about 1,500 LUTs for its choice and next state,
most of them for picking the chosen stream's key, and the registers of all
triplicated groups with their voters about 4,200. With the stall timers and
counters, the merge is expected near 18,000 LUTs and 2,000 carry cells (the
counters' carry cells included), against the customer's estimate of 4,000
for the whole merge, and its out-of-context run records the figure. The
design is neither padded nor cut to meet the estimate.

Trace frame
===========

Lanes and edges
---------------

The port has 16 data lanes ``trace_lane[15:0]`` and one frame-control lane
``trace_frame``, all sampled on both edges of ``trace_clk``. One trace clock
(one beat) carries 4 bytes, and a frame is 4 beats, 16 bytes, over 8 edges.
Number the edges of a frame 0 to 7, so that edge :math:`e = 2b` is the rising
edge of beat :math:`b` and edge :math:`2b + 1` its falling edge.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Edge of beat b
     - Lanes 7:0
     - Lanes 15:8
     - ``trace_frame``
   * - rising
     - byte 4b
     - byte 4b + 1
     - 1 for b = 0, else 0
   * - falling
     - byte 4b + 2
     - byte 4b + 3
     - 1 for b = 0, else 0

Lane :math:`i` carries bit :math:`i` of its byte (bit :math:`i - 8` on lanes
15:8). Over the 8 edges of a frame, lane :math:`i < 8` therefore sees bit
:math:`i` of bytes 0, 2, 4, ..., 14, and lane :math:`i \ge 8` sees bit
:math:`i - 8` of bytes 1, 3, ..., 15. The frame-control lane shows the pattern
1,1,0,0,0,0,0,0 over the 8 edges, and its two 1s mark beat 0.

Source ID
---------

Byte 0 is the source ID.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Byte 0
     - Frame
   * - 0x00 to 0x07
     - core frame: bytes 1 to 15 are the next 15 bytes of that core's packet
       stream, in order
   * - 0xFF
     - idle or training frame, never written to the frame FIFO
   * - any other value
     - frame error: the frame is discarded and counted in the frame error
       counter

Idle and training frames
------------------------

An idle frame carries the pattern :math:`s = 1,1,0,1,0,0,0,1` on every data
lane over the 8 edges. Its bytes are, in hex::

   FF FF FF FF 00 00 FF FF 00 00 00 00 00 00 FF FF

Every rotation of :math:`s` is distinct, so each lane can find its bit offset
in the frame alone. The processor sends idle frames whenever it has no trace,
and at least 2,048 idle frames (82 us) after its trace clock starts (assumed).
The same frame is used for training and for checking lanes in traffic.

Input sampling
--------------

Each of the 17 lanes passes a ``DELAYF`` input delay (128 taps, 25 ps per tap
in the simulation model, 3.2 ns in all) and is then sampled by three fabric
registers on the rising edge and three on the falling edge of ``trace_clk``.
The lane path is kept in three copies from here to frame assembly. Each copy
votes the three samples of each edge, shifts them into its own history
register and applies its own bit slip of 0 to 7 edges, which delays the lane
so that its pattern lines up with the frame-control lane. Lanes arrive skewed
by up to 4 UI (20 ns) plus a fraction of a UI, within the slip range. The slip
settings and the beat count are triplicated as well.

The copies meet at frame assembly. The source ID (byte 0) is taken into its
three copies straight from the three beat copies, and the payload bytes are
voted bit by bit and given byte parity there. Parity cannot be formed earlier,
because the bits of one byte come from eight lanes with different slips. An
upset in an input, history or beat register, or in one copy of a slip
setting, therefore reaches one copy only and is voted out. These registers
are part of the fault-injection campaign. The tap setting held inside the
``DELAYF`` cannot be triplicated and is the one unprotected element of the
capture path (see the known-issues list).

Lane training
-------------

Training sets the tap and bit slip of every lane from idle frames. The taps of
a ``DELAYF`` can only be reset to their initial value and stepped, so they are
moved only during training, and training runs only while every stream is
closed. It runs after configuration, when the trace domain leaves reset after
a trace clock loss, and when you write the training command. A training
command first closes every stream with an OPEN_GAP(FRAME_LOSS), because no
frames are written while training runs.

One sweep engine with triplicated state trains the 17 lanes in turn, data
lanes 0 to 15 and then the frame-control lane. The engine moves in steps of
two clocks. It decides in the first clock of a step, from its vote and from
terms registered a clock earlier, and applies the decision in the second, so
no path of ``trace_clk`` carries a whole decision. A lane passes a check when
its last ten edges show a rotation of its pattern (:math:`s` for a data lane,
1,1,0,0,0,0,0,0 for the frame-control lane). The lane is checked on every
clock. For each lane the engine:

1. waits 4 steps at tap 0 so that the lane's check window fills,
2. steps the tap from 0 to 127 with one MOVE pulse a step, and books the two
   checks of every step against the tap of 4 steps earlier, because a check
   covers five clocks and its window ends about six clocks after the tap was
   loaded. The sweep takes 132 steps,
3. notes the first and the last failing tap. The 128 taps span less than a UI
   (3.2 ns against 5 ns in the simulation model), so the failing taps form one
   run at most, and the lane is set to the centre of the wider passing side,
   or to tap 64 when no tap failed,
4. stores that tap and hands the lane to the mover in one step, then starts on
   the next lane.

The mover is a second, triplicated counter that takes a swept lane to its tap
while the engine sweeps the next lane. It reaches tap :math:`t` the shorter
way, down from tap 127, or up after a reset of the delay to tap 0, with one
MOVE pulse a step after a first step that sets DIRECTION or LOADN. This
takes at most 64 steps, half a sweep, so the mover is always free when the
engine hands it the next lane, and only the last lane's move adds to the
training time.

Before the first lane the engine waits until one data lane has passed 16
checks in a row at tap 0, after its window has filled, trying the data lanes
in turn, because taps checked while core frames are on the port fail and
shift the centre. It stops waiting after 256 steps (512 clocks). After the
last lane has reached its tap, the engine checks every lane at its tap and
notes the edge at which its pattern starts, cuts the circle of edges at its
widest gap, so that the lane after the gap is taken as the latest, then checks
every lane once more and sets its slip from its edge relative to the cut.
After 4 more steps it finds the frame-control pattern (at most 3 steps) and
checks the frame-control lane and the idle frames over 32 clocks. A frame is
compared with the idle pattern only if its source ID was taken after frame
control was found, because the frame that spans the new beat count is a mix of
two frames. Training then passes and frames are written. A lane that shows no
pattern within 32 steps at its tap, a frame-control lane that is not found
within 32 steps, or an error in the final check fails the attempt. The attempt is counted and
training starts again from the first lane.

When OVERRIDE_ENABLE is set, the engine skips the sweep and hands every lane
to the mover with its LANE_OVERRIDE tap, one lane after the other, stores the
tap and slip, then finds frame control and checks as above. The data-lane
idle check is not applied then.

.. list-table::
   :header-rows: 1
   :widths: 52 16 12 20

   * - Step
     - Clocks
     - Times
     - Clocks in all
   * - reset the delays and wait for idle frames, shortest
     - 4 + 26
     - 1
     - 30
   * - wait at tap 0, sweep, store the tap
     - 8 + 264 + 2
     - 17
     - 4,658
   * - reach the last lane's tap, longest
     - 130
     - 1
     - 130
   * - note each lane's pattern edge
     - 10
     - 17
     - 170
   * - cut and check each lane for its slip
     - 2, 10
     - 1, 17
     - 172
   * - find frame control, longest, and check
     - 8 + 6 + 34
     - 1
     - 48
   * - total, longest with idle frames from the start
     -
     -
     - 5,208

At 10 ns a clock, training takes at most 52.1 us when idle frames are on the
port from its start. The sweep is now the whole of the time that depends on
the lanes, because every move but the last is hidden behind the next sweep.
The unit tests measured 51.7 to 52.1 us.

After a clock start, training can begin only when the trace domain leaves
reset. In the image the capture unit's clock monitor releases it, and lights
``led[1]`` again, once the clock has run for its steady time of 63 toggle
edges of 80 ns (5.0 us). TRACE_STEADY_TIME is a setting of the supervisor,
which is not in the image. Once it is, the trace domain leaves reset only
when the supervisor's hold after the loss (see `Resets`_) has ended too.
With the toggle edge,
the synchronizers and the reset release, training begins about 5.1 us after
the clock starts (5.1 us in the top-level case ``clock_return_training``), and
it ends at most :math:`5.1 + 52.1 = 57.2` us after the clock starts. The
processor sends 2,048 idle frames, 81.9 us, after its clock starts (assumed,
see `Assumptions`_), so training ends at least 24.7 us before the first core
frame can arrive. The margin covers a steady time of up to 29.7 us, or a
processor that sends as few as 1,430 idle frames. A training
command in traffic has no such bound, because it first waits for idle frames.

The tap and slip of every lane (LANE_SETTING) are kept through a trace reset
by register, together with a flag that a training has passed with them. They
have a reset of their own, which is asserted at configuration and by the
clock monitor's loss request, so a clock loss clears them along with the
trace domain and a reset by register does not. Each training copy takes this
reset from a synchronizer chain of its own, and each lane of a copy releases
its tap and slip from its own flip-flop one clock after that chain. An upset
in a chain or a release flip-flop therefore clears the settings of one copy,
which the other two restore. The training command and a
failed attempt clear the flag. When the trace domain leaves reset with the
flag set, the engine does not train. It keeps LOADN high and moves no tap,
waits 4 steps, finds the frame-control pattern and checks it over 32 clocks as
at the end of training. This took 48 clocks (0.48 us) after the release in
traffic on seeds 1 to 3 of ``make test-training`` (commit e6506da). It works in
traffic as well as on idle frames, because the frame-control lane carries its
pattern in every frame. The data lanes are checked only on the idle frames
that arrive in the 32 clocks, so in dense traffic the check may rest on the
frame-control lane alone. A core frame is never compared with the idle
pattern. If the pattern is not found or the check fails, the attempt fails and
training runs.

Lane checking in traffic
------------------------

While frames flow, the frame-control lane is checked on every frame against
1,1,0,0,0,0,0,0, and every data lane is checked against :math:`s` on every idle
frame. A lane that differs is counted in its lane error counter and its
failure flag is set. Taps are never moved in traffic. You retrain a failing
lane with the training command.


Frame FIFO and deformatter
==========================

Frame FIFO word
---------------

The frame FIFO carries core frames from ``trace_clk`` to ``decode_clk``. It is
512 words of 144 bits (4 EBR), each word two SECDED(72,64) halves.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Data bits
     - Field
   * - 127:124
     - kind: 0 to 7 core frame (the source ID), 0xF loss notice
   * - 123:120
     - zero
   * - 119:0
     - core frame: payload bytes 1 to 15, byte :math:`k` at bits
       :math:`8(k-1)+7 : 8(k-1)`. Loss notice: bits 7:0 are the mask of cores
       whose frames were dropped, the rest is zero.

The stored word is ``{c_hi, data[127:64], c_lo, data[63:0]}``, where ``c_lo``
and ``c_hi`` are the SECDED check bits of the two data halves. Idle frames are
not written. The kind is protected by SECDED inside the FIFO and held in three
copies on either side of it.

Frame assembly forms each beat's share of the SECDED check bits from the
voted beat and stores it beside the beat's bytes. At beat 0 of the next frame
it adds the core's share, and it offers the word to the FIFO from beat 2 until
the next beat 0, three clocks. A frame not taken by then is dropped. An upset
of a stored byte or check bit therefore reaches the FIFO as a single-bit
error, which the deformatter corrects.

The FIFO's ready and valid flags are registers, so that no write or read
enable waits for a pointer compare. Ready is set only while at least two words
are free as the write side sees the read pointer, so a word written in one
clock still leaves room for the next. The writer can therefore see the FIFO
full with 511 words in it, and 511 frames are always taken. Valid is worked
out from the read pointer and the pointer one word ahead, so it drops in the
clock after the last word is read and no word is left behind. A new word
reaches the read side one decode clock later than with unregistered flags.

When the FIFO is full, the write side drops the frame and sets the core's bit
in a loss mask. As soon as there is room it writes a loss notice carrying the
mask, before any later frame, and clears the mask.

Deformatter
-----------

The deformatter reads one frame at a time and hands it to the parser named by
its kind as two beats, bytes 1 to 8 (count 8) and bytes 9 to 15 (count 7), one
beat per decode cycle. The kind is held in three copies from frame assembly to
the parser select, and each deformatter copy drives the valid, the beat count
and the close request of one of the parser's three control copies.

On a loss notice the deformatter closes every stream in the mask with cause
FRAME_LOSS. On an uncorrectable word it cannot know the owner, so it closes
every stream with cause FRAME_LOSS. A closed stream stays closed until the
parser's next SYNC.

When the trace clock monitor trips (see `Clock-loss detection`_), the
deformatter closes every stream with cause CLOCK_LOSS. The close takes effect
only after every frame that was written to the frame FIFO before the clock
stopped has been parsed. A frame whose bits were still in the input sampling
and bit slip pipeline when the clock stopped is lost, because no later clock
edge pushes it through, and it falls into the CLOCK_LOSS range. With lanes
skewed by up to about 21 ns, this can be the last frame or two before the
stop. A processor that must not lose trace at a stop sends idle frames for
its last few trace clocks.

A CLOCK_LOSS close that finds an earlier close of a stream still waiting for
its parser takes it over, so the parser writes CLOCK_LOSS unless it has
already taken that close. A later FRAME_LOSS leaves a waiting CLOCK_LOSS as it
is.


Packet format
=============

Each core's stream is a sequence of packets. A packet is a header byte and its
payload, at most 8 bytes in all. Multi-byte values are little-endian (the first
payload byte is the least significant).

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 54

   * - Header
     - Name
     - Length
     - Meaning
   * - 0x00
     - PAD
     - 1
     - filler, no record
   * - 0x11 to 0x14
     - ADDRESS
     - 1 + n
     - the n = hdr[2:0] payload bytes replace the low n bytes of the current
       address, and one ADDRESS record is emitted
   * - 0x21 to 0x26
     - TIMESTAMP
     - 1 + n
     - the n = hdr[2:0] payload bytes replace the low n bytes of the current
       48-bit timestamp, with no record
   * - 0x3A C5 5C A3, then 4 bytes
     - SYNC
     - 8
     - alignment pattern and the full 32-bit address. Must be followed at
       once by a full TIMESTAMP (0x26 and 6 bytes)
   * - 0x40
     - OVERFLOW
     - 1
     - the processor's trace FIFO spilled. Data since the previous packet is
       lost
   * - any other
     - reserved
     - 
     - decode error

A SYNC and its TIMESTAMP are 15 bytes, and packets may straddle beats and
frames. Every record takes the current timestamp. The 48-bit timestamp counts
ticks of 10 ns, one trace-clock cycle. Every live core sends a TIMESTAMP
packet at least every 2 us (assumed).

Parser
------

One parsing engine decodes the eight streams. It keeps a context for every
core, and in this document "the parser" of a stream means that stream's
context and the engine's work on it. The engine writes one core's records into
its bank in a cycle, up to 4 records.

Every beat from the deformatter passes a pipeline of 12 stages. The engine
keeps each core's last 8 stream bytes and puts them in front of the beat, so
that a packet split across beats and a SYNC pattern begun in an earlier beat
are in view. From these 16 bytes it works out where the beat's packets begin
for every state in which the core can enter the beat, and the state in which
the core then leaves it. A core enters a beat in sync with its next header 0
to 7 bytes into the beat, waiting for the pattern of a SYNC whose header lies
up to 8 bytes back, or hunting from byte 0 to 8, which makes 25 entry states.
These results depend only on the beat and the bytes before it. The only step
that depends on the core's past is the choice of one result by the state that
the core's previous beat left, and it takes one cycle, so the beats of one
core follow each other without a gap.

A packet is listed in the beat that brings its last byte, and a SYNC in the
beat that brings the header byte after it. PAD bytes and the bytes dropped
while hunting are not listed, so a beat lists at most 10 packets. The beat's
16 bytes and its packet list are written into one of three row slots. In each
cycle the packet step takes up to 3 packets of one core from the head row,
and from the row after it when that row belongs to the same core. The second
packet of a cycle must be 5 bytes or shorter and the third 3 bytes or shorter,
a SYNC is taken only as the first packet, a full TIMESTAMP as the first packet
allows only one more, and no packet follows a decode error in the same cycle.
Every group of packets therefore yields at most 4 records, TIMEBASE and GAP
included. The bytes of the packets are read from the row slots a cycle later.
Each row stays at the head for at least one cycle, and the pipeline stops
taking beats while the three slots are full. The resulting cycles per frame
are derived under `Parser cycles per frame`_.

A close request is taken in a cycle without a beat and passes the pipeline
as an entry of its own, behind every beat that the core sent before it.

Every value that steers parsing is held in three copies or checked in the
cycle of use. A header byte whose input parity fails is treated as a reserved
header. The checks inside the engine, and what the engine does when one
fails, are these:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Value
     - Check
     - On a failure
   * - table stages ahead of the walk step (walk tables and walk ends)
     - a parity bit per stage, checked as the beat enters the walk step's
       stage
     - the walk step is withheld, and the beat passes the table stages again
       from its bytes with the six beats behind it. The parser takes no beat
       for 8 cycles.
   * - rows and walk ends in the walk step's stage
     - a parity bit each, checked where they are read
     - the value is read from a second register loaded beside the first
   * - header class of every byte position
     - found from the byte when the beat enters the table stages, and carried
       beside the bytes to the packet list
     - the list takes the class from the byte while the byte's parity holds,
       and from the carried class otherwise
   * - packet list entry (position and class)
     - a parity bit, checked when the group is read
     - the packet becomes a decode error
   * - slot select of each picked packet
     - three copies
     - masked
   * - placed timestamps
     - byte parity, checked where the records are built
     - the byte is taken from a second register loaded beside the first

The group's headers come from the list entries, so the header byte in a row
slot steers nothing. A byte that failed its parity before one of these
registers fails in both registers, and the bank marks its record. The
records on the bank write port leave the parser's registers directly, so the
bank's check of their parity is the last one. The 8 cycles of a retake count
only cycles in which the pipeline moves, and the frame FIFO bridges them.

The entry state of every core, the stage tags, the row slots' packet counts
and cores, the packet step's position, each stream's state and its upper
timestamp bytes are held in three copies, and each copy takes its next value
from its own vote. The carried bytes, the lower timestamp bytes, the address
and the range start of an open gap carry byte parity.

Until the first capture start after the decode domain leaves reset, every
parser drops its bytes. From then on, a parser that is out of sync hunts for
the pattern 3A C5 5C A3 at every byte position and accepts it only if the byte
8 positions after the pattern start is 0x26. Bytes dropped while hunting are
counted. Once the SYNC and its TIMESTAMP are complete, the parser writes into
its bank a TIMEBASE and the SYNC if its stream has not been closed since the
decode domain left reset, and a TIMEBASE, a GAP and the SYNC at every later
resume. A reset in a running capture leaves the stream closed (see
`Decode-domain reset`_).

In sync, the following are decode errors: a reserved header, a 0x3A header not
followed by C5 5C A3, a SYNC not followed at once by a full TIMESTAMP, and a
TIMESTAMP that would move the timestamp backwards, the TIMESTAMP of a SYNC
included. Only the full TIMESTAMP of a SYNC found while hunting sets the
timestamp without that check. A decode error is counted.

Each event below closes the stream with an OPEN_GAP: DECODE_ERROR for a
decode error, OVERFLOW for an OVERFLOW packet, BANK_FULL when the bank is
full, and the requested cause for a close request from the deformatter. How
the parser goes on depends on whether it can still trust the packet
boundaries:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Then the parser
   * - reserved header, bad SYNC pattern, SYNC without its TIMESTAMP, close
       request
     - has lost packet alignment and hunts byte by byte from the byte after
       the failing header
   * - OVERFLOW packet, backward TIMESTAMP or SYNC, bank full
     - keeps packet alignment, decodes packets but writes no record until
       the next SYNC

The parser acknowledges a close request as soon as the close enters its
pipeline, and writes the OPEN_GAP when the close has passed it. A close
request to a parser whose stream is already closed writes nothing.

The parser tracks bits 47:24 of the last record it wrote. Before any record
whose bits 47:24 differ from that value, an OPEN_GAP included, and directly
after each SYNC's timestamp is known, it writes a TIMEBASE carrying bits 47:24.

The parser's watermark is its current timestamp. It is valid in every cycle
in which the stream is open, and it can drop at a SYNC that reopens the
stream.

Decode-domain reset
-------------------

The capture unit keeps running while the decode domain is reset, but every
record that the decode domain holds is lost: the frames in the frame FIFO,
the parsers' unfinished packets, the banks, the merge, the trigger unit and
the record FIFO. The records that a core sends while the domain is in reset,
and until its first SYNC after the reset, are lost as well. The buffer shows
the loss as a GAP on every enabled core.

When the decode domain leaves reset with a capture running, the parser of
every enabled core closes its stream without writing a record. This happens
in the cycle in which the trigger unit arms again, two decode cycles after
the end of the reset, once the running flag has crossed. The parser hunts for
a SYNC as after any loss of packet alignment, and at the stream's first SYNC
after the reset it writes these records into its bank, in this order and all
keyed at that SYNC's timestamp:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Record
     - Payload
   * - TIMEBASE
     - bits 47:24 of the SYNC's timestamp
   * - GAP
     - range start 0
   * - SYNC
     - the SYNC's address

The range start is 0 because the reset has cleared the last timestamp that
the stream showed. The lost range of that core starts after its last record
before the reset, which you find earlier in the buffer, and ends at the GAP.

The merge treats the end of the reset as a capture start (see `Capture start
and forwarding`_). It waits for every enabled core as at capture start, with
the join timeout counted from the end of the reset, and each stream joins at
its GAP. Nothing is released until every enabled stream has joined or the
timeout has expired, and the release key starts again from zero. The merge
releases each GAP at its SYNC's key with range start 0, as it does for every
GAP when no OPEN_GAP was released for that core since the start.

The buffer stays in nondecreasing key order across the reset. A record was
released before the reset only once every live stream had shown a larger key
(its head or its watermark), and each stream's records after the reset come
later in its stream than that key. Two cases break the order, because the
release key that would have discarded the older records is lost: a stream that was closed at the reset and resumes with
a SYNC older than records already released, and a processor whose timestamps
were reset meanwhile.

The parser writes no OPEN_GAP for a decode reset. In the join wait the merge
pops a parser OPEN_GAP at the head of a WAIT_JOIN stream without releasing it
(see `Release pipeline`_), so such a record would never reach the buffer, and
the group that completes a SYNC can already fill the four write slots. The
buffer therefore does not name the cause. A GAP with range start 0 marks a
stream that resumed without an OPEN_GAP of its own since the start: after a
decode reset, after a join timeout, or when the stream was closed before the
capture start.

A host command given in the first decode cycles after the reset waits until
the trigger unit has armed again. The trigger unit keeps the key of the last
released record through the reset, because the start that ends the reset
does not clear it. The command's TRIGGER therefore takes the key of the last
ADDRESS, SYNC, GAP or OPEN_GAP written before the reset and is written ahead
of every record after the reset, in key order.


Records
=======

Every record is 64 bits. The same format is stored in the banks, passed to the
capture unit, written to SDRAM and sent to the host.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - kind
     - 0 ADDRESS, 1 SYNC, 2 TIMEBASE, 3 GAP, 4 OPEN_GAP, 5 TRIGGER, 6 EPOCH,
       7 to 15 reserved
   * - 59:57
     - core
     - source core 0 to 7
   * - 56
     - mark
     - set when a parity check or an uncorrectable word touched the record
   * - 55:32
     - time
     - bits 23:0 of the 48-bit timestamp
   * - 31:0
     - payload
     - by kind, below

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Kind
     - Payload
   * - ADDRESS
     - the full 32-bit address
   * - SYNC
     - the full 32-bit address
   * - TIMEBASE
     - [23:0] timestamp bits 47:24. [31] 1 for the capture unit's block
       TIMEBASE, 0 for every other. [30:24] zero.
   * - GAP
     - bits 31:0 of the range start (the timestamp of the OPEN_GAP that
       opened the range)
   * - OPEN_GAP
     - [31:28] cause, [27:0] zero
   * - TRIGGER
     - [31:28] source (1 error line, 2 watchdog line, 3 address match,
       4 ordered pair, 5 host command), [27] 1 for a match that a parity
       failure left undecided (the record is marked), [26:0] zero
   * - EPOCH
     - epoch number. The first EPOCH after a capture start carries 1. Time
       and core are 0.

Ordering key
------------

The ordering key of a record is ``{timestamp[47:0], core[2:0]}``, 51 bits.
Ties between cores are broken by core number, so the merged stream depends
only on the eight input streams and not on arrival timing. Records of one core
with the same timestamp keep their order of emission.

TIMEBASE records
----------------

Three units write TIMEBASE records:

* Each parser writes one into its own bank as described under `Parser`_. The
  merge folds it into that stream's key and never releases it.
* The merge writes one before a released record whose bits 47:24 differ from
  the previous released record's, and before the first record after capture
  start or after an EPOCH. Its time and core are those of that next record,
  and its payload[23:0] that record's bits 47:24. The trigger unit writes one
  in the same form before the first record it forwards after a capture start,
  unless that record is itself a TIMEBASE. It is marked while the unit's
  upper bits are in doubt (see `Trigger and filter`_).
* The capture unit writes a block TIMEBASE (payload[31] = 1, core 0) as the
  first word of every 1,024-word block of the SDRAM buffer, just before the
  first record of that block, so a held buffer always ends with a record. Its
  time and upper bits are those of the last record written. They are zero in
  the first block of a capture, and they restart from zero after an EPOCH.
  It is marked while its time or upper bits are in doubt (see `Record
  path`_).

A reader of the buffer therefore finds the full timestamp of every record from
the nearest TIMEBASE before it, starting at the oldest complete block.

Gap causes
----------

.. list-table::
   :header-rows: 1
   :widths: 8 22 30 40

   * - Code
     - Cause
     - Written by
     - When
   * - 1
     - OVERFLOW
     - parser
     - OVERFLOW packet from the processor
   * - 2
     - BANK_FULL
     - parser
     - fewer than 12 free bank entries
   * - 3
     - STALL
     - merge
     - watermark has not advanced for the stall limit
   * - 4
     - CLOCK_LOSS
     - parser, on close request
     - trace clock lost
   * - 5
     - DECODE_RESET
     - parser
     - close command (PARSER_COMMAND)
   * - 6
     - DECODE_ERROR
     - parser
     - decode error in sync
   * - 7
     - FRAME_LOSS
     - parser, on close request
     - frame FIFO overflow, uncorrectable frame FIFO word, lane training,
       trace domain reset by register
   * - 8
     - BANK_UNCORRECTABLE
     - merge
     - uncorrectable bank word at a head

An OPEN_GAP is keyed at the last timestamp its stream showed, with that
stream's core. The merge's OPEN_GAP(STALL) is keyed at the stream's watermark,
and its OPEN_GAP(BANK_UNCORRECTABLE) takes the release key's timestamp (see
`Uncorrectable head`_). The range an OPEN_GAP opens ends at the stream's next
GAP. A GAP is keyed at the larger of the resuming record's key and the merge's
release key. A GAP or OPEN_GAP that is raised to the release key takes its
timestamp and keeps its own core (see `Discard`_).


Stored words
============

SECDED(72,64)
-------------

Every stored word (banks, FIFOs, event log, SDRAM, host link RAMs) is 64 data
bits and 8 check bits, a Hsiao code. The stored word is ``{c[7:0], d[63:0]}``
(check bits in 71:64).

The column of data bit :math:`i` is the :math:`i`-th entry of this list: the
56 eight-bit values of weight 3 in increasing order, followed by the first 8
values of weight 5 in increasing order. Check bit :math:`c[j]` is the XOR of
every data bit whose column has bit :math:`j` set.

.. list-table:: Data bit columns (bit: column, hex)
   :widths: 12 12 12 12 12 12 12 12

   * - 0: 07
     - 1: 0B
     - 2: 0D
     - 3: 0E
     - 4: 13
     - 5: 15
     - 6: 16
     - 7: 19
   * - 8: 1A
     - 9: 1C
     - 10: 23
     - 11: 25
     - 12: 26
     - 13: 29
     - 14: 2A
     - 15: 2C
   * - 16: 31
     - 17: 32
     - 18: 34
     - 19: 38
     - 20: 43
     - 21: 45
     - 22: 46
     - 23: 49
   * - 24: 4A
     - 25: 4C
     - 26: 51
     - 27: 52
     - 28: 54
     - 29: 58
     - 30: 61
     - 31: 62
   * - 32: 64
     - 33: 68
     - 34: 70
     - 35: 83
     - 36: 85
     - 37: 86
     - 38: 89
     - 39: 8A
   * - 40: 8C
     - 41: 91
     - 42: 92
     - 43: 94
     - 44: 98
     - 45: A1
     - 46: A2
     - 47: A4
   * - 48: A8
     - 49: B0
     - 50: C1
     - 51: C2
     - 52: C4
     - 53: C8
     - 54: D0
     - 55: E0
   * - 56: 1F
     - 57: 2F
     - 58: 37
     - 59: 3B
     - 60: 3D
     - 61: 3E
     - 62: 4F
     - 63: 57

Equivalently, :math:`c[j]` is the parity of ``d & M[j]``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check bit
     - Mask M[j] (hex)
     - Data bits in it
   * - c[0]
     - DF04225844B12CB7
     - 28
   * - c[1]
     - EF0844A88952555B
     - 28
   * - c[2]
     - F710893112649A6D
     - 28
   * - c[3]
     - 7B2111C22388E38E
     - 27
   * - c[4]
     - BD421E043C0F03F0
     - 27
   * - c[5]
     - 3E83E007C00FFC00
     - 26
   * - c[6]
     - C0FC0007FFF00000
     - 23
   * - c[7]
     - 00FFFFF800000000
     - 21

On a read the syndrome is the recomputed check bits XOR the stored ones.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Syndrome
     - Outcome
   * - zero
     - no error
   * - equal to the column of data bit i
     - data bit i is flipped back (corrected)
   * - weight 1
     - a check bit is wrong, the data is used as read (corrected)
   * - any other
     - uncorrectable

Every double-bit error gives a syndrome of even weight and is therefore
reported as uncorrectable. Test vectors:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Data (hex)
     - Check bits (hex)
   * - 0000000000000000
     - 00
   * - 0000000000000001
     - 07
   * - 8000000000000000
     - 57
   * - 8000000000000001
     - 50
   * - 0123456789ABCDEF
     - 42
   * - FFFFFFFFFFFFFFFF
     - D8

Corrected and uncorrectable words
---------------------------------

A corrected word is used with its corrected data and counted. Where it is
passed on to another store it is encoded afresh. An uncorrectable word is
counted and handled by its reader:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Store
     - Uncorrectable word
   * - frame FIFO
     - every stream is closed with FRAME_LOSS
   * - reorder bank
     - see `Uncorrectable head`_
   * - record FIFO, readout FIFO, SDRAM
     - the 72 stored bits are passed on unchanged, so the next reader finds
       the word uncorrectable again. The host sees it flagged in the block
       datagram. The capture unit takes neither a trigger position nor a
       timestamp from such a word.
   * - event log
     - the entry is returned with the uncorrectable flag set
   * - host link RAMs
     - the frame or reply is dropped and counted

The SDRAM scrubber writes back only corrected words.

Datapath parity
---------------

A 64-bit record on a datapath register carries even parity per byte,
``par[i] = ^data[8i+7:8i]``, 8 bits. A 48-bit watermark carries 6 such bits.
A unit that checks a record and finds the parity wrong sets the record's mark
bit when the record leaves it. A unit that writes a record into a store checks
its parity in the same cycle and encodes the SECDED check bits after setting
the mark.

A value that steers parsing or ordering (source ID, header byte and length,
head key, next-entry key, watermark, upper timestamp bits) is either held in
three copies or checked in the cycle it is used, with the decision withheld
and the value read again from its protected source when the check fails.


Unit interfaces
===============

The boundaries between the decode units come first, and all their signals
are in the ``decode_clk`` domain. The supervisor, the register target and the
host link span clock domains and follow with the clock of each signal.

Every boundary between two units is registered on both sides, so that no
combinational path runs through the logic of two units. A signal that crosses
a boundary leaves a flip-flop (or the voter of a triplicated register) in the
sending unit, and a handshake is also registered in the opposite direction.
Where the sending unit has no such register, a skid buffer is placed at the
boundary. The skid buffer holds an output register and one skid register,
passes one word per cycle when the receiver is always ready, and presents
``out_valid`` and ``in_ready`` straight from its control register, which is
triplicated. Its data registers carry the byte parity that comes in with the
word.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Boundary
     - Registered by
   * - deformatter to parser
     - the deformatter's held frame and close flags, the parser's beat count
       and close flags. Each copy of ``in_valid_tmr`` comes from its own
       copy of the held flags
   * - parser to bank
     - the parser's write and watermark registers, the bank's free count
   * - bank to merge
     - the bank's head, next-entry and watermark registers. ``pop`` is not
       registered (see below)
   * - merge to trigger and filter
     - the merge's output register, and the trigger unit's input skid
       buffer for ``out_ready``
   * - trigger and filter to record FIFO
     - the trigger unit's output skid buffer
   * - stream states and banks to trigger and filter
     - a triplicated register in the core that holds "no enabled stream is
       LIVE and every bank is empty"

The pop from the merge to a bank is the one exception. The merge issues it in
the cycle of its release choice, because a stream must be able to release on
consecutive cycles, and a registered pop would let a stream release at most
every other cycle.

Deformatter to parser
---------------------

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Signal
     - Direction
     - Meaning
   * - ``in_valid_tmr[2:0]``
     - to parser
     - three copies of "this beat is for parser p", each from its own copy of
       the source ID
   * - ``in_bytes[63:0]``
     - to parser
     - beat bytes, first stream byte in bits 7:0
   * - ``in_parity[7:0]``
     - to parser
     - byte parity of ``in_bytes``
   * - ``in_count[3:0]``
     - to parser
     - valid bytes in the beat, 8 or 7
   * - ``in_ready``
     - from parser
     - the parser takes the beat in this cycle
   * - ``close_req``, ``close_cause[3:0]``
     - to parser
     - close the stream now with this cause (FRAME_LOSS, CLOCK_LOSS,
       DECODE_RESET)
   * - ``close_ack``
     - from parser
     - the close is done (OPEN_GAP written, or the stream was closed)

The parser votes the three valid copies. A beat is transferred in a cycle in
which the vote and ``in_ready`` are both 1. ``close_req`` and ``close_ack``
form a four-phase handshake: the request stays high, with its cause, until the
acknowledgement rises, and the acknowledgement stays high until the request
falls. The one change of cause while the request waits is the takeover by
CLOCK_LOSS (see `Deformatter`_), and the parser writes the cause of the cycle
in which it takes the close.

Parser to bank
--------------

The eight banks take their records from one record bus, because the parser
writes one core's records in a cycle. Each core has its own write count, which
acts as the write strobe of its bank, and its own watermark and free count.
The parser drives the same records on a port for every core from one
register, and eltanin_core connects the first of these ports to the bus.

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Signal
     - Direction
     - Meaning
   * - ``wr_count[7:0][2:0]``
     - to bank array
     - records written into each core's bank this cycle, 0 to 4. At most one
       core has a count other than 0
   * - ``wr_record[3:0][63:0]``
     - to bank array
     - the records on the shared bus, packed, entry 0 first
   * - ``wr_parity[3:0][7:0]``
     - to bank array
     - their byte parity
   * - ``wm_in[47:0]``, ``wm_in_parity[5:0]``, ``wm_in_valid``
     - to bank, per core
     - watermark and its parity, valid in every cycle in which the stream is
       open
   * - ``bank_free[12:0]``
     - from bank, per core
     - free entries

Bank to merge
-------------

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Signal
     - Direction
     - Meaning
   * - ``head_valid``, ``head_record[63:0]``, ``head_parity[7:0]``,
       ``head_status[1:0]``
     - to merge
     - oldest entry, its byte parity and its decode status (0 ok,
       1 corrected, 2 uncorrectable)
   * - ``next_valid``, ``next_record[63:0]``, ``next_parity[7:0]``,
       ``next_status[1:0]``
     - to merge
     - the entry after the head, valid when at least two entries are queued
   * - ``after_valid``, ``after_record[63:0]``, ``after_parity[7:0]``,
       ``after_status[1:0]``
     - to merge
     - the entry after the next one, valid when at least three entries are
       queued
   * - ``pop``
     - from merge
     - remove the head. In the next cycle the next entry is the head and the
       entry after next is the next entry
   * - ``wm_out[47:0]``, ``wm_out_parity[5:0]``
     - to merge
     - watermark, delayed so that it never runs ahead of the records written
       before it
   * - ``empty``, ``level[12:0]``
     - to merge
     - number of entries, counted from the write port, and level 0

Merge to trigger and filter, and on to the record FIFO
------------------------------------------------------

Each stage hands on records with ``out_valid``, ``out_record[63:0]``,
``out_parity[7:0]`` and ``out_ready``. A record moves in a cycle in which
``out_valid`` and ``out_ready`` are both 1. The trigger and filter unit
takes the merged stream into its input skid buffer and hands its own stream
on from its output skid buffer. Its input skid buffer, compare register,
decision register and output skid buffer add four cycles between the merge
and the record FIFO when nothing stalls, and the rate stays one record per
cycle. The record FIFO carries records from
``decode_clk`` to ``sdram_clk``, 512 words of 72 bits (record and SECDED).
It checks ``out_parity`` as it writes a record, and hands each record on to
the capture unit with its byte parity (``rec_parity``), which the capture
unit checks as it encodes the record. A record that fails either check is
written with its mark set.

Supervisor ports
----------------

The supervisor is the target of the register bus (see the interface
description, section Register bus) and the bus side of the toggle pair of
every other domain. The index d of its target ports follows DOMAIN_RESET:
0 trace, 1 decode, 2 sdram, 3 eth_tx, 4 eth_rx.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Signal
     - Dir
     - Clock
     - Meaning
   * - ``bus_clk``, ``bus_rst``
     - in
     - bus
     - the supervisor's clock and reset
   * - ``bus_req``, ``bus_write``, ``bus_addr[15:0]``, ``bus_wdata[31:0]``
     - in
     - bus
     - an access from the register bridge
   * - ``bus_ack``, ``bus_err``, ``bus_rdata[31:0]``
     - out
     - bus
     - its answer
   * - ``target_request[d][2:0]``
     - out
     - bus
     - request toggle of domain d in three copies, each from its own
       flip-flop
   * - ``target_write[d]``, ``target_address[d][10:0]``,
       ``target_wdata[d][31:0]``
     - out
     - bus
     - ``bus_write``, ``bus_addr[10:0]`` and ``bus_wdata`` of the access,
       loaded as the request toggle changes and held until the next access
       to domain d
   * - ``target_acknowledge[d][2:0]``
     - in
     - d
     - acknowledge toggle in three copies, each through its own two-flop
       synchronizer
   * - ``target_rdata[d][31:0]``
     - in
     - d
     - read data, held by the target from its acknowledge toggle until its
       next answer
   * - ``domain_reset_request[d]``
     - out
     - bus
     - reset request of domain d (DOMAIN_RESET, DOMAIN_HOLD, trace clock
       loss)
   * - ``trace_clk`` to ``eth_rx_clk``, ``trace_rst`` to ``eth_rx_rst``
     - in
     - own
     - clocks and resets of the event counts. Each reset is also read
       through a two-flop synchronizer as the domain's reset status
   * - ``pll_a_locked``, ``pll_b_locked``, ``sdram_self_refresh``,
       ``merge_draining``
     - in
     - own
     - levels, each through a two-flop synchronizer
   * - ``vote_mismatch[5:0]``
     - in
     - d
     - bit d is high in each cycle of domain d in which a voter saw its
       copies differ, d as VOTE_MISMATCH (0 trace, 1 decode, 2 sdram, 3 bus,
       4 eth_tx, 5 eth_rx)
   * - ``ecc_corrected[15:0]``, ``ecc_uncorrectable[15:0]``
     - in
     - reader of m
     - bit m pulses for one cycle per corrected or uncorrectable word read
       from memory m, m as in the interface description's memory index
       table. Memories 0 to 8 are read in decode, 9 to 11 in sdram, and 12,
       14 and 15 in eth_tx. Memory 13 is the event log inside the
       supervisor, and bit 13 is taken in bus and added to the events the
       supervisor finds itself
   * - ``reload_n``
     - out
     - bus
     - low from an accepted RELOAD write until the next bus reset

Register target ports
---------------------

Each domain behind a toggle pair has a ``register_target`` in its own clock
between the supervisor's target ports and the unit's register block.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Signal
     - Dir
     - Clock
     - Meaning
   * - ``clk``, ``rst``
     - in
     - own
     - the unit's clock and domain reset
   * - ``request[2:0]``
     - in
     - bus
     - the supervisor's ``target_request[d]``, each copy through its own
       two-flop synchronizer, the three voted
   * - ``held_write``, ``held_address[10:0]``, ``held_wdata[31:0]``
     - in
     - bus, held
     - the supervisor's ``target_write[d]``, ``target_address[d]`` and
       ``target_wdata[d]``
   * - ``reg_req``
     - out
     - own
     - one cycle, within 3 cycles of a change of the request toggle
   * - ``reg_write``, ``reg_addr[10:0]``, ``reg_wdata[31:0]``
     - out
     - bus, held
     - the held fields, valid from ``reg_req`` until ``reg_ack``
   * - ``reg_ack``
     - in
     - own
     - the register block's answer, one cycle, in a later cycle than
       ``reg_req``
   * - ``reg_rdata[31:0]``
     - in
     - own
     - read data, valid with ``reg_ack``
   * - ``acknowledge[2:0]``
     - out
     - own
     - acknowledge toggle in three copies, each from its own flip-flop. It
       changes in the cycle after ``reg_ack``
   * - ``reply_rdata[31:0]``
     - out
     - own
     - ``reg_rdata`` of the access (0 after a write), loaded as the
       acknowledge toggle changes and held until the next answer
   * - ``vote_mismatch``
     - out
     - own
     - the target's copies differ

Host link ports
---------------

The host link takes the RGMII pins through the I/O cells of the top level
(``IDDRX1F`` and ``ODDRX1F``) and is the master of the register bus and of
the readout port. It forms the joint resets of its receive FIFO, register
bridge and block read request from the resets of the domains on either side.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Signal
     - Dir
     - Clock
     - Meaning
   * - ``eth_rx_clk``, ``eth_tx_clk``, ``bus_clk``, ``sdram_clk``, and
       ``eth_rx_rst``, ``eth_tx_rst``, ``bus_rst``, ``sdram_rst``
     - in
     - own
     - clocks and domain resets
   * - ``rgmii_rx_data[7:0]``
     - in
     - eth_rx
     - received byte, bits 3:0 from the rising edge of ``eth_rxc`` and
       bits 7:4 from the falling edge
   * - ``rgmii_rx_ctl[1:0]``
     - in
     - eth_rx
     - {RX_DV xor RX_ER, RX_DV}, from the falling and the rising edge
   * - ``rgmii_tx_data[7:0]``, ``rgmii_tx_ctl[1:0]``
     - out
     - eth_tx
     - the same on transmit. Bits 3:0 are sent with the rising edge of
       ``eth_txc``, and the control pair is {TX_EN xor TX_ER, TX_EN}, with
       TX_ER never asserted
   * - ``mac_address[47:0]``
     - in
     - eth_tx
     - {MAC_HIGH[15:0], MAC_LOW}, byte 0 in bits 47:40 and first on the
       wire
   * - ``ip_address[31:0]``
     - in
     - eth_tx
     - IP_ADDRESS, first byte in bits 31:24
   * - ``udp_port[15:0]``
     - in
     - eth_tx
     - UDP_PORT[15:0]. The link takes the three addresses between frames
   * - ``bus_req``, ``bus_write``, ``bus_addr[15:0]``, ``bus_wdata[31:0]``
     - out
     - bus
     - register bus access (see the interface description, section Register
       bus)
   * - ``bus_ack``, ``bus_err``, ``bus_rdata[31:0]``
     - in
     - bus
     - its answer
   * - ``readout_start`` to ``readout_cut``
     - in, out
     - sdram
     - the readout port (see `Readout port`_)
   * - ``rx_frame_good``, ``rx_fcs_error``, ``rx_overflow``
     - out
     - eth_rx
     - one cycle per event of RX_FRAME_COUNT, RX_FCS_ERROR_COUNT and
       RX_OVERFLOW_COUNT
   * - ``frame_ignored``, ``arp_reply``, ``request_executed``,
       ``request_replayed``, ``error_reply``, ``frame_sent``,
       ``block_datagram``
     - out
     - eth_tx
     - one cycle per event of RX_IGNORED_COUNT, ARP_REPLY_COUNT,
       REQUEST_COUNT, REPLAY_COUNT, ERROR_REPLY_COUNT, TX_FRAME_COUNT and
       BLOCK_DATAGRAM_COUNT
   * - ``sequence_held``, ``block_running``, ``last_sequence[31:0]``
     - out
     - eth_tx
     - LINK_STATUS[0], LINK_STATUS[1] and LAST_SEQUENCE, as levels
   * - ``rx_vote_mismatch``, ``tx_vote_mismatch``, ``bus_vote_mismatch``,
       ``sdram_vote_mismatch``
     - out
     - own
     - the link's copies differ in eth_rx, eth_tx, bus and sdram, for the
       supervisor's ``vote_mismatch``


Reorder bank
============

Each core has a bank of 4,096 entries of 72 bits (record and SECDED), built
from 4 sub-banks of 1,024 entries (4 EBR each, 16 EBR per bank). Consecutive
entries lie in consecutive sub-banks, so the up to 4 records of one write
never share a sub-bank port. Each sub-bank has one write port and one read
port.

The eight banks share one write path, because only one core writes in a
cycle. The records arrive on one bus for all banks, and the write counts of
the cores say which bank takes them. Each of the three copies of the write
control finds the writing core from the counts with a grant of its own. The
bank array checks the parity of the records on the bus, sets the mark on a
failure, encodes SECDED and registers the words. It then rotates them onto
the sub-banks of the writing core and registers them once more for all banks.
Each bank registers them a third time next to its own RAMs, so that no
register drives the RAMs of more than one bank. A single write register for
all 128 RAMs limited the bank array's timing when synthesis merged the
per-bank registers into one. The write addresses come from the triplicated
pointers of each bank. Reads
are issued only below the commit pointer and writes start at it, so no entry
is read and written in one cycle (an assertion in the bank checks this). A
read word is registered, its syndrome is registered in three flip-flops per
bit and voted, and the corrected entry enters the bank's output queue of 5
entries, whose first three slots are the head, next and after outputs. A read
word stays in the read register while the queue would have no room for it a
cycle later without a pop, so the queue and the read register hold 6 entries.
A read is issued while they have room for every entry in flight, counting a
pop in the same cycle as room, so a run of pops keeps three entries queued.
An entry is freed only when the merge pops it.

An upset in the output queue or the read register leaves an entry whose
parity fails. When the head fails the merge's check of its kind, core and
time bytes (see `Checked values`_), the merge neither releases nor pops it,
and the bank reads it again from its RAM, which still holds it. The bank
makes the same check on its head in every cycle and registers the result in
three flip-flops, one for each control copy. It acts on a registered failure
only when the head slot has kept its word since the check. It then drops the
entries queued behind the head and the reads in flight, and reads again from
the head's entry. The word read replaces the head 6 cycles after the failure,
and the entries behind it follow as after any read. A head that fails only
in its payload bytes is released with its mark set (see `Datapath parity`_).

A record written in cycle :math:`t` into an empty bank is at the head in
cycle :math:`t + 8`. A watermark given in cycle :math:`t` shows on ``wm_out``
in cycle :math:`t + 8` as well, so it never passes an entry that the merge
cannot yet see.

The parser keeps a reserve of 8 entries for its TIMEBASE and OPEN_GAP records.
It decides whether the bank is full a cycle before a group of packets is
decoded, from ``bank_free`` of that cycle less the records in flight for the
same core: those on the write port, those in its last stage and 4 for the group
in the decode stage, whose own count is not known yet. That makes up to 12
records in flight. When fewer than :math:`8 + 4 = 12` entries are free by this
count, the parser closes its stream with an OPEN_GAP(BANK_FULL) and writes no
record until the first SYNC that arrives after the bank has at least 1,024
free entries by the same count.

The count is never above the true free count once the records in flight are
written, because the group in the decode stage writes at most 4 records and
the bank can only gain entries in that cycle. It is at most 5 below, 4 for a
group that writes no record and 1 for an entry popped in that cycle, so the
parser closes its stream at 4,080 to 4,084 entries in use, and the 8 entries
of the reserve hold.


Merge
=====

The merge releases one record per decode cycle, in key order, from the heads
of the eight banks. It learns that a stream opens or closes from the records
at its head, and it closes streams itself for STALL and BANK_UNCORRECTABLE.

Stream states
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Meaning
   * - DISABLED
     - the core is not in CORE_ENABLE. The stream takes no part
   * - WAIT_JOIN
     - enabled, waiting for its first SYNC or GAP in a join wait
   * - LIVE
     - open. Its head key, or its watermark when its bank is empty, holds
       the merge back
   * - CLOSED
     - closed by an OPEN_GAP, a join timeout or the merge, and holding
       nothing back once its bank is empty

Each stream's key is formed from its head record's time and core and from the
stream's upper timestamp bits (47:24). The merge keeps the upper bits of each
stream in three copies, so that a single upset there can neither hang nor
misorder the merge.

Head records
------------

The merge treats the record at the head of a stream by its kind:

* A parser TIMEBASE is folded: the stream's upper bits take its payload[23:0]
  and the record is popped without being released. The fold takes one cycle,
  in which nothing is released, and the head that follows can leave in the
  next cycle.
* A GAP or SYNC opens a WAIT_JOIN stream (see `Join wait`_) or a CLOSED one
  (see `Rejoin`_). In a LIVE stream it is an ordinary record.
* An OPEN_GAP closes the stream when it is released.
* Every other record is an ordinary record.

Release rule
------------

Let :math:`h` be the smallest head key. The merge releases that head when
every other enabled stream :math:`j` meets one of these:

* its bank has a head with a key greater than :math:`h`, or
* it is LIVE with an empty bank and ``{wm_j, j}`` is greater than :math:`h`,
  or
* it is CLOSED with an empty bank.

Nothing is released during a join wait. The release key is the largest key
released so far, and it never decreases. A GAP or OPEN_GAP whose key is below
the release key counts as the release key itself when it is compared (see
`Discard`_). When two heads then compare equal, the lower stream goes first,
but a watermark equal to that key still holds it back. A released OPEN_GAP,
GAP or TRIGGER may carry the release key's timestamp on a lower core number,
so the keys of the released records are nondecreasing in their timestamp, and
in their full 51 bits except at such records.

Before a released record whose bits 47:24 differ from the previous released
record's, and before the first record after capture start or an EPOCH, the
merge releases its own TIMEBASE (see `TIMEBASE records`_).

Release pipeline
----------------

The release takes three stages. In every cycle the compare stage forms a
bound for each stream from the bank's head and next entries as they will
stand in the next cycle, compares the bounds and registers the results. In
the following cycle the choice stage reads the registered results and picks
the stream to serve in the cycle after, and that choice register pops the
bank and loads the released record into the output queue. A record therefore
leaves the bank two cycles after the heads it was compared with were formed.

A stream's bound is its head key, its watermark when its bank is empty, no
bound at all (CLOSED with an empty bank), or unknown (entries in flight, a
failed parity check). Each bound is classified by what the merge will do with
it:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Action
     - Taken for
   * - release
     - an ADDRESS or SYNC of a LIVE stream, a GAP or OPEN_GAP of a LIVE stream,
       the parser's GAP or the merge GAP that reopens a CLOSED stream, the
       OPEN_GAP(STALL) of a stalled stream and the OPEN_GAP(BANK_UNCORRECTABLE)
       of an uncorrectable head
   * - pop only
     - a TIMEBASE (folded), a record below the release key (counted in
       DISCARD_COUNT), a record of a stream that is not open, and a parser
       OPEN_GAP of a stream the merge has already closed
   * - none
     - a watermark, the first SYNC or GAP of a join wait, and a head held while
       the merge drains

The compare stage reads three entries of each bank, the head, the next entry
and the entry after next, because the choice of the current cycle can pop one
of them. For every stream it forms the bound of the coming head and the bound
that stream would have after one more pop, and for every pair of streams it
registers three comparisons: head against head, the next entry of each
against the head of the other. The choice stage picks among them by its own
pop of that cycle, so a stream that is popped in every cycle is still
compared with its next entry, and a run of one stream leaves one record in
every cycle. The bank must keep at least three entries queued during such a
run. Each bound is also compared with the release key, which tells a record
to discard and a GAP or OPEN_GAP to raise.

A next entry counts only when it is an ordinary record behind a popped head.
A TIMEBASE there is folded before anything else is chosen, and a watermark
there holds every release. The next bound therefore takes the upper
timestamp bits of the head bound, and the three comparisons of a pair share
one compare of the upper bits. Each bound's compare with the release key
shares its upper bits the same way.

The comparators are shared, but each control copy adds the last logic level
of every result itself and registers it in a flip-flop of its own. For an
order result the shared logic gives the key compare, whether that compare
decides, and the value when it does not, and the copy selects between them.
For a classification it gives the action and flags before a record below the
release key is turned into a discard, and the copy applies that. No LUT
therefore feeds the result flip-flops of two copies. Each copy votes the
results and makes its own choice, so an upset in a result is voted out like
an upset in the control state. The registered results cover the following:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Result
     - Count
     - Operands
   * - head before head, both ways
     - 2 x 28
     - keys of the two bounds, with the flags of both
   * - next entry of one stream before the head of the other, both ways
     - 4 x 28
     - keys of the two bounds, with the flags of both
   * - bound action (a record below the release key as a discard), parity
       result
     - 2 x 8
     - the classified head and next entry
   * - raised
     - 2 x 8
     - the bound key against the release key
   * - first SYNC or GAP after a drain below the release key
     - 8
     - the head key against the release key

Each copy decodes the release, pop and chore flags of a bound from its action
and parity result where it makes the choice.

Some choices are not taken at once, because their bounds were formed from a
state or release key that the cycles in flight can change:

* After a release that changes a stream's state (a GAP, an OPEN_GAP, a merge
  GAP, OPEN_GAP(STALL) or OPEN_GAP(BANK_UNCORRECTABLE)), and after any change
  of mode or join state, nothing is chosen until the compare stage has formed
  the bounds from the new state. This leaves two cycles without a release
  after such a release and one after a change of mode.
* A GAP or OPEN_GAP is released only when no record has been released in the
  two cycles before, because its raise depends on the release key.
* A pop that releases nothing is chosen ahead of any release, so that a
  closed stream's TIMEBASE or discard never waits behind a run of releases.

The choice, the stream states, the release key, the upper bits of every
stream, the mode and the join counter form the triplicated release loop. The
stall timers, the status counters and the output queue's pointers have
triplicated registers of their own, which are fed from the voted choice.

The released record enters a queue of four entries, and the output register
is loaded from it, so ``out_valid``, ``out_record`` and ``out_parity`` come from
flip-flops (``out_valid`` through the vote of its three copies). The merge
TIMEBASE is inserted when a record leaves the queue, and that record waits a
cycle. The choice stage releases only while at most two entries are queued,
which covers the two records in flight. ``idle`` is 1 when no record is in the
queue, the output register or the choice register.

Join wait
---------

At capture start and at the end of every drain (see `Drain and epoch`_),
every enabled stream that is not LIVE is set to WAIT_JOIN and nothing is
released. A WAIT_JOIN stream becomes LIVE at its first SYNC or GAP, and the
merge writes no GAP of its own for it. The wait ends when every enabled stream
is LIVE or when JOIN_TIMEOUT decode cycles (20 us by default) have passed.
At capture start the timeout runs from the start. After a drain it runs from
the first SYNC or GAP to reach a head, because the 2,048 idle frames (82 us)
that follow the clock's return outlast the timeout. Streams still in WAIT_JOIN
when the timeout expires become CLOSED, without an OPEN_GAP, and rejoin as
under `Rejoin`_.

The join timeout must exceed the longest time from capture start to a core's
first SYNC. The default assumes that every core sends a SYNC at least every
10 us and that its trace lags by at most 5 us (both assumed).

Stall
-----

For every LIVE stream the merge counts decode cycles since the stream's
watermark last advanced. Once the count has reached STALL_LIMIT (600 cycles,
8 us, by default) and the stream's bank is empty, the merge places an
OPEN_GAP(STALL), keyed at ``{wm_j, j}``, at the stream's head, and the stream
is closed when that OPEN_GAP is released. The count keeps running while the
bank holds records, so a stream whose last records were held back is closed
as soon as they have been released. The stall limit must exceed the 2 us
TIMESTAMP interval, so a healthy idle core is never closed.

Each stream's timer counts down from the stall limit. It starts again
whenever the stream's watermark advances, the stream is not LIVE, or the
merge is in neither its release mode nor a drain, and it takes STALL_LIMIT
only then. A new limit therefore applies to a running count from its next
start.

Rejoin
------

A CLOSED stream opens again at its reopening record:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stream closed by
     - Reopening record
   * - a parser OPEN_GAP (overflow, bank full, decode error, close request)
     - the parser's GAP before its next SYNC
   * - the merge for STALL
     - the next ADDRESS or SYNC at the head, or the parser's GAP if it comes
       first
   * - the merge for BANK_UNCORRECTABLE
     - the next SYNC, or the parser's GAP before it
   * - a join timeout
     - the next SYNC, or the parser's GAP before it

The merge then releases a GAP for the stream, keyed at the larger of the
reopening record's key and the release key, and sets the stream LIVE. When the
reopening record is the parser's GAP, that record is released in this form.
Otherwise the merge writes the GAP and handles the reopening record after it
as an ordinary record. Every released GAP, the parser's included, carries
bits 31:0 of the timestamp of the last OPEN_GAP released for that core, as
released, or 0 when none was released since capture start. An EPOCH does not
clear it. After a STALL close this range start is the STALL timestamp.

A parser OPEN_GAP that reaches the head of a stream that the merge has already
closed is popped and not released. The range of the merge's own OPEN_GAP
covers it.

Discard
-------

A record of a LIVE stream whose key is below the release key is dropped and
counted in that core's DISCARD_COUNT, a SYNC included. This happens only to a
stream that rejoined behind the release key. A cycle in which a record is
dropped releases nothing. GAP and OPEN_GAP records are never dropped. One whose
key is below the release key is released with the release key's timestamp and
its own core, and the release key does not change.

Uncorrectable head
------------------

When the head of a stream has an uncorrectable word, the merge releases a
marked OPEN_GAP(BANK_UNCORRECTABLE) for that stream with the release key's
timestamp, before any other record, and closes the stream. In a join wait it
is the first record released after the wait. The merge then pops and counts
the stream's entries, folding every TIMEBASE among them, until the next SYNC
or GAP reaches the head, and the stream rejoins there as above. The TIMEBASE
that the parser writes before every SYNC restores the upper bits, even when
the lost word was itself a TIMEBASE. A further uncorrectable word during the
discard is counted and opens no second gap. An uncorrectable next entry is
never used, and is handled when it becomes the head.

Checked values
--------------

Head keys, next-entry keys and watermarks arrive with parity. The compare
stage checks the kind, core and time bytes of each entry it reads, and the
payload of a TIMEBASE, and registers the result with the bound. When the
bound of any stream has failed its check, the choice stage releases nothing,
and it pops nothing from that stream. The entry is then read again from the
bank's output register in every cycle, and each cycle in which a head fails
is counted in HEAD_RELOAD_COUNT. The bank frees an entry only on a pop, so
nothing is lost.

Because the compare stage reads an entry two cycles before the choice
register pops it, the chosen head is checked again, as the bank presents it
in the cycle of the pop. Every head is checked once in that cycle, and each
control copy takes the result of the stream it has chosen. When that check
fails, the cycle
releases and pops nothing, changes no state, and is counted in
HEAD_RELOAD_COUNT. The choice of the following cycle is then dropped, because
its bounds were formed for the pop, and the head is compared again. A
watermark that fails its check holds every release in the
same way until its next update. The merge does not check payload bytes. They
travel with their parity to the merge's output, where a failure marks the
record.

Drain and epoch
---------------

When the trace clock is lost, every stream is closed with CLOCK_LOSS (see
`Deformatter`_) and the merge drains: it releases by the rule above until
every enabled stream is CLOSED and no bank holds a record from before the
loss. The trace domain is held in reset meanwhile, so no new frame arrives,
and the drain ends within 470 us. The drain is over once no stream is LIVE
and every bank and the output queue are empty, or once the trace clock has
returned with no stream LIVE, because a CLOSED stream's head is held during
the drain and can keep its bank from emptying. Every enabled stream is then
set to WAIT_JOIN, and a join wait follows every drain. The streams stay
CLOSED with empty banks for at least one cycle before that, which is the state
that the trigger and filter unit waits for after a watchdog or error line.

If the first SYNC or GAP to reach a head after the drain has a key below the
release key, the processor has been reset. The merge then releases an EPOCH
record (time 0, core 0, payload the epoch number), clears its release key,
and the new records are ordered from there. That SYNC or GAP decides the
epoch even if another clock loss begins before it reaches the head. In either
case the join wait's timeout starts at that record.


Trigger and filter
==================

The trigger and filter unit takes the merged stream, so every condition sees
records in global time order. It evaluates the trigger sources on every
record, inserts the TRIGGER record, drops filtered records, counts the
post-trigger records and forwards the rest to the record FIFO.

A record passes five registers in the unit. The input skid buffer takes it
from the merge together with the filter's decision. The match compares run
as the record leaves the input stage, and the compare register keeps their
results beside it. On the way on, the unit forms the record's flags and
compares its timestamp with the post-trigger bound. The record then waits in
the decision register, or in the queue register behind it, which lets the
compare register move on without waiting for the decision of the same cycle.
The comparators are computed once, from parity-checked operands and the
voted control state, and every result that steers the control is held in one
flip-flop per control copy. The control copies decide on the record in the
decision register, and the output skid buffer hands the written words on.
With nothing held, the unit passes one record per cycle.

The record's byte parity goes with it through every register of the unit,
and an upset of any of them marks the record. As a record enters the
compare register, each control copy notes its filter decision, kind, core
and ranges in flags of its own, and the control takes them from there, so
an upset of the record bits in the compare register changes none of them.
The compare register checks the record again in every cycle that it holds
it and keeps every failure. A record that fails there before the cycle in
which it moves on is treated like one that failed at the input (see
`Parity failure at the input`_): it is written marked, is never dropped by
the filter, and neither updates the upper timestamp bits nor counts as an
EPOCH, and a failure in byte 7 or bytes 0 to 3 makes its match undecided. A
failure first seen in the cycle in which the record moves on leaves its
flags and its match as they were. The record moves on with its parity as
held, so the record FIFO's check marks it, unless its filter drops it.

The decision and queue registers hold the parity as it came, and the unit
changes it only for the bits that it replaces in a written word (the mark,
or the kind and payload of its own TIMEBASE). An upset of either register
therefore fails the record FIFO's check, and the record FIFO marks the
record. The output skid buffer carries the parity as it came. A record that
failed a check leaves with the parity of its bits as held, since it is
marked anyway.

The upper timestamp bits are control state taken from the decision
register. When the unit takes them from a TIMEBASE, it checks the parity of
payload bytes 0 to 2 in that cycle. On a failure it keeps the bits it had,
and every TIMEBASE of its own is written marked until a TIMEBASE passes the
check or an EPOCH is taken.

A record stays in the compare register and is compared again, a cycle each
time, while the table showed an error in the cycle of its compares or the
compare source disagreed with the control's vote. When :math:`W` is noted, the
records in the decision and queue registers are compared against it again,
each in a cycle of its own, as it reaches the decision register.

Capture start and forwarding
----------------------------

You start a capture with the start command of the capture unit
(CAPTURE_COMMAND), which passes the start to the decode side. The decode side
then starts the merge's join wait, clears its epoch count and watermark
history, and restarts the trigger unit. When the decode domain leaves reset
while a capture is running, it treats the end of the reset as a capture
start.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Code
     - State
     - Meaning
   * - 0
     - IDLE
     - after a reset, before the first start. Nothing is forwarded
   * - 1
     - DISARMED
     - records are forwarded, no source fires
   * - 2
     - ARMED
     - records are forwarded, an enabled source fires
   * - 3
     - WAITING
     - triggered, the post-trigger count has not started
   * - 4
     - COUNTING
     - the post-trigger count runs
   * - 5
     - DONE
     - nothing is forwarded and the capture unit holds the capture

At each capture start the unit writes a TIMEBASE before the first record it
forwards (unless that record is the merge's TIMEBASE). If ARM_MODE[0] is set,
it becomes ARMED once it has forwarded PRETRIGGER_COUNT words, or at once for
a count of 0. Otherwise it stays DISARMED until the arm command. The
forwarded words include the unit's own TIMEBASE. A record's match is decided
with the state from before the record is counted, so the word that completes
the count cannot fire and the next record can. The arm command moves the
unit from DISARMED to ARMED and cancels a pending automatic arm. The disarm
command moves it from ARMED to DISARMED, or cancels the pending automatic arm.
Both commands are ignored in the other states. A source that fires in the
cycle of a command is decided with the state before the command, and a
command in the cycle of a capture start acts after the start. Records that
are not forwarded are counted in NOT_FORWARDED_COUNT.

The whole buffer before the trigger is the pretrigger capture, up to
33,520,641 records. A new start from HELD re-arms the probe: it begins a new
capture at word 0 and overwrites the held one.

Sources
-------

A source fires only if it is enabled in SOURCE_ENABLE and the unit is ARMED.
The first source to fire writes the TRIGGER record and moves the unit on.
Sources that fire in one cycle write one TRIGGER record, with the lowest
source number. Later firings, and firings while the unit is not ARMED, write
nothing. IGNORED_TRIGGER_COUNT counts the cycles with such firings, once
however many sources fire in the cycle, and it also counts matches in
records that arrive after the capture is DONE.

.. list-table::
   :header-rows: 1
   :widths: 8 20 36 36

   * - Source
     - Name
     - Fires on
     - TRIGGER record and post-trigger start
   * - 1
     - error line
     - an accepted assertion of ``proc_error``
     - at the release key. Start by the line rule below
   * - 2
     - watchdog line
     - an accepted assertion of ``proc_watchdog``
     - as source 1
   * - 3
     - address match
     - an ADDRESS or SYNC record that matches a table entry with
       MATCH_CONTROL[10] set
     - directly after that record, with its time and core. Start at once
   * - 4
     - ordered pair
     - not built in this release
     -
   * - 5
     - host command
     - the host trigger command
     - at the release key. Start at once

A TRIGGER record "at the release key" takes the time and core of the last
released ADDRESS, SYNC, GAP or OPEN_GAP record, filtered records included
(0 and 0 when there is none since the capture start or the last EPOCH). A
decode-domain reset keeps the key (see `Decode-domain reset`_). The
register that holds this key carries the byte parity that came with its
record, and a TRIGGER record whose key fails the check is written marked. The TRIGGER record is inserted ahead
of the next record, but never between a merge TIMEBASE and the record that
TIMEBASE announces. When the last word taken was a merge TIMEBASE, the
TRIGGER record follows the next record and takes its key.

The lines pass a two-flop synchronizer. An assertion is accepted when the
line is seen at its active level (LINE_POLARITY) on 2 consecutive decode
cycles after being inactive, so a glitch of one decode cycle never fires. A
pulse of 3 decode cycles (40 ns) at the pin is always accepted. Accepted
assertions are counted in ERROR_LINE_COUNT and WATCHDOG_LINE_COUNT whether or
not they fire.

Match table
-----------

The table has 8 entries. Entry :math:`e` matches a record when the record's
kind is enabled in MATCH_CONTROL[e] (ADDRESS, SYNC or both), its core is in
the entry's core mask, and MATCH_LOW[e] :math:`\le` payload :math:`\le`
MATCH_HIGH[e]. Every match is counted in MATCH_HIT_COUNT[e], whether or not
the entry fires and whether or not the record is forwarded. A table write
while records are compared is order free for the record in that cycle, so
disable an entry through MATCH_CONTROL before you change its bounds.

The table is held in flip-flops as 16 words of SECDED(72,64). Word
:math:`2e` holds MATCH_HIGH[e] in bits 63:32 and MATCH_LOW[e] in bits 31:0,
and word :math:`2e+1` holds MATCH_CONTROL[e] in bits 10:0 with bits 63:11
stored as zero. The check bits are encoded when a word is written. The
compares read the stored data bits of every word in every cycle, and the
syndromes of all 16 words are registered in the same cycle. A nonzero
syndrome holds the record in the compare register and starts the table's
repair:

#. The lowest flagged word is read onto the table's read path.
#. Its syndrome is taken, and the word is corrected in its data or its
   check bits.
#. The corrected word is written back, unless the word was written since
   it was read.

Every table write, from the host, the repair or the scrubber, is registered
and lands a cycle after it is chosen. The write address carries parity, and
a write whose address fails the check is dropped rather than sent to another
word.

The held record is then compared again, so a single-bit upset in the table
never changes a decision. The hold lasts about 9 cycles per corrected word. A
word with an uncorrectable error is taken out: its entry matches nothing,
the word is shown in MATCH_TABLE_STATUS, and the stream is not held for it.
A write to the word brings the entry back.

The table's scrub port gives the ``bus_clk`` scrubber, through the register
bridge, a read of one word with its check bits and a write-back to the word
it read last. The scrub read shares the read path with the repair and waits
while a repair is reading. A write-back is dropped when the word was written
by the host or by the repair since the scrub read, and when a host write
arrives in the same cycle. The compares never read through this path, so a
scrub access never meets a compare of the same word. A write-back stores the
same data as the compares already read, or corrects a word that holds the
stream anyway.

The ordered pair (source 4, PAIR_CONTROL, PAIR_WINDOW) is left to a later
release. Its registers are reserved, and source 4 never fires.

Parity failure at the input
---------------------------

A record whose parity fails as it leaves the input stage is written marked, is
never dropped by the filter, and neither updates the upper timestamp bits nor
counts as an EPOCH. A
failure in byte 7 (kind and core) or bytes 0 to 3 (payload) makes its match
undecided. While the unit is ARMED and source 3 is enabled, such a record is
followed by a marked TRIGGER record with payload [31:28] 3 and [27] 1, at
the release key. The unit stays ARMED and its TRIGGER position is
not set, so the buffer shows where a match may have been lost. A failure
only in bytes 4 to 6 (time) leaves the match decided, and the record fires as
usual.

Post-trigger count
------------------

After the trigger the unit is WAITING until the post-trigger count starts, then
COUNTING while it forwards POST_COUNT more records, then DONE. In DONE it
forwards nothing and tells the capture unit, which holds the capture. The
DONE level is raised once the last word has left the output skid buffer,
and it leaves the unit from a register, one decode cycle later, so that no
logic lies ahead of its synchronizer in ``sdram_clk``. The
count covers the words that the filter passes on. The TRIGGER record and the
capture unit's block TIMEBASE records are not counted. With a POST_COUNT of 0
the capture is held as soon as the count starts, and the word that would have
started the count is not written.

For the error and watchdog lines, the records that the processor emitted just
before the line was asserted are still in the banks. In the cycle of the
accepted assertion the unit therefore notes :math:`W`, the largest of the last
watermarks that the enabled streams have shown since the capture start or the
last EPOCH, closed streams included. A stream has shown a watermark when its
watermark has changed since that start or EPOCH, so a stream that has not
rejoined after an EPOCH does not count with its old value. With no stream
counted, every word passes :math:`W`.
The count starts at the first of these:

* the first word leaving the merge with a timestamp greater than :math:`W`
  (a merge TIMEBASE carries the timestamp of its record), which is counted,
  or
* no enabled stream is LIVE and every bank is empty (a stream waiting to
  join counts as closed), and no record is in flight between the banks and
  the unit.

The second condition covers a processor reset that follows the watchdog: the
trace clock stops, every stream is closed and drained, and the count starts
before the epoch that follows would clear the release key. A record is in
flight while it is held in the merge's output register, in the unit's input
skid buffer, compare register, queue register or decision register. Those
records were released before
the condition held, so they are written uncounted. The unit takes the
closed-and-empty flag from a register, one cycle after the stream states and
bank levels that it describes, and the in-flight test from the merge's
``out_valid`` and its own stages.

The unit forms :math:`W` in a tree of registered maxima over the eight
watermarks, each checked against its parity as it enters the tree. The tree
gives the value of a cycle 4 cycles later, and the unit holds its decision
register until then, so the first record after the TRIGGER record is
compared against :math:`W` of the assertion cycle. A watermark or a result
that fails its check delays the note to the next cycle whose values pass.
:math:`W` is shown in WAIT_KEY. While a note is delayed, WAIT_KEY shows the
tree's value of each cycle, and it settles on :math:`W` when the note is
taken.

For a host command and an address match the count starts at once, with the
first word after the TRIGGER record.

Filter
------

The filter acts on ADDRESS and SYNC records after the trigger unit has seen
them, so a filtered record can still fire a trigger. You use it to keep
uninteresting code out of the buffer. It drops a record when its kind is set
in FILTER_KIND, or its core in FILTER_CORE, or its address is in one of the 4
enabled ranges (FILTER_LOW[r] :math:`\le` payload :math:`\le`
FILTER_HIGH[r]). Every drop is counted in the core's FILTER_DROP_COUNT, and a
drop of a record in range :math:`r` also in FILTER_RANGE_DROP_COUNT[r],
whichever rule dropped it, so a record in two ranges counts in both. A
record that arrives while the unit is IDLE or DONE is not forwarded and is
counted in NOT_FORWARDED_COUNT only. TIMEBASE, GAP, OPEN_GAP, TRIGGER and
EPOCH records are never dropped, so the captured stream can always be
decoded.

The unit decides whether to drop a record as the record enters its input
skid buffer. A filter setting written while records are held there therefore
acts only on the records that enter after the write.

Event counters
--------------

The unit's 25 event counters, and two counts of the counter store's own
errors, are held in one block RAM as 14 SECDED(72,64) words of two counts
each. Every count saturates at 0xFFFFFFFF. The clear input sets every count
to 0 and counts an event of the same cycle after it. The counter index below
is the index of the host read port.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Word
     - Bits 31:0 (even index)
     - Bits 63:32 (odd index)
   * - 0
     - 0: IGNORED_TRIGGER_COUNT
     - 1: ERROR_LINE_COUNT
   * - 1
     - 2: WATCHDOG_LINE_COUNT
     - 3: NOT_FORWARDED_COUNT
   * - 2 to 5
     - 4 + e: MATCH_HIT_COUNT[e], e even
     - 4 + e: MATCH_HIT_COUNT[e], e odd
   * - 6 to 9
     - 12 + c: FILTER_DROP_COUNT[c], c even
     - 12 + c: FILTER_DROP_COUNT[c], c odd
   * - 10 and 11
     - 20 + r: FILTER_RANGE_DROP_COUNT[r], r even
     - 20 + r: FILTER_RANGE_DROP_COUNT[r], r odd
   * - 12
     - 24: MATCH_CORRECTED_COUNT
     - 25: COUNT_CORRECTED_COUNT
   * - 13
     - 26: COUNT_UNCORRECTABLE_COUNT
     - always 0

Each control copy notes the events of its own decision in registers of its
own and adds them to its own pending count of every counter, 4 bits wide and
triplicated like the control state. The words are visited in turn, one per
cycle, by a pipeline of five stages: the read of the word with the take of
its two pending counts, the add of any events kept from its last visit, the
sum and the syndrome, the choice of the word to write, and the write. A word
is therefore visited every 14 cycles, and a counter gains at most one event a
cycle, so a pending count holds at most 14 events. A word is written at every
visit, so the write port has no enable.

The sum is formed on the word as read, beside its syndrome, and is
registered with its new check bits, so an upset of the sum or of the word
being written reaches the store as a single-bit error that the next visit
corrects. The events added come from a plain register, which is compared
with the voted events a stage later. A word with a zero syndrome and agreeing
events is written with its events added. A word with an error is written
back corrected, or as read when it is uncorrectable, a word whose events
disagree is written back as read, and in either case its events are kept in
a triplicated slot. Its next visit
adds them and writes an uncorrectable word with new check bits, so the word
is counted once, in COUNT_UNCORRECTABLE_COUNT and on the unit's
``count_uncorrectable`` output, with the counts as read. A corrected word is
counted in COUNT_CORRECTED_COUNT. A second word with an error within one
round, before the first one's events are added, takes the slot and the first
one's events are lost.

An event shows in its count within 20 cycles, or 34 cycles when its word is
written back in between. The host reads a count through the unit's counter
read port, which answers at the word's next write, within 15 cycles. The
unit also shows every count as last written, in registers that the next
visit of the word rewrites, for the register stand-ins of the top level.


SDRAM capture
=============

Buffer
------

The capture unit writes the forwarded records into a circular buffer of
32,767 blocks of 1,024 words (word addresses 0 to 33,553,407). The first word
of every block is a block TIMEBASE, so each block holds 1,023 records. A word
address maps to the devices as column = address[9:0], bank = address[11:10],
row = address[24:12], so the buffer is written a row at a time with the next
bank opened ahead. When the write pointer passes the last word of the buffer it
returns to 0 and the wrapped flag is set.

A capture is read from the oldest complete block: the block after the write
pointer's block when the buffer has wrapped, block 0 otherwise.

Record path
-----------

The record FIFO's read side passes every word through six registers: the
FIFO's read register, a raw register, a read-ahead queue of 4 words, the head
register, the syndrome register and the output register. The queue and the
head register hold the words still encoded. The syndrome register also holds
the byte parity of the data and the overall parity of the word, which equals
the parity of the syndrome because every column of the code has odd weight,
so an upset there marks the record. The output register holds the corrected
record, a flag for a parity failure and the record's byte parity, and the
record leaves with its mark set for an uncorrectable word or a parity
failure. The byte parity is the syndrome register's, with the parity of the
byte of a corrected bit and of the mark's byte inverted where they change,
so it is formed beside the correction and not from its result. A read is issued while the
queue has room for every word in flight, so one record per cycle is sustained
without the capture unit's ready in the FIFO's read enable. The room for the
next read is registered for either outcome of the present cycle's read, so
the read enable is a gate on registered flags.

The capture unit checks the byte parity of each record as it arrives and
encodes the record with its mark set when the check fails. The check bits
are encoded from the record as it came and then changed by the mark's
column, so the check runs beside the encoder. An upset of the record FIFO's
output register therefore reaches the buffer as a marked record. The unit
keeps the encoded record in one of two input registers, used in turn, with
the record's byte parity beside it. Only the change of the mark is folded
into that parity, so a byte that failed on arrival fails again when the
control reads it. Its ready is low only while both registers hold a
record, and the data word of a write is selected from registers only (the
oldest input register, the block TIMEBASE or a descriptor word). The word
passes the command stage before the output register. A record therefore
reaches the data pins at the earliest 10 cycles after the read side first
reads it. The capture unit still takes one record per cycle while a row is
open.

The input registers map to distributed RAM. A record word there carries
its SECDED check bits from the encoder, so an upset of a stored bit is
corrected when the buffer is read. The control copies take the fields they
need from the oldest input register through one multiplexer, each copy
through its own input instance, and each copy checks those fields against
the parity kept with them as it writes the record:

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Field
     - Bytes
     - On a failure
   * - kind
     - 7
     - a TRIGGER record sets no trigger position (the position is shown
       not valid, and the next TRIGGER record sets it). The upper bits are
       in doubt until a TIMEBASE passes both checks or an EPOCH passes
       its kind check
   * - time
     - 4 to 6
     - the time is in doubt until a record whose time passes is written
   * - upper
     - 0 to 2
     - of a TIMEBASE only: the upper bits are in doubt, as for the kind

The fields are taken as they are held, also when they fail, and the parity
of the kept bytes passes the shared multiplexer with them, so an upset of a
stored bit or a fault of the multiplexer fails the check. A block TIMEBASE
is written marked while its time or its upper bits are in doubt. A capture
start clears both doubts, and a restored descriptor the doubt about the
upper bits. The fields of a record that failed its check on arrival fail
here too, so a block TIMEBASE that follows such a record can be marked.

A record that arrives marked counts as a failure of the fields that it
sets, because a check further up may have found its time or payload wrong
while its parity was formed again. A marked record puts the time in doubt, a
marked TIMEBASE the upper bits, and a marked EPOCH leaves the upper bits in
doubt at zero. A block TIMEBASE after a marked record is therefore written
marked, even where the marked record's time was right.

Commands
--------

Each control copy decides from its voted state and registers its decisions
as part of that state. The decisions apply in the next cycle: the copy's next
state follows from them, and copy 0's decisions form the command, address and
data word in the command stage, a register ahead of the output registers.
Every command therefore leaves the pins two cycles after its decision, and
the timers count from the cycle in which the decision applies.

A decision other than a write is taken only on every second cycle and never
in a cycle in which a write applies, so that it sees the state that the
previous decision left. Writes follow each other in every cycle of a row. A
write that applies decides the next one from the column after its own and
from the record behind it, and it ends the run before column 4 of a new row
while the old row is still open, before column 1,000 while the next row is
not open, and at the last column. A row open, a precharge of the old row
and a row opened ahead each cost a few cycles. In the unit testbench a
capture fed back to back wrote 1,500 words in 1,533 cycles of RUNNING, 98%,
against the 70% that the SDRAM budget needs.

States and commands
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Meaning
   * - INIT
     - start-up sequence after configuration or an sdram-domain reset
   * - IDLE
     - no capture. Received records are discarded and counted
   * - RUNNING
     - received records are written
   * - HELD
     - the capture is kept and scrubbed. Received records are discarded and
       counted
   * - SELF_REFRESH
     - the devices are in self-refresh
   * - SUSPENDED
     - a state of the descriptor only, written for a running capture that
       stops for self-refresh or a reset request. It is restored as HELD

A start (from IDLE or HELD) sets the write pointer to 0, clears the wrapped and
trigger flags, counts the capture, writes the descriptor and passes the
start to the decode side. The capture unit accepts a start in IDLE and HELD,
also while a refresh taken from those states runs, and refuses it in every
other state, INIT included. A start in the cycle in which an earlier start
takes effect is refused as well. An accepted start waits for a refresh in
progress and then runs ahead of a self-refresh request. The unit reports
each accepted start with a one-cycle pulse (``start_accepted``), and only
that pulse is passed to the decode side, so a refused start reaches neither
the trigger unit nor the merge. A refused start sets CAPTURE_STATE[7]
(``command_refused``), and the next accepted start clears it. A stop (from
RUNNING) holds the capture at once. The capture is also held when the trigger unit reports DONE and the
record FIFO is empty. When the capture unit writes a TRIGGER record it records
that word as the trigger position. A later TRIGGER record in the same capture
moves the position. Commands in other states are refused (see the interface
description).

Descriptor
----------

The top 1,024 words (33,553,408 to 33,554,431) are the descriptor region. It
holds three copies of the capture descriptor, at offsets 0, 256 and 512 of the
region, each four words with SECDED:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Contents
   * - 0
     - 0x454C544E44455343 ("ELTNDESC")
   * - 1
     - [24:0] write pointer, [32] wrapped, [35:33] state (as CAPTURE_STATE,
       and 5 for SUSPENDED), [36] trigger position valid, other bits zero
   * - 2
     - [24:0] trigger position, other bits zero
   * - 3
     - [31:0] capture number, other bits zero

The descriptor is written, copy 0 first, at a start, when the TRIGGER record is
written, when the capture is held, and on entry to self-refresh.

The state is that of the capture when the descriptor is written: RUNNING at
a start and after a TRIGGER record, HELD when the capture is held, and on
entry to self-refresh IDLE, HELD, or SUSPENDED for a capture that was
running.

After a TRIGGER record with a valid position the running capture stops as
it does for a refresh. It closes its rows, writes the 12 descriptor words,
closes the descriptor row and reopens its own. The next record is written
about 50 cycles (0.5 us) after the TRIGGER record, and the records that
arrive meanwhile wait in the two input registers and the record FIFO, so
none is lost. A later TRIGGER record in the same capture writes the
descriptor again with the moved position, and one whose kind byte fails its
parity writes none. A refresh that falls due at the same time goes first, and a hold
or a self-refresh request that is taken at the same time writes the
descriptor with its own state instead.

At start-up the unit reads the three copies, copy 0 first, and then chooses.
A copy counts when its magic word is right and none of its words is
uncorrectable (a corrected word counts). Two copies agree when every field of
the table is equal, and the bits given as zero are not compared. When two
counting copies agree, or only one counts, that copy is used. When no copy
is used, CAPTURE_NUMBER starts from 0 and the unit is IDLE. CAPTURE_STATE[8]
is set when at least one copy counts and the three do not all count and
agree.

A used copy always gives CAPTURE_NUMBER. A HELD or SUSPENDED descriptor also
restores the capture as HELD (write pointer, wrapped flag and trigger
position, CAPTURE_STATE[6] set), and the unit then writes all three copies
again, copy 0 first, from the restored capture with state HELD, before it
takes a command. Any other state leaves the unit IDLE. A RUNNING descriptor
is never restored, because its write pointer is stale.

SDRAM scrubbing
---------------

In IDLE and HELD the scrubber reads the whole SDRAM, descriptor region
included, in 8-word bursts, one every SCRUB_INTERVAL cycles (100 by default).
It writes back only words with a corrected single-bit error, and counts
uncorrectable ones. A pass takes 4.2 s at the default interval.

A burst reads the 8 words of one row from a multiple of 8, and the bursts
go through the SDRAM in address order. The unit opens the row and issues
the 8 reads in consecutive cycles. Once every word of the burst has been
decoded, it passes over the words in column order, 2 cycles each, up to the
last one with a corrected error, in the data or in the check bits, writes
back each word with such an error, and precharges. The word written back is
the whole code word, the corrected data with its check bits. A burst holds
its row for 22 cycles without a write-back and for 38 cycles at most.

Bursts fall due on a fixed schedule, whether or not the last one has gone,
and a burst that falls due while another still waits is not added. A due
burst waits for a refresh that is due, and it is not started while a start,
a self-refresh entry or a reset request waits. Each of these in turn waits
for the burst in progress, its write-backs included, so a start is delayed
by one burst at most, and the records that arrive meanwhile wait for the
capture. The schedule stands still from a start until the capture stops, so
the first burst after a capture falls due one interval after the stop. The
scrubber then goes on from SCRUB_ADDRESS. After configuration and after an
sdram-domain reset it starts at word 0.

A pass ends with the burst of words 33,554,424 to 33,554,431, which counts
in SCRUB_PASSES. SCRUB_CORRECTED_COUNT counts the words written back. An
uncorrectable word is left as it is, and every pass that reads it counts it
in SCRUB_UNCORRECTABLE_COUNT. You stop the scrubber with an interval of 0,
and an interval shorter than a burst gives bursts back to back.

The scrubber's address, its interval timer, the state of its burst and the
flags of the words to write back are control state in the three copies. The
corrected words wait for their write-back in distributed RAM with their
check bits, so an upset there is written back as a single-bit error, which
the next pass corrects. The counters are single registers, so an upset can
change a count but not the scrubbing.

Self-refresh and recovery
-------------------------

Before the image is reloaded you command self-refresh entry. The capture unit
stops a running capture as on a stop, writes the records it has already read
from the record FIFO, ends a host block read, completes a pending scrub
write-back, writes the descriptor, precharges all banks and enters
self-refresh with CKE low. CLOCK_STATUS[4] then shows self-refresh, and a write
of the reload key to RELOAD pulls ``reload_n`` low. The board holds CKE low
while the device is configured.

After configuration, or after an sdram-domain reset, the new image drives CKE
low from its first cycle and runs this start-up sequence:

#. run the SDRAM clock for 100 us with CKE low,
#. raise CKE and issue NOP commands for 101 cycles, so that 1 us passes
   even with the oscillator running fast,
#. precharge all banks, issue 8 refreshes and load the mode register,
#. read the descriptor as above.

Devices in self-refresh leave it at the second step with their contents
intact. Devices that were just powered up receive a valid initialization, and
their descriptor reads as invalid. Both behaviours are assumptions (see
`Assumptions`_), and the testbench's SDRAM model must follow them. A leave-self-refresh
command, when no reload follows, runs steps 2 and 3 and returns to HELD.

Reset request
-------------

An ``sdram`` reset requested by the supervisor is taken like a self-refresh
entry before the domain enters reset. The capture unit takes the request
(``reset_request``, a level that it synchronizes into ``sdram_clk``), and a
running capture stops as on a stop: the write in progress completes, the
records still in the input registers are dropped, the rows are closed, the
descriptor is written as SUSPENDED (state 5) and the devices enter self-refresh with
CKE low. In IDLE and HELD the unit closes its rows, writes the descriptor and
enters self-refresh in the same way. During the start-up sequence it finishes
the sequence first, except in the 100 us wait, where CKE is already low. The
unit then raises ``reset_ready``, one cycle after the self-refresh command
has left the output register, and only then may the domain enter reset. In
the unit testbench a request in a running capture was ready after 55 cycles.

During the reset the output registers hold CKE low and NOP, so the devices
stay in self-refresh. After the reset the start-up sequence runs as after a
reload: the devices leave self-refresh at its second step, and the SUSPENDED
or HELD descriptor restores the capture as HELD. A capture that was running
at the request is therefore held, not lost.

The unit's reset does not end the request. The domain must stay in reset
until the request falls, so that the unit does not see the request again
when it leaves reset. A request during the start-up sequence waits for the
sequence to finish, a few microseconds at most, and one during the 100 us
wait is ready at once. A unit that does not raise ``reset_ready`` within 10
us of the request is reset without it, as after a PLL unlock (see
`Resets`_).


Host protocol
=============

The host talks to the probe over UDP to port 17748 (UDP_PORT). The message
layouts are in the interface description, section Host messages. The link
handles one frame at a time in ``eth_tx_clk``: it reads a received frame
from the receive FIFO, executes or answers it, sends the reply and only then
takes the next frame. Block datagrams are sent between frames.

Frames
------

The receive MAC takes a frame after at least three preamble bytes and the
SFD. It drops the frame, and the probe never sees it, when the check
sequence is wrong, RX_ER is asserted, the frame is shorter than 64 bytes, or
the receive FIFO fills. An empty FIFO holds a frame of 2,044 bytes before
its check sequence, so every frame of standard length fits. Of the frames
that arrive, the probe answers two kinds and counts every other one in
RX_IGNORED_COUNT:

* an ARP request (Ethernet, IPv4, sizes 6 and 4, operation 1) whose target
  IP address is the probe's, sent to the probe's MAC address or to broadcast,
* an IPv4 datagram to the probe's MAC and IP addresses with a 20-byte header,
  no fragmentation (MF clear, offset 0), protocol UDP, a correct header
  checksum, destination port UDP_PORT, a UDP length equal to the IP length
  less 20, and at least the 12 bytes of a request header.

The UDP checksum of a request is not checked, because the Ethernet check
sequence already covers the datagram. A frame may carry padding after the IP
length. MAC_LOW, MAC_HIGH, IP_ADDRESS and UDP_PORT are taken between frames,
so a write to them applies from the frame after the reply to that write.

Sequence numbers and replay
---------------------------

You give every request a sequence number, and you repeat a request with the
same number when its reply is lost. The probe keeps the sequence number
:math:`L` of the last request it executed and the replies of the last two
sequence numbers it executed:

* a request whose reply is stored (:math:`L`, or :math:`L - 1` when it was
  executed) is answered from the stored reply and not executed again,
* a request with a sequence number from :math:`L + 1` to :math:`L + 65536`
  (modulo :math:`2^{32}`) is executed, and its reply is stored,
* any other sequence number is answered with OUT_OF_WINDOW, which is not
  stored.

A request more than one number ahead of :math:`L` skips the numbers between.
The probe clears both stored replies before it stores the new one, and a
skipped number is refused with OUT_OF_WINDOW from then on. OUT_OF_WINDOW
therefore always means that the request was never executed.

You may issue a new sequence number only while every request still waiting
for its reply is less than 2 numbers behind it, so at most two requests are in
flight and the probe holds the reply of each of them. A datagram is assumed
never to outlive this window (see `Assumptions`_). You must never reuse a
sequence number for a different request. The probe answers a stored number
from its stored reply without comparing the request with the one it
executed.

After configuration or an eth_tx reset no number is held, and the first
request is executed whatever its number. Error replies other than
OUT_OF_WINDOW are stored like any reply, so a repeated request receives the
same answer.

A stored reply is kept in block RAM as 64-bit words with SECDED: the reply
header in two words and the register words in pairs. Each of the two slots
holds up to 34 words. The sequence state (:math:`L`, whether a number is
held, whether the reply of :math:`L - 1` is stored), the engine's state and
the block read's position are triplicated.

Register access
---------------

READ_REG and WRITE_REG access consecutive addresses one at a time through
the register bridge, and STATUS reads its eight registers the same way. The
bridge crosses into ``bus_clk`` with a request toggle and an acknowledge
toggle. The request's address, data and direction are held from before the
request toggle until the acknowledgement, and the read data and status are
held from before the acknowledge toggle until the next request.

An access ends with an error in any of these cases:

* the register answers with ``bus_err``,
* the register does not answer within 1,024 bus cycles (20.5 us),
* ``bus_clk`` stops or the acknowledgement does not come back within 4,096
  ``eth_tx_clk`` cycles (32.8 us). Every later access then ends at once with
  an error until the late acknowledgement arrives, so a late access is never
  taken for a new one,
* the bus domain is in reset. Its reset and the eth_tx reset reach both
  sides of the bridge, so both toggles are cleared together, and an access
  during the reset ends in the cycle after it starts.

A register access that ends with an error (domain in reset, clock stopped, no
register) stops the request and returns BUS_ERROR with the words done so
far. A write that timed out may still be performed later, so read such a
register back. An unknown op returns BAD_OP, an address out of range
BAD_ADDRESS, and a length out of range or a datagram whose length does not
match its op BAD_LENGTH. The checks are made in that order.

Block reads
-----------

READ_BLOCK returns the requested words as block datagrams of at most 128 words,
each tagged with its SDRAM word offset. You ask again for lost words with a
new READ_BLOCK request, under a new sequence number, for the missing range,
and you drop block datagrams that carry the number of a request you have
given up. A repeated READ_BLOCK with a stored sequence number reads the held
capture again from SDRAM, since a read has no effect on the probe.
A READ_BLOCK repeated under its stored number while its own read runs starts
that read again from its first word, after the datagram in progress. A request
with a new sequence number ends a running block read after the datagram in
progress. A running capture may change the buffer under a block read, so read
a capture once it is HELD.

The link asks the capture unit for the words through the readout port below,
collects the words of one datagram in a buffer, flags the uncorrectable ones,
and then sends the datagram with the corrected words. A frame that arrives
before the first word of a datagram is served first. Every datagram of a read
goes to the MAC address, IP address and UDP port of the READ_BLOCK that
started the read, or of the repeated READ_BLOCK that started it again,
whatever frames are served between its datagrams. When the capture unit
cuts the read off, or no word arrives for 4,096 ``eth_tx_clk`` cycles
(32.8 us), the words already collected are sent, followed by a BUS_ERROR block
datagram that names the first word not sent, and the block read ends.

Readout port
------------

The readout port runs in ``sdram_clk`` and feeds the readout FIFO (512
words). The words are the 72-bit words as read from SDRAM, data in [63:0] and
check bits in [71:64], so SECDED covers the FIFO and the buffer too, and the
host link decodes them.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Signal
     - Direction
     - Meaning
   * - ``readout_start``
     - out
     - one cycle: abandon any read in progress and read from
       ``readout_offset``, ``readout_count`` words (0 stops the read)
   * - ``readout_offset[24:0]``
     - out
     - first word, held from ``readout_start`` until the next one
   * - ``readout_count[25:0]``
     - out
     - words to read, held like ``readout_offset``
   * - ``readout_write``
     - in
     - the next word in address order, in ``readout_word``
   * - ``readout_word[71:0]``
     - in
     - SDRAM word with its check bits
   * - ``readout_ready``
     - out
     - the FIFO takes a word in this cycle. A word written while it is low
       is lost
   * - ``readout_cut``
     - in
     - one cycle: the read in progress has ended early (self-refresh entry).
       A cut in the cycle of ``readout_start`` ends the read that it abandons

The link starts a new request only when the readout FIFO's read side ran in
the cycle before. With no request out, the read side stops running only for
a reset of the ``sdram`` side, which resets the request's ``eth_tx`` side as
well, so a request started in that cycle is lost like one started a cycle
earlier. The request is crossed with a request toggle, and the link holds
the readout FIFO in its joint reset from the request until the
acknowledgement returns. The request is acknowledged in ``sdram_clk`` only
once the FIFO's write side is in that joint reset, so no word of an abandoned
read is sent and no word of the new read is cleared. ``readout_offset`` and
``readout_count`` are registers loaded a cycle after the acknowledgement, and
``readout_start`` is raised in the next cycle together with their new values,
so the offset and count change only with ``readout_start``.

A cut crosses to ``eth_tx_clk`` as a toggle, and the level that the link has
taken crosses back. The acknowledgement also waits until the link has taken
every earlier cut, so every cut of the abandoned read reaches the link ahead
of it. The link drops any cut that reaches it from the READ_BLOCK that starts
the new read until the acknowledgement. A cut given while the request is on
its way, or after the acknowledgement up to the cycle of ``readout_start``, is
dropped in ``sdram_clk`` as well. A cut of the new read that comes before the FIFO runs again is held
until it does, which is after the link has seen the acknowledgement.

Rates
-----

A full readout of the buffer is :math:`2^{25} \times 8 = 268` MB in 262,144
datagrams. Each takes 1,118 bytes on the wire (1,052 bytes of payload, the
UDP, IP and Ethernet headers, the check sequence, the preamble and the frame
gap), 8.94 us at the line rate. The link collects a datagram's words only
after the previous datagram has been handed to the MAC, so a datagram takes
9.94 us in the unit testbench, whose readout FIFO never runs empty, and a
full readout takes about 2.6 s.

Model and specification
-----------------------

The Murphi model of these rules (formal/murphi/host_link.m) checks that no
request is executed twice or after its refusal. The link follows every rule
the model states. The model and this section differ in these points:

* the model reports a stored sequence number that is reused for a different
  request as an error, while the probe answers it from the stored reply. This
  section therefore forbids the reuse,
* the model answers a block read with all its datagrams at once, so it does
  not check that a new sequence number ends a running block read,
* the model has no error replies other than OUT_OF_WINDOW, so it does not
  check that error replies are stored.

The host link's unit testbench contains one test for each of the model's
three counterexamples: the repeat of :math:`L - 1` after :math:`L` is
executed, the stale stored reply after a skip, and a late duplicate of an
answered request, which the probe refuses.


Resets
======

The device starts from configuration with every domain in reset. Each domain
has its own reset, asserted asynchronously and released through a synchronizer
in its own clock, and the supervisor can reset each one alone (DOMAIN_RESET,
DOMAIN_HOLD). Every domain is held in reset while either PLL is unlocked.

Each domain's synchronizer is three chains of 3 flip-flops, and the domain
reset is the vote of their last stages, so an upset in one chain neither
asserts nor releases it. Each chain forms its own set condition from the two
PLL lock signals, the domain's requests and, for ``sdram``, ``reset_ready``
and its own vote of the three chains, which holds a requested reset once it
has begun. The trace domain's requests are the register request and the
clock-loss request of the capture unit.

Every crossing FIFO and every toggle pair is reset as one unit. When either
side's domain enters reset, the other side blocks the port, both pointers (or
both toggles) are cleared together, and both sides acknowledge before either
is released. No port accepts a transfer while the logic behind it is in reset:
a register access ends with ``bus_err``, a FIFO shows full to its writer and
empty to its reader, and the receive FIFO drops frames and counts them.

A pulse crossing (the capture start) has no acknowledge. Either domain's reset
clears its source toggle and its target synchronizers at once, and each side
leaves that reset through its own synchronizer once both domains are out of
reset. A reset of either side therefore never makes a pulse. A pulse sent
while either side is in reset, or still on its way when a reset begins, is
dropped. For the capture start this is covered by the decode side, which
treats the end of a decode reset in a running capture as a start, and by the
sdram side, whose reset ends the capture that the start began. The capture
start enters its crossing only when the capture unit has taken it and
reached RUN, so a start that the capture unit refuses, such as one given
during its start-up after an sdram reset, never reaches the decode side.

RW registers keep their values through a reset of their own domain (they take
their reset values at configuration). Every other register and all state of
the domain are cleared, except where the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 32 24 34

   * - Domain
     - Cleared
     - Kept
     - Gap records
   * - trace
     - lane sampling and slip pipelines, frame alignment, lane checker, frame
       FIFO (with its read side), trace counters, training status
     - RW registers, the tap and slip in use (LANE_SETTING) and the
       ``DELAYF`` state
     - every open stream is closed: with CLOCK_LOSS when the supervisor
       resets the domain after a clock loss, with FRAME_LOSS when you reset it
   * - decode
     - deformatter, parsers, banks and their contents, merge (stream states,
       release key, epoch count), trigger and filter state with its input and
       output stages, frame FIFO and
       record FIFO (with their other sides), decode counters
     - RW registers, and the trigger unit's key of the last released record.
       CORE_ENABLE is applied as the domain leaves reset
     - if a capture is running, every enabled stream resumes at its first SYNC
       after the reset with a GAP of range start 0, and no OPEN_GAP is
       written (see `Decode-domain reset`_)
   * - sdram
     - controller, capture state, record FIFO and readout FIFO (with their
       other sides), SDRAM counters, and the trigger and filter unit with its
       counters (see below)
     - RW registers, SDRAM contents and descriptor
     - none. After a requested reset a running or held capture is restored
       as HELD by the start-up sequence. After a reset while a PLL is
       unlocked a running capture ends and a held one is restored if its
       descriptor still reads
   * - eth_tx
     - MAC transmit, UDP engine, stored reply and sequence number, readout
       FIFO and receive FIFO (with their other sides), eth_tx counters
     - RW registers (MAC, IP address, port)
     - none. A running block read ends
   * - eth_rx
     - MAC receive, receive FIFO (with its read side), eth_rx counters
     - nothing else
     - none
   * - bus
     - supervisor state and counters, register bridge
     - RW registers, event log contents, UPTIME and EVENT_LOG_COUNT
     - none

After a trace reset by register, the kept taps and slips are used, frame
alignment is found again on ``trace_frame``, and no training runs. Idle frames
are not needed for this, so the reset can end with core frames on the port.
After a trace clock loss, the supervisor holds the trace domain in reset while
the merge drains, releases it once the clock has run for TRACE_STEADY_TIME bus
cycles, and training runs before frames are written. The trace domain tells
the two causes apart by the clock monitor's loss request, which also resets
the kept lane settings (see `Lane training`_). A reset by register does not
reach them.

After a decode reset, the parsers drop their bytes until the next capture
start. If the capture is running, the end of the reset is itself a capture
start: every parser hunts for its first SYNC, the merge waits for the join,
and the trigger unit writes its TIMEBASE and arms again by ARM_MODE. A trigger
already recorded in the capture keeps its position until a new TRIGGER record
is written.

The supervisor's ``sdram`` reset is a handshake with the capture unit. The
supervisor raises the request, the capture unit puts the devices into
self-refresh and raises ``reset_ready`` (see `Reset request`_), and the
domain enters reset only then, and stays in reset until the request falls.
The devices refresh themselves for the reset and the 100 us wait after it,
and no row is open. A reset while a PLL is unlocked cannot wait for the
handshake, because ``sdram_clk`` may have stopped. The domain then enters
reset at once: a row that was open stays open, and no refresh is issued for
the reset and the 100 us wait. The open row exceeds tRAS max (120 us) once
the reset lasts more than 20 us, and a reset longer than the refresh slack
(2.5 ms in 64 ms) misses refreshes, so SDRAM contents can be lost. The
start-up sequence then restores a held capture only if its descriptor reads,
and words lost in it are marked by SECDED when they are read.

A reset of ``sdram`` also resets the trigger and filter unit, two decode
cycles after it is asserted and released, because the capture unit is not
running after the reset. The trigger unit is then IDLE and forwards nothing
until the next capture start, and its status and counters are cleared as in
a decode reset. While the trigger unit is in reset it takes the records that
the merge releases and drops them uncounted, so the banks do not fill during
a long hold (DOMAIN_HOLD). The record FIFO accepts nothing during the reset.

The decode side reads a running flag from the sdram side at the end of a
decode reset. The flag is set by the start that crosses and stays set while
the capture unit is in RUN, CLOSE, REFRESH or DESC_WRITE, so it covers the
descriptor writes of a running capture and not the refreshes of an idle or
held one.

A reset of ``eth_tx`` or ``eth_rx`` written through the host link takes
effect after the reply to that write is sent. The supervisor applies it
4,096 bus cycles (82 us) after the last write that sets its bit, which is
longer than the reply takes with a block datagram ahead of it. Each of the
two resets has its own timer, so a write for one never delays the other.

A domain is reset only by the supervisor's reset request or while a PLL is
unlocked, which also resets the bus domain. The bus side of each register
toggle pair refuses accesses from the moment it raises the request, but it
clears its toggle only once it sees the domain in reset. The ``sdram``
domain enters reset only after its handshake, and a toggle that fell before
then would be taken by its target as a new access. The supervisor holds every
reset request until it sees the domain in reset, whatever its cause, so the
target side is in reset when its toggle falls, is cleared before it can leave
reset, and takes no access twice. A DOMAIN_HOLD bit or a trace clock loss
that ends before the reset has begun therefore still resets the domain once.
A status that is already high when a request rises can belong to a reset that
has just been released, so the supervisor takes it as the domain's answer
only from the fourth bus cycle of the request on, one more than the
synchronizer needs. A DOMAIN_RESET written just
after a hold is cleared is therefore held until the domain is in reset again,
or still in reset with the new request present. ``eth_reset_n`` is low while either PLL is unlocked and is not
pulled by a domain reset.


Protection
==========

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - State
     - Protection
     - On an upset
   * - control: FSM states, pointers, counters, configuration, stream states,
       comparison results, per-stream upper timestamp bits
     - three copies, each with its own voter reading all three, each copy in
       its own hierarchy instance and its own placement region
     - masked and counted in VOTE_MISMATCH
   * - stored words: banks, FIFOs, event log, supervisor counters, SDRAM,
       host link RAMs
     - SECDED(72,64)
     - single-bit errors corrected, uncorrectable words handled as under
       `Corrected and uncorrectable words`_
   * - event log
     - SECDED and the ``bus_clk`` scrubber, a pass in 655 us
     - corrected in place
   * - supervisor counters
     - SECDED, every word read and written back at its visit, at least
       every 8 us
     - corrected in place. An uncorrectable word is written back as read
       and counted once
   * - match table (trigger unit)
     - SECDED(72,64) in flip-flops, syndromes checked every cycle and
       repaired by the unit, scrub port for the ``bus_clk`` scrubber
     - corrected before any decision uses it. An uncorrectable word takes
       its entry out
   * - held capture in SDRAM
     - SECDED and the SDRAM scrubber, a pass in 4.2 s
     - corrected in place
   * - datapath registers
     - even parity per byte
     - the record is marked, never changed silently
   * - values that steer parsing or ordering
     - three copies, or checked in the cycle of use with the decision
       withheld and the value read again
     - masked
   * - trace input registers
     - three fabric registers per lane and edge, voted, parity after the
       vote
     - masked
   * - ``DELAYF`` tap state
     - none
     - unprotected, see the known-issues list

Triplicated state uses the module ``tmr_reg``, instantiated once per copy in a
generate loop ``gen_copy[k]``, each copy in its own hierarchy instance kept
with ``keep_hierarchy``. Each copy's voter
feeds only its own copy's next-state logic, so the three copies stay distinct
through synthesis. The shared parser keeps its per-core state in three copies
of ``shared_parser_store`` named the same way.

The netlist check (``make tmr-check``) counts three distinct flip-flops and
three voters for every triplicated bit of a ``tmr_reg`` group, and the storage
bits of every group of store copies. It then flattens the netlist and fails on
any logic cell that drives a data, enable or reset pin of flip-flops or RAM
bits in two copies of one group, either directly or through logic inside a
copy's own instance. Clock pins are not followed, because every copy takes its
domain's clock from the global network. Reset pins are followed like data, so
a clear that is built from logic and shared by the copies is found. A domain
reset comes from the vote of its synchronizer's chains through a global
buffer, which is not a logic cell, so it never counts. ``make
test-tmr-check`` shows the check passing a small design whose copies compute their own next value and
failing the same design with one next-state LUT for all three copies. The
placement check confirms that every copy sits in its own region (see
`Floorplan`_).

Protection is shown by a fault-injection campaign on the synthesized,
flattened design under Verilator. Every protected flip-flop, the trace input
registers included, receives one upset at a chosen cycle, one at a time, and a
sample of RAM bits does too. The output is compared with the bit-exact
reference model: control and RAM upsets must leave it equal, and datapath
upsets may only set mark bits. A datapath upset that causes a gap, a misrouted
frame or a lost trigger counts as a miss, like a wrong record. Every miss goes
on the known-issues list.


Floorplan
=========

Two nextpnr pre-place scripts fix the floorplan before placement, so every
routed seed has it. ``flow/bank_plan.py`` binds the block RAMs of the reorder
banks to sites, and ``flow/floorplan.py`` then binds every triplicated copy to
a region of its own.

The banks take the middle 32 RAM columns (X26 to X98) of the four RAM rows,
two banks a row: banks 0 and 1 on row Y22, 2 and 3 on Y46, 4 and 5 on Y70,
and 6 and 7 on Y82. Each sub-bank takes four neighbouring sites.

A copy is everything below its copy level in the hierarchy (``gen_copy[k]``
or ``copyK``): the register copy, its voter and the next-state logic
instantiated beside it. Every unit gets three regions, and copy k of each of
its groups goes into region k, because a copy of one group is often written
from the same copy of another. The three regions stand side by side, or one
above the other where that brings them nearer the unit's place, so that a
voter reads the other copies across at most one region. No two regions
overlap. A region is sized so that the
copy's logic cells or flip-flops, whichever are more, fill 60% of the logic
tiles inside it (RAM rows hold none), and is allowed 70%, 80% and then 90%
when there is no room. A distributed RAM counts as a whole tile, and a region
is at least one tile wider than the copy's longest bound carry chain, which
runs along a row at eight carry cells a tile. The merge's control copies are placed first, in the
rows between the two middle RAM rows (Y47 to Y69) across the bank columns. The
banks are read from there, banks 2 to 5 from the neighbouring RAM rows and
banks 0, 1, 6 and 7 from one RAM row further. Every other group searches
outwards from its unit's place for free room:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Unit
     - Centre of its copies' regions
   * - timestamp merge (bound copies)
     - the merge rows, above or below the control copies
   * - reorder bank n
     - beside its own RAMs, two rows towards the middle of the device
   * - trace capture
     - left edge, 58% down
   * - shared parser
     - 20% across, 30% down
   * - trigger and filter
     - 80% across, 70% down
   * - record FIFO
     - 84% across, middle
   * - SDRAM capture
     - 90% across, middle
   * - other groups
     - middle, 30% down

A carry chain is placed as one cluster, with the flip-flops that it feeds. A
chain is bound only when all of its cells belong to one copy. A chain that
mixes copies or takes in shared logic stays unbound, together with the
flip-flops it feeds, because binding part of a cluster cannot be legalised.
The floorplan script prints how many cells it leaves unbound.

The flow uses nextpnr's static placer with the copies' logic bound to their
regions and their flip-flops fixed. The placer's global placement ignores
regions, and its legaliser searches outwards from where that placement put a
cell, one random site at a time, so with regions alone the whole image was
still legalising when it was stopped, 26 minutes after it started (commit
9276648, seed 3). The floorplan
script therefore fixes every copy flip-flop that no carry chain feeds on a
site of its region, spread evenly over it, together with the LUT that drives
it when that LUT belongs to the same copy. nextpnr packs a flip-flop with its
driving LUT, and with the flip-flops fixed but their LUTs free the merge alone
was still legalising 10 minutes after legalisation began (commit 87de3c2). A
LUT is fixed with its flip-flop only when it feeds no other flip-flop, since
the packer pairs it with just one. A flip-flop driven by a LUT of another copy
or of shared logic can be neither fixed with its LUT nor legalised in
reasonable time, so it is left free (the whole image with such flip-flops
kept in their regions was still legalising after 18 minutes, commit
e924e49). The regions file lists these flip-flops and the placement check
fails on them. On the netlist of commit 1f08770 they are 609. All but about
30 are in the groups that the netlist check finds sharing next-state logic.
The others (lane training, deformatter and merge control) are driven by a LUT
that synthesis named after another copy, which the floorplan script, going by
names, takes for that copy's.

The placer's refinement checks the region of the cell it moves but not that
of the cell it swaps out, so a few bound cells end up just outside their
region. ``flow/pnr.sh`` therefore runs the floorplan script again before
routing, and it moves each such cell to the free site of its region nearest to
it. In the merge's out-of-context run of commit 54c406e it moved 113 cells back
and found a site for every one.

The merge was placed alone (RTL of commit 1f08770, seed 1, ``--no-route``)
with its control copies bound to three regions of 22 by 23 tiles, before the
flip-flops were fixed:

.. list-table::
   :header-rows: 1
   :widths: 34 12 30 24

   * - Placer and cells bound
     - Legal
     - Tiles holding each copy's flip-flops
     - Copy logic in its region
   * - static, flip-flops and logic
     - yes
     - 327, 314, 267
     - all but 92, 8 and 15 cells
   * - static, flip-flops only
     - yes
     - 199, 308, 180
     - 37 to 50%
   * - HeAP, flip-flops only
     - yes
     - 142, 134, 104
     - 25 to 36%
   * - HeAP, flip-flops and logic
     - no
     -
     -

With the copies' logic bound, HeAP stopped in its first legalisation with
"Unable to find legal placement for all cells", and it did so again with the
regions of commit 9276648. With the flip-flops alone it packed them against
the region edge nearest the rest of the design and left most of their logic
outside. With the flip-flops and their LUTs fixed (commit e924e49), the merge
alone placed in 4 minutes 17 seconds, and the estimate after placement fell
from 43.48 to 33.95 MHz. Its regions were not those of the image, because the
merge's own netlist does not name the merge, so the two figures show the cost
of fixing only roughly.

The whole image (netlist of commit 1f08770, flow of commit b115da8, seed 3)
legalised within about a minute of its global placement, and the restore step
moved 879 cells back into their regions but found no site for 5. The regions
cost speed. Estimates after placement against the recorded run without
regions (flow of commit b9892c7, same RTL and seed):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - Target (MHz)
     - Without regions
     - With regions
   * - trace_clk
     - 100
     - 107.32
     - 57.71
   * - decode_clk
     - 75
     - 26.34
     - 22.67
   * - sdram_clk
     - 100
     - 76.14
     - 60.44
   * - bus_clk
     - 50
     - 398.88
     - 325.20

Routing was harder too. The first router2 iteration left 95,824 overused
wires out of 1,144,564, against 48,537 out of 959,332 without regions, and
the run was stopped in its second iteration, 48 minutes after routing began,
so it has no routed result and no crossing or placement check. Most of the
difference is expected to come from the groups that still share next-state
logic and from the trace capture's regions, which found room only as three
long strips across the top left. Neither was measured apart.

``scripts/placement_png.py`` reads the regions that the floorplan script
writes (``regions.json`` in the run folder), outlines them on the placement
picture (copy 0 black, copy 1 dark grey, copy 2 purple) and fails when two
regions overlap, when a group lacks one of its three copies, or when a bound
cell lies outside its region. ``make pnr`` runs it on every seed.


Assumptions
===========

These figures come from the processor, the board or the parts and cannot be
checked by the probe. If your processor or board differs, the figures that
depend on them must be derived again. The testbench's generators and models
follow them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Assumption
     - Used by
   * - the timestamp counts trace-clock cycles of 10 ns
     - stall limit, join timeout, trigger wait
   * - every live core sends a TIMESTAMP packet at least every 2 us
     - burst absorption, stall limit
   * - every core sends a SYNC at least every 10 us, and its trace lags by at
       most 5 us
     - join timeout
   * - the processor sends at least 2,048 idle frames (82 us) after its
       trace clock starts, and idle frames whenever it has no trace
     - lane training
   * - lanes are skewed by at most 4 UI plus a fraction of a UI
     - bit slip range
   * - the error and watchdog lines stay asserted for at least 3 decode
       cycles (40 ns)
     - line synchronizer
   * - five x16 512 Mbit SDR devices, 4 banks, 8,192 rows, 1,024 columns,
       8,192 refreshes in 64 ms
     - SDRAM depth, refresh
   * - the devices leave self-refresh and accept a full initialization
       through the start-up sequence, and the board holds CKE low during
       configuration
     - held capture across a reload
   * - the PHY runs RGMII with internal delays in both directions
     - host link timing
   * - board flight times to and from the SDRAM: clock 3.5 ns, commands and
       write data 5.0 ns, read data 2.0 ns
     - SDRAM interface timing
   * - the SDRAM parts' timing of the -7E speed grade at CAS latency 2:
       tAC 5.4 ns, tOH 3.0 ns, tIS 1.5 ns, tIH 0.8 ns, tRCD and tRP 15 ns,
       tRAS 37 ns to 120 us, tRC 60 ns, tRRD 14 ns, tRFC 66 ns, tWR 14 ns,
       tMRD 2 cycles, tXSR 67 ns
     - SDRAM interface timing, start-up sequence
   * - a host datagram is delivered within the time the host takes to issue
       two more sequence numbers, or never
     - host protocol
