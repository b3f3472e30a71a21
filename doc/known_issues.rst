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
     - Host link not built
     - The Ethernet MAC, ARP, the UDP command protocol, the register bridge
       and the readout are a stub in this image. Nothing that the host
       protocol, the host link registers or the block datagrams describe can
       be exercised, and the register bus has no master outside the
       testbench.
     - open
   * - 3
     - Scenarios and targets not yet written
     - The design review names tests that do not exist yet (marked "not yet
       written" there). Until they exist, the findings they cover are shown
       only by the specification's arithmetic and by the tests that do
       exist.
     - open
   * - 4
     - ``DELAYF`` range shorter than a UI
     - The 128 taps of 25 ps (the simulation model's figure) span 3.2 ns, 64%
       of the 5 ns UI. A passing run of taps can be cut by the end of the
       sweep, so the chosen tap can sit nearer one edge of the eye than its
       centre. The tap step of the real device has not been measured here.
     - open
   * - 5
     - ``DELAYF`` output to fabric registers not yet shown by place and route
     - The input vote needs the delayed lane to reach three fabric flip-flops
       per edge instead of the I/O register. Whether the device routes the
       delay cell's output to the fabric for all 17 lanes, and with what
       skew among the three copies, has to be confirmed by the routed
       design.
     - open
   * - 6
     - A parity failure at the trigger unit's input can lose a trigger
     - A record whose parity fails where the trigger unit reads it is marked
       and matches nothing. If that record would have fired an address match
       or the ordered pair, the capture differs from the model by more than
       a mark, which the fault-injection campaign counts as a miss.
     - open
   * - 7
     - No join wait after a clock loss without a processor reset
     - After a drain the merge waits for the join only when it starts an
       EPOCH. When the processor was not reset, the first core to resume
       releases records, and a core whose trace lags by a few microseconds
       rejoins below the release key and loses records up to that key. The
       loss is shown by its GAP and counted in DISCARD_COUNT, so it is not
       silent.
     - open
   * - 8
     - A running capture does not survive an ``sdram`` reset or a reload
       without self-refresh
     - The descriptor's write pointer is written at start, trigger, hold and
       self-refresh entry only, so a running capture cannot be found again.
       The capture unit comes back IDLE.
     - open, by design
   * - 9
     - Trace domain registers unreachable while the trace clock is stopped
     - Lane settings, lane counters and training status are held in the
       trace domain, so their reads end with ``bus_err`` after 5.12 us while
       the clock is stopped. CLOCK_STATUS shows the reason.
     - open, by design
   * - 10
     - Merge above its LUT estimate
     - The specification expects the merge near 6,000 LUTs against the
       customer's estimate of 4,000 for the unit. The out-of-context run
       gives the figure. The estimate is not a target, and the device has
       room.
     - open, to be measured
