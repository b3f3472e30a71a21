"""Stream parser tests on hand-written streams"""

import random

import pytest

from eltanin_model.parser import StreamParser

import specification as spec
from specification import (ADDRESS, GAP, OPEN_GAP, SYNC, address_packet, cause_word, pack,
                           sync_packets, timebase_word, timestamp_packet)

CORE = 3
T0 = 0x000000FFFF00
A0 = 0x12345678


def feed(parser, data):
    return [item.pack() for item in parser.feed(bytes(data))]


def opened(timestamp=T0, address=A0):
    parser = StreamParser(CORE)
    assert feed(parser, sync_packets(address, timestamp)) == [
        timebase_word(CORE, timestamp), pack(SYNC, CORE, timestamp, address)]
    return parser


def test_sync_opens_with_timebase_then_sync():
    parser = opened()
    assert parser.watermark == T0


def test_address_low_byte_replacement():
    parser = opened()
    stream = address_packet(1, 0xAA) + address_packet(2, 0xCCBB) + address_packet(3, 0xEEDDFF) \
        + address_packet(4, 0x01020304)
    assert feed(parser, stream) == [pack(ADDRESS, CORE, T0, 0x123456AA), pack(ADDRESS, CORE, T0, 0x1234CCBB),
                                    pack(ADDRESS, CORE, T0, 0x12EEDDFF), pack(ADDRESS, CORE, T0, 0x01020304)]

    # Every bit of the replaced bytes is cleared first
    parser = opened(address=0xFFFFFFFF)
    assert feed(parser, address_packet(1, 0x00) + address_packet(3, 0x000000)) == [
        pack(ADDRESS, CORE, T0, 0xFFFFFF00), pack(ADDRESS, CORE, T0, 0xFF000000)]


def test_timestamp_replacement_clears_whole_bytes():
    parser = opened(0x000000FF80FF)
    feed(parser, timestamp_packet(2, 0x8100))
    assert parser.watermark == 0x000000FF8100


def test_timestamp_low_byte_replacement_and_no_record():
    parser = opened()
    assert feed(parser, timestamp_packet(1, 0x42)) == []
    assert parser.watermark == 0x000000FFFF42
    assert feed(parser, timestamp_packet(2, 0xFFF0) + address_packet(1, 0x01)) == \
        [pack(ADDRESS, CORE, 0x000000FFFFF0, 0x12345601)]
    assert parser.watermark == 0x000000FFFFF0


def test_timebase_before_first_record_with_new_upper_bits():
    parser = opened()
    # Carry into bit 24 with a TIMESTAMP alone writes nothing yet
    assert feed(parser, timestamp_packet(4, 0x01000005)) == []
    assert feed(parser, address_packet(1, 0x99) + address_packet(1, 0x9A)) == [
        timebase_word(CORE, 0x000001000005),
        pack(ADDRESS, CORE, 0x000005, 0x12345699),
        pack(ADDRESS, CORE, 0x000005, 0x1234569A)]
    assert spec.fields(timebase_word(CORE, 0x000001000005))["payload"] == 1


def test_timebase_after_every_sync():
    parser = opened()
    assert feed(parser, timestamp_packet(1, 0x10) + sync_packets(0xA0A0A0A0, T0 + 0x20)) == [
        timebase_word(CORE, T0 + 0x20), pack(SYNC, CORE, T0 + 0x20, 0xA0A0A0A0)]
    assert feed(parser, address_packet(1, 0x01)) == [pack(ADDRESS, CORE, T0 + 0x20, 0xA0A0A001)]


def test_overflow_closes_and_next_sync_writes_timebase_gap_sync():
    start = 0x0012_3456_789A
    parser = opened(start)
    assert feed(parser, timestamp_packet(1, 0xA0) + b"\x40") == [cause_word(OPEN_GAP, CORE, 0x3456_78A0, 1)]
    assert parser.watermark is None

    # Packets after the marker are not decoded until the next SYNC
    resume = start + 0x1000
    assert feed(parser, address_packet(2, 0x1111) + timestamp_packet(1, 0xFF)) == []
    assert feed(parser, sync_packets(0xBEEF0000, resume)) == [
        timebase_word(CORE, resume),
        pack(GAP, CORE, resume, 0x345678A0),
        pack(SYNC, CORE, resume, 0xBEEF0000)]


def test_gap_range_start_is_open_gap_timestamp_low_32_bits():
    start = 0xABCD_1234_5678
    parser = opened(start)
    assert feed(parser, b"\x40") == [cause_word(OPEN_GAP, CORE, start, 1)]
    records = feed(parser, sync_packets(1, start + 5))
    assert spec.fields(records[1]) == {"kind": GAP, "core": CORE, "mark": 0, "time": (start + 5) & 0xFFFFFF,
                                       "payload": 0x12345678}


@pytest.mark.parametrize("header", [0x01, 0x10, 0x15, 0x17, 0x20, 0x27, 0x30, 0x3B, 0x41, 0x7F, 0x80, 0xFF])
def test_reserved_header_is_decode_error(header):
    parser = opened()
    assert feed(parser, timestamp_packet(1, 0x07) + bytes((header,))) == \
        [cause_word(OPEN_GAP, CORE, T0 + 7, spec.DECODE_ERROR)]
    assert parser.watermark is None
    assert feed(parser, address_packet(1, 0x55)) == []


def test_backward_timestamp_is_decode_error():
    parser = opened()
    assert feed(parser, timestamp_packet(1, 0x80)) == []
    # 0x21 0x10 would move the timestamp from ...FF80 to ...FF10
    assert feed(parser, timestamp_packet(1, 0x10)) == [cause_word(OPEN_GAP, CORE, T0 + 0x80, spec.DECODE_ERROR)]


def test_bad_sync_inside_stream_is_decode_error():
    parser = opened()
    broken = bytes.fromhex("3A C5 5C A4 00 00 00 00 26 00 00 00 00 00 00")
    assert feed(parser, broken)[:1] == [cause_word(OPEN_GAP, CORE, T0, spec.DECODE_ERROR)]

    parser = opened()
    no_timestamp = spec.SYNC_PATTERN + bytes(4) + timestamp_packet(5, T0 + 1) + b"\x00"
    assert feed(parser, no_timestamp)[:1] == [cause_word(OPEN_GAP, CORE, T0, spec.DECODE_ERROR)]


@pytest.mark.parametrize("offset", range(0, 23))
def test_hunt_finds_sync_at_any_offset(offset):
    rng = random.Random(offset)
    junk = bytes(rng.choice([b for b in range(256) if b != 0x3A]) for _ in range(offset))
    parser = StreamParser(CORE)
    assert feed(parser, junk + sync_packets(A0, T0) + address_packet(1, 0x01)) == [
        timebase_word(CORE, T0), pack(SYNC, CORE, T0, A0), pack(ADDRESS, CORE, T0, 0x12345601)]


def test_hunt_needs_full_timestamp_header_eight_bytes_on():
    # A pattern whose byte 8 is not 0x26 is passed over
    fake = spec.SYNC_PATTERN + bytes(4) + b"\x25" + bytes(6)
    parser = StreamParser(CORE)
    assert feed(parser, fake + sync_packets(A0, T0)) == [timebase_word(CORE, T0), pack(SYNC, CORE, T0, A0)]


def test_hunt_ignores_records_before_first_sync():
    parser = StreamParser(CORE)
    assert feed(parser, address_packet(1, 0x11) + timestamp_packet(1, 0x22) + b"\x40") == []
    assert parser.watermark is None


@pytest.mark.parametrize("split", range(1, 15))
def test_sync_split_across_frames(split):
    # 15-byte frames with the SYNC starting so that `split` of its bytes fall into the first frame
    parser = opened()
    stream = address_packet(1, 0x01) + bytes(13) + bytes(15 - split) + sync_packets(0x0BADF00D, T0 + 0x40) \
        + address_packet(1, 0x02)
    stream += bytes(-len(stream) % 15)
    records = []
    for start in range(0, len(stream), 15):
        records += feed(parser, stream[start:start + 15])
    assert records == [pack(ADDRESS, CORE, T0, 0x12345601), timebase_word(CORE, T0 + 0x40),
                       pack(SYNC, CORE, T0 + 0x40, 0x0BADF00D), pack(ADDRESS, CORE, T0 + 0x40, 0x0BADF002)]


def test_byte_by_byte_feed_gives_same_records():
    stream = bytes(3) + sync_packets(A0, T0) + address_packet(2, 0xBEEF) + timestamp_packet(4, 0x01010203) \
        + address_packet(4, 0xFFFFFFFF) + b"\x40" + bytes(5) + sync_packets(7, T0 + 0x20000) \
        + timestamp_packet(4, 0x02000000) + address_packet(1, 3)
    whole = feed(StreamParser(CORE), stream)
    parser = StreamParser(CORE)
    pieces = []
    for value in stream:
        pieces += feed(parser, bytes((value,)))
    assert pieces == whole
    assert [spec.fields(item)["kind"] for item in whole] == [2, SYNC, ADDRESS, 2, ADDRESS, OPEN_GAP, 2, GAP, SYNC,
                                                             2, ADDRESS]


def test_close_request():
    parser = opened()
    assert [item.pack() for item in parser.close(spec.CLOCK_LOSS)] == [cause_word(OPEN_GAP, CORE, T0,
                                                                                  spec.CLOCK_LOSS)]
    assert parser.watermark is None
    # A closed or hunting stream writes nothing on a close request
    assert parser.close(spec.FRAME_LOSS) == []
    assert StreamParser(CORE).close(spec.DECODE_RESET) == []


def test_watermark_is_largest_timestamp_seen():
    parser = opened()
    feed(parser, timestamp_packet(1, 0x05) + timestamp_packet(4, 0x01000300))
    assert parser.watermark == 0x000001000300


def test_resync_timestamp_may_go_back():
    # The full TIMESTAMP after a SYNC found by hunting is taken without the backward check
    parser = opened(0x5000)
    assert feed(parser, b"\x40") == [cause_word(OPEN_GAP, CORE, 0x5000, 1)]
    assert feed(parser, sync_packets(A0, 0x0200)) == [timebase_word(CORE, 0x0200), pack(GAP, CORE, 0x0200, 0x5000),
                                                      pack(SYNC, CORE, 0x0200, A0)]
