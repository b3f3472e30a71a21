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

# Who closed a CLOSED stream, which sets its reopening record
BY_PARSER = "parser"
BY_STALL = "stall"
BY_JOIN = "join timeout"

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
    align_ticks: int = 40       # end of a trace reset to the first frame written again
    resume_ticks: int = 8       # end of a decode reset to the first frame parsed again


NOMINAL = Timing("nominal", 24, 4, 8, 64, 1.0, 40, 40, 8)
BOUNDS = (
    Timing("fast", 8, 2, 2, 61, 1.0, 10, 4, 0),
    Timing("slow", 80, 12, 40, 120, 75 / 70, 150, 200, 40),
    Timing("fast frames, slow events", 8, 2, 40, 120, 1.0, 10, 200, 40),
    Timing("slow frames, fast events", 80, 12, 2, 61, 75 / 70, 150, 4, 0),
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
        self.closed_by = None
        self.last_open_gap = None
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
    sink.cycle(merge, cycle). Call capture_start() once, clock_loss() at each
    loss of the trace clock, and step() for every cycle in order.

    After a clock loss the drain ends once every stream is closed and no bank
    holds an older record. A join wait follows every drain, and its timeout
    starts at the first SYNC or GAP, since the processor's training outlasts it.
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
        self.draining = False
        self.loss_cycle = None
        self.need_timebase = True
        self.last_upper = None
        self.next_slot = 0.0
        self.epochs = 0
        self.join_timeouts = 0
        self.released = 0
        self.timebases = 0
        self.held = False

    # Control inputs

    def capture_start(self, cycle):
        self.phase = "join"
        self.join_deadline = cycle + self.join_timeout
        self.draining = False
        self.need_timebase = True
        for stream in self.streams:
            stream.last_open_gap = None
            if stream.enabled and stream.state != LIVE:
                stream.state = WAIT_JOIN
                stream.closed_by = None

    def clock_loss(self, cycle):
        self.draining = True
        self.loss_cycle = cycle

    def hold(self, held):
        """Release nothing while the record FIFO accepts nothing (an sdram-domain reset)."""
        self.held = held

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
        if self.draining and self._drained():
            self._end_drain()
        self.sink.cycle(self, cycle)
        if self.next_slot >= cycle + 1 or self.held:
            return
        if self.phase == "join":
            if all(stream.state == LIVE for stream in self.streams if stream.enabled):
                self.phase = "run"
            elif self.join_deadline is not None and cycle >= self.join_deadline:
                self.phase = "run"
                self.join_timeouts += 1
                for stream in self.streams:
                    if stream.state == WAIT_JOIN:
                        stream.state = CLOSED
                        stream.closed_by = BY_JOIN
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
        if stream.state != LIVE or stream.stall_pending or stream.watermark is None or stream.bank:
            return
        if cycle - stream.watermark_cycle >= self.stall_limit:
            # Close in the empty bank, keyed at the watermark
            stream.stall_pending = True
            stream.stall_closes += 1
            stream.bank.append(_Entry(open_gap(stream.core, stream.watermark, CAUSE_STALL),
                                      stream.watermark, stall=True))

    def _reopens(self, stream, record):
        if record.kind == KIND_GAP:
            return True
        if stream.closed_by == BY_STALL:
            return record.kind in (KIND_ADDRESS, KIND_SYNC)
        return stream.closed_by == BY_JOIN and record.kind == KIND_SYNC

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
            if stream.state != LIVE and opening and self.draining:
                if not self._drained():
                    busy = [other.core for other in self.streams
                            if other is not stream and other.enabled and (other.bank or other.state == LIVE)]
                    raise ScenarioError(f"cycle {cycle}: core {stream.core} resumes before the banks of cores "
                                        f"{busy} have drained")
                self._end_drain()
            if stream.state == WAIT_JOIN and opening:
                if self.join_deadline is None:
                    self._first_after_drain(key, cycle)
                stream.state = LIVE
                stream.watermark_cycle = cycle
            elif stream.state == CLOSED:
                if record.kind == KIND_OPEN_GAP:
                    # The range of the merge's own OPEN_GAP covers the parser's
                    stream.bank.popleft()
                    continue
                if not self._reopens(stream, record):
                    raise ScenarioError(f"cycle {cycle}: core {stream.core} closed by {stream.closed_by} "
                                        f"has kind {record.kind} at its head")
                if record.kind != KIND_GAP:
                    stream.bank.appendleft(_Entry(gap(stream.core, key[0], 0), key[0]))
                stream.state = LIVE
                stream.closed_by = None
                stream.watermark_cycle = cycle
                continue
            if (stream.state == LIVE and record.kind not in (KIND_GAP, KIND_OPEN_GAP)
                    and self.release_key is not None and key < self.release_key):
                stream.discards += 1
                stream.bank.popleft()
                continue
            break

    def _drained(self):
        """Every enabled stream closed, and every bank empty or holding only records after the loss."""
        for stream in self.streams:
            if not stream.enabled:
                continue
            if stream.state == LIVE:
                return False
            head = next((entry.record for entry in stream.bank if entry.record.kind != KIND_TIMEBASE), None)
            if head is not None and head.kind not in (KIND_GAP, KIND_SYNC):
                return False
        return True

    def _end_drain(self):
        # Join wait with its timeout held until the first SYNC or GAP
        self.draining = False
        self.phase = "join"
        self.join_deadline = None
        for other in self.streams:
            if other.enabled:
                other.state = WAIT_JOIN
                other.closed_by = None

    def _first_after_drain(self, key, cycle):
        self.join_deadline = cycle + self.join_timeout
        if self.release_key is not None and key < self.release_key:
            self.epochs += 1
            self.release_key = None
            self.need_timebase = True
            self._emit(cycle, epoch(self.epochs), 0)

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
            if (entry.record.kind in (KIND_GAP, KIND_OPEN_GAP) and self.release_key is not None
                    and key < self.release_key):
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
        payload = record.payload
        if record.kind == KIND_GAP:
            payload = 0 if owner.last_open_gap is None else owner.last_open_gap & 0xFFFFFFFF
        record = Record(record.kind, record.core, record.mark, timestamp & TIME_MASK, payload)
        upper = timestamp >> 24
        if self.need_timebase or upper != self.last_upper:
            self.timebases += 1
            self._emit(cycle, timebase(record.core, timestamp), timestamp)
            self.need_timebase = False
            self.last_upper = upper
        self._emit(cycle, record, timestamp)
        self.release_key = key
        if record.kind == KIND_OPEN_GAP:
            owner.state = CLOSED
            owner.closed_by = BY_STALL if entry.stall else BY_PARSER
            owner.last_open_gap = timestamp
