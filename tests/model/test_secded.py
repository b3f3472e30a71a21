"""SECDED(72,64) tests"""

import random

import pytest

from eltanin_model import secded

import specification as spec

SAMPLES = [0, 1, 0x8000000000000000, 0xFFFFFFFFFFFFFFFF, 0x0123456789ABCDEF, 0xDEADBEEFCAFEF00D,
           0x5555555555555555] + [random.Random(7).getrandbits(64) for _ in range(4)]


def word(data):
    return spec.check_bits(data) << 64 | data


def test_column_table_from_rule():
    # Check the rule against the specification's printed table
    assert len(spec.COLUMNS) == 64 and len(set(spec.COLUMNS)) == 64
    assert spec.COLUMNS[:8] == [0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19]
    assert spec.COLUMNS[55] == 0xE0
    assert spec.COLUMNS[56:] == [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57]
    assert list(secded.COLUMNS) == spec.COLUMNS


def test_check_masks_of_the_specification():
    masks = [0xDF04225844B12CB7, 0xEF0844A88952555B, 0xF710893112649A6D, 0x7B2111C22388E38E,
             0xBD421E043C0F03F0, 0x3E83E007C00FFC00, 0xC0FC0007FFF00000, 0x00FFFFF800000000]
    for bit, mask in enumerate(masks):
        expected = sum(1 << i for i in range(64) if spec.COLUMNS[i] >> bit & 1)
        assert mask == expected, f"c[{bit}]"


@pytest.mark.parametrize("data, check", [
    (0x0000000000000000, 0x00),
    (0x0000000000000001, 0x07),
    (0x8000000000000000, 0x57),
    (0x8000000000000001, 0x50),
    (0x0123456789ABCDEF, 0x42),
    (0xFFFFFFFFFFFFFFFF, 0xD8),
    # Worked by hand from the columns
    (0x0000000000000003, 0x07 ^ 0x0B),
    (0x0100000000000000, 0x1F),
    (0x0000000000000400, 0x23),
    (0x0000000100000000, 0x64),
])
def test_check_vectors(data, check):
    assert spec.check_bits(data) == check
    assert secded.encode(data) == check


def test_encode_matches_rule_on_random_words():
    rng = random.Random(3)
    for _ in range(2000):
        data = rng.getrandbits(64)
        assert secded.encode(data) == spec.check_bits(data)


def test_word_layout():
    for data in SAMPLES:
        assert secded.word(data) == word(data)


def test_clean_words_decode_ok():
    for data in SAMPLES:
        assert secded.decode(word(data)) == (data, "ok")


def test_every_single_bit_error_is_corrected():
    for data in SAMPLES:
        stored = word(data)
        for bit in range(72):
            result = secded.decode(stored ^ (1 << bit))
            assert result == (data, "corrected"), f"data {data:016x} bit {bit}"


def test_every_double_bit_error_of_a_sample_is_detected():
    for data in SAMPLES[:4]:
        stored = word(data)
        for first in range(72):
            for second in range(first + 1, 72):
                status = secded.decode(stored ^ (1 << first) ^ (1 << second))[1]
                assert status == "uncorrectable", f"data {data:016x} bits {first} {second}"


def test_other_odd_syndromes_are_uncorrectable():
    # Weight-5 syndromes that are not data columns, made by flipping check bits
    others = [v for v in range(256) if spec.weight(v) == 5 and v not in spec.COLUMNS]
    assert len(others) == 56 - 8
    for syndrome in others:
        assert secded.decode(word(0x0123456789ABCDEF) ^ (syndrome << 64))[1] == "uncorrectable"
    for syndrome in (0x7F, 0xFE, 0xFF, 0x03):
        assert secded.decode(word(0) ^ (syndrome << 64))[1] == "uncorrectable"
