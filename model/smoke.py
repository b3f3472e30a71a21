#!/usr/bin/python3
"""Model smoke run"""

import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eltanin_model import reference, scenario  # noqa: E402
from eltanin_model.record import (KIND_ADDRESS, KIND_EPOCH, KIND_SYNC,  # noqa: E402
                                  KIND_TIMEBASE, BLOCK_TIMEBASE_FLAG, Record, TIME_MASK)


def decode(words):
    """Yield (record, timestamp48, epoch) for every word of an unwrapped buffer."""
    upper = 0
    epoch = 0
    for index, value in enumerate(words):
        record = Record.unpack(value)
        if index % 1024 == 0 and not (record.kind == KIND_TIMEBASE and record.payload & BLOCK_TIMEBASE_FLAG):
            raise AssertionError(f"word {index} is not a block TIMEBASE")
        if record.kind == KIND_TIMEBASE:
            upper = record.payload & TIME_MASK
            continue
        if record.kind == KIND_EPOCH:
            epoch += 1
            upper = 0
        yield record, (upper << 24) | record.time24, epoch


def is_subsequence(short, long):
    iterator = iter(long)
    return all(item in iterator for item in short)


def check_case(path):
    case = scenario.load(path)
    trace = reference.Trace(case, log_records=True)
    result = reference.check(case, trace)
    state = result["state"]

    # Order: nondecreasing timestamp inside an epoch, and key order for stream records
    # A raised OPEN_GAP takes the release key's timestamp with its own core, so
    # it is held to the timestamp order only.
    last = (-1, -1)
    last_key = (-1, -1, -1)
    per_core = [[] for _ in range(8)]
    for record, timestamp, epoch in decode(result["words"]):
        if (epoch, timestamp) < last:
            raise AssertionError(f"timestamp goes back at {record}")
        last = (epoch, timestamp)
        if record.kind in (KIND_ADDRESS, KIND_SYNC):
            key = (epoch, timestamp, record.core)
            if key < last_key:
                raise AssertionError(f"key goes back at {record}")
            last_key = key
        if record.kind == KIND_ADDRESS:
            per_core[record.core].append((timestamp, record.payload))

    # Content: every core's ADDRESS records as the generator emitted them
    lossless = (not case["clock_stops"] and not any(state["OVERFLOW_MARKER_COUNT"])
                and not any(state["DISCARD_COUNT"]) and not state["HELD"] and not any(state["FILTER_DROP_COUNT"]))
    for core in range(8):
        emitted = trace.generator.cores[core].log
        if lossless and per_core[core] != emitted:
            raise AssertionError(f"core {core}: {len(per_core[core])} records out, {len(emitted)} emitted")
        if not is_subsequence(per_core[core], emitted):
            raise AssertionError(f"core {core}: records out of emission order")
    return len(result["words"]), lossless


def main():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    paths = sorted(sys.argv[1:] or glob.glob(os.path.join(root, "*.json")))
    passed = failed = 0
    for path in paths:
        name = os.path.basename(path)
        try:
            words, lossless = check_case(path)
            print(f"PASS {name}: {words} words, {'lossless' if lossless else 'with losses'}")
            passed += 1
        except (AssertionError, scenario.ScenarioError) as error:
            print(f"FAIL {name}: {error}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not paths else 0


if __name__ == "__main__":
    sys.exit(main())
