"""Merge tests on hand-built bank inputs"""

import specification as spec
from specification import (ADDRESS, CLOCK_LOSS, EPOCH, FRAME_LOSS, GAP, OPEN_GAP, OVERFLOW_CAUSE, STALL, SYNC,
                           TIMEBASE, cause_word, fields, pack, timebase_word)
from streams import Bank, run_merge


def key_order(banks):
    """Released words by the release rule: key order, ties by core, then emission order."""
    written = []
    for core, bank in banks.items():
        for sequence, (timestamp, word) in enumerate(bank.written):
            written.append((timestamp, core, sequence, word))
    written.sort()
    out = []
    upper = None
    for timestamp, core, _, word in written:
        if upper is None or timestamp >> 24 != upper:
            out.append(timebase_word(core, timestamp))
            upper = timestamp >> 24
        out.append(word)
    return out


def released_cycle(sink, word):
    return next(cycle for cycle, value, _ in sink.words if value == word)


def kinds(values):
    return [fields(value)["kind"] for value in values]


def test_key_order_ties_by_core_and_merge_timebase():
    base = 0xFFFFF0
    banks = {core: Bank(core) for core in (0, 1, 2, 5)}
    banks[0].sync(2, base, 0xA0)
    for cycle, timestamp in ((7, base + 5), (7, base + 5), (12, base + 10), (20, 0x1000003), (25, 0x1000010)):
        banks[0].address(cycle, timestamp, timestamp ^ 0xA000)
    banks[1].sync(30, base, 0xB0)
    for cycle, timestamp in ((31, base + 3), (32, base + 5), (33, 0x1000000), (34, 0x1000003)):
        banks[1].address(cycle, timestamp, timestamp ^ 0xB000)
    banks[2].sync(60, base + 2, 0xC0)
    for cycle, timestamp in ((61, base + 5), (61, base + 5), (62, 0x1000010)):
        banks[2].address(cycle, timestamp, timestamp ^ 0xC000)
    banks[5].sync(10, base + 1, 0xF0)
    for cycle, timestamp in ((90, base + 4), (90, 0x1000003), (91, 0x1000003)):
        banks[5].address(cycle, timestamp, timestamp ^ 0xF000)
    for bank in banks.values():
        bank.watermark(200, 0x2000000)

    sink = run_merge(banks, 260)
    expected = key_order(banks)
    assert sink.values() == expected

    # Exactly two merge TIMEBASEs: the first word and the carry into bit 24
    timebases = [fields(value) for value in sink.values() if fields(value)["kind"] == TIMEBASE]
    assert [(item["core"], item["time"], item["payload"]) for item in timebases] == \
        [(0, base, 0), (1, 0x000000, 1)]

    # Nothing before the last stream has joined
    assert min(cycle for cycle, _, _ in sink.words) >= 60


def test_timestamps_reported_to_sink_are_full_keys():
    banks = {0: Bank(0), 1: Bank(1)}
    banks[0].sync(1, 0x0ABCDEF00000)
    banks[1].sync(1, 0x0ABCDEF00001)
    banks[0].watermark(5, 0x0ABCDEF00010)
    banks[1].watermark(5, 0x0ABCDEF00010)
    sink = run_merge(banks, 20)
    assert [timestamp for _, _, timestamp in sink.words] == [0x0ABCDEF00000] * 2 + [0x0ABCDEF00001]


def test_live_watermark_holds_back_and_ties_go_by_core():
    banks = {0: Bank(0), 1: Bank(1)}
    banks[0].sync(1, 100)
    banks[1].sync(1, 100)
    banks[0].address(5, 200, 0x200)
    banks[1].watermark(50, 199)
    banks[1].watermark(100, 200)
    banks[1].address(120, 300, 0x300)
    banks[0].watermark(200, 300)
    banks[0].watermark(250, 301)
    banks[0].watermark(300, 1000)
    banks[1].watermark(300, 1000)
    sink = run_merge(banks, 320)
    assert sink.values() == key_order(banks)

    # {wm 200, core 1} is above {200, core 0} but {wm 300, core 0} is below {300, core 1}
    assert 100 <= released_cycle(sink, pack(ADDRESS, 0, 200, 0x200)) < 110
    assert 250 <= released_cycle(sink, pack(ADDRESS, 1, 300, 0x300)) < 260


def test_join_wait_holds_until_every_stream_is_live():
    banks = {core: Bank(core) for core in (0, 1, 2)}
    banks[0].sync(5, 100)
    banks[0].address(6, 150, 0x150)
    banks[1].sync(50, 120)
    banks[2].sync(300, 90)
    for bank in banks.values():
        bank.watermark(400, 1000)
    sink = run_merge(banks, 420)
    assert sink.values() == key_order(banks)
    assert min(cycle for cycle, _, _ in sink.words) >= 300


def test_join_timeout_releases_without_the_missing_stream():
    banks = {0: Bank(0), 1: Bank(1)}
    banks[0].sync(5, 100)
    banks[0].address(10, 150, 0x150)
    banks[0].watermark(200, 400)
    sink = run_merge(banks, 250, join_timeout=100)
    assert sink.values() == [timebase_word(0, 100), pack(SYNC, 0, 100, 0), pack(ADDRESS, 0, 150, 0x150)]
    assert min(cycle for cycle, _, _ in sink.words) >= 100


def late_joiner(sync_timestamp):
    banks = {0: Bank(0), 1: Bank(1)}
    banks[0].sync(5, 100)
    banks[0].address(10, 150, 0x150)
    banks[0].watermark(200, 400)
    banks[0].address(320, 450, 0x450, watermark=600)
    banks[0].watermark(400, 5000)
    banks[1].sync(300, sync_timestamp, 0xA)
    banks[1].address(310, 500, 0x500)
    banks[1].watermark(400, 5000)
    return run_merge(banks, 450, join_timeout=100)


def test_late_stream_after_join_timeout_rejoins_with_gap():
    # GAP keyed at max({300, 1}, release key {150, 0}), payload 0 since no OPEN_GAP was released
    sink = late_joiner(300)
    assert sink.values() == [timebase_word(0, 100), pack(SYNC, 0, 100, 0), pack(ADDRESS, 0, 150, 0x150),
                             pack(GAP, 1, 300, 0), pack(SYNC, 1, 300, 0xA),
                             pack(ADDRESS, 0, 450, 0x450), pack(ADDRESS, 1, 500, 0x500)]


def test_late_stream_below_release_key_is_discarded():
    sink = late_joiner(120)
    others = [value for value in sink.values() if fields(value)["kind"] != GAP]
    assert others == [timebase_word(0, 100), pack(SYNC, 0, 100, 0), pack(ADDRESS, 0, 150, 0x150),
                      pack(ADDRESS, 0, 450, 0x450), pack(ADDRESS, 1, 500, 0x500)]


def stalled(stall_limit=100):
    """Core 0 goes silent after cycle 10 while core 1 keeps time."""
    banks = {0: Bank(0), 1: Bank(1)}
    banks[0].sync(1, 100)
    banks[1].sync(1, 100)
    banks[0].address(10, 110, 0x110, watermark=120)
    for cycle in range(20, 601, 10):
        if cycle == 50:
            banks[1].address(50, 140, 0x140, watermark=150)
        elif cycle == 200:
            banks[1].address(200, 290, 0x290, watermark=300)
        else:
            banks[1].watermark(cycle, 100 + cycle)
    return banks


HEAD = [timebase_word(0, 100), pack(SYNC, 0, 100, 0), pack(SYNC, 1, 100, 0), pack(ADDRESS, 0, 110, 0x110),
        cause_word(OPEN_GAP, 0, 120, STALL), pack(ADDRESS, 1, 140, 0x140), pack(ADDRESS, 1, 290, 0x290)]


def finish(banks):
    # Keep every stream's watermark moving so that no second stall happens
    for bank in banks.values():
        for cycle in range(bank.items[-1][0] + 10, 700, 50):
            bank.watermark(cycle, 5000 + cycle)
    return run_merge(banks, 700, stall_limit=100)


def test_stall_close_and_rejoin_above_release_key():
    banks = stalled()
    banks[0].address(400, 700, 0x700)
    sink = finish(banks)
    assert sink.values() == HEAD + [pack(GAP, 0, 700, 120), pack(ADDRESS, 0, 700, 0x700)]
    assert released_cycle(sink, cause_word(OPEN_GAP, 0, 120, STALL)) >= 10 + 100


def test_stall_rejoin_below_release_key_takes_release_key_and_discards():
    banks = stalled()
    banks[0].address(400, 200, 0x200)
    banks[0].address(405, 800, 0x800)
    sink = finish(banks)
    assert sink.values() == HEAD + [pack(GAP, 0, 290, 120), pack(ADDRESS, 0, 800, 0x800)]


def test_parser_open_gap_on_stalled_stream_is_not_released():
    banks = stalled()
    banks[0].close(300, FRAME_LOSS)
    banks[0].sync(400, 700, 0xB, gap_start=120)
    sink = finish(banks)
    assert sink.values() == HEAD + [pack(GAP, 0, 700, 120), pack(SYNC, 0, 700, 0xB)]


def test_open_gap_below_release_key_takes_release_key():
    banks = stalled()
    banks[0].address(400, 200, 0x200)
    banks[0].close(402, OVERFLOW_CAUSE)
    banks[0].sync(450, 900, 0xC, gap_start=200)
    sink = finish(banks)
    tail = sink.values()[len(HEAD):]
    assert tail[0] == pack(GAP, 0, 290, 120)
    assert tail[1] == cause_word(OPEN_GAP, 0, 290, OVERFLOW_CAUSE)
    assert kinds(tail[2:]) == [GAP, SYNC]


def test_stall_waits_for_an_empty_bank():
    # Core 0's record is held by core 1 for longer than the stall limit, then core 0 moves on
    banks = {0: Bank(0), 1: Bank(1)}
    banks[0].sync(1, 100)
    banks[1].sync(1, 100)
    banks[0].address(10, 500, 0x500)
    for cycle in range(10, 200, 10):
        banks[1].watermark(cycle, 100 + cycle // 10)
    banks[0].address(150, 600, 0x600, watermark=700)
    for step, cycle in enumerate(range(200, 501, 50)):
        banks[0].watermark(cycle, 800 + 100 * step)
        banks[1].watermark(cycle, 900 + 100 * step)
    sink = run_merge(banks, 520, stall_limit=100)
    assert sink.values() == [timebase_word(0, 100), pack(SYNC, 0, 100, 0), pack(SYNC, 1, 100, 0),
                             pack(ADDRESS, 0, 500, 0x500), pack(ADDRESS, 0, 600, 0x600)]


def clock_loss_banks(resume0, resume1, extra=None):
    banks = {0: Bank(0), 1: Bank(1)}
    banks[0].sync(1, 0x100000, 0xA)
    banks[0].address(10, 0x100010, 0x10, watermark=0x100020)
    banks[1].sync(1, 0x100005, 0xB)
    banks[1].address(10, 0x100015, 0x15, watermark=0x100030)
    banks[0].close(104, CLOCK_LOSS)
    banks[1].close(104, CLOCK_LOSS)
    banks[0].sync(1000, resume0, 0xC, gap_start=0x100020)
    if extra is not None:
        banks[0].address(1001, *extra)
    banks[1].sync(1010, resume1, 0xD, gap_start=0x100030)
    banks[0].watermark(1100, resume0 + 0x1000)
    banks[1].watermark(1100, resume0 + 0x1000)
    return banks


BEFORE_LOSS = [timebase_word(0, 0x100000), pack(SYNC, 0, 0x100000, 0xA), pack(SYNC, 1, 0x100005, 0xB),
               pack(ADDRESS, 0, 0x100010, 0x10), pack(ADDRESS, 1, 0x100015, 0x15),
               cause_word(OPEN_GAP, 0, 0x100020, CLOCK_LOSS), cause_word(OPEN_GAP, 1, 0x100030, CLOCK_LOSS)]


def test_epoch_after_clock_loss_and_processor_reset():
    banks = clock_loss_banks(600, 610, extra=(700, 0x700))
    sink = run_merge(banks, 1200, clock_loss=100)
    assert sink.values() == BEFORE_LOSS + [
        pack(EPOCH, 0, 0, 1), timebase_word(0, 600),
        pack(GAP, 0, 600, 0x100020), pack(SYNC, 0, 600, 0xC),
        pack(GAP, 1, 610, 0x100030), pack(SYNC, 1, 610, 0xD),
        pack(ADDRESS, 0, 700, 0x700)]

    # The new join holds everything after the EPOCH until core 1 is back
    assert released_cycle(sink, pack(GAP, 0, 600, 0x100020)) >= 1010


def test_no_epoch_when_timestamps_go_on():
    banks = clock_loss_banks(0x100100, 0x100110)
    sink = run_merge(banks, 1200, clock_loss=100)
    assert sink.values() == BEFORE_LOSS + [
        pack(GAP, 0, 0x100100, 0x100020), pack(SYNC, 0, 0x100100, 0xC),
        pack(GAP, 1, 0x100110, 0x100030), pack(SYNC, 1, 0x100110, 0xD)]


def test_join_wait_after_drain():
    # Core 1 returns later but with a lower key, so the join wait must hold core 0 back
    banks = clock_loss_banks(0x100200, 0x100100, extra=(0x100300, 0xE))
    sink = run_merge(banks, 1200, clock_loss=100)
    assert sink.values() == BEFORE_LOSS + [
        pack(GAP, 1, 0x100100, 0x100030), pack(SYNC, 1, 0x100100, 0xD),
        pack(GAP, 0, 0x100200, 0x100020), pack(SYNC, 0, 0x100200, 0xC),
        pack(ADDRESS, 0, 0x100300, 0xE)]


def test_released_timestamps_never_decrease():
    banks = stalled()
    banks[0].address(400, 200, 0x200)
    banks[0].address(405, 800, 0x800)
    sink = finish(banks)
    stamps = [timestamp for _, _, timestamp in sink.words]
    assert stamps == sorted(stamps)
    assert spec.fields(sink.values()[-1])["kind"] == ADDRESS
