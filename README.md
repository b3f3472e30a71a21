# eltanin-tp

eltanin-tp is the FPGA image of a trace probe that sits beside a multicore
flight processor under proton and neutron beam. It receives the processor's
16-lane DDR trace port, decodes the eight interleaved core streams, merges
their records in global-timestamp order, keeps a pretrigger capture in 72-bit
SDR SDRAM with SECDED, and will serve the host over gigabit Ethernet. Control
state is triplicated so that the probe's own upsets never look like the
processor's. The target is an LFE5U-85F, speed grade 7, CABGA554.

## Running the checks

The test command is

    make check

It lints the RTL, runs the reference model's tests, every unit testbench, the
top-level testbench against the reference model and the clock-loss timing
test, synthesizes the whole design with Yosys, packs it with nextpnr-ecp5,
checks the triplication in the netlist, the constraints and the pin plan, and
runs the planted-bug table. It prints its progress and ends with a line
`N passed, N failed`. A step named in tests/known_misses.txt still runs, and
its failure is printed with its reason instead of being counted. CI runs the
same command through `.ci/run`, which installs what it needs.

Runs outside CI:

| Target | What it does |
|---|---|
| `make pnr SEED=n` | place and route of the whole image, bitstream and placement picture |
| `make pnr-seeds` | four seeds side by side |
| `make ooc TOP=module FREQ=MHz` | one unit alone, out of context |
| `make rate` | full-length rate runs of the top-level testbench |
| `make model` | the two Murphi models (rumur) |
| `make pins` | regenerates the LPF and the pin table from the Trellis database |
| `make timing-<unit>` | a unit's own out-of-context run (merge, sharedparser, bankarray, training) |

The tools are those installed on the build machine: Yosys with `read_slang`,
nextpnr-ecp5 and ecppack, Verilator 5, Icarus 13, rumur, and Debian's Python 3
with numpy and pytest.

## Documents

- doc/specification.rst: formats, rules, sizes and margins
- doc/interface.rst: ports, pins, registers, host messages, clock crossings
- doc/design_review.rst: review findings and the tests that cover them
- doc/known_issues.rst: the known-issues list, every miss with its reason
- doc/model.rst: the reference model and trace generator
- doc/pins.rst: the pin plan (generated)
- runs/: records of the runs that decided something

## Status

STATUS_PLACEHOLDER
