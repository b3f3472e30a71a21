"""Scenario runs through the generator command"""

import filecmp
import glob
import json
import os
import subprocess

import pytest

from conftest import CASES_DIR, MODEL_DIR, ROOT
from eltanin_model import reference
from eltanin_model.scenario import TICKS_PER_FRAME, TRAINING_FRAMES

import specification as spec
from specification import (ADDRESS, BLOCK_FLAG, CLOCK_LOSS, EPOCH, GAP, OPEN_GAP, OVERFLOW_CAUSE, STALL, SYNC,
                           TIMEBASE, TRIGGER, fields)

CASES = sorted(os.path.splitext(os.path.basename(path))[0] for path in glob.glob(os.path.join(CASES_DIR, "*.json")))
EVENT_SOURCES = {"error_line": 1, "watchdog_line": 2, "host_trigger": 5}
TRAINING_TICKS = TRAINING_FRAMES * TICKS_PER_FRAME


def test_cases_present():
    assert CASES, "no scenario files"


def generate(case_path, out, *options):
    environment = dict(os.environ, PYTHONPATH=MODEL_DIR)
    command = ["/usr/bin/python3", "-m", "eltanin_model.gen", "--case", case_path, "--out", out, *options]
    print("running", " ".join(command[1:]))
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
    return out


class Case:
    def __init__(self, name, out):
        self.name = name
        self.out = out
        with open(os.path.join(CASES_DIR, name + ".json")) as handle:
            self.scenario = json.load(handle)
        with open(os.path.join(out, "meta.json")) as handle:
            self.meta = json.load(handle)
        with open(os.path.join(out, "expected.hex")) as handle:
            self.words = [int(line, 16) for line in handle if line.strip()]
        with open(os.path.join(out, "events.txt")) as handle:
            self.events = [line.split() for line in handle if line.strip()]
        self.lane_items = spec.read_lanes(os.path.join(out, "lanes.hex"))
        self.frames = spec.lane_frames(self.lane_items)
        self.decoders, self.port = spec.decode_port(self.frames)
        self.buffer = list(spec.read_buffer(self.words))

    def core_config(self, core):
        cores = self.scenario.get("cores", {})
        return dict(cores.get("default", {}), **cores.get(str(core), {}))

    def enabled(self):
        return [core for core in range(8) if self.core_config(core).get("enabled", True)]

    def records(self, kind, core=None):
        return [(timestamp, record) for _, record, timestamp, _ in self.buffer
                if record["kind"] == kind and (core is None or record["core"] == core)]


def closed_by_stall(case, core, tick):
    """A core hung past the stall limit is closed by the merge until its hang ends."""
    # stall limit in decode cycles of 40/3 ns, ticks of 10 ns
    stall_ticks = case.meta["config"]["stall_limit_cycles"] * 4 // 3
    segments = case.core_config(core).get("segments", [])
    for segment, following in zip(segments, segments[1:] + [None]):
        end = following["at"] if following else float("inf")
        if segment.get("hang") and segment["at"] + stall_ticks < tick <= end:
            return True
    return False


@pytest.fixture(scope="module", params=CASES)
def case(request, build_dir):
    name = request.param
    out = generate(os.path.join(CASES_DIR, name + ".json"), os.path.join(build_dir, "cases", name))
    return Case(name, out)


def test_output_files_agree(case):
    assert len(case.words) == case.meta["expected_words"] > 0
    lanes = case.meta["lanes"]
    cycles = sum(1 for item in case.lane_items if item[0] == "cycle")
    stops = sum(1 for item in case.lane_items if item[0] == "stop")
    assert (cycles, stops) == (lanes["cycles"], lanes["stops"])
    assert case.events[0][1] == "capture_start" and case.events[-1][1] == "end"
    assert int(case.events[-1][0]) == case.meta["end_tick"] < case.meta["compare_tick"]
    ticks = [int(event[0]) for event in case.events]
    assert ticks == sorted(ticks)


def test_lanes_training_and_frames(case):
    # Every frame is four cycles with the frame lane 1,1,0,0,0,0,0,0 (checked while reading)
    idle = spec.idle_frame()
    starts = [0] + [index + 1 for index, item in enumerate(case.frames) if item[0] == "stop"]
    for start in starts:
        assert all(item == ("frame", idle) for item in case.frames[start:start + 2048]), f"training at {start}"
    assert case.port["bad"] == len(case.scenario.get("bad_frames", []))
    assert case.meta["counters"]["FRAME_ERROR_COUNT"] == case.port["bad"]
    stops = [item[1] for item in case.frames if item[0] == "stop"]
    assert stops == [stop["ticks"] for stop in case.meta["clock_stops"]]


def test_port_streams_follow_packet_rules(case):
    enabled = case.enabled()
    for core, decoder in case.decoders.items():
        assert decoder.errors == 0, f"core {core}"
        assert decoder.longest_packet <= 8
        if core in enabled:
            assert decoder.syncs, f"core {core} sent no SYNC"
        else:
            assert not decoder.syncs


def test_buffer_blocks_and_fields(case):
    for index, record, _, _ in case.buffer:
        if index % 1024 == 0:
            assert record["kind"] == TIMEBASE and record["core"] == 0 and record["payload"] & BLOCK_FLAG, index
        elif record["kind"] == TIMEBASE:
            assert not record["payload"] & BLOCK_FLAG, index
        assert record["kind"] <= EPOCH and record["mark"] == 0
        if record["kind"] == TIMEBASE:
            assert record["payload"] & 0x7F000000 == 0
        if record["kind"] in (OPEN_GAP, TRIGGER):
            assert record["payload"] & 0x0FFFFFFF == 0 and record["payload"] >> 28
        if record["kind"] == EPOCH:
            assert record["time"] == 0 and record["core"] == 0
    assert case.words[0] == 0x2000000080000000
    # The capture opens with a block TIMEBASE and one TIMEBASE
    second = fields(case.words[1])
    assert second["kind"] == TIMEBASE and not second["payload"] & BLOCK_FLAG
    assert fields(case.words[2])["kind"] != TIMEBASE


def test_buffer_order_within_epoch(case):
    last_timestamp = {}
    last_key = {}
    for index, record, timestamp, epoch in case.buffer:
        if record["kind"] == EPOCH or index % 1024 == 0:
            continue
        assert timestamp >= last_timestamp.get(epoch, 0), f"word {index}"
        last_timestamp[epoch] = timestamp
        if record["kind"] in (ADDRESS, SYNC):
            key = (timestamp, record["core"])
            assert key >= last_key.get(epoch, (0, 0)), f"word {index}"
            last_key[epoch] = key


def synced_at_stops(case):
    """For each stop in order, the cores that sent a SYNC on the port since the previous stop."""
    decoders = {core: spec.StreamDecoder() for core in range(8)}
    seen = {core: 0 for core in range(8)}
    synced = []
    for item in case.frames:
        if item[0] == "stop":
            synced.append({core for core in range(8) if len(decoders[core].syncs) > seen[core]})
            seen = {core: len(decoders[core].syncs) for core in range(8)}
            continue
        frame = item[1]
        if frame[0] < 8:
            decoders[frame[0]].feed_frame(frame[1:])
    return synced


def test_epochs(case):
    epochs = [record["payload"] for _, record in case.records(EPOCH)]
    resets = sum(1 for stop in case.scenario.get("clock_stops", []) if stop.get("processor_reset"))
    assert epochs == list(range(1, resets + 1))
    stops = sorted(case.scenario.get("clock_stops", []), key=lambda stop: stop["at"])
    synced = synced_at_stops(case)
    assert len(synced) == len(stops)
    for core in case.enabled():
        losses = [record for _, record in case.records(OPEN_GAP, core) if record["payload"] >> 28 == CLOCK_LOSS]
        # A parser OPEN_GAP that reaches a stream the merge has closed is not
        # released, and a stream that has not synced again since the last stop
        # is still closed at the next.
        expected = sum(1 for stop, cores in zip(stops, synced)
                       if core in cores and not closed_by_stall(case, core, stop["at"]))
        assert len(losses) == expected, f"core {core}"


def test_addresses_are_from_the_port(case):
    filtered = bool(case.scenario.get("filter")) or case.scenario.get("trigger", {}).get("post_count") is not None
    lossless = not (filtered or case.scenario.get("clock_stops")
                    or any(decoder.overflows for decoder in case.decoders.values()))
    for core, decoder in case.decoders.items():
        addresses = [(timestamp, record["payload"]) for timestamp, record in case.records(ADDRESS, core)]
        syncs = [(timestamp, record["payload"]) for timestamp, record in case.records(SYNC, core)]
        assert spec.is_subsequence(addresses, decoder.addresses), f"core {core} ADDRESS"
        assert spec.is_subsequence(syncs, decoder.syncs), f"core {core} SYNC"
        hangs = any(segment.get("hang") for segment in case.core_config(core).get("segments", []))
        if lossless and not hangs:
            assert addresses == decoder.addresses, f"core {core}"
            assert syncs == decoder.syncs, f"core {core}"


def test_overflow_markers_become_open_gaps(case):
    for core, decoder in case.decoders.items():
        markers = [record for _, record in case.records(OPEN_GAP, core) if record["payload"] >> 28 == OVERFLOW_CAUSE]
        dropped = sum(1 for overflow in case.core_config(core).get("overflows", [])
                      if closed_by_stall(case, core, overflow["at"]))
        assert len(markers) == decoder.overflows - dropped, f"core {core}"


def test_gap_range_starts(case):
    # A GAP's payload is the low 32 bits of its core's last OPEN_GAP timestamp
    last_open = {}
    for _, record, timestamp, _ in case.buffer:
        if record["kind"] == OPEN_GAP:
            last_open[record["core"]] = timestamp & 0xFFFFFFFF
        elif record["kind"] == GAP:
            assert record["payload"] == last_open.get(record["core"], 0), f"core {record['core']}"


def closed_by_clock_stop(case, tick):
    """A stream stays closed from a stop until the port resumes after it, and a core that hangs from then on sends no SYNC."""
    for stop in case.scenario.get("clock_stops", []):
        if stop["at"] <= tick < stop["at"] + stop["ticks"] + TRAINING_TICKS:
            return True
    return False


def test_hung_cores_are_closed_for_stall(case):
    for core in range(8):
        hangs = [segment for segment in case.core_config(core).get("segments", []) if segment.get("hang")]
        if hangs:
            stalls = [record for _, record in case.records(OPEN_GAP, core) if record["payload"] >> 28 == STALL]
            expected = sum(1 for segment in hangs if not closed_by_clock_stop(case, segment["at"]))
            assert len(stalls) == expected, f"core {core}"
            assert any(record["core"] == core for _, record in case.records(GAP))


def test_filter(case):
    rules = case.scenario.get("filter", {})
    for _, record, _, _ in case.buffer:
        if record["kind"] not in (ADDRESS, SYNC):
            continue
        assert record["core"] not in rules.get("drop_cores", [])
        assert record["kind"] not in rules.get("drop_kinds", [])
        assert not any(low <= record["payload"] <= high for low, high in rules.get("drop_ranges", []))
    drops = case.meta["counters"]["FILTER_DROP_COUNT"]
    for core in rules.get("drop_cores", []):
        assert drops[core] > 0, f"core {core}"
    if not rules:
        assert not any(drops)


def test_triggers(case):
    sources = [EVENT_SOURCES[event["event"]] for event in case.scenario.get("events", [])
               if event["event"] in EVENT_SOURCES]
    triggers = [(index, record) for index, record, _, _ in case.buffer if record["kind"] == TRIGGER]
    counters = case.meta["counters"]
    settings = case.scenario.get("trigger", {})
    if settings.get("match") or settings.get("arm_mode") == "manual" or settings.get("pretrigger_count"):
        # the table and the arming decide which source fires
        fired = [counters["TRIGGER_SOURCE"]] if counters["TRIGGER_SOURCE"] else []
        assert [record["payload"] >> 28 for _, record in triggers] == fired
    else:
        assert [record["payload"] >> 28 for _, record in triggers] == sources[:1]
    post_count = case.scenario.get("trigger", {}).get("post_count")
    if triggers:
        position = triggers[0][0]
        assert counters["TRIGGER_POSITION"] == position
        if post_count is not None and counters["TRIGGER_SOURCE"] in (3, 5):
            # A host command and an address match start the count at once
            after = [index for index in range(position + 1, len(case.words)) if index % 1024]
            assert len(after) == post_count
            assert counters["HELD"]


def test_sync_split_points_on_the_port(case):
    wanted = set()
    seen = set()
    for core in range(8):
        wanted |= set(case.core_config(core).get("sync_split", []))
        seen |= set(case.decoders[core].split_points())
    assert wanted <= seen, f"split points never on the port: {sorted(wanted - seen)}"


def test_same_seed_same_files(build_dir):
    path = os.path.join(CASES_DIR, "basic.json")
    first = generate(path, os.path.join(build_dir, "seed", "first"), "--seed", "5", "--no-check")
    second = generate(path, os.path.join(build_dir, "seed", "second"), "--seed", "5", "--no-check")
    other = generate(path, os.path.join(build_dir, "seed", "other"), "--seed", "6", "--no-check")
    for name in ("lanes.hex", "expected.hex", "events.txt", "meta.json"):
        assert filecmp.cmp(os.path.join(first, name), os.path.join(second, name), shallow=False), name
    assert not filecmp.cmp(os.path.join(first, "lanes.hex"), os.path.join(other, "lanes.hex"), shallow=False)


def test_wrapped_buffer_matches_unwrapped_run():
    with open(os.path.join(CASES_DIR, "overflow_resume.json")) as handle:
        scenario = json.load(handle)
    full = reference.run(dict(scenario))
    scenario["capture"] = {"depth_words": 1024}
    wrapped = reference.run(scenario)
    total = len(full["words"])
    assert total > 1024
    expected = [None] * 1024
    for position, value in enumerate(full["words"]):
        expected[position % 1024] = value
    assert wrapped["words"] == expected
    assert wrapped["state"]["WRITE_POINTER"] == total % 1024
    assert wrapped["state"]["WRAPPED"]
