"""Trigger, filter and the circular SDRAM capture buffer."""

from .record import (KIND_ADDRESS, KIND_SYNC, KIND_TIMEBASE, KIND_EPOCH, TIME_MASK,
                     TRIGGER_ADDRESS_MATCH, TRIGGER_HOST, timebase, trigger)
from .scenario import BLOCK_WORDS


class CaptureBuffer:
    """Circular buffer of 64-bit records with a block TIMEBASE opening every 1,024-word block.

    The block TIMEBASE is written just before the first record of its block, so
    a held buffer always ends with a record.
    """

    def __init__(self, depth_words):
        self.depth = depth_words
        self.words = []
        self.pointer = 0
        self.wrapped = False
        self.total = 0
        self.block_timebases = 0
        self.upper = 0
        self.time = 0

    def write(self, record):
        if self.pointer % BLOCK_WORDS == 0:
            self.block_timebases += 1
            self._store(timebase(0, (self.upper << 24) | self.time, block=True).pack())
        self._store(record.pack())
        if record.kind == KIND_TIMEBASE:
            self.upper = record.payload & TIME_MASK
        elif record.kind == KIND_EPOCH:
            self.upper = 0
        self.time = record.time24

    def _store(self, value):
        if self.pointer < len(self.words):
            self.words[self.pointer] = value
        else:
            self.words.append(value)
        self.pointer += 1
        self.total += 1
        if self.pointer == self.depth:
            self.pointer = 0
            self.wrapped = True


class TriggerFilter:
    """Trigger sources, post-trigger count and record filter on the merged stream.

    The trigger fires once per capture. For the error line, the watchdog line
    and the host command, the TRIGGER record takes the key of the last released
    record. For the two lines the post-trigger count starts at the first
    released word whose timestamp is above the largest watermark seen at
    assertion, or as soon as every enabled stream is closed with an empty bank.
    For a host command it starts at once. For an address match the TRIGGER
    follows the matching record and the count starts at once. Counted words are
    the records written after the count starts (block TIMEBASEs excluded). A
    count of None leaves the capture running.
    """

    def __init__(self, trigger_config, filter_config, buffer):
        self.buffer = buffer
        self.post_count = trigger_config["post_count"]
        self.pretrigger_count = trigger_config.get("pretrigger_count", 0)
        self.enable = set(trigger_config["enable"])
        self.match = [(item["lo"], item["hi"], set(item.get("cores", range(8))),
                       set(item.get("kinds", (KIND_ADDRESS, KIND_SYNC))))
                      for item in trigger_config["match"]]
        self.drop_kinds = set(filter_config["drop_kinds"])
        self.drop_cores = set(filter_config["drop_cores"])
        self.drop_ranges = [tuple(item) for item in filter_config["drop_ranges"]]
        self.events = []
        self.fired = False
        self.source = None
        self.trigger_key = None
        self.trigger_address = None
        self.waiting = False
        self.bound = None
        self.counting = False
        self.remaining = None
        self.held = False
        self.last_key = None
        self.last_watermarks = {}
        self.dropped = [0] * 8
        self.passed = 0
        self.after_hold = 0
        self.ignored = 0
        self.forwarded_any = False

    def schedule(self, cycle, source):
        self.events.append((cycle, source))
        self.events.sort()

    # Merge hooks

    def cycle(self, merge, cycle):
        for stream in merge.streams:
            if stream.watermark is not None:
                self.last_watermarks[stream.core] = stream.watermark
        # Sources meeting in one cycle give one TRIGGER with the lowest source number
        while self.events and self.events[0][0] <= cycle:
            _, source = self.events.pop(0)
            self._external(source, merge)
        if self.waiting and merge.all_closed_empty():
            self._start_counting()

    def reset_watermarks(self):
        self.last_watermarks.clear()

    def put(self, cycle, record, timestamp):
        if record.kind == KIND_EPOCH:
            self.reset_watermarks()
        if self.held:
            self.after_hold += 1
            return
        if self.waiting and timestamp > self.bound:
            self._start_counting()
            if self.held:
                self.after_hold += 1
                return
        if self._dropped(record):
            self.dropped[record.core] += 1
        else:
            if not self.forwarded_any and record.kind != KIND_TIMEBASE:
                self._write(timebase(record.core, timestamp))
            self._write(record)
        if record.kind == KIND_EPOCH:
            self.last_key = None
        elif record.kind != KIND_TIMEBASE:
            self.last_key = (timestamp, record.core)
        if TRIGGER_ADDRESS_MATCH in self.enable and self._matches(record):
            if self._armed():
                self._fire(trigger(record.core, timestamp, TRIGGER_ADDRESS_MATCH), TRIGGER_ADDRESS_MATCH,
                           timestamp)
                self._start_counting()
            else:
                self.ignored += 1

    # Internal steps

    def _armed(self):
        return not self.fired and self.passed >= self.pretrigger_count

    def _write(self, record):
        self.buffer.write(record)
        self.forwarded_any = True
        self.passed += 1
        if self.counting:
            self.remaining -= 1
            if self.remaining == 0:
                self.held = True

    def _fire(self, record, source, timestamp):
        self.fired = True
        self.source = source
        self.trigger_key = (timestamp, record.core)
        self.trigger_address = self.buffer.pointer + (1 if self.buffer.pointer % BLOCK_WORDS == 0 else 0)
        self.trigger_address %= self.buffer.depth
        self.buffer.write(record)
        self.passed += 1

    def _external(self, source, merge):
        if source not in self.enable:
            return
        if not self._armed():
            self.ignored += 1
            return
        timestamp, core = self.last_key if self.last_key is not None else (0, 0)
        self._fire(trigger(core, timestamp, source), source, timestamp)
        if source == TRIGGER_HOST:
            self._start_counting()
            return
        values = list(self.last_watermarks.values())
        self.bound = max(values) if values else -1
        self.waiting = True
        if merge.all_closed_empty():
            self._start_counting()

    def _start_counting(self):
        self.waiting = False
        if self.post_count is None:
            return
        self.counting = True
        self.remaining = self.post_count
        if self.remaining == 0:
            self.held = True

    def _dropped(self, record):
        if record.kind not in (KIND_ADDRESS, KIND_SYNC):
            return False
        if record.kind in self.drop_kinds or record.core in self.drop_cores:
            return True
        return any(low <= record.payload <= high for low, high in self.drop_ranges)

    def _matches(self, record):
        if record.kind not in (KIND_ADDRESS, KIND_SYNC):
            return False
        return any(low <= record.payload <= high and record.core in cores and record.kind in kinds
                   for low, high, cores, kinds in self.match)
