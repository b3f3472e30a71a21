"""Trace and sdram domain resets in the reference model"""

import copy
import json
import os

import pytest
from conftest import CASES_DIR
from test_cases import generate

from eltanin_model import reference
from eltanin_model.generator import STOP_QUIET_TICKS, TRAINING_TICKS, Generator
from eltanin_model.parser import StreamParser
from eltanin_model.scenario import ScenarioError, normalise

from specification import ADDRESS, FRAME_LOSS, GAP, OPEN_GAP, SYNC, TIMEBASE, fields

TRACE_RESET = {
    "name": "trace_reset_unit",
    "seed": 4,
    "traffic_ticks": 2400,
    "tail_ticks": 600,
    "cores": {"default": {"rate": 0.05, "sync_interval_ticks": 800}},
    "events": [{"event": "trace_reset", "at": 1200, "ticks": 100}],
}

SDRAM_RESET = {
    "name": "sdram_reset_unit",
    "seed": 7,
    "traffic_ticks": 3000,
    "tail_ticks": 600,
    "cores": {"default": {"rate": 0.05, "segments": [{"at": 600, "rate": 0.0}, {"at": 1200, "rate": 0.05}]}},
    "events": [{"event": "sdram_reset", "at": 1200, "ticks": 1000}],
}


def scenario(base, **changes):
    raw = copy.deepcopy(base)
    raw.update(changes)
    return normalise(raw)


def records(words):
    return [fields(value) for value in words]


def last_timestamps_before(trace, tick):
    """Each core's timestamp as its stream showed it on the port before a tick."""
    parsers = [StreamParser(core) for core in range(8)]
    for frame_tick, core, payload in trace.frames:
        if frame_tick >= tick:
            break
        parsers[core].feed(payload)
    return {parser.core: parser.timestamp for parser in parsers}


@pytest.fixture(scope="module")
def trace_run():
    raw = scenario(TRACE_RESET)
    trace = reference.Trace(raw)
    return raw, trace, reference.check(raw, trace)


def test_reset_events_need_a_length():
    for name in ("trace_reset", "sdram_reset"):
        with pytest.raises(ScenarioError, match="length in ticks"):
            scenario(TRACE_RESET, events=[{"event": name, "at": 1200}])


def test_reset_must_follow_the_capture_start():
    with pytest.raises(ScenarioError, match="between the capture start"):
        Generator(scenario(TRACE_RESET, events=[{"event": "trace_reset", "at": -200, "ticks": 100}]))


def test_overlapping_resets_are_refused():
    events = [{"event": "trace_reset", "at": 1200, "ticks": 100}, {"event": "trace_reset", "at": 1320, "ticks": 100}]
    with pytest.raises(ScenarioError, match="overlap"):
        Generator(scenario(TRACE_RESET, events=events))


def test_port_idle_before_a_trace_reset_and_busy_in_it(trace_run):
    _, trace, _ = trace_run
    reset = trace.generator.resets["trace_reset"][0]
    assert reset["tick"] == TRAINING_TICKS + 1200 and reset["end"] == reset["tick"] + 100
    ticks = [tick for tick, _, _ in trace.frames]
    assert not [tick for tick in ticks if reset["tick"] - STOP_QUIET_TICKS <= tick < reset["tick"]]
    assert [tick for tick in ticks if reset["tick"] <= tick < reset["end"]], "no core frame during the reset"
    assert [tick for tick in ticks if reset["end"] <= tick < reset["end"] + 8], "no core frame just after it"


def test_trace_reset_closes_every_open_stream_with_frame_loss(trace_run):
    _, trace, result = trace_run
    words = records(result["words"])
    stamps = last_timestamps_before(trace, trace.generator.resets["trace_reset"][0]["tick"])
    for core in range(8):
        closes = [(index, word) for index, word in enumerate(words)
                  if word["kind"] == OPEN_GAP and word["core"] == core]
        assert len(closes) == 1, f"core {core}"
        index, word = closes[0]
        assert word["payload"] >> 28 == FRAME_LOSS
        # keyed at the last timestamp the stream showed before the reset
        assert word["time"] == stamps[core] & 0xFFFFFF, f"core {core}"
        # The stream resumes at its next SYNC, behind a GAP that names the
        # range start. A SYNC that rejoins behind the release key is discarded.
        after = [item for item in words[index + 1:] if item["core"] == core and item["kind"] != TIMEBASE]
        assert after[0]["kind"] == GAP and after[0]["payload"] & 0xFFFFFF == word["time"], f"core {core}"
        assert any(item["kind"] in (SYNC, ADDRESS) for item in after[1:]), f"core {core}"


def test_trace_reset_loses_the_frames_of_the_reset(trace_run):
    raw, trace, result = trace_run
    lost = result["timing"]["trace_reset_lost_frames"]
    reset = trace.generator.resets["trace_reset"][0]
    in_reset = sum(1 for tick, _, _ in trace.frames if reset["tick"] <= tick < reset["end"])
    assert lost >= in_reset > 0
    # without the reset the same trace gives no gap at all
    plain = reference.run(scenario(TRACE_RESET, events=[]))
    assert not [word for word in records(plain["words"]) if word["kind"] in (OPEN_GAP, GAP)]
    assert len(plain["words"]) > len(result["words"])


def test_trace_reset_leaves_a_disabled_core_alone():
    raw = scenario(TRACE_RESET, cores={"default": TRACE_RESET["cores"]["default"], "3": {"enabled": False}})
    result = reference.check(raw)
    words = records(result["words"])
    assert not [word for word in words if word["core"] == 3 and word["kind"] != TIMEBASE]
    closed = {word["core"] for word in words if word["kind"] == OPEN_GAP}
    assert closed == set(range(8)) - {3}


def test_sync_in_the_alignment_window_depends_on_latency():
    # The cores' SYNCs land just after the reset, where frame alignment is
    # still being found, so whether a stream resumes there is undecided.
    raw = scenario(TRACE_RESET, events=[{"event": "trace_reset", "at": 1504, "ticks": 100}])
    with pytest.raises(ScenarioError, match="depends on latency"):
        reference.check(raw)


@pytest.fixture(scope="module")
def sdram_run():
    raw = scenario(SDRAM_RESET)
    return raw, reference.check(raw)


def test_sdram_reset_ends_the_capture(sdram_run):
    raw, result = sdram_run
    plain = reference.run(scenario(SDRAM_RESET, events=[]))
    # the buffer is the uninterrupted capture cut before the reset
    words = result["words"]
    assert 0 < len(words) < len(plain["words"])
    assert words == plain["words"][:len(words)]
    reset_timestamp = raw["timestamp_start"] + 1200
    assert all((word["time"] < reset_timestamp & 0xFFFFFF) for word in records(words) if word["kind"] != TIMEBASE)
    state = result["state"]
    # the suspended capture keeps its pointer, since the start-up restores it as HELD
    assert state["WRITE_POINTER"] == len(words) and not state["WRAPPED"] and state["TRIGGER_POSITION"] is None
    assert state["TRIGGER_STATE"] == "IDLE" and not state["HELD"]
    assert state["NOT_FORWARDED_COUNT"] > 0
    assert state["RELEASED_COUNT"] == plain["state"]["RELEASED_COUNT"]


def test_sdram_reset_holds_the_merge(sdram_run):
    _, result = sdram_run
    plain = reference.run(scenario(SDRAM_RESET, events=[]))
    # the records written during the reset wait in the banks
    assert sum(result["timing"]["bank_peak"]) > sum(plain["timing"]["bank_peak"]) + 8 * 20


def test_sdram_reset_next_to_records_is_undecided():
    raw = scenario(SDRAM_RESET, events=[{"event": "sdram_reset", "at": 500, "ticks": 1000}])
    with pytest.raises(ScenarioError, match="record path's latency"):
        reference.run(raw)


def test_sdram_reset_of_a_held_capture_is_not_modelled():
    raw = scenario(SDRAM_RESET, trigger={"post_count": 0},
                   events=[{"event": "host_trigger", "at": 200}, {"event": "sdram_reset", "at": 1200, "ticks": 1000}])
    with pytest.raises(ScenarioError, match="held capture"):
        reference.run(raw)


def test_no_forwarding_or_arming_after_the_capture_ends(sdram_run):
    raw = scenario(SDRAM_RESET, trigger={"arm_mode": "manual"},
                   events=SDRAM_RESET["events"] + [{"event": "arm", "at": 2400}, {"event": "host_trigger", "at": 2500}])
    result = reference.check(raw)
    _, reset_result = sdram_run
    state = result["state"]
    assert state["TRIGGER_STATE"] == "IDLE" and state["TRIGGER_SOURCE"] is None
    assert state["IGNORED_TRIGGER_COUNT"] == 1
    assert not [word for word in records(result["words"]) if word["kind"] == 5]


@pytest.mark.parametrize("name", ["trace_reset", "sdram_reset"])
def test_reset_cases_generate(name, build_dir):
    # the testbench's reset cases stay free of latency-dependent decisions
    out = generate(os.path.join(CASES_DIR, "resets", name + ".json"), os.path.join(build_dir, "resets", name))
    with open(os.path.join(out, "meta.json")) as handle:
        meta = json.load(handle)
    with open(os.path.join(out, "events.txt")) as handle:
        events = [line.split() for line in handle if line.strip()]
    assert meta["latency_checked"] and meta["expected_words"] > 0
    assert len(meta["domain_resets"][name]) == 1
    assert meta["capture_end"] == (name == "sdram_reset")
    reset = meta["domain_resets"][name][0]
    assert [name, str(reset["ticks"])] in [event[1:] for event in events]
    words = records(int(line, 16) for line in open(os.path.join(out, "expected.hex")) if line.strip())
    closes = [word for word in words if word["kind"] == OPEN_GAP]
    if name == "trace_reset":
        assert sorted(word["core"] for word in closes) == list(range(8))
        assert all(word["payload"] >> 28 == FRAME_LOSS for word in closes)
        assert meta["counters"]["DISCARD_COUNT"] == [0] * 8
    else:
        assert not closes and meta["counters"]["WRITE_POINTER"] == meta["expected_words"]
