#!/usr/bin/python3
# Netlist triplication check
import argparse
import json
import os
import re
import sys
from collections import defaultdict

FLOP_TYPES = {"TRELLIS_FF"}
RAM_TYPES = {"TRELLIS_DPR16X4"}
LOGIC_TYPES = {"LUT4", "PFUMX", "L6MUX21", "CCU2C"}
REGISTER_MODULE = "tmr_reg"
REGISTER_SOURCE = "tmr_reg.sv"
STORE_MODULE = "shared_parser_store"
STORE_COPY_MODULE = "shared_parser_store_copy"
COPY_PATTERNS = [
    re.compile(r"(gen_(?:\w+_)?copy(?:_\w+)?\[)([012])(\])"),
    re.compile(r"(^|\.)(?:copy)([012])(?=\.|$)"),
]
COPY_LEVEL = re.compile(r"(?:^|\.)(gen_(?:\w+_)?copy(?:_\w+)?\[([012])\]|copy([012]))(?=\.|$)")

# Pins through which a logic cell sets the next value of a storage bit. The
# clock pins are left out because every copy takes its domain's clock from the
# global network and no logic cell drives it. Reset pins are kept: the domain
# resets arrive from a reset synchronizer and a clock buffer, which are not
# logic cells and so never count, while a clear built from logic that reaches
# two copies is shared next-state logic like any other.
NEXT_PINS = {
    "TRELLIS_FF": {"DI": "data", "M": "data", "CE": "enable", "LSR": "reset"},
    "TRELLIS_DPR16X4": {"DI": "data", "WAD": "enable", "WRE": "enable"},
}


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


def check_store(name, module, problems):
    """Storage bits of one store copy: one flip-flop or one RAM bit per entry and bit."""
    ports = module["ports"]
    for port in ("write_value", "write_index", "read_value"):
        if port not in ports:
            problems.append(f"{name}: port {port} missing")
            return None
    width = len(ports["write_value"]["bits"])
    entries = 2 ** len(ports["write_index"]["bits"])
    flops = sum(1 for c in module["cells"].values() if c["type"] in FLOP_TYPES)
    rams = sum(1 for c in module["cells"].values() if c["type"] in RAM_TYPES)
    if flops and rams:
        problems.append(f"{name}: {flops} flip-flops and {rams} RAM cells in one store")
    if flops:
        if flops != width * entries:
            problems.append(f"{name}: {flops} flip-flops for {entries} entries of {width} bits")
        return {"width": width, "entries": entries, "bits": flops, "kind": "flip-flops"}
    # a TRELLIS_DPR16X4 holds 16 words of 4 bits, so the widths round up to 4
    if rams != -(-width // 4) or entries > 16:
        problems.append(f"{name}: {rams} RAM cells for {entries} entries of {width} bits")
    return {"width": width, "entries": entries, "bits": width * entries, "kind": "RAM bits"}


def check_store_copy(name, module, problems):
    """One copy of a voted store: its entries in RAM read out on q, and a voter per bit."""
    ports = module["ports"]
    for port in ("q", "voted", "copy_a", "copy_b", "write_index"):
        if port not in ports:
            problems.append(f"{name}: port {port} missing")
            return None
    q, voted = ports["q"]["bits"], ports["voted"]["bits"]
    copy_a, copy_b = ports["copy_a"]["bits"], ports["copy_b"]["bits"]
    width = len(q)
    entries = 2 ** len(ports["write_index"]["bits"])
    driven = drivers(module)

    # every bit of q is a RAM read output
    rams = {n for n, c in module["cells"].items() if c["type"] in RAM_TYPES}
    read_rams = set()
    for index, bit in enumerate(q):
        source = driven.get(bit)
        if source is None or source[0] not in rams or source[1] != "DO":
            problems.append(f"{name}: q[{index}] is not driven by a RAM read output")
        else:
            read_rams.add(source[0])
    flops = sum(1 for c in module["cells"].values() if c["type"] in FLOP_TYPES)
    if flops:
        problems.append(f"{name}: {flops} flip-flops beside the RAM")

    # a TRELLIS_DPR16X4 holds 16 words of 4 bits, so the widths round up to 4
    if len(rams) != -(-width // 4) or len(read_rams) != len(rams) or entries > 16:
        problems.append(f"{name}: {len(rams)} RAM cells for {entries} entries of {width} bits")

    voters = 0
    for index, bit in enumerate(voted):
        source = driven.get(bit)
        if source is None or module["cells"][source[0]]["type"] not in LOGIC_TYPES:
            problems.append(f"{name}: voted[{index}] is not driven by voter logic in the instance")
        elif not is_majority(module, driven, bit, [q[index], copy_a[index], copy_b[index]]):
            problems.append(f"{name}: voted[{index}] is not the majority of the three copies")
        else:
            voters += 1
    return {"width": width, "entries": entries, "bits": width * entries, "rams": len(rams),
            "voters": voters}


def check_copy_wiring(key, members, width, instances, modules, problems):
    """In the common parent, every copy reads the other two copies' q on copy_a and copy_b."""
    parent_names = {instances[n][0][0] for n in members.values()}
    if len(parent_names) != 1:
        problems.append(f"{key}: copies sit in different parents")
        return
    parent = modules[parent_names.pop()]
    connections = {i: parent["cells"][instances[n][0][1]]["connections"] for i, n in members.items()}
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


def store_voters(parent, reads):
    """Count the majority cells over the three copies' read values, bit by bit."""
    driven = drivers(parent)
    by_input = defaultdict(set)
    for name, cell in parent["cells"].items():
        if cell["type"] in LOGIC_TYPES:
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "input":
                    for bit in bits:
                        by_input[bit].add(name)
    voted_bits = 0
    for bit in range(len(reads[0])):
        inputs = [reads[k][bit] for k in range(3)]
        if not all(isinstance(b, int) for b in inputs):
            continue

        # try the cells that read the first copy's bit and the cells they feed
        candidates = set(by_input[inputs[0]])
        for name in list(candidates):
            for port, bits in parent["cells"][name]["connections"].items():
                if parent["cells"][name].get("port_directions", {}).get(port) == "output":
                    for out in bits:
                        candidates |= by_input.get(out, set())
        for name in candidates:
            cell = parent["cells"][name]
            outputs = [b for p, bits in cell["connections"].items()
                       if cell.get("port_directions", {}).get(p) == "output" for b in bits]
            if any(is_majority(parent, driven, out, inputs) for out in outputs if isinstance(out, int)):
                voted_bits += 1
                break
    return voted_bits


class Flat:
    """The hierarchical netlist flattened into leaf cells on global nets."""

    def __init__(self, modules, top):
        self.modules = modules
        self.cells = []
        self.next_net = 0
        self.alias = {}
        top_module = modules[top]
        nets = {}
        for port in top_module["ports"].values():
            for bit in port["bits"]:
                if isinstance(bit, int) and bit not in nets:
                    nets[bit] = self.new_net()
        self.expand(top, "", nets)

        # join the nets that a child module connects port to port
        for cell in self.cells:
            for port, bits in cell["connections"].items():
                cell["connections"][port] = [self.find(b) if isinstance(b, int) else b for b in bits]
        self.sinks = defaultdict(list)
        self.drivers = {}
        for index, cell in enumerate(self.cells):
            for port, bits in cell["connections"].items():
                direction = cell["directions"].get(port, "input")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.drivers[bit] = (index, port)
                    else:
                        self.sinks[bit].append((index, port))

    def new_net(self):
        self.next_net += 1
        return self.next_net

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[second] = first

    def expand(self, name, path, nets):
        module = self.modules[name]

        def net(bit):
            if not isinstance(bit, int):
                return bit
            if bit not in nets:
                nets[bit] = self.new_net()
            return nets[bit]

        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            child = self.modules.get(kind)
            full = f"{path}.{cell_name}" if path else cell_name
            connections = {port: [net(b) for b in bits] for port, bits in cell["connections"].items()}
            if child is not None and "blackbox" not in child.get("attributes", {}) and child["cells"] is not None:
                inner = {}
                for port, bits in connections.items():
                    if port in child["ports"]:
                        for inner_bit, outer in zip(child["ports"][port]["bits"], bits):
                            if not isinstance(inner_bit, int):
                                continue
                            outer = outer if isinstance(outer, int) else self.constant(outer)
                            # a pass-through child puts one inner bit on two ports
                            if inner_bit in inner:
                                self.join(inner[inner_bit], outer)
                            else:
                                inner[inner_bit] = outer
                self.expand(kind, full, inner)
            elif kind != "$scopeinfo":
                self.cells.append({"name": full, "scope": path, "type": kind,
                                   "connections": connections,
                                   "directions": cell.get("port_directions", {})})

    def constant(self, value):
        # a constant on a port becomes a net without a driver
        return self.new_net()


def copy_scope(cell):
    """The copy a storage cell belongs to: (group, index, scope), or None."""
    matches = list(COPY_LEVEL.finditer(cell["name"]))
    if not matches:
        return None
    last = matches[-1]
    index = int(last.group(2) if last.group(2) is not None else last.group(3))

    # a copy is the kept instance that holds the cell, or else the level below the copy index
    if last.end() <= len(cell["scope"]):
        end = len(cell["scope"])
    else:
        end = last.end()
        rest = cell["name"][end:].lstrip(".")
        if "." in rest:
            end += 1 + len(rest.split(".")[0])
    scope = cell["name"][:end]
    level = last.group(1)
    starred = (level[:level.rindex("[") + 1] + "*]") if last.group(2) is not None else "copy*"
    group = cell["name"][:last.start(1)] + starred + cell["name"][last.end(1):end]
    return group, index, scope


def shared_logic(flat):
    """Logic cells whose output reaches the next-state pins of two copies of one group."""
    copy_of = {}
    scopes = set()
    for index, cell in enumerate(flat.cells):
        if cell["type"] in NEXT_PINS:
            found = copy_scope(cell)
            if found:
                copy_of[index] = found
                scopes.add(found[2])

    def in_copy(cell):
        scope = cell["scope"]
        while scope:
            if scope in scopes:
                return True
            scope = scope.rpartition(".")[0]
        return False

    through = {i for i, c in enumerate(flat.cells) if c["type"] in LOGIC_TYPES and in_copy(c)}
    memo = {}

    def reach(index, depth=0):
        """Copies reached from a logic cell, passing only through logic inside a copy's own instance."""
        if index in memo:
            return memo[index]
        memo[index] = set()
        found = set()
        cell = flat.cells[index]
        for port, bits in cell["connections"].items():
            if cell["directions"].get(port) != "output":
                continue
            for bit in bits:
                for sink, pin in flat.sinks.get(bit, ()):
                    target = flat.cells[sink]
                    kind = NEXT_PINS.get(target["type"], {}).get(pin)
                    if kind and sink in copy_of:
                        group, copy, _ = copy_of[sink]
                        found.add((group, copy, kind))
                    elif sink in through and depth < 64:
                        found |= reach(sink, depth + 1)
        memo[index] = found
        return found

    shared = defaultdict(list)
    for index, cell in enumerate(flat.cells):
        if cell["type"] not in LOGIC_TYPES:
            continue
        copies = defaultdict(set)
        kinds = defaultdict(set)
        for group, copy, kind in reach(index):
            copies[group].add(copy)
            kinds[group].add(kind)
        for group, indices in copies.items():
            if len(indices) > 1:
                shared[group].append((cell["name"], sorted(indices), sorted(kinds[group])))
    groups = {found[0] for found in copy_of.values()}
    return shared, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--kept", required=True, help="instances marked keep_hierarchy before synthesis")
    parser.add_argument("--top", help="top module, the one with the top attribute when not given")
    parser.add_argument("--list", type=int, default=3, help="shared cells named per group")
    args = parser.parse_args()

    for path in (args.netlist, args.kept):
        if not os.path.exists(path):
            print(f"tmr_check: {path} not found")
            print("0 passed, 1 failed")
            return 1
    print(f"tmr_check: reading {args.netlist}", flush=True)
    modules = json.load(open(args.netlist))["modules"]
    expected = sorted(line.strip() for line in open(args.kept)
                      if line.strip() and "/" not in line and line.startswith(REGISTER_MODULE + "$"))

    problems = []

    # find where every register and store copy is instantiated
    instances = defaultdict(list)
    for parent_name, parent in modules.items():
        for cell_name, cell in parent["cells"].items():
            if cell["type"].startswith((REGISTER_MODULE + "$", STORE_MODULE + "$", STORE_COPY_MODULE + "$")):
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
    stores = defaultdict(dict)
    store_copies = defaultdict(dict)
    for name in sorted(modules):
        for prefix, table in ((REGISTER_MODULE, groups), (STORE_MODULE, stores),
                              (STORE_COPY_MODULE, store_copies)):
            if not name.startswith(prefix + "$"):
                continue
            key = group_key(name[len(prefix) + 1:])
            if key is None:
                # a store that holds no triplicated state has no copy index
                if prefix != STORE_MODULE:
                    problems.append(f"{name}: instance path names no copy index")
                continue
            table[key[0]][key[1]] = name

    if not groups:
        problems.append("no triplicated groups found")

    passed = failed = 0
    bits = 0
    print("tmr_check: registers", flush=True)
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
            width = widths.pop()
            check_copy_wiring(key, members, width, instances, modules, problems)
            bits += width
        if len(problems) == before:
            passed += 1
            flops = sum(r["flops"] for r in results.values())
            voters = sum(r["voters"] for r in results.values())
            print(f"  ok    {key}: {flops} flip-flops, {voters} voters")
        else:
            failed += 1
            print(f"  FAIL  {key}")

    # count the per-core store copies and their votes
    store_bits = 0
    print(f"tmr_check: stores", flush=True)
    for key in sorted(stores):
        members = stores[key]
        before = len(problems)
        if sorted(members) != [0, 1, 2]:
            problems.append(f"{key}: store copies {sorted(members)} present, expected 0, 1 and 2")
        results = {i: check_store(n, modules[n], problems) for i, n in sorted(members.items())}
        shapes = {(r["width"], r["entries"], r["kind"]) for r in results.values() if r}
        if len(shapes) > 1:
            problems.append(f"{key}: store copies differ in shape {sorted(shapes)}")
        voted = 0
        if len(results) == 3 and all(results.values()) and len(shapes) == 1:
            parent_names = {instances[n][0][0] for n in members.values() if len(instances[n]) == 1}
            if len(parent_names) != 1:
                problems.append(f"{key}: store copies sit in different parents")
            else:
                parent = modules[parent_names.pop()]
                reads = [parent["cells"][instances[members[i]][0][1]]["connections"]["read_value"]
                         for i in range(3)]
                if any(len(set(bits_)) != 3 for bits_ in zip(*reads)):
                    problems.append(f"{key}: the copies' read values are not three distinct nets")
                # The vote of the read values sits in the parent, where
                # synthesis may merge it into its users, so it is counted
                # where it stands alone and not required.
                voted = store_voters(parent, reads)
                store_bits += results[0]["bits"]
        if len(problems) == before:
            passed += 1
            total = sum(r["bits"] for r in results.values())
            print(f"  ok    {key}: {total} {results[0]['kind']} in 3 copies of "
                  f"{results[0]['entries']} x {results[0]['width']}, {voted} read bits voted on a net of their own")
        else:
            failed += 1
            print(f"  FAIL  {key}")

    # count the voted store copies, whose entries sit in RAM with a voter per copy
    for key in sorted(store_copies):
        members = store_copies[key]
        before = len(problems)
        if sorted(members) != [0, 1, 2]:
            problems.append(f"{key}: store copies {sorted(members)} present, expected 0, 1 and 2")
        results = {i: check_store_copy(n, modules[n], problems) for i, n in sorted(members.items())}
        shapes = {(r["width"], r["entries"]) for r in results.values() if r}
        if len(shapes) > 1:
            problems.append(f"{key}: store copies differ in shape {sorted(shapes)}")
        if len(results) == 3 and all(results.values()) and len(shapes) == 1:
            if all(len(instances[n]) == 1 for n in members.values()):
                check_copy_wiring(key, members, results[0]["width"], instances, modules, problems)
            else:
                problems.append(f"{key}: a store copy is not instantiated exactly once")
        if len(problems) == before:
            passed += 1
            store_bits += results[0]["bits"]
            total = sum(r["bits"] for r in results.values())
            voters = sum(r["voters"] for r in results.values())
            print(f"  ok    {key}: {total} RAM bits in 3 copies of "
                  f"{results[0]['entries']} x {results[0]['width']}, {voters} voters")
        else:
            failed += 1
            print(f"  FAIL  {key}")

    # look for logic shared between the copies of one group
    print("tmr_check: logic shared between copies", flush=True)
    top = args.top or next((n for n, m in modules.items() if m.get("attributes", {}).get("top")), None)
    if top not in modules:
        problems.append(f"top module {top} not found")
    else:
        flat = Flat(modules, top)
        shared, copy_groups = shared_logic(flat)
        print(f"tmr_check: {len(flat.cells)} leaf cells, {len(copy_groups)} groups of storage copies")
        for group in sorted(shared):
            cells = shared[group]
            kinds = sorted({k for _, _, found in cells for k in found})
            problems.append(f"{group}: {len(cells)} logic cells drive {'/'.join(kinds)} pins of more than one copy")
            print(f"  FAIL  {group}: {len(cells)} shared cells ({', '.join(kinds)})")
            for name, copies, found in cells[:args.list]:
                print(f"          {name} -> copies {','.join(map(str, copies))} ({', '.join(found)})")
        failed += len(shared)
        passed += len(copy_groups - set(shared))
        print(f"tmr_check: {len(shared)} of {len(copy_groups)} groups share next-state logic")

    for problem in problems:
        print(f"tmr_check: {problem}")
    if problems and failed == 0:
        failed = 1
    print(f"tmr_check: {len(groups)} register groups, {bits} triplicated bits, "
          f"{len(stores) + len(store_copies)} store groups, {store_bits} stored bits a copy")
    print(f"{passed} passed, {failed} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
