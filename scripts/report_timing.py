#!/usr/bin/python3
# Clock summary from a nextpnr report
import argparse
import json
import os
import re
import sys

# Clock targets in MHz, by the net name nextpnr reports
TARGETS = {
    "trace_clk": 100.0,
    "decode_clk": 75.0,
    "sdram_core_clk": 100.0,
    "bus_clk": 50.0,
    "eth_tx_clk": 125.0,
    "eth_rxc": 125.0,
}
SECTIONS = ("fmax", "utilization", "critical_paths")
RESOURCES = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL", "DCCA")


def clock_name(net):
    name = re.sub(r"^\$glbnet\$", "", net)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--all", type=float, metavar="MHZ",
                        help="out-of-context run: every clock must reach this frequency")
    parser.add_argument("--log", help="nextpnr log of the run, for the hold check")
    args = parser.parse_args()

    if not os.path.exists(args.report):
        print(f"report_timing: {args.report} not found")
        print("0 passed, 1 failed")
        return 1
    try:
        report = json.load(open(args.report))
    except json.JSONDecodeError as error:
        print(f"report_timing: {args.report} is not valid JSON ({error})")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    for section in SECTIONS:
        if section not in report:
            print(f"report_timing: section '{section}' missing from {args.report}")
            failed += 1
    if failed:
        print(f"{passed} passed, {failed} failed")
        return 1

    # utilization
    for resource in RESOURCES:
        entry = report["utilization"].get(resource)
        if entry:
            print(f"  {resource:<13} {entry['used']:>6} / {entry['available']:<6}")

    # clocks
    achieved = {clock_name(net): entry for net, entry in report["fmax"].items()}
    if args.all is not None:
        targets = {name: args.all for name in achieved}
        if not targets:
            print("report_timing: no clock in the report")
            failed += 1
    else:
        targets = TARGETS
    print(f"  {'clock':<16} {'target':>8} {'achieved':>9}  result")
    for name, target in targets.items():
        entry = achieved.get(name)
        if entry is None:
            print(f"  {name:<16} {target:>8.2f} {'-':>9}  FAIL (not in report)")
            failed += 1
            continue
        constraint, fmax = entry["constraint"], entry["achieved"]
        problems = []
        if abs(constraint - target) > 0.001 * target:
            problems.append(f"constrained at {constraint:.2f} MHz")
        if fmax < target:
            problems.append(f"misses by {target - fmax:.2f} MHz")
        result = "ok" if not problems else "FAIL (" + ", ".join(problems) + ")"
        print(f"  {name:<16} {target:>8.2f} {fmax:>9.2f}  {result}")
        if problems:
            failed += 1
        else:
            passed += 1
    for name in sorted(set(achieved) - set(targets)):
        print(f"  {name:<16} {'-':>8} {achieved[name]['achieved']:>9.2f}  FAIL (no target)")
        failed += 1

    # hold, from the log
    if args.log is not None:
        hold_passed, hold_failed = check_hold(args.log)
        passed += hold_passed
        failed += hold_failed

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def check_hold(path):
    """Count nextpnr's hold violations in a finished, routed run's log.

    nextpnr prints its hold violations after routing only when there are
    some, so a log is accepted as clean only if routing and the program
    both finished.
    """
    try:
        log = open(path).read()
    except OSError as error:
        print(f"  hold: cannot read {path} ({error})  FAIL")
        return 0, 1
    for marker in ("Info: Routing complete.", "Info: Program finished normally."):
        if marker not in log:
            print(f"  hold: '{marker}' missing from {path}, not checked  FAIL")
            return 0, 1
    counted = re.search(r"^Info: (\d+) Hold/min time violations", log, re.MULTILINE)
    listed = re.findall(r"^ERROR: Hold/min time violation for (?:clock|path) '([^']*)'(?: -> '([^']*)')?",
                        log, re.MULTILINE)
    violations = int(counted.group(1)) if counted else 0
    if listed and not counted:
        print(f"  hold: violations listed without their count in {path}  FAIL")
        return 0, 1
    if violations == 0:
        print("  hold: no violation  ok")
        return 1, 0
    pairs = sorted({" -> ".join(clock_name(name) for name in pair if name) for pair in listed})
    print(f"  hold: {violations} violations ({'; '.join(pairs)})  FAIL")
    return 0, 1


if __name__ == "__main__":
    sys.exit(main())
