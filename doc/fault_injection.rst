========================================
eltanin-tp netlist simulation and upsets
========================================

The upset campaign runs the top-level testbench on the netlist that
``make synth`` writes, with every flip-flop and every block RAM bit of the
image open to an upset. One simulation runs through the scenario and forks a
process at the tick of each upset, so every upset meets exactly the state of
the clean run. Each run ends with the testbench's own comparison, and the
campaign compares the SDRAM words of every run with the reference model and
gives each upset a verdict.

.. contents::
   :local:
   :depth: 1


The netlist testbench
=====================

``scripts/inject/netlist.py`` takes ``build/synth/eltanin_top.json``, whose
partitions are joined but not flattened, and writes
``build/inject/netlist/netlist.v`` and the cell table ``cells.txt``. It
changes the netlist in four steps:

#. The register stand-ins of ``eltanin_core`` come from the kept instance
   ``core.standin`` (``rtl/top/register_standin.sv``). The script removes
   the instance and makes each of its outputs an input of the top level,
   named ``standin_`` and the output's name (``standin_host_trigger``,
   ``standin_filter_low`` and so on), so that the testbench can drive the
   scenario's settings and commands. The script stops if the instance is
   missing, if its ports differ from the script's list, or if an output is
   a constant or has a second driver.
#. Yosys flattens the design, with the ``keep_hierarchy`` attributes
   removed.
#. Every ``TRELLIS_FF`` becomes an ``inject_ff`` and every ``DP16KD`` an
   ``inject_dp16kd``, each numbered from 1 in name order, and the distinct
   flip-flop clocks become an output ``inject_clock``.
#. Yosys maps the ``LUT4``, ``CCU2C``, ``PFUMX`` and ``L6MUX21`` cells into
   logic with its own simulation models (``techmap`` with
   ``ecp5/cells_sim.v``), gives every internal net and cell a short
   generated name and writes Verilog.

The last step keeps the Verilator build manageable. With the cells left as
instances and the netlist's own names, the Verilog was 77 MB and Verilator
wrote about 700 MB of C++ after 15 minutes in its front end. The generated
names make the difference, because Verilator repeats a net's name in every
statement that uses it and the netlist's names run to 200 characters. With both changes the
Verilog is 32 MB. Every upset flip-flop takes its own index as constant port
bits rather than as a parameter, so Verilator elaborates a few variants of the
cell instead of one module per flip-flop. The build options are ``-O2`` for
Verilator with its combinational optimiser off (``-fno-dfg``), ``-O1`` for the
evaluation code and ``-O0`` for the code that runs once, and ``--x-assign fast
--x-initial fast``, because every cell model gives its storage an initial
value. ``INJECT_BUILD_JOBS`` sets the compile jobs; the CI sample builds with
14. The build times are in the run records of the fault-injection campaign
and of the duration of ``make check``.

Verilator then builds the netlist with the cell models where Yosys installs
them (``$(yosys-config --datdir)/ecp5/cells_sim.v``, for ``TRELLIS_FF`` and
``TRELLIS_DPR16X4``), the project's behavioural models in ``sim/cells`` and
the models of ``tb/inject``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``inject_ff.sv``
     - ``TRELLIS_FF`` of Yosys with an upset input
   * - ``inject_dp16kd.sv``
     - a ``DP16KD`` model with bit upsets, since Yosys ships ``DP16KD`` only
       as a black box
   * - ``inject_tbuf.sv``
     - the ``$_TBUF_`` tristate cell that the netlist keeps at its pins
   * - ``netlist_top.sv``
     - ``eltanin_top`` around the netlist, with the scopes that
       ``tb/top/tb_top.sv`` reads (``dut.core.write_pointer`` and the rest)
       tied to the netlist's nets
   * - ``tb_inject.sv``
     - ``tb_top`` and the upset control
   * - ``inject_fork.cpp``
     - the fork of one process per upset

``tb_top`` runs unchanged, because the wrapper gives it the same names as the
RTL. It forces the settings, pulses the capture start, reads the SDRAM model and
compares the buffer and the host-visible counters as ``make test-top`` does.
``make test-top-netlist`` runs it on one case (``basic`` unless you give
``INJECT_CASE=``).

Every control that ``tb_top`` forces on the RTL reaches the netlist,
among them the host trigger, the arm and disarm commands, the match table's
write port and the decode-domain reset request. Run a case with
``INJECT_CASE=<name>``, for example::

   make test-top-netlist INJECT_CASE=filter_ranges

Note that the match table readback of ``tb_top`` fails on the netlist for
every case with a non-empty table (``match_trigger``, ``pretrigger_count``,
``arm_command``). The wrapper reads ``core.trigger.table_data_q``, and that
net has no driver in the synthesized trigger partition, so it reads zero
although the trigger fires from the written table. The buffer and the
counters of those cases are still compared and were equal.


Running it
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Effect
   * - ``make test-top-netlist``
     - the top-level testbench on the netlist, one case, with the comparison
       of ``make test-top``
   * - ``make test-inject-sample``
     - a sample of 180 upsets spread over the flip-flop classes and the
       memories
   * - ``make test-inject-ci``
     - the sample and ``make test-inject-planted`` in a build folder of their
       own (``build/inject-ci``), as ``make check`` runs them
   * - ``make inject``
     - every flip-flop of the netlist, and ``INJECT_RAM_BITS`` bits of each
       memory
   * - ``make test-inject-planted``
     - the campaign on SDRAM words changed with matching check bits, which it
       must report as misses

Each target runs ``make synth`` first, rebuilds the netlist when the
synthesis result changes, and generates the case's stimulus. The settings are
make variables:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Variable
     - Default
     - Meaning
   * - ``INJECT_SEED``
     - 1
     - seed of the choice of upsets, cycles and bits
   * - ``INJECT_JOBS``
     - 8
     - runs at a time for ``make inject``
   * - ``SAMPLE_JOBS``
     - 4
     - runs at a time for the sample
   * - ``SAMPLE_FLIPFLOPS``
     - 150
     - flip-flops in the sample
   * - ``SAMPLE_RAM_BITS``, ``SAMPLE_SDRAM``
     - 6, 12
     - bits per block RAM memory, and SDRAM bits, in the sample
   * - ``INJECT_RAM_BITS``, ``INJECT_SDRAM``
     - 200, 200
     - the same for ``make inject``

The results are in ``build/inject/<campaign>/results.csv``, one line per
run, and each run's log and SDRAM words are in ``runs/<job>``.


Upsets
======

An ``inject_ff`` compares the top-level input ``inject_ff`` with its own
number. When they are equal at an active clock edge, the flip-flop takes the
inverse of the value that it would have taken, whatever its clock enable. The
testbench sets the number just after one active edge of the flip-flop's clock
and clears it just after the next, so the flip-flop is inverted at exactly
one edge, as if the upset had struck just after it. The cost is one
comparison a flip-flop.

Verilator's ``--public-flat-rw`` with a VPI driver was the other choice. It
needs no change to the netlist, but every flip-flop's output must stay a
public variable, which keeps Verilator from optimising across the cells, and a
value written from outside the scheduler does not reach the logic behind it
until that logic is evaluated again. The comparison keeps the upset inside
the model's own evaluation.

An upset of a block RAM bit inverts one bit of the ``inject_dp16kd`` array
between clock edges (``inject_ram``, ``inject_bit`` and ``inject_strobe``).
An SDRAM upset inverts one bit of a written word of the SDRAM model through
its back door, shortly before the compare point. The distributed RAM
(``TRELLIS_DPR16X4``) keeps the model of Yosys, which has no upset input, so
its bits are not upset.

Verilator's checkpoints (``--savable``) cannot be used, because Verilator does
not support them together with ``--timing``, which the testbench needs. The
process is the checkpoint instead. The simulation sorts the jobs by tick, runs
through the case, and at each job's tick calls ``inject_fork`` through DPI.
The parent waits there while ``INJECT_JOBS`` children run, forks a child and
goes on to the next job. The child reopens the simulation's open files (the
lane file is read as the simulation runs, and a forked child would otherwise
share its read position with the parent), applies its upset and finishes the
case. A child thus simulates only from its upset to the compare point. The
parent waits for every child after the last job. A child that runs for longer
than its limit (900 s, 300 s for the sample) is killed and counted as
failed.


Verdicts
========

The first job of every campaign is a clean run, which must be equal to the
model. Every other run is read back as 72-bit words from the SDRAM model,
each word decoded with SECDED as the host would, and compared with the model's
words:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Verdict
     - Meaning
   * - equal
     - every word and every host-visible counter equal to the model, no word
       needing a correction
   * - corrected
     - equal after SECDED correction of single-bit errors
   * - marked
     - every difference is a word with its mark bit set, either in place of
       the model's word or inserted before it
   * - miss
     - any other difference: an unmarked wrong, missing or extra word, an
       uncorrectable word, a host-visible counter that differs, an unknown
       value on an output, a reload request or a time-out
   * - failed
     - the run crashed, was killed or did not reach its compare point

A miss or failed run whose cell matches a line of
``tb/inject/known_misses.txt`` is reported as a listed miss. Any other miss
fails the campaign, as does a clean run that is not equal. ``make inject``
also fails if it upset fewer flip-flops than the netlist has.


Flip-flop classes
=================

The campaign puts every flip-flop in a class from its cell name, and reports
the verdicts by unit and class:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Class
     - Cells
   * - input sampling
     - ``core.capture.lanes.gen_sample[*].rise_bank`` and ``fall_bank``, the
       three registers per lane and edge after the ``DELAYF`` cells
   * - slip and assembly copy
     - the three copies of the bit slip (``core.capture.lanes.gen_copy[*]``)
       and of frame assembly (``core.capture.assembly.gen_*copy[*]``)
   * - merge comparison result
     - ``core.merge.gen_copy[*].compare``, the registered comparison results
       held once per control copy
   * - triplicated copy
     - any other cell below a copy scope (``gen_*copy*[k]``), the
       triplicated synchronizers (``gen_sync[k]``) and the bank's held
       syndrome copies
   * - parity-protected datapath
     - any other cell of a unit whose name is that of a record, word, byte,
       parity, mark, key, watermark or queue register
   * - unprotected
     - the rest: reset synchronizers, single synchronizers, the pins'
       registers and any single register whose name says nothing of its
       protection

The names cannot tell a datapath register with parity from one without, so
the last two classes are a guide. The verdicts are what counts.
