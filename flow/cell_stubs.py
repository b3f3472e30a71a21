#!/usr/bin/python3
# Primitive stubs for read_slang
#
# read_slang drops the parameters of modules that another command read, so an
# instance of EHXPLLL with its dividers set fails to elaborate. This writes
# SystemVerilog blackbox declarations of the primitives that the sources
# instantiate, taken from the Yosys ECP5 library where it is installed.
import os
import re
import sys

LIBRARY = "/usr/local/share/yosys/ecp5/cells_bb.v"


def parse_library(path):
    if not os.path.exists(path):
        sys.exit(f"cell_stubs: library not found at {path}")
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)endmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        parameters = re.findall(r"^\s*parameter\s+(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*([^;]+);", body, re.M)
        ports = re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M)
        cells[name] = (parameters, ports)
    return cells


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_stubs.py OUTPUT SOURCE...")
    output, sources = sys.argv[1], sys.argv[2:]
    cells = parse_library(LIBRARY)
    text = ""
    for source in sources:
        # drop comments so a mention in prose does not pull in a stub
        code = re.sub(r"//.*?$|/\*.*?\*/", "", open(source).read(), flags=re.S | re.M)
        text += code
    used = sorted(name for name in cells if re.search(rf"^\s*{name}\b", text, re.M))

    lines = ["// ECP5 primitive stubs for read_slang"]
    for name in used:
        parameters, ports = cells[name]
        lines.append("(* blackbox *)")
        if parameters:
            lines.append(f"module {name} #(")
            lines.append(",\n".join(f"  parameter {p} = {v.strip()}" for p, v in parameters))
            lines.append(") (")
        else:
            lines.append(f"module {name} (")
        lines.append(",\n".join(f"  {d} wire {w or ''}{n}" for d, w, n in ports))
        lines.append(");")
        lines.append("endmodule")
    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"cell_stubs: {len(used)} primitives ({' '.join(used)})")


if __name__ == "__main__":
    main()
