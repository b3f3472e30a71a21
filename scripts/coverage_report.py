#!/usr/bin/python3
# Line coverage report of the RTL
import argparse
import os
import re
import sys
from collections import defaultdict

HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '(.*)' (\d+)$")
LINE_TYPES = {"line": "v_line/", "branch": "v_branch/"}
LINE_SET = re.compile(r"^\d+(-\d+)?(,\d+(-\d+)?)*$")
INFO_RECORD = re.compile(r"^(TN|SF|DA|BRDA|BRF|BRH|LF|LH|FN|FNDA|FNF|FNH):(.*)$")


class CoverageError(Exception):
    pass


def line_set(text, where):
    if not LINE_SET.match(text):
        raise CoverageError(f"{where}: line set '{text}' not understood")
    lines = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


# Read the points and give each source line the highest count of a point that
# names it, either as its own line or in its line set. This is the rule by
# which verilator_coverage writes the DA records of its lcov output.
def read_points(path):
    counts = defaultdict(dict)
    with open(path) as data:
        lines = data.read().splitlines()
    if not lines or lines[0] != HEADER:
        raise CoverageError(f"{path}: first line is not '{HEADER}'")
    points = 0
    for number, text in enumerate(lines[1:], start=2):
        where = f"{path}:{number}"
        match = POINT.match(text)
        if not match:
            raise CoverageError(f"{where}: not a coverage point: {text[:80]!r}")
        fields = {}
        for field in match.group(1).split("\x01"):
            if not field:
                continue
            key, separator, value = field.partition("\x02")
            if not separator:
                raise CoverageError(f"{where}: field {field!r} has no value")
            fields[key] = value
        for key in ("f", "l", "t", "page"):
            if key not in fields:
                raise CoverageError(f"{where}: point without '{key}'")
        kind = fields["t"]
        if kind not in LINE_TYPES or not fields["page"].startswith(LINE_TYPES[kind]):
            raise CoverageError(f"{where}: point of type '{kind}' ({fields['page']}), not line coverage")
        if not fields["l"].isdigit():
            raise CoverageError(f"{where}: line '{fields['l']}' is not a number")
        named = line_set(fields.get("S", fields["l"]), where) | {int(fields["l"])}
        count = int(match.group(2))
        lines_of_file = counts[fields["f"]]
        for line in named:
            lines_of_file[line] = max(lines_of_file.get(line, 0), count)
        points += 1
    if points == 0:
        raise CoverageError(f"{path}: no coverage points")
    return counts, points


# Check the figures against the DA records of verilator_coverage's lcov output
def compare_info(path, counts):
    records = defaultdict(dict)
    source = None
    with open(path) as info:
        for number, text in enumerate(info.read().splitlines(), start=1):
            where = f"{path}:{number}"
            if text == "end_of_record":
                source = None
                continue
            match = INFO_RECORD.match(text)
            if not match:
                raise CoverageError(f"{where}: not an lcov record: {text[:80]!r}")
            tag, value = match.groups()
            if tag == "SF":
                source = value
            elif tag == "DA":
                fields = value.split(",")
                if source is None or len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                    raise CoverageError(f"{where}: DA record not understood: {text!r}")
                records[source][int(fields[0])] = int(fields[1])
    differ = 0
    for name in set(records) | set(counts):
        ours = counts.get(name, {})
        theirs = records.get(name, {})
        for line in set(ours) | set(theirs):
            if line not in ours or line not in theirs or (ours[line] > 0) != (theirs[line] > 0):
                if differ < 5:
                    print(f"coverage_report: {name}:{line} differs from {path}")
                differ += 1
    if differ:
        raise CoverageError(f"{path}: {differ} lines differ from the coverage data")
    return sum(len(lines) for lines in records.values())


# Verilator places no line-coverage points in packages, nor on continuous
# assignments and instances
def no_points_reason(name):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(name).read(), flags=re.DOTALL)
    if re.search(r"^\s*package\b", text, re.MULTILINE):
        return "package, whose functions carry no points"
    if re.search(r"\b(always|always_ff|always_comb|always_latch|initial|function|task)\b", text):
        return "procedural code without points, so not elaborated in the image"
    return "continuous assignments and instances only"


def percent(covered, coverable):
    if coverable == 0:
        return "-"
    return f"{int(covered * 1000 / coverable) / 10:.1f}"


# Runs of uncovered lines that no covered line interrupts
def uncovered_blocks(name, lines):
    blocks = []
    run = []
    for line in sorted(lines):
        if lines[line] == 0:
            run.append(line)
        elif run:
            blocks.append((name, run))
            run = []
    if run:
        blocks.append((name, run))
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data", help="merged coverage data of verilator_coverage --write")
    parser.add_argument("--info", help="lcov output of verilator_coverage --write-info, checked against the data")
    parser.add_argument("--unit", action="append", default=[], help="RTL folder in the image")
    parser.add_argument("--outside", action="append", default=[], help="RTL folder not in the image")
    parser.add_argument("--exclude", action="append", default=[], help="folder of testbench or cell models")
    parser.add_argument("--limit", type=float, default=90.0, help="lowest total in percent")
    parser.add_argument("--blocks", type=int, default=20, help="uncovered blocks to list")
    parser.add_argument("--report", help="markdown copy of the report")
    arguments = parser.parse_args()

    try:
        if not arguments.unit:
            raise CoverageError("no RTL folder given")
        print(f"coverage_report: reading {arguments.data}")
        counts, points = read_points(arguments.data)
        print(f"coverage_report: {points} line-coverage points in {len(counts)} files")
        if arguments.info:
            checked = compare_info(arguments.info, counts)
            print(f"coverage_report: {checked} lines agree with {arguments.info}")

        # sort the files with points into units
        folders = [folder.rstrip("/") for folder in arguments.unit]
        outside = [folder.rstrip("/") for folder in arguments.outside]
        excluded = [folder.rstrip("/") for folder in arguments.exclude]
        by_unit = {folder: {} for folder in folders}
        for name, lines in counts.items():
            folder = os.path.dirname(name)
            if any(name.startswith(prefix + "/") for prefix in excluded):
                continue
            if folder in outside:
                raise CoverageError(f"{name} has points but its folder is not in the image")
            if folder not in by_unit:
                raise CoverageError(f"{name} has points but is in no folder given")
            if not os.path.isfile(name):
                raise CoverageError(f"{name} has points but is missing")
            by_unit[folder][name] = lines

        # list every file of a unit folder, those without points too
        without_points = []
        for folder in folders:
            sources = sorted(os.path.join(folder, entry) for entry in os.listdir(folder) if entry.endswith(".sv"))
            if not sources:
                raise CoverageError(f"{folder} holds no .sv file")
            without_points += [name for name in sources if name not in by_unit[folder]]

        rows = []
        unit_rows = []
        blocks = []
        total_covered = total_coverable = 0
        for folder in folders:
            unit_covered = unit_coverable = 0
            for name in sorted(by_unit[folder]):
                lines = by_unit[folder][name]
                covered = sum(1 for count in lines.values() if count > 0)
                rows.append((name, covered, len(lines)))
                blocks += uncovered_blocks(name, lines)
                unit_covered += covered
                unit_coverable += len(lines)
            unit_rows.append((folder, unit_covered, unit_coverable))
            total_covered += unit_covered
            total_coverable += unit_coverable
        if total_coverable == 0:
            raise CoverageError("no coverable line in the RTL folders")
    except (OSError, CoverageError) as error:
        print(f"coverage_report: FAIL, {error}")
        return 2

    # tables
    out = ["## Per unit", "", "| Unit | Lines covered | Lines coverable | Covered (%) |", "|---|---:|---:|---:|"]
    out += [f"| {folder} | {covered} | {coverable} | {percent(covered, coverable)} |"
            for folder, covered, coverable in unit_rows]
    out.append(f"| total | {total_covered} | {total_coverable} | {percent(total_covered, total_coverable)} |")
    out += ["", "## Per file", "", "| File | Lines covered | Lines coverable | Covered (%) |", "|---|---:|---:|---:|"]
    out += [f"| {name} | {covered} | {coverable} | {percent(covered, coverable)} |" for name, covered, coverable in rows]
    out += ["", "## Files without line-coverage points", ""]
    out += [f"- {name}: {no_points_reason(name)}" for name in without_points] or ["none"]

    out += ["", "## Not in the image", ""]
    for folder in outside:
        sources = sorted(entry for entry in os.listdir(folder) if entry.endswith(".sv")) if os.path.isdir(folder) else []
        size = sum(sum(1 for _ in open(os.path.join(folder, entry))) for entry in sources)
        out.append(f"- {folder}: {len(sources)} files, {size} source lines, not covered "
                   "(not in the image and not reached by the top-level testbench)")

    out += ["", "## Largest uncovered blocks", "", "| File | Lines | Uncovered lines |", "|---|---|---:|"]
    blocks.sort(key=lambda block: (-len(block[1]), block[0], block[1][0]))
    for name, run in blocks[:arguments.blocks]:
        span = f"{run[0]}-{run[-1]}" if len(run) > 1 else f"{run[0]}"
        out.append(f"| {name} | {span} | {len(run)} |")

    met = total_covered * 100 >= arguments.limit * total_coverable
    verdict = (f"coverage: {total_covered} of {total_coverable} RTL lines covered, "
               f"{percent(total_covered, total_coverable)}% against {arguments.limit:g}% "
               f"({'pass' if met else 'FAIL'})")
    out += ["", verdict]
    print("\n".join(out))
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(out) + "\n")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
