#!/usr/bin/python3
# Constraint and flow settings check
import argparse
import json
import os
import re
import shlex
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

# Clock table of the specification, by LPF object
PORT_CLOCKS = {"osc_clk": 25, "trace_clk": 100, "eth_rxc": 125}
NET_CLOCKS = {"decode_clk": 75, "sdram_core_clk": 100, "bus_clk": 50, "eth_tx_clk": 125}

# Pin table of the specification: port, width, banks, I/O standard
PORTS = [
    ("osc_clk", 1, {0}, "LVCMOS33"),
    ("trace_clk", 1, {6}, "LVCMOS18"),
    ("trace_lane", 16, {6}, "LVCMOS18"),
    ("trace_frame", 1, {6}, "LVCMOS18"),
    ("proc_error", 1, {6}, "LVCMOS18"),
    ("proc_watchdog", 1, {6}, "LVCMOS18"),
    ("eth_rxc", 1, {0}, "LVCMOS33"),
    ("eth_rxd", 4, {0}, "LVCMOS33"),
    ("eth_rx_ctl", 1, {0}, "LVCMOS33"),
    ("eth_txc", 1, {0}, "LVCMOS33"),
    ("eth_txd", 4, {0}, "LVCMOS33"),
    ("eth_tx_ctl", 1, {0}, "LVCMOS33"),
    ("eth_mdc", 1, {0}, "LVCMOS33"),
    ("eth_mdio", 1, {0}, "LVCMOS33"),
    ("eth_reset_n", 1, {0}, "LVCMOS33"),
    ("eth_int_n", 1, {0}, "LVCMOS33"),
    ("sdram_clk", 1, {1}, "LVCMOS33"),
    ("sdram_cke", 1, {1}, "LVCMOS33"),
    ("sdram_cs_n", 1, {1}, "LVCMOS33"),
    ("sdram_ras_n", 1, {1}, "LVCMOS33"),
    ("sdram_cas_n", 1, {1}, "LVCMOS33"),
    ("sdram_we_n", 1, {1}, "LVCMOS33"),
    ("sdram_ba", 2, {1}, "LVCMOS33"),
    ("sdram_a", 13, {1}, "LVCMOS33"),
    ("sdram_dq", 72, {1, 2, 3}, "LVCMOS33"),
    ("sdram_dqm", 9, {1, 2, 3}, "LVCMOS33"),
    ("reload_n", 1, {4}, "LVCMOS33"),
    ("led", 4, {4}, "LVCMOS33"),
]
CLOCK_PINS = {"osc_clk": "ULC_GPLL1T_IN", "trace_clk": "PCLKT6_", "eth_rxc": "PCLKT0_"}
BANK_STANDARD = {0: "LVCMOS33", 1: "LVCMOS33", 2: "LVCMOS33", 3: "LVCMOS33", 4: "LVCMOS33",
                 6: "LVCMOS18", 7: "LVCMOS18"}

# Flow settings
DEVICE_OPTIONS = ["--85k", "--package", "CABGA554", "--speed", "7"]
FORBIDDEN = ["--lpf-allow-unconstrained", "--timing-allow-fail", "--ignore-loops", "--force"]
REQUIRED_TEXT = {
    "flow/elaborate.tcl": ["read_slang --keep-hierarchy"],
    "flow/synth_unit.tcl": ["synth_ecp5 -top"],
    "flow/pnr.sh": ["--pre-place flow/bank_plan.py", "--pre-place flow/floorplan.py",
                    "--pre-route flow/floorplan.py", "--regions",
                    "--report", "--lpf"],
}

# a routed run without the copies' regions is no longer a configuration
FORBIDDEN_TEXT = {
    "flow/pnr.sh": ["${FLOORPLAN"],
    "Makefile": ["FLOORPLAN"],
}

LPF_LINE = re.compile(
    r'^(?:LOCATE COMP "(?P<locate>[^"]+)" SITE "(?P<site>[^"]+)"'
    r'|IOBUF PORT "(?P<iobuf>[^"]+)" IO_TYPE=(?P<iotype>\w+)'
    r'|FREQUENCY (?P<kind>PORT|NET) "(?P<clock>[^"]+)" (?P<mhz>[0-9.]+) MHZ);$')


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"  FAIL  {message}")
        return condition


def load_pins():
    if not os.path.exists(IODB):
        sys.exit(f"check_constraints: {IODB} not found")
    iodb = json.load(open(IODB))
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for name, loc in iodb["packages"][PACKAGE].items():
        m = meta[(loc["row"], loc["col"], loc["pio"])]
        pins[name] = (m["bank"], m.get("function", ""))
    return pins


def check_lpf(path, checker):
    print(f"check_constraints: reading {path}")
    locate, iobuf, frequency = {}, {}, {}
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = LPF_LINE.match(line)
        if not checker.expect(match, f"{path}:{number}: line not understood: {line}"):
            continue
        if match["locate"]:
            checker.expect(match["locate"] not in locate, f"{match['locate']} located twice")
            locate[match["locate"]] = match["site"]
        elif match["iobuf"]:
            checker.expect(match["iobuf"] not in iobuf, f"{match['iobuf']} has two IOBUF lines")
            iobuf[match["iobuf"]] = match["iotype"]
        else:
            frequency[(match["kind"], match["clock"])] = float(match["mhz"])

    # clocks
    expected = {("PORT", k): v for k, v in PORT_CLOCKS.items()}
    expected.update({("NET", k): v for k, v in NET_CLOCKS.items()})
    for key, mhz in expected.items():
        checker.expect(frequency.get(key) == mhz,
                       f"FREQUENCY {key[0]} {key[1]} is {frequency.get(key)} MHz, expected {mhz}")
    for key in frequency:
        checker.expect(key in expected, f"unexpected FREQUENCY {key[0]} {key[1]}")

    # pins
    pins = load_pins()
    ports = {}
    for name, width, banks, standard in PORTS:
        for bit in range(width):
            ports[name if width == 1 else f"{name}[{bit}]"] = (banks, standard)
    for port, (banks, standard) in ports.items():
        site = locate.get(port)
        if not checker.expect(site in pins, f"{port} has no valid LOCATE (got {site})"):
            continue
        bank, function = pins[site]
        checker.expect(bank in banks, f"{port} on {site} in bank {bank}, expected {sorted(banks)}")
        checker.expect(iobuf.get(port) == standard, f"{port} IO_TYPE {iobuf.get(port)}, expected {standard}")
        checker.expect(BANK_STANDARD.get(bank) == iobuf.get(port),
                       f"{port} IO_TYPE {iobuf.get(port)} does not match the VCCIO of bank {bank}")
        if port in CLOCK_PINS:
            checker.expect(function.startswith(CLOCK_PINS[port]),
                           f"{port} on {site} ({function or 'plain pin'}), expected {CLOCK_PINS[port]}")
    for port in set(locate) | set(iobuf):
        checker.expect(port in ports, f"{port} is constrained but not a port of the top")
    sites = list(locate.values())
    checker.expect(len(sites) == len(set(sites)), "a pin is used twice")


def check_flow(nextpnr_options, synth_options, files, checker):
    print("check_constraints: checking flow settings")
    options = shlex.split(nextpnr_options)
    checker.expect(" ".join(options[:len(DEVICE_OPTIONS)]) == " ".join(DEVICE_OPTIONS),
                   f"nextpnr device options are '{nextpnr_options}', expected to start with "
                   f"'{' '.join(DEVICE_OPTIONS)}'")
    checker.expect("-nowidelut" in shlex.split(synth_options),
                   f"synthesis options are '{synth_options}', expected -nowidelut")
    for option in shlex.split(synth_options):
        checker.expect(option in ("-nowidelut",),
                       f"unexpected synthesis option {option}")
    for path in files:
        if not checker.expect(os.path.exists(path), f"{path} not found"):
            continue
        # skip comment lines, which may name an option to say it is not used
        text = "\n".join(line for line in open(path) if not line.lstrip().startswith("#"))
        for option in FORBIDDEN:
            checker.expect(option not in text, f"{path} uses {option}")
        for needed in REQUIRED_TEXT.get(path, []):
            checker.expect(needed in text, f"{path} lacks '{needed}'")
        for unwanted in FORBIDDEN_TEXT.get(path, []):
            checker.expect(unwanted not in text, f"{path} has '{unwanted}'")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--nextpnr-options", required=True)
    parser.add_argument("--synth-options", required=True)
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()

    checker = Checker()
    if os.path.exists(args.lpf):
        check_lpf(args.lpf, checker)
    else:
        checker.expect(False, f"{args.lpf} not found")
    check_flow(args.nextpnr_options, args.synth_options, args.files, checker)
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
