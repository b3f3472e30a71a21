#!/usr/bin/python3
# Next-state logic of each triplicated copy, checked in the flattened netlist
import argparse
import json
import re
import sys
from collections import defaultdict

COPY = re.compile(r"(gen_(?:\w+_)?copy(?:_\w+)?\[)([012])(\])")
FLOPS = {"TRELLIS_FF"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="JSON netlist with every module but the kept ones flattened")
    parser.add_argument("--top", default="trace_capture")
    args = parser.parse_args()
    try:
        modules = json.load(open(args.netlist))["modules"]
        top = modules[args.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"copy_check: cannot read {args.top} from {args.netlist} ({error})")
        print("0 passed, 1 failed")
        return 1

    # the driver of every net in the top module
    driver = {}
    for name, cell in top["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name

    # the copies of each group, by path with the copy index taken out
    groups = defaultdict(dict)
    for name, cell in top["cells"].items():
        if not cell["type"].startswith("tmr_reg$"):
            continue
        found = list(COPY.finditer(name))
        if not found:
            continue
        last = found[-1]
        groups[name[:last.start(2)] + "*" + name[last.end(2):]][int(last.group(2))] = cell
    if not groups:
        print(f"copy_check: no triplicated register in {args.top}")
        print("0 passed, 1 failed")
        return 1

    # a cell that drives the next value or load of two copies of one group is shared logic
    passed = failed = 0
    for key in sorted(groups):
        copies = groups[key]
        users = defaultdict(set)
        for index, cell in copies.items():
            for port in ("next", "load"):
                for bit in cell["connections"].get(port, []):
                    source = driver.get(bit)
                    if source is not None and top["cells"][source]["type"] not in FLOPS:
                        users[source].add(index)
        shared = sorted(source for source, indices in users.items() if len(indices) > 1)
        if sorted(copies) != [0, 1, 2]:
            print(f"  FAIL  {key}: copies {sorted(copies)}")
            failed += 1
        elif shared:
            print(f"  FAIL  {key}: {len(shared)} cells feed more than one copy, first {shared[0]}")
            failed += 1
        else:
            passed += 1
    print(f"copy_check: {passed} groups with next-state logic of their own")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
