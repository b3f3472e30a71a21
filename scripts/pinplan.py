#!/usr/bin/python3
# Pin plan generator
import argparse
import difflib
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
LPF_PATH = os.path.join(ROOT, "constraints", "eltanin.lpf")
RST_PATH = os.path.join(ROOT, "doc", "pins.rst")

VCCIO = {0: "3.3", 1: "3.3", 2: "3.3", 3: "3.3", 4: "3.3", 6: "1.8", 7: "1.8"}
SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 6: "left", 7: "left", 8: "bottom"}


def bus(name, width):
    return [f"{name}[{i}]" for i in range(width)]


# Interfaces in LPF order. Each group is (interface, direction, io_type, ports);
# a group's ports take neighbouring pins of its bank.
INTERFACES = [
    ("Oscillator", 0, [
        ("in", "LVCMOS33", ["osc_clk"]),
    ]),
    ("Trace port", 6, [
        ("in", "LVCMOS18", ["trace_clk"]),
        ("in", "LVCMOS18", ["trace_frame"] + bus("trace_lane", 16)),
        ("in", "LVCMOS18", ["proc_error", "proc_watchdog"]),
    ]),
    ("Ethernet PHY", 0, [
        ("in", "LVCMOS33", ["eth_rxc"]),
        ("in", "LVCMOS33", ["eth_rx_ctl"] + bus("eth_rxd", 4)),
        ("out", "LVCMOS33", ["eth_txc", "eth_tx_ctl"] + bus("eth_txd", 4)),
        ("out", "LVCMOS33", ["eth_mdc"]),
        ("inout", "LVCMOS33", ["eth_mdio"]),
        ("out", "LVCMOS33", ["eth_reset_n"]),
        ("in", "LVCMOS33", ["eth_int_n"]),
    ]),
    ("SDRAM command and address", 1, [
        ("out", "LVCMOS33", ["sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]
         + bus("sdram_ba", 2) + ["sdram_clk"] + bus("sdram_a", 13)),
    ]),
]

# Data bytes go with their mask, and the two bytes of one x16 device stay in
# one bank. Byte 8 is the low byte of the fifth device.
SDRAM_BYTE_BANK = {0: 1, 1: 1, 2: 2, 3: 2, 4: 3, 5: 3, 6: 3, 7: 3, 8: 3}
INTERFACES.append(("SDRAM data", None, [
    ("byte", "LVCMOS33", k) for k in range(9)
]))

INTERFACES.append(("Board", 4, [
    ("out", "LVCMOS33", ["reload_n"]),
    ("out", "LVCMOS33", bus("led", 4)),
]))

# Clock inputs on dedicated pins
FIXED_FUNCTION = {
    "osc_clk": "ULC_GPLL1T_IN",
    "trace_clk": "PCLKT6_0",
    "eth_rxc": "PCLKT0_1",
}

# Pins where each bank's fill starts, in the bank's edge order
FILL_START = {
    6: "PCLKT6_0",
    0: "PCLKT0_1",
    1: None,
    2: None,
    3: None,
    4: None,
}
FILL_DOWN = {0: True}

FREQUENCY_PORTS = [("osc_clk", 25), ("trace_clk", 100), ("eth_rxc", 125)]
FREQUENCY_NETS = [("decode_clk", 75), ("sdram_core_clk", 100), ("bus_clk", 50), ("eth_tx_clk", 125)]


def load_iodb(path):
    if not os.path.exists(path):
        sys.exit(f"pinplan: I/O database not found at {path}")
    with open(path) as handle:
        iodb = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = []
    for name, loc in iodb["packages"][PACKAGE].items():
        m = meta.get((loc["row"], loc["col"], loc["pio"]))
        if m is None:
            sys.exit(f"pinplan: pin {name} has no metadata")
        pins.append({
            "pin": name, "row": loc["row"], "col": loc["col"], "pio": loc["pio"],
            "bank": m["bank"], "function": m.get("function", ""),
        })
    return pins


def edge_order(pin):
    if SIDE[pin["bank"]] in ("top", "bottom"):
        return (pin["col"], pin["pio"])
    return (pin["row"], pin["pio"])


def complement(function):
    for true, comp in (("PCLKT", "PCLKC"), ("GPLL1T", "GPLL1C"), ("GPLL0T", "GPLL0C")):
        if true in function:
            return function.replace(true, comp)
    return None


def plan(pins):
    by_function = {p["function"]: p for p in pins if p["function"]}
    banks = {}
    for p in pins:
        banks.setdefault(p["bank"], []).append(p)
    for bank in banks:
        banks[bank].sort(key=edge_order)

    assignment = {}
    taken = set()

    # place clock inputs and keep their complement pins free
    for port, function in FIXED_FUNCTION.items():
        pin = by_function[function]
        assignment[port] = pin
        taken.add(pin["pin"])
        other = complement(function)
        if other and other in by_function:
            taken.add(by_function[other]["pin"])

    # collect the groups of each bank
    groups = {}
    info = {}
    for interface, bank, entries in INTERFACES:
        for direction, io_type, ports in entries:
            if direction == "byte":
                k = ports
                ports = bus("sdram_dq", 72)[8 * k:8 * k + 8] + [f"sdram_dqm[{k}]"]
                group_bank = SDRAM_BYTE_BANK[k]
                for port in ports:
                    info[port] = (interface, "out" if "dqm" in port else "inout", io_type)
            else:
                group_bank = bank
                for port in ports:
                    info[port] = (interface, direction, io_type)
            free_ports = [p for p in ports if p not in assignment]
            if free_ports:
                groups.setdefault(group_bank, []).append(free_ports)

    for bank, bank_groups in groups.items():
        needed = sum(len(g) for g in bank_groups)
        candidates = [p for p in banks[bank] if p["pin"] not in taken and not p["function"].startswith("VREF")]
        plain = [p for p in candidates if not p["function"]]
        # use dual-function pins only where the plain ones run out
        usable = plain if len(plain) >= needed else candidates
        if len(usable) < needed:
            sys.exit(f"pinplan: bank {bank} needs {needed} pins, has {len(usable)}")
        start = 0
        anchor = FILL_START.get(bank)
        if anchor:
            position = edge_order(by_function[anchor])
            if FILL_DOWN.get(bank):
                before = [p for p in usable if edge_order(p) < position]
                usable = list(reversed(before)) + [p for p in usable if edge_order(p) > position]
            else:
                start = sum(1 for p in usable if edge_order(p) < position)
                usable = usable[start:] + list(reversed(usable[:start]))
        cursor = 0
        for group in bank_groups:
            for port in group:
                assignment[port] = usable[cursor]
                taken.add(usable[cursor]["pin"])
                cursor += 1

    for port, pin in assignment.items():
        expected = SDRAM_BYTE_BANK.get(int(port[9:-1]) // 8) if port.startswith("sdram_dq[") else None
        if expected is not None and pin["bank"] != expected:
            sys.exit(f"pinplan: {port} landed in bank {pin['bank']}")
    return assignment, info


def port_sort(items, order):
    return sorted(items, key=lambda item: order.index(item[0]))


def render_lpf(assignment, info):
    order = list(info)
    lines = ["# Generated by scripts/pinplan.py from the Trellis I/O database; do not edit.", ""]
    lines.append("# Clocks")
    for port, mhz in FREQUENCY_PORTS:
        lines.append(f'FREQUENCY PORT "{port}" {mhz} MHZ;')
    for net, mhz in FREQUENCY_NETS:
        lines.append(f'FREQUENCY NET "{net}" {mhz} MHZ;')
    current = None
    for port, pin in port_sort(assignment.items(), order):
        interface, direction, io_type = info[port]
        if interface != current:
            lines.append("")
            lines.append(f"# {interface}")
            current = interface
        lines.append(f'LOCATE COMP "{port}" SITE "{pin["pin"]}";')
        lines.append(f'IOBUF PORT "{port}" IO_TYPE={io_type};')
    return "\n".join(lines) + "\n"


def rst_table(header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(x).ljust(w) for x, w in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def render_rst(assignment, info, pins):
    order = list(info)
    lines = [".. Generated by scripts/pinplan.py from the Trellis I/O database; do not edit.", ""]
    lines += ["Pin plan", "========", ""]
    lines.append(f"The LFE5U-85F in the {PACKAGE} package carries {len(assignment)} signal pins. "
                 "Each port below is placed in the bank of its interface, with the I/O standard "
                 "that the bank's VCCIO allows. The trace clock and the PHY receive clock use "
                 "primary clock pins, and the oscillator uses the input pin of the upper left PLL. "
                 "The complement pin of each clock input is left unused.")
    lines.append("")
    lines += ["Banks", "-----", ""]
    rows = []
    for bank in sorted(VCCIO):
        total = sum(1 for p in pins if p["bank"] == bank)
        used = sum(1 for p in assignment.values() if p["bank"] == bank)
        rows.append((bank, SIDE[bank], VCCIO[bank], total, used))
    lines += rst_table(("Bank", "Side", "VCCIO (V)", "Pins", "Used"), rows)
    lines.append("")
    lines.append("Bank 8 holds the configuration pins and is not used for signals.")
    lines.append("")
    lines += ["Clocks", "------", ""]
    rows = [(port, "port", mhz) for port, mhz in FREQUENCY_PORTS]
    rows += [(net, "net", mhz) for net, mhz in FREQUENCY_NETS]
    lines += rst_table(("Clock", "Constraint", "MHz"), rows)
    lines.append("")
    lines += ["Pins", "----", ""]
    rows = []
    for port, pin in port_sort(assignment.items(), order):
        interface, direction, io_type = info[port]
        rows.append((port, direction, pin["bank"], pin["pin"], io_type, pin["function"] or "-"))
    lines += rst_table(("Port", "Direction", "Bank", "Pin", "IO_TYPE", "Pin function"), rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--check", action="store_true", help="compare with the committed files")
    parser.add_argument("--lpf", default=LPF_PATH)
    parser.add_argument("--rst", default=RST_PATH)
    args = parser.parse_args()

    pins = load_iodb(args.iodb)
    assignment, info = plan(pins)
    missing = [p for p in info if p not in assignment]
    if missing:
        sys.exit(f"pinplan: unplaced ports {missing}")
    outputs = {args.lpf: render_lpf(assignment, info), args.rst: render_rst(assignment, info, pins)}
    print(f"pinplan: {len(assignment)} ports placed")

    if args.check:
        failed = 0
        for path, text in outputs.items():
            old = open(path).read() if os.path.exists(path) else ""
            if old != text:
                failed += 1
                print(f"pinplan: {os.path.relpath(path, ROOT)} differs from a fresh generation")
                sys.stdout.writelines(difflib.unified_diff(
                    old.splitlines(True), text.splitlines(True), "committed", "generated", n=1))
            else:
                print(f"pinplan: {os.path.relpath(path, ROOT)} matches")
        print(f"{len(outputs) - failed} passed, {failed} failed")
        return 1 if failed else 0

    for path, text in outputs.items():
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
        print(f"pinplan: wrote {os.path.relpath(path, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
