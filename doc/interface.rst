====================================
eltanin-tp interface description
====================================

This description lists what you see at the pins, on the register bus and on
the host link of eltanin-tp, and how the clock domains meet. The formats of
frames, packets, records and stored words, and the rules behind the
registers, are given in the eltanin-tp specification.

.. contents::
   :local:
   :depth: 1


Pins
====

Every port below is placed and given its I/O standard in the generated
constraint file, and the pin column is copied from it. For a bus, the pins are
listed from bit 0 upwards. Banks 6 and 7 run at 1.8 V, banks 0 to 4 at 3.3 V.
Bank 7 is spare. Bank 8 is left to configuration, and the image does not use
it.

Trace port
----------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 30 24

   * - Port
     - Dir
     - Bank
     - I/O standard
     - Pin
     - Notes
   * - ``trace_clk``
     - in
     - 6
     - LVCMOS18
     - H2
     - PCLK input
   * - ``trace_lane[15:0]``
     - in
     - 6
     - LVCMOS18
     - L3 L2 M1 K1 L1 N1 N3 M3 P4 P5 P6 N4 R4 T5 R6 T4
     - DDR, through ``DELAYF``
   * - ``trace_frame``
     - in
     - 6
     - LVCMOS18
     - J1
     - DDR, through ``DELAYF``
   * - ``proc_error``
     - in
     - 6
     - LVCMOS18
     - V4
     - asynchronous, active high by default
   * - ``proc_watchdog``
     - in
     - 6
     - LVCMOS18
     - U5
     - asynchronous, active high by default

Oscillator and Ethernet PHY
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 30 24

   * - Port
     - Dir
     - Bank
     - I/O standard
     - Pin
     - Notes
   * - ``osc_clk``
     - in
     - 0
     - LVCMOS33
     - A2
     - 25 MHz, PLL input pin
   * - ``eth_rxc``
     - in
     - 0
     - LVCMOS33
     - E11
     - PHY receive clock, PCLK input
   * - ``eth_rx_ctl``
     - in
     - 0
     - LVCMOS33
     - A11
     - DDR
   * - ``eth_rxd[3:0]``
     - in
     - 0
     - LVCMOS33
     - A10 B10 C10 D10
     - DDR
   * - ``eth_txc``
     - out
     - 0
     - LVCMOS33
     - E10
     - ``eth_tx_clk`` forwarded through ``ODDRX1F``
   * - ``eth_tx_ctl``
     - out
     - 0
     - LVCMOS33
     - C9
     - DDR
   * - ``eth_txd[3:0]``
     - out
     - 0
     - LVCMOS33
     - D9 D8 E8 C8
     - DDR
   * - ``eth_mdc``
     - out
     - 0
     - LVCMOS33
     - B8
     - management clock, 2.5 MHz or less
   * - ``eth_mdio``
     - inout
     - 0
     - LVCMOS33
     - A9
     - management data
   * - ``eth_reset_n``
     - out
     - 0
     - LVCMOS33
     - A8
     - low while either PLL is unlocked
   * - ``eth_int_n``
     - in
     - 0
     - LVCMOS33
     - A6
     - not used by the image

SDRAM
-----

The five x16 devices are grouped by bank: device 0 with the command pins in
bank 1, device 1 in bank 2, devices 2 to 4 in bank 3. The fifth device uses
only its lower byte. Data bits 63:0 of a stored word are on ``sdram_dq[63:0]``
and its check bits on ``sdram_dq[71:64]``.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 30 24

   * - Port
     - Dir
     - Bank
     - I/O standard
     - Pin
     - Notes
   * - ``sdram_clk``
     - out
     - 1
     - LVCMOS33
     - B14
     - controller clock forwarded through ``ODDRX1F``
   * - ``sdram_cke``
     - out
     - 1
     - LVCMOS33
     - E13
     - low from configuration, pulled down on the board
   * - ``sdram_cs_n``
     - out
     - 1
     - LVCMOS33
     - E14
     - held low, no register
   * - ``sdram_ras_n``
     - out
     - 1
     - LVCMOS33
     - D13
     -
   * - ``sdram_cas_n``
     - out
     - 1
     - LVCMOS33
     - D14
     -
   * - ``sdram_we_n``
     - out
     - 1
     - LVCMOS33
     - C13
     -
   * - ``sdram_ba[1:0]``
     - out
     - 1
     - LVCMOS33
     - C14 B13
     -
   * - ``sdram_a[12:0]``
     - out
     - 1
     - LVCMOS33
     - A14 A15 D16 E16 B16 C16 A16 A17 B17 C17 D17 E17 C18
     -
   * - ``sdram_dq[15:0]``
     - inout
     - 1
     - LVCMOS33
     - D18 E19 D19 C19 B19 A18 A19 A21 B21 C21 D21 E21 C22 D22 A23 B23
     - device 0
   * - ``sdram_dqm[1:0]``
     - out
     - 1
     - LVCMOS33
     - A22 A24
     - device 0
   * - ``sdram_dq[31:16]``
     - inout
     - 2
     - LVCMOS33
     - C23 C24 D23 D24 B26 B24 D25 E26 D26 F25 F26 E23 F24 F22 F23 H21
     - device 1
   * - ``sdram_dqm[3:2]``
     - out
     - 2
     - LVCMOS33
     - E24 J21
     - device 1
   * - ``sdram_dq[71:32]``
     - inout
     - 3
     - LVCMOS33
     - H24 J24 H25 H26 K25 J26 K24 L24 M26 K26 L26 N26 N24 M24 P23 P22 N23 R23 T22 R21 T23 V23 U22 U21 W23 V21 W22 W21 T24 U24 R24 P24 P26 T25 R26 V26 U25 U26 T26 V24
     - devices 2 to 4
   * - ``sdram_dqm[8:4]``
     - out
     - 3
     - LVCMOS33
     - L25 P21 U23 P25 W26
     - devices 2 to 4

Board control
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 30 24

   * - Port
     - Dir
     - Bank
     - I/O standard
     - Pin
     - Notes
   * - ``reload_n``
     - out
     - 4
     - LVCMOS33
     - AA22
     - push-pull, low while a reload is requested. Wired to PROGRAMN on
       the board
   * - ``led[3:0]``
     - out
     - 4
     - LVCMOS33
     - AA23 AB24 AA24 AB25
     - status lights, below

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - LED
     - Shows
   * - 0
     - ``bus_clk`` heartbeat. It changes every :math:`2^{24}` bus cycles
       (0.34 s) and is off while the bus domain is in reset
   * - 1
     - trace clock running, from the capture unit's clock monitor. It goes
       off within 0.85 us of a stop and on again once the clock has run for
       the monitor's steady time (specification, section Lane training). It
       is on while the decode domain is in reset, because the monitor is
       reset with that domain
   * - 2
     - capture running (CAPTURE_STATE RUNNING)
   * - 3
     - capture held (CAPTURE_STATE HELD)

The image uses 144 pins: 20 in bank 6, 17 in bank 0, 39 in bank 1, 18 in bank
2, 45 in bank 3 and 5 in bank 4.

Clocks at the ports
-------------------

``sdram_clk`` and ``eth_txc`` leave the device through an ``ODDRX1F`` clocked
by the internal clock that times the interface (the SDRAM controller clock,
net ``sdram_core_clk`` in the constraints, and ``eth_tx_clk``), with D0 = 1 and
D1 = 0, so each port carries that clock in phase at the boundary.
``trace_clk``, ``eth_rxc`` and ``osc_clk`` enter on clock-capable pins. The
SDRAM data pins are sampled by input registers in their I/O tiles on the
rising edge of the SDRAM controller clock. The SDRAM timing budget, with
the device's delays and the assumed board and part figures, is in the
specification, section SDRAM interface timing.

RGMII timing
------------

The PHY runs RGMII with its internal delays on both directions, so the data
at the probe's pins is centred between the clock edges on receive and must be
aligned with the clock on transmit. The receive pins are sampled by
``IDDRX1F`` cells clocked by ``eth_rx_clk`` (``eth_rxc`` through its PCLK
input and the primary clock network). The transmit pins, ``eth_txc``
included, leave through ``ODDRX1F`` cells clocked by ``eth_tx_clk``, so clock
and data take the same path. A nibble lasts half of the 8 ns period.

The device figures below are the speed grade 7 entries of the Trellis timing
database for LVCMOS33 pins and the I/O registers. The PHY and board figures
are assumed and must be checked against the PHY's data sheet and the board
layout.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Figure
     - Value
     - Source
   * - PHY receive data valid before and after each ``eth_rxc`` edge
     - 1.2 ns
     - assumed (RGMII with internal delay)
   * - PHY transmit input: data-to-clock skew it accepts at its pins
     - ±0.5 ns
     - assumed (RGMII with internal delay)
   * - board skew between a clock and its data lines
     - ±0.1 ns
     - assumed
   * - pad to fabric, LVCMOS33 input
     - 0.956 to 1.055 ns
     - Trellis database
   * - ``IDDRX1F`` setup and hold
     - 0.353 ns, 0.215 ns
     - Trellis database
   * - ``ODDRX1F`` clock to output
     - 0.861 to 0.865 ns
     - Trellis database
   * - output buffer to pad, LVCMOS33
     - 1.903 to 2.433 ns
     - Trellis database

On receive, the data and clock pads have the same input delay, so the spread
of that delay (0.099 ns) and the board skew are charged to both sides. If
:math:`T_{rx}` is the delay of the clock from its pad's fabric input to the
``IDDRX1F`` cells, the margins are

.. math::

   \text{setup} = 1.2 - 0.1 - 0.099 - 0.353 + T_{rx} = 0.648 + T_{rx}

   \text{hold} = 1.2 - 0.1 - 0.099 - 0.215 - T_{rx} = 0.786 - T_{rx}

so the receive side closes only while :math:`T_{rx}` stays below 0.79 ns.
The routed value of :math:`T_{rx}` has not been read from a routed image yet.
A primary clock network usually delays a clock by more than that, and then
the data and control pins need a fixed input delay of about
:math:`T_{rx}` (``DELAYG``) or the PHY's receive delay must be replaced by a
phase-shifted clock.

On transmit, clock and data leave through identical cells, and the skew at
the PHY's pins is the clock skew :math:`S_{tx}` among the five ``ODDRX1F``
cells, the spread of their clock to output (0.004 ns), the spread of the
output buffers and the board skew. With the full corner-to-corner spread of
the output buffer (0.530 ns) the skew is :math:`0.634 + S_{tx}`, which
exceeds the assumed ±0.5 ns. Buffers of one bank on one device track each
other far more closely than that, and if they track within 0.1 ns the skew
is :math:`0.204 + S_{tx}`. Neither the tracking nor :math:`S_{tx}` has been
taken from a routed image.


Register bus
============

The register bus runs on ``bus_clk``. The host link's register bridge is its
only master.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Signal
     - Direction
     - Meaning
   * - ``bus_req``
     - to target
     - start an access, one cycle
   * - ``bus_write``
     - to target
     - 1 write, 0 read
   * - ``bus_addr[15:0]``
     - to target
     - word address
   * - ``bus_wdata[31:0]``
     - to target
     - write data
   * - ``bus_ack``
     - from target
     - access done, one cycle
   * - ``bus_rdata[31:0]``
     - from target
     - read data, valid with ``bus_ack``
   * - ``bus_err``
     - from target
     - access failed, one cycle, in place of ``bus_ack``

A master holds ``bus_addr`` and ``bus_wdata`` from ``bus_req`` until the
acknowledgement, and starts no new access before it. In each other domain the
toggle pair ends in a target (``register_target``) that hands the access to
the unit's register block as a one-cycle ``reg_req`` with ``reg_write``,
``reg_addr[10:0]`` and ``reg_wdata``, which stay valid until the block
answers. The block answers with a one-cycle ``reg_ack`` in a later cycle,
with ``reg_rdata`` valid for a read, and sees no new request before it has
answered. Every domain other than
``bus_clk`` sits behind a request and acknowledge toggle pair. An access to a
domain that the supervisor holds in reset ends with ``bus_err`` in the cycle
after ``bus_req``. An access to a domain whose clock has stopped ends with
``bus_err`` after 256 bus cycles (5.12 us). An access to an address that no
register answers ends with ``bus_err`` after one cycle.

After a timeout, the next access to that domain waits for the late
acknowledgement. It ends with ``bus_err`` 256 bus cycles after its
``bus_req`` unless the late acknowledgement and its own have both come by
then. The timed-out access may still be performed when the clock returns.

The supervisor answers its own registers in the cycle after ``bus_req``,
except SCRATCH, LOG_SCRUB_PASSES, the counters and a read of EVENT_LOG_LOW.
These are kept in the event log's memory, and an access to them ends within
13 bus cycles, because it can wait for its word to leave the four stages of
the store pipeline and for four log entry writes.
After a bus reset such an access waits until the counters are cleared, and it
ends within 72 bus cycles of the end of the reset.

The supervisor sees only ``bus_rst``, so a reset of the master alone (the
register bridge in an eth_tx reset) does not end an access. The supervisor
ends it with ``bus_ack`` or ``bus_err`` as above, and until then it reads
``bus_write``, ``bus_addr`` and ``bus_wdata`` and ignores ``bus_req``.
A master that is reset during an access must therefore keep these fields and
start its next access only after that end, and it drops the answer. The
register bridge drives the fields from ``bus_clk`` registers, which it loads
only while no access is open. Through an eth_tx reset it follows an open
access to its end (``bus_ack``, ``bus_err`` or its own time-out of 1,024 bus
cycles), drops the answer and only then starts the next access.

Register conventions
--------------------

Every register is 32 bits wide. Bits that are not listed read 0 and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Access
     - Meaning
   * - RW
     - read and write
   * - RO
     - read only, writes ignored
   * - WO
     - command, reads 0
   * - RC
     - event counter: a write of any value clears it, and an event in the
       cycle of the clear is counted after it
   * - W1C
     - sticky flags: writing 1 to a bit clears it

You clear an event counter (RC) by writing any value to it. Event counters
saturate at 0xFFFFFFFF. Totals (RO counts) wrap at
:math:`2^{32}`. The reset column gives the value after configuration. A
domain reset keeps RW registers and clears the others (see the specification,
section Resets). The domain column
names the clock domain that holds the register. A value wider than 32 bits is
split into a LOW and a HIGH word at consecutive addresses, LOW first. Reading
LOW captures HIGH in the same cycle, so you read LOW and then HIGH.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Base
     - Block
   * - 0x0000
     - supervisor
   * - 0x0100
     - trace capture
   * - 0x0200
     - parsers
   * - 0x0300
     - merge
   * - 0x0400
     - trigger and filter
   * - 0x0500
     - SDRAM capture
   * - 0x0600
     - host link

Supervisor (0x0000)
-------------------

Every supervisor register is in the ``bus`` domain.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x454C544E
     - "ELTN"
   * - 0x0001
     - VERSION
     - RO
     - 0x00010000
     - [31:16] major, [15:0] minor
   * - 0x0002
     - SCRATCH
     - RW
     - 0
     - free for bus tests
   * - 0x0003
     - UPTIME
     - RO
     - 0
     - microseconds since configuration
   * - 0x0004
     - DOMAIN_RESET
     - WO
     -
     - write 1 to reset a domain: [0] trace, [1] decode, [2] sdram,
       [3] eth_tx, [4] eth_rx. Bits 3 and 4 are timed apart, and each takes
       effect 4,096 bus cycles (82 us) after the last write that sets it
   * - 0x0005
     - DOMAIN_HOLD
     - RW
     - 0
     - hold a domain in reset while 1: [0] trace, [1] decode, [2] sdram
   * - 0x0006
     - DOMAIN_STATUS
     - RO
     -
     - [4:0] domain in reset or about to be, bits as DOMAIN_RESET. A bit
       is set from the write to DOMAIN_RESET or DOMAIN_HOLD until the
       domain is out of reset again
   * - 0x0007
     - CLOCK_STATUS
     - RO
     -
     - [0] trace clock running, [1] PHY receive clock running, [2] PLL A
       locked, [3] PLL B locked, [4] SDRAM in self-refresh
   * - 0x0008 to 0x000C
     - RESET_COUNT[d]
     - RC
     - 0
     - resets of domain d by any cause, d as DOMAIN_RESET bits 0 to 4
   * - 0x0010
     - TRACE_LOSS_COUNT
     - RC
     - 0
     - trace clock losses
   * - 0x0011
     - RX_LOSS_COUNT
     - RC
     - 0
     - PHY receive clock losses
   * - 0x0012
     - TRACE_STEADY_TIME
     - RW
     - 500
     - [15:0] bus cycles the trace clock must run before the trace domain
       leaves reset after a loss
   * - 0x0013
     - BUS_ERROR_COUNT
     - RC
     - 0
     - accesses ended with ``bus_err``
   * - 0x0014
     - RELOAD
     - WO
     -
     - write 0x52454C44 to pull ``reload_n`` low. Any other value has no
       effect. Every RELOAD write ends with ``bus_err`` unless the SDRAM is
       in self-refresh
   * - 0x0015
     - LAST_BUS_ERROR
     - RO
     - 0
     - [15:0] address of the last ``bus_err``, [17:16] reason (0 write
       refused, 1 domain in reset, 2 timeout, 3 no register)
   * - 0x0018 to 0x001D
     - VOTE_MISMATCH[d]
     - RC
     - 0
     - cycles in which a voter of domain d saw its copies differ, d = 0
       trace, 1 decode, 2 sdram, 3 bus, 4 eth_tx, 5 eth_rx
   * - 0x0020 to 0x002F
     - ECC_CORRECTED[m]
     - RC
     - 0
     - corrected words read from memory m (table below)
   * - 0x0030 to 0x003F
     - ECC_UNCORRECTABLE[m]
     - RC
     - 0
     - uncorrectable words read from memory m
   * - 0x0040
     - EVENT_LOG_COUNT
     - RO
     - 0
     - entries written since configuration. The newest is at
       (count - 1) mod 512
   * - 0x0041
     - EVENT_LOG_INDEX
     - RW
     - 0
     - [8:0] entry to read
   * - 0x0042
     - EVENT_LOG_LOW
     - RO
     -
     - entry bits 31:0
   * - 0x0043
     - EVENT_LOG_HIGH
     - RO
     -
     - entry bits 63:32
   * - 0x0044
     - EVENT_LOG_STATUS
     - RO
     - 0
     - [0] the entry last read was uncorrectable
   * - 0x0045
     - LOG_SCRUB_PASSES
     - RO
     - 0
     - completed scrub passes of the event log

.. list-table:: Memory index m
   :header-rows: 1
   :widths: 15 85

   * - m
     - Memory
   * - 0 to 7
     - reorder bank of core m
   * - 8
     - frame FIFO
   * - 9
     - record FIFO
   * - 10
     - SDRAM, capture and host reads
   * - 11
     - SDRAM, scrubber
   * - 12
     - readout FIFO
   * - 13
     - event log
   * - 14
     - host receive FIFO
   * - 15
     - host stored reply

Each entry of the event log is 64 bits:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:32
     - UPTIME when the entry was made
   * - 31:28
     - kind: 1 vote mismatch, 2 ECC corrected, 3 ECC uncorrectable, 4 clock
       loss, 5 domain reset, 6 bus error
   * - 27:24
     - domain d (VOTE_MISMATCH numbering)
   * - 23:20
     - memory index m, for kinds 2 and 3
   * - 19:0
     - events of this kind and source since its previous entry, saturating

The supervisor makes an entry when one of its counters changes, at most one
entry per bus cycle, and at most one per kind and source in 1,024 bus cycles.
Events that a source adds sooner go into its next entry, which follows within
110 us. A reset entry names its domain in the VOTE_MISMATCH numbering, and a
bus error entry names the bus domain (d = 3), whatever the address. The event
log's own memory (m = 13) also holds the supervisor's counters, so a corrected
counter word counts in ECC_CORRECTED[13].

The counters of the supervisor are kept in the event log's memory with SECDED
and are brought up to date at least every 400 bus cycles (8 us). When you
clear a counter fed from another domain, the events that have crossed into
``bus_clk`` but were not yet added are counted after the clear. While a domain
is held in reset its events are not counted. A bus reset clears every counter
within 64 bus cycles, and an access to a counter waits until then. UPTIME,
EVENT_LOG_COUNT, the RW registers and the log entries are kept through a bus
reset.

A domain is held in reset while its DOMAIN_HOLD bit is set, and after a
trace clock loss until the merge has drained and the trace clock has run for
TRACE_STEADY_TIME bus cycles. Every request, including a DOMAIN_RESET pulse,
lasts at least until the domain shows the reset, so a DOMAIN_HOLD bit that you
clear before the reset has begun still resets the domain once. The supervisor counts a trace clock loss when it
sees no edge of its ``trace_clk``/16 toggle for 50 bus cycles, the same rule
as for the receive clock. Every reset of a domain, whatever its cause, counts
in RESET_COUNT once the domain shows it.
A reset that begins with a bus reset (configuration, PLL unlock) is not
counted. The bus reset clears the counters, and the supervisor comes out of it
with every domain shown as in reset, so it sees no new reset.

Trace capture (0x0100)
----------------------

Lane :math:`l` is ``trace_lane[l]`` for :math:`l < 16` and ``trace_frame``
for :math:`l = 16`.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 8 10 42

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x0100
     - TRAIN_COMMAND
     - WO
     - trace
     -
     - [0] close every stream and train
   * - 0x0101
     - TRAIN_STATUS
     - RO
     - trace
     - 0
     - [1:0] 0 idle, 1 closing streams, 2 sweeping, 3 verifying. [4] last
       training passed. [5] last training failed. [8] frame lock.
       [31:16] training runs since configuration
   * - 0x0102
     - TRAIN_TIMEOUT
     - RW
     - trace
     - 8000
     - trace cycles allowed for one training run
   * - 0x0103
     - LANE_FAIL
     - W1C
     - trace
     - 0
     - [16:0] lane l showed an error in traffic
   * - 0x0104
     - OVERRIDE_ENABLE
     - RW
     - trace
     - 0
     - [16:0] the next training run loads LANE_OVERRIDE[l] instead of
       training lane l
   * - 0x0105
     - FRAME_ERROR_COUNT
     - RC
     - trace
     - 0
     - frames with an invalid source ID
   * - 0x0106
     - FRAME_LOSS_COUNT
     - RC
     - trace
     - 0
     - frames dropped because the frame FIFO was full
   * - 0x0107
     - LOSS_NOTICE_COUNT
     - RC
     - trace
     - 0
     - loss notices written
   * - 0x0108
     - CORE_FRAME_COUNT
     - RO
     - trace
     - 0
     - core frames written
   * - 0x0109
     - IDLE_FRAME_COUNT
     - RO
     - trace
     - 0
     - idle frames received
   * - 0x010A
     - FIFO_PEAK
     - RC
     - decode
     - 0
     - [9:0] highest frame FIFO level seen by the read side
   * - 0x010B
     - CLOSE_COUNT
     - RC
     - decode
     - 0
     - stream closes requested by the deformatter
   * - 0x0110 to 0x0120
     - LANE_SETTING[l]
     - RO
     - trace
     - 0
     - [6:0] tap in use, [10:8] bit slip in use, [23:16] passing taps at the
       last training, [24] lane trained
   * - 0x0130 to 0x0140
     - LANE_OVERRIDE[l]
     - RW
     - trace
     - 0
     - [6:0] tap, [10:8] bit slip
   * - 0x0150 to 0x0160
     - LANE_ERROR_COUNT[l]
     - RC
     - trace
     - 0
     - idle frames (data lanes) or frames (``trace_frame``) in which lane l
       differed from its pattern

Parsers (0x0200)
----------------

Parser :math:`c` has 16 words at :math:`\text{0x0200} + 16c`. Every parser
register is in the ``decode`` domain.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 10 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - +0
     - PARSER_STATE
     - RO
     - 0
     - [1:0] 0 hunting, 1 in sync, 2 in sync and writing no record until
       the next SYNC (after an OVERFLOW, a backward timestamp or a bank
       full). [7:4] cause of the last close
   * - +1
     - DECODE_ERROR_COUNT
     - RC
     - 0
     - decode errors
   * - +2
     - OVERFLOW_COUNT
     - RC
     - 0
     - OVERFLOW packets
   * - +3
     - GAP_COUNT
     - RC
     - 0
     - OPEN_GAP records written by the parser
   * - +4
     - BANK_FULL_COUNT
     - RC
     - 0
     - closes for BANK_FULL
   * - +5
     - SYNC_COUNT
     - RO
     - 0
     - SYNC packets accepted
   * - +6
     - RECORD_COUNT
     - RO
     - 0
     - records written into the bank
   * - +7
     - HUNT_BYTE_COUNT
     - RC
     - 0
     - bytes dropped while hunting or while the bank is full
   * - +8
     - BANK_PEAK
     - RC
     - 0
     - [12:0] highest bank level
   * - +9
     - WATERMARK_LOW
     - RO
     - 0
     - watermark bits 31:0
   * - +10
     - WATERMARK_HIGH
     - RO
     - 0
     - [15:0] watermark bits 47:32

One more register follows the eight parser blocks.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 10 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0280
     - PARSER_COMMAND
     - WO
     -
     - [0] close every stream with DECODE_RESET

Merge (0x0300)
--------------

Every merge register is in the ``decode`` domain.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 10 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0300
     - CORE_ENABLE
     - RW
     - 0xFF
     - [7:0] enabled cores. Takes effect when the decode domain next leaves
       reset
   * - 0x0301
     - JOIN_TIMEOUT
     - RW
     - 1500
     - decode cycles (20 us)
   * - 0x0302
     - STALL_LIMIT
     - RW
     - 600
     - decode cycles (8 us). Must exceed 150
   * - 0x0303
     - MERGE_STATUS
     - RO
     - 0
     - [0] join wait, [1] draining after a clock loss
   * - 0x0304
     - STREAM_STATE
     - RO
     -
     - bits 2c+1:2c for core c: 0 DISABLED, 1 WAIT_JOIN, 2 LIVE, 3 CLOSED
   * - 0x0305
     - RELEASE_KEY_LOW
     - RO
     - 0
     - release key timestamp bits 31:0
   * - 0x0306
     - RELEASE_KEY_HIGH
     - RO
     - 0
     - [15:0] timestamp bits 47:32, [18:16] core
   * - 0x0307
     - EPOCH_COUNT
     - RO
     - 0
     - EPOCH records since the capture start
   * - 0x0308
     - RELEASED_COUNT
     - RO
     - 0
     - records released, including the merge's own
   * - 0x0309
     - HEAD_RELOAD_COUNT
     - RC
     - 0
     - heads or next entries read again after a failed check
   * - 0x030A
     - JOIN_TIMEOUT_COUNT
     - RC
     - 0
     - join waits ended by the timeout
   * - 0x030B
     - OUTPUT_WAIT_COUNT
     - RC
     - 0
     - cycles in which a releasable record waited for ``out_ready``
   * - 0x0310 to 0x0317
     - DISCARD_COUNT[c]
     - RC
     - 0
     - records of core c discarded below the release key, or while the
       stream waited for a SYNC after an uncorrectable head
   * - 0x0318 to 0x031F
     - STALL_COUNT[c]
     - RC
     - 0
     - closes of core c for STALL

Trigger and filter (0x0400)
---------------------------

Every trigger and filter register is in the ``decode`` domain. The unit is
also reset by an ``sdram`` reset, which clears TRIGGER_STATUS and the counters
below as a decode reset does and keeps the RW registers. Source numbers
are those of the TRIGGER record (1 error line, 2 watchdog line, 3 address
match, 4 ordered pair, 5 host command), and bit :math:`n` of a source mask
stands for source :math:`n`.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0400
     - TRIGGER_COMMAND
     - WO
     -
     - [0] arm, [1] disarm, [2] host trigger
   * - 0x0401
     - TRIGGER_STATUS
     - RO
     - 0
     - [2:0] 0 IDLE, 1 DISARMED, 2 ARMED, 3 WAITING, 4 COUNTING, 5 DONE.
       [7:4] source of the trigger. [15:8] mask of the sources that fired in
       the trigger cycle
   * - 0x0402
     - SOURCE_ENABLE
     - RW
     - 0x3E
     - [5:1] source mask. Bit 4 (ordered pair) has no effect in this
       release
   * - 0x0403
     - LINE_POLARITY
     - RW
     - 0
     - [1] error line active low, [2] watchdog line active low
   * - 0x0404
     - POST_COUNT
     - RW
     - 0x01000000
     - records forwarded after the post-trigger count starts
   * - 0x0405
     - PRETRIGGER_COUNT
     - RW
     - 0
     - records forwarded after capture start before the automatic arm
   * - 0x0406
     - ARM_MODE
     - RW
     - 1
     - [0] arm automatically at capture start
   * - 0x0407
     - POST_REMAINING
     - RO
     - 0
     - records left in the post-trigger count
   * - 0x0408
     - TRIGGER_KEY_LOW
     - RO
     - 0
     - key of the TRIGGER record, timestamp bits 31:0
   * - 0x0409
     - TRIGGER_KEY_HIGH
     - RO
     - 0
     - [15:0] timestamp bits 47:32, [18:16] core
   * - 0x040A
     - WAIT_KEY_LOW
     - RO
     - 0
     - largest watermark at a line assertion, bits 31:0
   * - 0x040B
     - WAIT_KEY_HIGH
     - RO
     - 0
     - [15:0] its bits 47:32
   * - 0x040C
     - IGNORED_TRIGGER_COUNT
     - RC
     - 0
     - enabled sources that fired while not ARMED
   * - 0x040D
     - ERROR_LINE_COUNT
     - RC
     - 0
     - accepted assertions of the error line
   * - 0x040E
     - WATCHDOG_LINE_COUNT
     - RC
     - 0
     - accepted assertions of the watchdog line
   * - 0x040F
     - NOT_FORWARDED_COUNT
     - RC
     - 0
     - records not forwarded (capture not running, or count done)
   * - 0x0410 + 4e
     - MATCH_LOW[e]
     - RW
     - 0
     - lowest matching address of entry e (e = 0 to 7)
   * - 0x0411 + 4e
     - MATCH_HIGH[e]
     - RW
     - 0
     - highest matching address
   * - 0x0412 + 4e
     - MATCH_CONTROL[e]
     - RW
     - 0
     - [7:0] core mask, [8] match ADDRESS, [9] match SYNC, [10] the entry
       fires the trigger by itself
   * - 0x0413 + 4e
     - MATCH_HIT_COUNT[e]
     - RC
     - 0
     - records that matched entry e
   * - 0x0430
     - PAIR_CONTROL
     - RW
     - 0
     - [2:0] first entry, [6:4] first core, [10:8] second entry,
       [14:12] second core, [31] enable. Reserved in this release, the
       ordered pair is not built
   * - 0x0431
     - PAIR_WINDOW
     - RW
     - 0
     - largest timestamp distance from first to second match, 0 for no
       limit. Reserved in this release
   * - 0x0432
     - PAIR_STATUS
     - RO
     - 0
     - [0] first match seen
   * - 0x0433
     - PAIR_FIRST_LOW
     - RO
     - 0
     - timestamp bits 31:0 of the latest first match
   * - 0x0434
     - PAIR_FIRST_HIGH
     - RO
     - 0
     - [15:0] its bits 47:32
   * - 0x0435
     - MATCH_TABLE_STATUS
     - RO
     - 0
     - [15:0] table words taken out by an uncorrectable error. A write to
       the word clears its bit
   * - 0x0436
     - MATCH_CORRECTED_COUNT
     - RC
     - 0
     - table words corrected by the unit's repair
   * - 0x0437
     - COUNT_CORRECTED_COUNT
     - RC
     - 0
     - counter words corrected at their visit
   * - 0x0438
     - COUNT_UNCORRECTABLE_COUNT
     - RC
     - 0
     - counter words found uncorrectable at their visit
   * - 0x0440
     - FILTER_KIND
     - RW
     - 0
     - [0] drop ADDRESS, [1] drop SYNC
   * - 0x0441
     - FILTER_CORE
     - RW
     - 0
     - [7:0] drop ADDRESS and SYNC records of these cores
   * - 0x0442
     - FILTER_RANGE_ENABLE
     - RW
     - 0
     - [3:0] enabled filter ranges
   * - 0x0444 + 2r
     - FILTER_LOW[r]
     - RW
     - 0
     - lowest dropped address of range r (r = 0 to 3)
   * - 0x0445 + 2r
     - FILTER_HIGH[r]
     - RW
     - 0
     - highest dropped address
   * - 0x0450 to 0x0457
     - FILTER_DROP_COUNT[c]
     - RC
     - 0
     - records of core c dropped by the filter
   * - 0x0458 to 0x045B
     - FILTER_RANGE_DROP_COUNT[r]
     - RC
     - 0
     - dropped records whose address lies in range r

The match table is stored as 16 words of SECDED(72,64), two per entry (see
the specification, section Match table). A write to MATCH_LOW[e] or
MATCH_HIGH[e] rewrites word :math:`2e`, and a write to MATCH_CONTROL[e]
word :math:`2e+1`, with new check bits. The ``bus_clk`` scrubber reaches the
table through the decode domain's request and acknowledge toggle pair and the
unit's scrub port:

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Signal
     - Direction
     - Meaning
   * - ``scrub_read``, ``scrub_address[3:0]``
     - to unit
     - read word ``scrub_address``, one cycle
   * - ``scrub_ack``, ``scrub_word[71:0]``
     - from unit
     - the word with its check bits in [71:64], one cycle
   * - ``scrub_write``, ``scrub_write_word[71:0]``
     - to unit
     - write the word back to the address of the last scrub read, one cycle
   * - ``scrub_dropped``
     - from unit
     - the write-back was dropped, in the cycle of ``scrub_write``

The event counters (RC registers above) are kept in a block RAM with SECDED
(see the specification, section Event counters). The register bridge reads
one counter through the unit's counter read port, and the answer comes at
the counter word's next write, within 15 decode cycles:

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Signal
     - Direction
     - Meaning
   * - ``count_read``, ``count_index[4:0]``
     - to unit
     - read counter ``count_index``, one cycle, with the index of the
       specification's counter table
   * - ``count_ack``, ``count_data[31:0]``
     - from unit
     - the count, one cycle
   * - ``count_uncorrectable``
     - from unit
     - a counter word was found uncorrectable, one cycle

SDRAM capture (0x0500)
----------------------

Every SDRAM capture register is in the ``sdram`` domain.

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 10 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0500
     - CAPTURE_COMMAND
     - WO
     -
     - [0] start, [1] stop, [2] enter self-refresh, [3] leave self-refresh
   * - 0x0501
     - CAPTURE_STATE
     - RO
     - 0
     - [2:0] 0 INIT, 1 IDLE, 2 RUNNING, 3 HELD, 4 SELF_REFRESH (5 SUSPENDED
       is a descriptor state only and never shown). [4] wrapped.
       [5] trigger position valid. [6] restored from the descriptor. [7] last
       command refused. [8] descriptor copies disagreed at start-up
   * - 0x0502
     - WRITE_POINTER
     - RO
     - 0
     - [24:0] next word to write
   * - 0x0503
     - TRIGGER_POSITION
     - RO
     - 0
     - [24:0] word holding the TRIGGER record
   * - 0x0504
     - CAPTURE_NUMBER
     - RO
     - 0
     - captures started, kept in the descriptor
   * - 0x0505
     - WRITTEN_COUNT
     - RO
     - 0
     - records written in this capture
   * - 0x0506
     - DISCARD_COUNT
     - RC
     - 0
     - records received while not RUNNING
   * - 0x0507
     - RECORD_FIFO_PEAK
     - RC
     - 0
     - [9:0] highest record FIFO level seen by the read side
   * - 0x0508
     - SCRUB_ADDRESS
     - RO
     - 0
     - [24:0] next word the scrubber reads, the first of its next burst
   * - 0x0509
     - SCRUB_PASSES
     - RO
     - 0
     - completed scrub passes
   * - 0x050A
     - SCRUB_CORRECTED_COUNT
     - RC
     - 0
     - words written back by the scrubber
   * - 0x050B
     - SCRUB_UNCORRECTABLE_COUNT
     - RC
     - 0
     - uncorrectable words found by the scrubber, once in every pass
   * - 0x050C
     - REFRESH_INTERVAL
     - RW
     - 750
     - SDRAM cycles between refreshes
   * - 0x050D
     - SCRUB_INTERVAL
     - RW
     - 100
     - [7:0] SDRAM cycles between scrub bursts, 0 stops the scrubber

Host link (0x0600)
------------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 9 12 39

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x0600
     - MAC_LOW
     - RW
     - eth_tx
     - 0x4C544E01
     - MAC address bytes 2 to 5 (02:45:4C:54:4E:01 at reset)
   * - 0x0601
     - MAC_HIGH
     - RW
     - eth_tx
     - 0x00000245
     - [15:0] MAC address bytes 0 and 1
   * - 0x0602
     - IP_ADDRESS
     - RW
     - eth_tx
     - 0xA9FE0002
     - IPv4 address (169.254.0.2 at reset)
   * - 0x0603
     - UDP_PORT
     - RW
     - eth_tx
     - 17748
     - [15:0] command port
   * - 0x0604
     - LINK_STATUS
     - RO
     - eth_tx
     - 0
     - [0] a sequence number is held, [1] a block read is running
   * - 0x0605
     - LAST_SEQUENCE
     - RO
     - eth_tx
     - 0
     - sequence number of the last executed request
   * - 0x0610
     - RX_FRAME_COUNT
     - RO
     - eth_rx
     - 0
     - frames passed on: a good check sequence, no RX_ER, 64 bytes or more
       and room in the receive FIFO
   * - 0x0611
     - RX_FCS_ERROR_COUNT
     - RC
     - eth_rx
     - 0
     - frames dropped for a bad check sequence, RX_ER or a length under 64
       bytes
   * - 0x0612
     - RX_OVERFLOW_COUNT
     - RC
     - eth_rx
     - 0
     - frames dropped because the receive FIFO was full, counted here only
   * - 0x0613
     - RX_IGNORED_COUNT
     - RC
     - eth_tx
     - 0
     - frames not for the probe, fragmented or malformed
   * - 0x0614
     - ARP_REPLY_COUNT
     - RO
     - eth_tx
     - 0
     - ARP replies sent
   * - 0x0615
     - REQUEST_COUNT
     - RO
     - eth_tx
     - 0
     - requests executed
   * - 0x0616
     - REPLAY_COUNT
     - RO
     - eth_tx
     - 0
     - requests answered from the stored reply, a repeated READ_BLOCK
       included
   * - 0x0617
     - ERROR_REPLY_COUNT
     - RO
     - eth_tx
     - 0
     - error replies sent, replayed ones included
   * - 0x0618
     - TX_FRAME_COUNT
     - RO
     - eth_tx
     - 0
     - frames sent
   * - 0x0619
     - BLOCK_DATAGRAM_COUNT
     - RO
     - eth_tx
     - 0
     - block datagrams sent. A BUS_ERROR datagram counts here and not in
       ERROR_REPLY_COUNT

The host link reports every event that these counters count as a pulse of
one cycle in the domain named, and LINK_STATUS and LAST_SEQUENCE as levels in
``eth_tx``. The counters and the address registers themselves are kept with
the other registers of their domain.


Host messages
=============

The probe answers ARP requests for its IP address and UDP datagrams sent to
its command port. It sends no ARP requests of its own, answers no ICMP, and
replies to the MAC address, IP address and UDP port from which the request
came. The block datagrams of a read go to the address of the READ_BLOCK that
started it, or of the repeated READ_BLOCK that started it again. Replies and
block datagrams are sent from UDP_PORT. It drops IP
fragments, datagrams with IP options or a wrong header checksum and frames
for other addresses, and counts them in RX_IGNORED_COUNT. Its datagrams are
sent with a UDP checksum of zero, so the Ethernet check sequence alone
protects them, and it does not check the UDP checksum of a request. The
frames it accepts are listed in the specification, section Host protocol.

Every multi-byte field below, the 64-bit words of a block datagram included,
is sent most significant byte first. The rules for sequence numbers, replay
and block reads are in the specification, section Host protocol.

Request
-------

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 60

   * - Offset
     - Bytes
     - Field
     - Meaning
   * - 0
     - 4
     - seq
     - sequence number
   * - 4
     - 1
     - op
     - 0x01 READ_REG, 0x02 WRITE_REG, 0x03 READ_BLOCK, 0x04 STATUS
   * - 5
     - 1
     - flags
     - [0] resend (for the host's own use), other bits zero. The probe
       ignores this byte
   * - 6
     - 2
     - len
     - READ_REG and WRITE_REG: registers, 1 to 64. READ_BLOCK and STATUS: 0.
   * - 8
     - 4
     - addr
     - READ_REG and WRITE_REG: first register word address, bits 31:16
       zero. READ_BLOCK: first SDRAM word, with addr + count at most
       :math:`2^{25}` (BAD_ADDRESS otherwise). STATUS: ignored.
   * - 12
     - 4 per word
     - data
     - WRITE_REG: len words. READ_BLOCK: one word, the word count, 1 to
       :math:`2^{25}` (BAD_LENGTH otherwise). Others: none.

Register operations act on consecutive word addresses, in order.

Reply
-----

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 60

   * - Offset
     - Bytes
     - Field
     - Meaning
   * - 0
     - 4
     - seq
     - the request's sequence number
   * - 4
     - 1
     - op
     - the request's op with bit 7 set
   * - 5
     - 1
     - status
     - 0 OK, 1 BAD_OP, 2 BAD_ADDRESS, 3 BUS_ERROR, 4 OUT_OF_WINDOW,
       5 BAD_LENGTH
   * - 6
     - 2
     - len
     - words completed (READ_REG, WRITE_REG), or 8 (STATUS)
   * - 8
     - 4
     - addr
     - the request's addr. For STATUS, bit k set when word k failed
   * - 12
     - 4 per word
     - data
     - READ_REG: len words read. STATUS: 8 words. Others: none.

A register access that ends with ``bus_err`` stops a READ_REG or WRITE_REG.
The reply then has status BUS_ERROR, len counts the accesses done before it,
and those words are returned. STATUS reads ID, VERSION, DOMAIN_STATUS,
CLOCK_STATUS, CAPTURE_STATE, WRITE_POINTER, TRIGGER_POSITION and
TRIGGER_STATUS. A word whose access fails reads 0xFFFFFFFF and sets its bit
in addr, and the status stays OK.

An error reply other than BUS_ERROR has len 0 and no data. Its addr is the
request's addr, except in the reply to a STATUS request refused with
BAD_LENGTH, which carries the empty mask of failed words (0).

READ_BLOCK has no reply of this form unless it fails its checks (BAD_ADDRESS,
BAD_LENGTH or OUT_OF_WINDOW). Its data comes as block datagrams.

The op is checked first, then the address and then the length. Registers
that run past address 0xFFFF and SDRAM words that run past the end of the
buffer count as an address out of range. A READ_BLOCK that lacks its count
word fails with BAD_LENGTH unless its first word is already out of range.

Block datagram
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 60

   * - Offset
     - Bytes
     - Field
     - Meaning
   * - 0
     - 4
     - seq
     - the READ_BLOCK request's sequence number
   * - 4
     - 1
     - op
     - 0x83
   * - 5
     - 1
     - status
     - 0 OK, or 3 BUS_ERROR when the block read was cut off, with no words
   * - 6
     - 2
     - n
     - words in this datagram, 1 to 128 (0 with BUS_ERROR)
   * - 8
     - 4
     - offset
     - SDRAM word address of the first word (with BUS_ERROR, of the first
       word not sent)
   * - 12
     - 16
     - uncorrectable
     - bit k (byte 12 + k/8, bit k mod 8) set when word k was uncorrectable
   * - 28
     - 8 per word
     - words
     - n 64-bit words after SECDED correction

A block read of count words is sent as ceil(count/128) datagrams of 128 words
in address order, the last one shorter when count is not a multiple of 128. A
full datagram is 1,052 bytes of UDP payload.


Clock crossings
===============

Every crossing is synchronized and listed here. The bound is the largest
routed delay allowed on the crossing path, checked after routing: one
destination period for a synchronizer input or a held field, and one source
period of skew among the bits of a Gray-coded pointer or counter.

The last column names the instances or registers of the routed netlist that
capture each crossing. A name covers every cell below it and the flip-flops
of a register of that name, and ``*`` stands for any part of one level of the
name, such as an index. The last flip-flop of a reset synchronizer takes the
name of a net it drives, so that register is named as well. A row names none
when its unit is not in the image yet, and the FIFO and toggle-pair resets
name none because in the image they cross through the FIFOs' own
synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 16 24

   * - Crossing
     - From, to
     - Method
     - Bound
     - Instances
   * - Frame FIFO
     - trace, decode, and back
     - asynchronous FIFO, 512 x 144, Gray pointers, two-flop synchronizers
     - pointer skew one source period, synchronizer input one destination
       period
     - ``core.capture.frame_fifo.gen_sync[*].to_read``,
       ``core.capture.frame_fifo.gen_sync[*].to_write``
   * - Record FIFO
     - decode, sdram, and back
     - asynchronous FIFO, 512 x 72, Gray pointers
     - pointer skew one source period, synchronizer input one destination
       period
     - ``core.records.fifo.gen_sync[*].to_read``,
       ``core.records.fifo.gen_sync[*].to_write``
   * - Readout FIFO
     - sdram, eth_tx, and back
     - asynchronous FIFO, 512 x 72, Gray pointers
     - pointer skew one source period, synchronizer input one destination
       period
     - none
   * - Receive FIFO
     - eth_rx, eth_tx, and back
     - asynchronous FIFO of 2,048 bytes, each with SECDED(13,8), Gray
       pointers. Each frame is led by its length, and the write pointer is
       published only at the end of a frame with a good check sequence, so
       the read side sees whole frames only. Both sides are reset when
       either domain is
     - pointer skew one source period, synchronizer input one destination
       period
     - none
   * - Register access
     - bus, each other domain
     - request toggle through a two-flop synchronizer, address and data
       held from before the toggle until the acknowledgement, 256-cycle
       timeout
     - toggle and held fields one destination period
     - none
   * - Register reply
     - each other domain, bus
     - acknowledge toggle through a two-flop synchronizer, read data held
       until the next request
     - toggle and held data 20 ns
     - none
   * - Register bridge
     - eth_tx, bus, and back
     - request and acknowledge toggles, request fields and reply held. The
       bus side takes the request fields into its own registers while no
       access is open. Both toggles are reset when either domain is, and an
       access open on the bus is followed to its end through an eth_tx
       reset. Time-outs of 1,024 bus cycles and 4,096 eth_tx cycles
     - one destination period
     - none
   * - Block read request
     - eth_tx, sdram
     - request and acknowledge toggles, offset and count held. The readout
       FIFO is held in its joint reset until the acknowledgement, which is
       given only once the FIFO's write side is in that reset and the link
       has taken the last cut. ``readout_start``, ``readout_offset`` and
       ``readout_count`` are registered in ``sdram_clk`` after the
       acknowledgement. Both sides are reset when either domain is, except
       ``readout_offset`` and ``readout_count``, which only an sdram reset
       clears
     - one destination period
     - none
   * - Block read cut
     - sdram, eth_tx, and back
     - toggle through a two-flop synchronizer, and the level taken back the
       same way. A cut of the new read is held until the readout FIFO runs
       again
     - 8 ns, 10 ns back
     - none
   * - Capture run and start
     - sdram, decode, and back
     - run level through a two-flop synchronizer, start toggle in three
       copies, each copy through its own two-flop synchronizer and the
       three voted in each decode copy. Only a start that the capture unit
       takes crosses, once the unit reaches RUN, and the run level is a
       triplicated flag set by that start. A reset of either side sets the
       reset synchronizers of both sides of the toggle pair at once, and
       each side leaves reset through its own synchronizer once both
       domains are out of reset
     - one destination period
     - ``core.start_crossing.gen_sync[*].toggle_sync``,
       ``core.start_crossing.target_reset``,
       ``core.start_crossing.source_reset``,
       ``core.start_crossing.source_pair_rst``, ``core.running_sync``
   * - Capture done
     - decode, sdram
     - level from a decode register through a two-flop synchronizer,
       raised a cycle after the last record has left the trigger unit's
       output stage. The capture unit holds once it sees the level and the
       record FIFO has stayed empty for 16 sdram cycles, which covers the
       FIFO's crossing delay
     - 10 ns
     - ``core.done_sync``
   * - Trigger unit reset
     - sdram, decode
     - ``sdram_rst`` through a two-flop synchronizer (``sdram_reset_sync``).
       The trigger unit is reset by ``decode_rst`` or the synchronized
       ``sdram_rst``, so it enters and leaves an sdram reset on a
       ``decode_clk`` edge while the merge beside it runs on
     - one destination period
     - ``core.sdram_reset_sync``
   * - Vote and ECC event counters
     - each domain, bus
     - 10-bit Gray-coded counters, two-flop synchronizers. The supervisor
       adds the differences at least every 400 bus cycles
     - skew one source period, synchronizer input 20 ns
     - none
   * - Event counter stop
     - bus, each domain other than bus
     - level from a supervisor flip-flop through a two-flop synchronizer,
       which holds the domain's event counters while the domain is in reset
       or about to be
     - one destination period
     - none
   * - Status bits (domain in reset, clock running, self-refresh, lock)
     - each domain, bus
     - single bits through two-flop synchronizers
     - 20 ns
     - none
   * - Trace clock monitor
     - trace, decode
     - toggle at ``trace_clk``/16, two-flop synchronizer, trips after 60
       cycles without an edge
     - 13.3 ns
     - ``core.capture.monitor.gen_sync[*].toggle_sync``
   * - Clock-loss toggle reset
     - decode, trace
     - ``decode_rst`` is the asynchronous set of the capture unit's
       three-flop reset synchronizer ``toggle_reset`` in ``trace_clk``,
       which is released after three trace edges. Its output resets the
       clock-loss toggle, which therefore runs on while the trace domain is
       held in its own reset
     - release path one destination period
     - ``core.capture.toggle_reset``, ``core.capture.divider.rst``
   * - Clock-loss reset request
     - decode, trace
     - the clock monitor's ``trace_reset_request``, a ``decode_clk``
       register so that it never glitches, is the asynchronous set of the
       three lane-setting reset chains (one for each training copy) and of
       the three chains of the trace domain reset. Each chain is released
       after three trace edges once the request has dropped
     - release path one destination period
     - ``core.capture.gen_setting_reset[*].chain``, ``clocks.trace_reset``
   * - Trace clock supervision
     - trace, bus
     - free-running toggle at ``trace_clk``/16, kept running through a
       trace reset, two-flop synchronizer, trips after 50 cycles without an
       edge
     - 20 ns
     - none
   * - Receive clock monitor
     - eth_rx, bus
     - free-running toggle at ``eth_rx_clk``/16, two-flop synchronizer,
       trips after 50 cycles without an edge
     - 20 ns
     - none
   * - Error and watchdog lines
     - pins, decode
     - two-flop synchronizer, accepted after 2 consecutive active samples.
       A pulse of 3 decode cycles (40 ns) is always accepted
     - 13.3 ns from the first flop
     - ``core.line_sync``
   * - Domain resets
     - bus, each domain
     - asynchronous assertion, release through a two-flop synchronizer in
       the destination domain
     - release path one destination period
     - ``clocks.*_reset``
   * - FIFO and toggle-pair resets
     - both sides of each FIFO and toggle pair
     - reset request and acknowledge toggles. Both sides clear together and
       both acknowledge before either is released. For a register toggle
       pair the request is the supervisor's reset request of the domain and
       the acknowledge is the domain's reset seen in ``bus_clk``. The bus side
       refuses accesses while either is set and clears its toggle only while
       the acknowledge is set. The request is held until the acknowledge is
       seen
     - one destination period
     - none

The PLL lock outputs reach the fabric through the same two-flop
synchronizers as the status bits.

A period here is that of the clock constraint of the routed run.
``make pnr`` checks every routed seed against this table with
``scripts/crossing_check.py``. It has nextpnr write the routed delays as SDF
and follows every path from a flip-flop or block RAM output in one domain,
through logic, to a data, enable or reset pin in another. Each path belongs to
the row that names its capturing cell for its pair of domains, and its delay
(clock to output, routing and logic) must not exceed that row's bound. For a
row with a pointer skew bound, the spread of the delays into the bits of each
capturing register must not exceed that bound. The check fails on a path that
no row names or that two rows name, even between two domains that meet in
another row, on a row or an SDF statement it cannot read, on a clock of no
known domain, and when nextpnr's own worst path for a pair is longer than the
worst path the check found. A path from a pin is bounded from its first
flip-flop, so it is not checked here. You can run the check on any routed run:

.. code-block:: text

   /usr/bin/python3 scripts/crossing_check.py build/pnr/seed3

Inside ``decode_clk`` the units meet through registers only. Every boundary
between two units is registered on valid and on ready, by the sending unit's
own registers or by a skid buffer, so no combinational path crosses from one
unit into the next. The one exception is the pop that the merge issues to a
bank in the cycle of its release choice. The eltanin-tp specification lists
each boundary under "Unit interfaces".


Contention
==========

Where two requests can meet on one address or resource, the outcome is as
below. Where an order is called free, either order is correct, and your
testbench must accept both.

SDRAM requests
--------------

The requesters are capture writes, host block reads, the scrubber, refresh
and self-refresh entry. No access burst is longer than 64 words, so a request
waits at most one burst (0.7 us) for the one in progress.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Meeting
     - Outcome
   * - refresh due with any other request
     - refresh goes first, after the burst in progress
   * - self-refresh entry with capture writes
     - the capture stops as on a stop command. Records already read from the
       record FIFO are written, then the descriptor, then all banks are
       precharged and self-refresh is entered
   * - self-refresh entry with a host block read
     - the block read ends with a BUS_ERROR block datagram naming the first
       word not sent
   * - capture write with host read
     - capture writes go first while the record FIFO holds 256 records or
       more. Otherwise the requests alternate by burst
   * - capture write and host read of one word
     - order free. The host receives either the old or the new record, both
       with correct check bits
   * - scrubber with capture writes
     - cannot meet. The scrubber runs only in IDLE and HELD, and a start
       waits for the burst in progress with its pending write-backs
   * - scrubber with self-refresh entry or a reset request
     - the burst in progress ends with its write-backs, then the descriptor
       is written and the rows are closed
   * - scrubber and host read of one word
     - the scrubber's read and write-back are not split by any write, so the
       host receives the corrected word in either order
   * - scrubber with host reads and refresh
     - a due scrub burst goes after refresh and ahead of host reads, so the
       scrubber gets one burst every SCRUB_INTERVAL cycles

Event log
---------

The event log is the one long-lived table in block RAM. Its users are the
supervisor's logger (writes), the register bus (reads through
EVENT_LOG_LOW) and the scrubber (reads and write-backs), all on ``bus_clk``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Meeting
     - Outcome
   * - logger write and scrub write-back in one cycle
     - the logger writes. A write-back to a word written since the scrub read
       it is dropped
   * - bus read and scrub read in one cycle
     - the bus reads. The scrub read waits one cycle
   * - bus read of the word written in that cycle
     - the read waits one cycle and returns the new entry
   * - EVENT_LOG_COUNT read while an entry is added
     - order free. The count includes the entry or not, and the entry at any
       index is always whole

Reorder bank
------------

The eight banks are written through one record bus (``wr_record``,
``wr_parity``) with a write count per core (``wr_count``), as listed in the
specification, section Parser to bank. The parser gives at most one core a
count in a cycle.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Meeting
     - Outcome
   * - counts for two or more cores in one cycle
     - the lowest of these cores takes the records on the bus. The counts of
       the others are dropped, their pointers and free counts stay put, and no
       mark or gap shows the loss. The bank array's simulation assertion
       reports every such cycle
   * - read and write of one entry
     - cannot meet. Reads stay below the commit pointer and writes start at it
   * - pop and write in one cycle
     - the popped entry is counted as free from the next cycle, so the parser
       never writes an entry in the cycle it is freed

The watermark never passes an entry that the merge cannot yet see (the delays
are in the specification, section Reorder bank).

Frame FIFO
----------

A loss notice and a frame waiting for the same free word: the notice is
written first. While the FIFO stays full, further frames are dropped and
added to the pending mask.

Trigger
-------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Meeting
     - Outcome
   * - several sources fire in one decode cycle
     - one TRIGGER record is written, with the lowest source number. All the
       sources are shown in TRIGGER_STATUS
   * - host trigger after the trigger has fired
     - ignored and counted in IGNORED_TRIGGER_COUNT
   * - disarm or arm in the cycle a source fires
     - the source is judged on the state before the command
   * - a command arriving in the decode cycle of a capture start
     - the start is applied first, then the command
   * - match table write while records are compared
     - order free for a record in that cycle. Disable an entry through
       MATCH_CONTROL before you change its bounds
   * - scrub read while the repair reads a word
     - the repair reads. The scrub read waits one cycle
   * - scrub write-back to a word written since the scrub read
     - dropped, and ``scrub_dropped`` is set. A host write or a repair
       write-back in between counts
   * - scrub write-back and host table write in one cycle
     - the host write is stored, the write-back is dropped
   * - scrub access and a compare of the same word
     - cannot meet. The compares read the stored words directly, never
       through the scrub port's read path
   * - stop or self-refresh entry while the post-trigger count runs
     - the capture is held at once. The TRIGGER record's position is kept
       if it was written

Capture commands
----------------

A start is accepted in IDLE and HELD, a stop in RUNNING, entering
self-refresh in IDLE, RUNNING and HELD, and leaving it in SELF_REFRESH. Any
other command is refused and sets CAPTURE_STATE[7], which the next accepted
command clears. A capture done notice that arrives after a stop has no effect.

Register access and resets
--------------------------

A register access racing a reset of its domain either completes before the
reset is asserted, with ``bus_ack``, or ends with ``bus_err``. In the second
case a write may still have been performed. A reset clears every state that a
command changes, so after the reset the only visible difference is in RW
registers, which hold the written value or the old one. Read such a register
back after ``bus_err``.

The toggle pair of a domain is released together with the domain. From the
cycle in which DOMAIN_STATUS shows the domain out of reset, an access is
accepted and answered normally. A reset of ``eth_tx`` or ``eth_rx`` through
DOMAIN_RESET is applied after the reply to the request that wrote it has been
sent.

Settings written while in use
-----------------------------

JOIN_TIMEOUT, STALL_LIMIT, POST_COUNT and the filter settings are used from
the decode cycle after the write, and a running wait or count is compared
against the new value. CORE_ENABLE is used only when the decode domain leaves
reset. MAC and IP address changes take effect after the reply to the write has
been sent, so write MAC_LOW and MAC_HIGH in one WRITE_REG request.
