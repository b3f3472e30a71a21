"""Record format tests"""

import pytest

from eltanin_model import record

import specification as spec

TS = 0x123456789ABC


def test_constants():
    kinds = [record.KIND_ADDRESS, record.KIND_SYNC, record.KIND_TIMEBASE, record.KIND_GAP,
             record.KIND_OPEN_GAP, record.KIND_TRIGGER, record.KIND_EPOCH]
    assert kinds == list(range(7))
    causes = [record.CAUSE_OVERFLOW, record.CAUSE_BANK_FULL, record.CAUSE_STALL, record.CAUSE_CLOCK_LOSS,
              record.CAUSE_DECODE_RESET, record.CAUSE_DECODE_ERROR, record.CAUSE_FRAME_LOSS,
              record.CAUSE_BANK_UNCORRECTABLE]
    assert causes == list(range(1, 9))
    sources = [record.TRIGGER_ERROR_LINE, record.TRIGGER_WATCHDOG_LINE, record.TRIGGER_ADDRESS_MATCH,
               record.TRIGGER_ORDERED_PAIR, record.TRIGGER_HOST]
    assert sources == list(range(1, 6))


@pytest.mark.parametrize("kind", range(16))
def test_pack_bit_positions(kind):
    value = record.Record(kind, 5, 1, 0xABCDEF, 0x12345678).pack()
    assert value == (kind << 60) | (5 << 57) | (1 << 56) | (0xABCDEF << 32) | 0x12345678


def test_each_field_alone():
    assert record.Record(15, 0, 0, 0, 0).pack() == 0xF000000000000000
    assert record.Record(0, 7, 0, 0, 0).pack() == 0x0E00000000000000
    assert record.Record(0, 0, 1, 0, 0).pack() == 0x0100000000000000
    assert record.Record(0, 0, 0, 0xFFFFFF, 0).pack() == 0x00FFFFFF00000000
    assert record.Record(0, 0, 0, 0, 0xFFFFFFFF).pack() == 0x00000000FFFFFFFF


def test_unpack_round_trip():
    for value in (0, 0xFFFFFFFFFFFFFFFF, 0x2000000080000000, 0x1A5A5A5A5A5A5A5A, 0x6000000000000003):
        unpacked = record.Record.unpack(value)
        assert unpacked.pack() == value
        expected = spec.fields(value)
        assert (unpacked.kind, unpacked.core, unpacked.mark, unpacked.time24, unpacked.payload) == \
            (expected["kind"], expected["core"], expected["mark"], expected["time"], expected["payload"])


def test_address_and_sync():
    assert record.address(3, TS, 0xCAFEBABE).pack() == spec.pack(spec.ADDRESS, 3, 0x789ABC, 0xCAFEBABE)
    assert record.sync(6, TS, 0x00000010).pack() == spec.pack(spec.SYNC, 6, 0x789ABC, 0x10)


def test_parser_and_merge_timebase():
    # payload[23:0] = timestamp bits 47:24, [31:24] zero
    assert record.timebase(2, TS).pack() == spec.pack(spec.TIMEBASE, 2, 0x789ABC, 0x123456)
    assert record.timebase(0, 0xFFFFFFFFFFFF).pack() == spec.pack(spec.TIMEBASE, 0, 0xFFFFFF, 0x00FFFFFF)


def test_block_timebase():
    assert record.timebase(0, TS, block=True).pack() == spec.pack(spec.TIMEBASE, 0, 0x789ABC, 0x80123456)
    assert record.timebase(0, 0, block=True).pack() == 0x2000000080000000


def test_gap_payload_is_range_start_low_32_bits():
    assert record.gap(1, TS, 0xAB00112233).pack() == spec.pack(spec.GAP, 1, 0x789ABC, 0x00112233)


@pytest.mark.parametrize("cause", range(1, 9))
def test_open_gap_cause(cause):
    assert record.open_gap(4, TS, cause).pack() == spec.pack(spec.OPEN_GAP, 4, 0x789ABC, cause << 28)
    assert record.open_gap(4, TS, cause).pack() & 0x0FFFFFFF == 0


@pytest.mark.parametrize("source", range(1, 6))
def test_trigger_source(source):
    assert record.trigger(7, TS, source).pack() == spec.pack(spec.TRIGGER, 7, 0x789ABC, source << 28)


def test_epoch():
    assert record.epoch(1).pack() == 0x6000000000000001
    assert record.epoch(0x1234).pack() == spec.pack(spec.EPOCH, 0, 0, 0x1234)

