#!/usr/bin/python3
# Check runner
import argparse
import os
import re
import resource
import shlex
import signal
import subprocess
import sys
import time


class Task:
    def __init__(self, name, counted):
        self.name = name
        self.counted = counted
        self.needs = []
        self.process = None
        self.handle = None
        self.log = None
        self.began = None
        self.seconds = 0.0
        self.cpu = 0.0
        self.status = None
        self.done = False


def log_name(name):
    return re.sub(r"[^\w.-]+", "_", name).strip("_")


def parse_after(values, steps):
    """Prerequisites from 'GOAL: STEP STEP' values; a goal that is not a step is a make goal of its own."""
    needs = {}
    for value in values:
        goal, separator, dependents = value.partition(":")
        goal = goal.strip()
        if not separator or not goal or not dependents.split():
            raise ValueError(f"--after '{value}': expected 'goal: step...'")
        for step in dependents.split():
            if step in steps:
                needs.setdefault(step, []).append(goal)
    return needs


def start(task, make, logs, favoured):
    task.log = os.path.join(logs, f"{log_name(task.name)}.log")
    task.handle = open(task.log, "w")
    command = shlex.split(make) + ["--no-print-directory", task.name]
    if favoured and task.name not in favoured:
        command = ["nice", "-n", "10"] + command
    task.process = subprocess.Popen(command, stdout=task.handle, stderr=subprocess.STDOUT, start_new_session=True)
    task.began = time.time()


def reap(task, timeout):
    """Collect a finished task; kill its process group once it runs past the time-out."""
    pid, wait_status, usage = os.wait4(task.process.pid, os.WNOHANG)
    if pid == 0:
        if time.time() - task.began < timeout:
            return False
        os.killpg(task.process.pid, signal.SIGKILL)
        pid, wait_status, usage = os.wait4(task.process.pid, 0)
        task.handle.write(f"\ntimed out after {timeout:.0f} s\n")
        task.status = "timeout"
    else:
        task.status = os.waitstatus_to_exitcode(wait_status)
    task.process.returncode = task.status if task.status != "timeout" else -signal.SIGKILL
    task.handle.close()
    task.seconds = time.time() - task.began
    task.cpu = usage.ru_utime + usage.ru_stime
    task.done = True
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--make", default="make")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--jobs", type=int, default=1, help="steps run at once")
    parser.add_argument("--first", nargs="*", default=[], help="steps started ahead of the others, in this order")
    parser.add_argument("--favour", nargs="*", default=[],
                        help="steps of the longest chain; the others run at a lower priority (nice 10)")
    parser.add_argument("--after", action="append", default=[], metavar="GOAL: STEP...",
                        help="steps that start once GOAL is made; a GOAL that is not a step is made on its own")
    parser.add_argument("--serial", action="append", default=[], metavar="STEP...",
                        help="steps that never run at the same time as each other")
    parser.add_argument("--misses", help="file of steps known to fail, one 'step: reason' a line")
    parser.add_argument("steps", nargs="+")
    args = parser.parse_args()

    # listed misses still run; their failure is reported, not counted
    misses = {}
    if args.misses:
        for number, line in enumerate(open(args.misses), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            step, separator, reason = line.partition(":")
            if not separator or not reason.strip():
                print(f"{args.misses}:{number}: expected 'step: reason'")
                print("0 passed, 1 failed")
                return 1
            misses[step.strip()] = reason.strip()

    # order the steps and their prerequisites
    try:
        needs = parse_after(args.after, args.steps)
    except ValueError as error:
        print(f"run_steps: {error}")
        print("0 passed, 1 failed")
        return 1
    steps = [step for step in args.first if step in args.steps]
    steps += [step for step in args.steps if step not in steps]
    tasks = {}
    for step in steps:
        tasks[step] = Task(step, True)
    for step, goals in needs.items():
        for goal in goals:
            if goal not in tasks:
                tasks[goal] = Task(goal, False)
            tasks[step].needs.append(tasks[goal])
    queue = []
    for step in steps:
        for goal in tasks[step].needs:
            if goal not in queue:
                queue.append(goal)
        if tasks[step] not in queue:
            queue.append(tasks[step])
    for task in queue:
        if task.needs and queue.index(task) < max(queue.index(goal) for goal in task.needs):
            print(f"run_steps: {task.name} is ordered ahead of its prerequisite")
            print("0 passed, 1 failed")
            return 1

    serial = [group.split() for group in args.serial]
    os.makedirs(args.logs, exist_ok=True)
    numbers = {step: index for index, step in enumerate(steps, 1)}
    passed, failed, missed = [], [], []
    running = []
    began = time.time()
    print(f"check: {len(steps)} steps, {args.jobs} at a time, load {os.getloadavg()[0]:.1f}", flush=True)

    def label(task):
        return f"[{numbers[task.name]}/{len(steps)}] {task.name}" if task.counted else f"[make] {task.name}"

    def report(task, lines, note=""):
        if not task.counted:
            if task.status == "not run":
                print(f"{label(task)}: FAILED without running{note}", flush=True)
            elif task.status == 0:
                print(f"{label(task)}: made in {task.seconds:.0f} s, {task.cpu:.0f} CPU s", flush=True)
            else:
                print(f"{label(task)}: FAILED in {task.seconds:.0f} s (status {task.status}, log {task.log})")
                for line in lines[-25:]:
                    print(f"      | {line}")
                sys.stdout.flush()
            return
        timing = f"in {task.seconds:.0f} s, {task.cpu:.0f} CPU s" if task.log else "without running"
        summary = [line for line in lines if " passed, " in line and " failed" in line]
        if task.status == 0:
            passed.append(task.name)
            note = f" ({summary[-1].strip()})" if summary else ""
            print(f"{label(task)}: passed {timing}{note}", flush=True)
            if task.name in misses:
                print(f"      note: {task.name} is listed as a miss but passed; take it off the list", flush=True)
        elif task.name in misses and note == "":
            missed.append(task.name)
            print(f"{label(task)}: FAILED {timing} (status {task.status}, log {task.log}), "
                  f"a listed miss: {misses[task.name]}", flush=True)
            for line in lines[-10:]:
                print(f"      | {line}")
        else:
            failed.append(task.name)
            where = f" (status {task.status}, log {task.log})" if task.log else ""
            print(f"{label(task)}: FAILED {timing}{note}{where}", flush=True)
            for line in lines[-25:]:
                print(f"      | {line}")
        sys.stdout.flush()

    # run every task once its prerequisites are made, up to --jobs at once
    while queue or running:
        for task in list(running):
            if reap(task, args.timeout):
                running.remove(task)
                report(task, open(task.log, errors="replace").read().splitlines())

        for task in list(queue):
            if len(running) >= args.jobs:
                break
            if not all(goal.done for goal in task.needs):
                continue
            if any(task.name in group and other.name in group for group in serial for other in running):
                continue
            queue.remove(task)
            broken = [goal.name for goal in task.needs if goal.status != 0]
            if broken:
                # a step whose prerequisite failed cannot run, so it fails
                task.status = "not run"
                task.done = True
                report(task, [], f" because {' '.join(broken)} failed")
                continue
            start(task, args.make, args.logs, args.favour)
            running.append(task)
            print(f"{label(task)} started, log in {task.log}", flush=True)
        time.sleep(0.5)

    used = resource.getrusage(resource.RUSAGE_CHILDREN)
    print(f"check finished in {time.time() - began:.0f} s, {used.ru_utime + used.ru_stime:.0f} CPU s, "
          f"load {os.getloadavg()[0]:.1f}")
    if missed:
        print("listed misses, failing as known: " + " ".join(missed))
    if failed:
        print("failed steps: " + " ".join(failed))
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
