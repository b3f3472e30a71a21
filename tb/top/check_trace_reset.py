#!/usr/bin/env python3
"""Trace-domain reset checks on one top-level run"""

import argparse
import json
import re
import sys

OPEN_GAP = 4
GAP = 3
FRAME_LOSS = 7


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sim_log")
    parser.add_argument("actual_hex")
    parser.add_argument("meta_json")
    arguments = parser.parse_args()

    try:
        log = open(arguments.sim_log).read()
        words = [int(line, 16) for line in open(arguments.actual_hex) if line.strip()]
        meta = json.load(open(arguments.meta_json))
        enabled = [core for core in range(8) if meta["config"]["enabled_mask"] >> core & 1]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_trace_reset: cannot read the run: {error}")
        return 1

    failures = 0

    def check(passed, text):
        nonlocal failures
        print(f"check_trace_reset: {text}: {'pass' if passed else 'FAIL'}")
        if not passed:
            failures += 1

    def line(pattern):
        return re.search(pattern, log, re.MULTILINE)

    # the reset and the traffic right after it
    check(line(r"trace-domain reset for \d+ ticks$"), "the trace domain was reset by register")
    check(line(r"trace-domain reset ends, the port carries a core frame$"),
          "a core frame on the pins in the first trace cycle after the reset")

    # no training: taps and slips kept, delay cells untouched
    kept = line(r"^\d+ ns: trace reset: taps and slips kept on (\d+) of 17 lanes$")
    check(kept and kept.group(1) == "17", f"taps and slips kept on {kept.group(1) if kept else '?'} of 17 lanes")
    moves = line(r"^trace reset: (\d+) MOVE and (\d+) LOADN pulses")
    check(moves and moves.group(1) == "0" and moves.group(2) == "0",
          "no MOVE or LOADN pulse to the delay cells after the reset" if moves else "delay cell count in the log")

    # frame alignment found again: every enabled core decoded after the reset
    after = line(r"^trace reset: records written per core after the reset((?: \d+){8})$")
    counts = [int(value) for value in after.group(1).split()] if after else []
    check(after and all(counts[core] > 0 for core in enabled),
          f"records decoded after the reset on every enabled core ({' '.join(map(str, counts)) or 'none'})")

    # one FRAME_LOSS close per enabled core, then its GAP with that range start
    for core in enabled:
        closes = [index for index, word in enumerate(words)
                  if word >> 60 == OPEN_GAP and (word >> 57) & 7 == core and (word >> 28) & 0xF == FRAME_LOSS]
        resumed = False
        if len(closes) == 1:
            start = (words[closes[0]] >> 32) & 0xFFFFFF
            resumed = any(word >> 60 == GAP and (word >> 57) & 7 == core and word & 0xFFFFFF == start
                          for word in words[closes[0] + 1:])
        check(len(closes) == 1 and resumed,
              f"core {core}: {len(closes)} OPEN_GAP(FRAME_LOSS), {'resumed with its GAP' if resumed else 'no GAP after it'}")

    # crossings and the model comparison
    monitors = line(r"^monitors: \d+ capture starts accepted by the capture unit, \d+ crossed, (\d+) monitor errors$")
    check(monitors and monitors.group(1) == "0", "no transfer across a crossing into the reset")
    check(line(r"^SDRAM buffer: (\d+) words expected, \1 seen, 0 mismatching$"),
          "buffer equal to the reference model")
    check(line(r"^case \S+: PASS"), "case verdict")

    print("check_trace_reset: " + ("pass" if failures == 0 else f"FAIL ({failures})"))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
