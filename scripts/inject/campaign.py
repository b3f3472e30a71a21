#!/usr/bin/python3
# Upset campaign on the netlist
import argparse
import collections
import json
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
from eltanin_model import secded  # noqa: E402

MARK_BIT = 56
READ_BEYOND = 64
COPY_SCOPE = re.compile(r"(^|\.)(gen_\w*cop\w*|gen_sync|gen_syndrome)\[\d+\](\.|$)")
DATAPATH_WORDS = re.compile(r"record|word|bytes|data|parity|mark|key|wm|tree|queue|slot|stage|check|syndrome|"
                            r"fetched|decoded|after_|head|bound|payload")
VERDICTS = ("equal", "corrected", "marked", "miss", "failed")


def flip_flop_class(cell, net):
    """Class of a flip-flop from its cell and net names."""
    scope = cell.rsplit(".", 1)[0] if "." in cell else ""
    if re.match(r"core\.capture\.lanes\.gen_sample\[\d+\]\.(rise|fall)_bank", scope):
        return "input sampling"
    if re.match(r"core\.capture\.(lanes|assembly)\.gen_\w*copy\w*\[\d+\]", scope):
        return "slip and assembly copy"
    if re.match(r"core\.merge\.gen_copy\[\d+\]\.compare", scope):
        return "merge comparison result"
    if COPY_SCOPE.search(scope):
        return "triplicated copy"
    if unit_of(cell) in ("clocks", "top", "sync"):
        return "unprotected"
    if DATAPATH_WORDS.search(cell.rsplit(".", 1)[-1]) or DATAPATH_WORDS.search(net):
        return "parity-protected datapath"
    return "unprotected"


def unit_of(cell):
    parts = cell.split(".")
    if parts[0] == "clocks":
        return "clocks"
    if parts[0] != "core" or len(parts) < 3:
        return "top" if parts[0] != "core" else "core"
    if parts[1].endswith("_sync"):
        return "sync"
    if parts[1] in ("capture", "parser", "banks", "merge", "trigger", "records", "sdram"):
        return parts[1]
    return "core"


def ram_memory(cell):
    if cell.startswith("core.capture.frame_fifo"):
        return "frame FIFO"
    if cell.startswith("core.records"):
        return "record FIFO"
    if cell.startswith("core.banks"):
        return "banks"
    return "other"


def read_cells(path):
    flip_flops, rams, clocks = [], [], {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "ff":
            index, cell, net, clock, edge = int(fields[1]), fields[2], fields[3], int(fields[4]), fields[5]
            flip_flops.append({"index": index, "cell": cell, "net": net, "clock": clock, "edge": edge,
                               "unit": unit_of(cell), "class": flip_flop_class(cell, net)})
        elif fields[0] == "ram":
            rams.append({"index": int(fields[1]), "cell": fields[2], "widths": fields[3],
                         "memory": ram_memory(fields[2])})
        elif fields[0] == "clock":
            clocks[int(fields[1])] = fields[2]
        else:
            raise ValueError(f"{path}: unknown line {line.strip()}")
    return flip_flops, rams, clocks


def read_hex(path):
    return [int(line, 16) for line in open(path) if line.strip()]


def classify(expected, stored):
    """Verdict of one run from its 72-bit SDRAM words against the model's words."""
    data = []
    corrected = False
    for word in stored:
        value, status = secded.decode(word)
        if status == secded.STATUS_UNCORRECTABLE:
            data.append(None)
            continue
        corrected = corrected or status != secded.STATUS_OK
        data.append(value)
    if data == expected:
        return "corrected" if corrected else "equal", ""

    # every difference must be a record with its mark set, in place or inserted
    actual_index = expected_index = 0
    notes = []
    while actual_index < len(data) or expected_index < len(expected):
        actual = data[actual_index] if actual_index < len(data) else None
        wanted = expected[expected_index] if expected_index < len(expected) else None
        if actual is not None and actual == wanted:
            actual_index += 1
            expected_index += 1
            continue
        if actual is None or not actual >> MARK_BIT & 1:
            where = f"word {actual_index}"
            return "miss", f"{where}: {'missing or uncorrectable' if actual is None else f'{actual:016x}'}" + \
                (f" against {wanted:016x}" if wanted is not None else " beyond the model's words")
        following = data[actual_index + 1] if actual_index + 1 < len(data) else None
        if wanted is not None and following == wanted:
            notes.append(f"marked word {actual_index} inserted")
            actual_index += 1
        else:
            notes.append(f"word {actual_index} marked")
            actual_index += 1
            expected_index += 1
    return "marked", ", ".join(notes[:4])


def stored_words(job_dir, log):
    """The 72-bit words that the testbench read back, from its data words and its check-bit lines."""
    path = os.path.join(job_dir, "stored.hex")
    if os.path.isfile(path):
        return read_hex(path)
    path = os.path.join(job_dir, "actual.hex")
    if not os.path.isfile(path):
        return None
    words = [secded.word(value) for value in read_hex(path)]
    for index, check in re.findall(r"^  word (\d+): check bits ([0-9a-f]+), expected", log, re.M):
        index = int(index)
        if index >= len(words):
            return None
        words[index] = int(check, 16) << 64 | words[index] & ((1 << 64) - 1)
    return words


def run_verdict(job_dir, expected, status):
    log_path = os.path.join(job_dir, "sim.log")
    if status is None:
        return "failed", "no exit status"
    if status[0] != "exit":
        return "failed", f"ended by signal {status[1]}"
    if not os.path.isfile(log_path):
        return "failed", "no log"
    log = open(log_path, errors="replace").read()
    if "compared point: SDRAM buffer" not in log:
        return "failed", "the run did not reach its compare point"
    stored = stored_words(job_dir, log)
    if stored is None:
        return "failed", "no words read back"
    verdict, note = classify(expected, stored)
    # The testbench prints the trigger unit's counters on a line of their own
    # before the line that counts them with the rest, so take the largest.
    counters = [int(count) for count in re.findall(r"^counters: .* compared, (\d+) differing", log, re.M)]
    if not counters:
        return "failed", "no counter line"
    if max(counters) and verdict in ("equal", "corrected"):
        return "miss", f"{max(counters)} host-visible counters differ"
    for pattern in (r"^ERROR: SDRAM data bus driven", r"^\d+ ns: ERROR: unknown value", r"ERROR: reload requested",
                    r"ERROR: time-out"):
        if re.search(pattern, log, re.M):
            return "miss", pattern.split("ERROR: ")[-1]
    return verdict, note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bin", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--case", required=True, help="case directory from eltanin_model.gen")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flip-flops", default="all", help="'all' or a count to sample")
    parser.add_argument("--ram-bits", type=int, default=0, help="bits per memory")
    parser.add_argument("--sdram-bits", type=int, default=0)
    parser.add_argument("--planted", type=int, default=0,
                        help="SDRAM words changed with matching check bits, which must be caught as misses")
    parser.add_argument("--classes", default="", help="comma-separated flip-flop classes to take, all if empty")
    parser.add_argument("--cell-pattern", default="", help="regular expression on the cell names to take")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--known", default="", help="file of known misses, a cell-name pattern and a reason per line")
    parser.add_argument("--limit-s", type=int, default=900)
    args = parser.parse_args()
    began = time.time()
    random.seed(args.seed)
    os.makedirs(args.out, exist_ok=True)

    flip_flops, rams, clocks = read_cells(args.cells)
    meta = json.load(open(os.path.join(args.case, "meta.json")))
    expected = read_hex(os.path.join(args.case, "expected.hex"))
    first_tick = meta["traffic_start_tick"] + 50
    last_tick = meta["end_tick"] - 50
    clean_tick = meta["traffic_start_tick"]
    print(f"inject: netlist has {len(flip_flops)} flip-flops, {len(rams)} block RAMs; "
          f"upsets between trace ticks {first_tick} and {last_tick}, seed {args.seed}", flush=True)

    # choose the flip-flops
    chosen = flip_flops
    if args.classes:
        wanted = {name.strip() for name in args.classes.split(",")}
        chosen = [ff for ff in chosen if ff["class"] in wanted]
    if args.cell_pattern:
        chosen = [ff for ff in chosen if re.search(args.cell_pattern, ff["cell"])]
    if args.flip_flops != "all":
        count = int(args.flip_flops)
        by_class = collections.defaultdict(list)
        for ff in chosen:
            by_class[ff["class"]].append(ff)
        # every class gets its share, at least one upset each
        sample = []
        for name in sorted(by_class):
            share = max(1, round(count * len(by_class[name]) / len(chosen)))
            sample += random.sample(by_class[name], min(share, len(by_class[name])))
        chosen = sorted(sample, key=lambda ff: ff["index"])

    # job list: a clean run first, then one upset a job
    jobs = [{"kind": "none", "target": 0, "tick": clean_tick, "clock": 0, "edge": "rise", "word": 0, "bit": 0,
             "name": "clean", "unit": "-", "class": "clean run"}]
    for ff in chosen:
        jobs.append({"kind": "ff", "target": ff["index"], "tick": random.randint(first_tick, last_tick),
                     "clock": ff["clock"], "edge": ff["edge"], "word": 0, "bit": 0, "name": ff["cell"],
                     "unit": ff["unit"], "class": ff["class"]})
    by_memory = collections.defaultdict(list)
    for ram in rams:
        by_memory[ram["memory"]].append(ram)
    for memory in sorted(by_memory):
        for _ in range(args.ram_bits):
            ram = random.choice(by_memory[memory])
            jobs.append({"kind": "ram", "target": ram["index"], "tick": random.randint(first_tick, last_tick),
                         "clock": 0, "edge": "rise", "word": random.randrange(1024), "bit": random.randrange(18),
                         "name": ram["cell"], "unit": memory, "class": "block RAM bit"})
    for _ in range(args.sdram_bits):
        jobs.append({"kind": "sdram", "target": 0, "tick": meta["compare_tick"] - 20, "clock": 0, "edge": "rise",
                     "word": random.randrange(max(1, len(expected) - 16)), "bit": random.randrange(72),
                     "name": "SDRAM model", "unit": "SDRAM", "class": "SDRAM word bit"})

    for _ in range(args.planted):
        jobs.append({"kind": "sdram_silent", "target": 0, "tick": meta["compare_tick"] - 20, "clock": 0,
                     "edge": "rise", "word": random.randrange(max(1, len(expected) - 16)), "bit": random.randrange(64),
                     "name": "SDRAM model, planted", "unit": "SDRAM", "class": "planted wrong word"})

    list_path = os.path.join(args.out, "jobs.txt")
    with open(list_path, "w") as handle:
        handle.write("# kind target tick clock edge word bit\n")
        for job in jobs:
            handle.write(f"{job['kind']} {job['target']} {job['tick']} {job['clock']} {job['edge']} "
                         f"{job['word']} {job['bit']}\n")
    print(f"inject: {len(jobs) - 1} upsets ({len(chosen)} flip-flops, {len(jobs) - 1 - len(chosen)} memory bits) "
          f"and a clean run, {args.jobs} at a time, jobs in {list_path}", flush=True)

    # The testbench reads back as many words as the model expects. The copy of
    # the case that the runs take expects 64 more, so that a run that inserts
    # marked words still shows its whole buffer. Its own verdict then always
    # fails, and the campaign does not use it.
    case_dir = os.path.abspath(os.path.join(args.out, "case"))
    os.makedirs(case_dir, exist_ok=True)
    for name in ("lanes.hex", "events.txt"):
        target = os.path.join(case_dir, name)
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(os.path.abspath(os.path.join(args.case, name)), target)
    padded = dict(meta, expected_words=len(expected) + READ_BEYOND)
    json.dump(padded, open(os.path.join(case_dir, "meta.json"), "w"), indent=1)
    with open(os.path.join(case_dir, "expected.hex"), "w") as handle:
        for word in expected + [0] * READ_BEYOND:
            handle.write(f"{word:016x}\n")

    # run: one simulation forks every job at its tick
    run_dir = os.path.abspath(os.path.join(args.out, "runs"))
    os.makedirs(run_dir, exist_ok=True)
    command = [args.bin, "+case=" + meta["name"], "+case_dir=" + case_dir,
               "+out_dir=" + run_dir, "+inject_list=" + os.path.abspath(list_path), "+inject_dir=" + run_dir,
               f"+inject_parallel={args.jobs}", f"+inject_limit_s={args.limit_s}", "+show=1000000"]
    ended = False
    with open(os.path.join(args.out, "parent.log"), "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if "inject:" in line:
                print(line.rstrip(), flush=True)
            ended = ended or line.startswith("inject: every job ended")
        process.wait()
    if process.returncode != 0 or not ended:
        print(f"inject: FAIL: the simulation did not run its jobs (exit {process.returncode}), "
              f"see {args.out}/parent.log")
        return 1

    statuses = {}
    for line in open(os.path.join(run_dir, "status.txt")):
        job, kind, value, seconds = line.split()
        statuses[int(job)] = (kind, int(value), float(seconds))

    # known misses: a cell-name pattern and its reason per line
    known = []
    if args.known:
        for line in open(args.known):
            if line.strip() and not line.startswith("#"):
                pattern, _, reason = line.strip().partition(" ")
                known.append((re.compile(pattern), reason.strip()))

    # classify
    results = []
    for number, job in enumerate(jobs):
        verdict, note = run_verdict(os.path.join(run_dir, str(number)), expected, statuses.get(number))
        listed = ""
        if verdict in ("miss", "failed") and job["kind"] != "none":
            for pattern, reason in known:
                if pattern.search(job["name"]):
                    listed = reason
                    break
        results.append({**job, "job": number, "verdict": verdict, "note": note, "listed": listed,
                        "seconds": statuses.get(number, ("", 0, 0.0))[2]})

    with open(os.path.join(args.out, "results.csv"), "w") as handle:
        handle.write("job,kind,unit,class,cell,target,tick,word,bit,verdict,listed,seconds,note\n")
        for row in results:
            handle.write(f"{row['job']},{row['kind']},{row['unit']},{row['class']},{row['name']},{row['target']},"
                         f"{row['tick']},{row['word']},{row['bit']},{row['verdict']},{bool(row['listed'])},"
                         f"{row['seconds']:.1f},\"{row['note']}\"\n")

    # summary by unit and class
    table = collections.defaultdict(collections.Counter)
    for row in results[1:]:
        table[(row["unit"], row["class"])][row["verdict"]] += 1
    print(f"{'unit':<10} {'class':<28} " + " ".join(f"{name:>9}" for name in VERDICTS))
    for (unit, name), counts in sorted(table.items()):
        print(f"{unit:<10} {name:<28} " + " ".join(f"{counts[verdict]:>9}" for verdict in VERDICTS))
    totals = collections.Counter(row["verdict"] for row in results[1:])
    print(f"{'total':<39} " + " ".join(f"{totals[verdict]:>9}" for verdict in VERDICTS))

    # the netlist's own count of the classes taken
    population = collections.Counter(ff["class"] for ff in flip_flops)
    injected = collections.Counter(row["class"] for row in results[1:] if row["kind"] == "ff")
    for name in sorted(population):
        print(f"inject: class {name}: {injected[name]} of {population[name]} flip-flops upset")

    failures = 0
    clean = results[0]
    if clean["verdict"] != "equal":
        print(f"inject: FAIL: the clean run is {clean['verdict']} ({clean['note']})")
        failures += 1
    unlisted = [row for row in results[1:] if row["verdict"] in ("miss", "failed") and not row["listed"]]
    listed = [row for row in results[1:] if row["verdict"] in ("miss", "failed") and row["listed"]]
    for row in listed:
        print(f"inject: listed miss, job {row['job']} {row['name']}: {row['note']} ({row['listed']})")
    for row in unlisted[:40]:
        print(f"inject: MISS, job {row['job']} {row['kind']} {row['name']} at tick {row['tick']}: {row['note']}")
    if len(unlisted) > 40:
        print(f"inject: {len(unlisted) - 40} more misses in {args.out}/results.csv")
    failures += len(unlisted)
    if args.flip_flops == "all" and not args.classes and not args.cell_pattern:
        upset = sum(injected.values())
        if upset < len(flip_flops):
            print(f"inject: FAIL: {upset} flip-flops upset, the netlist has {len(flip_flops)}")
            failures += 1
    seconds = [row["seconds"] for row in results[1:] if row["seconds"]]
    if seconds:
        print(f"inject: {len(seconds)} runs, {sum(seconds) / len(seconds):.1f} s a run on average, "
              f"{time.time() - began:.0f} s in all with {args.jobs} at a time")
    print(f"inject: {len(results) - 1 - len(unlisted) - len(listed)} passed, {len(listed)} listed misses, "
          f"{len(unlisted)} misses{' and a failed clean run' if clean['verdict'] != 'equal' else ''}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
