#!/usr/bin/python3
# Shared parser LUT4 per module
import re
import sys
from collections import defaultdict


def main():
    if len(sys.argv) != 2:
        sys.exit("area: give the Yosys statistics file")
    text = open(sys.argv[1]).read()
    sections = re.split(r"^=== (.+?) ===$", text, flags=re.M)
    if len(sections) < 3:
        sys.exit(f"area: no module statistics in {sys.argv[1]}")

    # sum the copies of a group under one name, with the copy index left out
    groups = defaultdict(lambda: [0, 0])
    total = None
    for name, body in zip(sections[1::2], sections[2::2]):
        found = re.search(r"^\s+(\d+)\s+LUT4\s*$", body, re.M)
        luts = int(found.group(1)) if found else 0
        if name == "design hierarchy":
            total = luts
            continue
        path = name.split("$", 1)[1] if "$" in name else name
        key = re.sub(r"\[[012]\]", "[*]", path)
        groups[key][0] += luts
        groups[key][1] += 1
    if total is None:
        sys.exit(f"area: no design total in {sys.argv[1]}")
    print("| module | instances | LUT4 |")
    print("| --- | --- | --- |")
    for key in sorted(groups):
        luts, count = groups[key]
        print(f"| {key} | {count} | {luts:,} |")
    print(f"| total | | {total:,} |")
    if sum(luts for luts, _ in groups.values()) != total:
        sys.exit("area: the modules do not add up to the design total")
    print("area: done")


if __name__ == "__main__":
    main()
