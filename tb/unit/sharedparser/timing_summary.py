#!/usr/bin/python3
# Shared parser size and timing summary
import re
import sys

LUT_LIMIT = 10000
FMAX_FLOOR = 75.0
FMAX_TARGET = 100.0
TARGET_SEEDS = 2


def cells(log):
    """Cell counts of the whole design from the last hierarchy statistics of a Yosys log."""
    text = open(log).read()
    start = text.rfind("=== design hierarchy ===")
    if start < 0:
        sys.exit(f"timing: no design hierarchy statistics in {log}")
    counts = {}
    for count, name in re.findall(r"^\s+(\d+)\s+(LUT4|TRELLIS_FF|PFUMX|L6MUX21|CCU2C|TRELLIS_DPR16X4|DP16KD)\s*$",
                                  text[start:], re.M):
        counts[name] = int(count)
    if "LUT4" not in counts:
        sys.exit(f"timing: no LUT4 count in {log}")
    return counts


def fmax(log):
    """Final maximum frequency of clk from a nextpnr log."""
    found = re.findall(r"Max frequency for clock\s+'clk': ([0-9.]+) MHz", open(log).read())
    if not found:
        sys.exit(f"timing: no maximum frequency in {log}")
    return float(found[-1])


def main():
    yosys_log, pnr_logs = sys.argv[1], sys.argv[2:]
    if not pnr_logs:
        sys.exit("timing: no place-and-route logs given")
    counts = cells(yosys_log)
    print("| cell | count |")
    print("| --- | --- |")
    for name in sorted(counts):
        print(f"| {name} | {counts[name]} |")
    results = [(log, fmax(log)) for log in pnr_logs]
    print("| run | Fmax (MHz) |")
    print("| --- | --- |")
    for log, value in results:
        print(f"| {log} | {value:.2f} |")
    passed = failed = 0
    reached = sum(value >= FMAX_TARGET for _, value in results)
    for name, ok in (("LUT4 within %d" % LUT_LIMIT, counts["LUT4"] <= LUT_LIMIT),
                     ("best Fmax at least %.0f MHz" % FMAX_FLOOR, max(v for _, v in results) >= FMAX_FLOOR),
                     ("%.0f MHz on %d seeds (%d of %d)" % (FMAX_TARGET, TARGET_SEEDS, reached, len(results)),
                      reached >= TARGET_SEEDS)):
        print(("PASS " if ok else "FAIL ") + name)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
