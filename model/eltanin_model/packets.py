"""Packet encoder of the per-core byte stream."""

PAD = 0x00
ADDRESS_BASE = 0x10
TIMESTAMP_BASE = 0x20
OVERFLOW = 0x40
SYNC_PATTERN = bytes((0x3A, 0xC5, 0x5C, 0xA3))
SYNC_LENGTH = 8
FULL_TIMESTAMP_HEADER = 0x26
SYNC_WITH_TIMESTAMP = 15
MAX_PACKET = 8


def _low_bytes(previous, new, width):
    count = 1
    while count < width and (new >> (8 * count)) != (previous >> (8 * count)):
        count += 1
    return count


def address(previous, new):
    """ADDRESS packet carrying the fewest low bytes that turn previous into new."""
    previous &= 0xFFFFFFFF
    new &= 0xFFFFFFFF
    count = _low_bytes(previous, new, 4)
    return bytes((ADDRESS_BASE + count,)) + new.to_bytes(4, "little")[:count]


def timestamp(previous, new):
    """TIMESTAMP packet carrying the fewest low bytes that turn previous into new.

    A new value below previous still encodes, and the parser then reports a
    decode error, which is how error cases are built.
    """
    previous &= (1 << 48) - 1
    new &= (1 << 48) - 1
    count = _low_bytes(previous, new, 6)
    return bytes((TIMESTAMP_BASE + count,)) + new.to_bytes(6, "little")[:count]


def full_timestamp(value):
    return bytes((FULL_TIMESTAMP_HEADER,)) + (value & ((1 << 48) - 1)).to_bytes(6, "little")


def sync(address_value, timestamp_value):
    """SYNC packet and the full TIMESTAMP that must follow it (15 bytes)."""
    return SYNC_PATTERN + (address_value & 0xFFFFFFFF).to_bytes(4, "little") \
        + full_timestamp(timestamp_value)


def overflow():
    return bytes((OVERFLOW,))


def pad():
    return bytes((PAD,))


def length(header):
    """Packet length for a header byte, or None for a reserved header."""
    if header == PAD or header == OVERFLOW:
        return 1
    if 0x11 <= header <= 0x14:
        return 1 + (header & 7)
    if 0x21 <= header <= 0x26:
        return 1 + (header & 7)
    if header == SYNC_PATTERN[0]:
        return SYNC_LENGTH
    return None
