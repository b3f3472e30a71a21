"""Capture buffer, trigger and filter tests"""

import pytest

from eltanin_model import capture
from eltanin_model.record import Record
from eltanin_model.scenario import ScenarioError

from specification import (ADDRESS, BLOCK_FLAG, CLOCK_LOSS, EPOCH, ERROR_LINE, GAP, HOST_COMMAND, OPEN_GAP, SYNC,
                           TIMEBASE, TRIGGER, ADDRESS_MATCH, cause_word, fields, pack, timebase_word)
from streams import Bank, Released, run_merge

BLOCK_ZERO = 0x2000000080000000


def write_all(depth, values):
    buffer = capture.CaptureBuffer(depth)
    for value in values:
        buffer.write(Record.unpack(value))
    return buffer


def port_image(values):
    """Every word the buffer writes, by absolute position, from the block rule."""
    out = []
    upper = time = 0
    for value in values:
        if len(out) % 1024 == 0:
            out.append(timebase_word(0, upper << 24 | time, block=True))
        out.append(value)
        record = fields(value)
        if record["kind"] == TIMEBASE:
            upper = record["payload"] & 0xFFFFFF
        elif record["kind"] == EPOCH:
            upper = 0
        time = record["time"]
    return out


def test_first_block_opens_with_zero_block_timebase():
    buffer = write_all(4096, [timebase_word(2, 0x5000010), pack(ADDRESS, 2, 0x5000010, 1)])
    assert buffer.words == [BLOCK_ZERO, timebase_word(2, 0x5000010), pack(ADDRESS, 2, 0x5000010, 1)]


def test_block_timebase_every_1024_words_carries_last_record():
    values = [timebase_word(0, 0x5000010)] + [pack(ADDRESS, k % 8, 0x10 + k, k) for k in range(2500)]
    buffer = write_all(4096, values)
    words = buffer.words
    assert len(words) == len(values) + 3
    for block in range(3):
        word = fields(words[1024 * block])
        assert word["kind"] == TIMEBASE and word["core"] == 0 and word["payload"] & BLOCK_FLAG
        assert word["payload"] & 0x7F000000 == 0
    assert words[1024] == timebase_word(0, 0x5000000 | fields(words[1023])["time"], block=True)
    assert words[2048] == timebase_word(0, 0x5000000 | fields(words[2047])["time"], block=True)
    assert [word for index, word in enumerate(words) if index % 1024] == values


def test_block_timebase_after_epoch_restarts_upper_bits():
    values = [timebase_word(0, 0x7000001)] + [pack(ADDRESS, 0, 0x7000001, k) for k in range(1021)] \
        + [pack(EPOCH, 0, 0, 1), timebase_word(0, 0x40), pack(SYNC, 0, 0x40, 9)]
    words = write_all(4096, values).words
    assert fields(words[1023])["kind"] == EPOCH
    assert words[1024] == BLOCK_ZERO
    assert words[1025:] == [timebase_word(0, 0x40), pack(SYNC, 0, 0x40, 9)]


def test_wrap():
    values = [pack(ADDRESS, k % 8, k, k) for k in range(3000)]
    buffer = write_all(2048, values)
    image = port_image(values)
    assert len(image) == 3003
    expected = [None] * 2048
    for position, value in enumerate(image):
        expected[position % 2048] = value
    assert buffer.words == expected
    assert buffer.pointer == 3003 % 2048
    assert buffer.wrapped


TRIGGER_FREE = {"post_count": None, "pretrigger_count": 0, "enable": [1, 2, 3, 5], "match": []}
NO_FILTER = {"drop_kinds": [], "drop_cores": [], "drop_ranges": []}


def run_capture(banks, cycles, trigger=None, filter_config=None, events=(), clock_loss=None):
    buffer = capture.CaptureBuffer(1 << 16)
    unit = capture.TriggerFilter(dict(TRIGGER_FREE, **(trigger or {})), filter_config or NO_FILTER, buffer)
    for cycle, source in events:
        unit.schedule(cycle, source)
    run_merge(banks, cycles, sink=unit, clock_loss=clock_loss)
    return buffer, unit


def line_banks():
    """Core 0's records wait in its bank for core 1 while a line is asserted at cycle 20."""
    banks = {0: Bank(0), 1: Bank(1)}
    banks[0].sync(1, 100)
    banks[1].sync(1, 100)
    banks[0].address(10, 110, 0x110)
    banks[0].address(10, 120, 0x120, watermark=130)
    banks[1].watermark(10, 105)
    banks[1].address(30, 125, 0x125, watermark=140)
    banks[0].address(40, 135, 0x135)
    banks[0].address(40, 150, 0x150, watermark=160)
    banks[1].address(50, 155, 0x155, watermark=170)
    banks[0].address(70, 1100, 0x1100, watermark=1200)
    banks[1].watermark(80, 1300)
    return banks


OPENING = [BLOCK_ZERO, timebase_word(0, 100), pack(SYNC, 0, 100, 0), pack(SYNC, 1, 100, 0)]
OPENING_WORDS = len(OPENING)


def test_error_line_count_starts_past_largest_watermark():
    # W = 130 (core 0) at the assertion, so 110, 120 and 125 are written but not counted
    buffer, unit = run_capture(line_banks(), 200, trigger={"post_count": 2}, events=[(20, ERROR_LINE)])
    assert buffer.words == OPENING + [
        cause_word(TRIGGER, 1, 100, ERROR_LINE),
        pack(ADDRESS, 0, 110, 0x110), pack(ADDRESS, 0, 120, 0x120), pack(ADDRESS, 1, 125, 0x125),
        pack(ADDRESS, 0, 135, 0x135), pack(ADDRESS, 0, 150, 0x150)]
    assert unit.held


def test_host_command_count_starts_at_once():
    buffer, unit = run_capture(line_banks(), 200, trigger={"post_count": 2}, events=[(20, HOST_COMMAND)])
    assert buffer.words == OPENING + [
        cause_word(TRIGGER, 1, 100, HOST_COMMAND),
        pack(ADDRESS, 0, 110, 0x110), pack(ADDRESS, 0, 120, 0x120)]


def test_address_match_trigger_follows_record_and_counts_at_once():
    buffer, unit = run_capture(line_banks(), 200, trigger={
        "post_count": 2, "enable": [3], "match": [{"lo": 0x120, "hi": 0x120}]})
    assert buffer.words == OPENING + [
        pack(ADDRESS, 0, 110, 0x110), pack(ADDRESS, 0, 120, 0x120), cause_word(TRIGGER, 0, 120, ADDRESS_MATCH),
        pack(ADDRESS, 1, 125, 0x125), pack(ADDRESS, 0, 135, 0x135)]


def reset_banks():
    """A line at cycle 20, then a clock loss and a processor reset before W is passed."""
    banks = {0: Bank(0), 1: Bank(1)}
    banks[0].sync(1, 100, 0xA)
    banks[1].sync(1, 100, 0xB)
    banks[0].address(10, 120, 0x120, watermark=130)
    banks[1].watermark(10, 125)
    banks[0].close(44, CLOCK_LOSS)
    banks[1].close(44, CLOCK_LOSS)
    banks[0].sync(500, 50, 0xC, gap_start=130)
    banks[1].sync(510, 60, 0xD, gap_start=125)
    banks[0].watermark(600, 1000)
    banks[1].watermark(600, 1000)
    return banks


def test_line_count_starts_when_every_stream_is_closed_and_empty():
    buffer, unit = run_capture(reset_banks(), 700, trigger={"post_count": 1}, events=[(20, ERROR_LINE)],
                               clock_loss=40)
    assert buffer.words == [BLOCK_ZERO, timebase_word(0, 100), pack(SYNC, 0, 100, 0xA), pack(SYNC, 1, 100, 0xB),
                            pack(ADDRESS, 0, 120, 0x120), cause_word(TRIGGER, 0, 120, ERROR_LINE),
                            cause_word(OPEN_GAP, 1, 125, CLOCK_LOSS), cause_word(OPEN_GAP, 0, 130, CLOCK_LOSS),
                            pack(EPOCH, 0, 0, 1)]
    assert unit.held


def test_line_bound_leaves_out_watermarks_older_than_the_epoch():
    # core 1 never rejoins after the processor reset, so its watermark of 125
    # is not part of W; core 0 shows 80 after the EPOCH, and 90 starts the count
    banks = {0: Bank(0), 1: Bank(1)}
    banks[0].sync(1, 100, 0xA)
    banks[1].sync(1, 100, 0xB)
    banks[0].address(10, 120, 0x120, watermark=130)
    banks[1].watermark(10, 125)
    banks[0].close(44, CLOCK_LOSS)
    banks[1].close(44, CLOCK_LOSS)
    banks[0].sync(500, 50, 0xC, gap_start=130)
    banks[0].address(650, 60, 0x60, watermark=80)
    banks[0].address(750, 90, 0x90, watermark=95)
    banks[0].address(760, 100, 0x100, watermark=105)
    buffer = capture.CaptureBuffer(1 << 16)
    unit = capture.TriggerFilter(dict(TRIGGER_FREE, post_count=1), NO_FILTER, buffer)
    unit.schedule(700, ERROR_LINE)
    run_merge(banks, 900, sink=unit, join_timeout=50, clock_loss=40)
    trigger_at = buffer.words.index(cause_word(TRIGGER, 0, 60, ERROR_LINE))
    assert buffer.words[trigger_at + 1:] == [pack(ADDRESS, 0, 90, 0x90)]
    assert unit.held


def test_filter_drops_only_address_and_sync():
    banks = reset_banks()
    merged = run_merge(reset_banks(), 700, sink=Released(), clock_loss=40).values()
    buffer, unit = run_capture(banks, 700, filter_config={"drop_kinds": [], "drop_cores": [1],
                                                          "drop_ranges": [[0x11F, 0x121], [0xC, 0xC]]},
                               clock_loss=40)

    def dropped(value):
        record = fields(value)
        return record["kind"] in (ADDRESS, SYNC) and (record["core"] == 1 or 0x11F <= record["payload"] <= 0x121
                                                      or record["payload"] == 0xC)
    kept = [value for value in merged if not dropped(value)]
    assert buffer.words == [BLOCK_ZERO] + kept
    assert {fields(value)["kind"] for value in kept} == {TIMEBASE, SYNC, GAP, OPEN_GAP, EPOCH}
    assert any(fields(value)["kind"] == GAP and fields(value)["core"] == 1 for value in kept)


def test_filter_drop_kinds():
    merged = run_merge(reset_banks(), 700, sink=Released(), clock_loss=40).values()
    buffer, unit = run_capture(reset_banks(), 700, filter_config={"drop_kinds": [SYNC], "drop_cores": [],
                                                                   "drop_ranges": []}, clock_loss=40)
    assert buffer.words == [BLOCK_ZERO] + [value for value in merged if fields(value)["kind"] != SYNC]


def test_match_table_words_hold_bounds_and_control():
    words = capture.match_table_words([{"lo": 0x1000, "hi": 0x1FFF, "cores": [1, 3], "kinds": [ADDRESS]},
                                       {"lo": 5, "hi": 5, "kinds": [SYNC], "fire": False}])
    assert len(words) == 16
    assert words[0] == 0x00001FFF00001000
    assert words[1] == 1 << 10 | 1 << 8 | 0b1010
    assert words[2] == 0x0000000500000005
    assert words[3] == 1 << 9 | 0xFF
    assert words[4:] == [0] * 12


def test_match_entry_without_fire_counts_hits_only():
    buffer, unit = run_capture(line_banks(), 200, trigger={
        "post_count": 2, "enable": [3], "match": [{"lo": 0x120, "hi": 0x135, "fire": False}]})
    assert not any(fields(word)["kind"] == TRIGGER for word in buffer.words)
    assert unit.hits == [3, 0, 0, 0, 0, 0, 0, 0]
    assert unit.ignored == 0


def test_match_core_mask_and_kinds():
    buffer, unit = run_capture(line_banks(), 200, trigger={"enable": [3], "match": [
        {"lo": 0x110, "hi": 0x1100, "cores": [1], "kinds": [ADDRESS], "fire": False},
        {"lo": 0, "hi": 0xFFFFFFFF, "kinds": [SYNC], "fire": False},
        {"lo": 0x110, "hi": 0x1100, "cores": [0], "kinds": [SYNC]}]})
    assert unit.hits[:3] == [2, 2, 0]
    assert unit.source is None


def test_match_on_a_dropped_record_fires_after_it():
    buffer, unit = run_capture(line_banks(), 200, trigger={
        "post_count": 2, "enable": [3], "match": [{"lo": 0x120, "hi": 0x120}]},
        filter_config=dict(NO_FILTER, drop_ranges=[[0x120, 0x120]]))
    assert buffer.words == OPENING + [
        pack(ADDRESS, 0, 110, 0x110), cause_word(TRIGGER, 0, 120, ADDRESS_MATCH),
        pack(ADDRESS, 1, 125, 0x125), pack(ADDRESS, 0, 135, 0x135)]
    assert unit.dropped[0] == 1 and unit.range_dropped == [1, 0, 0, 0]


def test_later_matches_are_ignored():
    buffer, unit = run_capture(line_banks(), 200, trigger={
        "enable": [3], "match": [{"lo": 0x120, "hi": 0x150}]})
    assert [fields(word)["kind"] for word in buffer.words].count(TRIGGER) == 1
    assert unit.hits[0] == 4 and unit.ignored == 3


def test_four_ranges_count_their_own_drops():
    ranges = [[0x110, 0x110], [0x120, 0x125], [0x125, 0x135], [0x1000, 0x2000]]
    buffer, unit = run_capture(line_banks(), 200, filter_config=dict(NO_FILTER, drop_ranges=ranges))
    # 0x125 lies in ranges 1 and 2 and counts in both
    assert unit.range_dropped == [1, 2, 2, 1]
    assert unit.dropped == [4, 1, 0, 0, 0, 0, 0, 0]
    kept = [fields(word)["payload"] for word in buffer.words if fields(word)["kind"] == ADDRESS]
    assert kept == [0x150, 0x155]


def test_table_and_filter_limits():
    with pytest.raises(ScenarioError):
        run_capture(line_banks(), 10, filter_config=dict(NO_FILTER, drop_ranges=[[0, 1]] * 5))
    with pytest.raises(ScenarioError):
        run_capture(line_banks(), 10, trigger={"match": [{"lo": 0, "hi": 1}] * 9})


def test_word_that_completes_the_pretrigger_count_cannot_fire():
    # forwarded words: TIMEBASE, two SYNCs, 0x110, then 0x120 as the fifth
    match = [{"lo": 0x120, "hi": 0x135}]
    buffer, unit = run_capture(line_banks(), 200, trigger={"pretrigger_count": 5, "enable": [3], "match": match})
    assert buffer.words[OPENING_WORDS + 3] == cause_word(TRIGGER, 1, 125, ADDRESS_MATCH)
    assert unit.ignored == 1 + 1
    buffer, unit = run_capture(line_banks(), 200, trigger={"pretrigger_count": 4, "enable": [3], "match": match})
    assert buffer.words[OPENING_WORDS + 2] == cause_word(TRIGGER, 0, 120, ADDRESS_MATCH)


def test_manual_arm_mode_waits_for_the_arm_command():
    match = {"enable": [3, 5], "arm_mode": "manual", "match": [{"lo": 0x120, "hi": 0x120}, {"lo": 0x1100, "hi": 0x1100}]}
    buffer, unit = run_capture(line_banks(), 200, trigger=match, events=[(20, HOST_COMMAND)])
    assert unit.source is None and unit.ignored == 3 and unit.state == "DISARMED"
    buffer, unit = run_capture(line_banks(), 200, trigger=match, events=[(60, "arm")])
    assert unit.source == ADDRESS_MATCH and unit.trigger_key == (1100, 0) and unit.ignored == 1


def test_disarm_command():
    match = {"enable": [3], "arm_mode": "manual", "match": [{"lo": 0x120, "hi": 0x120}, {"lo": 0x1100, "hi": 0x1100}]}
    buffer, unit = run_capture(line_banks(), 200, trigger=match, events=[(5, "arm"), (20, "disarm"), (60, "arm")])
    assert unit.trigger_key == (1100, 0) and unit.ignored == 1
    # a disarm before the automatic arm cancels it, and the arm command arms at once
    automatic = dict(match, arm_mode="auto", pretrigger_count=2)
    buffer, unit = run_capture(line_banks(), 200, trigger=automatic, events=[(0, "disarm")])
    assert unit.source is None and unit.state == "DISARMED"
    buffer, unit = run_capture(line_banks(), 200, trigger=automatic, events=[(0, "disarm"), (20, "arm")])
    assert unit.trigger_key == (120, 0)


def test_commands_after_the_trigger_change_nothing():
    match = {"enable": [3], "match": [{"lo": 0x120, "hi": 0x120}]}
    buffer, unit = run_capture(line_banks(), 200, trigger=match, events=[(60, "disarm"), (70, "arm")])
    assert unit.trigger_key == (120, 0) and unit.state == "COUNTING"
