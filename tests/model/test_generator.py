"""Trace generator tests"""

import random

import pytest

from eltanin_model import gen, generator

import specification as spec

SMALL = {
    "name": "small",
    "seed": 5,
    "traffic_ticks": 600,
    "tail_ticks": 700,
    "cores": {"default": {"rate": 0.1, "latency_ticks": 20}, "6": {"enabled": False}},
}


def lines_to_edges(lines):
    edges = []
    for line in lines:
        rising, falling = line.split()
        edges += [int(rising, 16), int(falling, 16)]
    return edges


def items(scenario):
    return list(generator.Generator(dict(scenario)).items())


def test_idle_frame_from_lane_pattern():
    assert spec.idle_frame() == bytes.fromhex("FF FF FF FF 00 00 FF FF 00 00 00 00 00 00 FF FF")
    rotations = {spec.IDLE_PATTERN[k:] + spec.IDLE_PATTERN[:k] for k in range(8)}
    assert len(rotations) == 8


def test_lane_lines_follow_lane_mapping():
    rng = random.Random(2)
    frames = [spec.idle_frame(), bytes(range(16)), bytes([0x03] + [0xA5] * 15)]
    frames += [bytes(rng.getrandbits(8) for _ in range(16)) for _ in range(200)]
    for frame in frames:
        lines = generator.lane_lines(frame)
        assert len(lines) == 4
        edges = lines_to_edges(lines)
        assert edges == spec.frame_edges(frame)
        assert spec.edges_to_frame(edges) == frame
        assert tuple(value >> 16 for value in edges) == spec.FRAME_PATTERN


def test_lane_bit_positions():
    # Lane 3 carries bit 3 of bytes 0, 2, ..., 14 and lane 11 bit 3 of bytes 1, 3, ..., 15
    frame = bytearray(16)
    frame[4] = 0x08
    frame[15] = 0x08
    edges = lines_to_edges(generator.lane_lines(bytes(frame)))
    assert [value >> 3 & 1 for value in edges] == [0, 0, 1, 0, 0, 0, 0, 0]
    assert [value >> 11 & 1 for value in edges] == [0, 0, 0, 0, 0, 0, 0, 1]
    assert all(value & ~((1 << 3) | (1 << 11) | (1 << 16)) == 0 for value in edges)


def test_idle_lanes_carry_pattern_on_every_data_lane():
    edges = lines_to_edges(generator.lane_lines(spec.idle_frame()))
    for lane in range(16):
        assert tuple(value >> lane & 1 for value in edges) == spec.IDLE_PATTERN


@pytest.fixture(scope="module")
def small_items():
    return items(SMALL)


def test_training_then_frames_every_four_ticks(small_items):
    assert [item[0] for item in small_items[:2048]] == ["idle"] * 2048
    ticks = [item[1] for item in small_items]
    assert ticks[0] == 0
    assert all(later - earlier == 4 for earlier, later in zip(ticks, ticks[1:]))


def test_core_frames(small_items):
    frames = [item for item in small_items if item[0] == "frame"]
    assert frames
    for _, tick, source, payload in frames:
        assert tick % 4 == 0
        assert 0 <= source <= 7 and source != 6
        assert len(payload) == 15
    assert {source for _, _, source, _ in frames} == {0, 1, 2, 3, 4, 5, 7}


def test_streams_decode_cleanly(small_items):
    frames = [("frame", spec.idle_frame() if item[0] == "idle" else bytes((item[2],)) + item[3])
              for item in small_items]
    decoders, counts = spec.decode_port(frames)
    assert counts["core"] > 0 and counts["bad"] == 0
    for core, decoder in decoders.items():
        assert decoder.errors == 0
        assert decoder.longest_packet <= 8
        if core != 6:
            assert decoder.syncs and decoder.addresses
            stamps = [timestamp for timestamp, _ in decoder.addresses]
            assert stamps == sorted(stamps)


def test_same_seed_same_output(small_items):
    assert items(SMALL) == small_items
    assert items(dict(SMALL, seed=6)) != small_items


def test_clock_stop_is_followed_by_training():
    scenario = dict(SMALL, traffic_ticks=1200, tail_ticks=9000,
                    clock_stops=[{"at": 400, "ticks": 100, "processor_reset": False}])
    timeline = items(scenario)
    stops = [index for index, item in enumerate(timeline) if item[0] == "stop"]
    assert len(stops) == 1
    index = stops[0]
    assert timeline[index][2] == 100
    assert timeline[index + 1][1] == timeline[index][1] + 100
    assert [item[0] for item in timeline[index + 1:index + 2049]] == ["idle"] * 2048


def carried_rate(mode, duration_us=200, margin_ticks=2000):
    """ADDRESS and SYNC records per us with timestamps away from both ends of the traffic."""
    scenario = gen.full_rate_scenario(3, duration_us, mode)
    timeline = items(scenario)
    frames = [("frame", spec.idle_frame() if item[0] == "idle" else bytes((item[2],)) + item[3])
              for item in timeline]
    decoders, counts = spec.decode_port(frames)
    first = scenario["timestamp_start"] + margin_ticks
    last = first + scenario["traffic_ticks"] - 2 * margin_ticks
    records = 0
    for decoder in decoders.values():
        assert decoder.errors == 0
        stamps = [timestamp for timestamp, _ in decoder.addresses] + [timestamp for timestamp, _ in decoder.syncs]
        records += sum(1 for timestamp in stamps if first <= timestamp < last)
    return records * 100 / (last - first), timeline


def test_even_mode_fills_the_port_at_six_bytes():
    rate, timeline = carried_rate("even")
    assert abs(rate - 62.5) < 0.1
    start = generator.TRAINING_TICKS
    busy = [item for item in timeline if start + 400 <= item[1] < start + 20000]
    assert busy and all(item[0] == "frame" for item in busy)


def test_single_core_mode_leaves_the_idle_cores_their_timestamps():
    rate, timeline = carried_rate("single_core_even")
    assert abs(rate - 43 / 50 * 62.5) < 0.5
    start = generator.TRAINING_TICKS
    sources = {item[2] for item in timeline if item[0] == "frame" and start + 400 <= item[1] < start + 20000}
    assert sources == set(range(8))


def test_single_core_mode_with_one_idle_core():
    rate, _ = carried_rate("single_core_even_one_idle")
    assert abs(rate - 49 / 50 * 62.5) < 0.5
