#!/usr/bin/python3
# LUT4 and flip-flops of each unit of a hierarchy-kept synthesis
import argparse
import re
import sys
from collections import Counter, defaultdict

KINDS = ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD")


def read_stat(path):
    """Cells of each module (local counts), its submodule instances, and Yosys's own total."""
    cells, children = defaultdict(Counter), defaultdict(list)
    current, in_submodules, summary = None, False, Counter()
    in_summary = False
    for line in open(path):
        header = re.match(r"=== (.+) ===", line)
        if header:
            current = header.group(1)
            in_submodules = False
            in_summary = current == "design hierarchy"
            if " " in current:
                current = None
            continue
        if in_summary:
            entry = re.match(r"\s+(\d+)\s+(\S+)\s*$", line)
            if entry and entry.group(2) in KINDS:
                summary[entry.group(2)] = int(entry.group(1))
            continue
        if current is None:
            continue
        entry = re.match(r"\s+(\d+)\s+(\S+)\s*$", line)
        if not entry:
            continue
        count, name = int(entry.group(1)), entry.group(2)
        if name in ("submodules", "cells"):
            in_submodules = name == "submodules"
            continue
        if name in KINDS:
            cells[current][name] += count
        elif "$" in name and in_submodules:
            children[current].append(name)
    return cells, children, summary


def total(name, cells, children, cache):
    if name not in cache:
        count = Counter(cells[name])
        for child in children[name]:
            count.update(total(child, cells, children, cache))
        cache[name] = count
    return cache[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", help="Yosys stat output of a synthesis without flatten")
    parser.add_argument("--top", default="trace_capture")
    args = parser.parse_args()
    cells, children, summary = read_stat(args.stat)
    if args.top not in cells and args.top not in children:
        print(f"lut_split: no module {args.top} in {args.stat}")
        return 1
    cache = {}
    whole = total(args.top, cells, children, cache)
    if whole["LUT4"] == 0:
        print(f"lut_split: {args.top} has no LUT4, the stat output is not parsed")
        return 1

    # each unit below the top, then its triplicated copies and voters by kind
    print(f"{'instance':<44}" + "".join(f"{kind:>12}" for kind in KINDS))
    print(f"{args.top:<44}" + "".join(f"{whole[kind]:>12}" for kind in KINDS))
    listed = Counter()
    for unit in sorted(children[args.top]):
        part = total(unit, cells, children, cache)
        listed.update(part)
        label = unit.split("$", 1)[1].split(".", 1)[1]
        print(f"  {label:<42}" + "".join(f"{part[kind]:>12}" for kind in KINDS))
        groups = defaultdict(Counter)
        for child in children[unit]:
            kind = child.split("$", 1)[0]
            path = child.split("$", 1)[1].split(".")[2:]
            scope = ".".join(re.sub(r"\[\d+\]", "[k]", step) for step in path if not step.startswith("gen_lane"))
            groups[f"{kind} {scope}"].update(total(child, cells, children, cache))
        own = Counter(cells[unit])
        print(f"    {'own logic':<40}" + "".join(f"{own[kind]:>12}" for kind in KINDS))
        for group in sorted(groups):
            print(f"    {group:<40}" + "".join(f"{groups[group][kind]:>12}" for kind in KINDS))
    own = Counter(cells[args.top])
    print(f"  {'top level':<42}" + "".join(f"{own[kind]:>12}" for kind in KINDS))
    listed.update(own)
    if any(listed[kind] != summary[kind] for kind in KINDS):
        print("lut_split: the units do not add up to the design total that Yosys gives "
              + ", ".join(f"{kind} {summary[kind]}" for kind in KINDS))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
