#!/usr/bin/python3
# Planted bug table and runner
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join("tests", "planted", "table.csv")
# rows shown to be equivalent faults: id and the argument, one per line
EQUIVALENT = os.path.join("tests", "planted", "equivalent.csv")
WORK = os.path.join("build", "planted")
FIELDS = ["id", "file", "anchor", "context", "operator", "position", "check"]
CONSTRAINT_FILES = ["constraints/eltanin.lpf"]
FLOW_FILES = ["Makefile", "flow/elaborate.tcl", "flow/synth_unit.tcl", "flow/pnr.sh"]
OPERAND = r"[A-Za-z_](?:[\w.]|::)*(?:\[[^\]\s]*\])?|\d+'[bdhBDH][0-9a-fA-F_xXzZ]+|\d+"


# Fault operators
# Each takes a line and the index of the site within the line and returns the
# faulty line, or None when the line has no such site.

def find_sites(pattern, line):
    return list(re.finditer(pattern, line))


def invert_condition(line, position):
    sites = find_sites(r"\bif\s*\(", line)
    if position >= len(sites):
        return None
    start = sites[position].end() - 1
    depth = 0
    for index in range(start, len(line)):
        depth += {"(": 1, ")": -1}.get(line[index], 0)
        if depth == 0:
            return line[:start + 1] + "!(" + line[start + 1:index] + ")" + line[index:]
    return None


def swap_comparison(line, position):
    pattern = rf"(?<![<>=!])({OPERAND})\s*(==|!=|<=|>=|<(?![<=])|>(?![>=]))\s*({OPERAND})(?![\w\[(])"
    sites = []
    for match in find_sites(pattern, line):
        # a leading 'x <= y' is a nonblocking assignment, not a comparison
        if match.group(2) == "<=" and not line[:match.start()].strip().endswith(("(", "&&", "||", "?", "=")):
            continue
        if match.group(1) == match.group(3):
            continue
        sites.append(match)
    if position >= len(sites):
        return None
    match = sites[position]
    return line[:match.start()] + f"{match.group(3)} {match.group(2)} {match.group(1)}" + line[match.end():]


def off_by_one(line, position):
    sites = find_sites(r"(?<![\w'.$])(\d+'[dD])?(\d+)(?![\w'.])|(\d+'[hH])([0-9a-fA-F_]+)\b", line)
    if position >= len(sites):
        return None
    match = sites[position]
    if match.group(4) is not None:
        value = int(match.group(4).replace("_", ""), 16) + 1
        text = f"{match.group(3)}{value:x}"
    else:
        text = f"{match.group(1) or ''}{int(match.group(2)) + 1}"
    return line[:match.start()] + text + line[match.end():]


def drop_term(line, position):
    # both terms must stand alone, so no operator of higher precedence binds them
    term = rf"(?:!?(?:{OPERAND})|\([^()]*\))"
    pattern = rf"(?:^|(?<=[(=?:,])|(?<=[(=?:,] ))({term})\s+(&&|\|\||&|\||\^)\s+({term})(?=\s*(?:[);,?]|$))"
    sites = find_sites(pattern, line.rstrip())
    if position >= len(sites):
        return None
    match = sites[position]
    return line[:match.start()] + match.group(1) + line[match.end():]


def flip_bit(line, position):
    sites = find_sites(r"1'b[01]", line)
    if position >= len(sites):
        return None
    match = sites[position]
    flipped = "1'b1" if match.group() == "1'b0" else "1'b0"
    return line[:match.start()] + flipped + line[match.end():]


def change_frequency(line, position):
    sites = find_sites(r"(FREQUENCY (?:PORT|NET) \"[^\"]+\" )([0-9.]+)( MHZ)", line)
    if position >= len(sites):
        return None
    match = sites[position]
    value = float(match.group(2)) * 2
    return line[:match.start()] + f"{match.group(1)}{value:g}{match.group(3)}" + line[match.end():]


def change_io_type(line, position):
    sites = find_sites(r"IO_TYPE=LVCMOS(18|33)", line)
    if position >= len(sites):
        return None
    match = sites[position]
    other = "IO_TYPE=LVCMOS33" if match.group(1) == "18" else "IO_TYPE=LVCMOS18"
    return line[:match.start()] + other + line[match.end():]


FLOW_CHANGES = [
    ("--speed 7", "--speed 6"),
    ("--85k", "--45k"),
    ("--package CABGA554", "--package CABGA381"),
    ("read_slang --keep-hierarchy", "read_slang"),
    ("--pre-place flow/floorplan.py", ""),
    ("SYNTH_OPTIONS := -nowidelut", "SYNTH_OPTIONS :="),
]


def change_flow_option(line, position):
    sites = [(old, new) for old, new in FLOW_CHANGES if old in line]
    if position >= len(sites):
        return None
    old, new = sites[position]
    return line.replace(old, new, 1)


OPERATORS = {
    "invert-condition": (invert_condition, "rtl"),
    "swap-comparison": (swap_comparison, "rtl"),
    "off-by-one": (off_by_one, "rtl"),
    "drop-term": (drop_term, "rtl"),
    "flip-bit": (flip_bit, "rtl"),
    "change-frequency": (change_frequency, "constraints"),
    "change-io-type": (change_io_type, "constraints"),
    "change-flow-option": (change_flow_option, "flow"),
}


# Anchors

def is_code(line, kind):
    text = line.strip()
    if not text:
        return False
    if kind == "rtl":
        return not text.startswith(("//", "/*", "*", "`", "import", "package", "module", "endmodule"))
    return not text.startswith("#")


def previous_code_line(lines, index, kind):
    for back in range(index - 1, -1, -1):
        if is_code(lines[back], kind):
            return lines[back].strip()
    return ""


def locate(root, row):
    """Index of the row's line in its file; raises on a missing or ambiguous anchor."""
    path = os.path.join(root, row["file"])
    if not os.path.exists(path):
        raise LookupError(f"{row['id']}: {row['file']} no longer exists")
    lines = open(path).read().split("\n")
    kind = "rtl" if row["file"].startswith("rtl/") else "other"
    matches = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(matches) > 1:
        matches = [i for i in matches if previous_code_line(lines, i, kind) == row["context"]]
    if not matches:
        raise LookupError(f"{row['id']}: anchor not found in {row['file']}: {row['anchor']}")
    if len(matches) > 1:
        raise LookupError(f"{row['id']}: anchor is ambiguous in {row['file']}: {row['anchor']}")
    return lines, matches[0]


def apply_row(root, row):
    lines, index = locate(root, row)
    operator = OPERATORS.get(row["operator"])
    if operator is None:
        raise LookupError(f"{row['id']}: unknown operator {row['operator']}")
    faulty = operator[0](lines[index], int(row["position"]))
    if faulty is None or faulty == lines[index]:
        raise LookupError(f"{row['id']}: {row['operator']} does not apply to: {row['anchor']}")
    lines[index] = faulty
    with open(os.path.join(root, row["file"]), "w") as handle:
        handle.write("\n".join(lines))
    return faulty.strip()


# Table

def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if set(row) != set(FIELDS):
            sys.exit(f"plant_bugs: {path} has columns {sorted(row)}, expected {FIELDS}")
    return rows


def read_equivalent(path):
    if not os.path.exists(path):
        return {}
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if set(row) != {"id", "argument"} or not row["argument"].strip():
            sys.exit(f"plant_bugs: {path} needs columns id and argument, each row with an argument")
    return {row["id"]: row["argument"].strip() for row in rows}


def test_targets(root):
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", root, "print-TEST_TARGETS"],
                            capture_output=True, text=True)
    return result.stdout.split()


def check_for(path, operator, targets):
    if path in CONSTRAINT_FILES or path in FLOW_FILES:
        return "check-constraints"
    unit = path.split("/")[1] if path.count("/") >= 2 else ""
    for target in targets:
        if unit and unit in target:
            return target
    for target in targets:
        if "top" in target:
            return target
    return "lint"


def candidates(root, files, kinds):
    found = []
    for path in files:
        kind = "rtl" if path.startswith("rtl/") else "other"
        lines = open(os.path.join(root, path)).read().split("\n")
        for index, line in enumerate(lines):
            if not is_code(line, kind):
                continue
            # skip lines that recur, since their anchor would be ambiguous
            context = previous_code_line(lines, index, kind)
            twins = [i for i, other in enumerate(lines) if other.strip() == line.strip()]
            if len(twins) > 1 and sum(previous_code_line(lines, i, kind) == context for i in twins) > 1:
                continue
            for name, (function, scope) in OPERATORS.items():
                if scope not in kinds:
                    continue
                if scope == "rtl" and kind != "rtl":
                    continue
                if scope == "constraints" and path not in CONSTRAINT_FILES:
                    continue
                if scope == "flow" and path not in FLOW_FILES:
                    continue
                position = 0
                while function(line, position) is not None:
                    found.append((path, line.strip(), context, name, position))
                    position += 1
    return found


def draw(args):
    rows = read_table(args.table)
    rng = random.Random(f"{args.seed}:{len(rows)}")
    rtl = sorted(os.path.relpath(os.path.join(d, f), ROOT)
                 for d, _, names in os.walk(os.path.join(ROOT, "rtl")) for f in names if f.endswith(".sv"))
    taken = {(r["file"], r["anchor"], r["operator"], r["position"]) for r in rows}
    targets = test_targets(ROOT)

    pools = [candidates(ROOT, CONSTRAINT_FILES + FLOW_FILES, {"constraints", "flow"}),
             candidates(ROOT, rtl, {"rtl"})]
    wanted = []
    have_setting = any(r["file"] in CONSTRAINT_FILES + FLOW_FILES for r in rows)
    if not have_setting:
        wanted.append(0)
    wanted += [1] * (args.count - len(wanted))

    new = []
    for pool_index in wanted:
        pool = [c for c in pools[pool_index] if (c[0], c[1], c[3], str(c[4])) not in taken]
        if not pool:
            sys.exit("plant_bugs: no line left to draw from")
        path, anchor, context, operator, position = rng.choice(pool)
        taken.add((path, anchor, operator, str(position)))
        row = {"id": f"P{len(rows) + len(new) + 1:03d}", "file": path, "anchor": anchor,
               "context": context, "operator": operator, "position": str(position),
               "check": check_for(path, operator, targets)}
        new.append(row)
        print(f"plant_bugs: {row['id']} {path} {operator}[{position}] -> {row['check']}: {anchor}")

    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    exists = os.path.exists(args.table)
    with open(args.table, "a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        if not exists:
            writer.writeheader()
        writer.writerows(new)
    print(f"plant_bugs: appended {len(new)} rows to {args.table}")
    return 0


# Runner

def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    shutil.copytree(ROOT, destination, symlinks=False,
                    ignore=lambda d, names: [n for n in names if d == ROOT and n in ("build", ".git")])


def run_check(root, check, log, timeout, make_args=()):
    began = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["make", "--no-print-directory", "-C", root, check, *make_args],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.time() - began


def reason(log):
    """The last line of a failed check that is not make's own."""
    lines = [line.strip() for line in open(log, errors="replace") if line.strip()]
    lines = [line for line in lines if not line.startswith(("make:", "make["))]
    marked = [line for line in lines if re.search(r"FAIL|MISS|ERROR|%Error|error:|tmr_check: (?!reading)", line)]
    return (marked or lines or ["no output"])[0]


def run(args):
    if not os.path.exists(args.table):
        print(f"plant_bugs: {args.table} not found")
        print("0 passed, 1 failed")
        return 1
    rows = read_table(args.table)
    if args.only:
        rows = [r for r in rows if r["id"] in args.only]

    # equivalent faults stay in the table and are reported, not run
    equivalent = read_equivalent(os.path.join(os.path.dirname(os.path.abspath(args.table)),
                                              os.path.basename(EQUIVALENT)))
    unknown = sorted(set(equivalent) - {r["id"] for r in read_table(args.table)})
    if unknown:
        print(f"plant_bugs: equivalent.csv names rows not in the table: {', '.join(unknown)}")
        print("0 passed, 1 failed")
        return 1
    for row in rows:
        if row["id"] in equivalent:
            print(f"  equivalent {row['id']} {row['file']} {row['operator']}: {equivalent[row['id']]}")
    rows = [r for r in rows if r["id"] not in equivalent]
    if not rows:
        print("plant_bugs: no rows to run")
        print("0 passed, 1 failed")
        return 1
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    errors = []

    # plant each fault in its own copy
    checks = sorted({r["check"] for r in rows})
    clean = os.path.join(work, "clean")
    copy_tree(clean)
    prepared = []
    for row in rows:
        copy = os.path.join(work, row["id"])
        copy_tree(copy)
        try:
            faulty = apply_row(copy, row)
            prepared.append((row, copy, faulty))
        except LookupError as error:
            errors.append(str(error))
            print(f"  ERROR {error}")

    # run every check on a clean copy alongside the planted copies, since a
    # catch means nothing when the check fails without the fault
    print(f"plant_bugs: running {len(checks)} checks on a clean copy and {len(prepared)} planted copies",
          flush=True)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        clean_runs = {check: pool.submit(run_check, clean, check, os.path.join(work, f"clean-{check}.log"),
                                         args.timeout, args.make_args) for check in checks}
        planted_runs = [(row, faulty, pool.submit(run_check, copy, row["check"],
                                                  os.path.join(work, f"{row['id']}.log"), args.timeout,
                                                  args.make_args))
                        for row, copy, faulty in prepared]
        clean_status = {}
        for check, future in clean_runs.items():
            status, seconds = future.result()
            clean_status[check] = status
            print(f"  clean {check}: {'passes' if status == 0 else f'FAILS ({status})'} in {seconds:.0f} s")
            if status != 0:
                errors.append(f"{check} fails on the clean tree, see {work}/clean-{check}.log")

        caught = 0
        for row, faulty, future in planted_runs:
            status, seconds = future.result()
            label = f"{row['id']} {row['file']} {row['operator']} ({row['check']}, {seconds:.0f} s)"
            if status == "timeout":
                errors.append(f"{row['id']}: {row['check']} timed out")
                print(f"  ERROR {label}: timed out")
            elif status != 0 and clean_status.get(row["check"]) == 0:
                caught += 1
                print(f"  caught {label}: {reason(os.path.join(work, row['id'] + '.log'))}")
            else:
                errors.append(f"{row['id']}: {row['check']} did not catch: {faulty}")
                print(f"  MISSED {label}: {faulty}")

    for error in errors:
        print(f"plant_bugs: {error}")
    failed = len(rows) - caught
    print(f"{caught} passed, {failed} failed")
    return 1 if errors or failed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=3)
    draw_parser.add_argument("--table", default=os.path.join(ROOT, TABLE))
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--table", default=os.path.join(ROOT, TABLE))
    run_parser.add_argument("--work", default=os.path.join(ROOT, WORK))
    run_parser.add_argument("--jobs", type=int, default=8)
    run_parser.add_argument("--timeout", type=int, default=900)
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--make-args", nargs="*", default=[], help="variables passed to every check")
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
