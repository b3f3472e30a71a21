#!/usr/bin/python3
# Netlist for simulation and upsets
import argparse
import json
import os
import re
import subprocess
import sys
import time

# Outputs of eltanin_core's register stand-in instance, which the testbench
# forces on the RTL. The netlist takes them from input ports instead, each
# named standin_ and the output's name.
STANDIN = "core.standin"
STANDIN_PORTS = [
    ("capture_start", 1), ("host_trigger", 1), ("train_start", 1), ("self_refresh_request", 1),
    ("core_enable", 8), ("join_timeout", 16), ("stall_limit", 16), ("steady_toggles", 16), ("count_enable", 1),
    ("post_count", 32), ("source_enable", 3), ("filter_core", 8), ("filter_kind", 2), ("filter_low", 128),
    ("filter_high", 128), ("filter_range_enable", 4), ("match_enable", 1), ("pretrigger_count", 32),
    ("arm_mode", 1), ("line_polarity", 2), ("arm_command", 1), ("disarm_command", 1), ("table_write", 1),
    ("table_address", 4), ("table_data", 64), ("decode_reset_request", 1),
    ("trace_reset_command", 1), ("sdram_reset_command", 1),
]

# nets that tb/inject/netlist_top.sv reads, kept through the clean-up
KEPT = ["core.stream_valid", "core.stream_ready", "core.stream_record", "core.wr_count", "core.write_pointer",
        "core.wrapped", "core.epoch_count", "core.discard_count", "core.stream_state", "core.capture_done",
        "core.decode_rst", "core.decode_start", "core.clock_lost", "core.trained", "core.training_failed",
        "core.invalid_frames", "core.dropped_frames", "core.sdram.triggered", "core.sdram.trigger_position",
        "core.capture.lane_tap", "core.capture.lane_slip", "core.capture.training_attempts",
        "core.capture.divider.copy_q", "core.trace_reset_request", "core.trigger.table_data_q",
        "core.trigger.core_drop_count", "core.trigger.range_drop_count", "core.trigger.match_hit_count",
        "core.trigger.error_line_count", "core.trigger.watchdog_line_count", "core.trigger.ignored_count",
        "core.trigger.trigger_state", "decode_clk", "sdram_core_clk", "pll_locked",
        "trace_rst", "sdram_rst", "sdram_dq_oe", "eth_mdio_oe"]

TOP = "eltanin_top"
FF_WIDTH = 17
RAM_WIDTH = 16
RAM_BIT_WIDTH = 15


def fail(text):
    print(f"netlist: {text}", flush=True)
    sys.exit(1)


def yosys(script, log):
    began = time.time()
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    if result.returncode:
        print(result.stdout[-3000:])
        fail(f"yosys failed, see {log}")
    return time.time() - began


def add_port(module, name, direction, bits):
    module["ports"][name] = {"direction": direction, "bits": bits}
    module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}


def hook(design):
    module = design["modules"][TOP]
    cell = module["cells"].get(STANDIN)
    if cell is None:
        fail(f"no {STANDIN} instance in the netlist, so the register stand-ins cannot be driven")
    expected = dict(STANDIN_PORTS)
    found = {port: len(bits) for port, bits in cell["connections"].items()}
    if found != expected:
        changed = sorted(set(found.items()) ^ set(expected.items()))
        fail(f"{STANDIN} ports differ from the list in this script: {changed}")

    # The stand-in's output nets become input ports, and the stand-in goes.
    drivers = {}
    for name, other in module["cells"].items():
        for port, bits in other["connections"].items():
            if other.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers.setdefault(bit, []).append(name)
    for port, _ in STANDIN_PORTS:
        bits = cell["connections"][port]
        for bit in bits:
            if not isinstance(bit, int) or drivers.get(bit) != [STANDIN]:
                fail(f"{STANDIN}.{port} drives a constant or a net with another driver")
        if f"standin_{port}" in module["netnames"]:
            fail(f"the netlist already has a net standin_{port}")
        add_port(module, f"standin_{port}", "input", bits)
    del module["cells"][STANDIN]
    print(f"netlist: {len(STANDIN_PORTS)} register stand-ins of {STANDIN} are input ports", flush=True)


def public_names(module):
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
        if net.get("hide_name", 0):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = f"{name}[{index}]" if len(net["bits"]) > 1 else name
    return names


def parameter_text(value):
    return value.strip() if isinstance(value, str) else str(value)


def instrument(design, table_path):
    module = design["modules"][TOP]
    names = public_names(module)
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    def new_bits(count):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + count))
        next_bit += count
        return bits

    ff_bits = new_bits(FF_WIDTH)
    ram_bits = new_bits(RAM_WIDTH)
    ram_bit_bits = new_bits(RAM_BIT_WIDTH)
    strobe_bits = new_bits(1)
    add_port(module, "inject_ff", "input", ff_bits)
    add_port(module, "inject_ram", "input", ram_bits)
    add_port(module, "inject_bit", "input", ram_bit_bits)
    add_port(module, "inject_strobe", "input", strobe_bits)

    # number the flip-flops and block RAMs in name order, from 1
    flip_flops = sorted(name for name, cell in module["cells"].items() if cell["type"] == "TRELLIS_FF")
    rams = sorted(name for name, cell in module["cells"].items() if cell["type"] == "DP16KD")
    if len(flip_flops) >= 1 << FF_WIDTH or len(rams) >= 1 << RAM_WIDTH:
        fail("too many cells for the upset index")
    clocks = []
    with open(table_path, "w") as table:
        table.write("# kind index cell net clock edge\n")
        for index, name in enumerate(flip_flops, 1):
            cell = module["cells"][name]
            clock = cell["connections"]["CLK"][0]
            if clock not in clocks:
                clocks.append(clock)
            # The index goes in as constant bits, not as a parameter, so
            # that Verilator elaborates a few cell variants and not one
            # module per flip-flop.
            cell["type"] = "inject_ff"
            cell["connections"]["INJECT_FF"] = ff_bits
            cell["port_directions"]["INJECT_FF"] = "input"
            cell["connections"]["INJECT_SELF"] = ["1" if index >> bit & 1 else "0" for bit in range(FF_WIDTH)]
            cell["port_directions"]["INJECT_SELF"] = "input"
            edge = "fall" if parameter_text(cell["parameters"].get("CLKMUX", "CLK")) == "INV" else "rise"
            net = names.get(cell["connections"]["Q"][0], "-")
            table.write(f"ff {index} {name} {net} {clocks.index(clock)} {edge}\n")
        for index, name in enumerate(rams, 1):
            cell = module["cells"][name]
            cell["type"] = "inject_dp16kd"
            cell["parameters"]["INJECT_INDEX"] = format(index, "032b")
            for port, bits in (("INJECT_RAM", ram_bits), ("INJECT_BIT", ram_bit_bits), ("INJECT_STROBE", strobe_bits)):
                cell["connections"][port] = bits
                cell["port_directions"][port] = "input"
            widths = f"{int(cell['parameters']['DATA_WIDTH_A'], 2)}/{int(cell['parameters']['DATA_WIDTH_B'], 2)}"
            table.write(f"ram {index} {name} {widths} - -\n")
        for index, clock in enumerate(clocks):
            table.write(f"clock {index} {names.get(clock, clock)} - - -\n")

    # the clocks of the flip-flops, so that the testbench can time an upset
    add_port(module, "inject_clock", "output", clocks)
    print(f"netlist: {len(flip_flops)} flip-flops, {len(rams)} block RAMs, {len(clocks)} clocks", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synth_json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.synth_json):
        fail(f"no {args.synth_json}, run make synth first")

    # drive the register stand-ins from ports
    design = json.load(open(args.synth_json))
    hook(design)
    hooked = os.path.join(args.out, "hooked.json")
    json.dump(design, open(hooked, "w"))

    # flatten
    flat = os.path.join(args.out, "flat.json")
    seconds = yosys(f"read_json {hooked}; hierarchy -top {TOP}; setattr -mod -unset keep_hierarchy; flatten; "
                    f"write_json {flat}",
                    os.path.join(args.out, "flatten.log"))
    print(f"netlist: flattened in {seconds:.0f} s", flush=True)

    # replace every TRELLIS_FF and DP16KD with its upset model
    design = json.load(open(flat))
    instrument(design, os.path.join(args.out, "cells.txt"))
    instrumented = os.path.join(args.out, "instrumented.json")
    json.dump(design, open(instrumented, "w"))

    # Map the logic cells into gates with Yosys's own models, so that Verilator
    # does not make a module for every LUT value. Every net and cell but the
    # ports and the nets that the wrapper reads then gets a short generated
    # name, because the generated C++ repeats each name many times.
    missing = [name for name in KEPT if name not in design["modules"][TOP]["netnames"]]
    if missing:
        fail(f"nets that the wrapper reads are missing: {' '.join(missing)}")
    verilog = os.path.join(args.out, "netlist.v")
    kept = " ".join(f"w:{name}" for name in KEPT)
    seconds = yosys(f"read_json {instrumented}; techmap -map +/ecp5/cells_sim.v t:LUT4 t:CCU2C t:PFUMX t:L6MUX21; "
                    f"opt_expr; setattr -set keep 1 {kept}; opt_clean -purge; select -set kept {kept}; "
                    f"rename -hide w:* c:* %u x:* %d @kept %d; rename {TOP} eltanin_netlist; "
                    f"write_verilog -noattr {verilog}", os.path.join(args.out, "write.log"))
    print(f"netlist: {verilog} written in {seconds:.0f} s", flush=True)
    for path in (hooked, flat, instrumented):
        os.remove(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
