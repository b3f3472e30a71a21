#!/usr/bin/python3
# Partitioned synthesis
#
# The flat design takes over 20 minutes in Yosys, most of it in single-threaded
# passes over one large module. The units below the core are synthesized
# instead as separate Yosys runs side by side, with the rest of the design
# around them as black boxes, and the netlists are joined into one
# hierarchical JSON file that nextpnr flattens. Constants do not propagate
# across a unit's ports.
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter

FLOW = os.path.dirname(os.path.abspath(__file__))
COUNTED = ("LUT4", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4",
           "EHXPLLL", "DELAYF", "IDDRX1F", "ODDRX1F", "$_TBUF_")


def yosys(script, log, env):
    command = ["yosys", "-q", "-l", log, "-c", os.path.join(FLOW, script)]
    result = subprocess.run(command, env={**os.environ, **env}, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def partitions(modules, top, depth):
    """Modules whose instance lies depth levels below the top; generate scopes do not count."""
    chosen = []
    for name in modules:
        if "$" not in name:
            continue
        path = name.split("$", 1)[1].split(".")
        if path[0] != top:
            continue
        levels = [part for part in path[1:] if not re.match(r"gen_\w*\[\d+\]$", part)]
        if len(levels) == depth:
            chosen.append(name)
    return chosen


def sizes(rtlil):
    """Lines of RTLIL in each module, including its submodules, to start the largest first."""
    lines, children, current = Counter(), {}, None
    for line in open(rtlil):
        word = line.split(None, 2)
        if not word:
            continue
        if word[0] == "module":
            current = word[1].lstrip("\\")
            children[current] = []
        elif word[0] == "cell" and current:
            children[current].append(word[1].lstrip("\\"))
        if current:
            lines[current] += 1
        if word[0] == "end" and line.startswith("end"):
            current = None

    def total(name, depth=0):
        if depth > 64:
            return 0
        return lines[name] + sum(total(child, depth + 1) for child in children.get(name, []) if child in lines)
    return {name: total(name) for name in lines}


def counts(modules, name, cache):
    """Cell counts of a module including its submodules."""
    if name in cache:
        return cache[name]
    total = Counter()
    for cell in modules[name]["cells"].values():
        kind = cell["type"]
        child = modules.get(kind)
        if child is not None and "blackbox" not in child.get("attributes", {}):
            total.update(counts(modules, kind, cache))
        else:
            total[kind] += 1
    cache[name] = total
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--options", default="")
    parser.add_argument("--depth", type=int, default=2, help="partition depth, 0 for a flat run")
    parser.add_argument("--jobs", type=int, default=os.cpu_count())
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    began = time.time()
    out = args.out
    units_dir = os.path.join(out, "units")
    os.makedirs(units_dir, exist_ok=True)

    # elaborate once
    print(f"synth: elaborating {args.top}", flush=True)
    status, output = yosys("elaborate.tcl", os.path.join(out, "elaborate.log"),
                           {"SYNTH_TOP": args.top, "SYNTH_OUT": out, "SYNTH_SOURCES": " ".join(args.sources)})
    if status:
        print(output)
        print(f"synth: elaboration failed, see {out}/elaborate.log")
        return 1
    modules = [line.strip() for line in open(os.path.join(out, "modules.txt"))
               if line.startswith("  ") and line.strip()]
    kept = {line.strip() for line in open(os.path.join(out, "kept_instances.txt"))
            if line.strip() and "/" not in line}
    parts = [m for m in partitions(modules, args.top, args.depth) if m not in kept] if args.depth else []
    elaborated = os.path.join(out, "elaborated.il")

    # synthesize the partitions side by side, largest first, then the rest
    size = sizes(elaborated)
    jobs = [(name, f"unit{index}") for index, name in enumerate(parts)]
    jobs.append((args.top, "top"))
    order = sorted(jobs, key=lambda job: -size.get(job[0], 0) if job[0] != args.top else 0)
    print(f"synth: {len(parts)} partitions, {args.jobs} at a time", flush=True)

    def run(job):
        name, stem = job
        start = time.time()
        json_path = os.path.join(units_dir, stem + ".json")
        env = {"SYNTH_TOP": name, "SYNTH_INPUT": elaborated, "SYNTH_JSON": json_path,
               "SYNTH_OPTIONS": args.options, "SYNTH_BLACKBOXES": " ".join(parts) if name == args.top else ""}
        status, output = yosys("synth_unit.tcl", os.path.join(units_dir, stem + ".log"), env)
        return name, stem, status, output, time.time() - start

    failed = False
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = [pool.submit(run, job) for job in order]
        for future in concurrent.futures.as_completed(futures):
            name, stem, status, output, seconds = future.result()
            label = name.split("$", 1)[-1]
            if status:
                failed = True
                print(output)
                print(f"synth: FAILED {label}, see {units_dir}/{stem}.log", flush=True)
            else:
                print(f"synth: {label} done in {seconds:.0f} s", flush=True)
    if failed:
        return 1

    # join the netlists
    design = json.load(open(os.path.join(units_dir, "top.json")))
    merged = design["modules"]
    for name, stem in jobs[:-1]:
        for module, body in json.load(open(os.path.join(units_dir, stem + ".json")))["modules"].items():
            if "blackbox" in body.get("attributes", {}) and module != name:
                continue
            body.get("attributes", {}).pop("top", None)
            if module in merged and module != name and "blackbox" not in merged[module].get("attributes", {}):
                print(f"synth: module {module} appears in two partitions")
                return 1
            merged[module] = body
    with open(os.path.join(out, args.top + ".json"), "w") as handle:
        json.dump(design, handle)

    # report utilization, whole design and by partition
    cache = {}
    lines = [f"Utilization of {args.top} ({len(parts)} partitions)", ""]
    total = counts(merged, args.top, cache)
    header = f"{'instance':<60}" + "".join(f"{kind:>12}" for kind in COUNTED[:6])
    lines.append(header)
    lines.append(f"{args.top:<60}" + "".join(f"{total[kind]:>12}" for kind in COUNTED[:6]))
    for name in parts:
        part = counts(merged, name, cache)
        lines.append(f"{name.split('$', 1)[1]:<60}" + "".join(f"{part[kind]:>12}" for kind in COUNTED[:6]))
    lines += ["", "Totals"] + [f"  {kind:<16} {total[kind]:>8}" for kind in COUNTED if total[kind]]
    with open(os.path.join(out, "utilization.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-len([k for k in COUNTED if total[k]]) - 1:]))
    print(f"synth: wrote {out}/{args.top}.json in {time.time() - began:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
