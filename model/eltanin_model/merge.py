"""Timestamp merge: release rule, join wait, stall, rejoin, discard and epoch."""

from collections import deque
from dataclasses import dataclass

from .record import (KIND_ADDRESS, KIND_SYNC, KIND_TIMEBASE, KIND_GAP, KIND_OPEN_GAP,
                     CAUSE_STALL, Record, TIME_MASK, timebase, gap, open_gap, epoch)
from .scenario import BANK_ENTRIES, BANK_RESERVE, ScenarioError

DISABLED = "DISABLED"
WAIT_JOIN = "WAIT_JOIN"
LIVE = "LIVE"
CLOSED = "CLOSED"
STALLED = "STALLED"

# Bank margin kept free so that no scenario comes near the BANK_FULL decision
BANK_MARGIN = 64


@dataclass(frozen=True)
class Timing:
    """Latency assumptions, in decode cycles, under which a decision is taken."""
    name: str
    frame_latency: int          # last frame edge to records and watermark visible at the bank head
    close_latency: int          # close request to OPEN_GAP visible at the bank head
    event_latency: int          # external line or host command to the trigger unit
    clock_loss_latency: int     # last trace-clock edge to the close requests
    release_period: float       # decode cycles per released word
    end_margin: int             # cycles before the compare time that a word must be released by


NOMINAL = Timing("nominal", 24, 4, 8, 64, 1.0, 40)
BOUNDS = (
    Timing("fast", 8, 2, 2, 61, 1.0, 10),
    Timing("slow", 80, 12, 40, 120, 1.25, 150),
    Timing("fast frames, slow events", 8, 2, 40, 120, 1.0, 10),
    Timing("slow frames, fast events", 80, 12, 2, 61, 1.25, 150),
)


class _Entry:
    __slots__ = ("record", "timestamp", "stall")

    def __init__(self, record, timestamp=None, stall=False):
        self.record = record
        self.timestamp = timestamp
        self.stall = stall


class _Stream:
    def __init__(self, core, enabled):
        self.core = core
        self.enabled = enabled
        self.state = WAIT_JOIN if enabled else DISABLED
        self.pending = deque()
        self.bank = deque()
        self.upper = 0
        self.watermark = None
        self.watermark_cycle = 0
        self.rejoined = False
        self.stall_start = 0
        self.stall_pending = False
        self.discards = 0
        self.stall_closes = 0
        self.peak_level = 0

    def key(self, entry):
        if entry.timestamp is not None:
            return entry.timestamp
        return (self.upper << 24) | entry.record.time24


class Merge:
    """Cycle model of the merge in decode cycles.

    inputs[c] is core c's list of (ready_cycle, records, watermark) in bank
    write order, where watermark is the parser's value after those records
    (None once the stream is closed). sink receives every released word through
    sink.put(cycle, record, timestamp48) and is told of each cycle through
    sink.cycle(merge, cycle).
    """

    def __init__(self, inputs, enabled, sink, timing, join_timeout, stall_limit):
        self.streams = [_Stream(core, enabled[core]) for core in range(8)]
        for core, items in enumerate(inputs):
            self.streams[core].pending.extend(items)
        self.sink = sink
        self.timing = timing
        self.join_timeout = join_timeout
        self.stall_limit = stall_limit
        self.release_key = None
        self.phase = "idle"
        self.join_deadline = None
        self.after_loss = False
        self.loss_cycle = None
        self.need_timebase = True
        self.last_upper = None
        self.next_slot = 0.0
        self.epochs = 0
        self.join_timeouts = 0
        self.released = 0
        self.timebases = 0

    # Control inputs

    def capture_start(self, cycle):
        self.phase = "join"
        self.join_deadline = cycle + self.join_timeout
        self.need_timebase = True
        for stream in self.streams:
            if stream.enabled and stream.state != LIVE:
                stream.state = WAIT_JOIN

    def clock_loss(self, cycle):
        self.after_loss = True
        self.loss_cycle = cycle

    # Observers used by the trigger unit

    def largest_watermark(self):
        values = [stream.watermark for stream in self.streams
                  if stream.state == LIVE and stream.watermark is not None]
        return max(values) if values else None

    def all_closed_empty(self):
        return all(stream.state != LIVE and not stream.bank
                   for stream in self.streams if stream.enabled)

    # One decode cycle

    def step(self, cycle):
        for stream in self.streams:
            self._arrive(stream, cycle)
        if self.phase == "idle":
            self.sink.cycle(self, cycle)
            return
        for stream in self.streams:
            if stream.enabled:
                self._stall(stream, cycle)
                self._head(stream, cycle)
        self.sink.cycle(self, cycle)
        if self.next_slot >= cycle + 1:
            return
        if self.phase == "join":
            if all(stream.state == LIVE for stream in self.streams if stream.enabled):
                self.phase = "run"
            elif cycle >= self.join_deadline:
                self.phase = "run"
                self.join_timeouts += 1
            else:
                return
        self._release(cycle)

    def _arrive(self, stream, cycle):
        while stream.pending and stream.pending[0][0] <= cycle:
            _, records, watermark = stream.pending.popleft()
            if stream.enabled:
                stream.bank.extend(_Entry(record) for record in records)
                if watermark != stream.watermark:
                    stream.watermark = watermark
                    stream.watermark_cycle = cycle
                    stream.stall_pending = False
        level = len(stream.bank)
        if level > stream.peak_level:
            stream.peak_level = level
            if level > BANK_ENTRIES - BANK_RESERVE - BANK_MARGIN:
                raise ScenarioError(f"bank {stream.core} reaches {level} entries, near the BANK_FULL decision")

    def _stall(self, stream, cycle):
        if stream.state != LIVE or stream.stall_pending or stream.watermark is None:
            return
        if cycle - stream.watermark_cycle >= self.stall_limit:
            # Close behind the records already visible, keyed at the watermark
            stream.stall_pending = True
            stream.stall_closes += 1
            stream.bank.append(_Entry(open_gap(stream.core, stream.watermark, CAUSE_STALL),
                                      stream.watermark, stall=True))

    def _head(self, stream, cycle):
        while stream.bank:
            entry = stream.bank[0]
            record = entry.record
            if record.kind == KIND_TIMEBASE:
                stream.upper = record.payload & TIME_MASK
                stream.bank.popleft()
                continue
            key = (stream.key(entry), stream.core)
            opening = record.kind in (KIND_GAP, KIND_SYNC)
            if stream.state in (CLOSED, WAIT_JOIN) and opening:
                if self.after_loss:
                    self._after_drain(stream, key, cycle)
                stream.rejoined = self.release_key is not None
                stream.state = LIVE
                stream.watermark_cycle = cycle
            elif stream.state == STALLED and record.kind in (KIND_ADDRESS, KIND_SYNC):
                # Rejoin after a stall: the merge writes the GAP itself
                stream.bank.appendleft(_Entry(gap(stream.core, key[0], stream.stall_start), key[0]))
                stream.state = LIVE
                stream.rejoined = True
                stream.watermark_cycle = cycle
                continue
            elif stream.state == STALLED and record.kind == KIND_GAP:
                stream.state = LIVE
                stream.rejoined = True
                stream.watermark_cycle = cycle
            if stream.state == LIVE and stream.rejoined and record.kind != KIND_GAP:
                if self.release_key is not None and key < self.release_key:
                    stream.discards += 1
                    stream.bank.popleft()
                    continue
                stream.rejoined = False
            break

    def _after_drain(self, stream, key, cycle):
        self.after_loss = False
        busy = [other.core for other in self.streams
                if other is not stream and other.enabled and (other.bank or other.state == LIVE)]
        if busy:
            raise ScenarioError(f"cycle {cycle}: core {stream.core} resumes before the banks of cores "
                                f"{busy} have drained")
        if self.release_key is not None and key < self.release_key:
            self.epochs += 1
            self.release_key = None
            self.need_timebase = True
            self._emit(cycle, epoch(self.epochs), 0)
            self.phase = "join"
            self.join_deadline = cycle + self.join_timeout
            for other in self.streams:
                if other.enabled:
                    other.state = WAIT_JOIN

    def _emit(self, cycle, record, timestamp):
        self.sink.put(cycle, record, timestamp)
        self.released += 1
        self.next_slot = max(self.next_slot, cycle) + self.timing.release_period

    def _release(self, cycle):
        best = None
        for stream in self.streams:
            if not stream.enabled or not stream.bank:
                continue
            entry = stream.bank[0]
            key = (stream.key(entry), stream.core)
            if entry.record.kind == KIND_GAP and self.release_key is not None and key < self.release_key:
                key = self.release_key
            if best is None or key < best[0]:
                best = (key, stream)
        if best is None:
            return
        key, owner = best

        # Every stream without a visible head must prove it cannot go below key
        for stream in self.streams:
            if stream is owner or not stream.enabled or stream.bank:
                continue
            if stream.state == LIVE:
                if stream.watermark is None or (stream.watermark, stream.core) <= key:
                    return

        entry = owner.bank.popleft()
        record = entry.record
        timestamp = key[0]
        record = Record(record.kind, record.core, record.mark, timestamp & TIME_MASK, record.payload)
        upper = timestamp >> 24
        if self.need_timebase or upper != self.last_upper:
            self.timebases += 1
            self._emit(cycle, timebase(record.core, timestamp), timestamp)
            self.need_timebase = False
            self.last_upper = upper
        self._emit(cycle, record, timestamp)
        self.release_key = key
        if record.kind == KIND_OPEN_GAP:
            if entry.stall:
                owner.state = STALLED
                owner.stall_start = timestamp
            else:
                owner.state = CLOSED
