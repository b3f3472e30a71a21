#!/usr/bin/python3
# Netlist triplication check
import argparse
import json
import os
import re
import sys
from collections import defaultdict

FLOP_TYPES = {"TRELLIS_FF"}
LOGIC_TYPES = {"LUT4", "PFUMX", "L6MUX21", "CCU2C"}
REGISTER_MODULE = "tmr_reg"
REGISTER_SOURCE = "tmr_reg.sv"
COPY_PATTERNS = [
    re.compile(r"(gen_(?:\w+_)?copy(?:_\w+)?\[)([012])(\])"),
    re.compile(r"(^|\.)(?:copy)([012])(?=\.|$)"),
]


def group_key(path):
    """Return (path with the copy index replaced, index), or None."""
    for pattern in COPY_PATTERNS:
        matches = list(pattern.finditer(path))
        if matches:
            last = matches[-1]
            if pattern is COPY_PATTERNS[0]:
                key = path[:last.start(2)] + "*" + path[last.end(2):]
                return key, int(last.group(2))
            key = path[:last.start()] + last.group(1) + "copy*" + path[last.end():]
            return key, int(last.group(2))
    return None


def drivers(module):
    """Map each bit to the (cell, port) that drives it."""
    driven = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driven[bit] = (name, port)
    return driven


def evaluate(module, driven, bit, values, depth=0):
    """Value of a bit when the leaves take the given values; None if it depends on others."""
    if bit in ("0", "1"):
        return int(bit)
    if bit in values:
        return values[bit]
    source = driven.get(bit)
    if source is None or depth > 16:
        return None
    cell = module["cells"][source[0]]
    pins = {port: bits[0] for port, bits in cell["connections"].items() if len(bits) == 1}

    def pin(port):
        return evaluate(module, driven, pins[port], values, depth + 1) if port in pins else 0

    if cell["type"] == "LUT4":
        init = int(cell["parameters"]["INIT"], 2)
        index = 0
        for position, port in enumerate("ABCD"):
            value = pin(port)
            if value is None:
                return None
            index |= value << position
        return (init >> index) & 1
    if cell["type"] in ("PFUMX", "L6MUX21"):
        select = pin("C0" if cell["type"] == "PFUMX" else "SD")
        if select is None:
            return None
        if cell["type"] == "PFUMX":
            return pin("ALUT") if select else pin("BLUT")
        return pin("D1") if select else pin("D0")
    return None


def is_majority(module, driven, bit, inputs):
    for pattern in range(8):
        values = {inputs[k]: (pattern >> k) & 1 for k in range(3)}
        if evaluate(module, driven, bit, values) != int(bin(pattern).count("1") >= 2):
            return False
    return True


def check_copy(name, module, problems):
    ports = module["ports"]
    for port in ("q", "voted", "copy_a", "copy_b"):
        if port not in ports:
            problems.append(f"{name}: port {port} missing")
            return None
    q, voted = ports["q"]["bits"], ports["voted"]["bits"]
    copy_a, copy_b = ports["copy_a"]["bits"], ports["copy_b"]["bits"]
    driven = drivers(module)

    # count one flip-flop per bit of q
    flops = set()
    for index, bit in enumerate(q):
        source = driven.get(bit)
        if source is None or module["cells"][source[0]]["type"] not in FLOP_TYPES:
            problems.append(f"{name}: q[{index}] is not driven by a flip-flop")
        else:
            flops.add(source[0])
    if len(flops) != len(q):
        problems.append(f"{name}: {len(flops)} flip-flops for {len(q)} bits")

    # find the voter of every bit inside this instance
    voters = 0
    for index, bit in enumerate(voted):
        source = driven.get(bit)
        if source is None or module["cells"][source[0]]["type"] not in LOGIC_TYPES:
            problems.append(f"{name}: voted[{index}] is not driven by voter logic in the instance")
            continue
        if not is_majority(module, driven, bit, [q[index], copy_a[index], copy_b[index]]):
            problems.append(f"{name}: voted[{index}] is not the majority of the three copies")
            continue
        voters += 1
    return {"width": len(q), "flops": len(flops), "voters": voters}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--kept", required=True, help="instances marked keep_hierarchy before synthesis")
    args = parser.parse_args()

    for path in (args.netlist, args.kept):
        if not os.path.exists(path):
            print(f"tmr_check: {path} not found")
            print("0 passed, 1 failed")
            return 1
    print(f"tmr_check: reading {args.netlist}")
    modules = json.load(open(args.netlist))["modules"]
    expected = sorted(line.strip() for line in open(args.kept)
                      if line.strip() and "/" not in line and line.startswith(REGISTER_MODULE + "$"))

    problems = []

    # find where every register copy is instantiated
    instances = defaultdict(list)
    for parent_name, parent in modules.items():
        for cell_name, cell in parent["cells"].items():
            if cell["type"].startswith(REGISTER_MODULE + "$"):
                instances[cell["type"]].append((parent_name, cell_name))

    # flag register logic that synthesis flattened into its parent
    for parent_name, parent in modules.items():
        if parent_name.startswith(REGISTER_MODULE + "$"):
            continue
        merged = [c for c in parent["cells"].values()
                  if REGISTER_SOURCE in c.get("attributes", {}).get("src", "")]
        if merged:
            problems.append(f"{parent_name}: {len(merged)} cells from {REGISTER_SOURCE} "
                            "were flattened out of their own instance")

    for name in expected:
        if name not in modules:
            problems.append(f"{name}: kept before synthesis but missing from the netlist")
        elif len(instances[name]) != 1:
            problems.append(f"{name}: instantiated {len(instances[name])} times")

    # group the copies by path
    groups = defaultdict(dict)
    for name in sorted(modules):
        if not name.startswith(REGISTER_MODULE + "$"):
            continue
        path = name[len(REGISTER_MODULE) + 1:]
        key = group_key(path)
        if key is None:
            problems.append(f"{name}: instance path names no copy index")
            continue
        groups[key[0]][key[1]] = name

    if not groups:
        problems.append("no triplicated groups found")

    passed = failed = 0
    bits = 0
    for key in sorted(groups):
        members = groups[key]
        before = len(problems)
        if sorted(members) != [0, 1, 2]:
            problems.append(f"{key}: copies {sorted(members)} present, expected 0, 1 and 2")
        results = {}
        for index, name in sorted(members.items()):
            result = check_copy(name, modules[name], problems)
            if result:
                results[index] = result
        widths = {r["width"] for r in results.values()}
        if len(widths) > 1:
            problems.append(f"{key}: copies differ in width {sorted(widths)}")

        # check the wiring between the three copies in their parent
        if len(results) == 3 and len(widths) == 1 and all(len(instances[n]) == 1 for n in members.values()):
            parent_names = {instances[n][0][0] for n in members.values()}
            if len(parent_names) != 1:
                problems.append(f"{key}: copies sit in different parents")
            else:
                parent = modules[parent_names.pop()]
                connections = {i: parent["cells"][instances[n][0][1]]["connections"] for i, n in members.items()}
                width = widths.pop()
                for bit in range(width):
                    q = {i: connections[i]["q"][bit] for i in range(3)}
                    if len(set(q.values())) != 3 or not all(isinstance(v, int) for v in q.values()):
                        problems.append(f"{key}: q[{bit}] of the three copies is not three distinct nets")
                        continue
                    for i in range(3):
                        others = {q[j] for j in range(3) if j != i}
                        read = {connections[i]["copy_a"][bit], connections[i]["copy_b"][bit]}
                        if read != others:
                            problems.append(f"{key}: copy {i} bit {bit} does not read the other two copies")
                bits += width
        if len(problems) == before:
            passed += 1
            flops = sum(r["flops"] for r in results.values())
            voters = sum(r["voters"] for r in results.values())
            print(f"  ok    {key}: {flops} flip-flops, {voters} voters")
        else:
            failed += 1
            print(f"  FAIL  {key}")

    for problem in problems:
        print(f"tmr_check: {problem}")
    if problems and failed == 0:
        failed = 1
    print(f"tmr_check: {len(groups)} groups, {bits} triplicated bits")
    print(f"{passed} passed, {failed} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
