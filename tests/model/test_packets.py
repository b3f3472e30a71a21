"""Packet encoder tests"""

import random

import pytest

from eltanin_model import packets

import specification as spec


def fewest_bytes(previous, new, width):
    old, now = previous.to_bytes(width, "little"), new.to_bytes(width, "little")
    differing = [index for index in range(width) if old[index] != now[index]]
    return max(differing) + 1 if differing else 1


@pytest.mark.parametrize("previous, new, expected", [
    (0x12345678, 0x123456AA, bytes.fromhex("11AA")),
    (0x12345678, 0x1234CCBB, bytes.fromhex("12BBCC")),
    (0x12345678, 0x12DD5678, bytes.fromhex("13 78 56 DD")),
    (0x12345678, 0x92345678, bytes.fromhex("1478563492")),
    (0x12345678, 0x12345678, bytes.fromhex("1178")),
])
def test_address_examples(previous, new, expected):
    assert packets.address(previous, new) == expected


def test_address_fewest_low_bytes_little_endian():
    rng = random.Random(5)
    for _ in range(3000):
        previous = rng.getrandbits(32)
        new = previous ^ (rng.getrandbits(32) >> rng.randrange(32))
        count = fewest_bytes(previous, new, 4)
        assert packets.address(previous, new) == spec.address_packet(count, new)


@pytest.mark.parametrize("previous, new, expected", [
    (0x000000001000, 0x000000001001, bytes.fromhex("2101")),
    (0x000000001000, 0x000000002005, bytes.fromhex("220520")),
    (0x000000FFFFF0, 0x000001000005, bytes.fromhex("24 05 00 00 01")),
    (0x000000000000, 0xAABBCCDDEEFF, bytes.fromhex("26FFEEDDCCBBAA")),
])
def test_timestamp_examples(previous, new, expected):
    assert packets.timestamp(previous, new) == expected


def test_timestamp_fewest_low_bytes_little_endian():
    rng = random.Random(6)
    for _ in range(3000):
        previous = rng.getrandbits(48)
        new = previous + (rng.getrandbits(48) >> rng.randrange(48))
        new &= (1 << 48) - 1
        count = fewest_bytes(previous, new, 6)
        assert packets.timestamp(previous, new) == spec.timestamp_packet(count, new)


def test_sync_is_fifteen_bytes():
    data = packets.sync(0x80001234, 0x0000DEADBEEF)
    assert data == bytes.fromhex("3A C5 5C A3 34 12 00 80 26 EF BE AD DE 00 00")
    assert len(data) == 15


def test_single_byte_packets():
    assert packets.overflow() == b"\x40"
    assert packets.pad() == b"\x00"


@pytest.mark.parametrize("header, length", [(0x00, 1), (0x40, 1), (0x3A, 8)]
                         + [(0x10 + n, 1 + n) for n in range(1, 5)]
                         + [(0x20 + n, 1 + n) for n in range(1, 7)])
def test_lengths(header, length):
    assert packets.length(header) == length
    assert length <= 8


def test_no_packet_longer_than_eight_bytes():
    rng = random.Random(8)
    for _ in range(500):
        previous, new = rng.getrandbits(48), rng.getrandbits(48)
        assert len(packets.timestamp(previous, max(previous, new))) <= 8
        assert len(packets.address(previous & 0xFFFFFFFF, new & 0xFFFFFFFF)) <= 8
