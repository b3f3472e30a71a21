"""Trace, decode and sdram domain resets in the reference model"""

import copy
import json
import os

import pytest
from conftest import CASES_DIR
from test_cases import generate

from eltanin_model import packets, reference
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

DECODE_RESET = {
    "name": "decode_reset_unit",
    "seed": 5,
    "traffic_ticks": 2600,
    "tail_ticks": 600,
    "cores": {"default": {"rate": 0.05, "sync_interval_ticks": 800,
                          "segments": [{"at": 900, "rate": 0.0}, {"at": 1400, "rate": 0.05}]}},
    "events": [{"event": "decode_reset", "at": 1400, "ticks": 100}],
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
    for name in ("trace_reset", "decode_reset", "sdram_reset"):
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


@pytest.fixture(scope="module")
def decode_run():
    raw = scenario(DECODE_RESET)
    trace = reference.Trace(raw)
    return raw, trace, reference.check(raw, trace)


def first_syncs_after(trace, tick):
    """Each core's first SYNC timestamp on the port at or after a tick."""
    parsers = {core: StreamParser(core) for core in range(8)}
    found = {}
    for frame_tick, core, payload in trace.frames:
        if frame_tick < tick or core in found:
            continue
        for record in parsers[core].feed(payload):
            if record.kind == SYNC:
                found[core] = record.time24
                break
    return found


def test_decode_reset_resumes_every_stream_with_a_gap(decode_run):
    _, trace, result = decode_run
    words = records(result["words"])
    reset = trace.generator.resets["decode_reset"][0]
    syncs = first_syncs_after(trace, reset["end"])
    assert sorted(syncs) == list(range(8))
    # no OPEN_GAP reaches the buffer, and each stream's first record after
    # the reset is a GAP with range start 0 keyed at its first SYNC
    assert not [word for word in words if word["kind"] == OPEN_GAP]
    for core in range(8):
        gaps = [index for index, word in enumerate(words) if word["kind"] == GAP and word["core"] == core]
        assert len(gaps) == 1, f"core {core}"
        gap = words[gaps[0]]
        assert gap["payload"] == 0 and gap["time"] == syncs[core], f"core {core}"
        after = [word for word in words[gaps[0] + 1:] if word["core"] == core and word["kind"] != TIMEBASE]
        assert after[0]["kind"] == SYNC and after[0]["time"] == syncs[core], f"core {core}"


def test_decode_reset_keeps_the_buffer_in_key_order(decode_run):
    raw, _, result = decode_run
    # the timestamps stay below 2^24 ticks here, so time24 orders them
    assert raw["timestamp_start"] + raw["traffic_ticks"] + raw["tail_ticks"] < 1 << 24
    keys = [(word["time"], word["core"]) for word in records(result["words"])
            if word["kind"] in (ADDRESS, SYNC, GAP, OPEN_GAP)]
    assert keys == sorted(keys)


def test_decode_reset_loses_only_the_records_of_the_reset(decode_run):
    _, trace, result = decode_run
    plain = reference.run(scenario(DECODE_RESET, events=[]))
    plain_words = records(plain["words"])
    words = records(result["words"])
    reset = trace.generator.resets["decode_reset"][0]
    syncs = first_syncs_after(trace, reset["end"])
    addresses = [(word["core"], word["time"], word["payload"]) for word in words if word["kind"] == ADDRESS]
    # every ADDRESS of the plain run is kept, except those a core sent from
    # the reset on and before its first SYNC after it
    start = scenario(DECODE_RESET)["timestamp_start"] + DECODE_RESET["events"][0]["at"]
    expected = [(word["core"], word["time"], word["payload"]) for word in plain_words
                if word["kind"] == ADDRESS and not (start <= word["time"] < syncs[word["core"]])]
    assert sorted(addresses) == sorted(expected)
    assert len(addresses) < len([word for word in plain_words if word["kind"] == ADDRESS])


def test_decode_reset_restarts_the_merge_and_the_trigger_unit(decode_run):
    _, _, result = decode_run
    state = result["state"]
    assert state["STREAM_STATE"] == ["LIVE"] * 8 and state["JOIN_TIMEOUT_COUNT"] == 0
    assert state["SYNC_COUNT"] == [2] * 8
    assert state["TRIGGER_STATE"] == "ARMED" and state["TRIGGER_POSITION"] is None


def test_decode_reset_with_a_host_trigger_after_it():
    events = [dict(DECODE_RESET["events"][0], access="host_trigger")]
    result = reference.check(scenario(DECODE_RESET, events=events))
    words = records(result["words"])
    triggers = [index for index, word in enumerate(words) if word["kind"] == 5]
    assert len(triggers) == 1
    # the trigger unit keeps the key of the last record released before the
    # reset, so the TRIGGER takes it and the buffer stays in key order
    before = [word for word in words[:triggers[0]] if word["kind"] in (ADDRESS, SYNC, GAP, OPEN_GAP)]
    assert (words[triggers[0]]["time"], words[triggers[0]]["core"]) == (before[-1]["time"], before[-1]["core"])
    keys = [(word["time"], word["core"]) for word in words if word["kind"] in (ADDRESS, SYNC, GAP, OPEN_GAP, 5)]
    assert keys == sorted(keys)
    assert result["state"]["TRIGGER_POSITION"] == triggers[0]
    assert not [word for word in words[:triggers[0]] if word["kind"] == GAP]


def test_decode_reset_leaves_a_disabled_core_alone():
    default = DECODE_RESET["cores"]["default"]
    raw = scenario(DECODE_RESET, cores={"default": default, "6": {"enabled": False}})
    words = records(reference.check(raw)["words"])
    assert not [word for word in words if word["core"] == 6 and word["kind"] != TIMEBASE]
    assert sorted(word["core"] for word in words if word["kind"] == GAP) == [0, 1, 2, 3, 4, 5, 7]


def test_decode_reset_next_to_records_is_undecided():
    raw = scenario(DECODE_RESET, cores={"default": dict(DECODE_RESET["cores"]["default"], segments=[])})
    with pytest.raises(ScenarioError, match="decode reset"):
        reference.run(raw)


def test_decode_reset_with_another_reset_is_not_modelled():
    events = DECODE_RESET["events"] + [{"event": "trace_reset", "at": 2000, "ticks": 100}]
    raw = scenario(DECODE_RESET, events=events)
    with pytest.raises(ScenarioError, match="without clock stops and other domain resets"):
        reference.run(raw)


def test_command_next_to_a_decode_reset_is_refused():
    events = DECODE_RESET["events"] + [{"event": "host_trigger", "at": 1450}]
    with pytest.raises(ScenarioError, match="too close to the decode reset"):
        reference.run(scenario(DECODE_RESET, events=events))


def test_only_a_decode_reset_takes_an_access():
    with pytest.raises(ScenarioError, match="takes an access"):
        scenario(DECODE_RESET, events=[{"event": "trace_reset", "at": 1400, "ticks": 100, "access": "host_trigger"}])


def test_parser_with_a_lost_range_resumes_with_gap_zero():
    parser = StreamParser(2)
    parser.lose_range()
    stream = packets.sync(0x1234, 0x2000123) + packets.address(0x1234, 0x1238)
    out = parser.feed(stream)
    assert [record.kind for record in out] == [TIMEBASE, GAP, SYNC, ADDRESS]
    assert out[1].payload == 0 and out[1].time24 == 0x000123
    # a live stream keeps going without a gap
    parser.lose_range()
    assert [record.kind for record in parser.feed(packets.address(0x1238, 0x1240))] == [ADDRESS]


@pytest.mark.parametrize("name", ["trace_reset", "decode_reset", "sdram_reset"])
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
    if name == "decode_reset":
        gaps = [word for word in words if word["kind"] == GAP]
        assert not closes and sorted(word["core"] for word in gaps) == list(range(8))
        assert all(word["payload"] == 0 for word in gaps)
        assert ["decode_reset_access", "1"] in [event[1:] for event in events]
    elif name == "trace_reset":
        assert sorted(word["core"] for word in closes) == list(range(8))
        assert all(word["payload"] >> 28 == FRAME_LOSS for word in closes)
        assert meta["counters"]["DISCARD_COUNT"] == [0] * 8
    else:
        assert not closes and meta["counters"]["WRITE_POINTER"] == meta["expected_words"]
