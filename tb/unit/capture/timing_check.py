#!/usr/bin/python3
# Clock targets and hold of an out-of-context run of the trace capture unit
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from report_timing import check_hold, clock_name  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log", required=True)
    parser.add_argument("--target", action="append", required=True, metavar="CLOCK=MHZ")
    args = parser.parse_args()
    targets = {}
    for item in args.target:
        name, _, value = item.partition("=")
        targets[name] = float(value)

    try:
        report = json.load(open(args.report))
        achieved = {clock_name(net): entry for net, entry in report["fmax"].items()}
    except (OSError, ValueError, KeyError) as error:
        print(f"timing_check: no clock figures in {args.report} ({error})")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    used = report.get("utilization", {})
    for resource in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
        if resource in used:
            print(f"  {resource:<13} {used[resource]['used']:>6}")
    print(f"  {'clock':<12} {'target':>8} {'achieved':>9}  result")
    for name, target in targets.items():
        entry = achieved.get(name)
        if entry is None:
            print(f"  {name:<12} {target:>8.2f} {'-':>9}  FAIL (not in report)")
            failed += 1
            continue
        problems = []
        if abs(entry["constraint"] - target) > 0.001 * target:
            problems.append(f"constrained at {entry['constraint']:.2f} MHz")
        if entry["achieved"] < target:
            problems.append(f"misses by {target - entry['achieved']:.2f} MHz")
        print(f"  {name:<12} {target:>8.2f} {entry['achieved']:>9.2f}  "
              + ("ok" if not problems else "FAIL (" + ", ".join(problems) + ")"))
        if problems:
            failed += 1
        else:
            passed += 1
    for name in sorted(set(achieved) - set(targets)):
        print(f"  {name:<12} {'-':>8} {achieved[name]['achieved']:>9.2f}  FAIL (no target)")
        failed += 1

    hold_passed, hold_failed = check_hold(args.log)
    passed += hold_passed
    failed += hold_failed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
