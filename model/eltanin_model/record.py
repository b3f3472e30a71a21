"""64-bit record format."""

from dataclasses import dataclass

KIND_ADDRESS = 0
KIND_SYNC = 1
KIND_TIMEBASE = 2
KIND_GAP = 3
KIND_OPEN_GAP = 4
KIND_TRIGGER = 5
KIND_EPOCH = 6

KIND_NAMES = {
    KIND_ADDRESS: "ADDRESS",
    KIND_SYNC: "SYNC",
    KIND_TIMEBASE: "TIMEBASE",
    KIND_GAP: "GAP",
    KIND_OPEN_GAP: "OPEN_GAP",
    KIND_TRIGGER: "TRIGGER",
    KIND_EPOCH: "EPOCH",
}

CAUSE_OVERFLOW = 1
CAUSE_BANK_FULL = 2
CAUSE_STALL = 3
CAUSE_CLOCK_LOSS = 4
CAUSE_DECODE_RESET = 5
CAUSE_DECODE_ERROR = 6
CAUSE_FRAME_LOSS = 7
CAUSE_BANK_UNCORRECTABLE = 8

CAUSE_NAMES = {
    CAUSE_OVERFLOW: "OVERFLOW",
    CAUSE_BANK_FULL: "BANK_FULL",
    CAUSE_STALL: "STALL",
    CAUSE_CLOCK_LOSS: "CLOCK_LOSS",
    CAUSE_DECODE_RESET: "DECODE_RESET",
    CAUSE_DECODE_ERROR: "DECODE_ERROR",
    CAUSE_FRAME_LOSS: "FRAME_LOSS",
    CAUSE_BANK_UNCORRECTABLE: "BANK_UNCORRECTABLE",
}

TRIGGER_ERROR_LINE = 1
TRIGGER_WATCHDOG_LINE = 2
TRIGGER_ADDRESS_MATCH = 3
TRIGGER_ORDERED_PAIR = 4
TRIGGER_HOST = 5

TIME_MASK = (1 << 24) - 1
TIMESTAMP_MASK = (1 << 48) - 1
BLOCK_TIMEBASE_FLAG = 1 << 31


@dataclass(frozen=True, slots=True)
class Record:
    kind: int
    core: int
    mark: int
    time24: int
    payload: int

    def pack(self):
        if not (0 <= self.kind < 16 and 0 <= self.core < 8 and self.mark in (0, 1)
                and 0 <= self.time24 <= TIME_MASK and 0 <= self.payload < (1 << 32)):
            raise ValueError(f"record field out of range: {self!r}")
        return ((self.kind << 60) | (self.core << 57) | (self.mark << 56)
                | (self.time24 << 32) | self.payload)

    @classmethod
    def unpack(cls, value):
        if not 0 <= value < (1 << 64):
            raise ValueError("record must be a 64-bit unsigned value")
        return cls((value >> 60) & 0xF, (value >> 57) & 0x7, (value >> 56) & 1,
                   (value >> 32) & TIME_MASK, value & 0xFFFFFFFF)

    @property
    def cause(self):
        return self.payload >> 28

    def __str__(self):
        name = KIND_NAMES.get(self.kind, f"KIND{self.kind}")
        text = f"{name:8s} core {self.core} time {self.time24:06x} payload {self.payload:08x}"
        if self.kind == KIND_OPEN_GAP:
            text += f" ({CAUSE_NAMES.get(self.cause, 'cause %d' % self.cause)})"
        if self.mark:
            text += " marked"
        return text


# Record constructors from a 48-bit timestamp

def address(core, timestamp, value):
    return Record(KIND_ADDRESS, core, 0, timestamp & TIME_MASK, value & 0xFFFFFFFF)


def sync(core, timestamp, value):
    return Record(KIND_SYNC, core, 0, timestamp & TIME_MASK, value & 0xFFFFFFFF)


def timebase(core, timestamp, block=False):
    payload = (timestamp >> 24) & TIME_MASK
    if block:
        payload |= BLOCK_TIMEBASE_FLAG
    return Record(KIND_TIMEBASE, core, 0, timestamp & TIME_MASK, payload)


def gap(core, timestamp, range_start):
    return Record(KIND_GAP, core, 0, timestamp & TIME_MASK, range_start & 0xFFFFFFFF)


def open_gap(core, timestamp, cause):
    return Record(KIND_OPEN_GAP, core, 0, timestamp & TIME_MASK, (cause & 0xF) << 28)


def trigger(core, timestamp, source):
    return Record(KIND_TRIGGER, core, 0, timestamp & TIME_MASK, (source & 0xF) << 28)


def epoch(number):
    return Record(KIND_EPOCH, 0, 0, 0, number & 0xFFFFFFFF)
