#!/usr/bin/python3
# Check runner
import argparse
import os
import shlex
import signal
import subprocess
import sys
import time


def run_step(command, handle, timeout, started=None):
    """Run or await one step in its own process group; kill the group on a time-out."""
    process = started or subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                          start_new_session=True)
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        handle.write(f"\ntimed out after {timeout:.0f} s\n")
        return "timeout"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--make", default="make")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--early", nargs="*", default=[], help="steps started at once in the background")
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

    os.makedirs(args.logs, exist_ok=True)
    passed, failed, missed = [], [], []
    start = time.time()

    # start the long steps alongside the others
    background = {}
    for step in args.early:
        if step in args.steps:
            handle = open(os.path.join(args.logs, f"{step}.log"), "w")
            command = shlex.split(args.make) + ["--no-print-directory", step]
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
            background[step] = (process, handle, time.time())
            print(f"started {step} in the background", flush=True)

    for index, step in enumerate(args.steps, 1):
        log = os.path.join(args.logs, f"{step}.log")
        print(f"[{index}/{len(args.steps)}] {step} ...", flush=True)
        began = time.time()
        if step in background:
            process, handle, began = background[step]
            status = run_step(None, handle, max(1, args.timeout - (time.time() - began)), process)
            handle.close()
            finished = os.path.getmtime(log)
        else:
            command = shlex.split(args.make) + ["--no-print-directory", step]
            with open(log, "w") as handle:
                status = run_step(command, handle, args.timeout)
            finished = time.time()
        seconds = finished - began
        lines = open(log, errors="replace").read().splitlines()

        # show the step's own summary line, or the tail on a failure
        summary = [line for line in lines if " passed, " in line and " failed" in line]
        if status == 0:
            passed.append(step)
            note = f" ({summary[-1].strip()})" if summary else ""
            print(f"      passed in {seconds:.0f} s{note}", flush=True)
            if step in misses:
                print(f"      note: {step} is listed as a miss but passed; take it off the list", flush=True)
        elif step in misses:
            missed.append(step)
            print(f"      FAILED in {seconds:.0f} s (status {status}, log {log}), a listed miss: {misses[step]}",
                  flush=True)
            for line in lines[-10:]:
                print(f"      | {line}")
        else:
            failed.append(step)
            print(f"      FAILED in {seconds:.0f} s (status {status}, log {log})", flush=True)
            for line in lines[-25:]:
                print(f"      | {line}")
            sys.stdout.flush()

    print(f"check finished in {time.time() - start:.0f} s")
    if missed:
        print("listed misses, failing as known: " + " ".join(missed))
    if failed:
        print("failed steps: " + " ".join(failed))
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
