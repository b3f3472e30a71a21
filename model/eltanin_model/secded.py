"""SECDED(72,64) Hsiao code of the stored words."""

DATA_BITS = 64
CHECK_BITS = 8

# Build the column table
_WEIGHT3 = [v for v in range(256) if bin(v).count("1") == 3]
_WEIGHT5 = [v for v in range(256) if bin(v).count("1") == 5]
COLUMNS = tuple(_WEIGHT3 + _WEIGHT5[:8])
_COLUMN_TO_BIT = {column: bit for bit, column in enumerate(COLUMNS)}

# Precompute per-byte partial checks so encode is eight table lookups
_BYTE_TABLES = []
for _byte_index in range(8):
    _table = []
    for _value in range(256):
        _check = 0
        for _bit in range(8):
            if (_value >> _bit) & 1:
                _check ^= COLUMNS[8 * _byte_index + _bit]
        _table.append(_check)
    _BYTE_TABLES.append(tuple(_table))

STATUS_OK = "ok"
STATUS_CORRECTED = "corrected"
STATUS_UNCORRECTABLE = "uncorrectable"


def encode(data64):
    """Return the 8 check bits of a 64-bit data word."""
    if not 0 <= data64 < (1 << 64):
        raise ValueError("data must be a 64-bit unsigned value")
    check = 0
    for byte_index in range(8):
        check ^= _BYTE_TABLES[byte_index][(data64 >> (8 * byte_index)) & 0xFF]
    return check


def word(data64):
    """Return the 72-bit stored word: check bits in 71:64, data in 63:0."""
    return (encode(data64) << 64) | data64


def decode(word72):
    """Decode a 72-bit word. Return (data64, status)."""
    if not 0 <= word72 < (1 << 72):
        raise ValueError("word must be a 72-bit unsigned value")
    data = word72 & ((1 << 64) - 1)
    stored = word72 >> 64
    syndrome = encode(data) ^ stored
    if syndrome == 0:
        return data, STATUS_OK
    if syndrome in _COLUMN_TO_BIT:
        return data ^ (1 << _COLUMN_TO_BIT[syndrome]), STATUS_CORRECTED
    if bin(syndrome).count("1") == 1:
        return data, STATUS_CORRECTED
    return data, STATUS_UNCORRECTABLE
