#!/usr/bin/env python3
"""Decode-domain reset checks on one top-level run"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sim_log")
    parser.add_argument("actual_hex")
    arguments = parser.parse_args()

    try:
        log = open(arguments.sim_log).read()
        words = [int(line, 16) for line in open(arguments.actual_hex) if line.strip()]
    except (OSError, ValueError) as error:
        print(f"check_decode_reset: cannot read the run: {error}")
        return 1

    failures = 0

    # require a finished run that saw the reset and the access
    for needed in (r"^case \S+: (PASS|FAIL)", r"decode-domain reset for",
                   r"host trigger in the first decode cycle after the reset"):
        if not re.search(needed, log, re.MULTILINE):
            print(f"check_decode_reset: FAIL, no line matching '{needed}' in the log")
            failures += 1

    # count the capture starts seen by the decode domain
    starts = re.search(r"^commands: (\d+) capture starts seen by the decode domain", log, re.MULTILINE)
    if not starts:
        print("check_decode_reset: FAIL, no count of capture starts in the log")
        failures += 1
    elif int(starts.group(1)) != 1:
        print(f"check_decode_reset: FAIL, {starts.group(1)} capture starts crossed, 1 expected")
        failures += 1
    else:
        print("check_decode_reset: one capture start crossed to the decode domain")

    # no port may take a transfer while the logic behind it is in reset
    monitors = re.search(r"^monitors: .*, (\d+) monitor errors$", log, re.MULTILINE)
    if not monitors:
        print("check_decode_reset: FAIL, no monitor summary in the log")
        failures += 1
    elif int(monitors.group(1)) != 0:
        print(f"check_decode_reset: FAIL, {monitors.group(1)} port monitor errors")
        failures += 1
    else:
        print("check_decode_reset: no transfer across a crossing into the reset")

    # look for the TRIGGER record of the host command
    triggers = sum(1 for word in words if word >> 60 == 5)
    if triggers != 1:
        print(f"check_decode_reset: FAIL, {triggers} TRIGGER records in {len(words)} words, 1 expected")
        failures += 1
    else:
        print(f"check_decode_reset: the host trigger after the reset wrote its TRIGGER record")

    print("check_decode_reset: " + ("pass" if failures == 0 else f"FAIL ({failures})"))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
