#!/usr/bin/env python3
"""Decode-domain reset checks on one top-level run"""

import argparse
import json
import re
import sys

SYNC = 1
GAP = 3
OPEN_GAP = 4
TRIGGER = 5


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
        print(f"check_decode_reset: cannot read the run: {error}")
        return 1

    failures = 0

    def check(passed, text):
        nonlocal failures
        print(f"check_decode_reset: {text}: {'pass' if passed else 'FAIL'}")
        if not passed:
            failures += 1

    def line(pattern):
        return re.search(pattern, log, re.MULTILINE)

    # the reset and the access right after it
    check(line(r"decode-domain reset for \d+ ticks$"), "the decode domain was reset")
    check(line(r"host trigger in the first decode cycle after the reset$"),
          "a host trigger in the first decode cycle after the reset")

    # exactly one capture start crossed, the case's own
    starts = line(r"^commands: (\d+) capture starts seen by the decode domain")
    check(starts and starts.group(1) == "1",
          f"{starts.group(1) if starts else 'no count of'} capture starts crossed to the decode domain, 1 expected")

    # one GAP with range start 0 per enabled core after the TRIGGER, ahead of its SYNC
    triggers = [index for index, word in enumerate(words) if word >> 60 == TRIGGER]
    check(len(triggers) == 1, f"{len(triggers)} TRIGGER records in {len(words)} words, 1 expected")
    after = triggers[0] + 1 if len(triggers) == 1 else len(words)
    for core in enabled:
        ours = [(index, word >> 60, word & 0xFFFFFFFF) for index, word in enumerate(words[after:], after)
                if (word >> 57) & 7 == core and word >> 60 in (SYNC, GAP, OPEN_GAP)]
        first = ours[0] if ours else None
        check(first is not None and first[1] == GAP and first[2] == 0 and len(ours) > 1 and ours[1][1] == SYNC,
              f"core {core}: resumed after the reset with a GAP of range start 0 and its SYNC"
              if first else f"core {core}: no GAP or SYNC after the reset")

    # crossings and the model comparison
    monitors = line(r"^monitors: \d+ capture starts accepted by the capture unit, \d+ crossed, (\d+) monitor errors$")
    check(monitors and monitors.group(1) == "0", "no transfer across a crossing into the reset")
    check(line(r"^SDRAM buffer: (\d+) words expected, \1 seen, 0 mismatching$"),
          "buffer equal to the reference model")
    check(line(r"^case \S+: PASS"), "case verdict")

    print("check_decode_reset: " + ("pass" if failures == 0 else f"FAIL ({failures})"))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
