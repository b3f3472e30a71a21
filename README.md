# eltanin-tp

eltanin-tp is the FPGA image of a trace probe that sits beside a multicore
flight processor under proton and neutron beam. It receives the processor's
16-lane DDR trace port, decodes the eight interleaved core streams, merges
their records in global-timestamp order, keeps a pretrigger capture in 72-bit
SDR SDRAM with SECDED, and serves the host over gigabit Ethernet. Control
state is triplicated so the probe's own upsets never look like the
processor's. The target is an LFE5U-85F, speed grade 7, CABGA554.

## Running the checks

The test command is

    make check

It lints the RTL, runs the reference model's tests, every unit testbench and
the top-level testbench against the reference model, synthesizes the whole
design with Yosys, packs it with nextpnr-ecp5, checks the triplication in the
netlist, the constraints and the pin plan, and runs the planted-bug table. It
ends with a line `N passed, N failed`. CI runs it through `.ci/run`, which
installs what the check needs.

Runs outside CI:

| Target | What it does |
|---|---|
| `make pnr SEED=n` | full place and route of the whole image and the bitstream |
| `make pnr-seeds` | four seeds side by side |
| `make ooc TOP=module FREQ=MHz` | one unit alone, out of context |
| `make model` | the two Murphi models (rumur) |
| `make pins` | regenerates the LPF and the pin table from the Trellis database |

## Documents

- doc/specification.rst: formats, rules, sizes and margins
- doc/interface.rst: ports, pins, registers, host messages, clock crossings
- doc/design_review.rst: review findings and the tests that cover them
- doc/known_issues.rst: the known-issues list
- doc/model.rst: the reference model and trace generator
- doc/pins.rst: the pin plan (generated)
- runs/: records of the runs that decided something

## Status

This section is filled from the runs it names.
